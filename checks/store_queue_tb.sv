// Descriptor write queue against a walker that reads one bank in every cycle
`timescale 1ns/1ps

module store_queue_tb;
  import fhs_pkg::*;

  localparam real PERIOD = 1.241212;
  localparam int SORT_DEPTH = 48;
  localparam int LIST_COUNT = 40;
  localparam int QUEUE_DEPTH = 16;
  localparam int BLOCKED_BANK = 1;
  localparam int BLOCK_CYCLES = 300;
  localparam int TIME_NOW = 1000;
  localparam int DEADLINE = TIME_NOW + 5000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  initial forever #(PERIOD / 2) clk = ~clk;

  // Descriptor stream
  logic [95:0]                   desc_tdata = '0;
  logic                          desc_tvalid = 1'b0;
  logic                          desc_tready;

  // Sorter, list table and store
  logic                          sort_ins_valid;
  logic [TIME_W-1:0]             sort_ins_key;
  logic [PTR_W-1:0]              sort_ins_ptr;
  logic [LIST_W-1:0]             sort_ins_list;
  logic [$clog2(SORT_DEPTH + 1)-1:0] sort_count = '0;
  logic                          list_read_valid;
  logic [LIST_W-1:0]             list_read_list;
  logic [PTR_W-1:0]              list_read_tail;
  logic [9:0]                    list_read_count;
  logic [11:0]                   list_read_tag;
  logic                          list_write_valid;
  logic [LIST_W-1:0]             list_write_list;
  logic [PTR_W-1:0]              list_write_tail;
  logic [9:0]                    list_write_count;
  logic [11:0]                   list_write_tag;
  logic [DESC_BANKS-1:0][8:0]    free_count;
  logic [DESC_BANKS-1:0][7:0]    slot_row;
  logic [DESC_BANKS-1:0]         slot_take;
  logic                          queue_push;
  logic [1:0]                    queue_bank;
  logic [7:0]                    queue_row;
  logic [PTR_W-1:0]              queue_next;
  fhs_desc_t                     queue_desc;
  logic [4:0]                    queue_count;
  logic                          intake_busy;
  logic                          store_busy;
  logic [31:0]                   drop_late_count;
  logic [31:0]                   drop_far_count;
  logic [31:0]                   drop_collision_count;
  logic [31:0]                   drop_malformed_count;

  // Walker stand-in
  logic                          walk_start = 1'b0;
  logic [PTR_W-1:0]              walk_head = '0;
  fhs_desc_t                     walk_desc;
  logic [PTR_W-1:0]              walk_slot;

  fhs_intake #(
    .SORT_DEPTH (SORT_DEPTH)
  ) u_intake (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .desc_tdata           (desc_tdata),
    .desc_tvalid          (desc_tvalid),
    .desc_tready          (desc_tready),
    .air_time             (TIME_W'(TIME_NOW)),
    .air_time_valid       (1'b1),
    .sort_ins_valid       (sort_ins_valid),
    .sort_ins_key         (sort_ins_key),
    .sort_ins_ptr         (sort_ins_ptr),
    .sort_ins_list        (sort_ins_list),
    .sort_count           (sort_count),
    .pop_plan             (1'b0),
    .pop                  (1'b0),
    .pop_list             ('0),
    .list_read_valid      (list_read_valid),
    .list_read_list       (list_read_list),
    .list_read_tail       (list_read_tail),
    .list_read_count      (list_read_count),
    .list_read_tag        (list_read_tag),
    .list_write_valid     (list_write_valid),
    .list_write_list      (list_write_list),
    .list_write_tail      (list_write_tail),
    .list_write_count     (list_write_count),
    .list_write_tag       (list_write_tag),
    .free_count           (free_count),
    .slot_row             (slot_row),
    .slot_take            (slot_take),
    .queue_push           (queue_push),
    .queue_bank           (queue_bank),
    .queue_row            (queue_row),
    .queue_next           (queue_next),
    .queue_desc           (queue_desc),
    .queue_count          (queue_count),
    .busy_list            ('0),
    .busy                 (intake_busy),
    .drop_late_count      (drop_late_count),
    .drop_far_count       (drop_far_count),
    .drop_collision_count (drop_collision_count),
    .drop_malformed_count (drop_malformed_count)
  );

  fhs_list_table u_list_table (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .pop         (1'b0),
    .pop_list    ('0),
    .read_valid  (list_read_valid),
    .read_list   (list_read_list),
    .read_tail   (list_read_tail),
    .read_count  (list_read_count),
    .read_tag    (list_read_tag),
    .write_valid (list_write_valid),
    .write_list  (list_write_list),
    .write_tail  (list_write_tail),
    .write_count (list_write_count),
    .write_tag   (list_write_tag)
  );

  fhs_desc_store u_desc_store (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .free_count  (free_count),
    .slot_row    (slot_row),
    .slot_take   (slot_take),
    .queue_push  (queue_push),
    .queue_bank  (queue_bank),
    .queue_row   (queue_row),
    .queue_next  (queue_next),
    .queue_desc  (queue_desc),
    .queue_count (queue_count),
    .busy_list   ('0),
    .busy        (store_busy),
    .walk_start  (walk_start),
    .walk_head   (walk_head),
    .walk_follow (1'b0),
    .walk_desc   (walk_desc),
    .walk_slot   (walk_slot),
    .free_valid  (1'b0),
    .free_ptr    ('0)
  );

  // Results
  int errors = 0;
  int pushes = 0;
  int most_held = 0;
  int ready_low_blocked = 0;
  logic [PTR_W-1:0] heads [LIST_COUNT];
  logic [1:0]       tail_bank [LIST_COUNT];

  task automatic fail(string text);
    $display("FAIL  %s", text);
    errors++;
  endtask

  // The sorter holds every list opened, since nothing pops
  always @(posedge clk) begin
    if (!rst) begin
      if (sort_ins_valid) begin
        sort_count <= sort_count + 1'b1;
        heads[sort_ins_list[LIST_W-1:2]] <= sort_ins_ptr;
      end
      if (queue_push) begin
        pushes++;
        if (queue_count == 5'(QUEUE_DEPTH))
          fail($sformatf("write queue: a push found all %0d entries held", QUEUE_DEPTH));
      end
      if (int'(queue_count) > most_held)
        most_held = int'(queue_count);
    end
  end

  // One descriptor for list {carrier, 0}, sent when desc_tready takes it
  task automatic send(int carrier);
    fhs_desc_t desc;
    desc = '0;
    desc.carrier = 6'(carrier);
    desc.deadline = 24'(DEADLINE);
    desc.num_prb = 9'd4;
    desc.pl_addr = 12'(carrier);
    desc_tdata <= 96'(desc);
    desc_tvalid <= 1'b1;
    do @(posedge clk); while (!desc_tready);
    desc_tvalid <= 1'b0;
  endtask

  task automatic wait_drained(string what);
    int cycles;
    cycles = 0;
    while (queue_count != '0 || u_intake.c0_valid || u_intake.c1_valid || u_intake.c2_valid) begin
      @(posedge clk);
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("%s: the write queue still holds %0d entries", what, queue_count));
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  initial begin : main
    int sent;
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (300) @(posedge clk);

    // Open the lists, whose heads take the banks in turn
    for (int list = 0; list < LIST_COUNT; list++) begin
      send(list);
      tail_bank[list] = 2'(list + 1);
    end
    sent = LIST_COUNT;
    wait_drained("opening");

    // Bring every tail to the blocked bank
    for (int list = 0; list < LIST_COUNT; list++) begin
      while (tail_bank[list] != 2'(BLOCKED_BANK)) begin
        send(list);
        tail_bank[list] = tail_bank[list] + 2'd1;
        sent++;
      end
    end
    wait_drained("aligning tails");

    // The walker reads the heads in the blocked bank in every cycle while each list gets one
    // more descriptor, so that every write waits in the queue
    fork
      begin
        int index;
        index = 0;
        for (int cycle = 0; cycle < BLOCK_CYCLES; cycle++) begin
          while (heads[index][PTR_W-1:8] != 2'(BLOCKED_BANK))
            index = (index + 1) % LIST_COUNT;
          walk_start <= 1'b1;
          walk_head <= heads[index];
          index = (index + 1) % LIST_COUNT;
          @(posedge clk);
          if (!desc_tready)
            ready_low_blocked++;
        end
        walk_start <= 1'b0;
      end
      begin
        for (int list = 0; list < LIST_COUNT; list++) begin
          send(list);
          sent++;
        end
      end
    join
    wait_drained("after the walker");

    if (pushes != sent)
      fail($sformatf("%0d descriptors sent, %0d written", sent, pushes));
    if (most_held < QUEUE_DEPTH - 5)
      fail($sformatf("the write queue held at most %0d entries, so the walker never held it up", most_held));
    if (ready_low_blocked == 0)
      fail("desc_tready never fell while the walker held the bank");
    if (drop_late_count != 0 || drop_far_count != 0 || drop_collision_count != 0 || drop_malformed_count != 0)
      fail("descriptors were dropped");
    $display("INFO  %0d descriptors written, at most %0d queued, desc_tready low in %0d of %0d blocked cycles",
             pushes, most_held, ready_low_blocked, BLOCK_CYCLES);
    if (errors == 0)
      $display("STORE QUEUE PASSED");
    else
      $display("STORE QUEUE FAILED");
    $finish;
  end

  initial begin
    #(100000 * PERIOD);
    $display("FAIL  watchdog");
    $display("STORE QUEUE FAILED");
    $finish;
  end

endmodule
