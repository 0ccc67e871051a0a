// Reset synchronizer: asserted at once, released on the second clock edge
module fhs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1_n;

  // Stage 1 is set by the reset, so its inverted output is 0 until the first
  // edge after release. Stage 2 is cleared by the reset and drives rst from
  // its inverted output, so no gate follows either flop.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (rst)
  );

endmodule
