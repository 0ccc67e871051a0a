// A cfg reset asserted at each core cycle around a pop, and the frames of the list in flight
`timescale 1ns/1fs

module cfg_reset_pop_tb;

  localparam real CORE_PERIOD = 1.241212;
  localparam real CFG_PERIOD = 2.0 * CORE_PERIOD;
  localparam real AIR_PERIOD = 2.034505;
  localparam real DRIVE_DELAY = 0.1;

  // Reset values of the frame size: MTU 1500, PRB_BYTES 48, COMP off, so H = 34 and
  // PRB_PER_FRAME = floor((1500 - 34 + 18) / 48) = 30
  localparam int HEADER_BYTES = 34;
  localparam int PRB_BYTES = 48;
  localparam int PER_FRAME = 30;
  localparam int FRAME_LIMIT = 1500 + 18;
  localparam int LIST_PRBS = 100;
  localparam int LIST_FRAMES = (LIST_PRBS + PER_FRAME - 1) / PER_FRAME;

  // The sweep: the reset falls 0 to OFFSETS - 1 core cycles after the descriptor is taken,
  // with the descriptor driven at a cfg edge (phase 0) or one core cycle later (phase 1)
  localparam int OFFSETS = 24;
  localparam int RESET_CFG_CYCLES = 6;
  localparam int DEADLINE_AHEAD = 4000;
  localparam int WAIT_LIMIT = 20000;

  localparam logic [11:0] STATUS_OFFSET = 12'h004;
  localparam logic [11:0] AIR_TIME_OFFSET = 12'h008;

  // Clocks
  // cfg_clk rises with every other core_clk edge. air_clk is asynchronous.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic air_clk = 1'b0;

  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(CORE_PERIOD / 2);
    forever begin
      cfg_clk = ~cfg_clk;
      #(CFG_PERIOD / 2);
    end
  end

  initial begin
    #0.3137;
    forever begin
      air_clk = ~air_clk;
      #(AIR_PERIOD / 2);
    end
  end

  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic air_rst_n = 1'b0;

  // Ports
  logic [95:0]  desc_tdata = '0;
  logic         desc_tvalid = 1'b0;
  wire          desc_tready;
  wire  [17:0]  plreq_addr;
  wire  [13:0]  plreq_len;
  wire          plreq_valid;
  logic [127:0] pldat_tdata = '0;
  logic         pldat_tlast = 1'b0;
  logic         pldat_tvalid = 1'b0;
  wire          pldat_tready;
  wire  [127:0] mac_tdata;
  wire  [15:0]  mac_tkeep;
  wire          mac_tlast;
  wire          mac_tvalid;
  logic [11:0]  axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  wire          axil_arready;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;
  wire          axil_rvalid;
  wire          axil_awready;
  wire          axil_wready;
  wire  [1:0]   axil_bresp;
  wire          axil_bvalid;
  wire  [7:0]   scan_out;

  schio_fhs dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .air_clk         (air_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .air_rst_n       (air_rst_n),
    .desc_tdata      (desc_tdata),
    .desc_tvalid     (desc_tvalid),
    .desc_tready     (desc_tready),
    .plreq_addr      (plreq_addr),
    .plreq_len       (plreq_len),
    .plreq_valid     (plreq_valid),
    .plreq_ready     (1'b1),
    .pldat_tdata     (pldat_tdata),
    .pldat_tlast     (pldat_tlast),
    .pldat_tvalid    (pldat_tvalid),
    .pldat_tready    (pldat_tready),
    .mac_tdata       (mac_tdata),
    .mac_tkeep       (mac_tkeep),
    .mac_tlast       (mac_tlast),
    .mac_tvalid      (mac_tvalid),
    .mac_tready      (1'b1),
    .axil_awaddr     ('0),
    .axil_awvalid    (1'b0),
    .axil_awready    (axil_awready),
    .axil_wdata      ('0),
    .axil_wstrb      ('0),
    .axil_wvalid     (1'b0),
    .axil_wready     (axil_wready),
    .axil_bresp      (axil_bresp),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (1'b1),
    .axil_araddr     (axil_araddr),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (1'b1),
    .air_frame_start (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // Payload: each request is answered with its bytes in 16-byte beats, in order
  int unsigned request_beats [$];
  int unsigned beats_left = 0;

  always @(posedge core_clk) begin
    if (plreq_valid)
      request_beats.push_back((plreq_len + 15) / 16);
    if (pldat_tvalid && pldat_tready) begin
      beats_left--;
    end
  end

  always @(posedge core_clk) begin
    #(DRIVE_DELAY);
    if (beats_left == 0 && request_beats.size() > 0)
      beats_left = request_beats.pop_front();
    pldat_tvalid = beats_left > 0;
    pldat_tlast = beats_left == 1;
    pldat_tdata = {4{$urandom()}};
  end

  // MAC stream: the length of each frame in bytes, and the cycle of its first beat
  int      frame_lengths [$];
  longint  frame_starts [$];
  int      bytes_so_far = 0;
  longint  core_cycle = 0;
  longint  first_beat_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (mac_tvalid) begin
      if (bytes_so_far == 0)
        first_beat_cycle = core_cycle;
      bytes_so_far += $countones(mac_tkeep);
      if (mac_tlast) begin
        frame_lengths.push_back(bytes_so_far);
        frame_starts.push_back(first_beat_cycle);
        bytes_so_far = 0;
      end
    end
  end

  // Register reads, one at a time
  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
    axil_araddr = address;
    axil_arvalid = 1'b1;
    do @(posedge cfg_clk); while (!axil_arready);
    #(DRIVE_DELAY);
    axil_arvalid = 1'b0;
    while (!axil_rvalid) @(posedge cfg_clk);
    data = axil_rdata;
  endtask

  // Air time valid, counters cleared, no change pending and PRB_PER_FRAME computed
  task automatic wait_settled(output bit settled);
    logic [31:0] status;
    settled = 1'b0;
    for (int poll = 0; poll < WAIT_LIMIT / 20 && !settled; poll++) begin
      read_reg(STATUS_OFFSET, status);
      settled = status[1:0] == 2'b11 && status[2] == 1'b0 && status[15:8] == 8'(PER_FRAME);
      repeat (8) @(posedge cfg_clk);
    end
  endtask

  function automatic logic [95:0] make_desc(int carrier, logic [23:0] deadline);
    return {12'd0, 9'(LIST_PRBS), 9'd0, 12'd0, 4'd0, 6'd0, 4'd0, 8'd0, deadline, 2'd0, 6'(carrier)};
  endfunction

  // One list of one descriptor, with the cfg reset falling offset core cycles after the take.
  // The frame size is never written, so whether the list is popped before the reset or after
  // it, its frames must carry 30, 30, 30 and 10 PRBs.
  int lists_in_flight [2];
  int lists_held [2];
  int failures = 0;

  task automatic one_list(int phase, int offset);
    logic [31:0] air_now;
    longint      reset_cycle;
    longint      release_cycle;
    int          first_frame;
    int          payload;
    bit          settled;
    string       where;

    where = $sformatf("phase %0d offset %2d", phase, offset);
    read_reg(AIR_TIME_OFFSET, air_now);
    first_frame = frame_lengths.size();

    @(posedge cfg_clk);
    repeat (phase) @(posedge core_clk);
    #(DRIVE_DELAY);
    desc_tdata = make_desc(2 * offset + phase, 24'(air_now + DEADLINE_AHEAD));
    desc_tvalid = 1'b1;
    do @(posedge core_clk); while (!desc_tready);
    #(DRIVE_DELAY);
    desc_tvalid = 1'b0;

    repeat (offset) @(posedge core_clk);
    #(DRIVE_DELAY);
    cfg_rst_n = 1'b0;
    reset_cycle = core_cycle;
    repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
    #(DRIVE_DELAY);
    cfg_rst_n = 1'b1;
    release_cycle = core_cycle;

    // The list's payload is complete once its frames carry all its PRBs
    payload = 0;
    for (int waited = 0; waited < WAIT_LIMIT && payload < LIST_PRBS * PRB_BYTES; waited++) begin
      @(posedge core_clk);
      payload = 0;
      for (int f = first_frame; f < frame_lengths.size(); f++)
        payload += frame_lengths[f] - HEADER_BYTES;
    end
    wait_settled(settled);
    repeat (50) @(posedge core_clk);

    if (frame_lengths.size() == first_frame) begin
      $display("FAIL  %s: no frame sent", where);
      failures++;
      return;
    end
    if (frame_starts[first_frame] < release_cycle)
      lists_in_flight[phase]++;
    else
      lists_held[phase]++;

    if (frame_lengths.size() - first_frame != LIST_FRAMES || payload != LIST_PRBS * PRB_BYTES || !settled) begin
      $display("FAIL  %s: %0d frames, %0d payload bytes, first beat %0d cycles after the reset fell%s", where,
               frame_lengths.size() - first_frame, payload, frame_starts[first_frame] - reset_cycle,
               settled ? "" : ", STATUS not settled");
      failures++;
    end
    for (int f = first_frame; f < frame_lengths.size(); f++) begin
      int prbs = f - first_frame < LIST_FRAMES - 1 ? PER_FRAME : LIST_PRBS - (LIST_FRAMES - 1) * PER_FRAME;
      if (frame_lengths[f] > FRAME_LIMIT || frame_lengths[f] != HEADER_BYTES + prbs * PRB_BYTES) begin
        $display("FAIL  %s: frame %0d of %0d bytes, expected %0d", where, f - first_frame, frame_lengths[f],
                 HEADER_BYTES + prbs * PRB_BYTES);
        failures++;
      end
    end
  endtask

  initial begin
    bit settled;

    // Power-up, every reset for more than its minimum
    #(8 * CFG_PERIOD);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    air_rst_n = 1'b1;
    wait_settled(settled);
    if (!settled)
      $error("CFG RESET POP FAILED, STATUS never settled after power-up");

    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = 0; offset < OFFSETS; offset++)
        one_list(phase, offset);
      $display("INFO  phase %0d: %0d lists sent in the reset, %0d held until after it", phase, lists_in_flight[phase],
               lists_held[phase]);
    end

    // Each phase must have lists on both sides of the pop, or the sweep missed it
    if (lists_in_flight[0] == 0 || lists_held[0] == 0 || lists_in_flight[1] == 0 || lists_held[1] == 0)
      $error("CFG RESET POP FAILED, the sweep did not reach both sides of the pop in each phase");
    else if (failures > 0)
      $error("CFG RESET POP FAILED, %0d faults", failures);
    else
      $display("CFG RESET POP PASSED");
    $finish;
  end

endmodule
