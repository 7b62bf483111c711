// Value bank macro
module mrg_sram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        test_mode
);

  logic enable;

  // Chip enable is forced off in test mode so that shift and capture pulses never access the macro.
  assign enable = ce & ~test_mode;

  fakeram7_128x64 u_cell (
    .rd_out (rdata),
    .addr_in(addr),
    .we_in  (we),
    .wd_in  (wdata),
    .clk    (clk),
    .ce_in  (enable)
  );

endmodule
