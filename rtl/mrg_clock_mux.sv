// Functional or test clock select
module mrg_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // The kit has no MUX2, so the select is an AO22 with its own inverter.
  INVx1_ASAP7_75t_SL u_invert (
    .A(sel),
    .Y(sel_n)
  );

  AO22x2_ASAP7_75t_SL u_cell (
    .A1(clk_func),
    .A2(sel_n),
    .B1(clk_test),
    .B2(sel),
    .Y (clk_out)
  );

endmodule
