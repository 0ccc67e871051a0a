`timescale 1ns/1ps

// Schio-FHS top-level testbench
module schio_fhs_tb;

  import fhs_tb_pkg::*;
  import fhs_ref_pkg::*;

  // Run options. A run may name a second test (+next), which starts from its own seed
  // once the first has finished, so that more tests fit in the runs sign-off allows.
  // +start=random powers up from the simulator's random start state with resets of the
  // minimum length.
  string        test_name = "workload";
  int           seed = 1;
  string        next_test = "";
  int           next_seed = 0;
  bit           next_started = 1'b0;
  real          core_period = 1.241212;
  real          air_period = 2.034505;
  real          air_phase = 0.7;
  real          core_clock_start = 0.0;
  real          air_clock_start = 0.0;
  real          watchdog_ns = 600000.0;
  fhs_rng       rng;
  fhs_ref_model model;
  bit           clocks_running = 1'b0;
  bit           finished = 1'b0;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic air_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic air_rst_n = 1'b0;

  // Block ports
  logic [95:0]  desc_tdata = '0;
  logic         desc_tvalid = 1'b0;
  logic         desc_tready;
  logic [17:0]  plreq_addr;
  logic [13:0]  plreq_len;
  logic         plreq_valid;
  logic         plreq_ready;
  logic [127:0] pldat_tdata;
  logic         pldat_tlast;
  logic         pldat_tvalid;
  logic         pldat_tready;
  logic [127:0] mac_tdata;
  logic [15:0]  mac_tkeep;
  logic         mac_tlast;
  logic         mac_tvalid;
  logic         mac_tready = 1'b0;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [11:0]  axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic         air_frame_start = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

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
    .plreq_ready     (plreq_ready),
    .pldat_tdata     (pldat_tdata),
    .pldat_tlast     (pldat_tlast),
    .pldat_tvalid    (pldat_tvalid),
    .pldat_tready    (pldat_tready),
    .mac_tdata       (mac_tdata),
    .mac_tkeep       (mac_tkeep),
    .mac_tlast       (mac_tlast),
    .mac_tvalid      (mac_tvalid),
    .mac_tready      (mac_tready),
    .axil_awaddr     (axil_awaddr),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_bresp      (axil_bresp),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_araddr     (axil_araddr),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .air_frame_start (air_frame_start),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // IQ buffer
  int iq_latency_min = 4;
  int iq_latency_max = 4;
  int iq_ready_percent = 100;
  bit judge_core = 1'b0;
  bit judge_cfg = 1'b0;

  fhs_tb_iq u_iq (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .judge         (judge_core),
    .latency_min   (iq_latency_min),
    .latency_max   (iq_latency_max),
    .ready_percent (iq_ready_percent),
    .seed          (seed),
    .plreq_addr    (plreq_addr),
    .plreq_len     (plreq_len),
    .plreq_valid   (plreq_valid),
    .plreq_ready   (plreq_ready),
    .pldat_tdata   (pldat_tdata),
    .pldat_tlast   (pldat_tlast),
    .pldat_tvalid  (pldat_tvalid),
    .pldat_tready  (pldat_tready)
  );

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  // cfg_clk is core_clk divided by 2 in the same process, so both rising edges fall in
  // one time step and the timed cfg-core paths see no race
  initial begin : clock_core
    bit cfg_phase;
    cfg_phase = 1'b0;
    wait (clocks_running);
    if (core_clock_start > 0.0)
      #(core_clock_start);
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      cfg_phase = !cfg_phase;
      cfg_clk = cfg_phase;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin : clock_air
    wait (clocks_running);
    #(air_clock_start + air_phase);
    forever begin
      air_clk = 1'b1;
      #(air_period / 2.0);
      air_clk = 1'b0;
      #(air_period / 2.0);
    end
  end

  // Cycle counts and our air time
  longint cycle = 0;
  int     air_ticks = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge air_clk or negedge air_rst_n)
    if (!air_rst_n)
      air_ticks <= 0;
    else
      air_ticks <= air_ticks + 1;

  function automatic int air_now();
    return air_ticks & TIME_MASK;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  task automatic wait_air_until(int target);
    while (time_before(air_now(), target))
      @(posedge core_clk);
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  // Frame-start captures the cfg side must show
  int     fs_count_expected = 0;
  int     fs_offset = -1;

  int     cfg_resets = 0;
  longint air_assert_cycle = -1000;
  int     core_edges_after_release = 0;
  int     cfg_edges_after_release = 0;

  // Traffic that each reset met as it was last asserted
  bit    reset_met_frame[string];
  string reset_traffic[string];

  function automatic void record_traffic(string which);
    int lists;
    lists = 0;
    foreach (model.active[i])
      if (model.active[i].unsent() && model.active[i].stream.epoch == model.epoch)
        lists++;
    reset_met_frame[which] = frame_open;
    reset_traffic[which] = $sformatf("frame on the MAC stream %0d, payload requests outstanding %0d, lists with frames to send %0d, descriptor offered %0d",
                                     frame_open, u_iq.queue.size(), lists, desc_pending);
    note($sformatf("%s reset asserted: %s", which, reset_traffic[which]));
  endfunction

  task automatic expect_mid_traffic(string which, string where);
    if (!reset_met_frame.exists(which) || !reset_met_frame[which])
      fail($sformatf("testbench: %s, the %s reset met no frame on the MAC stream", where, which));
  endtask

  // Asserted at a point within a cycle drawn from the run's seed, or delay_ns from now
  realtime reset_fall_at[string];
  realtime reset_rise_at[string];

  // A reset that falls in the time step of a clock edge races the outputs that it gates, so
  // that edge is not judged
  function automatic bit fell_now(string which);
    return reset_fall_at.exists(which) && reset_fall_at[which] == $realtime;
  endfunction

  task automatic core_reset_pulse(int cycles, real delay_ns = -1.0);
    #(delay_ns >= 0.0 ? delay_ns : core_period * rng.range(50, 950) / 1000.0);
    core_rst_n = 1'b0;
    reset_fall_at["core"] = $realtime;
    record_traffic("core");
    model.core_reset();
    #(core_period * cycles + 0.01);
    core_rst_n = 1'b1;
    reset_rise_at["core"] = $realtime;
  endtask

  task automatic cfg_reset_pulse(int cycles, real delay_ns = -1.0);
    #(delay_ns >= 0.0 ? delay_ns : core_period * rng.range(50, 1950) / 1000.0);
    cfg_rst_n = 1'b0;
    reset_fall_at["cfg"] = $realtime;
    record_traffic("cfg");
    cfg_resets++;
    model.cfg_previous = model.cfg;
    model.cfg = cfg_reset_values();
    model.previous_cfg_until = cycle + 1000000;
    fs_count_expected = 0;
    #(2.0 * core_period * cycles + 0.01);
    cfg_rst_n = 1'b1;
    reset_rise_at["cfg"] = $realtime;
    model.previous_cfg_until = cycle + 24;
  endtask

  task automatic air_reset_pulse(int cycles, real delay_ns = -1.0);
    #(delay_ns >= 0.0 ? delay_ns : air_period * rng.range(50, 950) / 1000.0);
    air_rst_n = 1'b0;
    reset_fall_at["air"] = $realtime;
    record_traffic("air");
    air_assert_cycle = cycle;
    model.air_reset();
    fs_offset = -1;
    #(air_period * cycles + 0.01);
    air_rst_n = 1'b1;
    reset_rise_at["air"] = $realtime;
  endtask

  task automatic reset_pulse(string which, real delay_ns = -1.0);
    case (which)
      "core": core_reset_pulse(4, delay_ns);
      "cfg": cfg_reset_pulse(4, delay_ns);
      default: air_reset_pulse(4, delay_ns);
    endcase
  endtask

  // Outputs that must be low in a core reset and up to the third edge after its release,
  // where the core leaves the reset. The value seen at an edge is the one it had before.
  always @(posedge core_clk) begin : core_reset_outputs
    if (core_rst_n !== 1'b1)
      core_edges_after_release = 0;
    else if (core_edges_after_release < 1000)
      core_edges_after_release++;
    if (judge_core && (core_rst_n !== 1'b1 || core_edges_after_release <= 3)) begin
      if (!fell_now("core") && (desc_tready !== 1'b0 || pldat_tready !== 1'b0 || plreq_valid !== 1'b0 || mac_tvalid !== 1'b0))
        fail($sformatf("core reset: desc_tready %b pldat_tready %b plreq_valid %b mac_tvalid %b, all must be low",
                       desc_tready, pldat_tready, plreq_valid, mac_tvalid));
    end else if (judge_core) begin
      if ($isunknown({desc_tready, pldat_tready, plreq_valid, mac_tvalid}))
        fail("a core stream control output is unknown");
    end
  end

  // desc_tready low while the air time is invalid
  always @(posedge core_clk) begin : air_reset_intake
    if (judge_core && air_rst_n !== 1'b1 && cycle > air_assert_cycle + 16 && desc_tready === 1'b1)
      fail("desc_tready high during an air reset");
  end

  //--------------------------------------------------------------------------
  // Descriptor stream
  //--------------------------------------------------------------------------

  // Each descriptor carries what the test demands of the list it opens
  typedef struct {
    desc_t desc;
    bit    must_send;
    bit    must_drop;
  } offer_t;

  offer_t  desc_fifo[$];
  offer_t  desc_offered;
  bit      policy_must_send = 1'b0;
  bit      policy_must_drop = 1'b0;
  int      queued[LISTS] = '{default: 0};
  bit      desc_pending = 1'b0;
  int      desc_gap_percent = 0;
  longint  desc_accepted = 0;
  longint  desc_lost_cycles = 0;
  longint  lists_opened = 0;
  longint  last_accept_cycle = 0;
  int      intake_outcomes[7] = '{default: 0};

  always @(posedge core_clk) begin : descriptor_driver
    intake_e outcome;
    if (desc_pending && desc_tvalid === 1'b1 && desc_tready === 1'b1) begin
      outcome = model.intake(desc_offered.desc, cycle, air_now(), desc_offered.must_send,
                             desc_offered.must_drop);
      intake_outcomes[outcome]++;
      if (outcome == INTAKE_UNDECIDED)
        fail($sformatf("testbench: descriptor %s accepted at air time %0d cannot be judged: %s",
                       desc_text(desc_offered.desc), air_now(), model.undecided_reason));
      if (outcome == INTAKE_NEW)
        lists_opened++;
      desc_accepted++;
      queued[desc_offered.desc.carrier * 4 + desc_offered.desc.slot]--;
      last_accept_cycle = cycle;
      desc_pending = 1'b0;
    end else if (desc_pending && desc_tvalid === 1'b1) begin
      desc_lost_cycles++;
    end
    if (!desc_pending && desc_fifo.size() > 0 && !rng.chance(desc_gap_percent)) begin
      desc_offered = desc_fifo.pop_front();
      desc_tdata <= desc_pack(desc_offered.desc);
      desc_tvalid <= 1'b1;
      desc_pending = 1'b1;
    end else if (!desc_pending) begin
      desc_tvalid <= 1'b0;
    end
  end

  int section_next = 0;
  int payload_next = 0;
  // Largest PRB_BYTES that a list may yet be popped with, for tests that change it under traffic
  int payload_prb_bytes = 0;

  function automatic desc_t make_desc(int carrier, int slot, int deadline, int prbs);
    desc_t d;
    d.carrier = carrier;
    d.slot = slot;
    d.deadline = deadline & TIME_MASK;
    d.frame_id = rng.range(0, 255);
    d.subframe_id = rng.range(0, 9);
    d.slot_id = rng.range(0, 63);
    d.symbol_id = rng.range(0, 13);
    d.section_id = section_next;
    section_next = (section_next + 1) & 12'hFFF;
    d.start_prb = rng.range(0, 511);
    d.prb_count = prbs;
    // Payload ranges of frames still to be requested never overlap, so that a request
    // names one frame. A list takes its PRB size only at its pop.
    d.payload_room = prbs * (payload_prb_bytes > model.cfg.prb_bytes ? payload_prb_bytes : model.cfg.prb_bytes);
    for (int tries = 0; model.payload_in_use(payload_next * 64, d.payload_room); tries++) begin
      if (tries == 4096) begin
        fail("testbench: no free payload range");
        break;
      end
      payload_next = (payload_next + 1) & 12'hFFF;
    end
    d.payload_addr = payload_next;
    payload_next = (payload_next + (d.payload_room + 63) / 64) & 12'hFFF;
    return d;
  endfunction

  task automatic wait_payload_room(int bytes);
    while (model.payload_in_use(payload_next * 64, bytes))
      wait_core(32);
  endtask

  task automatic send_desc(desc_t d);
    desc_fifo.push_back('{d, policy_must_send, policy_must_drop});
    queued[d.carrier * 4 + d.slot]++;
  endtask

  task automatic flush_desc_fifo();
    foreach (desc_fifo[i])
      queued[desc_fifo[i].desc.carrier * 4 + desc_fifo[i].desc.slot]--;
    desc_fifo.delete();
  endtask

  task automatic wait_desc_room(int depth);
    while (desc_fifo.size() >= depth)
      @(posedge core_clk);
  endtask

  task automatic wait_desc_sent();
    while (desc_fifo.size() > 0 || desc_pending)
      @(posedge core_clk);
  endtask

  // Frame bytes charged by a section under the current configuration
  function automatic int section_bytes(int prbs);
    int per_frame;
    int frames;
    per_frame = prb_per_frame(model.cfg);
    frames = (prbs + per_frame - 1) / per_frame;
    return frames * (header_bytes(model.cfg) + model.cfg.overhead) + prbs * model.cfg.prb_bytes;
  endfunction

  //--------------------------------------------------------------------------
  // Payload requests
  //--------------------------------------------------------------------------

  always @(posedge core_clk) begin : request_monitor
    if (judge_core && core_rst_n === 1'b1 && plreq_valid === 1'b1 && plreq_ready === 1'b1)
      model.check_request(plreq_addr, plreq_len, cycle);
  end

  //--------------------------------------------------------------------------
  // MAC stream
  //--------------------------------------------------------------------------

  int  mac_ready_percent = 100;
  bit  mac_hold = 1'b0;
  int  mac_low_run = 0;
  bit  mac_hold_at_last = 1'b0;
  int  mac_next_beat = 0;
  int  mac_frame_beats = 0;

  // With mac_hold_at_last set, mac_hold is raised as the next frame's second-to-last beat is
  // taken, so that its last beat waits in the output register
  always @(posedge core_clk) begin : mac_ready_driver
    if (core_rst_n !== 1'b1) begin
      mac_next_beat = 0;
    end else if (mac_tvalid === 1'b1 && mac_tready === 1'b1) begin
      if (mac_next_beat == 1)
        mac_frame_beats = ({mac_tdata[39:32], mac_tdata[47:40]} + 22 + 15) / 16;
      mac_next_beat = mac_tlast === 1'b1 ? 0 : mac_next_beat + 1;
      if (mac_hold_at_last && mac_next_beat > 1 && mac_next_beat == mac_frame_beats - 1) begin
        mac_hold = 1'b1;
        mac_hold_at_last = 1'b0;
      end
    end
    if (mac_hold) begin
      mac_tready <= 1'b0;
    end else if (mac_ready_percent >= 100) begin
      mac_tready <= 1'b1;
    end else if (mac_low_run > 0) begin
      mac_low_run--;
      mac_tready <= 1'b0;
    end else if (!rng.chance(mac_ready_percent)) begin
      mac_low_run = rng.chance(10) ? rng.range(4, 40) : 0;
      mac_tready <= 1'b0;
    end else begin
      mac_tready <= 1'b1;
    end
  end

  logic [7:0]       frame_data[$];
  bit               frame_open = 1'b0;
  int               frame_beats = 0;
  longint           frame_first_cycle = 0;
  int               frame_first_now = 0;
  int               frame_epoch = 0;
  longint           frame_pop_bound = 0;
  longint           frame_held_before = 0;
  bit               frame_debited = 1'b0;
  bit               beat_waiting = 1'b0;
  logic [127:0]     held_data = '0;
  logic [15:0]      held_keep = '0;
  logic             held_last = 1'b0;
  longint           non_stall[16] = '{default: 0};
  int               non_stall_head = 0;
  longint           frames_cut = 0;
  longint           mac_idle_since = 0;
  fhs_stream_frames last_record = null;
  longint           last_frame_end = 0;
  bit               check_back_to_back = 1'b0;
  bit               check_list_chain = 1'b0;
  bit               list_chain_started = 1'b0;
  longint           list_chain_checked = 0;
  longint           back_to_back_checked = 0;

  // Pacing credit as we see it, and the line-rate record
  real              bucket = 0.0;
  real              bucket_floor = 0.0;
  longint           bucket_dry_cycle = -1;
  bit               measure_rate = 1'b0;
  longint           rate_start[$];
  int               rate_bytes[$];
  bit               rate_list_first[$];

  always @(posedge core_clk) begin : mac_monitor
    bit stall;
    int length;
    if (core_rst_n !== 1'b1) begin
      if (frame_open)
        frames_cut++;
      frame_open = 1'b0;
      frame_beats = 0;
      frame_data.delete();
      beat_waiting = 1'b0;
      bucket = 0.0;
      mac_idle_since = cycle;
    end else if (judge_core) begin
      if (core_edges_after_release > 2) begin
        bucket += model.cfg.rate / 65536.0;
        if (bucket > model.cfg.depth)
          bucket = model.cfg.depth;
      end

      stall = (mac_tvalid === 1'b1 && mac_tready !== 1'b1) || (plreq_valid === 1'b1 && plreq_ready !== 1'b1);
      if (!stall) begin
        non_stall[non_stall_head] = cycle;
        non_stall_head = (non_stall_head + 1) % 16;
      end

      if (beat_waiting && (mac_tvalid !== 1'b1 || mac_tdata !== held_data || mac_tkeep !== held_keep ||
                           mac_tlast !== held_last))
        fail("MAC beat withdrawn or changed before it was accepted");

      if (mac_tvalid === 1'b1) begin
        mac_idle_since = cycle;
        if ($isunknown({mac_tlast, mac_tkeep}))
          fail("mac_tlast or mac_tkeep unknown on a valid beat");
        if (!frame_open) begin
          frame_open = 1'b1;
          frame_first_cycle = cycle;
          frame_first_now = air_now();
          frame_epoch = model.epoch;
          frame_pop_bound = non_stall[(non_stall_head + 16 - 10) % 16];
          frame_held_before = held_before;
          frame_debited = 1'b0;
        end
        if (frame_beats == 1 && !frame_debited) begin
          length = {mac_tdata[39:32], mac_tdata[47:40]} + 22;
          bucket -= length + model.cfg.overhead;
          frame_debited = 1'b1;
          if (bucket < bucket_floor)
            bucket_floor = bucket;
          if (bucket < 0.0 && bucket_dry_cycle < 0 && measure_rate)
            bucket_dry_cycle = cycle;
          if (bucket < -(model.largest_stream_bytes + 2 * 16400 + 256))
            fail($sformatf("pacing credit %0.0f bytes, below one list's bytes", bucket));
        end
        if (mac_tready === 1'b1) begin
          if (mac_tlast !== 1'b1 && mac_tkeep !== 16'hFFFF)
            fail($sformatf("mac_tkeep 0x%04h on a beat that is not the last", mac_tkeep));
          if (mac_tlast === 1'b1 && (mac_tkeep == 16'h0000 || ((({1'b0, mac_tkeep}) + 17'd1) & {1'b0, mac_tkeep}) != 0))
            fail($sformatf("mac_tkeep 0x%04h on a last beat is not a run of low bits", mac_tkeep));
          for (int i = 0; i < 16; i++)
            if (mac_tkeep[i] === 1'b1)
              frame_data.push_back(mac_tdata[i*8 +: 8]);
          frame_beats++;
          beat_waiting = 1'b0;
          if (mac_tlast === 1'b1) begin
            finish_frame();
            frame_open = 1'b0;
            frame_beats = 0;
            frame_data.delete();
          end
        end else begin
          beat_waiting = 1'b1;
          held_data = mac_tdata;
          held_keep = mac_tkeep;
          held_last = mac_tlast;
        end
      end else begin
        if (frame_beats > 0)
          fail("idle cycle inside a MAC frame");
        beat_waiting = 1'b0;
      end
    end
  end

  task automatic finish_frame();
    fhs_stream_frames record;
    bit same_epoch;
    same_epoch = frame_epoch == model.epoch;
    record = model.check_frame(frame_data, frame_first_cycle, frame_first_now, frame_pop_bound, same_epoch);
    if (record != null) begin
      if (record.next_send == 1)
        measure_first_beat(record);
      if (record.next_send == record.frames.size())
        record.end_cycle = cycle;
      if (record.leave_by >= 0 && cycle >= record.leave_by)
        fail($sformatf("list carrier %0d slot %0d deadline %0d sent a frame in cycle %0d, but a list was popped in cycle %0d with a new frame size, which waits until it has left",
                       record.stream.carrier, record.stream.list % 4, record.stream.deadline, cycle,
                       record.leave_by));
      if (record.stream.epoch != model.epoch && frame_first_cycle > air_assert_cycle + 20)
        fail($sformatf("frame of carrier %0d from before the air reset started %0d cycles after it",
                       record.stream.carrier, frame_first_cycle - air_assert_cycle));
      if (check_list_chain && list_chain_started && last_record != null && record != last_record) begin
        list_chain_checked++;
        if (frame_first_cycle != last_frame_end + 1)
          fail($sformatf("%0d idle cycles between list carrier %0d slot %0d and list carrier %0d slot %0d",
                         frame_first_cycle - last_frame_end - 1, last_record.stream.carrier,
                         last_record.stream.list % 4, record.stream.carrier, record.stream.list % 4));
      end
      list_chain_started = check_list_chain;
      if (check_back_to_back && record == last_record) begin
        back_to_back_checked++;
        if (frame_first_cycle != last_frame_end + 1)
          fail($sformatf("%0d idle cycles between two frames of list carrier %0d slot %0d",
                         frame_first_cycle - last_frame_end - 1, record.stream.carrier, record.stream.list % 4));
      end
      if (measure_rate) begin
        rate_start.push_back(frame_first_cycle);
        rate_bytes.push_back(frame_data.size() + 24);
        rate_list_first.push_back(record.first_cycle == frame_first_cycle);
      end
    end
    last_record = record;
    last_frame_end = cycle;
  endtask

  // Line rate from the first list that starts after the credit first ran dry to the start
  // of the last list. Both ends are pops at a credit just above zero, so the bytes in
  // between are what the pacer granted over that time.
  function automatic real line_gbps();
    int     first;
    int     last;
    longint bytes;
    first = -1;
    last = -1;
    foreach (rate_start[i]) begin
      if (rate_list_first[i] && bucket_dry_cycle >= 0 && rate_start[i] > bucket_dry_cycle && first < 0)
        first = i;
      if (rate_list_first[i])
        last = i;
    end
    if (first < 0 || last <= first)
      return 0.0;
    bytes = 0;
    for (int i = first; i < last; i++)
      bytes += rate_bytes[i];
    return bytes * 8.0 / ((rate_start[last] - rate_start[first]) * core_period);
  endfunction

  task automatic start_rate_measure();
    rate_start.delete();
    rate_bytes.delete();
    rate_list_first.delete();
    bucket_dry_cycle = -1;
    measure_rate = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // AXI4-Lite
  //--------------------------------------------------------------------------

  int          axil_ready_percent = 100;
  int          aw_count = 0;
  int          w_count = 0;
  int          b_count = 0;
  int          ar_count = 0;
  int          r_count = 0;
  bit          b_waiting = 1'b0;
  bit          r_waiting = 1'b0;
  logic [1:0]  held_bresp = '0;
  logic [1:0]  held_rresp = '0;
  logic [31:0] held_rdata = '0;

  always @(posedge cfg_clk) begin : axil_monitor
    if (cfg_rst_n !== 1'b1)
      cfg_edges_after_release = 0;
    else if (cfg_edges_after_release < 1000)
      cfg_edges_after_release++;
    if (judge_cfg && cfg_rst_n === 1'b1 && cfg_edges_after_release <= 3 &&
        (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0))
      fail($sformatf("cfg reset released %0d edges ago: awready %b wready %b arready %b, all must be low",
                     cfg_edges_after_release, axil_awready, axil_wready, axil_arready));
    if (cfg_rst_n !== 1'b1) begin
      if (judge_cfg && !fell_now("cfg") && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0))
        fail($sformatf("cfg reset: awready %b wready %b arready %b, all must be low",
                       axil_awready, axil_wready, axil_arready));
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
    end else if (judge_cfg) begin
      if ($isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid}))
        fail("an AXI4-Lite control output is unknown");

      // Responses, judged against the requests of earlier edges
      if (axil_bvalid === 1'b1) begin
        if (aw_count <= b_count || w_count <= b_count)
          fail("AXI4-Lite write response without an outstanding write");
        if (b_waiting && axil_bresp !== held_bresp)
          fail("bresp changed while bvalid waited");
        if (axil_bready) begin
          b_count++;
          b_waiting = 1'b0;
        end else begin
          b_waiting = 1'b1;
          held_bresp = axil_bresp;
        end
      end else if (b_waiting) begin
        fail("bvalid withdrawn before bready");
        b_waiting = 1'b0;
      end

      if (axil_rvalid === 1'b1) begin
        if (ar_count <= r_count)
          fail("AXI4-Lite read response without an outstanding read");
        if (axil_rresp === RESP_SLVERR && axil_rdata !== 32'h0)
          fail($sformatf("read with SLVERR returned data 0x%08h", axil_rdata));
        if (r_waiting && (axil_rresp !== held_rresp || axil_rdata !== held_rdata))
          fail("rresp or rdata changed while rvalid waited");
        if (axil_rready) begin
          r_count++;
          r_waiting = 1'b0;
        end else begin
          r_waiting = 1'b1;
          held_rresp = axil_rresp;
          held_rdata = axil_rdata;
        end
      end else if (r_waiting) begin
        fail("rvalid withdrawn before rready");
        r_waiting = 1'b0;
      end

      if (axil_awvalid && axil_awready === 1'b1)
        aw_count++;
      if (axil_wvalid && axil_wready === 1'b1)
        w_count++;
      if (axil_arvalid && axil_arready === 1'b1)
        ar_count++;
    end
  end

  // One process serves each AXI4-Lite direction, so a read and a write can overlap. It
  // drives the inputs a short time after the clock edge because Verilator runs a
  // non-blocking assignment in a process started by an initial block as a blocking one.
  localparam real DRIVE_DELAY = 0.05;

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } axil_request_t;

  axil_request_t write_requests[$];
  axil_request_t read_requests[$];
  int            writes_done = 0;
  int            reads_done = 0;
  int            writes_asked = 0;
  int            reads_asked = 0;
  logic [1:0]    write_resp = '0;
  logic [1:0]    read_resp = '0;
  logic [31:0]   read_data = '0;
  longint        read_ar_cycle = 0;

  initial begin : axil_write_server
    axil_request_t request;
    int            resets;
    int            waited;
    bit            reset_hit;
    bit            address_taken;
    bit            data_taken;
    bit            response_taken;
    logic [1:0]    response;
    forever begin
      while (write_requests.size() == 0)
        @(posedge cfg_clk);
      request = write_requests.pop_front();
      resets = cfg_resets;
      write_resp = RESP_NONE;
      @(posedge cfg_clk);
      #(DRIVE_DELAY);
      if (cfg_rst_n === 1'b1 && cfg_resets == resets) begin
        axil_awaddr = request.address;
        axil_awvalid = 1'b1;
        axil_wdata = request.data;
        axil_wstrb = request.strobe;
        axil_wvalid = 1'b1;
        axil_bready = rng.chance(axil_ready_percent);
        waited = 0;
        forever begin
          @(posedge cfg_clk);
          reset_hit = cfg_resets != resets || cfg_rst_n !== 1'b1;
          address_taken = axil_awvalid && axil_awready === 1'b1;
          data_taken = axil_wvalid && axil_wready === 1'b1;
          response_taken = axil_bready && axil_bvalid === 1'b1;
          response = axil_bresp;
          #(DRIVE_DELAY);
          if (address_taken)
            axil_awvalid = 1'b0;
          if (data_taken)
            axil_wvalid = 1'b0;
          if (response_taken)
            write_resp = response;
          waited++;
          if (waited > 400)
            fail($sformatf("AXI4-Lite write to 0x%03h got no response", request.address));
          if (reset_hit || response_taken || waited > 400)
            break;
          axil_bready = rng.chance(axil_ready_percent);
        end
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_bready = 1'b0;
      end
      writes_done++;
    end
  end

  initial begin : axil_read_server
    axil_request_t request;
    int            resets;
    int            waited;
    bit            reset_hit;
    bit            address_taken;
    bit            response_taken;
    logic [1:0]    response;
    logic [31:0]   value;
    forever begin
      while (read_requests.size() == 0)
        @(posedge cfg_clk);
      request = read_requests.pop_front();
      resets = cfg_resets;
      read_resp = RESP_NONE;
      read_data = '0;
      @(posedge cfg_clk);
      #(DRIVE_DELAY);
      if (cfg_rst_n === 1'b1 && cfg_resets == resets) begin
        axil_araddr = request.address;
        axil_arvalid = 1'b1;
        axil_rready = rng.chance(axil_ready_percent);
        waited = 0;
        forever begin
          @(posedge cfg_clk);
          reset_hit = cfg_resets != resets || cfg_rst_n !== 1'b1;
          address_taken = axil_arvalid && axil_arready === 1'b1;
          response_taken = axil_rready && axil_rvalid === 1'b1;
          response = axil_rresp;
          value = axil_rdata;
          if (address_taken)
            read_ar_cycle = cycle;
          #(DRIVE_DELAY);
          if (address_taken)
            axil_arvalid = 1'b0;
          if (response_taken) begin
            read_resp = response;
            read_data = value;
          end
          waited++;
          if (waited > 400)
            fail($sformatf("AXI4-Lite read of 0x%03h got no response", request.address));
          if (reset_hit || response_taken || waited > 400)
            break;
          axil_rready = rng.chance(axil_ready_percent);
        end
        axil_arvalid = 1'b0;
        axil_rready = 1'b0;
      end
      reads_done++;
    end
  end

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] resp);
    int ticket;
    ticket = ++writes_asked;
    write_requests.push_back('{address, data, strobe});
    while (writes_done < ticket)
      @(negedge cfg_clk);
    resp = write_resp;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    int ticket;
    ticket = ++reads_asked;
    read_requests.push_back('{address, 32'h0, 4'h0});
    while (reads_done < ticket)
      @(negedge cfg_clk);
    resp = read_resp;
    data = read_data;
  endtask

  // Register layout
  function automatic logic [31:0] field_mask(logic [11:0] address);
    case (address)
      REG_WINDOW, REG_RATE: return 32'h00FF_FFFF;
      REG_DEPTH:            return 32'h000F_FFFF;
      REG_OVERHEAD:         return 32'h0000_00FF;
      REG_MTU:              return 32'h0000_3FFF;
      REG_PRB_BYTES:        return 32'h0000_00FF;
      REG_COMP:             return 32'h0000_FF01;
      REG_FRAME_SIZE:       return 32'hFFFF_BFFF;
      REG_MAC_DA_LO:        return 32'hFFFF_FFFF;
      REG_MAC_DA_HI:        return 32'h0000_FFFF;
      REG_MAC_SA_LO:        return 32'hFFFF_FFFF;
      REG_MAC_SA_HI:        return 32'h0000_FFFF;
      REG_VLAN_PCP:         return 32'h0000_0007;
      default:              return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit is_config(logic [11:0] address);
    return field_mask(address) != 0;
  endfunction

  function automatic bit is_read_only(logic [11:0] address);
    if (address inside {REG_ID, REG_STATUS, REG_AIR_TIME, REG_FS_TIME, REG_FS_COUNT, REG_DROP_LATE,
                        REG_DROP_FAR, REG_DROP_COLLISION, REG_DROP_MALFORMED})
      return 1'b1;
    return address >= REG_CNT && address < REG_HDR && address[1:0] == 2'b00;
  endfunction

  function automatic bit is_header(logic [11:0] address);
    return address >= REG_HDR && address < REG_HDR + 12'h100 && address[1:0] == 2'b00;
  endfunction

  function automatic logic [31:0] config_value(logic [11:0] address);
    return config_value_of(model.cfg, address);
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    if (is_header(address)) begin
      model.header[(address - REG_HDR) >> 2] = data[27:0];
      return;
    end
    model.cfg = config_written(model.cfg, address, data, strobe);
  endfunction

  function automatic fhs_cfg_t config_written(fhs_cfg_t c, logic [11:0] address, logic [31:0] data,
                                              logic [3:0] strobe);
    logic [31:0] value;
    value = config_value_of(c, address);
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        value[b*8 +: 8] = data[b*8 +: 8];
    value &= field_mask(address);
    case (address)
      REG_WINDOW:     c.window = value;
      REG_RATE:       c.rate = value;
      REG_DEPTH:      c.depth = value;
      REG_OVERHEAD:   c.overhead = value;
      REG_MTU:        c.mtu = value;
      REG_PRB_BYTES:  c.prb_bytes = value;
      REG_COMP: begin
        c.comp_en = value[0];
        c.comp_hdr = value[15:8];
      end
      REG_FRAME_SIZE: begin
        c.mtu = value[13:0];
        c.comp_en = value[15];
        c.prb_bytes = value[23:16];
        c.comp_hdr = value[31:24];
      end
      REG_MAC_DA_LO:  c.mac_da[31:0] = value;
      REG_MAC_DA_HI:  c.mac_da[47:32] = value[15:0];
      REG_MAC_SA_LO:  c.mac_sa[31:0] = value;
      REG_MAC_SA_HI:  c.mac_sa[47:32] = value[15:0];
      REG_VLAN_PCP:   c.vlan_pcp = value;
      default: ;
    endcase
    return c;
  endfunction

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF, input logic [1:0] expected = RESP_OKAY);
    logic [1:0] resp;
    axil_write(address, data, strobe, resp);
    if (resp !== expected)
      fail($sformatf("write of 0x%08h to 0x%03h: response %0d, expected %0d", data, address, resp, expected));
    if (resp === RESP_OKAY)
      model_write(address, data, strobe);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data,
                          input logic [1:0] expected = RESP_OKAY);
    logic [1:0] resp;
    axil_read(address, data, resp);
    if (resp !== expected)
      fail($sformatf("read of 0x%03h: response %0d, expected %0d", address, resp, expected));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== expected)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic read_counters(input int carrier, output logic [31:0] packets, output logic [31:0] drops,
                               output logic [63:0] bytes);
    logic [11:0] base;
    base = REG_CNT + 12'(carrier * 16);
    read_reg(base, packets);
    read_reg(base + 12'd4, drops);
    read_reg(base + 12'd8, bytes[31:0]);
    read_reg(base + 12'd12, bytes[63:32]);
  endtask

  task automatic check_carrier(int carrier);
    logic [31:0] packets;
    logic [31:0] drops;
    logic [63:0] bytes;
    read_counters(carrier, packets, drops, bytes);
    if ($isunknown(drops) || packets !== 32'(model.packets_sent[carrier]) ||
        !model.drops_match(carrier, drops, air_now(), cycle) ||
        bytes !== 64'(model.bytes_sent[carrier]))
      fail($sformatf("carrier %0d counters: packets %0d drops %0d bytes %0d, expected %0d, %s, %0d",
                     carrier, packets, drops, bytes, model.packets_sent[carrier],
                     model.drops_text(carrier, air_now(), cycle), model.bytes_sent[carrier]));
  endtask

  task automatic check_counters();
    for (int c = 0; c < CARRIERS; c++)
      check_carrier(c);
  endtask

  task automatic check_drop_registers();
    expect_reg(REG_DROP_LATE, model.drop_late, "DROP_LATE");
    expect_reg(REG_DROP_FAR, model.drop_far, "DROP_FAR");
    expect_reg(REG_DROP_COLLISION, model.drop_collision, "DROP_COLLISION");
    expect_reg(REG_DROP_MALFORMED, model.drop_malformed, "DROP_MALFORMED");
  endtask

  task automatic check_config_registers();
    logic [31:0] status;
    longint      start;
    foreach (config_addresses[i])
      expect_reg(config_addresses[i], config_value(config_addresses[i]), "configuration register");

    // The frame size is taken once the lists in flight have left
    start = cycle;
    forever begin
      read_status(status);
      if (status[2] === 1'b0)
        break;
      if (cycle - start > 40000) begin
        fail($sformatf("STATUS 0x%08h: frame size change still pending %0d cycles on", status, cycle - start));
        break;
      end
      wait_cfg(8);
    end
    if (status[15:8] !== 8'(prb_per_frame(model.cfg)))
      fail($sformatf("STATUS PRB_PER_FRAME %0d, expected %0d", status[15:8], prb_per_frame(model.cfg)));
  endtask

  logic [11:0] config_addresses[13] = '{REG_WINDOW, REG_RATE, REG_DEPTH, REG_OVERHEAD, REG_MTU, REG_PRB_BYTES,
                                        REG_COMP, REG_FRAME_SIZE, REG_MAC_DA_LO, REG_MAC_DA_HI, REG_MAC_SA_LO,
                                        REG_MAC_SA_HI, REG_VLAN_PCP};

  task automatic wait_core_ready(int limit = 4000);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_reg(REG_STATUS, status);
      if (status[1:0] == 2'b11)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("STATUS 0x%08h: core not ready or air time not valid %0d cycles after reset",
                       status, cycle - start));
        break;
      end
      wait_cfg(8);
    end
  endtask

  //--------------------------------------------------------------------------
  // Pops and frame size changes
  //--------------------------------------------------------------------------

  // No port shows a pop. The project's own runs of the RTL read the pops inside the design
  // (tb/fhs_tb_pops.sv), which sets pops_read and calls take_pop, take_drop_report,
  // take_update_room and take_apply. Sign-off's runs, also on netlists, see the ports alone.
  bit pops_read = 1'b0;

  function automatic void take_pop(logic [7:0] l, logic drop);
    fhs_stream_frames record;
    record = model.pop(l, drop, cycle, held_before);
    if (record == null)
      return;
    if (drop) begin
      walks.push_back('{cycle, record.descs.size(), record.stream.carrier, record.stream.list % 4,
                        record.frames.size(), 1'b0});
      if (cycle - drop_pop_last < drop_gap_least)
        drop_gap_least = cycle - drop_pop_last;
      drop_pop_last = cycle;
    end
    if (cfg_rst_n !== 1'b1 && cfg_reset_seen && cycle > cfg_reset_from)
      fail($sformatf("list carrier %0d slot %0d deadline %0d popped%s in cycle %0d, during the cfg reset that took effect in cycle %0d",
                     record.stream.carrier, record.stream.list % 4, record.stream.deadline, drop ? " as a drop" : "",
                     cycle, cfg_reset_from - 1));
    if (!change_open)
      return;
    if (cycle <= change_first) begin
      change_lists.push_back(record);
      change_left = -1;
      if (cycle == change_first && !change_by_reset)
        pops_after_response++;
    end else begin
      change_resume(record);
    end
  endfunction

  // Walks of dropped lists. The walker must offer a dropped list's frame count to the counters
  // within n + 8 cycles of the pop for a list of n descriptors. tb/fhs_tb_pops.sv calls
  // take_drop_report in every cycle in which the offer is up.
  localparam int WALK_SLACK = 8;

  typedef struct {
    longint pop_cycle;
    int     descriptors;
    int     carrier;
    int     slot;
    int     frames;
    bit     late;
  } walk_t;

  walk_t  walks[$];
  bit     report_open = 1'b0;
  longint report_offered = 0;
  longint walks_judged = 0;
  longint walks_cut = 0;
  longint walk_margin_least = 1 << 30;
  int     walk_longest = 0;
  longint report_wait_worst = 0;
  longint last_walk_pop = -1;
  longint last_walk_report = -1;

  // Cycles in which the counter update queue was too full for a pop, and the least gap between
  // two pops of dropped lists since a test last set it
  longint update_queue_full = 0;
  longint drop_pop_last = -1000;
  longint drop_gap_least = 1000;

  function automatic void take_drop_report(bit taken, int carrier, int drops);
    walk_t  walk;
    longint delay;
    if (!report_open) begin
      report_offered = cycle;
      if (walks.size() == 0) begin
        fail($sformatf("drop report of %0d frames for carrier %0d in cycle %0d, with no dropped list popped before it",
                       drops, carrier, cycle));
      end else begin
        walk = walks.pop_front();
        delay = cycle - walk.pop_cycle;
        walks_judged++;
        last_walk_pop = walk.pop_cycle;
        last_walk_report = cycle;
        if (walk.descriptors + WALK_SLACK - delay < walk_margin_least)
          walk_margin_least = walk.descriptors + WALK_SLACK - delay;
        if (walk.descriptors > walk_longest)
          walk_longest = walk.descriptors;
        if (carrier != walk.carrier || drops != walk.frames)
          fail($sformatf("drop report for carrier %0d of %0d frames, expected carrier %0d and %0d frames for the dropped list of slot %0d with %0d descriptors popped in cycle %0d",
                         carrier, drops, walk.carrier, walk.frames, walk.slot, walk.descriptors, walk.pop_cycle));
        if (delay > walk.descriptors + WALK_SLACK && !walk.late)
          fail($sformatf("dropped list carrier %0d slot %0d of %0d descriptors popped in cycle %0d: drop report %0d cycles after the pop, over n + %0d = %0d",
                         walk.carrier, walk.slot, walk.descriptors, walk.pop_cycle, delay, WALK_SLACK,
                         walk.descriptors + WALK_SLACK));
      end
    end
    report_open = !taken;
    if (taken && cycle - report_offered > report_wait_worst)
      report_wait_worst = cycle - report_offered;
  endfunction

  function automatic void take_update_room(bit room);
    if (!room)
      update_queue_full++;
  endfunction

  always @(posedge core_clk) begin : drop_walks
    if (core_rst_n !== 1'b1) begin
      walks_cut += walks.size();
      walks.delete();
      report_open = 1'b0;
    end else begin
      foreach (walks[i])
        if (!walks[i].late && cycle - walks[i].pop_cycle > walks[i].descriptors + WALK_SLACK) begin
          walks[i].late = 1'b1;
          fail($sformatf("dropped list carrier %0d slot %0d of %0d descriptors popped in cycle %0d: no drop report by cycle %0d, n + %0d = %0d cycles after the pop",
                         walks[i].carrier, walks[i].slot, walks[i].descriptors, walks[i].pop_cycle, cycle,
                         WALK_SLACK, walks[i].descriptors + WALK_SLACK));
        end
    end
  end

  // Frame size applies seen inside the design, at every cfg edge by take_apply: writes answered
  // at the edge of an apply or while PRB_PER_FRAME is recomputed after one, and the writes
  // answered up to 4 cfg cycles before an apply and 24 after it, by their distance from it
  localparam int APPLY_BEFORE = 4;
  localparam int APPLY_AFTER = 24;

  int     writes_at_apply = 0;
  int     writes_in_recompute = 0;
  int     apply_offsets[int];
  longint cfg_edges = 0;
  longint last_apply_edge = -1000;
  longint recent_writes[$];

  function automatic void take_apply(bit written, bit apply, bit recompute);
    cfg_edges++;
    if (written && apply)
      writes_at_apply++;
    if (written && recompute)
      writes_in_recompute++;
    if (apply) begin
      foreach (recent_writes[i])
        apply_offsets[recent_writes[i] - cfg_edges]++;
      last_apply_edge = cfg_edges;
    end
    if (written && cfg_edges - last_apply_edge <= APPLY_AFTER)
      apply_offsets[cfg_edges - last_apply_edge]++;
    while (recent_writes.size() > 0 && recent_writes[0] < cfg_edges - APPLY_BEFORE + 1)
      void'(recent_writes.pop_front());
    if (written && !apply)
      recent_writes.push_back(cfg_edges);
  endfunction

  function automatic string apply_offsets_text();
    string text;
    text = "";
    for (int d = -APPLY_BEFORE; d <= APPLY_AFTER; d++)
      text = {text, $sformatf("%s%0d:%0d", d == -APPLY_BEFORE ? "" : " ", d,
                              apply_offsets.exists(d) ? apply_offsets[d] : 0)};
    return text;
  endfunction

  // Held cycles before this one, as the pop-to-first-beat limit leaves them out
  longint held_before = 0;

  always @(posedge core_clk) begin : held_cycles
    if (core_rst_n === 1'b1 && ((mac_tvalid === 1'b1 && mac_tready !== 1'b1) ||
                                (plreq_valid === 1'b1 && plreq_ready !== 1'b1)))
      held_before <= held_before + 1;
  end

  // From each pop of a list to send to the first beat of its first frame. A list whose every
  // frame is dropped as late has no first beat and is counted apart, as is a list that a core
  // reset ends.
  function automatic void measure_first_beat(fhs_stream_frames record);
    longint held;
    longint counted;
    if (record.measured || !record.pop_seen)
      return;
    record.measured = 1;
    held = frame_held_before - record.held_at_pop;
    counted = frame_first_cycle - record.pop_cycle - held;
    model.first_beat_lists++;
    if (counted > model.first_beat_worst)
      model.first_beat_worst = counted;
    if (counted > POP_TO_BEAT)
      fail($sformatf("pop to first beat: list carrier %0d slot %0d deadline %0d popped in cycle %0d, first beat in cycle %0d, %0d cycles with %0d held cycles left out, over the limit of %0d",
                     record.stream.carrier, record.stream.list % 4, record.stream.deadline, record.pop_cycle,
                     frame_first_cycle, counted, held, POP_TO_BEAT));
  endfunction

  // Frame size changes. A write of MTU, PRB_BYTES, COMP or FRAME_SIZE answered with bvalid first
  // high in cycle c, which rose at the cfg edge that began cycle c - 1, and a cfg reset first seen
  // at the cfg edge of cycle c - 1, apply to lists popped after cycle c. The sizes are merged in
  // the order the block answers the writes.
  bit     bvalid_seen = 1'b0;
  bit     cfg_reset_seen = 1'b0;
  bit     cfg_reset_low = 1'b1;
  longint cfg_reset_from = 0;

  always @(posedge core_clk) begin : size_responses
    fhs_cfg_t value;
    if (cfg_rst_n !== 1'b1 || axil_bvalid !== 1'b1) begin
      bvalid_seen = 1'b0;
    end else if (!bvalid_seen) begin
      bvalid_seen = 1'b1;
      if (axil_bresp === RESP_OKAY && axil_awaddr inside {REG_MTU, REG_PRB_BYTES, REG_COMP, REG_FRAME_SIZE}) begin
        value = config_written(model.size_written(), axil_awaddr, axil_wdata, axil_wstrb);
        model.size_change(cycle, value);
        size_event(cycle, 1'b0);
      end
    end
  end

  always @(posedge cfg_clk) begin : size_cfg_reset
    if (cfg_rst_n === 1'b1) begin
      cfg_reset_seen = 1'b0;
    end else if (!cfg_reset_seen) begin
      cfg_reset_seen = 1'b1;
      cfg_reset_from = cycle + 1;
      model.pop_hold(cycle + 1);
      model.size_change(cycle + 1, cfg_reset_values());
      size_event(cycle + 1, 1'b1);
    end
  end

  // The release of a cfg reset, at the first core edge that sees it
  always @(posedge core_clk) begin : size_cfg_release
    if (cfg_rst_n !== 1'b1) begin
      cfg_reset_low = 1'b1;
    end else if (cfg_reset_low) begin
      cfg_reset_low = 1'b0;
      model.pop_hold_end(cycle);
      if (change_open && change_by_reset)
        change_release = cycle;
    end
  end

  // A change lasts from the first write or cfg reset that finds pops running to the first
  // pop after it. Pops must resume at most 20 cfg cycles after the lists in flight have left
  // and 32 after the last write, whichever is later. A cfg reset replaces the writes before
  // it, and pops must resume at most 20 cfg cycles after the later of its release and the
  // lists in flight leaving. Where a list in flight ends out of sight (a dropped list, or
  // frames dropped as late) the bound is not judged and the change is counted as unchecked.
  localparam int CHANGE_AFTER_LEFT = 40;
  localparam int CHANGE_AFTER_WRITE = 64;
  localparam int CHANGE_MARGIN = 4;

  bit               check_change_wait = 1'b0;
  bit               change_open = 1'b0;
  longint           change_first = 0;
  longint           change_last = 0;
  longint           change_last_write = -1;
  bit               change_by_reset = 1'b0;
  longint           change_release = -1;
  bit               change_core_reset = 1'b0;
  string            change_unchecked = "";
  fhs_stream_frames change_lists[$];
  longint           change_left = -1;
  longint           change_ready = -1;
  bit               change_late_noted = 1'b0;
  longint           changes_seen = 0;
  longint           changes_checked = 0;
  longint           changes_checked_reset = 0;
  longint           changes_checked_after_response = 0;
  int               changes_unchecked[string];
  longint           change_wait_worst = -1;
  longint           change_wait_checked = -1;
  longint           change_slack_least = 1 << 30;
  longint           bound_slack[string];
  int               bound_count[string];

  // Reads whose address is taken from this cycle on show no change pending, until the response
  // of the next change. -1 until a change has ended.
  longint           status_low_from = -1;

  // Pops in the first core cycle after the response that made a change, and STATUS reads whose
  // address was taken at the edge of that response or at the cfg edge before it
  int               pops_after_response = 0;
  int               status_reads_at_response = 0;
  int               status_reads_before_response = 0;

  function automatic void size_event(longint from_cycle, bit by_reset);
    fhs_stream_frames record;
    if (!change_open) begin
      change_open = 1'b1;
      change_first = from_cycle;
      change_by_reset = 1'b0;
      change_release = -1;
      change_last_write = -1;
      change_core_reset = 1'b0;
      change_unchecked = "";
      change_left = -1;
      change_late_noted = 1'b0;
      change_lists.delete();
      changes_seen++;
      if (!pops_read)
        change_unchecked = "the pops are not seen";
      foreach (model.active[i]) begin
        record = model.active[i];
        if (record.popped && record.pop_cycle <= from_cycle && !long_late(record) &&
            (record.dropped || !record.sent_all() || record.end_cycle >= from_cycle)) begin
          change_lists.push_back(record);
          if (record.pop_cycle == from_cycle && !by_reset)
            pops_after_response++;
        end
      end
    end
    change_last = from_cycle;
    if (by_reset) begin
      change_by_reset = 1'b1;
      change_release = -1;
      change_last_write = -1;
    end else begin
      change_last_write = from_cycle;
    end
    change_ready = -1;
  endfunction

  // Which of the three gives the bound of a change
  function automatic string change_bound_by();
    longint bound;
    bound = change_bound();
    if (change_last_write >= 0 && bound == change_last_write + CHANGE_AFTER_WRITE)
      return "the last write";
    if (change_by_reset && bound == change_release + CHANGE_AFTER_LEFT)
      return "the release of a cfg reset";
    return "the lists in flight leaving";
  endfunction

  // A list past its deadline by CLOSE_MARGIN has had its late frames dropped, unless its frame
  // is the one on the MAC stream, which must then have started before that deadline
  function automatic bit long_late(fhs_stream_frames record);
    return !record.sent_all() && record.stream.epoch == model.epoch &&
           time_diff(air_now() - NOW_TOLERANCE, record.stream.deadline) >= CLOSE_MARGIN &&
           time_diff(air_now() - NOW_TOLERANCE, record.stream.deadline) < TIME_HALF &&
           (!frame_open || time_passed(record.stream.deadline, frame_first_now - NOW_TOLERANCE - 2));
  endfunction

  function automatic longint change_bound();
    longint bound;
    if (change_left < 0 || (change_by_reset && change_release < 0))
      return -1;
    bound = change_left + CHANGE_AFTER_LEFT;
    if (change_by_reset && change_release + CHANGE_AFTER_LEFT > bound)
      bound = change_release + CHANGE_AFTER_LEFT;
    if (change_last_write >= 0 && change_last_write + CHANGE_AFTER_WRITE > bound)
      bound = change_last_write + CHANGE_AFTER_WRITE;
    return bound;
  endfunction

  // A list popped to send that was surely in flight in cycle at: its last beat had not left,
  // and it still had frames to send before its deadline. An air reset drops the frames of a
  // list of the old time base.
  function automatic fhs_stream_frames change_in_flight(longint at);
    fhs_stream_frames record;
    foreach (change_lists[i]) begin
      record = change_lists[i];
      if (record.dropped)
        continue;
      if (record.sent_all() ? record.end_cycle >= at
                            : record.stream.epoch == model.epoch && !time_passed(record.stream.deadline, air_now()))
        return record;
    end
    return null;
  endfunction

  function automatic string change_text();
    string text;
    text = $sformatf("the lists in flight left in cycle %0d", change_left);
    if (change_by_reset)
      text = {text, $sformatf(", the cfg reset was released in cycle %0d", change_release)};
    if (change_last_write >= 0)
      text = {text, $sformatf(", the last write was answered in cycle %0d", change_last_write)};
    return text;
  endfunction

  function automatic void change_resume(fhs_stream_frames record);
    fhs_stream_frames waiting;
    longint bound;
    longint answered;
    string  bound_by;
    waiting = change_in_flight(cycle);
    if (waiting != null)
      fail($sformatf("list carrier %0d slot %0d popped in cycle %0d while list carrier %0d slot %0d deadline %0d, popped before the frame size change of cycle %0d, is still in flight",
                     record.stream.carrier, record.stream.list % 4, cycle, waiting.stream.carrier,
                     waiting.stream.list % 4, waiting.stream.deadline, change_first));
    foreach (change_lists[i])
      change_lists[i].leave_by = cycle;
    if (!change_core_reset && cycle - change_first > change_wait_worst)
      change_wait_worst = cycle - change_first;
    bound = change_bound();
    if (change_core_reset)
      changes_unchecked["a core reset ended the lists in flight"]++;
    else if (change_unchecked != "")
      changes_unchecked[change_unchecked]++;
    else if (!check_change_wait)
      changes_unchecked["the test leaves the bound unjudged"]++;
    else if (bound < 0)
      changes_unchecked["the lists in flight had not been seen to leave"]++;
    else if (change_ready < 0 || change_ready + CHANGE_MARGIN > cycle)
      changes_unchecked["no list was waiting for the pop"]++;
    else begin
      changes_checked++;
      if (change_by_reset)
        changes_checked_reset++;
      foreach (change_lists[i])
        if (change_lists[i].pop_cycle == change_first && !change_by_reset) begin
          changes_checked_after_response++;
          break;
        end
      if (bound - cycle < change_slack_least)
        change_slack_least = bound - cycle;
      bound_by = change_bound_by();
      if (!bound_slack.exists(bound_by) || bound - cycle < bound_slack[bound_by])
        bound_slack[bound_by] = bound - cycle;
      bound_count[bound_by]++;
      if (cycle - change_first > change_wait_checked)
        change_wait_checked = cycle - change_first;
    end
    change_open = 1'b0;
    status_low_from = cycle;

    // A write answered in the cycle of this pop is still pending, and makes a change of its own
    answered = change_last_write;
    if (answered >= cycle)
      size_event(answered, 1'b0);
  endfunction

  // The list at the head of the sorter, if it can surely be popped: its writes are done, and
  // its deadline has passed or its window is open with a frame size that lets it be sent
  function automatic fhs_stream_frames head_ready();
    fhs_stream_frames head;
    fhs_stream_frames record;
    int               now;
    head = null;
    foreach (model.active[i]) begin
      record = model.active[i];
      if (!record.popped && record.stream.epoch == model.epoch &&
          (head == null || time_before(record.stream.deadline, head.stream.deadline)))
        head = record;
    end
    if (head == null || head.last_accept_cycle > cycle - INTAKE_LATENCY - CHANGE_MARGIN)
      return null;
    now = air_now();
    if (time_passed(head.stream.deadline, now - NOW_TOLERANCE))
      return head;
    if (time_passed(head.stream.deadline, now))
      return null;
    if (time_diff(head.stream.deadline, now) + NOW_TOLERANCE <= model.cfg.window &&
        prb_per_frame(model.size_written()) != 0)
      return head;
    return null;
  endfunction

  always @(posedge core_clk) begin : size_change_watch
    fhs_stream_frames record;
    longint           left;
    bit               seen;
    longint           bound;
    if (change_open && !change_core_reset && judge_core) begin
      // A pop in the cycle of the first response still joins the lists in flight
      if (change_left < 0 && change_unchecked == "" && cycle > change_first) begin
        left = 0;
        seen = 1'b1;
        foreach (change_lists[i]) begin
          record = change_lists[i];
          if (record.dropped) begin
            change_unchecked = "a dropped list was in flight";
          end else if (record.sent_all()) begin
            if (record.end_cycle > left)
              left = record.end_cycle;
          end else if (record.stream.epoch != model.epoch) begin
            change_unchecked = "an air reset dropped a list in flight";
          end else if (time_passed(record.stream.deadline, air_now())) begin
            change_unchecked = "a list in flight reached its deadline";
          end else begin
            seen = 1'b0;
          end
        end
        if (seen && change_unchecked == "")
          change_left = left;
      end
      // From the first cycle that finds a list ready, the pop shows when pops resumed
      bound = change_bound();
      if (bound >= 0 && change_ready < 0 && head_ready() != null)
        change_ready = cycle;
      if (check_change_wait && bound >= 0 && !change_late_noted && cycle >= bound + CHANGE_MARGIN) begin
        record = head_ready();
        if (record != null) begin
          change_late_noted = 1'b1;
          fail($sformatf("frame size change of cycle %0d: no pop by cycle %0d, though %s, and list carrier %0d slot %0d deadline %0d was ready",
                         change_first, cycle, change_text(), record.stream.carrier, record.stream.list % 4,
                         record.stream.deadline));
        end
      end
    end
  end

  // A core reset ends the lists in flight, and the change is taken in the reset
  always @(negedge core_rst_n) begin : size_core_reset
    if (change_open) begin
      change_core_reset = 1'b1;
      change_lists.delete();
    end
  end

  // STATUS as it must read at the address handshake. Bit 2 rises at the edge that asserts the
  // first response of a change, which began cycle change_first - 1. It is high while a list
  // popped before the change is surely in flight, and low before that edge, once pops have
  // resumed or once the bound has passed. PRB_PER_FRAME is that of the frame size in force, or
  // 0 while it is recomputed.
  function automatic void check_status(logic [31:0] status, longint ar_cycle);
    fhs_stream_frames waiting;
    int               written;
    int               in_force;
    longint           bound;
    if (status[31:16] !== 16'h0 || status[7:3] !== 5'h0)
      fail($sformatf("STATUS 0x%08h has bits set outside its fields", status));
    written = prb_per_frame(model.size_written());
    if (change_open && !change_core_reset) begin
      in_force = prb_per_frame(model.size_at(change_first));
      waiting = change_in_flight(ar_cycle);
      bound = change_bound();
      if (!change_by_reset && ar_cycle == change_first - 1 && waiting != null)
        status_reads_at_response++;
      if (!change_by_reset && ar_cycle == change_first - 3 && status_low_from >= 0 && ar_cycle >= status_low_from)
        status_reads_before_response++;
      if (ar_cycle >= change_first - 1 && waiting != null && status[2] !== 1'b1)
        fail($sformatf("STATUS 0x%08h read in cycle %0d: change pending low, while the change of cycle %0d waits for list carrier %0d slot %0d deadline %0d",
                       status, ar_cycle, change_first, waiting.stream.carrier, waiting.stream.list % 4,
                       waiting.stream.deadline));
      if (!change_by_reset && ar_cycle < change_first - 1 && status_low_from >= 0 && ar_cycle >= status_low_from &&
          status[2] !== 1'b0)
        fail($sformatf("STATUS 0x%08h read in cycle %0d: change pending high before the response of cycle %0d that made the change",
                       status, ar_cycle, change_first - 1));
      if (bound >= 0 && ar_cycle >= bound + 2 && status[2] !== 1'b0)
        fail($sformatf("STATUS 0x%08h read in cycle %0d: change pending high, past the bound of cycle %0d (%s)",
                       status, ar_cycle, bound, change_text()));
      if (!model.per_frame_seen(change_first, status[15:8]))
        fail($sformatf("STATUS PRB_PER_FRAME %0d during a frame size change from %0d to %0d", status[15:8], in_force,
                       written));
      if (status[2] === 1'b0 && ar_cycle >= change_last - 1) begin
        if (status[15:8] !== 8'(written))
          fail($sformatf("STATUS PRB_PER_FRAME %0d with no change pending, expected %0d", status[15:8], written));
        change_open = 1'b0;
        status_low_from = ar_cycle;
        if (change_unchecked == "")
          change_unchecked = "pops resumed without a list to pop";
        changes_unchecked[change_unchecked]++;
      end
    end else if (!change_open && status_low_from >= 0 && ar_cycle >= status_low_from) begin
      if (status[2] !== 1'b0)
        fail($sformatf("STATUS 0x%08h read in cycle %0d: change pending high with no frame size write since cycle %0d",
                       status, ar_cycle, status_low_from));
      if (status[15:8] !== 8'(written))
        fail($sformatf("STATUS PRB_PER_FRAME %0d, expected %0d", status[15:8], written));
    end
  endfunction

  task automatic read_status(output logic [31:0] status);
    read_reg(REG_STATUS, status);
    check_status(status, read_ar_cycle);
  endtask

  //--------------------------------------------------------------------------
  // Frame start
  //--------------------------------------------------------------------------

  // Pulse sampled at the second air edge; returns our count for that cycle
  task automatic frame_start_pulse(output int count);
    @(posedge air_clk);
    #(0.05);
    air_frame_start = 1'b1;
    count = air_ticks;
    @(posedge air_clk);
    #(0.05);
    air_frame_start = 1'b0;
  endtask

  // The capture lies up to four ticks below our count, the same amount within one air reset
  function automatic bit capture_matches(int count, int reported);
    int low;
    low = count - 4 < 0 ? 0 : count - 4;
    if (fs_offset >= 0 && count > 8)
      return reported == count - fs_offset;
    return reported >= low && reported <= count;
  endfunction

  task automatic check_frame_start(int count);
    logic [31:0] time_value;
    logic [31:0] count_value;
    wait_cfg(8);
    read_reg(REG_FS_COUNT, count_value);
    read_reg(REG_FS_TIME, time_value);
    fs_count_expected++;
    if (count_value !== fs_count_expected) begin
      fail($sformatf("FS_COUNT %0d, expected %0d", count_value, fs_count_expected));
      fs_count_expected = count_value;
    end else if (!capture_matches(count, time_value)) begin
      fail($sformatf("FS_TIME %0d for a pulse at our air count %0d", time_value, count));
    end
    if (fs_offset < 0 && count > 8)
      fs_offset = count - time_value;
  endtask

  //--------------------------------------------------------------------------
  // Start-up and end of run
  //--------------------------------------------------------------------------

  string start_state = "";

  task automatic power_up();
    if (start_state == "random") begin
      random_start();
      wait_core_ready();
      check_reset_values();
      return;
    end
    fork
      begin
        wait_core(4);
        judge_core = 1'b1;
      end
      begin
        wait_cfg(4);
        judge_cfg = 1'b1;
      end
      begin
        wait_core(rng.range(6, 12));
        #(core_period * rng.range(100, 900) / 1000.0);
        core_rst_n = 1'b1;
          end
      begin
        wait_cfg(rng.range(5, 8));
        #(core_period * rng.range(100, 900) / 1000.0);
        cfg_rst_n = 1'b1;
          end
      begin
        repeat (rng.range(5, 10)) @(posedge air_clk);
        #(air_period * rng.range(100, 900) / 1000.0);
        air_rst_n = 1'b1;
          end
    join
    wait_core_ready();
    check_reset_values();
  endtask

  // From a random start state each reset is held for exactly 4 cycles of its own clock. All
  // three fall at 10 ps, before any clock edge, because the RTL's assertions hold only once
  // a reset has acted. The clocks start at times drawn from the seed, which sets the order
  // in which the resets end.
  task automatic random_start();
    logic [209:0] start_outputs;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    air_rst_n = 1'b1;
    #0.005;

    // Every output comes from a register, so before the first clock edge the outputs show
    // the start state
    start_outputs = {mac_tdata, mac_tkeep, mac_tlast, plreq_addr, plreq_len, axil_rdata};
    if ($isunknown(start_outputs) || start_outputs == '0)
      fail($sformatf("testbench: +start=random, but the outputs read 0x%0h before the first clock edge, not a random state",
                     start_outputs));
    note($sformatf("random start: mac_tdata 0x%032h plreq_addr 0x%05h axil_rdata 0x%08h", mac_tdata, plreq_addr,
                   axil_rdata));
    note($sformatf("random start: first core_clk edge at %0.3f ns, first air_clk edge at %0.3f ns",
                   core_clock_start + core_period / 2.0, air_clock_start + air_phase));
    #0.005;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    air_rst_n = 1'b0;

    fork
      begin
        @(posedge core_clk);
        judge_core = 1'b1;
        repeat (3) @(posedge core_clk);
        #(core_period * rng.range(50, 950) / 1000.0);
        core_rst_n = 1'b1;
        note("random start: core reset released after 4 core_clk edges");
      end
      begin
        @(posedge cfg_clk);
        judge_cfg = 1'b1;
        repeat (3) @(posedge cfg_clk);
        #(core_period * rng.range(50, 1950) / 1000.0);
        cfg_rst_n = 1'b1;
        note("random start: cfg reset released after 4 cfg_clk edges");
      end
      begin
        repeat (4) @(posedge air_clk);
        #(air_period * rng.range(50, 950) / 1000.0);
        air_rst_n = 1'b1;
        note("random start: air reset released after 4 air_clk edges");
      end
    join
  endtask

  task automatic check_reset_values();
    expect_reg(REG_ID, ID_VALUE, "ID");
    check_config_registers();
    expect_reg(REG_FS_TIME, 0, "FS_TIME");
    expect_reg(REG_FS_COUNT, 0, "FS_COUNT");
    check_drop_registers();
  endtask

  // Unique eAxC IDs, random VLAN IDs, random MAC addresses
  task automatic program_headers();
    logic [15:0] eaxc;
    logic [11:0] vlan;
    for (int c = 0; c < CARRIERS; c++) begin
      eaxc = 16'(c * 16'h0457 + seed * 16'h0101);
      vlan = 12'(rng.range(1, 4094));
      write_reg(REG_HDR + 12'(c * 4), {4'h0, eaxc, vlan});
    end
    write_reg(REG_MAC_DA_LO, rng.next());
    write_reg(REG_MAC_DA_HI, rng.next());
    write_reg(REG_MAC_SA_LO, rng.next());
    write_reg(REG_MAC_SA_HI, rng.next());
    write_reg(REG_VLAN_PCP, rng.range(0, 7));
  endtask

  // Every frame sent, or its deadline well past, then the MAC quiet
  task automatic wait_drained();
    int latest;
    wait_desc_sent();
    forever begin
      if (!model.pending(latest))
        break;
      if (time_diff(air_now() - NOW_TOLERANCE, latest) >= CLOSE_MARGIN &&
          time_diff(air_now() - NOW_TOLERANCE, latest) < TIME_HALF)
        break;
      wait_core(16);
    end
    while (cycle - mac_idle_since < 400 || frame_open)
      wait_core(16);
    model.retire(air_now(), cycle);
  endtask

  task automatic final_checks();
    wait_drained();
    check_drop_registers();
    check_counters();
  endtask

  task automatic finish_bench();
    if (finished)
      return;
    if (next_test != "") begin
      note($sformatf("test %s done, test %s follows with seed %0d", test_name, next_test, next_seed));
      rng = new(next_seed);
      test_name = next_test;
      next_test = "";
      next_started = 1'b1;
      return;
    end
    finished = 1'b1;
    model.check_must_send(air_now());
    $display("FIGURE cycles %0d", cycle);
    if (pops_read) begin
      $display("FIGURE pop_first_beat_lists %0d", model.first_beat_lists);
      $display("FIGURE pop_first_beat_worst %0d", model.first_beat_worst);
      note($sformatf("pop to first beat: %0d lists measured, worst %0d cycles (limit %0d); of %0d lists popped to send, %0d had every frame dropped as late and %0d were ended by a core reset; %0d lists popped as drops",
                     model.first_beat_lists, model.first_beat_worst, POP_TO_BEAT, model.pops_sent, model.first_beat_none,
                     model.first_beat_cut, model.pops_dropped));
      if (model.first_beat_lists + model.first_beat_none + model.first_beat_cut != model.pops_sent)
        fail($sformatf("pop to first beat: %0d lists popped to send, but %0d measured, %0d without a first beat and %0d ended by a core reset",
                       model.pops_sent, model.first_beat_lists, model.first_beat_none, model.first_beat_cut));
      if (walks_judged + walks_cut + walks.size() != model.pops_dropped)
        fail($sformatf("dropped list walks: %0d lists popped as drops, but %0d drop reports, %0d walks ended by a core reset and %0d unreported",
                       model.pops_dropped, walks_judged, walks_cut, walks.size()));
      if (walks_judged > 0)
        note($sformatf("dropped list walks: %0d judged, least margin %0d cycles to the bound of n + %0d from pop to drop report, longest list %0d descriptors, report taken at most %0d cycles after its offer, %0d walks ended by a core reset, %0d unreported",
                       walks_judged, walk_margin_least, WALK_SLACK, walk_longest, report_wait_worst, walks_cut,
                       walks.size()));
      else
        note($sformatf("dropped list walks: none judged, %0d walks ended by a core reset, %0d unreported", walks_cut,
                       walks.size()));
    end else begin
      note($sformatf("pops not read: pop to first beat not measured; %0d lists sent from, %0d sent nothing",
                     model.pops_sent, model.lists_unrequested));
    end
    if (changes_checked > 0) begin
      $display("FIGURE size_change_wait_cfg %0d", (change_wait_checked + 1) / 2);
      $display("FIGURE size_change_slack_cfg %0d", change_slack_least / 2);
    end
    if (changes_checked > 0)
      note($sformatf("frame size changes: %0d, %0d judged against the bound on the wait (longest wait %0d cycles, least slack %0d cycles), longest wait from a first write to the next pop %0d cycles; of those judged, %0d made by a cfg reset and %0d with a list popped in the first core cycle after the response",
                     changes_seen, changes_checked, change_wait_checked, change_slack_least, change_wait_worst,
                     changes_checked_reset, changes_checked_after_response));
    else
      note($sformatf("frame size changes: %0d, none judged against the bound on the wait", changes_seen));
    foreach (bound_count[by])
      note($sformatf("frame size changes judged with the bound set by %s: %0d, least slack %0d cycles", by,
                     bound_count[by], bound_slack[by]));
    foreach (changes_unchecked[why])
      note($sformatf("frame size changes not judged against the bound: %0d, %s", changes_unchecked[why], why));
    note($sformatf("test %s: %0d descriptors accepted (new %0d append %0d malformed %0d late %0d far %0d collision %0d), %0d frames sent, %0d frames expected, %0d requests, %0d cut by reset",
                   test_name, desc_accepted, intake_outcomes[INTAKE_NEW], intake_outcomes[INTAKE_APPEND],
                   intake_outcomes[INTAKE_MALFORMED], intake_outcomes[INTAKE_LATE], intake_outcomes[INTAKE_FAR],
                   intake_outcomes[INTAKE_COLLISION], model.frames_sent_total, model.frames_total,
                   model.requests_total, frames_cut));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $error("testbench checks failed");
    end
    $finish;
  endtask

  // A frame whose first beat waits in a MAC stall may belong to a list long past its deadline
  always @(posedge core_clk)
    if (cycle % 2048 == 1000 && !frame_open)
      model.retire(air_now(), cycle);

  initial begin : watchdog
    wait (clocks_running);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
    next_test = "";
    finish_bench();
  end

  //--------------------------------------------------------------------------
  // Traffic
  //--------------------------------------------------------------------------

  // Bytes the pacer grants per air tick at the configured rate
  function automatic real bytes_per_tick();
    return model.cfg.rate / 65536.0 * air_period / core_period;
  endfunction

  function automatic int pick_prbs(int mode);
    int draw;
    draw = rng.range(0, 99);
    case (mode)
      0: begin
        if (draw < 40) return rng.range(1, 8);
        if (draw < 80) return rng.range(9, 30);
        return rng.range(31, 64);
      end
      1: return 1;
      default: begin
        if (draw < 70) return rng.range(1, 16);
        if (draw < 95) return rng.range(17, 60);
        return rng.range(61, 511);
      end
    endcase
  endfunction

  // Symbols at the pacer's rate: symbol n uses slot n mod 4 and a group of carriers that
  // changes every four symbols, so a list is reused only after 4 * groups symbols. Each
  // symbol's deadline lies slack ticks after the time its bytes are due at the rate.
  real traffic_cursor = 0.0;
  int  traffic_symbol = 0;
  bit  traffic_stop = 1'b0;
  int  traffic_run = 0;

  task automatic symbol_traffic(int symbols, int groups, int carriers_per_group, int sections_max,
                                int prb_mode, int slack, int first_carrier = 0);
    int    carriers[$];
    int    prbs[$];
    int    deadline;
    int    slot;
    int    group;
    real   charged;
    int    run;
    run = ++traffic_run;
    for (int n = 0; n < symbols && !traffic_stop && run == traffic_run; n++) begin
      slot = traffic_symbol % 4;
      group = (traffic_symbol / 4) % groups;
      carriers.delete();
      prbs.delete();
      charged = 0.0;
      for (int c = 0; c < carriers_per_group; c++) begin
        int count;
        count = rng.range(1, sections_max);
        for (int s = 0; s < count; s++) begin
          carriers.push_back(first_carrier + group * carriers_per_group + c);
          prbs.push_back(pick_prbs(prb_mode));
          charged += section_bytes(prbs[$]);
        end
      end
      if (time_before(int'(traffic_cursor) & TIME_MASK, air_now()))
        traffic_cursor = air_now();
      traffic_cursor += charged / bytes_per_tick();
      deadline = (int'(traffic_cursor) + slack) & TIME_MASK;
      foreach (carriers[i]) begin
        wait_desc_room(4);
        if (traffic_stop || run != traffic_run)
          break;
        send_desc(make_desc(carriers[i], slot, deadline, prbs[i]));
      end
      traffic_symbol++;
    end
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------

  // Sustained traffic over 64 carriers at the default rate
  task automatic test_workload();
    iq_latency_min = 4;
    iq_latency_max = 4;
    program_headers();
    policy_must_send = 1'b1;
    check_back_to_back = 1'b1;
    start_rate_measure();
    traffic_cursor = air_now();
    symbol_traffic(26, 4, 16, 2, 0, 2500);
    wait_drained();
    measure_rate = 1'b0;
    $display("FIGURE line_gbps %0.3f", line_gbps());
    if (line_gbps() < 99.0 || line_gbps() > 100.5)
      fail($sformatf("line rate %0.3f Gb/s outside 99.0 to 100.5", line_gbps()));
    note($sformatf("frame pairs checked back to back: %0d, lowest credit %0.0f bytes",
                   back_to_back_checked, bucket_floor));
    final_checks();
  endtask

  // Random configuration, traffic and back-pressure. Lists are kept small enough that
  // intake never waits long, so that no descriptor reaches the intake checks near a limit.
  task automatic test_random();
    longint stop_cycle;
    int     future_lists[$];
    int     window;
    int     largest;
    window = rng.range(5000, 8000);
    program_headers();
    write_reg(REG_WINDOW, window);
    write_reg(REG_RATE, rng.range(32'h0C_0000, 32'hFF_FFFF));
    write_reg(REG_DEPTH, rng.range(256, 32'hF_FFFF));
    write_reg(REG_OVERHEAD, rng.range(0, 64));
    write_reg(REG_PRB_BYTES, rng.range(1, 255));
    write_reg(REG_COMP, {16'h0, 8'(rng.range(0, 255)), 7'h0, 1'(rng.range(0, 1))});
    write_reg(REG_MTU, rng.range(model.cfg.prb_bytes + 24, 3000));
    check_config_registers();
    iq_latency_min = 1;
    iq_latency_max = 4;
    iq_ready_percent = rng.range(50, 100);
    mac_ready_percent = rng.range(75, 100);
    desc_gap_percent = rng.range(0, 50);
    axil_ready_percent = rng.range(40, 100);
    largest = 6000 / model.cfg.prb_bytes;
    note($sformatf("random: window %0d rate 0x%06h depth %0d overhead %0d MTU %0d PRB bytes %0d COMP %0d, %0d PRBs a frame, MAC ready %0d%%, request ready %0d%%",
                   model.cfg.window, model.cfg.rate, model.cfg.depth, model.cfg.overhead, model.cfg.mtu,
                   model.cfg.prb_bytes, model.cfg.comp_en, prb_per_frame(model.cfg), mac_ready_percent,
                   iq_ready_percent));

    stop_cycle = cycle + 40000;
    while (cycle < stop_cycle) begin
      int draw;
      int now;
      int l;
      int deadline;
      int prbs;
      wait_desc_room(2);
      prbs = pick_prbs(2);
      if (prbs > largest)
        prbs = largest < 1 ? 1 : largest;
      wait_payload_room(prbs * model.cfg.prb_bytes);
      now = air_now();
      draw = rng.range(0, 99);
      l = rng.range(0, LISTS - 1);
      if (draw < 3) begin
        send_desc(make_desc(l / 4, l % 4, now + rng.range(-100000, 100000), 0));
      end else if (draw < 6) begin
        send_desc(make_desc(l / 4, l % 4, now - NOW_TOLERANCE - rng.range(50, FAR_LIMIT), prbs));
      end else if (draw < 9) begin
        send_desc(make_desc(l / 4, l % 4, now + FAR_LIMIT + rng.range(5000, FAR_LIMIT - 5000), prbs));
      end else if (draw < 12) begin
        // A different tag on a list whose window is still far off
        foreach (future_lists[i]) begin
          l = future_lists[i];
          deadline = model.list_deadline(l);
          if (deadline >= 0 && queued[l] == 0 && model.list_state(l, now) == LIST_OPEN &&
              time_diff(deadline, now) > window + 2500 && time_diff(deadline, now) < TIME_HALF) begin
            send_desc(make_desc(l / 4, l % 4, deadline + rng.range(1, 200), prbs));
            break;
          end
        end
      end else if (queued[l] == 0) begin
        case (model.list_state(l, now))
          LIST_CLOSED: begin
            if (rng.chance(12)) begin
              deadline = now + window + rng.range(2700, 4000);
              future_lists.push_back(l);
              if (future_lists.size() > 16)
                void'(future_lists.pop_front());
            end else begin
              deadline = now + rng.range(4000, window);
            end
            send_desc(make_desc(l / 4, l % 4, deadline, prbs));
          end
          default: begin
            deadline = model.list_deadline(l);
            if (model.open_list[l].stream.epoch == model.epoch && model.open_list[l].descs.size() < 12 &&
                time_diff(deadline, now) > 3500 && time_diff(deadline, now) < TIME_HALF)
              send_desc(make_desc(l / 4, l % 4, deadline, prbs));
          end
        endcase
      end
      if (rng.chance(2))
        fork
          begin
            int count;
            frame_start_pulse(count);
          end
        join_none
    end
    mac_ready_percent = 100;
    iq_ready_percent = 100;
    final_checks();
    note($sformatf("random: %0d requested frames dropped, most outstanding requests %0d",
                   model.requested_not_sent, u_iq.outstanding_max));
  endtask

  // Core reset in mid-frame, a descriptor waiting as it ends, then every list that was open
  task automatic test_core_reset();
    int       open_lists[$];
    logic [31:0] data;
    longint   release_cycle;
    program_headers();
    traffic_cursor = air_now();
    fork
      symbol_traffic(1000, 4, 12, 2, 0, 2500);
    join_none
    wait_core(4000);
    while (frame_beats == 0)
      @(posedge core_clk);
    traffic_stop = 1'b1;
    foreach (model.open_list[l])
      if (model.open_list[l] != null)
        open_lists.push_back(l);
    flush_desc_fifo();
    send_desc(make_desc(50, 3, air_now() + 3000, 20));
    if (!desc_pending)
      fail("testbench: no descriptor waiting at the core reset");
    note($sformatf("core reset with %0d lists open and a frame in progress", open_lists.size()));
    core_reset_pulse(rng.range(4, 8));
    release_cycle = cycle;
    expect_mid_traffic("core", "core reset test");
    policy_must_send = 1'b1;

    // Counter and header-table access while the counter memory is cleared
    read_reg(REG_CNT + 12'h10, data, RESP_SLVERR);
    read_reg(REG_HDR + 12'h10, data, RESP_SLVERR);
    write_reg(REG_HDR + 12'h10, {4'h0, ~model.header[4]}, 4'hF, RESP_SLVERR);
    read_reg(REG_STATUS, data);
    if (data[1] !== 1'b0)
      fail("STATUS core ready set while the counters are still cleared");
    wait_core_ready();
    expect_reg(REG_HDR + 12'h10, {4'h0, model.header[4]}, "header entry after a write refused in the clearing");
    if (last_accept_cycle < release_cycle + 2)
      fail($sformatf("descriptor accepted %0d cycles after the core reset", last_accept_cycle - release_cycle));

    // Descriptors for every list that was open, with new tags
    foreach (open_lists[i]) begin
      int deadline;
      wait_desc_room(4);
      deadline = air_now() + 3000 + i;
      // The descriptor held across the reset may have opened one of them again
      if (model.open_list[open_lists[i]] != null)
        deadline = model.list_deadline(open_lists[i]);
      send_desc(make_desc(open_lists[i] / 4, open_lists[i] % 4, deadline, rng.range(1, 40)));
    end
    check_drop_registers();
    final_checks();
  endtask

  // cfg reset during a counter read, then a read in the first cycle after it ends
  task automatic test_cfg_reset();
    logic [31:0] data;
    logic [1:0]  resp;
    int          count;
    program_headers();

    // Intake drop counts and a frame-start capture from before the reset
    for (int i = 0; i < 3; i++)
      send_desc(make_desc(60, i, air_now() + 2000, 0));
    for (int i = 0; i < 2; i++)
      send_desc(make_desc(61, i, air_now() + FAR_LIMIT + 20000, 4));
    wait_desc_sent();
    check_drop_registers();
    frame_start_pulse(count);
    check_frame_start(count);

    traffic_cursor = air_now();
    fork
      symbol_traffic(24, 4, 12, 2, 0, 2500);
    join_none
    wait_core(4000);
    fork
      begin
        axil_read(REG_CNT + 12'h20, data, resp);
        if (resp !== RESP_NONE && resp !== RESP_OKAY)
          fail($sformatf("counter read cut by a cfg reset: response %0d", resp));
      end
      begin
        wait_cfg(rng.range(1, 3));
        cfg_reset_pulse(rng.range(4, 8));
      end
    join
    expect_mid_traffic("cfg", "cfg reset test");

    // Read offered from the first cfg cycle after the release, outside the read process
    axil_araddr = REG_ID;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    forever begin
      @(posedge cfg_clk);
      if (axil_arvalid && axil_arready === 1'b1) begin
        #(DRIVE_DELAY);
        axil_arvalid = 1'b0;
      end else if (axil_rvalid === 1'b1) begin
        if (axil_rdata !== ID_VALUE || axil_rresp !== RESP_OKAY)
          fail($sformatf("read of ID after the cfg reset: 0x%08h response %0d", axil_rdata, axil_rresp));
        #(DRIVE_DELAY);
        axil_rready = 1'b0;
        break;
      end
    end

    check_config_registers();
    expect_reg(REG_FS_COUNT, 0, "FS_COUNT after cfg reset");
    expect_reg(REG_FS_TIME, 0, "FS_TIME after cfg reset");
    final_checks();
  endtask

  // Air reset in mid-traffic, frame starts during and just after it
  task automatic test_air_reset();
    int count;
    logic [31:0] data;
    program_headers();
    traffic_cursor = air_now();
    frame_start_pulse(count);
    check_frame_start(count);
    fork
      symbol_traffic(1000, 4, 12, 2, 0, 2500);
    join_none
    wait_core(3000);
    frame_start_pulse(count);
    check_frame_start(count);
    wait_core(1000);
    traffic_stop = 1'b1;
    wait_desc_sent();
    note("air reset");
    fork
      begin
        // The air domain leaves reset at the third air edge after the release, and a
        // pulse sampled at that edge is reported
        air_reset_pulse(rng.range(16, 24));
        expect_mid_traffic("air", "air reset test");
        repeat (2) @(posedge air_clk);
        #(0.05);
        air_frame_start = 1'b1;
        count = air_ticks;
        @(posedge air_clk);
        #(0.05);
        air_frame_start = 1'b0;
      end
      begin
        // Offered once the core has seen the air time invalid, for a list never used, in
        // the new time base
        @(negedge air_rst_n);
        wait_core(20);
        policy_must_send = 1'b1;
        send_desc(make_desc(63, 3, 3000, 12));
        policy_must_send = 1'b0;
        read_reg(REG_STATUS, data);
        if (air_rst_n === 1'b0 && data[0] !== 1'b0)
          fail("STATUS air time valid during an air reset");
      end
      begin
        // Lost while the reset is asserted
        int lost_count;
        @(negedge air_rst_n);
        frame_start_pulse(lost_count);
      end
    join
    check_frame_start(count);

    wait_core(3000);
    model.forget_old_lists();
    traffic_stop = 1'b0;
    traffic_cursor = air_now();
    policy_must_send = 1'b1;
    symbol_traffic(12, 3, 16, 2, 0, 2500);
    frame_start_pulse(count);
    check_frame_start(count);

    // A pulse sampled at the second air edge after the release comes before the air domain
    // leaves the reset, so it is never reported
    wait_drained();
    @(posedge air_clk);
    air_reset_pulse(rng.range(4, 8));
    @(posedge air_clk);
    #(0.05);
    air_frame_start = 1'b1;
    @(posedge air_clk);
    #(0.05);
    air_frame_start = 1'b0;
    wait_cfg(20);
    expect_reg(REG_FS_COUNT, fs_count_expected, "FS_COUNT after a pulse at the second air edge after a reset");
    wait_core(3000);
    model.forget_old_lists();
    final_checks();
  endtask

  string reset_names[3] = '{"core", "cfg", "air"};

  // A reset that must meet a frame waits for one on the MAC stream with a few beats to go, so
  // that its place in the traffic does not hang on the timing of what came before
  task automatic wait_frame_on_mac();
    longint waited;
    waited = cycle;
    while (!(frame_beats > 1 && mac_frame_beats - mac_next_beat >= 4) && cycle - waited < 5000)
      @(posedge core_clk);
  endtask

  // Minimum-length resets, alone and together, and in each cycle of a crossing transfer
  task automatic test_reset_sweep();
    int          count;
    logic [31:0] before_count;
    logic [31:0] before_time;
    logic [31:0] count_value;
    logic [31:0] time_value;
    logic [31:0] data;
    logic [1:0]  resp;
    logic [27:0] old_entry;
    logic [27:0] new_entry;
    int          carrier;
    int          outcomes[string];
    program_headers();

    // All three together from mid-traffic, three times
    for (int round = 0; round < 3; round++) begin
      traffic_cursor = air_now();
      policy_must_send = 1'b0;
      traffic_stop = 1'b0;
      fork
        symbol_traffic(3, 4, 8, 1, 0, 2000);
      join_none
      wait_core(rng.range(300, 900));
      wait_frame_on_mac();
      traffic_stop = 1'b1;
      flush_desc_fifo();
      reset_met_frame.delete();
      fork
        core_reset_pulse(4);
        cfg_reset_pulse(4);
        air_reset_pulse(4);
      join
      if (!(reset_met_frame["core"] || reset_met_frame["cfg"] || reset_met_frame["air"]))
        fail($sformatf("testbench: reset sweep round %0d, the three resets met no frame on the MAC stream", round));
      wait_core_ready();
      model.forget_old_lists();
      fs_count_expected = 0;
      check_config_registers();
      check_drop_registers();
      expect_reg(REG_FS_COUNT, 0, "FS_COUNT after all resets");
      restore_config();
      traffic_stop = 1'b0;
      traffic_cursor = air_now();
      policy_must_send = 1'b1;
      symbol_traffic(2, 4, 8, 1, 0, 2000);
      wait_drained();
      check_counters_of(0, 8);
    end

    // Air reset in each cycle of a frame-start capture crossing
    for (int offset = 0; offset < 10; offset++) begin
      read_reg(REG_FS_COUNT, before_count);
      read_reg(REG_FS_TIME, before_time);
      repeat (12) @(posedge air_clk);
      fork
        frame_start_pulse(count);
        begin
          @(posedge air_clk);
          repeat (offset) @(posedge air_clk);
          air_reset_pulse(4);
        end
      join
      read_reg(REG_FS_COUNT, count_value);
      read_reg(REG_FS_TIME, time_value);
      outcomes[count_value == before_count ? "capture lost" : "capture reported"]++;
      if (count_value == before_count) begin
        if (time_value !== before_time)
          fail($sformatf("air reset %0d cycles into a capture: FS_TIME changed without FS_COUNT", offset));
      end else if (count_value == before_count + 1) begin
        if (!(time_value >= count - 4 && time_value <= count))
          fail($sformatf("air reset %0d cycles into a capture: FS_TIME %0d for a pulse at our count %0d",
                         offset, time_value, count));
      end else begin
        fail($sformatf("air reset %0d cycles into a capture: FS_COUNT went from %0d to %0d",
                       offset, before_count, count_value));
      end
      wait_cfg(20);
      expect_reg(REG_FS_COUNT, count_value, "FS_COUNT some time after an air reset");
      fs_count_expected = count_value;
    end
    wait_core(2000);
    model.forget_old_lists();

    // A few lists so that the counters hold values
    carrier = 5;
    traffic_cursor = air_now();
    policy_must_send = 1'b1;
    for (int i = 0; i < 3; i++)
      send_desc(make_desc(carrier, i, air_now() + 1500, rng.range(10, 40)));
    wait_drained();

    // cfg reset in each cycle of a counter read and a header-table write
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          axil_read(REG_CNT + 12'(carrier * 16), data, resp);
          outcomes[resp === RESP_OKAY ? "cfg reset, read answered" : "cfg reset, read cut"]++;
          if (resp === RESP_OKAY && data !== 32'(model.packets_sent[carrier]))
            fail($sformatf("counter read cut by a cfg reset at %0d returned %0d, expected %0d",
                           offset, data, model.packets_sent[carrier]));
          else if (resp !== RESP_OKAY && resp !== RESP_NONE)
            fail($sformatf("counter read cut by a cfg reset at %0d: response %0d", offset, resp));
        end
        begin
          @(posedge cfg_clk);
          repeat (offset) @(posedge cfg_clk);
          cfg_reset_pulse(4);
        end
      join
      wait_cfg(4);
      check_carrier(carrier);

      old_entry = model.header[carrier];
      new_entry = {16'(old_entry[27:12] ^ 16'h8000), 12'(old_entry[11:0] ^ 12'h5A5)};
      fork
        begin
          axil_write(REG_HDR + 12'(carrier * 4), {4'h0, new_entry}, 4'hF, resp);
          if (resp !== RESP_OKAY && resp !== RESP_NONE)
            fail($sformatf("header write cut by a cfg reset at %0d: response %0d", offset, resp));
        end
        begin
          @(posedge cfg_clk);
          repeat (offset) @(posedge cfg_clk);
          cfg_reset_pulse(4);
        end
      join
      wait_cfg(4);
      read_reg(REG_HDR + 12'(carrier * 4), data);
      if (data[27:0] !== old_entry && data[27:0] !== new_entry)
        fail($sformatf("header entry after a cfg reset at %0d: 0x%07h, neither old 0x%07h nor new 0x%07h",
                       offset, data[27:0], old_entry, new_entry));
      write_reg(REG_HDR + 12'(carrier * 4), {4'h0, old_entry});
    end
    restore_config();

    // Core reset in each cycle of a counter read and a header-table write
    for (int offset = 0; offset < 12; offset++) begin
      longint packets_before;
      policy_must_send = 1'b1;
      send_desc(make_desc(carrier, offset % 4, air_now() + 1200, rng.range(5, 30)));
      wait_drained();
      packets_before = model.packets_sent[carrier];
      fork
        begin
          axil_read(REG_CNT + 12'(carrier * 16), data, resp);
          outcomes[resp === RESP_OKAY ? "core reset, read answered" : "core reset, read SLVERR"]++;
          if (resp === RESP_OKAY && data !== 32'(packets_before))
            fail($sformatf("counter read cut by a core reset at %0d returned %0d, expected %0d",
                           offset, data, packets_before));
          else if (resp !== RESP_OKAY && resp !== RESP_SLVERR)
            fail($sformatf("counter read cut by a core reset at %0d: response %0d", offset, resp));
        end
        begin
          @(posedge cfg_clk);
          repeat (offset) @(posedge cfg_clk);
          core_reset_pulse(4);
        end
      join
      wait_core_ready();
      check_carrier(carrier);

      old_entry = model.header[carrier];
      new_entry = {16'(old_entry[27:12] ^ 16'h4000), 12'(old_entry[11:0] ^ 12'h0F0)};
      fork
        begin
          axil_write(REG_HDR + 12'(carrier * 4), {4'h0, new_entry}, 4'hF, resp);
          if (resp !== RESP_OKAY && resp !== RESP_SLVERR)
            fail($sformatf("header write cut by a core reset at %0d: response %0d", offset, resp));
          if (resp === RESP_OKAY)
            model.header[carrier] = new_entry;
        end
        begin
          @(posedge cfg_clk);
          repeat (offset) @(posedge cfg_clk);
          core_reset_pulse(4);
        end
      join
      wait_core_ready();
      read_reg(REG_HDR + 12'(carrier * 4), data);
      if (data[27:0] !== model.header[carrier] && !(model.header[carrier] == old_entry && data[27:0] == new_entry))
        fail($sformatf("header entry after a core reset at %0d: 0x%07h, expected 0x%07h",
                       offset, data[27:0], model.header[carrier]));
      write_reg(REG_HDR + 12'(carrier * 4), {4'h0, old_entry});
    end

    // Each reset alone at its minimum length in mid-traffic
    for (int which = 0; which < 3; which++) begin
      traffic_cursor = air_now();
      policy_must_send = 1'b0;
      traffic_stop = 1'b0;
      fork
        symbol_traffic(4, 4, 8, 1, 0, 2000);
      join_none
      wait_core(rng.range(400, 900));
      wait_frame_on_mac();
      case (which)
        0: core_reset_pulse(4);
        1: cfg_reset_pulse(4);
        default: begin
          traffic_stop = 1'b1;
          air_reset_pulse(4);
        end
      endcase
      expect_mid_traffic(reset_names[which], "reset sweep, each reset alone");
      traffic_stop = 1'b1;
      wait_drained();
      if (which == 0)
        wait_core_ready();
      if (which == 1)
        restore_config();
      if (which == 2) begin
        wait_core(2000);
        model.forget_old_lists();
      end
    end
    foreach (outcomes[what])
      note($sformatf("reset sweep: %s %0d times", what, outcomes[what]));
    final_checks();
  endtask

  // Registers the tests rely on, after a cfg reset
  task automatic restore_config();
    logic [47:0] da;
    logic [47:0] sa;
    int          pcp;
    da = model.cfg_previous.mac_da;
    sa = model.cfg_previous.mac_sa;
    pcp = model.cfg_previous.vlan_pcp;
    write_reg(REG_MAC_DA_LO, da[31:0]);
    write_reg(REG_MAC_DA_HI, {16'h0, da[47:32]});
    write_reg(REG_MAC_SA_LO, sa[31:0]);
    write_reg(REG_MAC_SA_HI, {16'h0, sa[47:32]});
    write_reg(REG_VLAN_PCP, pcp);
  endtask

  task automatic check_counters_of(int first, int count);
    for (int c = first; c < first + count; c++)
      check_carrier(c);
  endtask

  // R1: 64 carriers on one deadline fill the sorter, then the descriptor store, then new
  // lists meet the expiry sweep
  task automatic test_sorter_fill();
    int  deadline;
    longint stalled_since;
    int  slots;
    int  counts[$];
    program_headers();
    write_reg(REG_RATE, 32'hFF_FFFF);
    write_reg(REG_WINDOW, 6000);
    policy_must_send = 1'b1;

    // 64 new lists on one deadline: the sorter takes 32, then intake waits for a pop
    deadline = air_now() + 6000 + 1500;
    for (int round = 0; round < 3; round++)
      for (int c = 0; c < CARRIERS; c++)
        send_desc(make_desc(c, 0, deadline, 1));
    wait_core(600);
    if (lists_opened != SORT_LISTS)
      fail($sformatf("sorter full: %0d lists opened before any pop, expected %0d", lists_opened, SORT_LISTS));
    if (desc_tready !== 1'b0)
      fail("desc_tready high with the sorter full");
    note($sformatf("sorter fill: %0d lists opened, intake waiting", lists_opened));
    wait_desc_sent();
    wait_drained();

    // 16 lists of 70 descriptors: more than the 1,024 slots
    deadline = air_now() + 6000 + 2500;
    for (int i = 0; i < 70; i++)
      for (int l = 0; l < 16; l++)
        send_desc(make_desc(l, 1, deadline, 1));
    stalled_since = cycle;
    while (cycle - stalled_since < 300) begin
      @(posedge core_clk);
      if (desc_tready === 1'b1 || !desc_pending)
        stalled_since = cycle;
    end
    slots = 0;
    foreach (model.open_list[l])
      if (model.open_list[l] != null && model.open_list[l].stream.deadline == deadline)
        slots += model.open_list[l].descs.size() + 1;
    $display("FIGURE store_slots_used %0d", slots);
    note($sformatf("descriptor store: intake waiting with %0d slots in use", slots));
    if (slots > DESC_SLOTS)
      fail($sformatf("%0d descriptor slots in use, more than %0d", slots, DESC_SLOTS));
    if (slots < DESC_SLOTS / 2)
      fail($sformatf("intake stopped with only %0d descriptor slots in use", slots));
    wait_desc_sent();
    wait_drained();

    // Three rounds, because a burst of new lists covers most of the sweep's 48-cycle period
    // but not all of it
    write_reg(REG_WINDOW, 2000);
    for (int round = 0; round < 3; round++)
      sweep_meets_inserts(round);
    final_checks();
  endtask

  // The MAC holds the first frame of list A, so the walker stays inside A and the four
  // lists behind it pass their deadline in the sorter. Meanwhile new lists arrive one a
  // cycle, each due a tick earlier than the one before, so each lands right behind the
  // four. The sweep marks the four as they pass, and none of the new lists may be taken
  // for expired with them.
  task automatic sweep_meets_inserts(int round);
    int start;
    int late_deadline;
    int new_deadline;
    start = air_now();
    mac_hold = 1'b1;
    policy_must_send = 1'b0;
    policy_must_drop = 1'b0;
    for (int i = 0; i < 20; i++)
      send_desc(make_desc(44 + round, 2, start + 2050, 1));
    policy_must_drop = 1'b1;
    late_deadline = start + 2700;
    for (int c = 0; c < 4; c++)
      send_desc(make_desc(48 + 4 * round + c, 2, late_deadline, 1));
    policy_must_drop = 1'b0;
    wait_desc_sent();
    while (!frame_open)
      @(posedge core_clk);

    // The burst starts a few ticks before the core sees the four lists pass
    wait_air_until(late_deadline + 3);
    policy_must_send = 1'b1;
    desc_gap_percent = 0;
    new_deadline = late_deadline + 1800;
    for (int i = 0; i < 44; i++)
      send_desc(make_desc(i, 2 + round % 2, new_deadline - i, 1));
    wait_core(150);
    mac_hold = 1'b0;
    wait_desc_sent();
    policy_must_send = 1'b0;
    wait_drained();
  endtask

  // R2: one-PRB frames back to back at the default rate, then with random payload latency
  task automatic test_short_frames();
    int deadline;
    program_headers();
    policy_must_send = 1'b1;
    check_back_to_back = 1'b1;
    mac_ready_percent = 100;
    iq_ready_percent = 100;

    // A small depth lets the credit run dry after the first list
    write_reg(REG_DEPTH, 512);
    for (int phase = 0; phase < 3; phase++) begin
      case (phase)
        0: begin
          iq_latency_min = 4;
          iq_latency_max = 4;
        end
        1: begin
          iq_latency_min = 1;
          iq_latency_max = 4;
          write_reg(REG_PRB_BYTES, 12);
          write_reg(REG_COMP, 32'h0000_5A01);
        end
        default: begin
          iq_latency_min = 1;
          iq_latency_max = 4;
          write_reg(REG_PRB_BYTES, 48);
          write_reg(REG_COMP, 32'h0);
          write_reg(REG_RATE, 32'hFF_FFFF);
        end
      endcase
      start_rate_measure();
      deadline = air_now() + 4000;
      for (int l = 0; l < 12; l++) begin
        for (int i = 0; i < 30; i++) begin
          wait_desc_room(8);
          send_desc(make_desc(l * 5, phase, deadline + l, 1));
        end
      end
      wait_drained();
      measure_rate = 1'b0;
      if (phase < 2) begin
        $display("FIGURE short_frame_gbps_%0d %0.3f", phase, line_gbps());
        if (line_gbps() < 99.0 || line_gbps() > 100.5)
          fail($sformatf("one-PRB frames, phase %0d: line rate %0.3f Gb/s outside 99.0 to 100.5",
                         phase, line_gbps()));
      end
    end
    note($sformatf("frame pairs checked back to back: %0d", back_to_back_checked));
    final_checks();
  endtask

  // R3: one descriptor a cycle across pops
  task automatic test_intake_burst();
    int     start;
    int     base;
    int     burst_deadline;
    longint window_cycle[20];
    longint burst_start;
    longint burst_end;
    longint lost_before;
    longint lost;
    int     pops;
    int     latency_max;
    int     list;
    program_headers();
    write_reg(REG_WINDOW, 3000);
    write_reg(REG_RATE, 32'hFF_FFFF);
    policy_must_send = 1'b1;
    mac_ready_percent = 100;

    // Twenty lists whose windows open one after another during the burst
    start = air_now();
    base = start + 3000 + 100;
    for (int i = 0; i < 20; i++)
      for (int k = 0; k < 2; k++)
        send_desc(make_desc(i, 0, base + 12 * i, 1));
    wait_desc_sent();

    // 600 descriptors for four lists whose windows open after the burst, one a cycle
    burst_deadline = base + 600;
    desc_gap_percent = 0;
    for (int i = 0; i < 600; i++)
      send_desc(make_desc(32 + i % 4, 1, burst_deadline, 1));
    burst_start = cycle;
    lost_before = desc_lost_cycles;
    foreach (window_cycle[i])
      window_cycle[i] = -1;
    while (desc_fifo.size() > 0 || desc_pending) begin
      @(posedge core_clk);
      foreach (window_cycle[i])
        if (window_cycle[i] < 0 && !time_before(air_now(), base + 12 * i - 3000))
          window_cycle[i] = cycle;
    end
    burst_end = cycle;
    lost = desc_lost_cycles - lost_before;
    if (time_before(burst_deadline - 3000, air_now()))
      fail("testbench: the burst lasted past the window of its own lists");

    // Lists released during the burst, and their delay after the window opened
    wait_air_until(base + 12 * 19 - 3000 + 60);
    wait_core(100);
    pops = 0;
    latency_max = 0;
    for (int i = 0; i < 20; i++) begin
      list = i * 4;
      if (model.open_list[list] == null || !model.open_list[list].started) begin
        fail($sformatf("list of carrier %0d not sent 60 ticks after its window opened", i));
        continue;
      end
      if (model.open_list[list].first_cycle >= burst_start && model.open_list[list].first_cycle <= burst_end + 8)
        pops++;
      if (window_cycle[i] >= 0 && model.open_list[list].first_cycle - window_cycle[i] > latency_max)
        latency_max = model.open_list[list].first_cycle - window_cycle[i];
    end
    $display("FIGURE intake_rate %0.4f", 600.0 / (burst_end - burst_start));
    $display("FIGURE release_latency_cycles %0d", latency_max);
    note($sformatf("burst of 600 in %0d cycles, %0d lost, %0d lists released during it, release latency at most %0d cycles",
                   burst_end - burst_start, lost, pops, latency_max));
    if (pops < 10)
      fail($sformatf("testbench: only %0d lists released during the burst", pops));
    if (lost > pops + 2)
      fail($sformatf("burst lost %0d cycles of intake over %0d pops", lost, pops));
    if (latency_max > 80)
      fail($sformatf("a list was released %0d cycles after its window opened during the burst", latency_max));
    final_checks();
  endtask

  // R6 and R7: MAC stalled, then a rate of 0, past every deadline
  task automatic test_drop_storm();
    program_headers();
    write_reg(REG_WINDOW, 400);

    // One frame takes the output register, then the MAC stalls
    mac_hold = 1'b1;
    policy_must_send = 1'b1;
    send_desc(make_desc(63, 3, air_now() + 300, 1));
    wait_desc_sent();
    policy_must_send = 1'b0;
    policy_must_drop = 1'b1;
    storm_lists(air_now() + 600);
    wait_air_until(model.open_list[63 * 4 + 3].stream.deadline + 3000);
    wait_core(2000);
    note("MAC stall released");
    mac_hold = 1'b0;
    policy_must_drop = 1'b0;
    wait_drained();
    check_counters();

    // Credit spent, then a rate of 0
    write_reg(REG_DEPTH, 64);
    wait_core(200);
    policy_must_send = 1'b1;
    send_desc(make_desc(62, 2, air_now() + 300, 120));
    while (!(model.open_list[62 * 4 + 2] != null && model.open_list[62 * 4 + 2].started))
      @(posedge core_clk);
    write_reg(REG_RATE, 0);
    policy_must_send = 1'b0;
    wait_drained();
    policy_must_drop = 1'b1;
    storm_lists(air_now() + 600);
    wait_desc_sent();
    wait_drained();
    policy_must_drop = 1'b0;

    // Pacing comes back with the rate
    write_reg(REG_RATE, 32'h0F83E1);
    write_reg(REG_DEPTH, 32'h1000);
    policy_must_send = 1'b1;
    send_desc(make_desc(61, 1, air_now() + 380, 5));
    final_checks();
  endtask

  // Lists on all 64 carriers in two groups of 32 deadlines, with one-frame lists of
  // carriers 3 and 9 on neighbouring deadlines
  task automatic storm_lists(int first_deadline);
    for (int group = 0; group < 2; group++) begin
      for (int c = 0; c < 32; c++) begin
        int carrier;
        int deadline;
        carrier = group * 32 + c;
        deadline = first_deadline + group * 1000 + c;
        if (carrier == 3 || carrier == 9) begin
          send_desc(make_desc(carrier, 0, deadline, 1));
        end else begin
          for (int k = 0; k < rng.range(1, 2); k++)
            send_desc(make_desc(carrier, 0, deadline, rng.range(31, 60)));
        end
      end
    end
  endtask

  // Late frames whose payload was requested, popped lists in a stall, late sections both
  // ways, appends to lists whose tails share a bank while a long list is walked, and a
  // first beat that turns late behind a stalled last beat
  task automatic test_stall_cases();
    int     deadline_z;
    int     deadline_v;
    fhs_stream_frames z;
    program_headers();
    write_reg(REG_WINDOW, 600);
    mac_ready_percent = 100;

    // Z: one section of 100 PRBs, four frames. V: a later list that must be sent.
    // X: a section of four frames whose deadline passes during the stall.
    deadline_z = air_now() + 450;
    deadline_v = deadline_z + 2500;
    policy_must_send = 1'b0;
    send_desc(make_desc(5, 0, deadline_z, 100));
    send_desc(make_desc(7, 0, deadline_z + 100, 100));
    policy_must_send = 1'b1;
    send_desc(make_desc(6, 0, deadline_v, 5));
    send_desc(make_desc(6, 0, deadline_v, 5));
    policy_must_send = 1'b0;
    wait_desc_sent();

    // Stall while Z's first frame is on the stream and its second frame's payload is requested
    z = model.open_list[5 * 4];
    while (!z.popped)
      @(posedge core_clk);
    while (!(frame_open && z.frames[1].requested) && !z.frames[0].sent)
      @(posedge core_clk);
    if (z.frames[0].sent)
      fail("stall cases: frame 1 of the long section was not requested before frame 0 ended");
    mac_hold = 1'b1;
    wait_air_until(deadline_z + 200);
    mac_hold = 1'b0;
    wait_drained();
    if (z.frames[0].sent !== 1'b1 || z.frames[1].sent || z.frames[2].sent || z.frames[3].sent)
      fail("stall cases: of the long section only frame 0 should have been sent");
    if (!z.frames[1].requested || z.frames[1].sent)
      fail("stall cases: the frame whose payload was requested before the stall was not dropped");
    check_counters_of(5, 3);

    // Appends while a list of 200 descriptors is walked, four times so that the tails of
    // the 24 lists rotate over the banks. The long list is popped while the MAC holds the
    // one frame before it, and its deadline passes in the stall. Once the MAC takes the
    // frame, the walker reads the long list one descriptor a cycle, and its frames are
    // dropped as late.
    write_reg(REG_WINDOW, 1000);
    for (int round = 0; round < 4; round++) begin
      int deadline_x;
      int deadline_lists;
      deadline_x = air_now() + 1700;
      deadline_lists = deadline_x + 1400;
      mac_hold = 1'b1;
      policy_must_send = 1'b0;
      send_desc(make_desc(40, round, air_now() + 400, 1));
      policy_must_drop = 1'b1;
      for (int i = 0; i < 200; i++)
        send_desc(make_desc(41, round, deadline_x, 1));
      policy_must_drop = 1'b0;
      policy_must_send = 1'b1;
      for (int c = 0; c < 24; c++)
        for (int k = 0; k <= round; k++)
          send_desc(make_desc(10 + c, round, deadline_lists, 1));
      wait_desc_sent();
      wait_air_until(deadline_x + NOW_TOLERANCE + 4);
      mac_hold = 1'b0;
      wait_core(50);

      // Lists opened one after another take their head slots from the banks in turn, so
      // every fourth list has its tail in the same bank. Appended in that order, six writes
      // in a row go to one bank, and the write queue holds two of them whenever the walker
      // reads that bank.
      desc_gap_percent = 0;
      for (int group = 0; group < 4; group++)
        for (int k = 0; k < 6; k++)
          send_desc(make_desc(10 + group + 4 * k, round, deadline_lists, 1));
      wait_desc_sent();
      policy_must_send = 1'b0;
      wait_drained();
    end

    // The MAC stalls on the last beat of a frame, so the first beat of the next frame waits
    // behind it, and the deadline of both passes in the stall. The waiting frame is late when
    // it reaches the output register and is dropped.
    deadline_z = air_now() + 300;
    send_desc(make_desc(45, 0, deadline_z, 10));
    send_desc(make_desc(45, 0, deadline_z, 1));
    wait_desc_sent();
    z = model.open_list[45 * 4];
    mac_hold_at_last = 1'b1;
    while (!mac_hold)
      @(posedge core_clk);
    wait_air_until(deadline_z + NOW_TOLERANCE + 8);
    mac_hold = 1'b0;
    wait_drained();
    if (!z.frames[0].sent || z.frames[1].sent)
      fail("stall cases: of the two frames behind the last-beat stall only the first should have been sent");
    final_checks();
  endtask

  // S1: the write queue's worst case. The tails of 44 open lists are brought into one bank,
  // then each list takes one append in turn at full rate while a long list is walked one
  // descriptor a cycle, so every write of a round goes to the bank the walker reads every
  // fourth cycle. 44 is the most lists that leave the sorter room for four descriptors in
  // flight.
  localparam int QUEUE_WORST_LISTS = 44;
  localparam int QUEUE_WORST_ROUNDS = 4;
  localparam int QUEUE_WORST_LONG = 300;

  task automatic test_queue_worst();
    int     deadline_x;
    int     deadline_lists;
    longint lost_before;
    longint rounds_start;
    program_headers();
    write_reg(REG_WINDOW, 1000);
    write_reg(REG_RATE, 32'hFF_FFFF);
    mac_ready_percent = 100;

    // Hold frame, then the long list popped behind it
    deadline_x = air_now() + 1700;
    deadline_lists = deadline_x + 1700;
    mac_hold = 1'b1;
    policy_must_send = 1'b0;
    send_desc(make_desc(44, 0, air_now() + 400, 1));
    policy_must_drop = 1'b1;
    for (int i = 0; i < QUEUE_WORST_LONG; i++)
      send_desc(make_desc(45, 0, deadline_x, 1));
    policy_must_drop = 1'b0;

    // New lists take their head banks in turn, so list j opened j-th with 4 - j mod 4
    // descriptors has its tail in the head bank of list 0, whatever that bank is
    policy_must_send = 1'b1;
    for (int j = 0; j < QUEUE_WORST_LISTS; j++)
      for (int k = 0; k < 4 - j % 4; k++)
        send_desc(make_desc(j, 1, deadline_lists + 40 * j, 1));
    wait_desc_sent();
    wait_air_until(deadline_x + NOW_TOLERANCE + 4);

    // One append to each list in turn, one a cycle
    desc_gap_percent = 0;
    for (int round = 0; round < QUEUE_WORST_ROUNDS; round++)
      for (int j = 0; j < QUEUE_WORST_LISTS; j++)
        send_desc(make_desc(j, 1, deadline_lists + 40 * j, 1));
    lost_before = desc_lost_cycles;
    rounds_start = cycle;
    mac_hold = 1'b0;
    wait_desc_sent();

    // In the rounds nothing is popped and the sorter and the banks keep room, so only the write
    // queue's room can hold desc_tready low. With 44 lists the backlog reaches the room kept for
    // the descriptors in flight, and the block must hold intake back at least once.
    if (desc_lost_cycles == lost_before)
      fail("queue worst case: desc_tready never fell for the write queue's room");
    $display("FIGURE queue_worst_cycles %0d", cycle - rounds_start);
    note($sformatf("queue worst case: %0d appends in %0d cycles, %0d lost",
                   QUEUE_WORST_ROUNDS * QUEUE_WORST_LISTS, cycle - rounds_start,
                   desc_lost_cycles - lost_before));
    policy_must_send = 1'b0;
    final_checks();
  endtask

  // A dropped list X and a list Y behind it. With WINDOW at 0, X can only be dropped at its
  // deadline, and Y's window opens just after X's pop, so Y waits for the walk of X alone. For
  // an X of n descriptors, Y's first beat may come n + 32 cycles after the response of that
  // WINDOW write: n + 8 for the walk, a few cycles for Y's pop, 7 to its first beat, and room
  // to spare.
  localparam int DROP_HOLD_SLACK = 32;

  // A list that must be dropped never requests its payload, so each of its descriptors keeps
  // a one-PRB payload range whatever its PRB count. Long lists of large sections then fit the
  // payload address space.
  function automatic desc_t drop_desc(int carrier, int slot, int deadline, int prbs);
    desc_t d;
    d = make_desc(carrier, slot, deadline, 1);
    d.prb_count = prbs;
    return d;
  endfunction

  // Frames of one section under the frame size in force, 1 while PRB_PER_FRAME is 0
  function automatic int section_frames(int prbs);
    int per_frame;
    per_frame = prb_per_frame(model.cfg);
    return per_frame == 0 ? 1 : (prbs + per_frame - 1) / per_frame;
  endfunction

  // PRB counts of long dropped lists, many of them at a multiple of PRB_PER_FRAME or one off it
  function automatic int drop_prbs();
    int per_frame;
    int draw;
    int prbs;
    per_frame = prb_per_frame(model.cfg);
    draw = rng.range(0, 99);
    if (draw < 20)
      prbs = 511;
    else if (draw < 30)
      prbs = 1;
    else if (draw < 60 && per_frame > 1)
      prbs = rng.range(1, 511 / per_frame) * per_frame + rng.range(-1, 1);
    else
      prbs = rng.range(1, 511);
    return prbs < 1 ? 1 : prbs > 511 ? 511 : prbs;
  endfunction

  task automatic write_frame_size(int mtu, int prb_bytes);
    write_reg(REG_FRAME_SIZE, {8'h00, 8'(prb_bytes), 2'b00, 14'(mtu)});
    check_config_registers();
  endtask

  task automatic drop_then_send(int carrier_x, int slot_x, int prbs[$], int carrier_y, int slot_y, int lead);
    logic [31:0]      packets_x;
    logic [31:0]      drops_x;
    logic [31:0]      packets_y;
    logic [31:0]      drops_y;
    logic [31:0]      packets;
    logic [31:0]      drops;
    logic [63:0]      bytes;
    int               deadline_x;
    int               deadline_y;
    int               frames_x;
    int               frames_y;
    int               bound;
    longint           opened;
    longint           delay;
    fhs_stream_frames list_y;

    write_reg(REG_WINDOW, 0);
    read_counters(carrier_x, packets_x, drops_x, bytes);
    read_counters(carrier_y, packets_y, drops_y, bytes);

    // X to drop, Y to send
    deadline_x = (air_now() + lead) & TIME_MASK;
    deadline_y = (deadline_x + 1500) & TIME_MASK;
    frames_x = 0;
    policy_must_drop = 1'b1;
    foreach (prbs[i]) begin
      send_desc(drop_desc(carrier_x, slot_x, deadline_x, prbs[i]));
      frames_x += section_frames(prbs[i]);
    end
    policy_must_drop = 1'b0;
    policy_must_send = 1'b1;
    send_desc(make_desc(carrier_y, slot_y, deadline_y, 2));
    policy_must_send = 1'b0;
    frames_y = section_frames(2);
    wait_desc_sent();
    list_y = model.open_list[carrier_y * 4 + slot_y];
    if (time_passed(deadline_x, air_now() + 50))
      fail($sformatf("testbench: drop walk, the %0d descriptors of carrier %0d were taken less than 50 ticks before their deadline",
                     prbs.size(), carrier_x));

    // Y's window opens once X is surely popped
    wait_air_until(deadline_x + NOW_TOLERANCE + 2);
    write_reg(REG_WINDOW, 32'h8000);
    opened = cycle;
    bound = prbs.size() + DROP_HOLD_SLACK;
    while (!list_y.started && !time_passed(deadline_y, air_now() - NOW_TOLERANCE - 2))
      @(posedge core_clk);
    delay = list_y.first_cycle - opened;
    if (!list_y.started)
      fail($sformatf("drop walk: list carrier %0d slot %0d deadline %0d was not sent by its deadline, behind a dropped list of %0d descriptors (%0d frames) on carrier %0d; its window opened in cycle %0d",
                     carrier_y, slot_y, deadline_y, prbs.size(), frames_x, carrier_x, opened));
    else if (delay > bound)
      fail($sformatf("drop walk: list carrier %0d slot %0d sent its first beat %0d cycles after its window opened, behind a dropped list of %0d descriptors (%0d frames) on carrier %0d, over n + %0d = %0d",
                     carrier_y, slot_y, delay, prbs.size(), frames_x, carrier_x, DROP_HOLD_SLACK, bound));

    // X's frames counted by then
    while (cycle < opened + bound)
      @(posedge core_clk);
    read_reg(REG_CNT + 12'(carrier_x * 16) + 12'd4, drops);
    if (drops - drops_x != frames_x)
      fail($sformatf("drop walk: carrier %0d drops +%0d read %0d cycles after the window opened, expected +%0d for %0d dropped descriptors",
                     carrier_x, drops - drops_x, cycle - opened, frames_x, prbs.size()));

    wait_drained();
    read_counters(carrier_x, packets, drops, bytes);
    if (packets != packets_x || drops - drops_x != frames_x)
      fail($sformatf("drop walk: carrier %0d packets +%0d drops +%0d, expected +0 and +%0d for %0d dropped descriptors",
                     carrier_x, packets - packets_x, drops - drops_x, frames_x, prbs.size()));
    read_counters(carrier_y, packets, drops, bytes);
    if (packets - packets_y != frames_y || drops != drops_y)
      fail($sformatf("drop walk: carrier %0d packets +%0d drops +%0d, expected +%0d and +0 for the list behind the dropped one",
                     carrier_y, packets - packets_y, drops - drops_y, frames_y));
    check_carrier(carrier_x);
    check_carrier(carrier_y);
    note($sformatf("drop walk: %0d descriptors of %0d frames dropped on carrier %0d at PRB_PER_FRAME %0d, the list behind sent %0d cycles after its window opened",
                   prbs.size(), frames_x, carrier_x, prb_per_frame(model.cfg), list_y.started ? delay : -1));
  endtask

  // Long dropped lists at PRB_PER_FRAME 1, 30 and 52, each with a list behind it that must be sent,
  // followed by the checks of drop_walk_queues
  task automatic test_drop_walk();
    int prbs[$];
    start_from_defaults();
    write_reg(REG_RATE, 32'hFF_FFFF);
    write_reg(REG_DEPTH, 32'hF_FFFF);

    // PRB_PER_FRAME 1: eight sections of 511 PRBs, 537 of them, then 200 of random length
    write_frame_size(64, 48);
    for (int i = 0; i < 8; i++)
      prbs.push_back(511);
    drop_then_send(5, 0, prbs, 40, 1, 400);
    prbs.delete();
    for (int i = 0; i < 537; i++)
      prbs.push_back(511);
    drop_then_send(6, 2, prbs, 41, 3, 400 + prbs.size());
    prbs.delete();
    for (int i = 0; i < 200; i++)
      prbs.push_back(drop_prbs());
    drop_then_send(7, 1, prbs, 42, 0, 400 + prbs.size());

    // PRB_PER_FRAME 30: 40 sections of 273 PRBs, then 400 of random length
    write_frame_size(1500, 48);
    prbs.delete();
    for (int i = 0; i < 40; i++)
      prbs.push_back(273);
    drop_then_send(8, 3, prbs, 43, 2, 400);
    prbs.delete();
    for (int i = 0; i < 400; i++)
      prbs.push_back(drop_prbs());
    drop_then_send(9, 0, prbs, 44, 1, 400 + prbs.size());

    // PRB_PER_FRAME 52, with udCompHdr
    write_reg(REG_FRAME_SIZE, {8'h5A, 8'd28, 2'b10, 14'd1500});
    check_config_registers();
    prbs.delete();
    for (int i = 0; i < 300; i++)
      prbs.push_back(drop_prbs());
    drop_then_send(10, 2, prbs, 45, 3, 400 + prbs.size());
    final_checks();

    test_drop_walk_queues();
  endtask

  // S1 again, beside the walk of a dropped list, and the counter update queue under dropped lists
  // that end back to back
  localparam int DROP_QUEUE_LONG = 500;
  localparam int DROP_BURST_LISTS = 40;

  task automatic test_drop_walk_queues();
    int          deadline_x;
    int          deadline_lists;
    int          frames_x;
    int          prbs;
    longint      lost_before;
    longint      rounds_start;
    longint      rounds_end;
    logic [31:0] packets;
    logic [31:0] drops_before;
    logic [31:0] drops;
    logic [63:0] bytes;
    start_from_defaults();
    write_reg(REG_RATE, 32'hFF_FFFF);
    write_reg(REG_WINDOW, 0);
    mac_ready_percent = 100;

    // X is dropped at its deadline. The 44 lists behind it take their head banks in turn, so
    // list j opened j-th with 4 - j mod 4 descriptors has its tail in the head bank of list 0.
    read_counters(45, packets, drops_before, bytes);
    deadline_x = air_now() + 1000;
    deadline_lists = deadline_x + 1700;
    frames_x = 0;
    policy_must_drop = 1'b1;
    for (int i = 0; i < DROP_QUEUE_LONG; i++) begin
      prbs = drop_prbs();
      send_desc(drop_desc(45, 0, deadline_x, prbs));
      frames_x += section_frames(prbs);
    end
    policy_must_drop = 1'b0;
    policy_must_send = 1'b1;
    for (int j = 0; j < QUEUE_WORST_LISTS; j++)
      for (int k = 0; k < 4 - j % 4; k++)
        send_desc(make_desc(j, 1, deadline_lists + 40 * j, 1));
    wait_desc_sent();
    if (time_passed(deadline_x, air_now() + 50))
      fail("testbench: drop walk queues, the dropped list was taken less than 50 ticks before its deadline");

    // One append to each list in turn, one a cycle, while X is walked. The slots of X rotate
    // through the banks, so its walk reads each bank every fourth cycle.
    wait_air_until(deadline_x + NOW_TOLERANCE + 2);
    desc_gap_percent = 0;
    for (int round = 0; round < QUEUE_WORST_ROUNDS; round++)
      for (int j = 0; j < QUEUE_WORST_LISTS; j++)
        send_desc(make_desc(j, 1, deadline_lists + 40 * j, 1));
    lost_before = desc_lost_cycles;
    rounds_start = cycle;
    wait_desc_sent();
    rounds_end = cycle;
    if (desc_lost_cycles == lost_before)
      fail("drop walk queues: desc_tready never fell for the write queue's room while the dropped list was walked");
    wait_core(DROP_QUEUE_LONG + 2 * WALK_SLACK);
    while (pops_read && walks.size() > 0 && cycle < rounds_end + 400000)
      @(posedge core_clk);
    if (pops_read && !(last_walk_pop <= rounds_start && last_walk_report >= rounds_end))
      fail($sformatf("testbench: drop walk queues, the appends in cycles %0d to %0d fell outside the walk of the dropped list, popped in cycle %0d and reported in cycle %0d",
                     rounds_start, rounds_end, last_walk_pop, last_walk_report));
    note($sformatf("drop walk queues: %0d appends in %0d cycles beside the walk of %0d dropped descriptors, %0d lost",
                   QUEUE_WORST_ROUNDS * QUEUE_WORST_LISTS, rounds_end - rounds_start, DROP_QUEUE_LONG,
                   desc_lost_cycles - lost_before));

    // The 44 lists are sent in full
    write_reg(REG_WINDOW, 32'h8000);
    wait_drained();
    policy_must_send = 1'b0;
    read_counters(45, packets, drops, bytes);
    if (drops - drops_before != frames_x)
      fail($sformatf("drop walk queues: carrier 45 drops +%0d, expected +%0d for %0d dropped descriptors",
                     drops - drops_before, frames_x, DROP_QUEUE_LONG));
    check_counters_of(0, 46);

    // Short dropped lists back to back, at PRB_PER_FRAME 30, 1, 0 and 30 again
    for (int round = 0; round < 4; round++) begin
      case (round)
        1: write_frame_size(64, 48);
        2: begin
          write_reg(REG_PRB_BYTES, 0);
          check_config_registers();
        end
        3: write_frame_size(1500, 48);
        default: ;
      endcase
      drop_burst(round);
    end
    final_checks();
  endtask

  // Forty lists of one or two descriptors on one deadline, dropped one after another. Even rounds
  // spread them over 12 carriers, odd rounds put the four slots of a carrier next to each other.
  // Host reads of the drop counters take the counter memory between the updates meanwhile.
  bit drop_reads_on = 1'b0;
  bit drop_reads_done = 1'b1;

  task automatic drop_burst(int round);
    int          carriers[$];
    longint      expected[int];
    logic [31:0] base_drops[int];
    logic [31:0] packets;
    logic [31:0] drops;
    logic [31:0] seen;
    logic [63:0] bytes;
    int          deadline;
    int          carrier;
    int          slot;
    int          count;
    int          prbs;
    longint      full_before;
    write_reg(REG_WINDOW, 0);
    for (int i = 0; i < DROP_BURST_LISTS; i++) begin
      carrier = round % 2 == 0 ? 12 * round + i % 12 : 12 * round + i / 4;
      if (!expected.exists(carrier)) begin
        carriers.push_back(carrier);
        expected[carrier] = 0;
        read_counters(carrier, packets, base_drops[carrier], bytes);
      end
    end

    deadline = air_now() + 300;
    policy_must_drop = 1'b1;
    for (int i = 0; i < DROP_BURST_LISTS; i++) begin
      carrier = round % 2 == 0 ? 12 * round + i % 12 : 12 * round + i / 4;
      slot = round % 2 == 0 ? i / 12 : i % 4;
      count = rng.range(1, 2);
      for (int k = 0; k < count; k++) begin
        prbs = drop_prbs();
        send_desc(drop_desc(carrier, slot, deadline, prbs));
        expected[carrier] += section_frames(prbs);
      end
    end
    policy_must_drop = 1'b0;
    wait_desc_sent();
    if (time_passed(deadline, air_now() + 50))
      fail("testbench: drop burst, the lists were taken less than 50 ticks before their deadline");

    full_before = update_queue_full;
    drop_gap_least = 1000;
    drop_reads_on = 1'b1;
    drop_reads_done = 1'b0;
    fork
      begin
        while (drop_reads_on)
          foreach (carriers[i]) begin
            read_reg(REG_CNT + 12'(carriers[i] * 16) + 12'd4, seen);
            if (seen < base_drops[carriers[i]] || seen - base_drops[carriers[i]] > expected[carriers[i]])
              fail($sformatf("drop burst: carrier %0d drops read +%0d during the updates, expected +0 to +%0d",
                             carriers[i], seen - base_drops[carriers[i]], expected[carriers[i]]));
          end
        drop_reads_done = 1'b1;
      end
    join_none
    wait_air_until(deadline + NOW_TOLERANCE + 2);
    wait_core(20 * DROP_BURST_LISTS);
    drop_reads_on = 1'b0;
    while (!drop_reads_done)
      @(posedge core_clk);
    wait_drained();

    foreach (carriers[i]) begin
      read_counters(carriers[i], packets, drops, bytes);
      if (drops - base_drops[carriers[i]] != expected[carriers[i]])
        fail($sformatf("drop burst, round %0d: carrier %0d drops +%0d, expected +%0d", round, carriers[i],
                       drops - base_drops[carriers[i]], expected[carriers[i]]));
      check_carrier(carriers[i]);
    end
    if (pops_read)
      note($sformatf("drop burst, round %0d at PRB_PER_FRAME %0d: %0d lists on %0d carriers, dropped lists popped at least %0d cycles apart, update queue too full for a pop in %0d cycles",
                     round, prb_per_frame(model.cfg), DROP_BURST_LISTS, carriers.size(), drop_gap_least,
                     update_queue_full - full_before));
  endtask

  // Register access rules, counter reads beside updates, frame starts
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] low_before;
    logic [31:0] high;
    logic [31:0] packets;
    logic [11:0] unmapped[$] = '{12'h00C, 12'h044, 12'h048, 12'h04C, 12'h058, 12'h05C, 12'h070,
                                 12'h100, 12'h3FC, 12'h900, 12'hA00, 12'hFFC};
    logic [11:0] read_only[$] = '{REG_ID, REG_STATUS, REG_AIR_TIME, REG_FS_TIME, REG_FS_COUNT,
                                  REG_DROP_LATE, REG_DROP_FAR, REG_DROP_COLLISION, REG_DROP_MALFORMED,
                                  12'h400, 12'h404, 12'h408, 12'h40C, 12'h7FC};
    int          count;
    int          deadline;
    fhs_stream_frames record;
    program_headers();
    axil_ready_percent = 60;

    // SLVERR on unmapped and read-only addresses
    foreach (unmapped[i]) begin
      read_reg(unmapped[i], data, RESP_SLVERR);
      write_reg(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    end
    foreach (read_only[i])
      write_reg(read_only[i], 32'h1234_5678, 4'hF, RESP_SLVERR);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    check_drop_registers();
    check_counters_of(0, 2);

    // Byte strobes, and bits outside the fields
    foreach (config_addresses[i]) begin
      write_within_mtu(config_addresses[i], 32'hFFFF_FFFF, 4'hF);
      expect_reg(config_addresses[i], config_value(config_addresses[i]), "register written with ones");
      for (int b = 0; b < 4; b++) begin
        write_within_mtu(config_addresses[i], rng.next(), 4'(1 << b));
        expect_reg(config_addresses[i], config_value(config_addresses[i]), "register after a byte write");
      end
    end

    // One byte at a time over all ones, then over all zeros, so that each bit is kept at
    // both values while another byte is written
    foreach (config_addresses[i]) begin
      for (int pass = 0; pass < 2; pass++) begin
        write_within_mtu(config_addresses[i], pass == 0 ? 32'hFFFF_FFFF : 32'h0, 4'hF);
        for (int b = 0; b < 4; b++) begin
          write_within_mtu(config_addresses[i], pass == 0 ? 32'h0 : 32'hFFFF_FFFF, 4'(1 << b));
          expect_reg(config_addresses[i], config_value(config_addresses[i]), "register after a byte write");
        end
      end
    end
    write_reg(REG_HDR + 12'h010, 32'hF123_4567, 4'h1);
    expect_reg(REG_HDR + 12'h010, 32'h0123_4567, "header entry written with one strobe");

    // PRB_PER_FRAME after each write of MTU, PRB_BYTES and COMP, and of all three in FRAME_SIZE
    for (int i = 0; i < 8; i++) begin
      write_reg(REG_PRB_BYTES, rng.range(1, 255));
      write_reg(REG_MTU, rng.range(1, MTU_MAX));
      write_reg(REG_COMP, {16'h0, 8'(rng.next()), 7'h0, 1'(rng.next())});
      check_config_registers();
    end
    for (int i = 0; i < 8; i++) begin
      write_reg(REG_FRAME_SIZE, {8'(rng.next()), 8'(rng.range(1, 255)), 1'(rng.next()), 1'(rng.next()),
                                 14'(rng.range(1, MTU_MAX))});
      check_config_registers();
    end
    write_reg(REG_PRB_BYTES, 1);
    write_reg(REG_MTU, MTU_MAX);
    check_config_registers();
    write_reg(REG_FRAME_SIZE, {8'h00, 8'd1, 1'b1, 1'b0, 14'(MTU_MAX)});
    check_config_registers();

    // PRB_PER_FRAME of 0 for a PRB size of 0, and for an MTU shorter than the header after
    // the EtherType with and without udCompHdr
    write_reg(REG_PRB_BYTES, 0);
    check_config_registers();
    write_reg(REG_PRB_BYTES, 48);
    write_reg(REG_COMP, 32'h0);
    write_reg(REG_MTU, 15);
    check_config_registers();
    write_reg(REG_COMP, 32'h1);
    write_reg(REG_MTU, 17);
    check_config_registers();

    // Back to the defaults, with random MAC addresses
    foreach (config_addresses[i])
      write_reg(config_addresses[i], config_value_of(cfg_reset_values(), config_addresses[i]));
    program_headers();
    write_reg(REG_WINDOW, 500);

    // Read and write of one register together
    fork
      write_reg(REG_OVERHEAD, 30);
      begin
        read_reg(REG_OVERHEAD, data);
        if (data !== 24 && data !== 30)
          fail($sformatf("OVERHEAD read during its write: %0d", data));
      end
    join

    // PRB_PER_FRAME of 0 holds every list until it is written back
    policy_must_send = 1'b1;
    deadline = air_now() + 1500;
    for (int c = 0; c < 4; c++)
      send_desc(make_desc(20 + c, 0, deadline, 40));
    wait_desc_sent();
    write_reg(REG_MTU, 20);
    check_config_registers();
    wait_air_until(deadline - 400);
    if (model.frames_sent_total != 0 && last_record != null && last_record.stream.carrier >= 20 &&
        last_record.stream.carrier < 24)
      fail("a list was sent while PRB_PER_FRAME was 0");
    write_reg(REG_MTU, 1500);
    wait_drained();

    // A read 8 cycles after a list's last frame includes it
    deadline = air_now() + 800;
    send_desc(make_desc(30, 1, deadline, 50));
    wait_desc_sent();
    record = model.open_list[30 * 4 + 1];
    while (!(record.sent_all() && !frame_open))
      @(posedge core_clk);
    wait_core(8);
    read_reg(REG_CNT + 12'(30 * 16), packets);
    if (packets !== 32'(model.packets_sent[30]))
      fail($sformatf("counter read after the last frame: %0d packets, expected %0d", packets,
                     model.packets_sent[30]));

    // Byte counter read as two words with an update in between
    read_reg(REG_CNT + 12'(30 * 16 + 8), low_before);
    if (low_before !== model.bytes_sent[30][31:0])
      fail($sformatf("bytes low word %0d, expected %0d", low_before, model.bytes_sent[30]));
    send_desc(make_desc(30, 2, air_now() + 600, 10));
    wait_desc_sent();
    wait_drained();
    read_reg(REG_CNT + 12'(30 * 16 + 12), high);
    if (high !== 32'(model.bytes_sent[30] >> 32))
      fail($sformatf("bytes high word after an update %0d", high));
    check_carrier(30);

    // After a read of another counter the high word has no latch and comes from the counters
    read_reg(REG_CNT + 12'(30 * 16), packets);
    read_reg(REG_CNT + 12'(30 * 16 + 12), high);
    if (high !== 32'(model.bytes_sent[30] >> 32))
      fail($sformatf("bytes high word read after the packet count: %0d", high));

    // Header table reads beside releases
    policy_must_send = 1'b1;
    for (int c = 0; c < 16; c++)
      send_desc(make_desc(c, 3, air_now() + 500 + c * 20, rng.range(1, 12)));
    for (int c = 0; c < 16; c++)
      expect_reg(REG_HDR + 12'(c * 4), {4'h0, model.header[c]}, "header entry read during releases");

    // Frame starts, and the air time as the core sees it
    for (int i = 0; i < 4; i++) begin
      frame_start_pulse(count);
      check_frame_start(count);
      repeat (rng.range(10, 40)) @(posedge air_clk);
    end
    count = air_now();
    read_reg(REG_AIR_TIME, data);
    if (data[31:24] !== 8'h0 || time_diff(data[23:0], count - NOW_TOLERANCE) > 64)
      fail($sformatf("AIR_TIME %0d, our air time %0d", data, count));
    final_checks();
  endtask

  // The pacing charge counts MTU up to MTU_MAX, so a write that would go above it keeps MTU bits
  // 4 and 1 low, or bit 13 where it leaves the low byte alone
  task automatic write_within_mtu(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    fhs_cfg_t after;
    after = config_written(model.cfg, address, data, strobe);
    if (address inside {REG_MTU, REG_FRAME_SIZE} && after.mtu > MTU_MAX)
      data &= strobe[0] ? ~32'h12 : ~32'h2000;
    write_reg(address, data, strobe);
  endtask

  function automatic logic [31:0] config_value_of(fhs_cfg_t c, logic [11:0] address);
    case (address)
      REG_WINDOW:     return c.window;
      REG_RATE:       return c.rate;
      REG_DEPTH:      return c.depth;
      REG_OVERHEAD:   return c.overhead;
      REG_MTU:        return c.mtu;
      REG_PRB_BYTES:  return c.prb_bytes;
      REG_COMP:       return {16'h0, c.comp_hdr[7:0], 7'h0, c.comp_en};
      REG_FRAME_SIZE: return {c.comp_hdr[7:0], c.prb_bytes[7:0], c.comp_en, 1'b0, c.mtu[13:0]};
      REG_MAC_DA_LO:  return c.mac_da[31:0];
      REG_MAC_DA_HI:  return {16'h0, c.mac_da[47:32]};
      REG_MAC_SA_LO:  return c.mac_sa[31:0];
      REG_MAC_SA_HI:  return {16'h0, c.mac_sa[47:32]};
      REG_VLAN_PCP:   return c.vlan_pcp;
      default:        return 32'h0;
    endcase
  endfunction

  // Stimulus settings and configuration at their defaults, for a test that follows another
  // one in the same run
  task automatic start_from_defaults();
    mac_ready_percent = 100;
    mac_hold = 1'b0;
    mac_hold_at_last = 1'b0;
    iq_ready_percent = 100;
    iq_latency_min = 4;
    iq_latency_max = 4;
    desc_gap_percent = 0;
    axil_ready_percent = 100;
    check_back_to_back = 1'b0;
    measure_rate = 1'b0;
    policy_must_send = 1'b0;
    policy_must_drop = 1'b0;
    foreach (config_addresses[i])
      write_reg(config_addresses[i], config_value_of(cfg_reset_values(), config_addresses[i]));
    program_headers();
  endtask

  // Counter reads while the updates of one carrier arrive. Each word lies between the
  // counts before the round and those with all of its frames added.
  bit update_reads_on = 1'b0;
  bit update_reads_done = 1'b1;

  task automatic read_while_updating(int carrier, longint packets_low, longint drops_low, longint bytes_low,
                                     int frames, int bytes_added);
    logic [31:0] packets;
    logic [31:0] drops;
    logic [63:0] bytes;
    update_reads_done = 1'b0;
    while (update_reads_on) begin
      read_counters(carrier, packets, drops, bytes);
      if (packets < 32'(packets_low) || packets > 32'(packets_low + frames) ||
          drops < 32'(drops_low) || drops > 32'(drops_low + frames) ||
          bytes < 64'(bytes_low) || bytes > 64'(bytes_low + bytes_added))
        fail($sformatf("carrier %0d counters read during updates: packets %0d drops %0d bytes %0d, outside %0d %0d %0d plus %0d frames of %0d bytes",
                       carrier, packets, drops, bytes, packets_low, drops_low, bytes_low, frames, bytes_added));
    end
    update_reads_done = 1'b1;
  endtask

  // Three lists of one carrier end within a few cycles of each other. The MAC holds the
  // last beat of the first frame of list X, so that X's second frame waits behind it and
  // the frame of list Y queues, while list Z waits in the sorter. When the deadline of all
  // three passes, X and Y end in the builder and Z is dropped by the walker, so the three
  // counter updates meet in the update queue.
  task automatic test_counter_updates();
    int               deadline;
    int               carrier;
    int               frame_bytes;
    longint           waited;
    fhs_stream_frames list_x;
    fhs_stream_frames list_y;
    fhs_stream_frames list_z;
    start_from_defaults();
    write_reg(REG_WINDOW, 600);
    // A 12-byte PRB makes one-beat payloads, so a cancelled frame is discarded in one cycle
    write_reg(REG_PRB_BYTES, 12);
    wait_cfg(20);
    frame_bytes = header_bytes(model.cfg) + model.cfg.prb_bytes;

    for (int round = 0; round < 8; round++) begin
      carrier = 8 + 5 * round;
      deadline = air_now() + 300 + 3 * round;
      update_reads_on = 1'b1;
      fork
        read_while_updating(carrier, model.packets_sent[carrier], model.drops_expected(carrier),
                            model.bytes_sent[carrier], 4, 4 * frame_bytes);
      join_none

      mac_hold_at_last = 1'b1;
      send_desc(make_desc(carrier, 0, deadline, 1));
      send_desc(make_desc(carrier, 0, deadline, 1));
      send_desc(make_desc(carrier, 1, deadline, 1));
      send_desc(make_desc(carrier, 2, deadline, 1));
      wait_desc_sent();
      list_x = model.open_list[carrier * 4];
      list_y = model.open_list[carrier * 4 + 1];
      list_z = model.open_list[carrier * 4 + 2];
      waited = cycle;
      while (!mac_hold && cycle - waited < 2000)
        @(posedge core_clk);
      if (!mac_hold)
        fail($sformatf("counter updates, round %0d: the MAC hold at the last beat was never raised", round));

      wait_air_until(deadline + NOW_TOLERANCE + 8);
      wait_core(30);
      mac_hold = 1'b0;
      mac_hold_at_last = 1'b0;
      update_reads_on = 1'b0;
      wait_drained();
      while (!update_reads_done)
        @(posedge core_clk);

      if (list_x.next_send != 1 || list_y.next_send != 0 || list_z.next_send != 0)
        fail($sformatf("counter updates, round %0d: only the first frame of list X should have been sent", round));
      check_carrier(carrier);
    end
    final_checks();
  endtask

  // Lists of whole frames, every window open and the credit never short. Each list follows
  // the one before it on the MAC stream without an idle cycle.
  task automatic test_list_chain();
    int deadline;
    int frames;
    start_from_defaults();
    write_reg(REG_RATE, 32'hFF_FFFF);
    write_reg(REG_DEPTH, 32'hF_FFFF);
    write_reg(REG_WINDOW, 6000);
    // Two 48-byte PRBs a frame, nine beats
    write_reg(REG_MTU, 112);
    wait_cfg(20);
    iq_latency_min = 1;
    iq_latency_max = 4;
    policy_must_send = 1'b1;
    deadline = air_now() + 2500;
    for (int i = 0; i < 60; i++) begin
      frames = rng.range(1, 3);
      for (int k = 0; k < rng.range(1, 2); k++)
        send_desc(make_desc(i % 64, 3, deadline + i, frames * prb_per_frame(model.cfg)));
    end
    check_list_chain = 1'b1;
    wait_drained();
    check_list_chain = 1'b0;
    note($sformatf("list chain: %0d list changes checked back to back", list_chain_checked));
    if (list_chain_checked < 50)
      fail($sformatf("testbench: only %0d list changes checked", list_chain_checked));
    final_checks();
  endtask

  // F1: writes of MTU, PRB_BYTES and COMP at random cycles while lists of several frames are
  // in flight. In the first phase every list must be sent. In the second the MAC stalls at
  // times, so that lists reach their deadline in the sorter or in flight, and some writes
  // leave PRB_PER_FRAME at 0 for a while.
  localparam int SIZE_PRB_BYTES_MAX = 96;

  int size_counts[string];

  task automatic test_size_changes();
    longint stop_cycle;
    longint requested_before;
    start_from_defaults();
    write_reg(REG_RATE, 32'hFF_FFFF);
    write_reg(REG_DEPTH, 32'hF_FFFF);
    write_reg(REG_WINDOW, 4000);
    payload_prb_bytes = SIZE_PRB_BYTES_MAX;
    iq_latency_min = 1;
    iq_latency_max = 4;
    axil_ready_percent = 70;
    check_change_wait = 1'b1;
    requested_before = model.requested_not_sent;

    for (int phase = 0; phase < 2; phase++) begin
      stop_cycle = cycle + 16000;
      policy_must_send = phase == 0;
      mac_ready_percent = phase == 0 ? 100 : 90;
      iq_ready_percent = phase == 0 ? 100 : 80;
      fork
        size_traffic(phase, stop_cycle);
        size_writer(phase, stop_cycle);
        if (phase == 1)
          mac_stalls(stop_cycle);
      join
      wait_drained();
    end
    size_edges();
    check_config_registers();
    foreach (size_counts[what])
      note($sformatf("size changes: %0d %s", size_counts[what], what));
    note($sformatf("size changes: %0d lists sent from, %0d that sent nothing, %0d requested frames dropped as late",
                   model.pops_sent, pops_read ? model.pops_dropped : model.lists_unrequested,
                   model.requested_not_sent - requested_before));
    note($sformatf("size changes: %0d STATUS reads taken at the edge of the response that made a change, %0d at the cfg edge before",
                   status_reads_at_response, status_reads_before_response));
    if (pops_read) begin
      note($sformatf("size changes: %0d writes answered at the edge of an apply, %0d during a recompute, %0d pops in the first core cycle after a response",
                     writes_at_apply, writes_in_recompute, pops_after_response));
      note($sformatf("size changes: writes answered around an apply, by cfg cycles from it: %s", apply_offsets_text()));
    end
    if (size_counts["writes within 64 cycles of the one before"] == 0 || size_counts["writes with PRB_PER_FRAME 0"] == 0 ||
        (pops_read ? model.pops_dropped : model.lists_unrequested) == 0 || model.requested_not_sent == requested_before)
      fail("testbench: size changes lacked a second write soon after another, a PRB_PER_FRAME of 0, a dropped list or a late frame");
    if (size_counts["writes of FRAME_SIZE"] == 0 || status_reads_at_response == 0 || status_reads_before_response == 0)
      fail("testbench: size changes lacked a FRAME_SIZE write, or a STATUS read at a response's edge or the edge before");
    if (pops_read) begin
      for (int d = -2; d <= 17; d++)
        if (!apply_offsets.exists(d))
          fail($sformatf("testbench: size changes had no write answered %0d cfg cycles from an apply", d));
      if (writes_at_apply == 0 || writes_in_recompute == 0 || pops_after_response == 0 || changes_checked_after_response == 0)
        fail("testbench: size changes lacked a write answered at the edge of an apply or during a recompute, or a pop in the first core cycle after a response, or a wait judged after such a pop");
    end
    final_checks();
  endtask

  // At most three lists with frames to send, so that every list in phase 0 meets its deadline.
  // Carriers 62 and 63 are left to the stalls.
  task automatic size_traffic(int phase, longint stop_cycle);
    int l;
    int waiting;
    int deadline;
    int prbs;
    l = 0;
    while (cycle < stop_cycle) begin
      waiting = 0;
      foreach (model.active[i])
        if (model.active[i].unsent() && model.active[i].stream.epoch == model.epoch)
          waiting++;
      l = (l + rng.range(1, 7)) % (LISTS - 8);
      if (waiting >= 3 || queued[l] != 0 || (model.open_list[l] != null && !model.open_list[l].popped)) begin
        wait_core(16);
        continue;
      end
      if (phase == 0)
        deadline = air_now() + rng.range(2000, 3500);
      else if (rng.chance(20))
        deadline = air_now() + rng.range(150, 400);
      else
        deadline = air_now() + rng.range(800, 3500);
      for (int k = rng.chance(30) ? rng.range(2, 3) : 1; k > 0; k--) begin
        prbs = rng.chance(25) ? rng.range(1, 8) : rng.range(9, phase == 0 ? 48 : 120);
        send_desc(make_desc(l / 4, l % 4, deadline, prbs));
      end
      wait_desc_sent();
      wait_core(rng.range(20, 300));
    end
  endtask

  task automatic size_writer(int phase, longint stop_cycle);
    int          zero_writes;
    logic [31:0] zero_word;
    zero_writes = 0;
    for (int step = 0; cycle < stop_cycle; step++) begin
      wait_core(rng.range(40, 900));
      if (phase == 1 && step % 8 == 3) begin
        // PRB_PER_FRAME of 0 for a while: PRB_BYTES of 0, or an MTU below the header and one PRB,
        // through the single registers or FRAME_SIZE
        zero_word = config_value_of(model.cfg, REG_FRAME_SIZE);
        case (zero_writes++ % 4)
          0: size_write(REG_PRB_BYTES, 0, 4'hF);
          1: size_write(REG_MTU, rng.range(0, header_bytes(model.cfg) - 18 + model.cfg.prb_bytes - 1), 4'hF);
          2: size_write(REG_FRAME_SIZE, {zero_word[31:24], 8'h00, zero_word[15:0]}, 4'hF);
          default: size_write(REG_FRAME_SIZE, {zero_word[31:14],
                                               14'(rng.range(0, header_bytes(model.cfg) - 18 + model.cfg.prb_bytes - 1))}, 4'hF);
        endcase
        size_counts["writes with PRB_PER_FRAME 0"]++;
        wait_core(rng.range(100, 600));
        if (zero_writes % 2 == 0) begin
          size_write(REG_PRB_BYTES, rng.range(8, SIZE_PRB_BYTES_MAX), 4'hF);
          size_write(REG_MTU, rng.range(200, 3000), 4'hF);
        end else begin
          size_write(REG_FRAME_SIZE, {zero_word[31:24], 8'(rng.range(8, SIZE_PRB_BYTES_MAX)), zero_word[15:14],
                                      14'(rng.range(200, 3000))}, 4'hF);
        end
      end else begin
        for (int w = rng.chance(30) ? rng.range(2, 3) : 1; w > 0; w--) begin
          size_write_random();
          if (rng.chance(40))
            wait_cfg(rng.range(0, 40));
        end
      end
      if (rng.chance(50))
        size_readback();
    end
  endtask

  // A write of a random frame size register, over all bytes or some, that leaves a size with
  // which a list can be sent and whose PRBs fit the payload room
  task automatic size_write_random();
    logic [11:0] address;
    logic [31:0] value;
    logic [3:0]  strobe;
    fhs_cfg_t    after;
    case (rng.range(0, 3))
      0: begin
        address = REG_MTU;
        value = rng.range(200, 3000);
      end
      1: begin
        address = REG_PRB_BYTES;
        value = rng.range(8, SIZE_PRB_BYTES_MAX);
      end
      2: begin
        address = REG_COMP;
        value = {16'h0, 8'(rng.next()), 7'h0, 1'(rng.next())};
      end
      default: begin
        address = REG_FRAME_SIZE;
        value = {8'(rng.next()), 8'(rng.range(8, SIZE_PRB_BYTES_MAX)), 1'(rng.next()), 1'b0, 14'(rng.range(200, 3000))};
      end
    endcase
    value |= rng.next() & ~field_mask(address);
    strobe = rng.chance(70) ? 4'hF : 4'(rng.range(1, 15));
    after = config_written(model.cfg, address, value, strobe);
    if (prb_per_frame(after) == 0 || after.prb_bytes > SIZE_PRB_BYTES_MAX || after.mtu > 3000 || after.mtu < 100) begin
      value &= field_mask(address);
      strobe = 4'hF;
    end
    if (strobe != 4'hF)
      size_counts["writes with byte strobes"]++;
    size_write(address, value, strobe);
  endtask

  longint last_size_write = -1000;

  // Seen from the ports, a change cannot be known to be pending, but a write that follows the
  // one before within 64 cycles meets it pending or being recomputed
  task automatic size_write(logic [11:0] address, logic [31:0] value, logic [3:0] strobe);
    if (pops_read && change_open && !change_core_reset && cycle > change_first)
      size_counts["writes while a change was pending"]++;
    if (cycle - last_size_write < 64)
      size_counts["writes within 64 cycles of the one before"]++;
    case (address)
      REG_MTU:       size_counts["writes of MTU"]++;
      REG_PRB_BYTES: size_counts["writes of PRB_BYTES"]++;
      REG_COMP: begin
        size_counts["writes of COMP"]++;
        if (value[0] && strobe[0])
          size_counts["writes with COMP.enable set"]++;
      end
      default: begin
        size_counts["writes of FRAME_SIZE"]++;
        if (value[15] && strobe[1])
          size_counts["writes with COMP.enable set"]++;
      end
    endcase
    write_reg(address, value, strobe);
    last_size_write = cycle;
  endtask

  // Each register reads the value last written, pending or not
  task automatic size_readback();
    logic [31:0] status;
    case (rng.range(0, 3))
      0: expect_reg(REG_MTU, config_value(REG_MTU), "MTU during frame size changes");
      1: expect_reg(REG_PRB_BYTES, config_value(REG_PRB_BYTES), "PRB_BYTES during frame size changes");
      2: expect_reg(REG_COMP, config_value(REG_COMP), "COMP during frame size changes");
      default: expect_reg(REG_FRAME_SIZE, config_value(REG_FRAME_SIZE), "FRAME_SIZE during frame size changes");
    endcase
    read_status(status);
    size_counts[status[2] ? "STATUS reads with a change pending" : "STATUS reads with no change pending"]++;
  endtask

  // List A goes out and the MAC stalls on its first frame past A's deadline, so that A's
  // other frames are dropped as late, while list B reaches its deadline in the sorter and is
  // dropped at its pop
  task automatic mac_stalls(longint stop_cycle);
    fhs_stream_frames list_a;
    longint           waited;
    int               slot;
    slot = 0;
    while (cycle < stop_cycle) begin
      wait_core(rng.range(1500, 4000));
      slot = (slot + 1) % 4;
      send_desc(make_desc(63, slot, air_now() + 600, 90));
      wait_desc_sent();
      list_a = model.open_list[63 * 4 + slot];
      waited = cycle;
      while (!(list_a.popped && frame_open) && cycle - waited < 3000)
        @(posedge core_clk);
      mac_hold = 1'b1;
      send_desc(make_desc(62, slot, air_now() + 200, 20));
      wait_core(rng.range(1100, 1600));
      mac_hold = 1'b0;
    end
  endtask

  // Writes answered at each cfg cycle around the apply of a change, and pops at each core cycle
  // around a write's response, with every stream at full speed
  task automatic size_edges();
    mac_ready_percent = 100;
    iq_ready_percent = 100;
    iq_latency_min = 4;
    iq_latency_max = 4;
    axil_ready_percent = 100;
    policy_must_send = 1'b1;
    for (int offset = -6; offset <= 22; offset++)
      write_at_apply(offset);
    for (int offset = -14; offset <= 8; offset++)
      pop_at_response(offset);
    wait_drained();
    policy_must_send = 1'b0;
  endtask

  // A FRAME_SIZE word of another frame size that a list can be sent with, whose PRB bytes and
  // PRB_PER_FRAME both differ from those of c, so that every frame shows which size it has
  function automatic logic [31:0] frame_size_other(fhs_cfg_t c);
    logic [31:0] word;
    fhs_cfg_t    other;
    do begin
      word = {8'(rng.next()), 8'(rng.range(8, SIZE_PRB_BYTES_MAX)), 1'(rng.next()), 1'b0, 14'(rng.range(1000, 3000))};
      other = config_written(c, REG_FRAME_SIZE, word, 4'hF);
    end while (other.prb_bytes == c.prb_bytes || prb_per_frame(other) == prb_per_frame(c));
    return word;
  endfunction

  // The last beat of list X waits at the MAC with frame size A pending. The MAC lets it go, and
  // frame size B is written offset cfg cycles later (earlier where negative), so that B is
  // answered before the apply, at its edge, while PRB_PER_FRAME is recomputed, or after pops
  // have resumed. The next list is popped after B and must be built with it.
  task automatic write_at_apply(int offset);
    fhs_stream_frames list_x;
    int               l;
    longint           waited;
    logic [31:0]      word;
    l = 160 + (offset + 6) % 64;
    mac_hold_at_last = 1'b1;
    send_desc(make_desc(l / 4, l % 4, air_now() + 1500, rng.range(4, 12)));
    wait_desc_sent();
    list_x = model.open_list[l];
    waited = cycle;
    while (!mac_hold && cycle - waited < 3000)
      @(posedge core_clk);
    if (!mac_hold || !list_x.popped || list_x.next_send != 0)
      fail($sformatf("testbench: list carrier %0d slot %0d did not wait at the MAC with its last beat", l / 4, l % 4));
    size_write(REG_FRAME_SIZE, frame_size_other(model.cfg), 4'hF);
    word = frame_size_other(model.cfg);
    @(posedge cfg_clk);
    fork
      begin
        wait_cfg(offset < 0 ? -offset : 0);
        #(DRIVE_DELAY);
        mac_hold = 1'b0;
      end
      begin
        wait_cfg(offset > 0 ? offset : 0);
        #(DRIVE_DELAY);
        size_write(REG_FRAME_SIZE, word, 4'hF);
      end
    join
    check_config_registers();
  endtask

  // List X stalls at the MAC in its last frame with more beats left than a pop allows, while
  // lists Y and Z wait in the sorter with their windows open. Frame size C is written, and the
  // MAC lets X go offset core cycles after the write is issued (before it where negative), so
  // that Y is popped at each core cycle around C's response. A STATUS read is taken at one of
  // the cfg edges around that response.
  localparam int EDGE_WRITE_AT = 16;

  task automatic pop_at_response(int offset);
    fhs_stream_frames list_x;
    int               first;
    int               deadline;
    int               read_at;
    longint           waited;
    logic [31:0]      word;
    logic [31:0]      status;
    first = 200 + 3 * ((offset + 14) % 16);
    deadline = air_now() + 1500;
    send_desc(make_desc(first / 4, first % 4, deadline, prb_per_frame(model.cfg)));
    send_desc(make_desc((first + 1) / 4, (first + 1) % 4, deadline + 40, rng.range(2, 8)));
    send_desc(make_desc((first + 2) / 4, (first + 2) % 4, deadline + 80, rng.range(2, 8)));
    wait_desc_sent();
    list_x = model.open_list[first];
    waited = cycle;
    while (!(list_x.popped && frame_open && list_x.next_send == list_x.frames.size() - 1 && mac_next_beat > 1 &&
             mac_frame_beats - mac_next_beat <= 16) && cycle - waited < 3000)
      @(posedge core_clk);
    mac_hold = 1'b1;
    if (cycle - waited >= 3000)
      fail($sformatf("testbench: list carrier %0d slot %0d did not reach the MAC", first / 4, first % 4));
    wait_core(48);
    word = frame_size_other(model.cfg);
    read_at = EDGE_WRITE_AT + 2 * ((offset + 14) % 4 - 1);
    @(posedge cfg_clk);
    fork
      begin
        wait_core(EDGE_WRITE_AT + offset);
        #(DRIVE_DELAY);
        mac_hold = 1'b0;
      end
      begin
        wait_core(EDGE_WRITE_AT);
        #(DRIVE_DELAY);
        size_write(REG_FRAME_SIZE, word, 4'hF);
      end
      begin
        wait_core(read_at);
        #(DRIVE_DELAY);
        read_status(status);
      end
    join
    check_config_registers();
  endtask

  // A list held in flight by the MAC while a frame size write waits, then a cfg reset, and
  // then a core reset, each with the change still pending. Last, a long cfg reset while a list
  // leaves, another passes its deadline and a third waits to be sent.
  task automatic test_size_resets();
    logic [31:0]      status;
    fhs_stream_frames list_x;
    fhs_stream_frames list_w;
    fhs_stream_frames list_v;
    int               per_frame;
    start_from_defaults();
    write_reg(REG_RATE, 32'hFF_FFFF);
    write_reg(REG_DEPTH, 32'hF_FFFF);
    write_reg(REG_WINDOW, 3000);
    payload_prb_bytes = 64;
    check_change_wait = 1'b1;

    // cfg reset: the reset values replace the pending PRB_BYTES, and list X keeps the size in
    // force, which differs from the reset values in every register
    write_reg(REG_MTU, 1000);
    write_reg(REG_PRB_BYTES, 40);
    write_reg(REG_COMP, 32'h0000_5A01);
    check_config_registers();
    policy_must_send = 1'b1;
    for (int k = 0; k < 3; k++)
      send_desc(make_desc(12, 0, air_now() + 2800, 100));
    hold_in_flight(12 * 4, list_x);
    per_frame = prb_per_frame(model.cfg);
    write_reg(REG_PRB_BYTES, 32);
    expect_pending(per_frame, "PRB_BYTES written with a list in flight");
    expect_reg(REG_PRB_BYTES, 32, "PRB_BYTES while its change is pending");
    send_desc(make_desc(13, 1, air_now() + 2900, 70));
    wait_desc_sent();
    cfg_reset_pulse(rng.range(4, 8));
    expect_mid_traffic("cfg", "size resets, cfg reset");
    expect_reg(REG_PRB_BYTES, 48, "PRB_BYTES after a cfg reset with its change pending");
    expect_reg(REG_MTU, 1500, "MTU after a cfg reset with a change pending");
    expect_reg(REG_COMP, 0, "COMP after a cfg reset with a change pending");
    expect_pending(per_frame, "cfg reset with a list in flight");
    write_reg(REG_RATE, 32'hFF_FFFF);
    write_reg(REG_DEPTH, 32'hF_FFFF);
    mac_hold = 1'b0;
    wait_drained();
    if (list_x.per_frame != per_frame || model.open_list[13 * 4 + 1].per_frame != prb_per_frame(cfg_reset_values()))
      fail("testbench: size resets, the lists did not take the frame sizes meant");
    check_config_registers();
    restore_config();

    // Core reset: the pending MTU is taken in the reset
    write_reg(REG_PRB_BYTES, 40);
    check_config_registers();
    for (int k = 0; k < 3; k++)
      send_desc(make_desc(20, 2, air_now() + 2800, 100));
    hold_in_flight(20 * 4 + 2, list_x);
    per_frame = prb_per_frame(model.cfg);
    write_reg(REG_MTU, 700);
    expect_pending(per_frame, "MTU written with a list in flight");
    core_reset_pulse(rng.range(4, 8));
    expect_mid_traffic("core", "size resets, core reset");
    mac_hold = 1'b0;
    wait_core_ready();
    read_reg(REG_STATUS, status);
    if (status[2] !== 1'b0 || status[15:8] !== 8'(prb_per_frame(model.cfg)))
      fail($sformatf("STATUS 0x%08h after a core reset with a frame size change pending, expected PRB_PER_FRAME %0d and no change pending",
                     status, prb_per_frame(model.cfg)));
    send_desc(make_desc(21, 3, air_now() + 1500, 60));
    wait_desc_sent();
    list_x = model.open_list[21 * 4 + 3];
    wait_drained();
    if (list_x.per_frame != prb_per_frame(model.cfg))
      fail("testbench: size resets, the list after the core reset did not take the new frame size");

    // Long cfg reset: list X leaves the MAC in the reset, list W passes its deadline in the sorter
    // and must be dropped, and list V waits with its window open. Nothing is popped in the reset,
    // W not even as a drop, and pops resume at most 20 cfg cycles after the release.
    write_reg(REG_RATE, 32'hFF_FFFF);
    write_reg(REG_DEPTH, 32'hF_FFFF);
    check_config_registers();
    send_desc(make_desc(24, 0, air_now() + 2800, 40));
    hold_in_flight(24 * 4, list_x);
    policy_must_send = 1'b0;
    policy_must_drop = 1'b1;
    send_desc(make_desc(25, 1, air_now() + 100, 10));
    policy_must_drop = 1'b0;
    policy_must_send = 1'b1;
    send_desc(make_desc(26, 2, air_now() + 2900, 30));
    wait_desc_sent();
    list_w = model.open_list[25 * 4 + 1];
    list_v = model.open_list[26 * 4 + 2];
    wait_core(40);
    fork
      cfg_reset_pulse(200);
      begin
        wait_cfg(12);
        mac_hold = 1'b0;
      end
    join
    expect_mid_traffic("cfg", "size resets, long cfg reset");
    if (!time_passed(list_w.stream.deadline, air_now() - NOW_TOLERANCE) ||
        (pops_read && list_w.popped && list_w.pop_cycle < cfg_reset_from))
      fail("testbench: size resets, list W did not pass its deadline in the long cfg reset");
    wait_drained();
    if (list_v.per_frame != prb_per_frame(cfg_reset_values()) || (pops_read && !list_w.dropped))
      fail("testbench: size resets, the lists after the long cfg reset were not sent and dropped as meant");
    restore_config();
    policy_must_send = 1'b0;
    final_checks();
  endtask

  // cfg reset at a pop. Each round takes one list of one 100-PRB section and asserts a cfg reset
  // in one core cycle of a sweep after the take, at a point in the cycle drawn from the seed. The
  // descriptor is taken at a cfg edge (phase 0) or one core cycle later (phase 1), and the frame
  // size in force is either the reset values or MTU 1000 (20 PRBs a frame against 30).
  localparam int POP_RESET_OFFSETS = 10;
  localparam int POP_RESET_DROPS = 8;
  localparam int POP_RESET_PRBS = 100;
  localparam int POP_RESET_MTU = 1000;

  int pop_reset_sides[string];

  // Keys are built without ?: on string literals, which Verilator pads to the longer one's width
  function automatic string pop_reset_key(string side, int phase, int written);
    string size;
    if (written)
      size = "MTU 1000";
    else
      size = "reset values";
    return $sformatf("%s, phase %0d, %s", side, phase, size);
  endfunction

  task automatic test_cfg_reset_at_pop();
    string key;
    start_from_defaults();
    check_change_wait = 1'b1;
    for (int written = 0; written < 2; written++)
      for (int phase = 0; phase < 2; phase++)
        for (int offset = 0; offset < POP_RESET_OFFSETS; offset++)
          sent_at_reset(written, phase, offset);
    for (int round = 0; round < 2 * POP_RESET_DROPS; round++)
      dropped_at_reset(3 + round % POP_RESET_DROPS, round);

    // Every phase and size must have lists on both sides of the pop, or the sweep missed it
    foreach (pop_reset_sides[side])
      note($sformatf("cfg reset at pop: %s %0d times", side, pop_reset_sides[side]));
    for (int written = 0; written < 2; written++)
      for (int phase = 0; phase < 2; phase++)
        for (int k = 0; k < 2; k++) begin
          if (k == 0)
            key = pop_reset_key("sent in the reset", phase, written);
          else
            key = pop_reset_key("sent after the reset", phase, written);
          if (!pop_reset_sides.exists(key))
            fail($sformatf("testbench: cfg reset at pop never had a list %s", key));
        end
    if (pops_read && !pop_reset_sides.exists("dropped at the first edge of the reset"))
      note("cfg reset at pop: no list was dropped at the first edge of a reset");
    check_change_wait = 1'b0;
    policy_must_send = 1'b0;
    final_checks();
  endtask

  task automatic sent_at_reset(int written, int phase, int offset);
    fhs_stream_frames record;
    int               l;
    int               in_force;
    int               phase_seen;
    longint           edge_cycle;
    longint           release_cycle;
    string            side;

    if (written)
      write_reg(REG_MTU, POP_RESET_MTU);
    check_config_registers();
    in_force = prb_per_frame(model.cfg);
    policy_must_send = 1'b1;
    policy_must_drop = 1'b0;
    l = (offset * 2 + phase) * 4 + written;

    @(posedge cfg_clk);
    #(DRIVE_DELAY);
    edge_cycle = cycle - 1;
    repeat (phase) @(posedge core_clk);
    #(DRIVE_DELAY);
    send_desc(make_desc(l / 4, l % 4, air_now() + 3000, POP_RESET_PRBS));
    while (desc_pending || desc_fifo.size() > 0) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
    end
    record = model.open_list[l];
    phase_seen = (last_accept_cycle - edge_cycle) % 2;

    while (cycle < last_accept_cycle + 1 + offset) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
    end
    cfg_reset_pulse(rng.range(4, 8), core_period * rng.range(50, 900) / 1000.0);
    release_cycle = cycle;
    wait_drained();
    restore_config();

    // A first beat before the release comes from a list popped at the reset's first cfg edge at
    // the latest, and one more than the pop-to-first-beat limit after it from a list popped after
    // the release. Between the two either is allowed.
    if (record == null || !record.started) begin
      fail($sformatf("testbench: cfg reset at pop, phase %0d offset %0d: the list was not sent", phase, offset));
      return;
    end
    if (record.first_cycle <= release_cycle) begin
      side = "sent in the reset";
      if (record.per_frame != in_force)
        fail($sformatf("list carrier %0d slot %0d sent in a cfg reset with PRB_PER_FRAME %0d, not the %0d in force at its pop",
                       l / 4, l % 4, record.per_frame, in_force));
    end else if (record.first_cycle > release_cycle + POP_TO_BEAT + 2) begin
      side = "sent after the reset";
      if (record.per_frame != prb_per_frame(cfg_reset_values()))
        fail($sformatf("list carrier %0d slot %0d popped after a cfg reset with PRB_PER_FRAME %0d, not the %0d of the reset values",
                       l / 4, l % 4, record.per_frame, prb_per_frame(cfg_reset_values())));
    end else begin
      side = "sent at the release";
    end
    pop_reset_sides[pop_reset_key(side, phase_seen, written)]++;
    if (pops_read)
      note($sformatf("cfg reset at pop: phase %0d offset %0d, popped %0d cycles after the take, reset first seen by cfg_clk in cycle %0d, first beat %0d cycles after the release",
                     phase_seen, offset, record.pop_cycle - last_accept_cycle, cfg_reset_from - 1,
                     record.first_cycle - release_cycle));
    check_carrier(l / 4);
  endtask

  // A list dropped at its pop: with WINDOW 0 no list is sent, and the list is dropped once the
  // core's air time reaches its deadline. The core's air time, read from AIR_TIME, lies some
  // ticks below ours, and the sweep starts 5 ticks before the core's reaches the deadline. The
  // reset returns WINDOW to its reset value, so a list held through it may also be sent. Seen from
  // the ports, a list that sent nothing counts as dropped only long after its deadline, so the
  // round ends once the MAC is quiet and the final check reads the drop counts.
  task automatic dropped_at_reset(int offset, int round);
    fhs_stream_frames record;
    logic [31:0]      core_now;
    int               lag;
    int               l;
    int               deadline;
    longint           reached;

    write_reg(REG_WINDOW, 0);
    write_reg(REG_MTU, POP_RESET_MTU);
    check_config_registers();
    policy_must_send = 1'b0;
    policy_must_drop = 1'b0;
    l = (32 + round) * 4 + 2;
    read_reg(REG_AIR_TIME, core_now);
    lag = time_diff(air_now(), core_now[23:0]);
    deadline = (air_now() + 150) & TIME_MASK;
    send_desc(make_desc(l / 4, l % 4, deadline, POP_RESET_PRBS));
    wait_desc_sent();
    record = model.open_list[l];
    wait_air_until((deadline + lag - 5) & TIME_MASK);
    #(DRIVE_DELAY);
    reached = cycle;
    while (cycle < reached + offset) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
    end
    cfg_reset_pulse(rng.range(4, 8), core_period * rng.range(50, 900) / 1000.0);
    wait_core(200);
    while (cycle - mac_idle_since < 400 || frame_open)
      wait_core(16);
    restore_config();
    if (pops_read && record != null && record.popped) begin
      if (record.dropped && record.pop_cycle == cfg_reset_from)
        pop_reset_sides["dropped at the first edge of the reset"]++;
      else if (record.dropped && record.pop_cycle < cfg_reset_from)
        pop_reset_sides["dropped before the reset"]++;
      else if (record.dropped)
        pop_reset_sides["dropped after the reset"]++;
      else
        pop_reset_sides["not dropped, sent after the reset"]++;
      note($sformatf("cfg reset at pop: drop offset %0d, AIR_TIME %0d ticks behind, popped%s in cycle %0d, reset first seen by cfg_clk in cycle %0d",
                     offset, lag, record.dropped ? " as a drop" : "", record.pop_cycle, cfg_reset_from - 1));
    end
    check_carrier(l / 4);
  endtask

  // The first frame of list l on the MAC stream, then the MAC holds it
  task automatic hold_in_flight(input int l, output fhs_stream_frames record);
    longint waited;
    wait_desc_sent();
    record = model.open_list[l];
    waited = cycle;
    while (!(record.popped && frame_open) && cycle - waited < 5000)
      @(posedge core_clk);
    mac_hold = 1'b1;
    if (!record.popped || record.next_send != 0)
      fail($sformatf("testbench: list carrier %0d slot %0d was not in flight when the MAC stalled", l / 4, l % 4));
  endtask

  task automatic expect_pending(int per_frame, string where);
    logic [31:0] status;
    read_status(status);
    if (status[2] !== 1'b1 || status[15:8] !== 8'(per_frame))
      fail($sformatf("STATUS 0x%08h after %s, expected a change pending and PRB_PER_FRAME %0d", status, where, per_frame));
  endtask

  // One list on a carrier, sent in full, and its counters read back
  task automatic count_one_list(int carrier, int slot);
    fhs_stream_frames record;
    policy_must_send = 1'b1;
    send_desc(make_desc(carrier, slot, air_now() + 1200, rng.range(1, 6)));
    wait_desc_sent();
    record = model.open_list[carrier * 4 + slot];
    if (record == null) begin
      fail($sformatf("testbench: no list open on carrier %0d slot %0d", carrier, slot));
      return;
    end
    while (!(record.sent_all() && !frame_open))
      @(posedge core_clk);
    wait_core(8);
    check_carrier(carrier);
  endtask

  // Read driven outside the read process, with the core reset falling offset_ps from the
  // cfg edge that takes the address. The latency counts cfg edges from that edge to the
  // one that takes the response.
  int cfg_period_ps = 0;

  task automatic timed_read(input logic [11:0] address, input bit with_reset, input int offset_ps,
                            output logic [1:0] resp, output logic [31:0] data, output int latency,
                            output int actual_ps);
    realtime start;
    realtime handshake;
    realtime fall;
    bit      taken;
    resp = RESP_NONE;
    data = '0;
    latency = 0;
    @(posedge cfg_clk);
    start = $realtime;
    fork
      begin
        if (with_reset) begin
          #((4 * cfg_period_ps + offset_ps) / 1000.0);
          core_rst_n = 1'b0;
          fall = $realtime;
          model.core_reset();
          #(core_period * 6 + 0.01);
          core_rst_n = 1'b1;
        end
      end
      begin
        wait_cfg(3);
        #(DRIVE_DELAY);
        axil_araddr = address;
        axil_arvalid = 1'b1;
        axil_rready = 1'b1;
        @(posedge cfg_clk);
        handshake = $realtime;
        taken = axil_arready === 1'b1;
        #(DRIVE_DELAY);
        axil_arvalid = 1'b0;
        if (!taken)
          fail($sformatf("timed read of 0x%03h: arready low at the handshake edge", address));
        while (latency < 400) begin
          @(posedge cfg_clk);
          latency++;
          if (axil_rvalid === 1'b1) begin
            resp = axil_rresp;
            data = axil_rdata;
            break;
          end
        end
        #(DRIVE_DELAY);
        axil_rready = 1'b0;
        if (resp === RESP_NONE)
          fail($sformatf("timed read of 0x%03h got no response", address));
      end
    join
    if ($rtoi((handshake - start) * 1000.0 + 0.5) != 4 * cfg_period_ps)
      fail($sformatf("testbench: handshake %0.3f ns after the start edge, expected %0d ps", handshake - start,
                     4 * cfg_period_ps));
    actual_ps = with_reset ? $rtoi((fall - handshake) * 1000.0 + (fall >= handshake ? 0.5 : -0.5)) : 0;
  endtask

  // Latched high word and packet count read with the core reset falling at each offset from
  // the address handshake. Where the packet read is refused at once the core was seen in
  // reset as the read was taken up, and the high word must be refused the same way. Where
  // the packet read went on to the core, the core was still seen ready at that edge.
  task automatic test_latch_reset();
    logic [31:0] data;
    logic [31:0] packets_data;
    logic [31:0] high_data;
    logic [31:0] expected_high;
    logic [1:0]  resp;
    logic [1:0]  packets_resp;
    logic [1:0]  high_resp;
    longint      packets_before;
    int          packets_latency;
    int          high_latency;
    int          at_once;
    int          actual_ps;
    int          offset_ps;
    int          carrier;
    int          slot;
    logic [11:0] base;
    int          outcomes[string];
    string       outcome;
    string       first_at[string];
    string       last_at[string];
    realtime     edge_time;
    start_from_defaults();
    carrier = rng.range(0, CARRIERS - 1);
    base = REG_CNT + 12'(carrier * 16);
    slot = 0;

    // cfg period and the latency of a read answered at once
    @(posedge cfg_clk);
    edge_time = $realtime;
    @(posedge cfg_clk);
    cfg_period_ps = $rtoi(($realtime - edge_time) * 1000.0 + 0.5);
    timed_read(REG_ID, 1'b0, 0, resp, data, at_once, actual_ps);
    if (resp !== RESP_OKAY || data !== ID_VALUE)
      fail($sformatf("timed read of ID: 0x%08h response %0d", data, resp));

    // Both reads with the core running
    count_one_list(carrier, slot);
    timed_read(base, 1'b0, 0, resp, data, packets_latency, actual_ps);
    if (resp !== RESP_OKAY || data !== 32'(model.packets_sent[carrier]))
      fail($sformatf("packet count read 0x%08h response %0d, expected %0d", data, resp,
                     model.packets_sent[carrier]));
    read_reg(base + 12'd8, data);
    timed_read(base + 12'd12, 1'b0, 0, resp, data, high_latency, actual_ps);
    if (resp !== RESP_OKAY || data !== 32'(model.bytes_sent[carrier] >> 32))
      fail($sformatf("latched high word read 0x%08h response %0d", data, resp));
    note($sformatf("latch reset: carrier %0d, cfg period %0d ps, latency %0d cfg edges at once, %0d for the packet count, %0d for the latched high word",
                   carrier, cfg_period_ps, at_once, packets_latency, high_latency));

    // Sweep of the reset fall against the handshake, from 4.95 ns before it to 12.45 ns
    // after it. The 50 ps phase keeps every fall clear of a clock edge.
    for (offset_ps = -4950; offset_ps <= 12450; offset_ps += 200) begin
      slot = (slot + 1) % 4;
      count_one_list(carrier, slot);
      packets_before = model.packets_sent[carrier];
      timed_read(base, 1'b1, offset_ps, packets_resp, packets_data, packets_latency, actual_ps);
      if (actual_ps != offset_ps)
        fail($sformatf("testbench: reset fell %0d ps from the handshake, %0d ps asked", actual_ps, offset_ps));
      wait_core_ready();

      slot = (slot + 1) % 4;
      count_one_list(carrier, slot);
      read_reg(base + 12'd8, data);
      if (data !== model.bytes_sent[carrier][31:0])
        fail($sformatf("bytes low word %0d, expected %0d", data, model.bytes_sent[carrier][31:0]));
      expected_high = 32'(model.bytes_sent[carrier] >> 32);
      timed_read(base + 12'd12, 1'b1, offset_ps, high_resp, high_data, high_latency, actual_ps);
      wait_core_ready();

      if (packets_resp === RESP_OKAY && packets_data !== 32'(packets_before))
        fail($sformatf("reset at %0d ps: packet count %0d, expected %0d", offset_ps, packets_data, packets_before));
      if (packets_resp === RESP_SLVERR && packets_data !== 32'h0)
        fail($sformatf("reset at %0d ps: packet read refused with data 0x%08h", offset_ps, packets_data));
      if (high_resp === RESP_OKAY && high_data !== expected_high)
        fail($sformatf("reset at %0d ps: latched high word 0x%08h, expected 0x%08h", offset_ps, high_data,
                       expected_high));
      if (high_resp === RESP_SLVERR && high_data !== 32'h0)
        fail($sformatf("reset at %0d ps: latched high word refused with data 0x%08h", offset_ps, high_data));
      if (!(packets_resp inside {RESP_OKAY, RESP_SLVERR}) || !(high_resp inside {RESP_OKAY, RESP_SLVERR}))
        fail($sformatf("reset at %0d ps: responses %0d and %0d", offset_ps, packets_resp, high_resp));

      if (packets_resp === RESP_SLVERR && packets_latency == at_once) begin
        outcome = "both refused at once";
        if (high_resp !== RESP_SLVERR || high_latency != at_once)
          fail($sformatf("reset at %0d ps: packet read refused at once, latched high word response %0d after %0d edges",
                         offset_ps, high_resp, high_latency));
      end else if (high_latency == at_once) begin
        outcome = packets_resp === RESP_OKAY ? "both answered" : "packet read cut in the core, high word answered";
        if (high_resp !== RESP_OKAY)
          fail($sformatf("reset at %0d ps: packet read taken up with the core ready, latched high word response %0d",
                         offset_ps, high_resp));
      end else begin
        outcome = "high word answered late";
        if (packets_resp === RESP_OKAY && high_latency <= packets_latency && high_resp !== RESP_OKAY)
          fail($sformatf("reset at %0d ps: packet read answered after %0d edges, latched high word refused after %0d",
                         offset_ps, packets_latency, high_latency));
      end
      outcomes[outcome]++;
      if (!first_at.exists(outcome))
        first_at[outcome] = $sformatf("%0.2f", offset_ps / 1000.0);
      last_at[outcome] = $sformatf("%0.2f", offset_ps / 1000.0);
    end
    foreach (outcomes[what])
      note($sformatf("latch reset: %s %0d times, from %s to %s ns", what, outcomes[what], first_at[what],
                     last_at[what]));

    // Latched high word read with the core held in reset
    slot = (slot + 1) % 4;
    count_one_list(carrier, slot);
    read_reg(base + 12'd8, data);
    // read_reg returns on a cfg falling edge, which is also a core rising edge, so the reset
    // moves off it both ways
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    model.core_reset();
    wait_cfg(6);
    read_reg(base + 12'd12, data, RESP_SLVERR);
    if (data !== 32'h0)
      fail($sformatf("latched high word read in a core reset returned 0x%08h", data));
    read_reg(base, data, RESP_SLVERR);
    if (data !== 32'h0)
      fail($sformatf("packet count read in a core reset returned 0x%08h", data));
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    wait_core_ready();
    check_carrier(carrier);
    check_drop_registers();
    final_checks();
  endtask

  // What each reset leaves to check: the configuration at its reset values, the core ready
  // with its drop counts cleared, the lists of the old time base gone. The configuration is
  // restored once the lists have drained.
  task automatic recover_from_resets(bit core, bit cfg, bit air);
    if (cfg) begin
      check_config_registers();
      expect_reg(REG_FS_COUNT, 0, "FS_COUNT after a cfg reset");
    end
    wait_core_ready();
    if (air) begin
      wait_core(2000);
      model.forget_old_lists();
    end
    if (core)
      check_drop_registers();
    wait_drained();
    if (cfg)
      restore_config();
  endtask

  // Two resets at their minimum length in mid-traffic. The second is asserted at each offset
  // from the first, so that the two come one after the other, overlap, or one lies inside
  // the other, each pair in both orders.
  task automatic test_reset_pairs();
    string  pairs[3][2] = '{'{"core", "cfg"}, '{"core", "air"}, '{"cfg", "air"}};
    string  relations[3] = '{"one after the other", "overlapping", "one inside the other"};
    real    offsets[7] = '{-12.0, -6.0, -3.0, 0.0, 3.0, 6.0, 12.0};
    int     seen[string];
    string  relation;
    string  first;
    string  second;
    string  key;
    int     count;
    longint waited;
    real    start;
    start_from_defaults();
    foreach (pairs[p]) begin
      first = pairs[p][0];
      second = pairs[p][1];
      foreach (offsets[k]) begin
        traffic_cursor = air_now();
        policy_must_send = 1'b0;
        traffic_stop = 1'b0;
        fork
          symbol_traffic(3, 4, 8, 1, 0, 2000);
        join_none
        waited = cycle;
        while (frame_beats == 0 && cycle - waited < 5000)
          @(posedge core_clk);

        // The descriptor stream stops first, because a descriptor held across an air reset
        // would carry a deadline of the old time base into the new one. Frames go on.
        traffic_stop = 1'b1;
        flush_desc_fifo();
        wait_desc_sent();
        while (frame_beats == 0 && cycle - waited < 5000)
          @(posedge core_clk);

        // Both fall after a delay within a core cycle drawn from the seed, the second exactly the
        // offset after the first, so that each relation comes from its offsets whatever the seed.
        // A negative offset delays the first reset.
        reset_met_frame.delete();
        start = core_period * rng.range(50, 950) / 1000.0;
        fork
          reset_pulse(first, start + (offsets[k] < 0.0 ? -offsets[k] : 0.0));
          reset_pulse(second, start + (offsets[k] > 0.0 ? offsets[k] : 0.0));
        join
        if (!(reset_met_frame[first] || reset_met_frame[second]))
          fail($sformatf("testbench: %s and %s resets %0.1f ns apart met no frame on the MAC stream", first, second,
                         offsets[k]));

        if (reset_rise_at[first] < reset_fall_at[second] || reset_rise_at[second] < reset_fall_at[first])
          relation = relations[0];
        else if ((reset_fall_at[first] <= reset_fall_at[second] && reset_rise_at[second] <= reset_rise_at[first]) ||
                 (reset_fall_at[second] <= reset_fall_at[first] && reset_rise_at[first] <= reset_rise_at[second]))
          relation = relations[2];
        else
          relation = relations[1];
        key = $sformatf("%s and %s %s", first, second, relation);
        seen[key] = seen.exists(key) ? seen[key] + 1 : 1;
        note($sformatf("reset pairs: %s %0.3f to %0.3f ns, %s %0.3f to %0.3f ns, %s", first, reset_fall_at[first],
                       reset_rise_at[first], second, reset_fall_at[second], reset_rise_at[second], relation));
        recover_from_resets(first == "core", first == "cfg" || second == "cfg", second == "air");

        // A frame start and a round of lists that must all be sent
        frame_start_pulse(count);
        check_frame_start(count);
        traffic_cursor = air_now();
        policy_must_send = 1'b1;
        traffic_stop = 1'b0;
        symbol_traffic(2, 4, 8, 1, 0, 2000);
        wait_drained();
        policy_must_send = 1'b0;
      end
      foreach (relations[r]) begin
        key = $sformatf("%s and %s %s", first, second, relations[r]);
        note($sformatf("reset pairs: %s %0d times", key, seen.exists(key) ? seen[key] : 0));
        if (!seen.exists(key))
          fail($sformatf("testbench: reset pairs never had %s", key));
      end
    end
    final_checks();
  endtask

  // A list waits in the sorter while the reset meets a Gray transfer, and another list is
  // sent after it. The air time that the core then reports must follow our count.
  task automatic check_air_time(string where);
    int          earliest;
    logic [31:0] value;
    earliest = air_now() - NOW_TOLERANCE;
    read_reg(REG_AIR_TIME, value);
    if (time_diff(value, earliest) > time_diff(air_now(), earliest))
      fail($sformatf("%s: AIR_TIME %0d, our count %0d to %0d", where, value, earliest + NOW_TOLERANCE, air_now()));
  endtask

  // Air and core resets at each quarter of a core cycle over seven core cycles from an air
  // edge, which spans a Gray sample from its launch until the core has taken it, then cfg
  // resets at each cfg cycle across a frame-start capture
  task automatic test_crossing_resets();
    string       which;
    int          carrier;
    int          count;
    int          second_count;
    int          outcomes[string];
    logic [31:0] count_value;
    logic [31:0] time_value;
    start_from_defaults();
    write_reg(REG_WINDOW, 1000);
    wait_cfg(4);

    for (int pass = 0; pass < 2; pass++) begin
      which = reset_names[2 - 2 * pass];
      for (int step = 0; step < 28; step++) begin
        carrier = (pass * 28 + step) % CARRIERS;
        policy_must_drop = 1'b1;
        send_desc(make_desc(carrier, 0, air_now() + 3000, 2));
        policy_must_drop = 1'b0;
        wait_desc_sent();
        wait_core(INTAKE_LATENCY + 8);

        // 13 ps keeps each fall off the clock edges
        @(posedge air_clk);
        reset_pulse(which, step * core_period / 4.0 + 0.013);
        wait_core_ready();
        check_air_time($sformatf("%s reset %0d quarter cycles after an air edge", which, step));
        if (which == "air") begin
          wait_core(200);
          model.forget_old_lists();
        end else begin
          check_drop_registers();
        end

        policy_must_send = 1'b1;
        send_desc(make_desc(carrier, 1, air_now() + 700, 2));
        policy_must_send = 1'b0;
        wait_drained();
      end
      check_counters_of(pass * 28, 28);
    end

    // cfg resets from three cfg cycles before a frame-start pulse to ten after it. A capture
    // that reached the cfg side before the reset is cleared, one that arrives after the reset
    // is reported, and none is reported twice.
    for (int step = 0; step < 14; step++) begin
      fork
        begin
          wait_cfg(3);
          frame_start_pulse(count);
        end
        begin
          wait_cfg(step);
          cfg_reset_pulse(4);
        end
      join
      wait_cfg(20);
      read_reg(REG_FS_COUNT, count_value);
      read_reg(REG_FS_TIME, time_value);
      if (count_value == 0) begin
        outcomes["cleared or lost"]++;
        if (time_value !== 0)
          fail($sformatf("cfg reset %0d cfg cycles into a capture: FS_COUNT 0 with FS_TIME %0d", step, time_value));
      end else if (count_value == 1) begin
        outcomes["reported after the reset"]++;
        if (!capture_matches(count, time_value))
          fail($sformatf("cfg reset %0d cfg cycles into a capture: FS_TIME %0d for a pulse at our count %0d", step,
                         time_value, count));
      end else begin
        fail($sformatf("cfg reset %0d cfg cycles into a capture: FS_COUNT %0d", step, count_value));
      end
      fs_count_expected = count_value;
      frame_start_pulse(second_count);
      check_frame_start(second_count);
    end
    foreach (outcomes[what])
      note($sformatf("crossing resets: capture %s %0d times", what, outcomes[what]));
    if (outcomes.size() != 2)
      fail("testbench: the cfg resets did not span a capture transfer");
    restore_config();
    final_checks();
  endtask

  // Write and read channels driven outside the server processes, offered from the release of
  // a reset so that the first cfg edge after it sees them. Returns both responses.
  task automatic first_cycle_access(input logic [11:0] write_address, input logic [31:0] write_value,
                                    input logic [11:0] read_address, output logic [1:0] write_response,
                                    output logic [1:0] read_response, output logic [31:0] read_value);
    bit write_on;
    bit read_on;
    bit write_open;
    bit read_open;
    int waited;
    write_on = write_address != 12'hFFF;
    read_on = read_address != 12'hFFF;
    write_response = RESP_NONE;
    read_response = RESP_NONE;
    read_value = '0;
    if (write_on) begin
      axil_awaddr = write_address;
      axil_awvalid = 1'b1;
      axil_wdata = write_value;
      axil_wstrb = 4'hF;
      axil_wvalid = 1'b1;
      axil_bready = 1'b1;
    end
    if (read_on) begin
      axil_araddr = read_address;
      axil_arvalid = 1'b1;
      axil_rready = 1'b1;
    end
    write_open = write_on;
    read_open = read_on;
    waited = 0;
    while ((write_open || read_open) && waited < 400) begin
      bit aw_taken;
      bit w_taken;
      bit ar_taken;
      bit b_taken;
      bit r_taken;
      @(posedge cfg_clk);
      waited++;
      aw_taken = axil_awvalid && axil_awready === 1'b1;
      w_taken = axil_wvalid && axil_wready === 1'b1;
      ar_taken = axil_arvalid && axil_arready === 1'b1;
      b_taken = write_open && axil_bvalid === 1'b1;
      r_taken = read_open && axil_rvalid === 1'b1;
      if (b_taken)
        write_response = axil_bresp;
      if (r_taken) begin
        read_response = axil_rresp;
        read_value = axil_rdata;
      end
      #(DRIVE_DELAY);
      if (aw_taken)
        axil_awvalid = 1'b0;
      if (w_taken)
        axil_wvalid = 1'b0;
      if (ar_taken)
        axil_arvalid = 1'b0;
      if (b_taken) begin
        axil_bready = 1'b0;
        write_open = 1'b0;
      end
      if (r_taken) begin
        axil_rready = 1'b0;
        read_open = 1'b0;
      end
    end
    if (write_open || read_open)
      fail($sformatf("AXI4-Lite access in the first cycle after a reset got no response (write 0x%03h, read 0x%03h)",
                     write_address, read_address));
  endtask

  // AXI4-Lite around the resets: a write and a read in the first cfg cycle after a cfg reset,
  // header writes cut by a cfg reset and followed by one in the first cycle after it, header
  // reads cut by either reset, and accesses to core state in the first cfg cycle after a
  // core reset
  task automatic test_axil_resets();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [1:0]  resp;
    logic [27:0] old_entry;
    logic [27:0] cut_entry;
    logic [27:0] fresh_entry;
    logic [11:0] header;
    int          carrier;
    int          outcomes[string];
    start_from_defaults();
    carrier = rng.range(0, CARRIERS - 1);
    header = REG_HDR + 12'(carrier * 4);

    // A configuration write and a read of another register
    for (int round = 0; round < 4; round++) begin
      value = rng.range(1000, 30000);
      cfg_reset_pulse(4);
      first_cycle_access(REG_WINDOW, value, round % 2 ? REG_RATE : REG_MTU, write_response, read_response, data);
      if (write_response !== RESP_OKAY)
        fail($sformatf("WINDOW write in the first cycle after a cfg reset: response %0d", write_response));
      else
        model_write(REG_WINDOW, value, 4'hF);
      if (read_response !== RESP_OKAY || data !== (round % 2 ? model.cfg.rate : model.cfg.mtu))
        fail($sformatf("read in the first cycle after a cfg reset: 0x%08h response %0d", data, read_response));
      expect_reg(REG_WINDOW, value, "WINDOW written in the first cycle after a cfg reset");
    end
    restore_config();

    // Header writes cut at each cfg cycle, then a write in the first cycle after the reset.
    // Nothing of the cut write may land once the reset has been released.
    for (int offset = 0; offset < 12; offset++) begin
      old_entry = model.header[carrier];
      cut_entry = {16'(old_entry[27:12] ^ 16'h2400), 12'(old_entry[11:0] ^ 12'h0C3)};
      fresh_entry = {16'(old_entry[27:12] ^ 16'h0081), 12'(old_entry[11:0] ^ 12'h910)};
      fork
        begin
          axil_write(header, {4'h0, cut_entry}, 4'hF, resp);
          if (resp === RESP_OKAY)
            outcomes["cut header write answered"]++;
          else
            outcomes["cut header write ended"]++;
          if (resp !== RESP_OKAY && resp !== RESP_NONE)
            fail($sformatf("header write cut by a cfg reset at %0d: response %0d", offset, resp));
        end
        begin
          @(posedge cfg_clk);
          repeat (offset) @(posedge cfg_clk);
          cfg_reset_pulse(4);
        end
      join
      first_cycle_access(header, {4'h0, fresh_entry}, 12'hFFF, write_response, read_response, data);
      if (write_response !== RESP_OKAY)
        fail($sformatf("header write in the first cycle after a cfg reset at %0d: response %0d", offset,
                       write_response));
      else
        model.header[carrier] = fresh_entry;
      read_reg(header, data);
      wait_cfg(40);
      read_reg(header, value);
      if (data[27:0] !== model.header[carrier] || value[27:0] !== model.header[carrier])
        fail($sformatf("header entry after a write cut at %0d and one in the first cycle: 0x%07h then 0x%07h, expected 0x%07h",
                       offset, data[27:0], value[27:0], model.header[carrier]));
      write_reg(header, {4'h0, old_entry});
    end
    restore_config();

    // Header reads cut by a cfg reset and by a core reset at each cfg cycle
    for (int pass = 0; pass < 2; pass++)
      for (int offset = 0; offset < 12; offset++) begin
        string which;
        which = reset_names[1 - pass];
        fork
          begin
            axil_read(header, data, resp);
            if (resp === RESP_OKAY)
              outcomes[{which, " reset, header read answered"}]++;
            else
              outcomes[{which, " reset, header read cut"}]++;
            if (resp === RESP_OKAY && data[27:0] !== model.header[carrier])
              fail($sformatf("header read cut by a %s reset at %0d returned 0x%07h, expected 0x%07h", which, offset,
                             data[27:0], model.header[carrier]));
            else if (resp !== RESP_OKAY && resp !== (pass == 0 ? RESP_NONE : RESP_SLVERR))
              fail($sformatf("header read cut by a %s reset at %0d: response %0d", which, offset, resp));
          end
          begin
            @(posedge cfg_clk);
            repeat (offset) @(posedge cfg_clk);
            if (pass == 0)
              cfg_reset_pulse(4);
            else
              core_reset_pulse(4);
          end
        join
        if (pass == 0)
          wait_cfg(4);
        else
          wait_core_ready();
      end
    restore_config();

    // Counter read, header read and header write taken at the first cfg edge from the third
    // core edge after the release, where the core has left its reset but clears its counters
    for (int kind = 0; kind < 3; kind++) begin
      old_entry = model.header[carrier];
      core_reset_pulse(4);
      repeat (2) @(posedge core_clk);
      #(DRIVE_DELAY);
      case (kind)
        0: first_cycle_access(12'hFFF, 0, REG_CNT + 12'(carrier * 16), write_response, read_response, data);
        1: first_cycle_access(12'hFFF, 0, header, write_response, read_response, data);
        default: first_cycle_access(header, {4'h0, ~old_entry}, 12'hFFF, write_response, read_response, data);
      endcase
      if (kind == 0 && (read_response !== RESP_SLVERR || data !== 32'h0))
        fail($sformatf("counter read in the first cycle after a core reset: 0x%08h response %0d", data, read_response));
      if (kind == 1 && (read_response !== RESP_SLVERR || data !== 32'h0))
        fail($sformatf("header read in the first cycle after a core reset: 0x%08h response %0d", data, read_response));
      if (kind == 2 && write_response !== RESP_SLVERR)
        fail($sformatf("header write in the first cycle after a core reset: response %0d", write_response));
      wait_core_ready();
      expect_reg(header, {4'h0, model.header[carrier]}, "header entry after accesses refused after a core reset");
    end
    foreach (outcomes[what])
      note($sformatf("axil resets: %s %0d times", what, outcomes[what]));
    check_drop_registers();
    final_checks();
  endtask

  //--------------------------------------------------------------------------
  // Run
  //--------------------------------------------------------------------------

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("next=%s", next_test));
    void'($value$plusargs("next_seed=%d", next_seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("start=%s", start_state));
    run_tests.push_back(test_name);
    if (next_test != "")
      run_tests.push_back(next_test);
    rng = new(seed);
    model = new();
    air_phase = 0.05 + (rng.next() % 1900) / 1000.0;
    if (start_state == "random") begin
      core_clock_start = rng.range(0, 8000) / 1000.0;
      air_clock_start = rng.range(0, 8000) / 1000.0;
    end
    note($sformatf("test %s seed %0d, core period %0.6f ns, air phase %0.3f ns", test_name, seed,
                   core_period, air_phase));
    clocks_running = 1'b1;
    power_up();
    model.pops_read = pops_read;
    note(pops_read ? "pops read from the design" : "pops not read, the ports alone are seen");
    foreach (run_tests[i])
      if (!(run_tests[i] inside {"workload", "random", "core_reset", "cfg_reset", "air_reset", "reset_sweep",
                                 "sorter_fill", "short_frames", "intake_burst", "drop_storm", "stall_cases",
                                 "registers", "counter_updates", "list_chain", "latch_reset", "reset_pairs",
                                 "crossing_resets", "axil_resets", "queue_worst", "size_changes",
                                 "size_resets", "cfg_reset_at_pop", "drop_walk", "drop_walk_queues"})) begin
        fail($sformatf("unknown test %s", run_tests[i]));
        next_test = "";
        finish_bench();
      end
    test_started = 1'b1;
  end

  // One process a test keeps each compiled process small
  bit    test_started = 1'b0;
  string run_tests[$];

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "cfg_reset") begin
      test_cfg_reset();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "air_reset") begin
      test_air_reset();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "sorter_fill") begin
      test_sorter_fill();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "short_frames") begin
      test_short_frames();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "intake_burst") begin
      test_intake_burst();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "drop_storm") begin
      test_drop_storm();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "stall_cases") begin
      test_stall_cases();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name != "counter_updates")
      wait (next_started);
    if (test_name == "counter_updates") begin
      test_counter_updates();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name != "list_chain")
      wait (next_started);
    if (test_name == "list_chain") begin
      test_list_chain();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name != "latch_reset")
      wait (next_started);
    if (test_name == "latch_reset") begin
      test_latch_reset();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name != "reset_pairs")
      wait (next_started);
    if (test_name == "reset_pairs") begin
      test_reset_pairs();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name != "crossing_resets")
      wait (next_started);
    if (test_name == "crossing_resets") begin
      test_crossing_resets();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name != "axil_resets")
      wait (next_started);
    if (test_name == "axil_resets") begin
      test_axil_resets();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name != "queue_worst")
      wait (next_started);
    if (test_name == "queue_worst") begin
      test_queue_worst();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name != "size_changes")
      wait (next_started);
    if (test_name == "size_changes") begin
      test_size_changes();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name != "size_resets")
      wait (next_started);
    if (test_name == "size_resets") begin
      test_size_resets();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name != "cfg_reset_at_pop")
      wait (next_started);
    if (test_name == "cfg_reset_at_pop") begin
      test_cfg_reset_at_pop();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name != "drop_walk")
      wait (next_started);
    if (test_name == "drop_walk") begin
      test_drop_walk();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name != "drop_walk_queues")
      wait (next_started);
    if (test_name == "drop_walk_queues") begin
      test_drop_walk_queues();
      finish_bench();
    end
  end

endmodule
