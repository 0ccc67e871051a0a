// AXI4-Lite register block in the cfg_clk domain, with one write and one read in progress at a time.
// We answer local registers in the cycle after the address (and the write data) are in. Counter and header-table
// accesses go to the core by a four-phase request and acknowledge, and end at once with SLVERR while the core is
// in reset or still clearing its counters. Writes of MTU, PRB_BYTES, COMP and FRAME_SIZE wait as a pending frame
// size, which the datapath takes at a list boundary: pops are held, and once the core reports no list in flight the
// three registers load together and PRB_PER_FRAME is divided out one bit a cycle before pops resume.
module fhs_regs
  import fhs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Address bits 1:0 are not decoded because access is by whole words
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 axil_awvalid,
  output logic                 axil_awready,
  input  logic [31:0]          axil_wdata,
  input  logic [3:0]           axil_wstrb,
  input  logic                 axil_wvalid,
  output logic                 axil_wready,
  output logic [1:0]           axil_bresp,
  output logic                 axil_bvalid,
  input  logic                 axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 axil_arvalid,
  output logic                 axil_arready,
  output logic [31:0]          axil_rdata,
  output logic [1:0]           axil_rresp,
  output logic                 axil_rvalid,
  input  logic                 axil_rready,

  output logic [23:0]          cfg_window,
  output logic [23:0]          cfg_rate,
  output logic [19:0]          cfg_depth,
  output logic [7:0]           cfg_overhead,
  output logic [7:0]           cfg_prb_bytes,
  output logic [7:0]           cfg_prb_per_frame,
  output logic                 cfg_comp_en,
  output logic [7:0]           cfg_comp_hdr,
  output logic [47:0]          cfg_mac_da,
  output logic [47:0]          cfg_mac_sa,
  output logic [2:0]           cfg_vlan_pcp,

  input  logic [TIME_W-1:0]    air_time,
  input  logic                 air_time_valid,
  input  logic [TIME_W-1:0]    frame_time,
  input  logic                 frame_event,
  input  logic [31:0]          drop_late_count,
  input  logic [31:0]          drop_far_count,
  input  logic [31:0]          drop_collision_count,
  input  logic [31:0]          drop_malformed_count,

  input  logic                 list_idle,
  input  logic                 pop_plan,
  output logic                 frame_size_hold,

  input  logic                 core_ready,
  output logic                 cnt_req,
  output logic [CARRIER_W-1:0] cnt_carrier,
  input  logic                 cnt_ack,
  input  logic [31:0]          cnt_packets,
  input  logic [31:0]          cnt_drops,
  input  logic [63:0]          cnt_bytes,
  output logic                 hdr_req,
  output logic                 hdr_we,
  output logic [CARRIER_W-1:0] hdr_addr,
  output logic [27:0]          hdr_wdata,
  input  logic                 hdr_ack,
  input  logic [27:0]          hdr_rdata
);

  // Read-only registers
  localparam logic [31:0] BLOCK_ID = 32'h4648_5301;
  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] STATUS_OFFSET = 12'h004;
  localparam logic [11:0] AIR_TIME_OFFSET = 12'h008;
  localparam logic [11:0] FS_TIME_OFFSET = 12'h050;
  localparam logic [11:0] FS_COUNT_OFFSET = 12'h054;
  localparam logic [11:0] DROP_LATE_OFFSET = 12'h060;
  localparam logic [11:0] DROP_FAR_OFFSET = 12'h064;
  localparam logic [11:0] DROP_COLLISION_OFFSET = 12'h068;
  localparam logic [11:0] DROP_MALFORMED_OFFSET = 12'h06C;

  // MTU, PRB_BYTES and COMP in one word, for a change of more than one of them at once
  localparam logic [11:0] FRAME_SIZE_OFFSET = 12'h02C;

  // Configuration registers
  localparam int CONFIG_REGS = 12;
  localparam int WINDOW = 0;
  localparam int RATE = 1;
  localparam int DEPTH = 2;
  localparam int OVERHEAD = 3;
  localparam int MTU = 4;
  localparam int PRB_BYTES = 5;
  localparam int COMP = 6;
  localparam int MAC_DA_LO = 7;
  localparam int MAC_DA_HI = 8;
  localparam int MAC_SA_LO = 9;
  localparam int MAC_SA_HI = 10;
  localparam int VLAN_PCP = 11;

  localparam logic [11:0] CONFIG_OFFSET [CONFIG_REGS] = '{
    12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040
  };

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      merge_bytes[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
  endfunction

  // Handshake outputs. The reset synchronizer asserts rst at once, and the gate with rst takes these low before
  // the next edge reaches their flops. No transfer is taken while the reset is asserted.
  logic write_address_ready;
  logic write_data_ready;
  logic write_response_valid;
  logic read_address_ready;
  logic read_response_valid;

  assign axil_awready = write_address_ready && !rst;
  assign axil_wready = write_data_ready && !rst;
  assign axil_bvalid = write_response_valid && !rst;
  assign axil_arready = read_address_ready && !rst;
  assign axil_rvalid = read_response_valid && !rst;

  // Write address and data
  logic        write_address_held;
  logic        write_data_held;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_address_take;
  logic        write_data_take;
  logic        response_take;

  assign write_address_take = axil_awvalid && axil_awready;
  assign write_data_take = axil_wvalid && axil_wready;
  assign response_take = axil_bvalid && axil_bready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_address_ready <= 1'b0;
      write_data_ready <= 1'b0;
    end else begin
      write_address_held <= write_address_take || (write_address_held && !response_take);
      write_data_held <= write_data_take || (write_data_held && !response_take);
      write_address_ready <= !(write_address_take || (write_address_held && !response_take));
      write_data_ready <= !(write_data_take || (write_data_held && !response_take));
    end
  end

  always_ff @(posedge clk) begin
    if (write_address_take) begin
      write_word <= axil_awaddr[11:2];
    end
    if (write_data_take) begin
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
  end

  // Write decode
  logic                   write_pending;
  logic [CONFIG_REGS-1:0] write_config;
  logic                   write_frame_size;
  logic                   write_header;

  assign write_pending = write_address_held && write_data_held && !write_response_valid;
  assign write_frame_size = write_pending && write_word == FRAME_SIZE_OFFSET[11:2];
  assign write_header = write_word[9:6] == 4'b1000;

  always_comb begin
    for (int r = 0; r < CONFIG_REGS; r++) begin
      write_config[r] = write_pending && write_word == CONFIG_OFFSET[r][11:2];
    end
  end

  // Frame size as written by the host, and the change that waits for a list boundary. A cfg reset is a change
  // to the reset values like any other, so the datapath never sees the frame size move under a list.
  logic        frame_size_written;
  logic        frame_size_pending;
  logic        frame_size_apply;
  logic        divide_busy;
  logic [13:0] mtu_written;
  logic [7:0]  prb_bytes_written;
  logic        comp_en_written;
  logic [7:0]  comp_hdr_written;
  logic [31:0] frame_size_word;
  logic [31:0] frame_size_merged;

  assign frame_size_written = write_config[MTU] || write_config[PRB_BYTES] || write_config[COMP] || write_frame_size;
  assign frame_size_word = {comp_hdr_written, prb_bytes_written, comp_en_written, 1'b0, mtu_written};
  assign frame_size_merged = merge_bytes(frame_size_word, write_data, write_strobe);

  always_ff @(posedge clk) begin
    if (rst) begin
      mtu_written <= 14'd1500;
      prb_bytes_written <= 8'd48;
      comp_en_written <= 1'b0;
      comp_hdr_written <= '0;
    end else if (write_frame_size) begin
      mtu_written <= frame_size_merged[13:0];
      comp_en_written <= frame_size_merged[15];
      prb_bytes_written <= frame_size_merged[23:16];
      comp_hdr_written <= frame_size_merged[31:24];
    end else begin
      if (write_config[MTU]) begin
        mtu_written <= 14'(merge_bytes(32'(mtu_written), write_data, write_strobe));
      end
      if (write_config[PRB_BYTES]) begin
        prb_bytes_written <= 8'(merge_bytes(32'(prb_bytes_written), write_data, write_strobe));
      end
      if (write_config[COMP] && write_strobe[0]) begin
        comp_en_written <= write_data[0];
      end
      if (write_config[COMP] && write_strobe[1]) begin
        comp_hdr_written <= write_data[15:8];
      end
    end
  end

  // No list is in flight at this edge. list_idle is registered in the core and does not yet show a pop planned
  // in the core cycle before this edge, which the core claims at this edge: pop_plan, the window's decision
  // in that cycle, closes the gap. Outside a cfg reset no pop is planned while a change is pending (the
  // assertion below), so the term acts only in reset, where the reset values would otherwise be applied under
  // the list claimed at the reset's first edge (make cfg-reset-pop-check, phase 1, offsets 4 and 5).
  logic list_free;
  assign list_free = list_idle && !pop_plan;

  // In reset the reset values are applied at every edge while the core is idle, whatever the divider holds,
  // and the change stays pending only while a list is in flight. The divider then starts once more at the last
  // edge of the reset, and not again after it.
  assign frame_size_apply = list_free && (rst || (frame_size_pending && !divide_busy));

  // frame_size_hold holds every pop plan low in the core from the edge that sets frame_size_pending
  assert property (@(posedge clk) disable iff (rst) !frame_size_pending || !pop_plan);

  // A write in the cycle of the apply wins, so its value makes a change of its own after this one
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_size_pending <= !list_free;
    end else if (frame_size_written) begin
      frame_size_pending <= 1'b1;
    end else if (frame_size_apply) begin
      frame_size_pending <= 1'b0;
    end
  end

  assign frame_size_hold = frame_size_pending || divide_busy;

  // Configuration registers, each behind its own clock gate. A gate also opens in reset to load the reset value,
  // but for the frame size, whose gates open only when a change is applied.
  logic [CONFIG_REGS-1:0] config_clk;
  logic [CONFIG_REGS-1:0] config_load;
  logic [13:0]            mtu;
  logic [31:0]            mac_da_low;
  logic [15:0]            mac_da_high;
  logic [31:0]            mac_sa_low;
  logic [15:0]            mac_sa_high;

  always_comb begin
    for (int r = 0; r < CONFIG_REGS; r++) begin
      config_load[r] = rst || write_config[r];
    end
    config_load[MTU] = frame_size_apply;
    config_load[PRB_BYTES] = frame_size_apply;
    config_load[COMP] = frame_size_apply;
  end

  for (genvar r = 0; r < CONFIG_REGS; r++) begin : g_config_gate
    fhs_clock_gate u_gate (
      .clk     (clk),
      .enable  (config_load[r]),
      .test_en (scan_en),
      .gclk    (config_clk[r])
    );
  end

  always_ff @(posedge config_clk[WINDOW]) begin
    if (rst) begin
      cfg_window <= 24'h00_8000;
    end else begin
      cfg_window <= 24'(merge_bytes(32'(cfg_window), write_data, write_strobe));
    end
  end

  always_ff @(posedge config_clk[RATE]) begin
    if (rst) begin
      cfg_rate <= 24'h0F_83E1;
    end else begin
      cfg_rate <= 24'(merge_bytes(32'(cfg_rate), write_data, write_strobe));
    end
  end

  always_ff @(posedge config_clk[DEPTH]) begin
    if (rst) begin
      cfg_depth <= 20'h0_1000;
    end else begin
      cfg_depth <= 20'(merge_bytes(32'(cfg_depth), write_data, write_strobe));
    end
  end

  always_ff @(posedge config_clk[OVERHEAD]) begin
    if (rst) begin
      cfg_overhead <= 8'd24;
    end else begin
      cfg_overhead <= 8'(merge_bytes(32'(cfg_overhead), write_data, write_strobe));
    end
  end

  always_ff @(posedge config_clk[MTU]) begin
    mtu <= mtu_written;
  end

  always_ff @(posedge config_clk[PRB_BYTES]) begin
    cfg_prb_bytes <= prb_bytes_written;
  end

  always_ff @(posedge config_clk[COMP]) begin
    cfg_comp_en <= comp_en_written;
    cfg_comp_hdr <= comp_hdr_written;
  end

  always_ff @(posedge config_clk[MAC_DA_LO]) begin
    if (rst) begin
      mac_da_low <= '0;
    end else begin
      mac_da_low <= merge_bytes(mac_da_low, write_data, write_strobe);
    end
  end

  always_ff @(posedge config_clk[MAC_DA_HI]) begin
    if (rst) begin
      mac_da_high <= '0;
    end else begin
      mac_da_high <= 16'(merge_bytes(32'(mac_da_high), write_data, write_strobe));
    end
  end

  always_ff @(posedge config_clk[MAC_SA_LO]) begin
    if (rst) begin
      mac_sa_low <= '0;
    end else begin
      mac_sa_low <= merge_bytes(mac_sa_low, write_data, write_strobe);
    end
  end

  always_ff @(posedge config_clk[MAC_SA_HI]) begin
    if (rst) begin
      mac_sa_high <= '0;
    end else begin
      mac_sa_high <= 16'(merge_bytes(32'(mac_sa_high), write_data, write_strobe));
    end
  end

  always_ff @(posedge config_clk[VLAN_PCP]) begin
    if (rst) begin
      cfg_vlan_pcp <= '0;
    end else if (write_strobe[0]) begin
      cfg_vlan_pcp <= write_data[2:0];
    end
  end

  assign cfg_mac_da = {mac_da_high, mac_da_low};
  assign cfg_mac_sa = {mac_sa_high, mac_sa_low};

  // PRB_PER_FRAME divider, started by each change. The dividend MTU + 18 - H shifts out of the quotient register
  // as the quotient bits shift in, and a quotient above 255 saturates.
  logic        divide_load;
  logic [3:0]  divide_steps;
  logic [7:0]  divide_remainder;
  logic [13:0] divide_quotient;
  logic [14:0] dividend;
  logic [8:0]  divide_trial;
  logic        divide_fits;
  logic [13:0] quotient_next;

  assign divide_busy = divide_load || divide_steps != '0;
  assign dividend = {1'b0, mtu} - (cfg_comp_en ? 15'd18 : 15'd16);
  assign divide_trial = {divide_remainder, divide_quotient[13]};
  assign divide_fits = divide_trial >= {1'b0, cfg_prb_bytes};
  assign quotient_next = {divide_quotient[12:0], divide_fits};

  always_ff @(posedge clk) begin
    if (frame_size_apply) begin
      divide_load <= 1'b1;
      divide_steps <= '0;
      cfg_prb_per_frame <= '0;
    end else if (divide_load) begin
      divide_load <= 1'b0;
      divide_steps <= 4'd14;
    end else if (divide_steps != '0) begin
      divide_steps <= divide_steps - 1'b1;
      if (divide_steps == 4'd1) begin
        if (cfg_prb_bytes == '0) begin
          cfg_prb_per_frame <= '0;
        end else if (quotient_next[13:8] != '0) begin
          cfg_prb_per_frame <= 8'd255;
        end else begin
          cfg_prb_per_frame <= quotient_next[7:0];
        end
      end
    end
  end

  // An MTU below H - 18 leaves a negative dividend, which divides to 0
  always_ff @(posedge clk) begin
    if (divide_load) begin
      divide_remainder <= '0;
      divide_quotient <= dividend[14] ? 14'd0 : dividend[13:0];
    end else if (divide_steps != '0) begin
      divide_remainder <= divide_fits ? divide_trial[7:0] - cfg_prb_bytes : divide_trial[7:0];
      divide_quotient <= quotient_next;
    end
  end

  // Frame-start capture
  logic [TIME_W-1:0] frame_start_time;
  logic [31:0]       frame_start_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start_time <= '0;
      frame_start_count <= '0;
    end else if (frame_event) begin
      frame_start_time <= frame_time;
      frame_start_count <= frame_start_count + 1'b1;
    end
  end

  // Read address
  logic       read_held;
  logic [9:0] read_word;
  logic       read_take;
  logic       read_done;

  assign read_take = axil_arvalid && axil_arready;
  assign read_done = axil_rvalid && axil_rready;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_held <= 1'b0;
      read_address_ready <= 1'b0;
    end else begin
      read_held <= read_take || (read_held && !read_done);
      read_address_ready <= !(read_take || (read_held && !read_done));
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      read_word <= axil_araddr[11:2];
    end
  end

  // Read decode
  logic                 read_pending;
  logic                 read_counter;
  logic                 read_header;
  logic [CARRIER_W-1:0] read_carrier;
  logic [1:0]           read_field;
  logic                 local_hit;
  logic [31:0]          local_data;

  assign read_pending = read_held && !read_response_valid;
  assign read_counter = read_word[9:8] == 2'b01;
  assign read_header = read_word[9:6] == 4'b1000;
  assign read_carrier = read_word[7:2];
  assign read_field = read_word[1:0];

  always_comb begin
    local_hit = 1'b1;
    local_data = '0;
    case (read_word)
      ID_OFFSET[11:2]: local_data = BLOCK_ID;
      STATUS_OFFSET[11:2]: local_data = {16'd0, cfg_prb_per_frame, 5'd0, frame_size_hold, core_ready, air_time_valid};
      AIR_TIME_OFFSET[11:2]: local_data = 32'(air_time);
      FS_TIME_OFFSET[11:2]: local_data = 32'(frame_start_time);
      FS_COUNT_OFFSET[11:2]: local_data = frame_start_count;
      DROP_LATE_OFFSET[11:2]: local_data = drop_late_count;
      DROP_FAR_OFFSET[11:2]: local_data = drop_far_count;
      DROP_COLLISION_OFFSET[11:2]: local_data = drop_collision_count;
      DROP_MALFORMED_OFFSET[11:2]: local_data = drop_malformed_count;
      CONFIG_OFFSET[WINDOW][11:2]: local_data = 32'(cfg_window);
      CONFIG_OFFSET[RATE][11:2]: local_data = 32'(cfg_rate);
      CONFIG_OFFSET[DEPTH][11:2]: local_data = 32'(cfg_depth);
      CONFIG_OFFSET[OVERHEAD][11:2]: local_data = 32'(cfg_overhead);
      CONFIG_OFFSET[MTU][11:2]: local_data = 32'(mtu_written);
      CONFIG_OFFSET[PRB_BYTES][11:2]: local_data = 32'(prb_bytes_written);
      CONFIG_OFFSET[COMP][11:2]: local_data = {16'd0, comp_hdr_written, 7'd0, comp_en_written};
      FRAME_SIZE_OFFSET[11:2]: local_data = frame_size_word;
      CONFIG_OFFSET[MAC_DA_LO][11:2]: local_data = mac_da_low;
      CONFIG_OFFSET[MAC_DA_HI][11:2]: local_data = 32'(mac_da_high);
      CONFIG_OFFSET[MAC_SA_LO][11:2]: local_data = mac_sa_low;
      CONFIG_OFFSET[MAC_SA_HI][11:2]: local_data = 32'(mac_sa_high);
      CONFIG_OFFSET[VLAN_PCP][11:2]: local_data = 32'(cfg_vlan_pcp);
      default: local_hit = 1'b0;
    endcase
  end

  // High word of bytes, latched by a read of the low word until the next counter read
  logic                 latch_valid;
  logic [CARRIER_W-1:0] latch_carrier;
  logic [31:0]          latch_high;
  logic                 latch_hit;
  logic                 counter_answer;
  logic                 counter_done;

  assign latch_hit = latch_valid && core_ready && read_field == 2'd3 && latch_carrier == read_carrier;
  assign counter_answer = cnt_req && cnt_ack && core_ready;
  assign counter_done = read_pending && read_counter && (latch_hit || !core_ready || counter_answer);

  always_ff @(posedge clk) begin
    if (rst || !core_ready) begin
      latch_valid <= 1'b0;
    end else if (counter_done) begin
      latch_valid <= !latch_hit && read_field == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (counter_done) begin
      latch_carrier <= read_carrier;
      latch_high <= cnt_bytes[63:32];
    end
  end

  // Counter request
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_req <= 1'b0;
      cnt_carrier <= '0;
    end else if (read_pending && read_counter && !latch_hit && core_ready && !cnt_req && !cnt_ack) begin
      cnt_req <= 1'b1;
      cnt_carrier <= read_carrier;
    end else if (cnt_ack || !core_ready) begin
      cnt_req <= 1'b0;
    end
  end

  // Header-table request for reads and writes, the write first
  logic header_read_start;
  logic header_write_start;
  logic header_answer;

  assign header_read_start = read_pending && read_header && core_ready && !hdr_req && !hdr_ack;
  assign header_write_start = write_pending && write_header && core_ready && !hdr_req && !hdr_ack;
  assign header_answer = hdr_req && hdr_ack && core_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_req <= 1'b0;
      hdr_we <= 1'b0;
      hdr_addr <= '0;
    end else if (header_read_start || header_write_start) begin
      hdr_req <= 1'b1;
      hdr_we <= header_write_start;
      hdr_addr <= header_write_start ? write_word[5:0] : read_word[5:0];
    end else if (hdr_ack || !core_ready) begin
      hdr_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_write_start) begin
      hdr_wdata <= write_data[27:0];
    end
  end

  // One flop for each response, which is OKAY or SLVERR
  logic read_error;
  logic write_error;

  assign axil_rresp = {read_error, 1'b0};
  assign axil_bresp = {write_error, 1'b0};

  // Read response
  always_ff @(posedge clk) begin
    if (rst) begin
      read_response_valid <= 1'b0;
      read_error <= 1'b0;
      axil_rdata <= '0;
    end else if (read_done) begin
      read_response_valid <= 1'b0;
    end else if (read_pending) begin
      if (read_counter) begin
        if (latch_hit) begin
          read_response_valid <= 1'b1;
          read_error <= 1'b0;
          axil_rdata <= latch_high;
        end else if (!core_ready) begin
          read_response_valid <= 1'b1;
          read_error <= 1'b1;
          axil_rdata <= '0;
        end else if (counter_answer) begin
          read_response_valid <= 1'b1;
          read_error <= 1'b0;
          case (read_field)
            2'd0: axil_rdata <= cnt_packets;
            2'd1: axil_rdata <= cnt_drops;
            2'd2: axil_rdata <= cnt_bytes[31:0];
            2'd3: axil_rdata <= cnt_bytes[63:32];
          endcase
        end
      end else if (read_header) begin
        if (!core_ready) begin
          read_response_valid <= 1'b1;
          read_error <= 1'b1;
          axil_rdata <= '0;
        end else if (header_answer && !hdr_we) begin
          read_response_valid <= 1'b1;
          read_error <= 1'b0;
          axil_rdata <= {4'd0, hdr_rdata};
        end
      end else begin
        read_response_valid <= 1'b1;
        read_error <= !local_hit;
        axil_rdata <= local_data;
      end
    end
  end

  // Write response
  always_ff @(posedge clk) begin
    if (rst) begin
      write_response_valid <= 1'b0;
      write_error <= 1'b0;
    end else if (response_take) begin
      write_response_valid <= 1'b0;
    end else if (write_pending) begin
      if (write_header) begin
        if (!core_ready) begin
          write_response_valid <= 1'b1;
          write_error <= 1'b1;
        end else if (header_answer && hdr_we) begin
          write_response_valid <= 1'b1;
          write_error <= 1'b0;
        end
      end else begin
        write_response_valid <= 1'b1;
        write_error <= !(|write_config || write_frame_size);
      end
    end
  end

endmodule
