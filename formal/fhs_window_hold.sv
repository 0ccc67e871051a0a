// The window plans no pop while the register block holds pops, the rule of the 2.1 proof

module fhs_window_hold_check (
  input logic clk,
  input logic pop_plan,
  input logic frame_size_hold
);

  // The window plans no pop while the registers hold pops
  window_no_plan_in_hold: assert property (@(posedge clk) !pop_plan || !frame_size_hold);

endmodule

bind fhs_window fhs_window_hold_check u_window_hold_check (
  .clk             (clk),
  .pop_plan        (pop_plan),
  .frame_size_hold (frame_size_hold)
);
