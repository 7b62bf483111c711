// Each run keeps its next five records in a flop shift register, and a full order matrix holds,
// for every pair of runs, which head0 goes first (both bits clear while the pair is tied).
// A registered one-hot winner leaves each cycle, and in the same cycle its head1 is compared
// against every other head0 through one shared select, so the matrix and the next winner are
// ready at the next edge. Heads loaded any other way are compared in cycles without a winner.
module mrg_merge_array
  import mrg_pkg::*;
#(
  parameter int RUNS = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic push_valid,
  input  logic [RUN_BITS-1:0] push_run,
  input  queue_entry_t push_entry,
  output logic [RUNS-1:0] queue_space,

  input  logic job_running,
  input  logic [MAX_RUNS-1:0] run_mask,

  output logic win_valid,
  output logic [RUN_BITS-1:0] win_run,
  output logic [SLOT_BITS-1:0] win_slot,
  output logic [LEN_BITS-1:0] win_len,
  output logic [SEQ_BITS-1:0] win_seq,
  output logic [TYPE_BITS-1:0] win_type,
  output logic win_eom,
  input  logic fetch_ready,

  output logic credit_valid,
  output logic [RUN_BITS-1:0] credit_run,
  output logic merge_done,

  output logic [RUNS-1:0][RUNS-1:0] tie_pending,
  output logic [RUNS-1:0][SLOT_BITS-1:0] head_slot,
  output logic [RUNS-1:0][LEN_BITS-1:0] head_len,
  output logic [RUNS-1:0][SEQ_BITS-1:0] head_seq,
  input  logic tie_done,
  input  logic [RUN_BITS-1:0] tie_a,
  input  logic [RUN_BITS-1:0] tie_b,
  input  logic tie_a_first
);

  localparam int ORDER_BITS = TAG_BITS + LCODE_BITS;
  localparam int WORD_BITS = ORDER_BITS + SEQ_BITS;
  localparam int COPIES = 4;
  localparam int GROUP_LSB [COPIES+1] = '{0, 28, 60, 92, WORD_BITS};

  logic [RUNS-1:0] mask;

  assign mask = run_mask[RUNS-1:0];

  // run queues
  queue_entry_t entry_q [RUNS][QUEUE_DEPTH];
  logic [RUNS-1:0][QUEUE_DEPTH-1:0] valid_q;
  logic [RUNS-1:0][QUEUE_DEPTH-1:0] valid_d;
  logic [RUNS-1:0][QUEUE_DEPTH-1:0] push_at;
  logic [RUNS-1:0][SLOT_BITS-1:0] slot_q;
  logic [RUNS-1:0] uncompared_q;
  logic [RUNS-1:0] uncompared_d;
  logic [RUNS-1:0] push_hit;
  logic [RUNS-1:0] pop;
  logic [RUNS-1:0] head_valid_q;
  logic [RUNS-1:0] head_valid_d;
  logic [RUNS-1:0] head_eor_q;
  logic [RUNS-1:0] head_eor_d;
  logic [RUNS-1:0] candidate_d;

  // winner, compare select and matrix
  logic [RUNS-1:0] win_q;
  logic [RUNS-1:0] win_out_q;
  logic [COPIES-1:0][RUNS-1:0] pick_head0_q;
  logic [COPIES-1:0][RUNS-1:0] pick_head1_q;
  logic [RUNS-1:0] matrix_run_q;
  logic [RUNS-1:0] winner_run_q;
  logic [RUNS-1:0] serve_q;
  logic [RUNS-1:0] serve_d;
  logic [RUNS-1:0] win_d;
  logic [RUNS-1:0][RUNS-1:0] before_q;
  logic [RUNS-1:0][RUNS-1:0] before_hold;
  logic [RUNS-1:0][RUNS-1:0] before_d;
  logic go;

  // job end
  logic eom_sent_q;
  logic finished_q;
  logic [RUNS-1:0] markers_left_q;
  logic [RUNS-1:0] marker_pop;
  logic all_markers;
  logic eom_push;
  logic finishing;

  // queue control
  always_comb begin
    logic [QUEUE_DEPTH+1:0] padded;
    for (int r = 0; r < RUNS; r++) begin
      push_hit[r] = push_valid & (push_run == RUN_BITS'(r));
      pop[r] = win_q[r] | marker_pop[r];
      // Padded with a full entry below head0 and an empty one past the tail.
      padded = {1'b0, valid_q[r], 1'b1};
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        push_at[r][k] = push_hit[r] & (pop[r] ? padded[k+1] & !padded[k+2] : padded[k] & !padded[k+1]);
        valid_d[r][k] = (pop[r] ? padded[k+2] : padded[k+1]) | push_at[r][k];
      end
    end
  end

  for (genvar r = 0; r < RUNS; r++) begin : g_run
    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
      logic load;
      logic gclk;
      queue_entry_t next;
      queue_entry_t stored_q;

      if (k < QUEUE_DEPTH-1) begin : g_shift
        assign load = pop[r] & valid_q[r][k+1] | push_at[r][k];
        assign next = (pop[r] & !push_at[r][k]) ? entry_q[r][k+1] : push_entry;
      end else begin : g_tail
        assign load = push_at[r][k];
        assign next = push_entry;
      end

      mrg_clock_gate u_gate (
        .clk,
        .en(load),
        .rst,
        .scan_en,
        .gclk
      );

      always_ff @(posedge gclk) begin
        stored_q <= next;
      end

      assign entry_q[r][k] = stored_q;
    end

    assign head_valid_q[r] = valid_q[r][0];
    assign head_valid_d[r] = valid_d[r][0];
    assign head_eor_q[r] = entry_q[r][0].eor;
    assign queue_space[r] = !valid_q[r][QUEUE_DEPTH-1];
    assign head_slot[r] = slot_q[r];
    assign head_len[r] = entry_q[r][0].len;
    assign head_seq[r] = entry_q[r][0].seq;
  end

  // next head0 state
  always_comb begin
    for (int r = 0; r < RUNS; r++) begin
      if (pop[r]) begin
        head_eor_d[r] = valid_q[r][1] ? entry_q[r][1].eor : push_entry.eor;
      end else begin
        head_eor_d[r] = valid_q[r][0] ? entry_q[r][0].eor : push_entry.eor;
      end
      candidate_d[r] = mask[r] & head_valid_d[r] & !head_eor_d[r];
      uncompared_d[r] = push_at[r][0] | marker_pop[r] & valid_q[r][1] | uncompared_q[r] & !serve_q[r] & !pop[r];
    end
  end

  // A head loaded by a push or exposed by a marker pop is compared in a cycle without a
  // winner, lowest run first. Only runs in the mask are served, so serving always means no winner.
  always_comb begin
    logic [RUNS-1:0] waiting;
    logic found;
    waiting = uncompared_d & mask;
    found = 1'b0;
    for (int r = 0; r < RUNS; r++) begin
      serve_d[r] = waiting[r] & !found;
      found = found | waiting[r];
    end
  end

  // Stall conditions come from next-state flags only, so they stay off the compare loop.
  assign go = job_running & !eom_sent_q & fetch_ready & (&(head_valid_d | ~mask)) & !(|(uncompared_d & mask));

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      slot_q <= '0;
      uncompared_q <= '0;
    end else begin
      valid_q <= valid_d;
      uncompared_q <= uncompared_d;
      for (int r = 0; r < RUNS; r++) begin
        if (win_q[r]) begin
          slot_q[r] <= slot_q[r] + 1'b1;
        end
      end
    end
  end

  // compare select
  logic [RUNS-1:0][WORD_BITS-1:0] head0_word;
  logic [RUNS-1:0][WORD_BITS-1:0] head1_word;
  logic [WORD_BITS-1:0] select_word;

  for (genvar r = 0; r < RUNS; r++) begin : g_word
    assign head0_word[r] = {entry_q[r][0].tag, entry_q[r][0].lcode, entry_q[r][0].seq};
    assign head1_word[r] = {entry_q[r][1].tag, entry_q[r][1].lcode, entry_q[r][1].seq};
  end

  // Each field group has its own copy of the select flops, so no select flop drives more
  // than 32 mux legs.
  for (genvar g = 0; g < COPIES; g++) begin : g_select
    localparam int LSB = GROUP_LSB[g];
    localparam int WIDTH = GROUP_LSB[g+1] - GROUP_LSB[g];
    logic [WIDTH-1:0] part;

    always_comb begin
      part = '0;
      for (int r = 0; r < RUNS; r++) begin
        part = part | ({WIDTH{pick_head0_q[g][r]}} & head0_word[r][LSB +: WIDTH]);
        part = part | ({WIDTH{pick_head1_q[g][r]}} & head1_word[r][LSB +: WIDTH]);
      end
    end

    assign select_word[LSB +: WIDTH] = part;
  end

  // comparators
  logic [RUNS-1:0] select_first;
  logic [RUNS-1:0] select_second;

  for (genvar j = 0; j < RUNS; j++) begin : g_compare
    logic [ORDER_BITS-1:0] select_order;
    logic [ORDER_BITS-1:0] head_order;
    logic [SEQ_BITS:0] select_seq;
    logic [SEQ_BITS:0] head_seq_run;
    logic select_below;
    logic order_less;
    logic order_equal;
    logic seq_first;
    logic long_key;

    // The run number breaks an equal seq, folded in as one extra low bit.
    if (j == 0) begin : g_first
      assign select_below = 1'b0;
    end else begin : g_rest
      assign select_below = |winner_run_q[j-1:0];
    end

    assign select_order = select_word[WORD_BITS-1:SEQ_BITS];
    assign head_order = head0_word[j][WORD_BITS-1:SEQ_BITS];
    assign select_seq = {select_word[SEQ_BITS-1:0], select_below};
    assign head_seq_run = {head0_word[j][SEQ_BITS-1:0], !select_below};
    assign order_less = select_order < head_order;
    assign order_equal = select_order == head_order;
    assign seq_first = select_seq > head_seq_run;
    assign long_key = entry_q[j][0].lcode == LCODE_LONG;
    assign select_first[j] = order_less | order_equal & !long_key & seq_first;
    assign select_second[j] = !order_less & !order_equal | order_equal & !long_key & !seq_first;
  end

  // tie result
  // The resolver's result comes from a 256-bit compare in this cycle, so the winner logic
  // takes it as a last gate on the two runs of the pair, and everything else is ready early.
  logic [RUNS-1:0] tie_is_a;
  logic [RUNS-1:0] tie_is_b;
  logic [RUNS-1:0][RUNS-1:0] tie_write;
  logic [RUNS-1:0] tie_order;

  always_comb begin
    for (int r = 0; r < RUNS; r++) begin
      tie_is_a[r] = tie_done & (tie_a == RUN_BITS'(r));
      tie_is_b[r] = tie_done & (tie_b == RUN_BITS'(r));
      tie_order[r] = tie_is_a[r] ? tie_a_first : !tie_a_first;
    end
    for (int i = 0; i < RUNS; i++) begin
      for (int j = 0; j < RUNS; j++) begin
        tie_write[i][j] = tie_is_a[i] & tie_is_b[j] | tie_is_a[j] & tie_is_b[i];
      end
    end
  end

  // order matrix
  always_comb begin
    for (int i = 0; i < RUNS; i++) begin
      for (int j = 0; j < RUNS; j++) begin
        if (i == j) begin
          before_hold[i][j] = 1'b0;
        end else if (tie_write[i][j]) begin
          before_hold[i][j] = tie_order[i];
        end else begin
          before_hold[i][j] = before_q[i][j];
        end
        if (i == j) begin
          before_d[i][j] = 1'b0;
        end else if (matrix_run_q[i]) begin
          before_d[i][j] = select_first[j];
        end else if (matrix_run_q[j]) begin
          before_d[i][j] = select_second[i];
        end else begin
          before_d[i][j] = before_hold[i][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    before_q <= before_d;
  end

  // next winner
  always_comb begin
    logic row_ok;
    logic new_candidate;
    row_ok = 1'b1;
    new_candidate = 1'b0;
    for (int j = 0; j < RUNS; j++) begin
      row_ok = row_ok & (select_first[j] | !candidate_d[j] | winner_run_q[j]);
      new_candidate = new_candidate | winner_run_q[j] & candidate_d[j];
    end
    for (int i = 0; i < RUNS; i++) begin
      logic keep_ok;
      logic tie_needed;
      logic column_ok;
      keep_ok = 1'b1;
      tie_needed = 1'b0;
      for (int j = 0; j < RUNS; j++) begin
        if (j != i) begin
          keep_ok = keep_ok & (tie_write[i][j] | before_q[i][j] | !candidate_d[j] | winner_run_q[j]);
          tie_needed = tie_needed | tie_write[i][j] & candidate_d[j] & !winner_run_q[j];
        end
      end
      keep_ok = keep_ok & (!tie_needed | tie_order[i]);
      column_ok = select_second[i] | !new_candidate;
      win_d[i] = go & candidate_d[i] & (winner_run_q[i] ? row_ok : keep_ok & column_ok);
    end
  end

  // The winner and select registers are copies of one state. Each copy is kept through
  // synthesis so that its fanout stays as written.
  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      win_q <= '0;
      serve_q <= '0;
    end else begin
      win_q <= win_d;
      serve_q <= serve_d;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      win_out_q <= '0;
    end else begin
      win_out_q <= win_d;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      matrix_run_q <= '0;
    end else begin
      matrix_run_q <= win_d | serve_d;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      winner_run_q <= '0;
    end else begin
      winner_run_q <= win_d | serve_d;
    end
  end

  for (genvar g = 0; g < COPIES; g++) begin : g_pick
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        pick_head0_q[g] <= '0;
        pick_head1_q[g] <= '0;
      end else begin
        pick_head0_q[g] <= serve_d;
        pick_head1_q[g] <= win_d;
      end
    end
  end

  // job end
  assign all_markers = (|mask) & (&(~mask | head_valid_q & head_eor_q));
  assign eom_push = job_running & !eom_sent_q & all_markers & fetch_ready;
  assign finishing = eom_sent_q & !finished_q & !(|markers_left_q);

  always_comb begin
    logic found;
    found = 1'b0;
    for (int r = 0; r < RUNS; r++) begin
      marker_pop[r] = eom_sent_q & markers_left_q[r] & !found;
      found = found | markers_left_q[r];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eom_sent_q <= 1'b0;
      finished_q <= 1'b0;
      markers_left_q <= '0;
      merge_done <= 1'b0;
    end else begin
      eom_sent_q <= job_running & (eom_sent_q | eom_push);
      finished_q <= job_running & (finished_q | finishing);
      markers_left_q <= eom_push ? mask : markers_left_q & ~marker_pop;
      merge_done <= finishing;
    end
  end

  // fetch and credit outputs
  logic eom_q;
  logic [RUN_BITS-1:0] pop_run;

  // The winner goes to fetch straight from the winner register through the select, so fetch
  // stores it at the end of the cycle in which it leaves. That keeps two entries in flight
  // behind fetch_ready.
  always_comb begin
    win_run = '0;
    win_slot = '0;
    win_len = '0;
    win_seq = '0;
    win_type = '0;
    pop_run = '0;
    for (int r = 0; r < RUNS; r++) begin
      win_run = win_run | ({RUN_BITS{win_out_q[r]}} & RUN_BITS'(r));
      win_slot = win_slot | ({SLOT_BITS{win_out_q[r]}} & slot_q[r]);
      win_len = win_len | ({LEN_BITS{win_out_q[r]}} & entry_q[r][0].len);
      win_seq = win_seq | ({SEQ_BITS{win_out_q[r]}} & entry_q[r][0].seq);
      win_type = win_type | ({TYPE_BITS{win_out_q[r]}} & entry_q[r][0].kind);
      pop_run = pop_run | ({RUN_BITS{pop[r]}} & RUN_BITS'(r));
    end
  end

  assign win_valid = (|win_q) | eom_q;
  assign win_eom = eom_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      eom_q <= 1'b0;
      credit_valid <= 1'b0;
    end else begin
      eom_q <= eom_push;
      credit_valid <= |pop;
    end
  end

  always_ff @(posedge clk) begin
    credit_run <= pop_run;
  end

  // Pairs are offered only while the job merges. A tied head cannot win then, so neither head
  // of the pair being settled changes before its result is written.
  logic [RUNS-1:0] settled_head;

  always_comb begin
    for (int r = 0; r < RUNS; r++) begin
      settled_head[r] = job_running & !eom_sent_q & mask[r] & head_valid_q[r] & !head_eor_q[r] & !uncompared_q[r];
    end
    for (int i = 0; i < RUNS; i++) begin
      for (int j = 0; j < RUNS; j++) begin
        if (i < j) begin
          tie_pending[i][j] = settled_head[i] & settled_head[j] & !before_q[i][j] & !before_q[j][i];
        end else begin
          tie_pending[i][j] = 1'b0;
        end
      end
    end
  end

endmodule
