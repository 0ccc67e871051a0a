// Branches of fhs_walker that no input reaches, one property a branch, named after its line

module fhs_walker_branches (
  input logic       clk,
  input logic       rst,
  input logic       pop,
  input logic [1:0] state,
  input logic       word_ready,
  input logic       head_pending,
  input logic       walk_start,
  input logic       bd_valid,
  input logic       bd_last,
  input logic       upd_valid,
  input logic       upd_ready
);

  localparam logic [1:0] STATE_IDLE = 2'd0;

  logic initialized = 1'b0;
  logic idle_pop;

  // Reset in the first cycle, properties in every later one, reset cycles included
  always_ff @(posedge clk) begin
    initialized <= 1'b1;
  end

  start_in_reset: assume property (@(posedge clk) initialized || rst);

  assign idle_pop = pop && state == STATE_IDLE;

  // Line 88, the head_pending arm of left_now inside if (word_ready)
  branch_not_covered_walker_88: assert property (@(posedge clk)
    !initialized || !(word_ready && head_pending));

  // Line 97, the head_pending arm of last_now inside if (word_ready)
  branch_not_covered_walker_97: assert property (@(posedge clk)
    !initialized || !(word_ready && head_pending));

  // Line 135, the default arm of the state case
  branch_not_covered_walker_135: assert property (@(posedge clk)
    !initialized || state != 2'd3);

  // Line 223, walk_start when the idle pop before it is not taken. It is not inductive alone, because a
  // state with head_pending high can wait on bd_room for any number of cycles. The lemma below closes
  // the induction.
  walker_head_pending_low: assert property (@(posedge clk)
    !initialized || !head_pending);

  branch_not_covered_walker_223: assert property (@(posedge clk)
    !initialized || !(!idle_pop && walk_start));

  // Normal work still reachable under the assumptions
  walker_sends_list: cover property (@(posedge clk) initialized && !rst && bd_valid && bd_last);
  walker_reports_drops: cover property (@(posedge clk) initialized && !rst && upd_valid && upd_ready);

endmodule

bind fhs_walker fhs_walker_branches u_walker_branches (
  .clk          (clk),
  .rst          (rst),
  .pop          (pop),
  .state        (state),
  .word_ready   (word_ready),
  .head_pending (head_pending),
  .walk_start   (walk_start),
  .bd_valid     (bd_valid),
  .bd_last      (bd_last),
  .upd_valid    (upd_valid),
  .upd_ready    (upd_ready)
);
