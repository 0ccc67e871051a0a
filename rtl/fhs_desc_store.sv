// Descriptor store with the four banks, their free-slot maps and the intake write queue.
// Each bank refills a four-slot prefetch by searching its free map for the lowest and
// the highest free row in turn, so a search never needs the result of the one before.
// The 16-entry queue writes the oldest entry of every bank the walker is not reading.
// The walker's next pointer runs from the bank read last cycle straight into the
// address of the next bank, because the slots of a list rotate through the banks.
module fhs_desc_store
  import fhs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // Reserved slots for intake
  output logic [DESC_BANKS-1:0][8:0] free_count,
  output logic [DESC_BANKS-1:0][7:0] slot_row,
  input  logic [DESC_BANKS-1:0]      slot_take,

  // Write queue
  input  logic                       queue_push,
  input  logic [1:0]                 queue_bank,
  input  logic [7:0]                 queue_row,
  input  logic [PTR_W-1:0]           queue_next,
  input  fhs_desc_t                  queue_desc,
  output logic [4:0]                 queue_count,

  // Writes of one list still queued
  input  logic [LIST_W-1:0]          busy_list,
  output logic                       busy,

  // Walk reads, data out one cycle later
  input  logic                       walk_start,
  input  logic [PTR_W-1:0]           walk_head,
  input  logic                       walk_follow,
  output fhs_desc_t                  walk_desc,
  output logic [PTR_W-1:0]           walk_slot,

  // Slots given back by the walker
  input  logic                       free_valid,
  input  logic [PTR_W-1:0]           free_ptr
);

  localparam int QUEUE_DEPTH = 16;
  localparam int ENTRY_W = $clog2(QUEUE_DEPTH);
  localparam int WORD_W = PTR_W + $bits(fhs_desc_t);
  localparam int PREFETCH = 4;

  // Lowest and highest set bit of a row map, as a tree of two-way choices
  function automatic logic [7:0] find_low(input logic [BANK_ROWS-1:0] bits);
    logic [BANK_ROWS-1:0] present;
    logic [7:0]           index [BANK_ROWS];
    present = bits;
    for (int leaf = 0; leaf < BANK_ROWS; leaf++) begin
      index[leaf] = 8'(leaf);
    end
    for (int level = 1; level <= 8; level++) begin
      for (int node = 0; node < (BANK_ROWS >> level); node++) begin
        index[node] = present[2 * node] ? index[2 * node] : index[2 * node + 1];
        present[node] = present[2 * node] | present[2 * node + 1];
      end
    end
    return index[0];
  endfunction

  function automatic logic [7:0] find_high(input logic [BANK_ROWS-1:0] bits);
    logic [BANK_ROWS-1:0] present;
    logic [7:0]           index [BANK_ROWS];
    present = bits;
    for (int leaf = 0; leaf < BANK_ROWS; leaf++) begin
      index[leaf] = 8'(leaf);
    end
    for (int level = 1; level <= 8; level++) begin
      for (int node = 0; node < (BANK_ROWS >> level); node++) begin
        index[node] = present[2 * node + 1] ? index[2 * node + 1] : index[2 * node];
        present[node] = present[2 * node] | present[2 * node + 1];
      end
    end
    return index[0];
  endfunction

  // Bank ports
  logic [DESC_BANKS-1:0]              bank_enable;
  logic [DESC_BANKS-1:0]              bank_write;
  logic [DESC_BANKS-1:0][7:0]         bank_address;
  logic [DESC_BANKS-1:0][WORD_W-1:0]  bank_wdata;
  fhs_bank_word_t                     bank_rdata [DESC_BANKS];

  // Walk path
  logic                               last_read;
  logic [1:0]                         last_bank;
  logic [7:0]                         hold_row;
  logic                               read_enable;
  logic [1:0]                         read_bank;
  logic [DESC_BANKS-1:0]              walk_read;
  logic [DESC_BANKS-1:0][7:0]         walk_row;
  logic [PTR_W-1:0]                   last_next;

  // Write queue
  logic [QUEUE_DEPTH-1:0]             entry_valid;
  logic [7:0]                         entry_row [QUEUE_DEPTH];
  fhs_desc_t                          entry_desc [QUEUE_DEPTH];
  logic [PTR_W-1:0]                   entry_next [QUEUE_DEPTH];
  logic [ENTRY_W-1:0]                 entry_link [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]             entry_clk;
  logic [QUEUE_DEPTH-1:0]             entry_load;
  logic [QUEUE_DEPTH-1:0]             entry_written;
  logic [QUEUE_DEPTH-1:0]             entry_match;
  logic [ENTRY_W-1:0]                 push_entry;
  logic [DESC_BANKS-1:0][4:0]         bank_count;
  logic [DESC_BANKS-1:0][QUEUE_DEPTH-1:0] bank_head;
  logic [DESC_BANKS-1:0][ENTRY_W-1:0] bank_tail;
  logic [DESC_BANKS-1:0]              bank_push;
  logic [DESC_BANKS-1:0]              queue_write;
  logic [DESC_BANKS-1:0][7:0]         queue_row_out;
  logic [DESC_BANKS-1:0][WORD_W-1:0]  queue_word_out;
  logic [DESC_BANKS-1:0][ENTRY_W-1:0] head_link;
  logic [2:0]                         write_total;

  // Allocator
  logic                               search_high;

  // Walk reads take the start pointer, else the next pointer of the slot read
  // last cycle, else the held copy of it. The next slot is always in the next bank.
  assign read_enable = walk_start | walk_follow;
  assign read_bank = walk_start ? walk_head[PTR_W-1:8] : last_bank + 2'd1;
  assign last_next = bank_rdata[last_bank].next;
  assign walk_desc = bank_rdata[last_bank].desc;

  always_comb begin
    for (int bank = 0; bank < DESC_BANKS; bank++) begin
      walk_read[bank] = read_enable && read_bank == 2'(bank);
      if (walk_start) begin
        walk_row[bank] = walk_head[7:0];
      end else if (last_read) begin
        walk_row[bank] = bank_rdata[(bank + DESC_BANKS - 1) % DESC_BANKS].next[7:0];
      end else begin
        walk_row[bank] = hold_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_read <= 1'b0;
      last_bank <= '0;
    end else begin
      last_read <= read_enable;
      if (read_enable) begin
        last_bank <= read_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_read) begin
      hold_row <= last_next[7:0];
    end
    if (read_enable) begin
      walk_slot <= {read_bank, walk_row[read_bank]};
    end
  end

  // Write queue entries, each clocked only when it is loaded
  always_comb begin
    push_entry = '0;
    for (int entry = QUEUE_DEPTH - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        push_entry = ENTRY_W'(entry);
      end
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    assign entry_load[entry] = queue_push && push_entry == ENTRY_W'(entry);

    fhs_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_load[entry]),
      .test_en (scan_en),
      .gclk    (entry_clk[entry])
    );

    logic [7:0]       row;
    logic [PTR_W-1:0] next;
    fhs_desc_t        desc;

    always_ff @(posedge entry_clk[entry]) begin
      row <= queue_row;
      next <= queue_next;
      desc <= queue_desc;
    end

    assign entry_row[entry] = row;
    assign entry_next[entry] = next;
    assign entry_desc[entry] = desc;
  end

  // The list of an entry is the carrier and symbol slot of its descriptor
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      entry_written[entry] = 1'b0;
      for (int bank = 0; bank < DESC_BANKS; bank++) begin
        if (queue_write[bank] && bank_head[bank][entry]) begin
          entry_written[entry] = 1'b1;
        end
      end
      entry_match[entry] = entry_valid[entry] && {entry_desc[entry].carrier, entry_desc[entry].sym_slot} == busy_list;
    end
  end

  assign busy = |entry_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~entry_written) | entry_load;
    end
  end

  // A push links the entry behind the last one of its bank
  always_ff @(posedge clk) begin
    if (queue_push && bank_count[queue_bank] != '0) begin
      entry_link[bank_tail[queue_bank]] <= push_entry;
    end
  end

  // Oldest entry of each bank, written when the walker leaves the bank free
  always_comb begin
    for (int bank = 0; bank < DESC_BANKS; bank++) begin
      bank_push[bank] = queue_push && queue_bank == 2'(bank);
      queue_write[bank] = bank_count[bank] != '0 && !walk_read[bank];
      queue_row_out[bank] = '0;
      queue_word_out[bank] = '0;
      head_link[bank] = '0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (bank_head[bank][entry]) begin
          queue_row_out[bank] = queue_row_out[bank] | entry_row[entry];
          queue_word_out[bank] = queue_word_out[bank] | {entry_next[entry], entry_desc[entry]};
          head_link[bank] = head_link[bank] | entry_link[entry];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_count <= '0;
      bank_head <= '0;
      bank_tail <= '0;
    end else begin
      for (int bank = 0; bank < DESC_BANKS; bank++) begin
        bank_count[bank] <= bank_count[bank] + 5'(bank_push[bank]) - 5'(queue_write[bank]);
        if (queue_write[bank]) begin
          if (bank_count[bank] == 5'd1) begin
            bank_head[bank] <= bank_push[bank] ? QUEUE_DEPTH'(1) << push_entry : '0;
          end else begin
            bank_head[bank] <= QUEUE_DEPTH'(1) << head_link[bank];
          end
        end else if (bank_count[bank] == '0 && bank_push[bank]) begin
          bank_head[bank] <= QUEUE_DEPTH'(1) << push_entry;
        end
        if (bank_push[bank]) begin
          bank_tail[bank] <= push_entry;
        end
      end
    end
  end

  assign write_total = 3'(queue_write[0]) + 3'(queue_write[1]) + 3'(queue_write[2]) + 3'(queue_write[3]);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 5'(queue_push) - 5'(write_total);
    end
  end

  // Bank ports, the walker first
  always_comb begin
    for (int bank = 0; bank < DESC_BANKS; bank++) begin
      bank_enable[bank] = walk_read[bank] || bank_count[bank] != '0;
      bank_write[bank] = !walk_read[bank];
      bank_address[bank] = walk_read[bank] ? walk_row[bank] : queue_row_out[bank];
      bank_wdata[bank] = queue_word_out[bank];
    end
  end

  fhs_sram_sp #(
    .WORDS (BANK_ROWS),
    .BITS  (128)
  ) u_desc_bank0 (
    .clk   (clk),
    .test_en (scan_en),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata ({22'd0, bank_wdata[0]}),
    .rdata (bank_rdata[0])
  );

  fhs_sram_sp #(
    .WORDS (BANK_ROWS),
    .BITS  (128)
  ) u_desc_bank1 (
    .clk   (clk),
    .test_en (scan_en),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata ({22'd0, bank_wdata[1]}),
    .rdata (bank_rdata[1])
  );

  fhs_sram_sp #(
    .WORDS (BANK_ROWS),
    .BITS  (128)
  ) u_desc_bank2 (
    .clk   (clk),
    .test_en (scan_en),
    .ce    (bank_enable[2]),
    .we    (bank_write[2]),
    .addr  (bank_address[2]),
    .wdata ({22'd0, bank_wdata[2]}),
    .rdata (bank_rdata[2])
  );

  fhs_sram_sp #(
    .WORDS (BANK_ROWS),
    .BITS  (128)
  ) u_desc_bank3 (
    .clk   (clk),
    .test_en (scan_en),
    .ce    (bank_enable[3]),
    .we    (bank_write[3]),
    .addr  (bank_address[3]),
    .wdata ({22'd0, bank_wdata[3]}),
    .rdata (bank_rdata[3])
  );

  // Free-slot search alternates between the lowest and the highest free row
  always_ff @(posedge clk) begin
    if (rst) begin
      search_high <= 1'b0;
    end else begin
      search_high <= ~search_high;
    end
  end

  for (genvar bank = 0; bank < DESC_BANKS; bank++) begin : g_bank
    logic [BANK_ROWS-1:0] free_map;
    logic                 found_valid;
    logic [7:0]           found_row;
    logic                 older_valid;
    logic [7:0]           older_row;
    logic                 search;
    logic                 repeated;
    logic                 push;
    logic                 freed;
    logic [15:0]          clear_high;
    logic [15:0]          clear_low;
    logic [15:0]          set_high;
    logic [15:0]          set_low;
    logic [7:0]           prefetch [PREFETCH];
    logic [1:0]           prefetch_read;
    logic [1:0]           prefetch_write;
    logic [2:0]           prefetch_count;

    // A search sees the row found one cycle earlier still free. The two searches
    // give the same row only when that row is the last free one.
    assign search = (32'(prefetch_count) + 32'(found_valid) < PREFETCH) && free_map != '0;
    assign repeated = found_valid && older_valid && found_row == older_row;
    assign push = found_valid && !repeated;
    assign freed = free_valid && free_ptr[PTR_W-1:8] == 2'(bank);

    // One clear and one set a cycle, decoded in two halves. Reset frees every row.
    assign clear_high = found_valid ? 16'(1) << found_row[7:4] : '0;
    assign clear_low = 16'(1) << found_row[3:0];
    assign set_high = rst ? '1 : freed ? 16'(1) << free_ptr[7:4] : '0;
    assign set_low = rst ? '1 : 16'(1) << free_ptr[3:0];

    always_ff @(posedge clk) begin
      for (int row = 0; row < BANK_ROWS; row++) begin
        free_map[row] <= (free_map[row] & ~(clear_high[row / 16] & clear_low[row % 16]))
                       | (set_high[row / 16] & set_low[row % 16]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        found_valid <= 1'b0;
        older_valid <= 1'b0;
        prefetch_read <= '0;
        prefetch_write <= '0;
        prefetch_count <= '0;
        free_count[bank] <= 9'(BANK_ROWS);
      end else begin
        found_valid <= search;
        older_valid <= found_valid;
        if (push) begin
          prefetch_write <= prefetch_write + 2'd1;
        end
        if (slot_take[bank]) begin
          prefetch_read <= prefetch_read + 2'd1;
        end
        prefetch_count <= prefetch_count + 3'(push) - 3'(slot_take[bank]);
        free_count[bank] <= free_count[bank] + 9'(freed) - 9'(slot_take[bank]);
      end
    end

    always_ff @(posedge clk) begin
      found_row <= search_high ? find_high(free_map) : find_low(free_map);
      older_row <= found_row;
      if (push) begin
        prefetch[prefetch_write] <= found_row;
      end
    end

    assign slot_row[bank] = prefetch[prefetch_read];

    // Intake takes only slots that are already prefetched, and a freed slot was in use
    assert property (@(posedge clk) disable iff (rst) !slot_take[bank] || prefetch_count != '0);
    assert property (@(posedge clk) disable iff (rst) !freed || !free_map[free_ptr[7:0]]);
  end

  // The queue never overflows, and a list's slots rotate through the banks
  assert property (@(posedge clk) disable iff (rst) !queue_push || !(&entry_valid));
  assert property (@(posedge clk) disable iff (rst) !last_read || last_next[PTR_W-1:8] == last_bank + 2'd1);

endmodule
