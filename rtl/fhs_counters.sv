// Per-carrier packet, drop and byte counters, kept in the counter memory as two words a carrier.
// We take one update per list from the walker and the builder straight into an eight-entry queue that keeps at
// most one entry per carrier, and drain the oldest entry with two reads, an add and two writes. Host reads take the
// memory between two drains and add the queued entry of their carrier, so no update that was accepted is missed.
// After a core reset we clear all 128 words, one a cycle, before core_ready rises.
module fhs_counters
  import fhs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  output logic                 core_ready,
  output logic                 cnt_room,

  input  logic                 wupd_valid,
  output logic                 wupd_ready,
  input  logic [CARRIER_W-1:0] wupd_carrier,
  input  logic [19:0]          wupd_drops,

  input  logic                 bupd_valid,
  output logic                 bupd_ready,
  input  logic [CARRIER_W-1:0] bupd_carrier,
  input  logic [19:0]          bupd_packets,
  input  logic [31:0]          bupd_bytes,
  input  logic [19:0]          bupd_drops,

  input  logic                 host_req,
  input  logic [CARRIER_W-1:0] host_carrier,
  output logic                 host_ack,
  output logic [31:0]          host_packets,
  output logic [31:0]          host_drops,
  output logic [63:0]          host_bytes
);

  localparam int ENTRIES = 8;
  localparam int INDEX_W = 3;
  localparam int WORDS = 2 * CARRIERS;

  // Memory port states
  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    HOST_BYTES_READ,
    DRAIN_BYTES_READ,
    WRITE_COUNTS,
    WRITE_BYTES
  } port_state_t;

  port_state_t state;

  // Update queue
  logic [ENTRIES-1:0]   entry_valid;
  logic [CARRIER_W-1:0] entry_carrier [ENTRIES];
  logic [19:0]          entry_packets [ENTRIES];
  logic [19:0]          entry_drops   [ENTRIES];
  logic [31:0]          entry_bytes   [ENTRIES];
  logic [INDEX_W-1:0]   head;
  logic [INDEX_W-1:0]   tail;
  logic [INDEX_W:0]     used;
  logic [ENTRIES-1:0]   head_select;
  logic [ENTRIES-1:0]   tail_select;
  logic [ENTRIES-1:0]   locked;
  logic                 drain_free;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      head_select[k] = head == INDEX_W'(k);
      tail_select[k] = tail == INDEX_W'(k);
    end
  end

  // The drain copies the head entry at its second read. No update may be merged into that entry from the
  // first read on, or it would be lost when the entry is freed.
  logic drain_start;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      locked[k] = head_select[k]
               && (drain_start || state == DRAIN_BYTES_READ || state == WRITE_COUNTS || state == WRITE_BYTES);
    end
  end

  // Accepted update. The two sources take turns and at most one update arrives in a cycle.
  logic                 walker_turn;
  logic                 pick_valid;
  logic [CARRIER_W-1:0] pick_carrier;
  logic [19:0]          pick_packets;
  logic [19:0]          pick_drops;
  logic [31:0]          pick_bytes;

  assign pick_valid = (wupd_valid && wupd_ready) || (bupd_valid && bupd_ready);
  assign pick_carrier = wupd_ready ? wupd_carrier : bupd_carrier;
  assign pick_packets = wupd_ready ? 20'd0 : bupd_packets;
  assign pick_drops = wupd_ready ? wupd_drops : bupd_drops;
  assign pick_bytes = wupd_ready ? 32'd0 : bupd_bytes;

  // Merge stage
  logic                 merge_valid;
  logic                 merge_new;
  logic [ENTRIES-1:0]   merge_target;
  logic [CARRIER_W-1:0] merge_carrier;
  logic [19:0]          merge_packets;
  logic [19:0]          merge_drops;
  logic [31:0]          merge_bytes;

  // Entry of the picked carrier. An entry that the merge stage fills in this cycle is not valid yet and is
  // matched through the merge stage's own target.
  logic [ENTRIES-1:0] pick_match;
  logic               pick_found;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      pick_match[k] = (entry_valid[k] && !locked[k] && entry_carrier[k] == pick_carrier)
                   || (merge_valid && merge_new && merge_target[k] && merge_carrier == pick_carrier);
    end
  end

  assign pick_found = |pick_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
      merge_new <= 1'b0;
      merge_target <= '0;
    end else begin
      merge_valid <= pick_valid;
      if (pick_valid) begin
        merge_new <= !pick_found;
        merge_target <= pick_found ? pick_match : tail_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      merge_carrier <= pick_carrier;
      merge_packets <= pick_packets;
      merge_drops <= pick_drops;
      merge_bytes <= pick_bytes;
    end
  end

  // Merge adder
  logic [19:0] merge_base_packets;
  logic [19:0] merge_base_drops;
  logic [31:0] merge_base_bytes;
  logic [20:0] merge_sum_packets;
  logic [20:0] merge_sum_drops;
  logic [32:0] merge_sum_bytes;

  always_comb begin
    merge_base_packets = '0;
    merge_base_drops = '0;
    merge_base_bytes = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (merge_target[k] && !merge_new) begin
        merge_base_packets = merge_base_packets | entry_packets[k];
        merge_base_drops = merge_base_drops | entry_drops[k];
        merge_base_bytes = merge_base_bytes | entry_bytes[k];
      end
    end
  end

  assign merge_sum_packets = {1'b0, merge_base_packets} + {1'b0, merge_packets};
  assign merge_sum_drops = {1'b0, merge_base_drops} + {1'b0, merge_drops};
  assign merge_sum_bytes = {1'b0, merge_base_bytes} + {1'b0, merge_bytes};

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (merge_valid && merge_target[k]) begin
        entry_carrier[k] <= merge_carrier;
        entry_packets[k] <= merge_sum_packets[19:0];
        entry_drops[k] <= merge_sum_drops[19:0];
        entry_bytes[k] <= merge_sum_bytes[31:0];
      end
    end
  end

  // The entry fields hold the counts of every list that can end while one entry waits (at most 2,048
  // descriptors of 511 frames), and a carrier never has two entries open to merging.
  always_ff @(posedge clk) begin
    if (!rst && merge_valid) begin
      assert (!merge_sum_packets[20] && !merge_sum_drops[20] && !merge_sum_bytes[32]);
    end
    if (!rst && pick_valid) begin
      assert ((pick_match & (pick_match - 1'b1)) == '0);
    end
  end

  // Queue pointers, room and input grants. A grant is given only while a new entry could be taken.
  logic             allocate;
  logic [INDEX_W:0] used_next;
  logic             accept_next;

  assign allocate = pick_valid && !pick_found;
  assign used_next = used + (INDEX_W + 1)'(allocate) - (INDEX_W + 1)'(drain_free);
  assign accept_next = used_next < (INDEX_W + 1)'(ENTRIES);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      used <= '0;
      cnt_room <= 1'b0;
      walker_turn <= 1'b0;
      wupd_ready <= 1'b0;
      bupd_ready <= 1'b0;
    end else begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (merge_valid && merge_target[k]) begin
          entry_valid[k] <= 1'b1;
        end else if (drain_free && head_select[k]) begin
          entry_valid[k] <= 1'b0;
        end
      end
      if (allocate) begin
        tail <= tail + 1'b1;
      end
      if (drain_free) begin
        head <= head + 1'b1;
      end
      used <= used_next;
      cnt_room <= used_next <= (INDEX_W + 1)'(ENTRIES - 2);
      walker_turn <= !walker_turn;
      wupd_ready <= accept_next && !walker_turn;
      bupd_ready <= accept_next && walker_turn;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && allocate) begin
      assert (used != (INDEX_W + 1)'(ENTRIES));
    end
  end

  // Host request
  logic host_busy;
  logic host_start;
  logic host_sum_counts;
  logic host_sum_bytes;

  assign host_busy = state == HOST_BYTES_READ || host_sum_counts || host_sum_bytes;
  assign host_start = state == IDLE && host_req && !host_ack && !host_busy;
  assign drain_start = state == IDLE && !host_start && (|(entry_valid & head_select));

  // Memory port sequence
  logic [6:0] clear_address;

  assign drain_free = state == WRITE_BYTES;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CLEAR;
      clear_address <= '0;
      core_ready <= 1'b0;
    end else begin
      unique case (state)
        CLEAR: begin
          clear_address <= clear_address + 1'b1;
          if (clear_address == 7'(WORDS - 1)) begin
            state <= IDLE;
            core_ready <= 1'b1;
          end
        end
        IDLE: begin
          if (host_start) begin
            state <= HOST_BYTES_READ;
          end else if (drain_start) begin
            state <= DRAIN_BYTES_READ;
          end
        end
        HOST_BYTES_READ: state <= IDLE;
        DRAIN_BYTES_READ: state <= WRITE_COUNTS;
        WRITE_COUNTS: state <= WRITE_BYTES;
        WRITE_BYTES: state <= IDLE;
      endcase
    end
  end

  // Memory port
  logic [CARRIER_W-1:0] head_carrier;
  logic                 memory_enable;
  logic                 memory_write;
  logic [6:0]           memory_address;
  logic [63:0]          memory_wdata;
  logic [63:0]          memory_rdata;
  logic [63:0]          sum;

  always_comb begin
    head_carrier = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (head_select[k]) begin
        head_carrier = head_carrier | entry_carrier[k];
      end
    end
  end

  always_comb begin
    memory_enable = 1'b1;
    memory_write = 1'b0;
    memory_address = {head_carrier, 1'b1};
    memory_wdata = sum;
    unique case (state)
      CLEAR: begin
        memory_write = 1'b1;
        memory_address = clear_address;
        memory_wdata = '0;
      end
      IDLE: begin
        memory_enable = host_start || drain_start;
        memory_address = {host_start ? host_carrier : head_carrier, 1'b0};
      end
      HOST_BYTES_READ: memory_address = {host_carrier, 1'b1};
      DRAIN_BYTES_READ: memory_address = {head_carrier, 1'b1};
      WRITE_COUNTS: begin
        memory_write = 1'b1;
        memory_address = {head_carrier, 1'b0};
      end
      WRITE_BYTES: memory_write = 1'b1;
    endcase
  end

  fhs_sram_sp #(
    .WORDS (WORDS),
    .BITS  (64)
  ) u_count_mem (
    .clk   (clk),
    .test_en (scan_en),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_address),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

  // Read data is registered before the add, because the macro leaves too little of the cycle for a carry chain
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    read_word <= memory_rdata;
  end

  // Operand, a copy of the head entry for a drain or of the host carrier's entry for a host read
  logic [ENTRIES-1:0] host_match;
  logic [ENTRIES-1:0] operand_select;
  logic [19:0]        selected_packets;
  logic [19:0]        selected_drops;
  logic [31:0]        selected_bytes;
  logic [19:0]        operand_packets;
  logic [19:0]        operand_drops;
  logic [31:0]        operand_bytes;

  always_comb begin
    selected_packets = '0;
    selected_drops = '0;
    selected_bytes = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      host_match[k] = entry_valid[k] && entry_carrier[k] == host_carrier;
      if (operand_select[k]) begin
        selected_packets = selected_packets | entry_packets[k];
        selected_drops = selected_drops | entry_drops[k];
        selected_bytes = selected_bytes | entry_bytes[k];
      end
    end
  end

  assign operand_select = state == HOST_BYTES_READ ? host_match : head_select;

  always_ff @(posedge clk) begin
    if (state == HOST_BYTES_READ || state == DRAIN_BYTES_READ) begin
      operand_packets <= selected_packets;
      operand_drops <= selected_drops;
      operand_bytes <= selected_bytes;
    end
  end

  // Counter adder. The counts word holds two independent 32-bit sums. The bytes word takes a 32-bit addend,
  // and its high half is selected between the word and the word plus one by the low carry.
  logic        bytes_form;
  logic [31:0] low_addend;
  logic [31:0] high_addend;
  logic [32:0] low_sum;
  logic [31:0] high_sum;
  logic [31:0] high_carried;

  assign bytes_form = state == WRITE_BYTES || host_sum_bytes;
  assign low_addend = bytes_form ? operand_bytes : {12'd0, operand_packets};
  assign high_addend = bytes_form ? 32'd0 : {12'd0, operand_drops};
  assign low_sum = {1'b0, read_word[31:0]} + {1'b0, low_addend};
  assign high_sum = read_word[63:32] + high_addend;
  assign high_carried = read_word[63:32] + 32'd1;
  assign sum = {(bytes_form && low_sum[32]) ? high_carried : high_sum, low_sum[31:0]};

  // Host answer
  always_ff @(posedge clk) begin
    if (rst) begin
      host_sum_counts <= 1'b0;
      host_sum_bytes <= 1'b0;
      host_ack <= 1'b0;
    end else begin
      host_sum_counts <= state == HOST_BYTES_READ;
      host_sum_bytes <= host_sum_counts;
      if (host_sum_bytes) begin
        host_ack <= host_req;
      end else if (!host_req) begin
        host_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_sum_counts) begin
      host_packets <= sum[31:0];
      host_drops <= sum[63:32];
    end
    if (host_sum_bytes) begin
      host_bytes <= sum;
    end
  end

endmodule
