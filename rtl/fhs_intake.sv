// Descriptor intake checks each descriptor, then opens its list or appends to it.
// We run three stages: C0 holds the accepted descriptor, checks it and reads the list
// table, C1 forwards list updates still in flight and decides, C2 takes the reserved
// slots, writes the list table, queues the bank write and inserts new lists into the
// sorter. desc_tready only rises when every later stage is sure to have room, so no
// descriptor ever waits inside the pipeline.
module fhs_intake
  import fhs_pkg::*;
#(
  parameter int SORT_DEPTH = 32,
  localparam int SORT_COUNT_W = $clog2(SORT_DEPTH + 1)
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Descriptor stream
  input  logic [95:0]                   desc_tdata,
  input  logic                          desc_tvalid,
  output logic                          desc_tready,

  // Air time
  input  logic [TIME_W-1:0]             air_time,
  input  logic                          air_time_valid,

  // Sorter
  output logic                          sort_ins_valid,
  output logic [TIME_W-1:0]             sort_ins_key,
  output logic [PTR_W-1:0]              sort_ins_ptr,
  output logic [LIST_W-1:0]             sort_ins_list,
  input  logic [SORT_COUNT_W-1:0]       sort_count,

  // Pop
  input  logic                          pop_plan,
  input  logic                          pop,
  input  logic [LIST_W-1:0]             pop_list,

  // List table
  output logic                          list_read_valid,
  output logic [LIST_W-1:0]             list_read_list,
  input  logic [PTR_W-1:0]              list_read_tail,
  input  logic [9:0]                    list_read_count,
  input  logic [11:0]                   list_read_tag,
  output logic                          list_write_valid,
  output logic [LIST_W-1:0]             list_write_list,
  output logic [PTR_W-1:0]              list_write_tail,
  output logic [9:0]                    list_write_count,
  output logic [11:0]                   list_write_tag,

  // Descriptor store
  input  logic [DESC_BANKS-1:0][8:0]    free_count,
  input  logic [DESC_BANKS-1:0][7:0]    slot_row,
  output logic [DESC_BANKS-1:0]         slot_take,
  output logic                          queue_push,
  output logic [1:0]                    queue_bank,
  output logic [7:0]                    queue_row,
  output logic [PTR_W-1:0]              queue_next,
  output fhs_desc_t                     queue_desc,
  input  logic [4:0]                    queue_count,

  // Writes of one list still in the pipeline
  input  logic [LIST_W-1:0]             busy_list,
  output logic                          busy,

  // Drop counts
  output logic [31:0]                   drop_late_count,
  output logic [31:0]                   drop_far_count,
  output logic [31:0]                   drop_collision_count,
  output logic [31:0]                   drop_malformed_count
);

  localparam int QUEUE_DEPTH = 16;
  localparam logic [TIME_W-1:0] FAR_LIMIT = TIME_W'(1) << (TIME_W - 2);

  // C0 accept register
  logic              input_valid;
  logic              input_ready;
  logic              held;
  logic              accept_clk;
  logic [95:0]       accept_data;
  logic [TIME_W-1:0] accept_time;
  logic              c0_valid;
  logic              c0_read;
  fhs_desc_t         c0_desc;
  logic [LIST_W-1:0] c0_list;
  logic [TIME_W-1:0] c0_distance;

  // C1 decision
  logic              c1_valid;
  fhs_desc_t         c1_desc;
  logic [LIST_W-1:0] c1_list;
  logic              c1_malformed;
  logic              c1_late;
  logic              c1_far;
  logic              c1_after_one;
  logic              c1_after_two;
  logic [PTR_W-1:0]  c1_tail;
  logic [9:0]        c1_count;
  logic [11:0]       c1_tag;
  logic              c1_checked;
  logic              c1_open;
  logic              c1_new;
  logic              c1_append;
  logic              c1_collision;

  // C2 writes
  logic              c2_valid;
  fhs_desc_t         c2_desc;
  logic [LIST_W-1:0] c2_list;
  logic              c2_new;
  logic              c2_append;
  logic              c2_malformed;
  logic              c2_late;
  logic              c2_far;
  logic              c2_collision;
  logic [1:0]        c2_bank;
  logic [7:0]        c2_row;
  logic [9:0]        c2_count;
  logic              c2_write;
  logic [1:0]        c2_next_bank;
  logic [PTR_W-1:0]  c2_tail;
  logic [7:0]        c2_head_row;

  // Last list-table write, for forwarding
  logic              last_valid;
  logic [PTR_W-1:0]  last_tail;
  logic [9:0]        last_count;
  logic [11:0]       last_tag;

  // Open lists and the next head bank
  logic [LISTS-1:0]  open;
  logic [1:0]        head_bank;

  // Room checks
  logic [2:0]        in_flight;
  logic [3:0]        slots_needed;
  logic [3:0]        sorter_needed;
  logic              sorter_room;
  logic              queue_room;
  logic              slot_room;

  // Accept register, clocked only while desc_tready is high so that a held
  // descriptor keeps its data
  fhs_clock_gate u_accept_gate (
    .clk     (clk),
    .enable  (desc_tready),
    .test_en (scan_en),
    .gclk    (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    accept_data <= desc_tdata;
    accept_time <= air_time;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_ready <= 1'b0;
      held <= 1'b0;
    end else begin
      input_valid <= desc_tvalid;
      input_ready <= desc_tready;
      held <= c0_valid & pop;
    end
  end

  // C0 checks, in the order the causes are counted
  assign c0_valid = (input_valid & input_ready) | held;
  assign c0_desc = fhs_desc_t'(accept_data);
  assign c0_list = {c0_desc.carrier, c0_desc.sym_slot};
  assign c0_distance = c0_desc.deadline - accept_time;

  // A pop takes the read port, so the descriptor reads one cycle later
  assign c0_read = c0_valid & ~pop;
  assign list_read_valid = c0_read;
  assign list_read_list = c0_list;

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= c0_read;
    end
  end

  always_ff @(posedge clk) begin
    c1_desc <= c0_desc;
    c1_malformed <= c0_desc.num_prb == '0;
    c1_late <= c0_distance == '0 || c0_distance[TIME_W-1];
    c1_far <= c0_distance > FAR_LIMIT;
    c1_after_one <= c1_valid && c1_list == c0_list;
    c1_after_two <= c2_write && c2_list == c0_list;
  end

  assign c1_list = {c1_desc.carrier, c1_desc.sym_slot};
  assign c2_list = {c2_desc.carrier, c2_desc.sym_slot};

  // C1 list word. The write one stage ahead lands with our read and the one two
  // ahead landed in the cycle of our read, so the memory word has neither.
  always_comb begin
    if (c1_after_one && c2_write) begin
      c1_tail = c2_tail;
      c1_count = c2_count;
      c1_tag = c2_desc.deadline[11:0];
    end else if (c1_after_two && last_valid) begin
      c1_tail = last_tail;
      c1_count = last_count;
      c1_tag = last_tag;
    end else begin
      c1_tail = list_read_tail;
      c1_count = list_read_count;
      c1_tag = list_read_tag;
    end
  end

  // C1 decision
  assign c1_checked = c1_valid & ~c1_malformed & ~c1_late & ~c1_far;
  assign c1_open = open[c1_list];
  assign c1_new = c1_checked & ~c1_open;
  assign c1_append = c1_checked & c1_open & (c1_tag == c1_desc.deadline[11:0]);
  assign c1_collision = c1_checked & c1_open & (c1_tag != c1_desc.deadline[11:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      c2_valid <= 1'b0;
      c2_new <= 1'b0;
      c2_append <= 1'b0;
      c2_malformed <= 1'b0;
      c2_late <= 1'b0;
      c2_far <= 1'b0;
      c2_collision <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
      c2_new <= c1_new;
      c2_append <= c1_append;
      c2_malformed <= c1_valid & c1_malformed;
      c2_late <= c1_valid & ~c1_malformed & c1_late;
      c2_far <= c1_valid & ~c1_malformed & ~c1_late & c1_far;
      c2_collision <= c1_collision;
    end
  end

  // A new list has its head in the round-robin bank, an append writes the tail slot
  always_ff @(posedge clk) begin
    c2_desc <= c1_desc;
    c2_bank <= c1_new ? head_bank : c1_tail[PTR_W-1:8];
    c2_row <= c1_tail[7:0];
    c2_count <= c1_new ? 10'd1 : c1_count + 10'd1;
  end

  // Open bits and head bank
  always_ff @(posedge clk) begin
    if (rst) begin
      open <= '0;
      head_bank <= '0;
    end else begin
      if (c1_new) begin
        open[c1_list] <= 1'b1;
        head_bank <= head_bank + 2'd1;
      end
      if (pop) begin
        open[pop_list] <= 1'b0;
      end
    end
  end

  // C2 takes the new tail from the bank after the written slot
  assign c2_write = c2_new | c2_append;
  assign c2_next_bank = c2_bank + 2'd1;
  assign c2_tail = {c2_next_bank, slot_row[c2_next_bank]};
  assign c2_head_row = slot_row[c2_bank];

  always_comb begin
    slot_take = '0;
    if (c2_write) begin
      slot_take[c2_next_bank] = 1'b1;
    end
    if (c2_new) begin
      slot_take[c2_bank] = 1'b1;
    end
  end

  assign queue_push = c2_write;
  assign queue_bank = c2_bank;
  assign queue_row = c2_new ? c2_head_row : c2_row;
  assign queue_next = c2_tail;
  assign queue_desc = c2_desc;

  assign list_write_valid = c2_write;
  assign list_write_list = c2_list;
  assign list_write_tail = c2_tail;
  assign list_write_count = c2_count;
  assign list_write_tag = c2_desc.deadline[11:0];

  assign sort_ins_valid = c2_new;
  assign sort_ins_key = c2_desc.deadline;
  assign sort_ins_ptr = {c2_bank, c2_head_row};
  assign sort_ins_list = c2_list;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= c2_write;
    end
  end

  always_ff @(posedge clk) begin
    last_tail <= c2_tail;
    last_count <= c2_count;
    last_tag <= c2_desc.deadline[11:0];
  end

  // Drop counters
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_malformed_count <= '0;
      drop_late_count <= '0;
      drop_far_count <= '0;
      drop_collision_count <= '0;
    end else begin
      if (c2_malformed) begin
        drop_malformed_count <= drop_malformed_count + 32'd1;
      end
      if (c2_late) begin
        drop_late_count <= drop_late_count + 32'd1;
      end
      if (c2_far) begin
        drop_far_count <= drop_far_count + 32'd1;
      end
      if (c2_collision) begin
        drop_collision_count <= drop_collision_count + 32'd1;
      end
    end
  end

  // Room for every descriptor that may be in flight next cycle and the one
  // after it. We count the descriptor that desc_tready may take this cycle as
  // in flight, because desc_tvalid goes straight into a register.
  assign in_flight = 3'(desc_tready) + 3'(c0_valid) + 3'(c1_valid) + 3'(c2_valid);
  assign slots_needed = {in_flight, 1'b0} + 4'd2;
  assign sorter_needed = 4'(desc_tready) + 4'(c0_valid) + 4'(c1_valid) + 4'(c2_new) + 4'd1;
  assign sorter_room = 32'(sort_count) + 32'(sorter_needed) <= 32'(SORT_DEPTH);
  assign queue_room = 6'(queue_count) + 6'(in_flight) + 6'd1 <= 6'(QUEUE_DEPTH);

  always_comb begin
    slot_room = 1'b1;
    for (int bank = 0; bank < DESC_BANKS; bank++) begin
      if (free_count[bank] < 9'(slots_needed)) begin
        slot_room = 1'b0;
      end
    end
  end

  // A planned pop takes the read port in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_tready <= 1'b0;
    end else begin
      desc_tready <= air_time_valid & sorter_room & slot_room & queue_room & ~pop_plan;
    end
  end

  // Writes of the queried list
  assign busy = (c0_valid && c0_list == busy_list)
             || (c1_valid && c1_list == busy_list)
             || (c2_write && c2_list == busy_list);

  // A held descriptor never meets a new one, and a list is never opened and popped at once
  assert property (@(posedge clk) disable iff (rst) !held || !input_ready);
  assert property (@(posedge clk) disable iff (rst) !(c1_new && pop && c1_list == pop_list));
  assert property (@(posedge clk) disable iff (rst) !(c1_append && pop && c1_list == pop_list));

endmodule
