// Packet builder: turns the sections of a popped list into Ethernet frames on the MAC stream.
// We read the carrier's VLAN and eAxC IDs at the pop, split each section into frames and request their payload
// ahead of the output, then send two header beats and the payload merged byte-aligned behind them.
// A frame that is late when its first beat would go out is dropped and its payload discarded, and every list
// ends with one counter update.
module fhs_builder
  import fhs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [TIME_W-1:0]     now,
  input  logic                  now_valid,

  // Configuration
  input  logic [7:0]            cfg_prb_bytes,
  input  logic [7:0]            cfg_prb_per_frame,
  input  logic                  cfg_comp_en,
  input  logic [7:0]            cfg_comp_hdr,
  input  logic [47:0]           cfg_mac_da,
  input  logic [47:0]           cfg_mac_sa,
  input  logic [2:0]            cfg_vlan_pcp,

  // Pop from the window
  input  logic                  pop,
  input  logic [LIST_W-1:0]     pop_list,

  // Descriptors from the walker
  input  logic                  bd_valid,
  input  fhs_desc_t             bd_desc,
  input  logic                  bd_first,
  input  logic                  bd_last,
  output logic                  bd_room,

  // To the window
  output logic                  builder_pop_ok,
  output logic                  builder_idle,
  output logic                  debit_valid,
  output logic [13:0]           debit_bytes,

  // Counter update, one per list
  output logic                  upd_valid,
  input  logic                  upd_ready,
  output logic [CARRIER_W-1:0]  upd_carrier,
  output logic [19:0]           upd_packets,
  output logic [31:0]           upd_bytes,
  output logic [19:0]           upd_drops,

  // Host access to the header table
  input  logic                  hdr_req,
  input  logic                  hdr_we,
  input  logic [5:0]            hdr_addr,
  input  logic [27:0]           hdr_wdata,
  output logic                  hdr_ack,
  output logic [27:0]           hdr_rdata,

  // Payload request out
  output logic [17:0]           plreq_addr,
  output logic [13:0]           plreq_len,
  output logic                  plreq_valid,
  input  logic                  plreq_ready,

  // Payload data in
  input  logic [127:0]          pldat_tdata,
  input  logic                  pldat_tlast,
  input  logic                  pldat_tvalid,
  output logic                  pldat_tready,

  // MAC stream out
  output logic [127:0]          mac_tdata,
  output logic [15:0]           mac_tkeep,
  output logic                  mac_tlast,
  output logic                  mac_tvalid,
  input  logic                  mac_tready
);

  // Beats the MAC may still have to take from earlier lists at a pop
  localparam int POP_BEATS = 7;

  typedef enum logic [1:0] {
    OUTPUT_IDLE,
    OUTPUT_HEADER,
    OUTPUT_PAYLOAD,
    OUTPUT_DISCARD
  } output_state_t;

  // Header table
  logic                  header_ce;
  logic                  header_we;
  logic [5:0]            header_addr;
  logic [27:0]           header_rdata;
  logic                  host_access;
  logic                  host_wait;

  // Lists
  logic                  popped;
  logic [LIST_W-1:0]     popped_list;
  logic                  list_parity;
  logic                  arriving_parity;
  logic                  list_open;
  fhs_hdr_word_t         list_header [2];
  fhs_hdr_word_t         head_header;

  // Oldest frame
  logic                  head_valid;
  logic                  head_late;
  logic                  head_accepted;
  logic                  head_due;
  logic                  head_requested;
  logic                  head_list_last;
  logic                  head_parity;
  logic [CARRIER_W-1:0]  head_carrier;
  logic [7:0]            head_frame_id;
  logic [3:0]            head_subframe_id;
  logic [5:0]            head_slot_id;
  logic [3:0]            head_symbol_id;
  logic [11:0]           head_section_id;
  logic [9:0]            head_start_prb;
  logic [7:0]            head_prb_count;
  logic [13:0]           head_length;
  logic                  head_pop;
  logic [2:0]            frame_count;
  logic                  split_idle;
  logic                  payload_end;

  // Output control
  output_state_t         output_state;
  logic                  decide;
  logic                  drop;
  logic                  start;
  logic                  header_beat;
  logic                  payload_beat;
  logic                  discard_take;
  logic                  payload_done;
  logic [10:0]           beats_left;
  logic [3:0]            last_bytes;
  logic [14:0]           frame_length;
  logic [15:0]           ecpri_size;
  logic                  beat_push;
  logic                  beat_first;
  logic                  beat_header;
  logic                  beat_last;
  logic [15:0]           beat_keep;
  logic                  payload_take;
  logic                  first_cancel;
  logic                  first_waiting;
  logic                  first_loaded;
  logic                  beat_room;
  logic                  payload_present;
  logic                  payload_last;
  logic [7:0]            first_byte [16];
  logic [7:0]            second_byte [16];
  logic [127:0]          header_data;
  logic [31:0]           carry_data;

  // Sequence IDs
  logic [7:0]            sequence_table [CARRIERS];
  logic [CARRIERS-1:0]   sequence_clock;
  logic [7:0]            sequence_id;
  logic [CARRIER_W-1:0]  sequence_carrier;

  // Counter accounting
  logic                  account_valid;
  logic                  account_sent;
  logic                  account_last;
  logic [CARRIER_W-1:0]  account_carrier;
  logic                  account_stall;
  logic                  account_emit;
  logic [19:0]           list_packets;
  logic [31:0]           list_bytes;
  logic [19:0]           list_drops;
  logic [19:0]           packets_sum;
  logic [31:0]           bytes_sum;
  logic [19:0]           drops_sum;

  // Pop permission
  logic [10:0]           beats_now;
  logic [10:0]           head_beats;
  logic                  head_beats_fresh;
  logic [10:0]           queued_beats;
  logic                  queued_ready;
  logic                  queued_late_start;
  logic [10:0]           pop_beats;
  logic [10:0]           old_beats;
  logic                  frames_clear;

  // Header table, the pop read first and host accesses in other cycles
  assign host_access = hdr_req && !hdr_ack && !host_wait && !pop;
  assign header_ce = pop || host_access;
  assign header_we = host_access && hdr_we;
  assign header_addr = pop ? pop_list[LIST_W-1:2] : hdr_addr;

  fhs_sram_sp #(
    .WORDS (64),
    .BITS  (28)
  ) u_header_mem (
    .clk   (clk),
    .test_en (scan_en),
    .ce    (header_ce),
    .we    (header_we),
    .addr  (header_addr),
    .wdata (hdr_wdata),
    .rdata (header_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      host_wait <= 1'b0;
      hdr_ack <= 1'b0;
    end else begin
      host_wait <= host_access;
      if (host_wait)
        hdr_ack <= 1'b1;
      else if (!hdr_req)
        hdr_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (host_wait)
      hdr_rdata <= header_rdata;
  end

  // Lists alternate between two header words. The first descriptor comes the cycle after the pop,
  // together with the header table word.
  assign arriving_parity = list_parity ^ bd_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      popped <= 1'b0;
      list_parity <= 1'b0;
      list_open <= 1'b0;
    end else begin
      popped <= pop;
      if (bd_valid) begin
        list_parity <= arriving_parity;
        list_open <= !bd_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    popped_list <= pop_list;
    if (popped && bd_valid && bd_first)
      list_header[arriving_parity] <= header_rdata;
  end

  assign head_header = list_header[head_parity];

  fhs_builder_frames u_frames (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .now               (now),
    .now_valid         (now_valid),
    .cfg_prb_bytes     (cfg_prb_bytes),
    .cfg_prb_per_frame (cfg_prb_per_frame),
    .bd_valid          (bd_valid),
    .bd_desc           (bd_desc),
    .bd_last           (bd_last),
    .bd_parity         (arriving_parity),
    .bd_room           (bd_room),
    .plreq_addr        (plreq_addr),
    .plreq_len         (plreq_len),
    .plreq_valid       (plreq_valid),
    .plreq_ready       (plreq_ready),
    .payload_end       (payload_end),
    .head_valid        (head_valid),
    .head_late         (head_late),
    .head_accepted     (head_accepted),
    .head_due          (head_due),
    .head_requested    (head_requested),
    .head_list_last    (head_list_last),
    .head_parity       (head_parity),
    .head_carrier      (head_carrier),
    .head_frame_id     (head_frame_id),
    .head_subframe_id  (head_subframe_id),
    .head_slot_id      (head_slot_id),
    .head_symbol_id    (head_symbol_id),
    .head_section_id   (head_section_id),
    .head_start_prb    (head_start_prb),
    .head_prb_count    (head_prb_count),
    .head_length       (head_length),
    .head_pop          (head_pop),
    .frame_count       (frame_count),
    .split_idle        (split_idle)
  );

  // Output control. A frame starts when its first payload beat is here or due within a cycle, so that
  // the third beat never waits. A late frame is dropped at once, even while the MAC holds the output.
  // The frame takes its sequence ID, debit and count only when its first beat reaches the output register.
  assign decide = output_state == OUTPUT_IDLE && head_valid && !account_stall;
  assign drop = decide && head_late;
  assign start = decide && !head_late && beat_room && (payload_present || head_due);
  assign first_cancel = first_waiting && head_late;
  assign header_beat = output_state == OUTPUT_HEADER && beat_room;
  assign payload_beat = output_state == OUTPUT_PAYLOAD && beat_room && (payload_done || payload_present);
  assign discard_take = output_state == OUTPUT_DISCARD && payload_present;

  assign beat_push = start || header_beat || payload_beat;
  assign beat_first = output_state == OUTPUT_IDLE;
  assign beat_header = output_state != OUTPUT_PAYLOAD;
  assign beat_last = output_state == OUTPUT_PAYLOAD && beats_left == 11'd1;
  assign beat_keep = beat_last && last_bytes != 4'd0 ? (16'd1 << last_bytes) - 16'd1 : 16'hFFFF;
  assign payload_take = (payload_beat && !payload_done) || discard_take;
  assign head_pop = header_beat || (drop && !head_requested) || (discard_take && payload_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      output_state <= OUTPUT_IDLE;
      payload_done <= 1'b0;
      beats_left <= '0;
      last_bytes <= '0;
    end else begin
      case (output_state)
        OUTPUT_IDLE: begin
          if (start)
            output_state <= OUTPUT_HEADER;
          else if (drop && head_requested)
            output_state <= OUTPUT_DISCARD;
        end
        OUTPUT_HEADER: begin
          if (first_cancel)
            output_state <= OUTPUT_DISCARD;
          else if (header_beat)
            output_state <= OUTPUT_PAYLOAD;
        end
        OUTPUT_PAYLOAD: begin
          if (payload_beat && beat_last)
            output_state <= OUTPUT_IDLE;
        end
        default: begin
          if (discard_take && payload_last)
            output_state <= OUTPUT_IDLE;
        end
      endcase
      if (start) begin
        payload_done <= 1'b0;
        beats_left <= beats_now;
        last_bytes <= head_length[3:0] + (cfg_comp_en ? 4'd4 : 4'd2);
      end else begin
        if (payload_beat && !payload_done && payload_last)
          payload_done <= 1'b1;
        if (header_beat || payload_beat)
          beats_left <= beats_left - 11'd1;
      end
    end
  end

  // Beats after the first, ceil((length + header) / 16) - 1
  assign beats_now = 11'((15'(head_length) + (cfg_comp_en ? 15'd35 : 15'd33)) >> 4);

  always_ff @(posedge clk) begin
    if (start)
      frame_length <= 15'(head_length) + (cfg_comp_en ? 15'(HDR_BYTES_COMP) : 15'(HDR_BYTES));
  end

  assign ecpri_size = 16'(frame_length) - 16'd22;

  // Header beats
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      first_byte[i] = cfg_mac_da[8 * (5 - i) +: 8];
      first_byte[6 + i] = cfg_mac_sa[8 * (5 - i) +: 8];
    end
    first_byte[12] = ETHERTYPE_VLAN[15:8];
    first_byte[13] = ETHERTYPE_VLAN[7:0];
    first_byte[14] = {cfg_vlan_pcp, 1'b0, head_header.vlan_id[11:8]};
    first_byte[15] = head_header.vlan_id[7:0];
  end

  // eCPRI common header and U-plane section header
  always_comb begin
    second_byte[0] = ETHERTYPE_ECPRI[15:8];
    second_byte[1] = ETHERTYPE_ECPRI[7:0];
    second_byte[2] = 8'h10;
    second_byte[3] = 8'h00;
    second_byte[4] = ecpri_size[15:8];
    second_byte[5] = ecpri_size[7:0];
    second_byte[6] = head_header.eaxc_id[15:8];
    second_byte[7] = head_header.eaxc_id[7:0];
    second_byte[8] = sequence_id;
    second_byte[9] = 8'h80;
    second_byte[10] = 8'h90;
    second_byte[11] = head_frame_id;
    second_byte[12] = {head_subframe_id, head_slot_id[5:2]};
    second_byte[13] = {head_slot_id[1:0], 2'b00, head_symbol_id};
    second_byte[14] = head_section_id[11:4];
    second_byte[15] = {head_section_id[3:0], 2'b00, head_start_prb[9:8]};
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      header_data[8 * i +: 8] = output_state == OUTPUT_HEADER ? second_byte[i] : first_byte[i];
    end
  end

  // Header bytes 32 to 35 enter the merge as the first carry
  assign carry_data = {8'h00, cfg_comp_hdr, head_prb_count, head_start_prb[7:0]};

  fhs_builder_merge u_merge (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_comp_en     (cfg_comp_en),
    .beat_push       (beat_push),
    .beat_first      (beat_first),
    .beat_header     (beat_header),
    .header_data     (header_data),
    .beat_last       (beat_last),
    .beat_keep       (beat_keep),
    .carry_load      (header_beat),
    .carry_data      (carry_data),
    .payload_take    (payload_take),
    .first_cancel    (first_cancel),
    .beat_room       (beat_room),
    .first_waiting   (first_waiting),
    .first_loaded    (first_loaded),
    .payload_present (payload_present),
    .payload_last    (payload_last),
    .payload_end     (payload_end),
    .pldat_tdata     (pldat_tdata),
    .pldat_tlast     (pldat_tlast),
    .pldat_tvalid    (pldat_tvalid),
    .pldat_tready    (pldat_tready),
    .mac_tdata       (mac_tdata),
    .mac_tkeep       (mac_tkeep),
    .mac_tlast       (mac_tlast),
    .mac_tvalid      (mac_tvalid),
    .mac_tready      (mac_tready)
  );

  // Sequence IDs, read at the first push and written back once the first beat is in the output register
  always_ff @(posedge clk) begin
    if (start) begin
      sequence_id <= sequence_table[head_carrier];
      sequence_carrier <= head_carrier;
    end
  end

  for (genvar c = 0; c < CARRIERS; c++) begin : g_sequence
    logic [7:0] count;

    fhs_clock_gate u_gate (
      .clk     (clk),
      .enable  (rst || (first_loaded && sequence_carrier == CARRIER_W'(c))),
      .test_en (scan_en),
      .gclk    (sequence_clock[c])
    );

    always_ff @(posedge sequence_clock[c]) begin
      if (rst)
        count <= '0;
      else
        count <= sequence_id + 8'd1;
    end

    assign sequence_table[c] = count;
  end

  // Pacing debit
  assign debit_valid = first_loaded;
  assign debit_bytes = frame_length[13:0];

  // Counter accounting, one cycle behind each drop and each first beat sent. It holds the output only
  // when a second list ends while the previous update still waits.
  assign account_stall = account_valid && account_last && upd_valid && !upd_ready;
  assign account_emit = account_valid && account_last && !account_stall;
  assign packets_sum = list_packets + 20'(account_sent);
  assign drops_sum = list_drops + 20'(!account_sent);
  assign bytes_sum = list_bytes + (account_sent ? 32'(frame_length) : 32'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      account_valid <= 1'b0;
      account_sent <= 1'b0;
      account_last <= 1'b0;
      account_carrier <= '0;
      list_packets <= '0;
      list_bytes <= '0;
      list_drops <= '0;
      upd_valid <= 1'b0;
    end else begin
      if (!account_stall) begin
        account_valid <= drop || first_cancel || first_loaded;
        account_sent <= first_loaded;
        account_last <= head_list_last;
        account_carrier <= head_carrier;
      end
      if (account_valid && !account_stall) begin
        list_packets <= account_last ? '0 : packets_sum;
        list_bytes <= account_last ? '0 : bytes_sum;
        list_drops <= account_last ? '0 : drops_sum;
      end
      if (account_emit)
        upd_valid <= 1'b1;
      else if (upd_ready)
        upd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (account_emit) begin
      upd_carrier <= account_carrier;
      upd_packets <= packets_sum;
      upd_bytes <= bytes_sum;
      upd_drops <= drops_sum;
    end
  end

  // Pop permission. We count the beats the MAC must still take before a new list: output and skid registers,
  // pushes left of the frame in progress and one queued frame that can follow it at once. Seven left after
  // this cycle keep the new list's first beat within seven cycles of a pop in any later cycle. A queued frame
  // not yet due behind an idle output starts one cycle late, so it is allowed one beat less.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_beats <= '0;
      head_beats_fresh <= 1'b0;
    end else begin
      head_beats <= 11'((15'(head_length) + (cfg_comp_en ? 15'd51 : 15'd49)) >> 4);
      head_beats_fresh <= !head_pop && head_valid;
    end
  end

  assign queued_beats = output_state != OUTPUT_HEADER && frame_count == 3'd1 ? head_beats : '0;
  assign queued_ready = head_accepted && !head_late && head_beats_fresh;
  assign frames_clear = output_state == OUTPUT_HEADER ? frame_count == 3'd1
                        : frame_count == 3'd0 || (frame_count == 3'd1 && queued_ready);
  assign queued_late_start = output_state == OUTPUT_IDLE && frame_count == 3'd1 && !head_due;
  assign pop_beats = queued_late_start ? 11'(POP_BEATS - 1) : 11'(POP_BEATS);
  assign old_beats = 11'(mac_tvalid) + 11'(!beat_room) + queued_beats
                     + (output_state == OUTPUT_IDLE ? 11'd0 : beats_left);

  always_ff @(posedge clk) begin
    if (rst)
      builder_pop_ok <= 1'b0;
    else
      builder_pop_ok <= !pop && !bd_valid && !list_open && split_idle && frames_clear
                        && output_state != OUTPUT_DISCARD
                        && (old_beats <= pop_beats || (old_beats == pop_beats + 11'd1 && mac_tvalid && mac_tready));
  end

  // Nothing of a list left: no descriptor, frame, payload or beat of the MAC stream
  always_ff @(posedge clk) begin
    if (rst)
      builder_idle <= 1'b1;
    else
      builder_idle <= !pop && !popped && !bd_valid && !list_open && split_idle && frame_count == 3'd0
                      && output_state == OUTPUT_IDLE && !mac_tvalid && beat_room;
  end

  // Checks

  // The walker sends the popped list's first descriptor in the next cycle
  assert property (@(posedge clk) disable iff (rst)
                   !(bd_valid && bd_first) || (popped && {bd_desc.carrier, bd_desc.sym_slot} == popped_list));

  // A frame starts only while the accounting moves, so its first beat or cancel is never held
  assert property (@(posedge clk) disable iff (rst) !(first_loaded || first_cancel) || !account_stall);

  // The payload of a frame ends with its last or next to last beat
  assert property (@(posedge clk) disable iff (rst)
                   !(payload_beat && beat_last) || payload_done || payload_last);

  assert property (@(posedge clk) disable iff (rst)
                   !(payload_beat && !payload_done && payload_last) || beats_left <= 11'd2);

  // Pop to first beat: at most 7 cycles, not counting cycles held by mac_tready or plreq_ready.
  // Each list parity has its own count, started at every pop that can open a list of that parity.
  // A first push in cycle S reaches mac_tdata after the unheld cycles from the pop to S - 1 plus one.
  // The wait ends at the list's first start, or at its first frame's drop, which leaves no first beat.
  logic                  held;
  logic [1:0]            first_wait;
  logic [1:0][3:0]       first_cycles;

  assign held = (mac_tvalid && !mac_tready) || (plreq_valid && !plreq_ready);

  for (genvar p = 0; p < 2; p++) begin : g_first
    always_ff @(posedge clk) begin
      if (rst) begin
        first_wait[p] <= 1'b0;
        first_cycles[p] <= '0;
      end else begin
        if (pop && list_parity != 1'(p))
          first_cycles[p] <= 4'(!held);
        else if (!held && first_cycles[p] != 4'hF)
          first_cycles[p] <= first_cycles[p] + 4'd1;
        if (popped && bd_valid && bd_first && arriving_parity == 1'(p))
          first_wait[p] <= 1'b1;
        else if ((start || drop) && head_parity == 1'(p))
          first_wait[p] <= 1'b0;
      end
    end
  end

  pop_to_first_beat: assert property (@(posedge clk) disable iff (rst)
                                      !(start && first_wait[head_parity]) || first_cycles[head_parity] <= 4'd6);

endmodule
