// Settles one tied pair of heads at a time with the full keys from the key store. When idle it
// takes the lowest pending pair, then asks ports A and B for the two keys and holds each key as
// it returns. In the cycle the second key arrives it compares key, length, seq (larger first)
// and run (smaller first), and the result goes straight to the merge array, which writes the
// pair's order bits and picks the next winner with them in that cycle.
module mrg_tie_resolver
  import mrg_pkg::*;
#(
  parameter int RUNS = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [RUNS-1:0][RUNS-1:0] tie_pending,
  input  logic [RUNS-1:0][SLOT_BITS-1:0] head_slot,
  input  logic [RUNS-1:0][LEN_BITS-1:0] head_len,
  input  logic [RUNS-1:0][SEQ_BITS-1:0] head_seq,
  output logic tie_done,
  output logic [RUN_BITS-1:0] tie_a,
  output logic [RUN_BITS-1:0] tie_b,
  output logic tie_a_first,

  output logic ka_valid,
  output logic [RUN_BITS-1:0] ka_run,
  output logic [SLOT_BITS-1:0] ka_slot,
  input  logic ka_grant,
  input  logic ka_ret,
  output logic kb_valid,
  output logic [RUN_BITS-1:0] kb_run,
  output logic [SLOT_BITS-1:0] kb_slot,
  input  logic kb_grant,
  input  logic kb_ret,
  input  logic [KEY_ROWS-1:0][KEY_BITS-1:0] key_row_data
);

  localparam int GROUPS = 4;
  localparam int GROUP_BITS = KEY_BITS / GROUPS;

  logic busy_q;
  logic have_a;
  logic have_b;
  logic [GROUPS-1:0] have_a_q;
  logic [GROUPS-1:0] have_b_q;
  logic pick;
  logic last;

  // pair pick
  logic [RUNS-1:0] pick_a;
  logic [RUNS-1:0] pick_b;

  always_comb begin
    logic found;
    logic [RUNS-1:0] row;
    found = 1'b0;
    row = '0;
    for (int i = 0; i < RUNS; i++) begin
      logic [RUNS-1:0] upper;
      for (int j = 0; j < RUNS; j++) begin
        upper[j] = (j > i) & tie_pending[i][j];
      end
      pick_a[i] = (|upper) & !found;
      row = row | ({RUNS{pick_a[i]}} & upper);
      found = found | (|upper);
    end
    found = 1'b0;
    for (int j = 0; j < RUNS; j++) begin
      pick_b[j] = row[j] & !found;
      found = found | row[j];
    end
  end

  assign pick = !busy_q & (|pick_a);

  logic [RUN_BITS-1:0] run_a;
  logic [RUN_BITS-1:0] run_b;
  logic [SLOT_BITS-1:0] slot_a;
  logic [SLOT_BITS-1:0] slot_b;
  logic [LEN_BITS-1:0] len_a;
  logic [LEN_BITS-1:0] len_b;
  logic [SEQ_BITS-1:0] seq_a;
  logic [SEQ_BITS-1:0] seq_b;

  always_comb begin
    run_a = '0;
    run_b = '0;
    slot_a = '0;
    slot_b = '0;
    len_a = '0;
    len_b = '0;
    seq_a = '0;
    seq_b = '0;
    for (int r = 0; r < RUNS; r++) begin
      run_a = run_a | ({RUN_BITS{pick_a[r]}} & RUN_BITS'(r));
      run_b = run_b | ({RUN_BITS{pick_b[r]}} & RUN_BITS'(r));
      slot_a = slot_a | ({SLOT_BITS{pick_a[r]}} & head_slot[r]);
      slot_b = slot_b | ({SLOT_BITS{pick_b[r]}} & head_slot[r]);
      len_a = len_a | ({LEN_BITS{pick_a[r]}} & head_len[r]);
      len_b = len_b | ({LEN_BITS{pick_b[r]}} & head_len[r]);
      seq_a = seq_a | ({SEQ_BITS{pick_a[r]}} & head_seq[r]);
      seq_b = seq_b | ({SEQ_BITS{pick_b[r]}} & head_seq[r]);
    end
  end

  // pair registers
  logic pair_gclk;
  logic [GROUPS-1:0] row_a_q;
  logic [GROUPS-1:0] row_b_q;
  logic [LEN_BITS-1:0] len_a_q;
  logic [LEN_BITS-1:0] len_b_q;
  logic [SEQ_BITS-1:0] seq_a_q;
  logic [SEQ_BITS-1:0] seq_b_q;

  mrg_clock_gate u_pair_gate (
    .clk,
    .en(pick),
    .rst,
    .scan_en,
    .gclk(pair_gclk)
  );

  // The row and have flags steer 256-bit selects, so each 64-bit group gets its own kept copy.
  for (genvar g = 0; g < GROUPS; g++) begin : g_row
    (* keep *) always_ff @(posedge pair_gclk) begin
      row_a_q[g] <= key_row(RUNS, run_a);
      row_b_q[g] <= key_row(RUNS, run_b);
    end
  end

  always_ff @(posedge pair_gclk) begin
    tie_a <= run_a;
    tie_b <= run_b;
    ka_slot <= slot_a;
    kb_slot <= slot_b;
    len_a_q <= len_a;
    len_b_q <= len_b;
    seq_a_q <= seq_a;
    seq_b_q <= seq_b;
  end

  assign ka_run = tie_a;
  assign kb_run = tie_b;

  // key reads
  assign have_a = have_a_q[0];
  assign have_b = have_b_q[0];
  assign last = busy_q & (have_a | ka_ret) & (have_b | kb_ret);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      ka_valid <= 1'b0;
      kb_valid <= 1'b0;
    end else begin
      busy_q <= pick | busy_q & !last;
      ka_valid <= pick | ka_valid & !ka_grant;
      kb_valid <= pick | kb_valid & !kb_grant;
    end
  end

  assign tie_done = last;

  for (genvar g = 0; g < GROUPS; g++) begin : g_have
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        have_a_q[g] <= 1'b0;
        have_b_q[g] <= 1'b0;
      end else begin
        have_a_q[g] <= busy_q & !last & (have_a | ka_ret);
        have_b_q[g] <= busy_q & !last & (have_b | kb_ret);
      end
    end
  end

  // returned keys
  logic key_a_gclk;
  logic key_b_gclk;
  logic [KEY_BITS-1:0] key_a_q;
  logic [KEY_BITS-1:0] key_b_q;

  mrg_clock_gate u_key_a_gate (
    .clk,
    .en(ka_ret),
    .rst,
    .scan_en,
    .gclk(key_a_gclk)
  );

  mrg_clock_gate u_key_b_gate (
    .clk,
    .en(kb_ret),
    .rst,
    .scan_en,
    .gclk(key_b_gclk)
  );

  // full compare
  logic [KEY_BITS-1:0] live_a;
  logic [KEY_BITS-1:0] live_b;
  logic [KEY_BITS-1:0] key_a;
  logic [KEY_BITS-1:0] key_b;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LSB = g * GROUP_BITS;

    assign live_a[LSB +: GROUP_BITS] = key_row_data[row_a_q[g]][LSB +: GROUP_BITS];
    assign live_b[LSB +: GROUP_BITS] = key_row_data[row_b_q[g]][LSB +: GROUP_BITS];
    assign key_a[LSB +: GROUP_BITS] = have_a_q[g] ? key_a_q[LSB +: GROUP_BITS] : live_a[LSB +: GROUP_BITS];
    assign key_b[LSB +: GROUP_BITS] = have_b_q[g] ? key_b_q[LSB +: GROUP_BITS] : live_b[LSB +: GROUP_BITS];
  end

  always_ff @(posedge key_a_gclk) begin
    key_a_q <= live_a;
  end

  always_ff @(posedge key_b_gclk) begin
    key_b_q <= live_b;
  end

  logic key_less;
  logic key_equal;
  logic len_less;
  logic len_equal;
  logic a_first;

  assign key_less = key_a < key_b;
  assign key_equal = key_a == key_b;
  assign len_less = len_a_q < len_b_q;
  assign len_equal = len_a_q == len_b_q;
  assign a_first = key_less | key_equal & (len_less | len_equal & (seq_a_q >= seq_b_q));
  assign tie_a_first = a_first;

endmodule
