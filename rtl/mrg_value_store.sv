// Value banks with two-entry write buffers and one read port
//
// Each bank is a 128x64 macro whose wdata flops hold the older waiting write and a second register
// holds the younger one. The fetch read is never refused: it takes its bank in the cycle it is
// asked for, and the bank writes only in cycles without a read. A read of an address that still
// waits in the buffer returns the buffered value, and every read returns three cycles after it
// was asked for.
module mrg_value_store
  import mrg_pkg::*;
#(
  parameter int RUNS = 16,
  localparam int VAL_BANKS = value_banks(RUNS)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_mode,
  input  logic                     scan_en,

  input  logic                     wr_valid,
  input  logic [1:0]               wr_bank,
  input  logic [VAL_ADDR_BITS-1:0] wr_addr,
  input  logic [VREF_BITS-1:0]     wr_data,
  output logic [VAL_BANKS-1:0]     wr_ready,

  input  logic                     rd_valid,
  input  logic [RUN_BITS-1:0]      rd_run,
  input  logic [SLOT_BITS-1:0]     rd_slot,
  output logic                     rd_ret,
  output logic [VREF_BITS-1:0]     rd_data
);

  // read request
  logic                     read_valid;
  logic [1:0]               read_bank;
  logic [VAL_ADDR_BITS-1:0] read_addr;

  assign read_valid = rd_valid & (int'(rd_run) < RUNS);
  assign read_bank = rd_run[RUN_BITS-1:2];
  assign read_addr = {rd_run[1:0], rd_slot};

  // per-bank results
  logic [VAL_BANKS-1:0]                 bus_select_q;
  logic [VAL_BANKS-1:0][VREF_BITS-1:0]  sram_rdata;
  logic [VAL_BANKS-1:0]                 bank_hit;
  logic [VAL_BANKS-1:0][VREF_BITS-1:0]  bank_hit_data;

  // banks
  for (genvar b = 0; b < VAL_BANKS; b++) begin : g_bank
    logic                     bank_read;
    logic                     push;
    logic                     sram_ce_q;
    logic                     sram_we_q;
    logic [VAL_ADDR_BITS-1:0] sram_addr_q;
    logic [VREF_BITS-1:0]     sram_wdata_q;
    logic                     stage_valid_q;
    logic [VAL_ADDR_BITS-1:0] stage_addr_q;
    logic                     hold_valid_q;
    logic [VAL_ADDR_BITS-1:0] hold_addr_q;
    logic [VREF_BITS-1:0]     hold_data_q;
    logic                     stage_load;
    logic                     hold_load;
    logic                     write_waiting;
    logic                     stage_clk;
    logic                     hold_clk;

    assign bank_read = read_valid & (read_bank == 2'(b));
    assign wr_ready[b] = ~(stage_valid_q & hold_valid_q);
    assign push = wr_valid & (wr_bank == 2'(b)) & wr_ready[b];

    // The stage entry is always the older one. It refills from the hold entry, or from a push
    // when both are free, in the same edge at which that write may be issued.
    assign stage_load = ~stage_valid_q & (hold_valid_q | push);
    assign hold_load = push & (stage_valid_q | hold_valid_q);
    assign write_waiting = stage_valid_q | hold_valid_q | push;

    always_ff @(posedge clk) begin
      if (rst) begin
        sram_ce_q <= 1'b0;
        sram_we_q <= 1'b0;
        stage_valid_q <= 1'b0;
        hold_valid_q <= 1'b0;
        bus_select_q[b] <= 1'b0;
      end else begin
        sram_ce_q <= bank_read | write_waiting;
        sram_we_q <= ~bank_read & write_waiting;
        stage_valid_q <= bank_read & write_waiting;
        hold_valid_q <= (stage_valid_q & hold_valid_q) | hold_load;
        bus_select_q[b] <= sram_ce_q & ~sram_we_q;
      end
    end

    // Reads first, then the oldest waiting write.
    always_ff @(posedge clk) begin
      if (bank_read) begin
        sram_addr_q <= read_addr;
      end else if (stage_valid_q) begin
        sram_addr_q <= stage_addr_q;
      end else if (hold_valid_q) begin
        sram_addr_q <= hold_addr_q;
      end else if (push) begin
        sram_addr_q <= wr_addr;
      end
    end

    always_ff @(posedge clk) begin
      if (stage_load) begin
        stage_addr_q <= hold_valid_q ? hold_addr_q : wr_addr;
      end
    end

    always_ff @(posedge clk) begin
      if (hold_load) begin
        hold_addr_q <= wr_addr;
      end
    end

    // buffer data
    mrg_clock_gate u_stage_gate (
      .clk    (clk),
      .en     (stage_load),
      .rst    (1'b0),
      .scan_en(scan_en),
      .gclk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      sram_wdata_q <= hold_valid_q ? hold_data_q : wr_data;
    end

    mrg_clock_gate u_hold_gate (
      .clk    (clk),
      .en     (hold_load),
      .rst    (1'b0),
      .scan_en(scan_en),
      .gclk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_data_q <= wr_data;
    end

    // Both entries are valid only with the hold entry younger, so it wins a double match.
    assign bank_hit[b] = bank_read & ((hold_valid_q & (hold_addr_q == read_addr)) | (stage_valid_q & (stage_addr_q == read_addr)));
    assign bank_hit_data[b] = (hold_valid_q & (hold_addr_q == read_addr)) ? hold_data_q : sram_wdata_q;

    mrg_sram_128x64 u_sram (
      .clk      (clk),
      .ce       (sram_ce_q),
      .we       (sram_we_q),
      .addr     (sram_addr_q),
      .wdata    (sram_wdata_q),
      .rdata    (sram_rdata[b]),
      .test_mode(test_mode)
    );
  end

  // buffer bypass
  logic                 bypass;
  logic [VREF_BITS-1:0] bypass_data;

  always_comb begin
    bypass = 1'b0;
    bypass_data = '0;
    for (int b = 0; b < VAL_BANKS; b++) begin
      bypass = bypass | bank_hit[b];
      bypass_data = bypass_data | (bank_hit_data[b] & {VREF_BITS{bank_hit[b]}});
    end
  end

  // The buffered value travels beside the macro read so that both reach the output together.
  logic                 read_d1;
  logic                 read_d2;
  logic                 bypass_d1;
  logic                 bypass_d2;
  logic [VREF_BITS-1:0] bypass_data_d1;
  logic [VREF_BITS-1:0] bypass_data_d2;
  logic                 bypass_clk1;
  logic                 bypass_clk2;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
      rd_ret <= 1'b0;
      bypass_d1 <= 1'b0;
      bypass_d2 <= 1'b0;
    end else begin
      read_d1 <= read_valid;
      read_d2 <= read_d1;
      rd_ret <= read_d2;
      bypass_d1 <= bypass;
      bypass_d2 <= bypass_d1;
    end
  end

  mrg_clock_gate u_bypass_gate1 (
    .clk    (clk),
    .en     (bypass),
    .rst    (1'b0),
    .scan_en(scan_en),
    .gclk   (bypass_clk1)
  );

  always_ff @(posedge bypass_clk1) begin
    bypass_data_d1 <= bypass_data;
  end

  mrg_clock_gate u_bypass_gate2 (
    .clk    (clk),
    .en     (bypass_d1),
    .rst    (1'b0),
    .scan_en(scan_en),
    .gclk   (bypass_clk2)
  );

  always_ff @(posedge bypass_clk2) begin
    bypass_data_d2 <= bypass_data_d1;
  end

  // read bus and output register
  logic [VREF_BITS-1:0] bus;
  logic                 output_clk;

  always_comb begin
    bus = '0;
    for (int b = 0; b < VAL_BANKS; b++) begin
      bus = bus | (sram_rdata[b] & {VREF_BITS{bus_select_q[b]}});
    end
  end

  mrg_clock_gate u_output_gate (
    .clk    (clk),
    .en     (read_d2),
    .rst    (1'b0),
    .scan_en(scan_en),
    .gclk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rd_data <= bypass_d2 ? bypass_data_d2 : bus;
  end

endmodule
