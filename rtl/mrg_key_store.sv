// Key banks, their write buffers and the two row read buses
//
// Each bank is a 64x256 macro with its input flops beside it, and the wdata flops double as a
// one-entry write buffer. Reads are granted in the cycle they are asked for, one per row and
// cycle, port A before B before F. A bank that is not read performs its waiting write, and a read
// of the address that waits in the bank's buffer is refused until that write has gone. Read data
// travels the row's AND-OR bus into the row register, where it is held from three cycles after
// the grant until the next read of that row returns.
module mrg_key_store
  import mrg_pkg::*;
#(
  parameter int RUNS = 16,
  localparam int KEY_BANKS = key_banks(RUNS)
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               test_mode,
  input  logic                               scan_en,

  input  logic                               wr_valid,
  input  logic [2:0]                         wr_bank,
  input  logic [KEY_ADDR_BITS-1:0]           wr_addr,
  input  logic [KEY_BITS-1:0]                wr_data,
  output logic [KEY_BANKS-1:0]               wr_ready,

  input  logic                               ka_valid,
  input  logic [RUN_BITS-1:0]                ka_run,
  input  logic [SLOT_BITS-1:0]               ka_slot,
  output logic                               ka_grant,
  output logic                               ka_ret,

  input  logic                               kb_valid,
  input  logic [RUN_BITS-1:0]                kb_run,
  input  logic [SLOT_BITS-1:0]               kb_slot,
  output logic                               kb_grant,
  output logic                               kb_ret,

  input  logic                               kf_valid,
  input  logic [RUN_BITS-1:0]                kf_run,
  input  logic [SLOT_BITS-1:0]               kf_slot,
  output logic                               kf_grant,
  output logic                               kf_ret,

  output logic [KEY_ROWS-1:0][KEY_BITS-1:0]  key_row_data
);

  localparam int PORTS = 3;
  localparam int BANK_BITS = RUN_BITS - 1;

  // read requests, A B F
  logic [PORTS-1:0]                     request_valid;
  logic [PORTS-1:0][RUN_BITS-1:0]       request_run;
  logic [PORTS-1:0][SLOT_BITS-1:0]      request_slot;

  assign request_valid = {kf_valid, kb_valid, ka_valid};
  assign request_run = {kf_run, kb_run, ka_run};
  assign request_slot = {kf_slot, kb_slot, ka_slot};

  // bank state
  logic [KEY_BANKS-1:0]                     sram_ce_q;
  logic [KEY_BANKS-1:0]                     sram_we_q;
  logic [KEY_BANKS-1:0][KEY_ADDR_BITS-1:0]  sram_addr_q;
  logic [KEY_BANKS-1:0][KEY_BITS-1:0]       sram_rdata;
  logic [KEY_BANKS-1:0]                     waiting_q;
  logic [KEY_BANKS-1:0][KEY_ADDR_BITS-1:0]  waiting_addr_q;
  logic [KEY_BANKS-1:0]                     bus_select_q;
  logic [KEY_BANKS-1:0][KEY_BITS-1:0]       bank_bus;
  logic [KEY_BANKS-1:0]                     bank_read;
  logic [KEY_BANKS-1:0][KEY_ADDR_BITS-1:0]  bank_read_addr;

  // request decode
  logic [PORTS-1:0][BANK_BITS-1:0]      request_bank;
  logic [PORTS-1:0][KEY_ADDR_BITS-1:0]  request_addr;
  logic [PORTS-1:0]                     request_row;
  logic [PORTS-1:0]                     request_eligible;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [KEY_BANKS-1:0] refused_by_bank;

    assign request_bank[p] = request_run[p][RUN_BITS-1:1];
    assign request_addr[p] = {request_run[p][0], request_slot[p]};
    assign request_row[p] = (request_bank[p] >= BANK_BITS'(KEY_BANKS / 2));

    // A read of an address whose write still waits in its buffer is refused for this cycle.
    for (genvar b = 0; b < KEY_BANKS; b++) begin : g_refuse
      assign refused_by_bank[b] = (request_bank[p] == BANK_BITS'(b)) & waiting_q[b] & (waiting_addr_q[b] == request_addr[p]);
    end

    assign request_eligible[p] = request_valid[p] & (int'(request_run[p]) < RUNS) & ~|refused_by_bank;
  end

  // row arbitration
  logic [PORTS-1:0] grant;

  assign grant[0] = request_eligible[0];
  assign grant[1] = request_eligible[1] & ~(grant[0] & (request_row[0] == request_row[1]));
  assign grant[2] = request_eligible[2] & ~(grant[0] & (request_row[0] == request_row[2]))
                                        & ~(grant[1] & (request_row[1] == request_row[2]));

  assign ka_grant = grant[0];
  assign kb_grant = grant[1];
  assign kf_grant = grant[2];

  // banks
  for (genvar b = 0; b < KEY_BANKS; b++) begin : g_bank
    logic [PORTS-1:0]    port_hit;
    logic                push;
    logic                wdata_clk;
    logic [KEY_BITS-1:0] wdata_q;

    for (genvar p = 0; p < PORTS; p++) begin : g_hit
      assign port_hit[p] = grant[p] & (request_bank[p] == BANK_BITS'(b));
    end

    // at most one port reads a bank
    assign bank_read[b] = |port_hit;
    assign bank_read_addr[b] = ({KEY_ADDR_BITS{port_hit[0]}} & request_addr[0])
                             | ({KEY_ADDR_BITS{port_hit[1]}} & request_addr[1])
                             | ({KEY_ADDR_BITS{port_hit[2]}} & request_addr[2]);

    assign wr_ready[b] = ~waiting_q[b];
    assign push = wr_valid & (wr_bank == 3'(b)) & ~waiting_q[b];

    // A read takes the bank, then a waiting write, then a write pushed this cycle.
    always_ff @(posedge clk) begin
      if (rst) begin
        sram_ce_q[b] <= 1'b0;
        sram_we_q[b] <= 1'b0;
        waiting_q[b] <= 1'b0;
        bus_select_q[b] <= 1'b0;
      end else begin
        sram_ce_q[b] <= bank_read[b] | waiting_q[b] | push;
        sram_we_q[b] <= ~bank_read[b] & (waiting_q[b] | push);
        waiting_q[b] <= bank_read[b] & (waiting_q[b] | push);
        bus_select_q[b] <= sram_ce_q[b] & ~sram_we_q[b];
      end
    end

    always_ff @(posedge clk) begin
      if (bank_read[b]) begin
        sram_addr_q[b] <= bank_read_addr[b];
      end else if (waiting_q[b]) begin
        sram_addr_q[b] <= waiting_addr_q[b];
      end else if (push) begin
        sram_addr_q[b] <= wr_addr;
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        waiting_addr_q[b] <= wr_addr;
      end
    end

    // write buffer
    mrg_clock_gate u_wdata_gate (
      .clk    (clk),
      .en     (push),
      .rst    (1'b0),
      .scan_en(scan_en),
      .gclk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata_q <= wr_data;
    end

    mrg_sram_64x256 u_sram (
      .clk      (clk),
      .ce       (sram_ce_q[b]),
      .we       (sram_we_q[b]),
      .addr     (sram_addr_q[b]),
      .wdata    (wdata_q),
      .rdata    (sram_rdata[b]),
      .test_mode(test_mode)
    );

    assign bank_bus[b] = sram_rdata[b] & {KEY_BITS{bus_select_q[b]}};
  end

  // row read buses
  for (genvar r = 0; r < KEY_ROWS; r++) begin : g_row
    localparam int FIRST = (r == 0) ? 0 : KEY_BANKS / 2;
    localparam int LAST = (r == 0) ? KEY_BANKS / 2 - 1 : KEY_BANKS - 1;
    localparam int COUNT = LAST - FIRST + 1;

    logic [COUNT:0][KEY_BITS-1:0] chain;
    logic                         row_clk;
    logic [KEY_BITS-1:0]          row_q;

    // The bus is an OR chain past the banks of the row, in bank order.
    assign chain[0] = '0;
    for (genvar b = FIRST; b <= LAST; b++) begin : g_chain
      assign chain[b - FIRST + 1] = chain[b - FIRST] | bank_bus[b];
    end

    mrg_clock_gate u_row_gate (
      .clk    (clk),
      .en     (|bus_select_q[LAST:FIRST]),
      .rst    (1'b0),
      .scan_en(scan_en),
      .gclk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= chain[COUNT];
    end

    assign key_row_data[r] = row_q;
  end

  // return strobes
  logic [PORTS-1:0] grant_d1;
  logic [PORTS-1:0] grant_d2;
  logic [PORTS-1:0] grant_d3;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_d1 <= '0;
      grant_d2 <= '0;
      grant_d3 <= '0;
    end else begin
      grant_d1 <= grant;
      grant_d2 <= grant_d1;
      grant_d3 <= grant_d2;
    end
  end

  assign ka_ret = grant_d3[0];
  assign kb_ret = grant_d3[1];
  assign kf_ret = grant_d3[2];

endmodule
