// Version filter
//
// Records arrive in merge order, and the first stage compares each one with the record before
// it (kept or not) and forms its snapshot visibility mask. The second stage keeps the first
// version of a user key and every version whose mask differs from the one before, then drops a
// kept deletion at the bottommost level when every valid snapshot already sees it. The filter
// has a fixed latency of two cycles and never stalls.
module mrg_version_filter
  import mrg_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic rec_valid,
  input  logic [KEY_BITS-1:0] rec_key,
  input  logic [LEN_BITS-1:0] rec_len,
  input  logic [SEQ_BITS-1:0] rec_seq,
  input  logic [TYPE_BITS-1:0] rec_type,
  input  logic [VREF_BITS-1:0] rec_vref,
  input  logic rec_eom,

  input  logic [SNAPSHOTS-1:0][SEQ_BITS-1:0] snap_seq,
  input  logic [SNAPSHOTS-1:0] snap_valid,
  input  logic level,

  output logic out_valid,
  output logic [RECORD_BITS-1:0] out_record,
  output logic out_eom,
  output logic filter_drop
);

  logic [SNAPSHOTS-1:0] mask;
  logic same_key;
  logic compare_gclk;

  logic valid_q;
  logic eom_q;
  logic [KEY_BITS-1:0] key_q;
  logic [LEN_BITS-1:0] len_q;
  logic [SEQ_BITS-1:0] seq_q;
  logic [TYPE_BITS-1:0] type_q;
  logic [VREF_BITS-1:0] vref_q;
  logic same_key_q;
  logic [SNAPSHOTS-1:0] mask_q;
  logic [SNAPSHOTS-1:0] prev_mask_q;
  logic prev_valid_q;

  logic keep;
  logic bottom_drop;
  logic pass;
  logic out_gclk;

  // compare stage
  // key_q and len_q keep the last record until the next one arrives, so they are also the
  // previous record for the compare.
  assign same_key = prev_valid_q & (rec_key == key_q) & (rec_len == len_q);

  for (genvar i = 0; i < SNAPSHOTS; i++) begin : g_mask
    assign mask[i] = snap_valid[i] & (rec_seq <= snap_seq[i]);
  end

  mrg_clock_gate u_compare_gate (
    .clk(clk),
    .en(rec_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(compare_gclk)
  );

  always_ff @(posedge compare_gclk) begin
    eom_q <= rec_eom;
    key_q <= rec_key;
    len_q <= rec_len;
    seq_q <= rec_seq;
    type_q <= rec_type;
    vref_q <= rec_vref;
    same_key_q <= same_key;
    mask_q <= mask;
    prev_mask_q <= mask_q;
  end

  // An end-of-merge entry and a reset both forget the previous record, so the first record of
  // the next job always starts a new key.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      prev_valid_q <= 1'b0;
    end else begin
      valid_q <= rec_valid;
      if (rec_valid) begin
        prev_valid_q <= ~rec_eom;
      end
    end
  end

  // keep and drop
  assign keep = ~same_key_q | (mask_q != prev_mask_q);
  assign bottom_drop = level & (type_q == TYPE_DELETE) & (mask_q == snap_valid);
  assign pass = valid_q & (eom_q | (keep & ~bottom_drop));

  mrg_clock_gate u_out_gate (
    .clk(clk),
    .en(pass),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_record <= {vref_q, type_q, seq_q, 2'b00, len_q, key_q};
    out_eom <= eom_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      filter_drop <= 1'b0;
    end else begin
      out_valid <= pass;
      filter_drop <= valid_q & ~pass;
    end
  end

endmodule
