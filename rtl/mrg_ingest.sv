// Read DMA ingest
//
// Beats from the read DMA land in a two-entry skid buffer, so rd_ready can come from a flop.
// The head beat is decoded into the issue register, where the key is zeroed past its clamped
// length and the tag and length code are formed. A record leaves the issue register only when
// its run queue, key bank and value bank can all take it, and then it is pushed to the queue and
// written to both stores at the run's write pointer in the same cycle. An end-of-run beat needs
// only queue space and leaves the write pointer alone.
module mrg_ingest
  import mrg_pkg::*;
#(
  parameter int RUNS = 16,
  localparam int KEY_BANKS = key_banks(RUNS),
  localparam int VAL_BANKS = value_banks(RUNS)
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic rd_valid,
  output logic rd_ready,
  input  logic [RUN_BITS-1:0] rd_run,
  input  logic rd_eor,
  // Bits 511:392 and 263:262 of a beat carry nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BEAT_BITS-1:0] rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic push_valid,
  output logic [RUN_BITS-1:0] push_run,
  output queue_entry_t push_entry,
  input  logic [RUNS-1:0] queue_space,

  output logic key_wr_valid,
  output logic [2:0] key_wr_bank,
  output logic [KEY_ADDR_BITS-1:0] key_wr_addr,
  output logic [KEY_BITS-1:0] key_wr_data,
  input  logic [KEY_BANKS-1:0] key_wr_ready,

  output logic val_wr_valid,
  output logic [1:0] val_wr_bank,
  output logic [VAL_ADDR_BITS-1:0] val_wr_addr,
  output logic [VREF_BITS-1:0] val_wr_data,
  input  logic [VAL_BANKS-1:0] val_wr_ready
);

  typedef struct packed {
    logic [RUN_BITS-1:0] run;
    logic eor;
    logic [VREF_BITS-1:0] vref;
    logic [TYPE_BITS-1:0] kind;
    logic [SEQ_BITS-1:0] seq;
    logic [LEN_BITS-1:0] len;
    logic [KEY_BITS-1:0] key;
  } beat_t;

  typedef struct packed {
    logic [RUN_BITS-1:0] run;
    logic eor;
    logic [VREF_BITS-1:0] vref;
    logic [TYPE_BITS-1:0] kind;
    logic [SEQ_BITS-1:0] seq;
    logic [LEN_BITS-1:0] len;
    logic [LCODE_BITS-1:0] lcode;
    logic [KEY_BITS-1:0] key;
  } issue_t;

  logic rd_ready_q;
  logic accept;
  beat_t beat_in;
  beat_t skid_q [2];
  logic [1:0] skid_valid_q;
  logic [1:0] skid_valid_next;
  logic skid_write_q;
  logic skid_read_q;
  logic [1:0] skid_load;
  logic [1:0] skid_gclk;
  beat_t head;
  logic head_valid;
  logic pop;

  logic [LEN_BITS-1:0] head_len;
  logic [KEY_BITS-1:0] head_key;
  issue_t decoded;

  issue_t issue_q;
  logic issue_valid_q;
  logic issue_load;
  logic issue_gclk;
  logic fire;
  logic need_met;

  logic [MAX_RUNS-1:0] space_all;
  logic [7:0] key_ready_all;
  logic [3:0] val_ready_all;
  logic [SLOT_BITS-1:0] write_ptr_q [RUNS];
  logic [SLOT_BITS-1:0] slot;

  // skid buffer
  assign accept = rd_valid & rd_ready_q;
  assign rd_ready = rd_ready_q;

  assign beat_in.run = rd_run;
  assign beat_in.eor = rd_eor;
  assign beat_in.vref = rd_data[VREF_LSB +: VREF_BITS];
  assign beat_in.kind = rd_data[TYPE_LSB +: TYPE_BITS];
  assign beat_in.seq = rd_data[SEQ_LSB +: SEQ_BITS];
  assign beat_in.len = rd_data[LEN_LSB +: LEN_BITS];
  assign beat_in.key = rd_data[KEY_LSB +: KEY_BITS];

  for (genvar e = 0; e < 2; e++) begin : g_skid
    assign skid_load[e] = accept & (skid_write_q == e[0]);

    mrg_clock_gate u_gate (
      .clk(clk),
      .en(skid_load[e]),
      .rst(rst),
      .scan_en(scan_en),
      .gclk(skid_gclk[e])
    );

    beat_t stored_q;

    always_ff @(posedge skid_gclk[e]) begin
      stored_q <= beat_in;
    end

    assign skid_q[e] = stored_q;

    assign skid_valid_next[e] = (skid_valid_q[e] & ~(pop & (skid_read_q == e[0]))) | skid_load[e];
  end

  assign head = skid_q[skid_read_q];
  assign head_valid = skid_valid_q[skid_read_q];
  assign pop = head_valid & issue_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid_q <= '0;
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
      rd_ready_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_next;
      skid_write_q <= skid_write_q ^ accept;
      skid_read_q <= skid_read_q ^ pop;
      rd_ready_q <= ~(skid_valid_next[0] & skid_valid_next[1]);
    end
  end

  // decode
  // Lengths of 33 to 63 are taken as 32, and key bytes at or past the length are zeroed here,
  // so the merge order holds whatever the DMA leaves in the padding.
  assign head_len = (head.len > LEN_BITS'(MAX_KEY_BYTES)) ? LEN_BITS'(MAX_KEY_BYTES) : head.len;

  for (genvar b = 0; b < MAX_KEY_BYTES; b++) begin : g_pad
    assign head_key[KEY_BITS-1-8*b -: 8] = (head_len > LEN_BITS'(b)) ? head.key[KEY_BITS-1-8*b -: 8] : 8'h00;
  end

  always_comb begin
    decoded = '0;
    decoded.run = head.run;
    decoded.eor = head.eor;
    if (!head.eor) begin
      decoded.vref = head.vref;
      decoded.kind = head.kind;
      decoded.seq = head.seq;
      decoded.len = head_len;
      decoded.lcode = (head_len >= LEN_BITS'(LCODE_LONG)) ? LCODE_LONG : head_len[LCODE_BITS-1:0];
      decoded.key = head_key;
    end
  end

  // issue register
  assign issue_load = ~issue_valid_q | fire;

  mrg_clock_gate u_issue_gate (
    .clk(clk),
    .en(pop),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(issue_gclk)
  );

  always_ff @(posedge issue_gclk) begin
    issue_q <= decoded;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q <= 1'b0;
    end else if (issue_load) begin
      issue_valid_q <= head_valid;
    end
  end

  // issue conditions
  // Runs at or above RUNS read as having no space, so a beat for one of them stalls the input.
  assign space_all = MAX_RUNS'(queue_space);
  assign key_ready_all = 8'(key_wr_ready);
  assign val_ready_all = 4'(val_wr_ready);

  assign need_met = space_all[issue_q.run] & (issue_q.eor | (key_ready_all[issue_q.run[3:1]] & val_ready_all[issue_q.run[3:2]]));
  assign fire = issue_valid_q & need_met;

  // write pointers
  assign slot = write_ptr_q[issue_q.run];

  for (genvar r = 0; r < RUNS; r++) begin : g_pointer
    always_ff @(posedge clk) begin
      if (rst) begin
        write_ptr_q[r] <= '0;
      end else if (fire && !issue_q.eor && issue_q.run == RUN_BITS'(r)) begin
        write_ptr_q[r] <= write_ptr_q[r] + 1'b1;
      end
    end
  end

  // queue push and store writes
  assign push_valid = fire;
  assign push_run = issue_q.run;
  assign push_entry.eor = issue_q.eor;
  assign push_entry.kind = issue_q.kind;
  assign push_entry.seq = issue_q.seq;
  assign push_entry.len = issue_q.len;
  assign push_entry.lcode = issue_q.lcode;
  assign push_entry.tag = issue_q.key[KEY_BITS-1 -: TAG_BITS];

  assign key_wr_valid = fire & ~issue_q.eor;
  assign key_wr_bank = issue_q.run[3:1];
  assign key_wr_addr = {issue_q.run[0], slot};
  assign key_wr_data = issue_q.key;

  assign val_wr_valid = fire & ~issue_q.eor;
  assign val_wr_bank = issue_q.run[3:2];
  assign val_wr_addr = {issue_q.run[1:0], slot};
  assign val_wr_data = issue_q.vref;

endmodule
