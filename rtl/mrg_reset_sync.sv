// Reset synchronizer, asynchronous assertion and synchronous release
module mrg_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // Both cells only have QN. RESETN forces stage 1 to QN = 1 and SETN forces stage 2 to QN = 0,
  // which holds rst_out_n low during reset and raises it at the second edge after release.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK   (clk),
    .D     (1'b1),
    .RESETN(rst_in_n),
    .SETN  (1'b1),
    .QN    (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK   (clk),
    .D     (stage1_n),
    .RESETN(1'b1),
    .SETN  (rst_in_n),
    .QN    (stage2_n)
  );

  // test bypass
  assign rst_out_n = test_mode ? rst_in_n : stage2_n;

endmodule
