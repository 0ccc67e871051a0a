// List walker, reading a popped list from its head one descriptor a cycle.
// We read the head in the pop cycle and get the list's tail and count one cycle
// later, then follow the next pointers until count descriptors are read, freeing
// each slot and finally the reserved tail slot. A dropped list is read even while
// the builder stalls, a divider pipeline counts each descriptor's frames behind
// the read, and the total goes to the carrier's drop counter in one update.
module fhs_walker
  import fhs_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Pop
  input  logic              pop,
  input  logic [PTR_W-1:0]  pop_ptr,
  // Only the carrier of the popped list is used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LIST_W-1:0] pop_list,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TIME_W-1:0] pop_key,
  input  logic              pop_drop,
  input  logic [7:0]        cfg_prb_per_frame,
  output logic              walker_idle,

  // List word, one cycle after the pop
  input  logic [PTR_W-1:0]  list_tail,
  input  logic [9:0]        list_count,

  // Bank reads and freed slots
  output logic              walk_start,
  output logic [PTR_W-1:0]  walk_head,
  output logic              walk_follow,
  input  fhs_desc_t         walk_desc,
  input  logic [PTR_W-1:0]  walk_slot,
  output logic              free_valid,
  output logic [PTR_W-1:0]  free_ptr,

  // Builder
  output logic              bd_valid,
  output fhs_desc_t         bd_desc,
  output logic              bd_first,
  output logic              bd_last,
  input  logic              bd_room,

  // Drop count of a dropped list
  output logic              upd_valid,
  input  logic              upd_ready,
  output logic [5:0]        upd_carrier,
  output logic [19:0]       upd_drops
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WALK,
    STATE_REPORT
  } state_t;

  state_t            state;
  state_t            state_next;
  logic              drop;
  logic [5:0]        carrier;
  logic [PTR_W-1:0]  head;
  logic              head_pending;
  logic              word_ready;
  logic [9:0]        left;
  logic [9:0]        left_now;
  logic              more;
  logic              last_now;
  logic [PTR_W-1:0]  tail;
  logic              arrive;
  logic              arrive_first;
  logic              arrive_last;
  logic              gate;
  logic              fetch;
  logic              start;
  logic              finish;
  logic [2:0]        count_valid;
  logic [19:0]       frames;
  logic              per_frame_zero;

  assign start = pop && state == STATE_IDLE && (pop_drop || bd_room);
  assign per_frame_zero = cfg_prb_per_frame == '0;

  // Reads still to make. In the cycle after the pop the count comes straight
  // from the list table.
  always_comb begin
    if (word_ready) begin
      left_now = head_pending ? list_count : list_count - 10'd1;
    end else begin
      left_now = left;
    end
  end

  always_comb begin
    if (word_ready) begin
      more = head_pending || list_count != 10'd1;
      last_now = head_pending ? list_count == 10'd1 : list_count == 10'd2;
    end else begin
      more = left != '0;
      last_now = left == 10'd1;
    end
  end

  // A sent list reads at most one descriptor a cycle and only while bd_room is
  // high, so no more than three are in flight past the room the builder last
  // saw. A dropped list reads one a cycle, whatever its frame counts, which the
  // divider pipeline takes at the same rate.
  assign gate = drop || bd_room;
  assign fetch = state == STATE_WALK && more && gate;
  assign walk_start = start || (fetch && head_pending);
  assign walk_head = state == STATE_IDLE ? pop_ptr : head;
  assign walk_follow = fetch && !head_pending;

  // The walk ends one cycle after the last data, once the count is done
  assign finish = state == STATE_WALK && !word_ready && !head_pending && left == '0 && !arrive && count_valid == '0;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (pop) begin
          state_next = STATE_WALK;
        end
      end
      STATE_WALK: begin
        if (finish) begin
          state_next = drop ? STATE_REPORT : STATE_IDLE;
        end
      end
      STATE_REPORT: begin
        if (upd_ready) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // Frame count of each dropped descriptor, ceil(num_prb / PRB_PER_FRAME),
  // or 1 while PRB_PER_FRAME reads 0. The bank data arrive late in the cycle,
  // so we register them first and then divide three quotient bits a stage.
  // PRB_PER_FRAME does not change while a list is in flight.
  localparam int COUNT_STAGES = $bits(count_valid);
  localparam int COUNT_STEPS = 3;

  typedef struct packed {
    logic [8:0] rest;
    logic [7:0] remainder;
    logic [8:0] quotient;
    logic [7:0] per_frame;
    logic       one;
  } count_t;

  function automatic count_t divide(count_t in);
    count_t     out;
    logic [8:0] trial;
    out = in;
    for (int step = 0; step < COUNT_STEPS; step++) begin
      trial = {out.remainder, out.rest[8]};
      out.rest = out.rest << 1;
      if (trial >= 9'(out.per_frame)) begin
        out.remainder = 8'(trial - 9'(out.per_frame));
        out.quotient = {out.quotient[7:0], 1'b1};
      end else begin
        out.remainder = trial[7:0];
        out.quotient = {out.quotient[7:0], 1'b0};
      end
    end
    return out;
  endfunction

  count_t     count_stage [COUNT_STAGES];
  // Only the quotient, the remainder and the flag of the last step are used
  /* verilator lint_off UNUSEDSIGNAL */
  count_t     count_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0] count_frames;

  always_ff @(posedge clk) begin
    if (drop && arrive) begin
      count_stage[0] <= '{rest: walk_desc.num_prb, remainder: '0, quotient: '0,
                          per_frame: cfg_prb_per_frame, one: per_frame_zero};
    end
    for (int stage = 1; stage < COUNT_STAGES; stage++) begin
      if (count_valid[stage-1]) begin
        count_stage[stage] <= divide(count_stage[stage-1]);
      end
    end
  end

  // A remainder rounds up. Intake drops a descriptor of 0 PRBs, so the count
  // is at least 1.
  assign count_last = divide(count_stage[COUNT_STAGES-1]);
  assign count_frames = count_last.one ? 10'd1 : 10'(count_last.quotient) + 10'(count_last.remainder != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      walker_idle <= 1'b1;
      drop <= 1'b0;
      head_pending <= 1'b0;
      word_ready <= 1'b0;
      left <= '0;
      arrive <= 1'b0;
      arrive_first <= 1'b0;
      arrive_last <= 1'b0;
      count_valid <= '0;
      frames <= '0;
      upd_valid <= 1'b0;
    end else begin
      state <= state_next;
      walker_idle <= state_next == STATE_IDLE;
      word_ready <= pop && state == STATE_IDLE;
      arrive <= walk_start || walk_follow;
      arrive_first <= walk_start;
      arrive_last <= last_now;

      if (pop && state == STATE_IDLE) begin
        drop <= pop_drop;
        head_pending <= !start;
      end else if (walk_start) begin
        head_pending <= 1'b0;
      end

      if (word_ready || fetch) begin
        left <= left_now - 10'(fetch);
      end

      // Frames of a dropped list
      count_valid <= {count_valid[1:0], drop && arrive};
      if (pop && state == STATE_IDLE) begin
        frames <= '0;
      end else if (count_valid[COUNT_STAGES-1]) begin
        frames <= frames + 20'(count_frames);
      end

      if (finish && drop) begin
        upd_valid <= 1'b1;
      end else if (upd_ready) begin
        upd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && state == STATE_IDLE) begin
      carrier <= pop_list[LIST_W-1:2];
      head <= pop_ptr;
    end
    if (word_ready) begin
      tail <= list_tail;
    end
  end

  // Each slot is freed in the cycle its data arrive, the tail slot at the end
  assign free_valid = arrive || finish;
  assign free_ptr = arrive ? walk_slot : tail;

  assign bd_valid = arrive && !drop;
  assign bd_desc = walk_desc;
  assign bd_first = arrive_first;
  assign bd_last = word_ready ? list_count == 10'd1 : arrive_last;

  assign upd_carrier = carrier;
  assign upd_drops = frames;

  // Pops come only while idle, lists are never empty, and the head read
  // carries the key the list was sorted by
  assert property (@(posedge clk) disable iff (rst) !pop || state == STATE_IDLE);
  assert property (@(posedge clk) disable iff (rst) !word_ready || list_count != '0);
  assert property (@(posedge clk) disable iff (rst) !(word_ready && arrive) || walk_desc.deadline == pop_key);

  // The window pops a list to send only when the builder's descriptor queue
  // is empty, so bd_room is high at such a pop and head_pending stays low.
  // The walker's formal proofs take this as an assumption.
  walker_send_pop_room: assert property (@(posedge clk) disable iff (rst) !(pop && !pop_drop) || bd_room);

endmodule
