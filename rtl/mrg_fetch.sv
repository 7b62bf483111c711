// Record fetch
//
// Winners queue here in merge order, and the head asks the key store for its key on port F.
// In the cycle that read is granted we also start the value read, pop the entry, and send its
// fields down a three-stage pipeline that meets both read returns, where the record register
// is loaded. An issue takes one of EGRESS_DEPTH reservations, which come back when the filter
// drops the record or egress sends it, so the filter and egress never need back-pressure.
module mrg_fetch
  import mrg_pkg::*;
#(
  parameter int RUNS = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic win_valid,
  input  logic [RUN_BITS-1:0] win_run,
  input  logic [SLOT_BITS-1:0] win_slot,
  input  logic [LEN_BITS-1:0] win_len,
  input  logic [SEQ_BITS-1:0] win_seq,
  input  logic [TYPE_BITS-1:0] win_type,
  input  logic win_eom,
  output logic fetch_ready,

  output logic kf_valid,
  output logic [RUN_BITS-1:0] kf_run,
  output logic [SLOT_BITS-1:0] kf_slot,
  input  logic kf_grant,
  input  logic kf_ret,
  input  logic [KEY_ROWS-1:0][KEY_BITS-1:0] key_row_data,

  output logic rd_valid,
  output logic [RUN_BITS-1:0] rd_run,
  output logic [SLOT_BITS-1:0] rd_slot,
  input  logic rd_ret,
  input  logic [VREF_BITS-1:0] rd_data,

  output logic rec_valid,
  output logic [KEY_BITS-1:0] rec_key,
  output logic [LEN_BITS-1:0] rec_len,
  output logic [SEQ_BITS-1:0] rec_seq,
  output logic [TYPE_BITS-1:0] rec_type,
  output logic [VREF_BITS-1:0] rec_vref,
  output logic rec_eom,
  input  logic filter_drop,
  input  logic egress_free
);

  localparam int PTR_BITS = $clog2(FETCH_DEPTH);
  localparam int COUNT_BITS = $clog2(FETCH_DEPTH + 1);
  localparam int RESERVE_BITS = $clog2(EGRESS_DEPTH + 1);
  localparam int STAGES = 3;

  typedef struct packed {
    logic eom;
    logic [RUN_BITS-1:0] run;
    logic [SLOT_BITS-1:0] slot;
    logic [LEN_BITS-1:0] len;
    logic [SEQ_BITS-1:0] seq;
    logic [TYPE_BITS-1:0] kind;
  } winner_t;

  typedef struct packed {
    logic eom;
    logic [RUN_BITS-1:0] run;
    logic [LEN_BITS-1:0] len;
    logic [SEQ_BITS-1:0] seq;
    logic [TYPE_BITS-1:0] kind;
  } flight_t;

  winner_t winner_in;
  winner_t queue_q [FETCH_DEPTH];
  logic [FETCH_DEPTH-1:0] queue_gclk;
  logic [PTR_BITS-1:0] write_ptr_q;
  logic [PTR_BITS-1:0] read_ptr_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_next;
  logic fetch_ready_q;
  winner_t head;
  logic head_valid;

  logic [RESERVE_BITS-1:0] reserved_q;
  logic reserve_ok;
  logic issue;

  flight_t flight_in;
  flight_t flight_q [STAGES];
  logic [STAGES-1:0] flight_valid_q;
  logic [STAGES-1:0] flight_load;
  logic [STAGES-1:0] flight_gclk;
  flight_t arrive;
  logic arrive_ok;
  logic arrive_row;
  logic record_gclk;

  // winner queue
  assign winner_in.eom = win_eom;
  assign winner_in.run = win_run;
  assign winner_in.slot = win_slot;
  assign winner_in.len = win_len;
  assign winner_in.seq = win_seq;
  assign winner_in.kind = win_type;

  for (genvar e = 0; e < FETCH_DEPTH; e++) begin : g_queue
    mrg_clock_gate u_gate (
      .clk(clk),
      .en(win_valid && write_ptr_q == PTR_BITS'(e)),
      .rst(rst),
      .scan_en(scan_en),
      .gclk(queue_gclk[e])
    );

    winner_t stored_q;

    always_ff @(posedge queue_gclk[e]) begin
      stored_q <= winner_in;
    end

    assign queue_q[e] = stored_q;
  end

  assign head = queue_q[read_ptr_q];
  assign head_valid = count_q != '0;
  assign count_next = count_q + COUNT_BITS'(win_valid) - COUNT_BITS'(issue);

  // A winner decided under fetch_ready arrives in the next cycle but one, and the winner decided
  // one cycle earlier is still on its way, so we leave room for two.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
      fetch_ready_q <= 1'b1;
    end else begin
      write_ptr_q <= write_ptr_q + PTR_BITS'(win_valid);
      read_ptr_q <= read_ptr_q + PTR_BITS'(issue);
      count_q <= count_next;
      fetch_ready_q <= count_next <= COUNT_BITS'(FETCH_DEPTH - 2);
    end
  end

  assign fetch_ready = fetch_ready_q;

  // read issue
  assign reserve_ok = reserved_q < RESERVE_BITS'(EGRESS_DEPTH);
  assign kf_valid = head_valid & ~head.eom & reserve_ok;
  assign kf_run = head.run;
  assign kf_slot = head.slot;
  assign rd_valid = kf_valid & kf_grant;
  assign issue = rd_valid | (head_valid & head.eom & reserve_ok);
  assign rd_run = head.run;
  assign rd_slot = head.slot;

  // reservations
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved_q <= '0;
    end else begin
      reserved_q <= reserved_q + RESERVE_BITS'(issue) - RESERVE_BITS'(filter_drop) - RESERVE_BITS'(egress_free);
    end
  end

  // flight pipeline
  assign flight_in.eom = head.eom;
  assign flight_in.run = head.run;
  assign flight_in.len = head.len;
  assign flight_in.seq = head.seq;
  assign flight_in.kind = head.kind;

  assign flight_load = {flight_valid_q[STAGES-2:0], issue};

  for (genvar s = 0; s < STAGES; s++) begin : g_flight
    mrg_clock_gate u_gate (
      .clk(clk),
      .en(flight_load[s]),
      .rst(rst),
      .scan_en(scan_en),
      .gclk(flight_gclk[s])
    );

    flight_t stored_q;

    if (s == 0) begin : g_first
      always_ff @(posedge flight_gclk[s]) begin
        stored_q <= flight_in;
      end
    end else begin : g_next
      always_ff @(posedge flight_gclk[s]) begin
        stored_q <= flight_q[s-1];
      end
    end

    assign flight_q[s] = stored_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid_q <= '0;
    end else begin
      flight_valid_q <= flight_load;
    end
  end

  // record register
  assign arrive = flight_q[STAGES-1];
  assign arrive_ok = flight_valid_q[STAGES-1] & (arrive.eom | (kf_ret & rd_ret));
  always_comb arrive_row = key_row(RUNS, arrive.run);

  mrg_clock_gate u_record_gate (
    .clk(clk),
    .en(arrive_ok),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(record_gclk)
  );

  always_ff @(posedge record_gclk) begin
    rec_key <= key_row_data[arrive_row];
    rec_vref <= rd_data;
    rec_len <= arrive.len;
    rec_seq <= arrive.seq;
    rec_type <= arrive.kind;
    rec_eom <= arrive.eom;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= arrive_ok;
    end
  end

endmodule
