// Integrated clock gate kept through synthesis
module mrg_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst,
  input  logic scan_en,
  output logic gclk
);

  logic enable;

  // Reset opens the gate so that gated flops see their synchronous reset.
  // scan_en closes ENA and opens SE, which keeps the latch input constant in shift.
  assign enable = (en | rst) & ~scan_en;

  ICGx1_ASAP7_75t_SL u_cell (
    .CLK (clk),
    .ENA (enable),
    .SE  (scan_en),
    .GCLK(gclk)
  );

endmodule
