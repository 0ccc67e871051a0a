// Descriptor queue, frame split and payload requests of the packet builder.
// We keep up to eight descriptors, cut the one in the splitter into frames of at most PRB_PER_FRAME PRBs,
// request each frame's payload ahead of the output and hold the frames in order until the output takes them.
// Every descriptor and frame held here is compared with the air time each cycle and marked late for good.
module fhs_builder_frames
  import fhs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [TIME_W-1:0]     now,
  input  logic                  now_valid,
  input  logic [7:0]            cfg_prb_bytes,
  input  logic [7:0]            cfg_prb_per_frame,

  // Descriptors from the walker
  input  logic                  bd_valid,
  // The symbol slot is not used here
  // verilator lint_off UNUSEDSIGNAL
  input  fhs_desc_t             bd_desc,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  bd_last,
  input  logic                  bd_parity,
  output logic                  bd_room,

  // Payload requests
  output logic [17:0]           plreq_addr,
  output logic [13:0]           plreq_len,
  output logic                  plreq_valid,
  input  logic                  plreq_ready,
  input  logic                  payload_end,

  // Oldest frame, taken by the output
  output logic                  head_valid,
  output logic                  head_late,
  output logic                  head_accepted,
  output logic                  head_due,
  output logic                  head_requested,
  output logic                  head_list_last,
  output logic                  head_parity,
  output logic [CARRIER_W-1:0]  head_carrier,
  output logic [7:0]            head_frame_id,
  output logic [3:0]            head_subframe_id,
  output logic [5:0]            head_slot_id,
  output logic [3:0]            head_symbol_id,
  output logic [11:0]           head_section_id,
  output logic [9:0]            head_start_prb,
  output logic [7:0]            head_prb_count,
  output logic [13:0]           head_length,
  input  logic                  head_pop,
  output logic [2:0]            frame_count,
  output logic                  split_idle
);

  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_ROOM = 4;
  localparam int FRAME_DEPTH = 4;
  localparam int REQUEST_LIMIT = 4;

  // Fields that every frame of a section repeats
  typedef struct packed {
    logic [CARRIER_W-1:0] carrier;
    logic                 parity;
    logic [TIME_W-1:0]    deadline;
    logic [7:0]           frame_id;
    logic [3:0]           subframe_id;
    logic [5:0]           slot_id;
    logic [3:0]           symbol_id;
    logic [11:0]          section_id;
  } section_t;

  typedef struct packed {
    section_t    section;
    logic        list_last;
    logic [8:0]  start_prb;
    logic [8:0]  prb_count;
    logic [11:0] payload_address;
  } descriptor_t;

  typedef struct packed {
    section_t    section;
    logic        list_last;
    logic        requested;
    logic [9:0]  start_prb;
    logic [7:0]  prb_count;
    logic [13:0] length;
  } frame_t;

  function automatic logic [TIME_W-1:0] time_left(input logic [TIME_W-1:0] deadline,
                                                  input logic [TIME_W-1:0] time_now);
    return deadline - time_now;
  endfunction

  // A deadline has passed when it is now or up to half the counter range behind
  function automatic logic passed(input logic [TIME_W-1:0] left);
    return left == '0 || left[TIME_W-1];
  endfunction

  // Multiples 0 to 3 of the PRB size, for products taken two bits at a time
  function automatic logic [9:0] prb_multiple(input logic [1:0] digit,
                                              input logic [7:0] bytes,
                                              input logic [9:0] bytes_triple);
    case (digit)
      2'd0: return '0;
      2'd1: return {2'b00, bytes};
      2'd2: return {1'b0, bytes, 1'b0};
      default: return bytes_triple;
    endcase
  endfunction

  // Queue
  descriptor_t             queue_entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  queue_late;
  logic [QUEUE_DEPTH-1:0]  queue_late_now;
  logic [QUEUE_DEPTH-1:0]  queue_clock;
  logic [2:0]              queue_head;
  logic [2:0]              queue_tail;
  logic [3:0]              queue_count;
  logic [3:0]              queue_count_next;
  logic                    queue_write;
  logic                    queue_read;
  descriptor_t             arriving;

  // Splitter
  logic                    split_valid;
  logic                    split_first;
  logic                    split_last_frame;
  logic                    split_late;
  logic                    split_late_now;
  section_t                split_section;
  logic                    split_list_last;
  logic [8:0]              split_remaining;
  logic [9:0]              split_start_prb;
  logic [17:0]             split_address;
  logic [16:0]             split_offset;
  logic [16:0]             split_total;
  logic [11:0]             split_low;
  logic [11:0]             split_high;
  logic [16:0]             split_sum;
  logic [8:0]              remaining_next;
  logic                    split_skip;
  logic                    split_advance;
  logic                    split_free;
  logic                    split_load;
  logic                    load_from_queue;
  descriptor_t             load_entry;
  logic                    load_late;
  logic                    prb_per_frame_zero;

  // Frame being cut
  logic [7:0]              frame_prb_count;
  logic [13:0]             last_length;
  logic [13:0]             frame_length;
  logic                    frame_room;
  logic                    request_room;
  logic                    split_cut;
  logic                    fast_cut;
  logic                    frame_write;
  logic                    request_push;
  logic [17:0]             request_addr;
  logic [13:0]             request_len;
  frame_t                  split_frame;
  frame_t                  fast_frame;
  frame_t                  cut_frame;

  // Configuration products
  logic [9:0]              prb_bytes_triple;
  logic [11:0]             full_low;
  logic [11:0]             full_high;
  logic [15:0]             full_bytes;

  // Requests
  logic                    request_skid_valid;
  logic [17:0]             request_skid_addr;
  logic [13:0]             request_skid_len;
  logic [1:0]              request_skid_index;
  logic [1:0]              plreq_index;
  logic                    accept_event;
  logic [1:0]              accept_index;
  logic [2:0]              outstanding;

  // Frame queue
  frame_t                  frame_entry [FRAME_DEPTH];
  logic [FRAME_DEPTH-1:0]  frame_clock;
  logic [FRAME_DEPTH-1:0]  frame_late;
  logic [FRAME_DEPTH-1:0]  frame_late_now;
  logic [FRAME_DEPTH-1:0]  frame_near;
  logic [FRAME_DEPTH-1:0]  frame_near_now;
  logic [FRAME_DEPTH-1:0]  frame_accepted;
  logic [FRAME_DEPTH-1:0]  frame_due;
  logic [1:0]              frame_head;
  logic [1:0]              frame_tail;
  frame_t                  head;
  logic                    now_bit;

  // Configuration products
  always_ff @(posedge clk) begin
    prb_bytes_triple <= {2'b00, cfg_prb_bytes} + {1'b0, cfg_prb_bytes, 1'b0};
    full_low <= 12'(cfg_prb_per_frame[3:0] * cfg_prb_bytes);
    full_high <= 12'(cfg_prb_per_frame[7:4] * cfg_prb_bytes);
    full_bytes <= 16'(full_low) + {full_high, 4'b0000};
  end

  // A PRB_PER_FRAME of 0 written during a split ends the section in one frame rather than hanging the splitter
  assign prb_per_frame_zero = cfg_prb_per_frame == 8'd0;

  // Descriptor as stored
  assign arriving.section.carrier = bd_desc.carrier;
  assign arriving.section.parity = bd_parity;
  assign arriving.section.deadline = bd_desc.deadline;
  assign arriving.section.frame_id = bd_desc.frame_id;
  assign arriving.section.subframe_id = bd_desc.subframe_id;
  assign arriving.section.slot_id = bd_desc.slot_id;
  assign arriving.section.symbol_id = bd_desc.symbol_id;
  assign arriving.section.section_id = bd_desc.section_id;
  assign arriving.list_last = bd_last;
  assign arriving.start_prb = bd_desc.start_prb;
  assign arriving.prb_count = bd_desc.num_prb;
  assign arriving.payload_address = bd_desc.pl_addr;

  // Queue storage, one clock gate an entry
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    descriptor_t entry;

    fhs_clock_gate u_gate (
      .clk     (clk),
      .enable  (queue_write && queue_tail == 3'(i)),
      .test_en (scan_en),
      .gclk    (queue_clock[i])
    );

    always_ff @(posedge queue_clock[i]) begin
      entry <= arriving;
    end

    assign queue_entry[i] = entry;
    assign queue_late_now[i] = queue_late[i] || !now_valid || passed(time_left(entry.section.deadline, now));
  end

  // The splitter takes the walker's descriptor directly when the queue is empty. When the section fills
  // at least one frame, that frame needs no product and is cut from the descriptor in its own cycle,
  // and the splitter steps past it in the next cycle without cutting it again.
  assign fast_cut = bd_valid && !split_valid && !load_from_queue && frame_room && request_room && now_valid
                      && !prb_per_frame_zero && bd_desc.num_prb >= {1'b0, cfg_prb_per_frame};
  assign split_advance = split_cut || split_skip;
  assign split_free = !split_valid || (split_advance && split_last_frame);
  assign load_from_queue = queue_count != 4'd0;
  assign split_load = split_free && (load_from_queue || bd_valid);
  assign load_entry = load_from_queue ? queue_entry[queue_head] : arriving;
  assign load_late = load_from_queue ? queue_late_now[queue_head] : !now_valid;
  assign queue_write = bd_valid && !(split_load && !load_from_queue);
  assign queue_read = split_load && load_from_queue;
  assign queue_count_next = queue_count + 4'(queue_write) - 4'(queue_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_late <= '0;
      bd_room <= 1'b0;
    end else begin
      queue_head <= queue_head + 3'(queue_read);
      queue_tail <= queue_tail + 3'(queue_write);
      queue_count <= queue_count_next;
      bd_room <= queue_count_next <= 4'(QUEUE_DEPTH - QUEUE_ROOM);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_write && queue_tail == 3'(i))
          queue_late[i] <= !now_valid;
        else
          queue_late[i] <= queue_late_now[i];
      end
    end
  end

  // Frame split
  assign split_late_now = split_late || !now_valid || passed(time_left(split_section.deadline, now));
  assign split_sum = {5'b00000, split_low} + {1'b0, split_high, 4'b0000};
  assign remaining_next = split_remaining - {1'b0, cfg_prb_per_frame};
  assign frame_prb_count = split_last_frame ? split_remaining[7:0] : cfg_prb_per_frame;
  assign last_length = split_first ? split_sum[13:0] : 14'(split_total - split_offset);
  assign frame_length = split_last_frame ? last_length : full_bytes[13:0];

  assign frame_room = frame_count < 3'(FRAME_DEPTH);
  assign request_room = !request_skid_valid && outstanding < 3'(REQUEST_LIMIT);
  assign split_cut = split_valid && !split_skip && frame_room && (split_late || request_room);
  assign frame_write = split_cut || fast_cut;
  assign request_push = (split_cut && !split_late) || fast_cut;
  assign request_addr = fast_cut ? {bd_desc.pl_addr, 6'b000000} : split_address;
  assign request_len = fast_cut ? full_bytes[13:0] : frame_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      split_valid <= 1'b0;
      split_first <= 1'b0;
      split_skip <= 1'b0;
      split_last_frame <= 1'b0;
      split_late <= 1'b0;
    end else begin
      split_valid <= split_load || !split_free;
      split_first <= split_load;
      split_skip <= fast_cut;
      if (split_load) begin
        split_late <= load_late;
        split_last_frame <= load_entry.prb_count <= {1'b0, cfg_prb_per_frame} || prb_per_frame_zero;
      end else begin
        split_late <= split_late_now;
        if (split_advance)
          split_last_frame <= remaining_next <= {1'b0, cfg_prb_per_frame} || prb_per_frame_zero;
      end
    end
  end

  // The product PRB count times PRB size is taken in two halves when the descriptor is loaded and added
  // in the next cycle, where a section shorter than one frame cuts its only frame. PRB count bit 8 joins
  // only the stored total, because a section of 256 PRBs or more never fits one frame.
  always_ff @(posedge clk) begin
    if (split_load) begin
      split_section <= load_entry.section;
      split_list_last <= load_entry.list_last;
      split_remaining <= load_entry.prb_count;
      split_start_prb <= {1'b0, load_entry.start_prb};
      split_address <= {load_entry.payload_address, 6'b000000};
      split_offset <= '0;
      split_low <= {2'b00, prb_multiple(load_entry.prb_count[1:0], cfg_prb_bytes, prb_bytes_triple)}
                 + {prb_multiple(load_entry.prb_count[3:2], cfg_prb_bytes, prb_bytes_triple), 2'b00};
      split_high <= {2'b00, prb_multiple(load_entry.prb_count[5:4], cfg_prb_bytes, prb_bytes_triple)}
                  + {prb_multiple(load_entry.prb_count[7:6], cfg_prb_bytes, prb_bytes_triple), 2'b00};
    end else begin
      if (split_first)
        split_total <= split_sum + (split_remaining[8] ? {1'b0, cfg_prb_bytes, 8'h00} : 17'd0);
      if (split_advance) begin
        split_remaining <= remaining_next;
        split_start_prb <= split_start_prb + {2'b00, cfg_prb_per_frame};
        split_address <= split_address + {2'b00, full_bytes};
        split_offset <= split_offset + {1'b0, full_bytes};
      end
    end
  end

  // Requests, output register and one skid register
  always_ff @(posedge clk) begin
    if (rst) begin
      plreq_valid <= 1'b0;
      request_skid_valid <= 1'b0;
      accept_event <= 1'b0;
      outstanding <= '0;
    end else begin
      accept_event <= plreq_valid && plreq_ready;
      outstanding <= outstanding + 3'(request_push) - 3'(payload_end);
      if (!plreq_valid || plreq_ready) begin
        plreq_valid <= request_skid_valid || request_push;
        request_skid_valid <= 1'b0;
      end else if (request_push) begin
        request_skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    accept_index <= plreq_index;
    if (!plreq_valid || plreq_ready) begin
      if (request_skid_valid) begin
        plreq_addr <= request_skid_addr;
        plreq_len <= request_skid_len;
        plreq_index <= request_skid_index;
      end else begin
        plreq_addr <= request_addr;
        plreq_len <= request_len;
        plreq_index <= frame_tail;
      end
    end else if (request_push) begin
      request_skid_addr <= request_addr;
      request_skid_len <= request_len;
      request_skid_index <= frame_tail;
    end
  end

  // Frame queue storage, one clock gate an entry
  assign split_frame.section = split_section;
  assign split_frame.list_last = split_list_last && split_last_frame;
  assign split_frame.requested = !split_late;
  assign split_frame.start_prb = split_start_prb;
  assign split_frame.prb_count = frame_prb_count;
  assign split_frame.length = frame_length;

  assign fast_frame.section = arriving.section;
  assign fast_frame.list_last = bd_last && bd_desc.num_prb == {1'b0, cfg_prb_per_frame};
  assign fast_frame.requested = 1'b1;
  assign fast_frame.start_prb = {1'b0, bd_desc.start_prb};
  assign fast_frame.prb_count = cfg_prb_per_frame;
  assign fast_frame.length = full_bytes[13:0];

  assign cut_frame = fast_cut ? fast_frame : split_frame;

  for (genvar i = 0; i < FRAME_DEPTH; i++) begin : g_frame
    frame_t            entry;
    logic [TIME_W-1:0] left;

    fhs_clock_gate u_gate (
      .clk     (clk),
      .enable  (frame_write && frame_tail == 2'(i)),
      .test_en (scan_en),
      .gclk    (frame_clock[i])
    );

    always_ff @(posedge frame_clock[i]) begin
      entry <= cut_frame;
    end

    assign frame_entry[i] = entry;
    assign left = time_left(entry.section.deadline, now);
    assign frame_late_now[i] = frame_late[i] || !now_valid || passed(left);
    assign frame_near_now[i] = left == TIME_W'(1);
  end

  // A frame is due three cycles after its request was accepted, when its first payload beat
  // can be no more than one cycle away. The accept is seen one cycle late through accept_event.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_head <= '0;
      frame_tail <= '0;
      frame_count <= '0;
      frame_late <= '0;
      frame_near <= '0;
      frame_accepted <= '0;
      frame_due <= '0;
      now_bit <= 1'b0;
    end else begin
      frame_head <= frame_head + 2'(head_pop);
      frame_tail <= frame_tail + 2'(frame_write);
      frame_count <= frame_count + 3'(frame_write) - 3'(head_pop);
      now_bit <= now[0];
      for (int i = 0; i < FRAME_DEPTH; i++) begin
        if (frame_write && frame_tail == 2'(i)) begin
          frame_late[i] <= !fast_cut && split_late_now;
          frame_near[i] <= 1'b0;
          frame_accepted[i] <= 1'b0;
          frame_due[i] <= 1'b0;
        end else begin
          frame_late[i] <= frame_late_now[i];
          frame_near[i] <= frame_near_now[i];
          frame_accepted[i] <= frame_accepted[i] || (accept_event && accept_index == 2'(i));
          frame_due[i] <= frame_accepted[i];
        end
      end
    end
  end

  // Oldest frame. One tick left in the last cycle and a step of the air time make it late now.
  assign head = frame_entry[frame_head];
  assign head_valid = frame_count != 3'd0;
  assign head_late = frame_late[frame_head] || !now_valid || (frame_near[frame_head] && (now[0] ^ now_bit));
  assign head_accepted = frame_accepted[frame_head];
  assign head_due = frame_due[frame_head];
  assign head_requested = head.requested;
  assign head_list_last = head.list_last;
  assign head_parity = head.section.parity;
  assign head_carrier = head.section.carrier;
  assign head_frame_id = head.section.frame_id;
  assign head_subframe_id = head.section.subframe_id;
  assign head_slot_id = head.section.slot_id;
  assign head_symbol_id = head.section.symbol_id;
  assign head_section_id = head.section.section_id;
  assign head_start_prb = head.start_prb;
  assign head_prb_count = head.prb_count;
  assign head_length = head.length;
  assign split_idle = !split_valid && queue_count == 4'd0;

  // The walker keeps at most three descriptors in flight after bd_room falls
  assert property (@(posedge clk) disable iff (rst) !queue_write || queue_count < 4'(QUEUE_DEPTH));

  // Requests outstanding
  assert property (@(posedge clk) disable iff (rst) outstanding <= 3'(REQUEST_LIMIT));

endmodule
