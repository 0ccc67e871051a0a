// Deadline sorter. Entries are kept in deadline order with entry 0 at the head,
// and every cycle can take one insert and one pop. We compare an insert with all
// entries in its first cycle and place it in its second, so the key compare stays
// out of the shift loop, and count already includes the insert in flight. A sweep
// probes one entry a cycle and, once its deadline has passed, marks it and every
// entry ahead of it expired.
module fhs_sorter
  import fhs_pkg::*;
#(
  parameter int SORT_DEPTH = 32,
  localparam int COUNT_W = $clog2(SORT_DEPTH + 1),
  localparam int INDEX_W = $clog2(SORT_DEPTH)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [TIME_W-1:0]  now,
  input  logic               now_valid,
  input  logic               restart,
  input  logic               ins_valid,
  input  logic [TIME_W-1:0]  ins_key,
  input  logic [PTR_W-1:0]   ins_ptr,
  input  logic [LIST_W-1:0]  ins_list,
  output logic [COUNT_W-1:0] count,
  output logic               head_valid,
  output logic [TIME_W-1:0]  head_key,
  output logic [PTR_W-1:0]   head_ptr,
  output logic [LIST_W-1:0]  head_list,
  output logic               head_expired,
  input  logic               pop
);

  typedef struct packed {
    logic [TIME_W-1:0] key;
    logic [PTR_W-1:0]  ptr;
    logic [LIST_W-1:0] list;
  } entry_data_t;

  localparam int DATA_W = $bits(entry_data_t);

  // Order modulo 2^24
  function automatic logic earlier(input logic [TIME_W-1:0] a, input logic [TIME_W-1:0] b);
    logic [TIME_W-1:0] difference;
    difference = a - b;
    return difference[TIME_W-1];
  endfunction

  // Entries and the insert in flight, on the gated clock
  logic                  entry_clk;
  logic                  entry_enable;
  logic [SORT_DEPTH-1:0] valid;
  logic [SORT_DEPTH-1:0] expired;
  logic [SORT_DEPTH-1:0] follows;
  entry_data_t           data [SORT_DEPTH];
  logic                  pending_valid;
  logic                  pending_expired;
  entry_data_t           pending_data;

  // Sweep
  logic [INDEX_W-1:0]    sweep_index;
  logic                  probe_valid;
  logic [INDEX_W-1:0]    probe_position;
  logic [TIME_W-1:0]     probe_key;
  logic [TIME_W-1:0]     probe_lead;
  logic                  probe_ahead;
  logic                  probe_leaves;
  logic                  probe_up;
  logic                  probe_down;
  logic                  sweep_hit;

  // Placement of the pending insert
  logic [SORT_DEPTH-1:0] ahead;
  logic [SORT_DEPTH-1:0] ahead_next;
  logic [SORT_DEPTH-1:0] ahead_previous;
  logic [SORT_DEPTH-1:0] take_next;
  logic [SORT_DEPTH-1:0] take_pending;
  logic [SORT_DEPTH-1:0] take_previous;
  logic [SORT_DEPTH-1:0] keep;

  // Next state
  logic [SORT_DEPTH-1:0] probe_reaches;
  logic [SORT_DEPTH-1:0] expired_marked;
  logic [SORT_DEPTH-1:0] compare;
  logic                  compare_pending;
  logic                  pending_expired_marked;
  logic [SORT_DEPTH-1:0] valid_from_next;
  logic [SORT_DEPTH-1:0] valid_from_previous;
  logic [SORT_DEPTH-1:0] expired_from_next;
  logic [SORT_DEPTH-1:0] expired_from_previous;
  logic [SORT_DEPTH-1:0] compare_from_next;
  logic [SORT_DEPTH-1:0] compare_from_previous;
  entry_data_t           data_from_next [SORT_DEPTH];
  entry_data_t           data_from_previous [SORT_DEPTH];
  logic [SORT_DEPTH-1:0] valid_next;
  logic [SORT_DEPTH-1:0] expired_next;
  logic [SORT_DEPTH-1:0] follows_next;
  entry_data_t           data_next [SORT_DEPTH];

  // Head
  assign head_valid = valid[0];
  assign head_expired = expired[0];
  assign head_key = data[0].key;
  assign head_ptr = data[0].ptr;
  assign head_list = data[0].list;

  // An entry stays ahead of the pending insert if it is expired or its key is
  // not later. Because the entries are sorted, this is a run of ones from entry 0.
  assign ahead = valid & (expired | follows);
  assign ahead_next = {1'b0, ahead[SORT_DEPTH-1:1]};
  assign ahead_previous = {ahead[SORT_DEPTH-2:0], 1'b1};

  // Source of each entry, one-hot
  always_comb begin
    if (pop && pending_valid) begin
      take_next = ahead_next;
      take_pending = ~ahead_next & {ahead[SORT_DEPTH-1:1], 1'b1};
      take_previous = '0;
    end else if (pop) begin
      take_next = '1;
      take_pending = '0;
      take_previous = '0;
    end else if (pending_valid) begin
      take_next = '0;
      take_pending = ~ahead & ahead_previous;
      take_previous = ~ahead & ~ahead_previous;
    end else begin
      take_next = '0;
      take_pending = '0;
      take_previous = '0;
    end
  end

  assign keep = ~(take_next | take_pending | take_previous);

  // Expiry marks go on before the entries move, so they travel with them. A
  // hit also marks every entry ahead of the probed one, which sorts earlier and
  // has passed as well. That keeps the expired entries at the front, where an
  // insert whose key passed on its way through intake still finds them all
  // ahead of it.
  always_comb begin
    for (int j = 0; j < SORT_DEPTH; j++) begin
      probe_reaches[j] = probe_position >= INDEX_W'(j);
    end
  end

  assign expired_marked = expired
                        | (valid & {SORT_DEPTH{restart}})
                        | (valid & probe_reaches & {SORT_DEPTH{sweep_hit}});

  // An insert that lands ahead of the probed entry sorts earlier and takes
  // the mark too
  assign pending_expired_marked = pending_expired
                                | restart
                                | (sweep_hit && !ahead[probe_position]);

  // Where the next insert sorts against each entry as it stands now
  always_comb begin
    for (int j = 0; j < SORT_DEPTH; j++) begin
      compare[j] = !earlier(ins_key, data[j].key);
    end
  end

  assign compare_pending = !earlier(ins_key, pending_data.key);

  // Neighbours
  assign valid_from_next = {1'b0, valid[SORT_DEPTH-1:1]};
  assign valid_from_previous = {valid[SORT_DEPTH-2:0], 1'b0};
  assign expired_from_next = {1'b0, expired_marked[SORT_DEPTH-1:1]};
  assign expired_from_previous = {expired_marked[SORT_DEPTH-2:0], 1'b0};
  assign compare_from_next = {1'b0, compare[SORT_DEPTH-1:1]};
  assign compare_from_previous = {compare[SORT_DEPTH-2:0], 1'b0};

  always_comb begin
    for (int i = 0; i < SORT_DEPTH; i++) begin
      data_from_next[i] = data[(i == SORT_DEPTH - 1) ? i : i + 1];
      data_from_previous[i] = data[(i == 0) ? i : i - 1];
    end
  end

  // Shift, hold or load
  assign valid_next = (take_next & valid_from_next)
                    | take_pending
                    | (take_previous & valid_from_previous)
                    | (keep & valid);

  assign expired_next = (take_next & expired_from_next)
                      | (take_pending & {SORT_DEPTH{pending_expired_marked}})
                      | (take_previous & expired_from_previous)
                      | (keep & expired_marked);

  assign follows_next = (take_next & compare_from_next)
                      | (take_pending & {SORT_DEPTH{compare_pending}})
                      | (take_previous & compare_from_previous)
                      | (keep & compare);

  always_comb begin
    for (int i = 0; i < SORT_DEPTH; i++) begin
      data_next[i] = ({DATA_W{take_next[i]}} & data_from_next[i])
                   | ({DATA_W{take_pending[i]}} & pending_data)
                   | ({DATA_W{take_previous[i]}} & data_from_previous[i])
                   | ({DATA_W{keep[i]}} & data[i]);
    end
  end

  // Entry clock, running only when something can change
  assign entry_enable = rst
                      || ins_valid
                      || pending_valid
                      || pop
                      || restart
                      || sweep_hit;

  fhs_clock_gate u_entry_gate (
    .clk     (clk),
    .enable  (entry_enable),
    .test_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (rst) begin
      valid <= '0;
      expired <= '0;
      pending_valid <= 1'b0;
      pending_expired <= 1'b0;
    end else begin
      valid <= valid_next;
      expired <= expired_next;
      pending_valid <= ins_valid;
      pending_expired <= restart;
    end
  end

  // Data and compare results go without reset. Each is read only beside a
  // valid bit that was set when it was written.
  always_ff @(posedge entry_clk) begin
    data <= data_next;
    follows <= follows_next;
    pending_data.key <= ins_key;
    pending_data.ptr <= ins_ptr;
    pending_data.list <= ins_list;
  end

  // Entries held, the insert in flight included
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(ins_valid) - COUNT_W'(pop);
    end
  end

  // Sweep. The index runs over positions while inserts and pops move the
  // entries, so an entry can be passed over. Once its deadline is a few ticks
  // past, no insert lands ahead of it any more, and it is reached within
  // 2 x SORT_DEPTH cycles from then.
  assign probe_ahead = ahead[sweep_index];
  assign probe_leaves = pop && sweep_index == '0;
  assign probe_up = pending_valid && !pop && !probe_ahead;
  assign probe_down = pop && (!pending_valid || probe_ahead);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_index <= '0;
      probe_valid <= 1'b0;
    end else begin
      if (sweep_index == INDEX_W'(SORT_DEPTH - 1)) begin
        sweep_index <= '0;
      end else begin
        sweep_index <= sweep_index + 1'b1;
      end
      probe_valid <= valid[sweep_index] && !expired[sweep_index] && !probe_leaves;
    end
  end

  // The probed entry's position is followed for one cycle, so that the mark
  // lands on it after this cycle's shift
  always_ff @(posedge clk) begin
    probe_key <= data[sweep_index].key;
    probe_position <= sweep_index + INDEX_W'(probe_up) - INDEX_W'(probe_down);
  end

  assign probe_lead = probe_key - now;
  assign sweep_hit = probe_valid && now_valid && (probe_lead[TIME_W-1] || probe_key == now);

  // Invariants
  insert_not_full: assert property (@(posedge clk) disable iff (rst)
    !ins_valid || pop || count < COUNT_W'(SORT_DEPTH));

  pop_not_empty: assert property (@(posedge clk) disable iff (rst)
    !pop || head_valid);

  count_matches: assert property (@(posedge clk) disable iff (rst)
    COUNT_W'($countones(valid)) + COUNT_W'(pending_valid) == count);

  valid_contiguous: assert property (@(posedge clk) disable iff (rst)
    (valid[SORT_DEPTH-1:1] & ~valid[SORT_DEPTH-2:0]) == '0);

  expired_in_front: assert property (@(posedge clk) disable iff (rst)
    (expired[SORT_DEPTH-1:1] & ~expired[SORT_DEPTH-2:0]) == '0);

  ahead_contiguous: assert property (@(posedge clk) disable iff (rst)
    !pending_valid || (ahead[SORT_DEPTH-1:1] & ~ahead[SORT_DEPTH-2:0]) == '0);

  hit_on_valid_entry: assert property (@(posedge clk) disable iff (rst)
    !sweep_hit || valid[probe_position]);

endmodule
