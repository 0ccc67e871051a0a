// Input rules of the walker that its formal proofs assume, asserted in simulation

module fhs_walker_rules (
  input logic clk,
  input logic rst,
  input logic pop,
  input logic pop_drop,
  input logic bd_room
);

  // The window pops a list to send only when builder_pop_ok was high in the cycle before, and then the
  // builder's descriptor queue is empty, so bd_room is high in the pop cycle
  logic send_pop_room;

  assign send_pop_room = !(pop && !pop_drop) || bd_room;

`ifdef FORMAL
  walker_send_pop_room: assume property (@(posedge clk) disable iff (rst) send_pop_room);
`else
  walker_send_pop_room: assert property (@(posedge clk) disable iff (rst) send_pop_room)
    else $error("walker: list popped to send while bd_room is low");
`endif

endmodule

bind fhs_walker fhs_walker_rules u_walker_rules (
  .clk      (clk),
  .rst      (rst),
  .pop      (pop),
  .pop_drop (pop_drop),
  .bd_room  (bd_room)
);
