// Two-stage synchronizer, one pair of kit flops a bit
module fhs_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The kit flop has only an inverted output, so the first stage holds the
  // complement and the second restores it. The reset acts on the second stage
  // alone, so the first stage sees nothing but the foreign signal.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic stage1_n;
    logic stage2_d;

    DFFHQNx1_ASAP7_75t_R u_stage1 (
      .CLK (clk),
      .D   (d[i]),
      .QN  (stage1_n)
    );

    assign stage2_d = stage1_n | rst;

    DFFHQNx1_ASAP7_75t_R u_stage2 (
      .CLK (clk),
      .D   (stage2_d),
      .QN  (q[i])
    );
  end

endmodule
