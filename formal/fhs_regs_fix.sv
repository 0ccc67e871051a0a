// The 2.1 term in list_free changes the register block only in a cfg reset

module fhs_regs_fix_check (
  input logic clk,
  input logic rst,
  input logic list_idle,
  input logic pop_plan,
  input logic frame_size_hold,
  input logic frame_size_pending,
  input logic divide_busy,
  input logic frame_size_apply
);

  logic apply_2_0;

  // The window's rule, proven on fhs_window
  regs_window_rule: assume property (@(posedge clk) !pop_plan || !frame_size_hold);

  // Release 2.0's apply, which took list_idle alone. Out of reset the pending flag's next value depends on the
  // apply and the host's writes only, so an equal apply leaves every register as 2.0 would.
  assign apply_2_0 = list_idle && (rst || (frame_size_pending && !divide_busy));

  regs_apply_as_2_0: assert property (@(posedge clk) rst || frame_size_apply == apply_2_0);

  // The term still sees pops out of reset, and changes the apply in reset
  regs_pop_from_idle: cover property (@(posedge clk) !rst && list_idle && pop_plan);
  regs_reset_at_pop: cover property (@(posedge clk) rst && list_idle && pop_plan && frame_size_apply != apply_2_0);

endmodule

bind fhs_regs fhs_regs_fix_check u_regs_fix_check (
  .clk                (clk),
  .rst                (rst),
  .list_idle          (list_idle),
  .pop_plan           (pop_plan),
  .frame_size_hold    (frame_size_hold),
  .frame_size_pending (frame_size_pending),
  .divide_busy        (divide_busy),
  .frame_size_apply   (frame_size_apply)
);
