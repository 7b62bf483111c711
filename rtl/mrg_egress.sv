// Write DMA egress
//
// Surviving records and the end-of-merge entry wait in an EGRESS_DEPTH-entry queue whose head
// is the output register, so wr_valid, wr_eom and wr_data all come from flops. An entry goes
// straight into the output register when the queue behind it is empty and the register is free
// or leaving, and otherwise waits in a small ring buffer. Fetch reservations keep the queue from
// overflowing, so there is no ready towards the filter.
module mrg_egress
  import mrg_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RECORD_BITS-1:0] in_record,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic in_eom,

  output logic wr_valid,
  input  logic wr_ready,
  output logic wr_eom,
  output logic [BEAT_BITS-1:0] wr_data,

  output logic egress_free,
  output logic eom_sent
);

  // Bits 263:262 of a record are unused and never stored.
  localparam int DATA_BITS = RECORD_BITS - 2;
  localparam int WAIT_DEPTH = EGRESS_DEPTH - 1;
  localparam int PTR_BITS = $clog2(WAIT_DEPTH);
  localparam int COUNT_BITS = $clog2(WAIT_DEPTH + 1);

  typedef struct packed {
    logic eom;
    logic [DATA_BITS-1:0] data;
  } entry_t;

  entry_t entry_in;
  entry_t wait_q [WAIT_DEPTH];
  logic [WAIT_DEPTH-1:0] wait_gclk;
  logic [PTR_BITS-1:0] write_ptr_q;
  logic [PTR_BITS-1:0] read_ptr_q;
  logic [COUNT_BITS-1:0] count_q;
  logic wait_empty;
  logic wait_push;
  logic wait_pop;

  entry_t out_q;
  logic out_valid_q;
  logic out_free;
  logic out_load;
  logic out_gclk;
  logic leave;

  // input entry
  assign entry_in.eom = in_eom;
  assign entry_in.data = in_eom ? '0 : {in_record[RECORD_BITS-1:SEQ_LSB], in_record[LEN_LSB +: LEN_BITS], in_record[KEY_BITS-1:0]};

  // flow control
  assign leave = out_valid_q & wr_ready;
  assign out_free = ~out_valid_q | wr_ready;
  assign wait_empty = count_q == '0;
  assign out_load = out_free & (in_valid | ~wait_empty);
  assign wait_pop = out_free & ~wait_empty;
  assign wait_push = in_valid & ~(out_free & wait_empty);

  // wait buffer
  for (genvar e = 0; e < WAIT_DEPTH; e++) begin : g_wait
    mrg_clock_gate u_gate (
      .clk(clk),
      .en(wait_push && write_ptr_q == PTR_BITS'(e)),
      .rst(rst),
      .scan_en(scan_en),
      .gclk(wait_gclk[e])
    );

    entry_t stored_q;

    always_ff @(posedge wait_gclk[e]) begin
      stored_q <= entry_in;
    end

    assign wait_q[e] = stored_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (wait_push) begin
        write_ptr_q <= (write_ptr_q == PTR_BITS'(WAIT_DEPTH - 1)) ? '0 : write_ptr_q + 1'b1;
      end
      if (wait_pop) begin
        read_ptr_q <= (read_ptr_q == PTR_BITS'(WAIT_DEPTH - 1)) ? '0 : read_ptr_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS'(wait_push) - COUNT_BITS'(wait_pop);
    end
  end

  // output register
  mrg_clock_gate u_out_gate (
    .clk(clk),
    .en(out_load),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_q <= wait_empty ? entry_in : wait_q[read_ptr_q];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= out_load | (out_valid_q & ~wr_ready);
    end
  end

  assign wr_valid = out_valid_q;
  assign wr_eom = out_q.eom;
  assign wr_data = {{(BEAT_BITS-RECORD_BITS){1'b0}}, out_q.data[DATA_BITS-1:SEQ_LSB-2], 2'b00, out_q.data[SEQ_LSB-3:0]};

  assign egress_free = leave;
  assign eom_sent = leave & out_q.eom;

endmodule
