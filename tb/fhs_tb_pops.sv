`timescale 1ns/1ps

// Pops, drop reports and frame size applies read inside the design, for the project's own runs of the RTL.
// Sign-off's runs leave this file out, because a netlist keeps no such names.
module fhs_tb_pops;

  schio_fhs_tb bench ();

  initial
    bench.pops_read = 1'b1;

  always @(posedge bench.core_clk)
    if (bench.judge_core && bench.core_rst_n === 1'b1 && bench.dut.u_window.pop === 1'b1)
      bench.take_pop(bench.dut.u_window.pop_list, bench.dut.u_window.pop_drop);

  // Drop reports from the walker to the counters, and the room in their update queue
  always @(posedge bench.core_clk)
    if (bench.judge_core && bench.core_rst_n === 1'b1) begin
      if (bench.dut.wupd_valid === 1'b1)
        bench.take_drop_report(bench.dut.wupd_ready === 1'b1, bench.dut.wupd_carrier, bench.dut.wupd_drops);
      bench.take_update_room(bench.dut.cnt_room === 1'b1);
    end

  // Values before the edge: a write whose response this edge asserts, and an apply or a recompute
  // that this edge meets
  always @(posedge bench.cfg_clk)
    if (bench.judge_cfg && bench.cfg_rst_n === 1'b1)
      bench.take_apply(bench.dut.u_regs.frame_size_written === 1'b1, bench.dut.u_regs.frame_size_apply === 1'b1,
                       bench.dut.u_regs.divide_busy === 1'b1 && bench.dut.u_regs.frame_size_pending === 1'b0);

endmodule
