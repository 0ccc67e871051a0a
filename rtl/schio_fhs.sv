// Schio-FHS transmit-window scheduler, one 100GbE fronthaul port
module schio_fhs
  import fhs_pkg::*;
#(
  parameter int SORT_DEPTH = 48
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         air_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         air_rst_n,

  // Descriptor stream in
  input  logic [95:0]  desc_tdata,
  input  logic         desc_tvalid,
  output logic         desc_tready,

  // Payload request out
  output logic [17:0]  plreq_addr,
  output logic [13:0]  plreq_len,
  output logic         plreq_valid,
  input  logic         plreq_ready,

  // Payload data in
  input  logic [127:0] pldat_tdata,
  input  logic         pldat_tlast,
  input  logic         pldat_tvalid,
  output logic         pldat_tready,

  // MAC stream out
  output logic [127:0] mac_tdata,
  output logic [15:0]  mac_tkeep,
  output logic         mac_tlast,
  output logic         mac_tvalid,
  input  logic         mac_tready,

  // Registers
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  // Radio timing
  input  logic         air_frame_start,

  // Scan, stitched after placement
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int SORT_COUNT_W = $clog2(SORT_DEPTH + 1);

  // The chains are stitched in the layout, so the RTL ties the outputs low
  assign scan_out = '0;

  // Reset synchronizers
  logic core_rst;
  logic cfg_rst;
  logic air_rst;

  fhs_reset_sync u_core_reset (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .rst     (core_rst)
  );

  fhs_reset_sync u_cfg_reset (
    .clk     (cfg_clk),
    .rst_n   (cfg_rst_n),
    .rst     (cfg_rst)
  );

  fhs_reset_sync u_air_reset (
    .clk     (air_clk),
    .rst_n   (air_rst_n),
    .rst     (air_rst)
  );

  // Stream handshakes in reset
  // The reset synchronizer asserts at once but the unit registers clear only at
  // the next edge, so we mask the handshake outputs with the synchronized reset
  // to keep any transfer from completing while the core is in reset.
  logic desc_tready_q;
  logic plreq_valid_q;
  logic pldat_tready_q;
  logic mac_tvalid_q;

  assign desc_tready = desc_tready_q & ~core_rst;
  assign plreq_valid = plreq_valid_q & ~core_rst;
  assign pldat_tready = pldat_tready_q & ~core_rst;
  assign mac_tvalid = mac_tvalid_q & ~core_rst;

  // Configuration, cfg_clk registers read by the core as timed paths
  logic [23:0] cfg_window;
  logic [23:0] cfg_rate;
  logic [19:0] cfg_depth;
  logic [7:0]  cfg_overhead;
  logic [7:0]  cfg_prb_bytes;
  logic [7:0]  cfg_prb_per_frame;
  logic        cfg_comp_en;
  logic [7:0]  cfg_comp_hdr;
  logic [47:0] cfg_mac_da;
  logic [47:0] cfg_mac_sa;
  logic [2:0]  cfg_vlan_pcp;

  // Air time in the core domain
  logic [TIME_W-1:0] air_time;
  logic              air_time_valid;
  logic              air_time_restart;

  // Frame-start capture in the cfg domain
  logic [TIME_W-1:0] frame_time;
  logic              frame_event;

  // Intake drop counts by cause
  logic [31:0] drop_late_count;
  logic [31:0] drop_far_count;
  logic [31:0] drop_collision_count;
  logic [31:0] drop_malformed_count;

  // Host access to the counter and header memories
  logic        core_ready;
  logic        cnt_req;
  logic [5:0]  cnt_carrier;
  logic        cnt_ack;
  logic [31:0] cnt_packets;
  logic [31:0] cnt_drops;
  logic [63:0] cnt_bytes;
  logic        hdr_req;
  logic        hdr_we;
  logic [5:0]  hdr_addr;
  logic [27:0] hdr_wdata;
  logic        hdr_ack;
  logic [27:0] hdr_rdata;

  // Sorter
  logic                    sort_ins_valid;
  logic [TIME_W-1:0]       sort_ins_key;
  logic [PTR_W-1:0]        sort_ins_ptr;
  logic [LIST_W-1:0]       sort_ins_list;
  logic [SORT_COUNT_W-1:0] sort_count;
  logic                    sort_head_valid;
  logic [TIME_W-1:0]       sort_head_key;
  logic [PTR_W-1:0]        sort_head_ptr;
  logic [LIST_W-1:0]       sort_head_list;
  logic                    sort_head_expired;

  // Pop, from the window to the sorter, intake, list table, walker and builder
  logic                    pop_plan;
  logic                    pop;
  logic [PTR_W-1:0]        pop_ptr;
  logic [LIST_W-1:0]       pop_list;
  logic [TIME_W-1:0]       pop_key;
  logic                    pop_drop;

  // Pop conditions from behind the window
  logic                    list_busy;
  logic                    walker_idle;
  logic                    builder_pop_ok;
  logic                    builder_idle;
  logic                    list_idle;
  logic                    frame_size_hold;
  logic                    cnt_room;
  logic                    debit_valid;
  logic [13:0]             debit_bytes;

  // Walker to builder
  logic                    bd_valid;
  fhs_desc_t               bd_desc;
  logic                    bd_first;
  logic                    bd_last;
  logic                    bd_room;

  // Counter updates, one per list
  logic                    wupd_valid;
  logic                    wupd_ready;
  logic [5:0]              wupd_carrier;
  logic [19:0]             wupd_drops;
  logic                    bupd_valid;
  logic                    bupd_ready;
  logic [5:0]              bupd_carrier;
  logic [19:0]             bupd_packets;
  logic [31:0]             bupd_bytes;
  logic [19:0]             bupd_drops;

  // List path: intake, list table, descriptor store, walker
  logic                        list_read_valid;
  logic [LIST_W-1:0]           list_read_list;
  logic [PTR_W-1:0]            list_read_tail;
  logic [9:0]                  list_read_count;
  logic [11:0]                 list_read_tag;
  logic                        list_write_valid;
  logic [LIST_W-1:0]           list_write_list;
  logic [PTR_W-1:0]            list_write_tail;
  logic [9:0]                  list_write_count;
  logic [11:0]                 list_write_tag;
  logic [DESC_BANKS-1:0][8:0]  free_count;
  logic [DESC_BANKS-1:0][7:0]  slot_row;
  logic [DESC_BANKS-1:0]       slot_take;
  logic                        queue_push;
  logic [1:0]                  queue_bank;
  logic [7:0]                  queue_row;
  logic [PTR_W-1:0]            queue_next;
  fhs_desc_t                   queue_desc;
  logic [4:0]                  queue_count;
  logic                        intake_busy;
  logic                        queue_busy;
  logic                        walk_start;
  logic [PTR_W-1:0]            walk_head;
  logic                        walk_follow;
  fhs_desc_t                   walk_desc;
  logic [PTR_W-1:0]            walk_slot;
  logic                        free_valid;
  logic [PTR_W-1:0]            free_ptr;

  // A pop of the head list waits while any write of it is in flight
  assign list_busy = intake_busy | queue_busy;

  fhs_intake #(
    .SORT_DEPTH (SORT_DEPTH)
  ) u_intake (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .desc_tdata           (desc_tdata),
    .desc_tvalid          (desc_tvalid),
    .desc_tready          (desc_tready_q),
    .air_time             (air_time),
    .air_time_valid       (air_time_valid),
    .sort_ins_valid       (sort_ins_valid),
    .sort_ins_key         (sort_ins_key),
    .sort_ins_ptr         (sort_ins_ptr),
    .sort_ins_list        (sort_ins_list),
    .sort_count           (sort_count),
    .pop_plan             (pop_plan),
    .pop                  (pop),
    .pop_list             (pop_list),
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
    .busy_list            (sort_head_list),
    .busy                 (intake_busy),
    .drop_late_count      (drop_late_count),
    .drop_far_count       (drop_far_count),
    .drop_collision_count (drop_collision_count),
    .drop_malformed_count (drop_malformed_count)
  );

  fhs_list_table u_list_table (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .pop         (pop),
    .pop_list    (pop_list),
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
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .free_count  (free_count),
    .slot_row    (slot_row),
    .slot_take   (slot_take),
    .queue_push  (queue_push),
    .queue_bank  (queue_bank),
    .queue_row   (queue_row),
    .queue_next  (queue_next),
    .queue_desc  (queue_desc),
    .queue_count (queue_count),
    .busy_list   (sort_head_list),
    .busy        (queue_busy),
    .walk_start  (walk_start),
    .walk_head   (walk_head),
    .walk_follow (walk_follow),
    .walk_desc   (walk_desc),
    .walk_slot   (walk_slot),
    .free_valid  (free_valid),
    .free_ptr    (free_ptr)
  );

  fhs_walker u_walker (
    .clk               (core_clk),
    .rst               (core_rst),
    .pop               (pop),
    .pop_ptr           (pop_ptr),
    .pop_list          (pop_list),
    .pop_key           (pop_key),
    .pop_drop          (pop_drop),
    .cfg_prb_per_frame (cfg_prb_per_frame),
    .walker_idle       (walker_idle),
    .list_tail         (list_read_tail),
    .list_count        (list_read_count),
    .walk_start        (walk_start),
    .walk_head         (walk_head),
    .walk_follow       (walk_follow),
    .walk_desc         (walk_desc),
    .walk_slot         (walk_slot),
    .free_valid        (free_valid),
    .free_ptr          (free_ptr),
    .bd_valid          (bd_valid),
    .bd_desc           (bd_desc),
    .bd_first          (bd_first),
    .bd_last           (bd_last),
    .bd_room           (bd_room),
    .upd_valid         (wupd_valid),
    .upd_ready         (wupd_ready),
    .upd_carrier       (wupd_carrier),
    .upd_drops         (wupd_drops)
  );

  // Deadline sorter
  fhs_sorter #(
    .SORT_DEPTH (SORT_DEPTH)
  ) u_sorter (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .now          (air_time),
    .now_valid    (air_time_valid),
    .restart      (air_time_restart),
    .ins_valid    (sort_ins_valid),
    .ins_key      (sort_ins_key),
    .ins_ptr      (sort_ins_ptr),
    .ins_list     (sort_ins_list),
    .count        (sort_count),
    .head_valid   (sort_head_valid),
    .head_key     (sort_head_key),
    .head_ptr     (sort_head_ptr),
    .head_list    (sort_head_list),
    .head_expired (sort_head_expired),
    .pop          (pop)
  );

  // Window and pacing
  fhs_window u_window (
    .clk               (core_clk),
    .rst               (core_rst),
    .now               (air_time),
    .now_valid         (air_time_valid),
    .cfg_window        (cfg_window),
    .cfg_rate          (cfg_rate),
    .cfg_depth         (cfg_depth),
    .cfg_overhead      (cfg_overhead),
    .cfg_prb_per_frame (cfg_prb_per_frame),
    .frame_size_hold   (frame_size_hold),
    .core_ready        (core_ready),
    .head_valid        (sort_head_valid),
    .head_key          (sort_head_key),
    .head_ptr          (sort_head_ptr),
    .head_list         (sort_head_list),
    .head_expired      (sort_head_expired),
    .list_busy         (list_busy),
    .walker_idle       (walker_idle),
    .builder_pop_ok    (builder_pop_ok),
    .builder_idle      (builder_idle),
    .cnt_room          (cnt_room),
    .debit_valid       (debit_valid),
    .debit_bytes       (debit_bytes),
    .pop_plan          (pop_plan),
    .pop               (pop),
    .pop_ptr           (pop_ptr),
    .pop_list          (pop_list),
    .pop_key           (pop_key),
    .pop_drop          (pop_drop),
    .list_idle         (list_idle)
  );

  // Packet builder, with the header table
  fhs_builder u_builder (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .now               (air_time),
    .now_valid         (air_time_valid),
    .cfg_prb_bytes     (cfg_prb_bytes),
    .cfg_prb_per_frame (cfg_prb_per_frame),
    .cfg_comp_en       (cfg_comp_en),
    .cfg_comp_hdr      (cfg_comp_hdr),
    .cfg_mac_da        (cfg_mac_da),
    .cfg_mac_sa        (cfg_mac_sa),
    .cfg_vlan_pcp      (cfg_vlan_pcp),
    .pop               (pop),
    .pop_list          (pop_list),
    .bd_valid          (bd_valid),
    .bd_desc           (bd_desc),
    .bd_first          (bd_first),
    .bd_last           (bd_last),
    .bd_room           (bd_room),
    .builder_pop_ok    (builder_pop_ok),
    .builder_idle      (builder_idle),
    .debit_valid       (debit_valid),
    .debit_bytes       (debit_bytes),
    .upd_valid         (bupd_valid),
    .upd_ready         (bupd_ready),
    .upd_carrier       (bupd_carrier),
    .upd_packets       (bupd_packets),
    .upd_bytes         (bupd_bytes),
    .upd_drops         (bupd_drops),
    .hdr_req           (hdr_req),
    .hdr_we            (hdr_we),
    .hdr_addr          (hdr_addr),
    .hdr_wdata         (hdr_wdata),
    .hdr_ack           (hdr_ack),
    .hdr_rdata         (hdr_rdata),
    .plreq_addr        (plreq_addr),
    .plreq_len         (plreq_len),
    .plreq_valid       (plreq_valid_q),
    .plreq_ready       (plreq_ready),
    .pldat_tdata       (pldat_tdata),
    .pldat_tlast       (pldat_tlast),
    .pldat_tvalid      (pldat_tvalid),
    .pldat_tready      (pldat_tready_q),
    .mac_tdata         (mac_tdata),
    .mac_tkeep         (mac_tkeep),
    .mac_tlast         (mac_tlast),
    .mac_tvalid        (mac_tvalid_q),
    .mac_tready        (mac_tready)
  );

  // Per-carrier counters
  fhs_counters u_counters (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .cnt_room      (cnt_room),
    .wupd_valid    (wupd_valid),
    .wupd_ready    (wupd_ready),
    .wupd_carrier  (wupd_carrier),
    .wupd_drops    (wupd_drops),
    .bupd_valid    (bupd_valid),
    .bupd_ready    (bupd_ready),
    .bupd_carrier  (bupd_carrier),
    .bupd_packets  (bupd_packets),
    .bupd_bytes    (bupd_bytes),
    .bupd_drops    (bupd_drops),
    .host_req      (cnt_req),
    .host_carrier  (cnt_carrier),
    .host_ack      (cnt_ack),
    .host_packets  (cnt_packets),
    .host_drops    (cnt_drops),
    .host_bytes    (cnt_bytes)
  );

  // Registers
  fhs_regs u_regs (
    .clk                  (cfg_clk),
    .rst                  (cfg_rst),
    .scan_en              (scan_en),
    .axil_awaddr          (axil_awaddr),
    .axil_awvalid         (axil_awvalid),
    .axil_awready         (axil_awready),
    .axil_wdata           (axil_wdata),
    .axil_wstrb           (axil_wstrb),
    .axil_wvalid          (axil_wvalid),
    .axil_wready          (axil_wready),
    .axil_bresp           (axil_bresp),
    .axil_bvalid          (axil_bvalid),
    .axil_bready          (axil_bready),
    .axil_araddr          (axil_araddr),
    .axil_arvalid         (axil_arvalid),
    .axil_arready         (axil_arready),
    .axil_rdata           (axil_rdata),
    .axil_rresp           (axil_rresp),
    .axil_rvalid          (axil_rvalid),
    .axil_rready          (axil_rready),
    .cfg_window           (cfg_window),
    .cfg_rate             (cfg_rate),
    .cfg_depth            (cfg_depth),
    .cfg_overhead         (cfg_overhead),
    .cfg_prb_bytes        (cfg_prb_bytes),
    .cfg_prb_per_frame    (cfg_prb_per_frame),
    .cfg_comp_en          (cfg_comp_en),
    .cfg_comp_hdr         (cfg_comp_hdr),
    .cfg_mac_da           (cfg_mac_da),
    .cfg_mac_sa           (cfg_mac_sa),
    .cfg_vlan_pcp         (cfg_vlan_pcp),
    .air_time             (air_time),
    .air_time_valid       (air_time_valid),
    .frame_time           (frame_time),
    .frame_event          (frame_event),
    .drop_late_count      (drop_late_count),
    .drop_far_count       (drop_far_count),
    .drop_collision_count (drop_collision_count),
    .drop_malformed_count (drop_malformed_count),
    .list_idle            (list_idle),
    .pop_plan             (pop_plan),
    .frame_size_hold      (frame_size_hold),
    .core_ready           (core_ready),
    .cnt_req              (cnt_req),
    .cnt_carrier          (cnt_carrier),
    .cnt_ack              (cnt_ack),
    .cnt_packets          (cnt_packets),
    .cnt_drops            (cnt_drops),
    .cnt_bytes            (cnt_bytes),
    .hdr_req              (hdr_req),
    .hdr_we               (hdr_we),
    .hdr_addr             (hdr_addr),
    .hdr_wdata            (hdr_wdata),
    .hdr_ack              (hdr_ack),
    .hdr_rdata            (hdr_rdata)
  );

  // Air time and frame-start capture
  fhs_airtime u_airtime (
    .air_clk          (air_clk),
    .air_rst          (air_rst),
    .air_frame_start  (air_frame_start),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .air_time         (air_time),
    .air_time_valid   (air_time_valid),
    .air_time_restart (air_time_restart),
    .cfg_clk          (cfg_clk),
    .cfg_rst          (cfg_rst),
    .frame_time       (frame_time),
    .frame_event      (frame_event)
  );

endmodule
