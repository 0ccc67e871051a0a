// Behavioural models of the ASAP7 cells ICGx1_ASAP7_75t_R, DFFHQNx1_ASAP7_75t_R
// and DFFASRHQNx1_ASAP7_75t_R, written for simulation of the RTL.
// The flop outputs change by nonblocking assignment, so that RTL flops on the
// same clock edge sample the old value. The kit's own models drive them from
// primitives in the active region, which races with the RTL in zero-delay
// simulation.

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  // Latch open while the clock is low
  // verilator lint_off LATCH
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latched;

endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D;
  input      CLK;

  always @(posedge CLK) begin
    QN <= !D;
  end

endmodule

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input      D;
  input      RESETN;
  input      SETN;
  input      CLK;

  // Reset wins when both are low
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= !D;
    end
  end

endmodule
