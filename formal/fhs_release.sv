// Window, walker and builder as they are joined in schio_fhs, every other unit left to free inputs

module fhs_release
  import fhs_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Air time and configuration
  input  logic [TIME_W-1:0] now,
  input  logic              now_valid,
  input  logic [23:0]       cfg_window,
  input  logic [23:0]       cfg_rate,
  input  logic [19:0]       cfg_depth,
  input  logic [7:0]        cfg_overhead,
  input  logic [7:0]        cfg_prb_per_frame,
  input  logic              frame_size_hold,
  input  logic [7:0]        cfg_prb_bytes,
  input  logic              cfg_comp_en,
  input  logic [7:0]        cfg_comp_hdr,
  input  logic [47:0]       cfg_mac_da,
  input  logic [47:0]       cfg_mac_sa,
  input  logic [2:0]        cfg_vlan_pcp,
  input  logic              core_ready,

  // Sorter head and the conditions from intake and counters
  input  logic              head_valid,
  input  logic [TIME_W-1:0] head_key,
  input  logic [PTR_W-1:0]  head_ptr,
  input  logic [LIST_W-1:0] head_list,
  input  logic              head_expired,
  input  logic              list_busy,
  input  logic              cnt_room,

  // List table and descriptor store
  input  logic [PTR_W-1:0]  list_tail,
  input  logic [9:0]        list_count,
  input  fhs_desc_t         walk_desc,
  input  logic [PTR_W-1:0]  walk_slot,

  // Counters, host and streams
  input  logic              wupd_ready,
  input  logic              bupd_ready,
  input  logic              hdr_req,
  input  logic              hdr_we,
  input  logic [5:0]        hdr_addr,
  input  logic [27:0]       hdr_wdata,
  input  logic              plreq_ready,
  input  logic [127:0]      pldat_tdata,
  input  logic              pldat_tlast,
  input  logic              pldat_tvalid,
  input  logic              mac_tready
);

  logic              pop_plan;
  logic              pop;
  logic [PTR_W-1:0]  pop_ptr;
  logic [LIST_W-1:0] pop_list;
  logic [TIME_W-1:0] pop_key;
  logic              pop_drop;
  logic              walker_idle;
  logic              builder_pop_ok;
  logic              builder_idle;
  logic              list_idle;
  logic              debit_valid;
  logic [13:0]       debit_bytes;
  logic              bd_valid;
  fhs_desc_t         bd_desc;
  logic              bd_first;
  logic              bd_last;
  logic              bd_room;

  fhs_window u_window (
    .clk               (clk),
    .rst               (rst),
    .now               (now),
    .now_valid         (now_valid),
    .cfg_window        (cfg_window),
    .cfg_rate          (cfg_rate),
    .cfg_depth         (cfg_depth),
    .cfg_overhead      (cfg_overhead),
    .cfg_prb_per_frame (cfg_prb_per_frame),
    .frame_size_hold   (frame_size_hold),
    .core_ready        (core_ready),
    .head_valid        (head_valid),
    .head_key          (head_key),
    .head_ptr          (head_ptr),
    .head_list         (head_list),
    .head_expired      (head_expired),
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

  fhs_walker u_walker (
    .clk               (clk),
    .rst               (rst),
    .pop               (pop),
    .pop_ptr           (pop_ptr),
    .pop_list          (pop_list),
    .pop_key           (pop_key),
    .pop_drop          (pop_drop),
    .cfg_prb_per_frame (cfg_prb_per_frame),
    .walker_idle       (walker_idle),
    .list_tail         (list_tail),
    .list_count        (list_count),
    .walk_start        (),
    .walk_head         (),
    .walk_follow       (),
    .walk_desc         (walk_desc),
    .walk_slot         (walk_slot),
    .free_valid        (),
    .free_ptr          (),
    .bd_valid          (bd_valid),
    .bd_desc           (bd_desc),
    .bd_first          (bd_first),
    .bd_last           (bd_last),
    .bd_room           (bd_room),
    .upd_valid         (),
    .upd_ready         (wupd_ready),
    .upd_carrier       (),
    .upd_drops         ()
  );

  fhs_builder u_builder (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .now               (now),
    .now_valid         (now_valid),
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
    .upd_valid         (),
    .upd_ready         (bupd_ready),
    .upd_carrier       (),
    .upd_packets       (),
    .upd_bytes         (),
    .upd_drops         (),
    .hdr_req           (hdr_req),
    .hdr_we            (hdr_we),
    .hdr_addr          (hdr_addr),
    .hdr_wdata         (hdr_wdata),
    .hdr_ack           (),
    .hdr_rdata         (),
    .plreq_addr        (),
    .plreq_len         (),
    .plreq_valid       (),
    .plreq_ready       (plreq_ready),
    .pldat_tdata       (pldat_tdata),
    .pldat_tlast       (pldat_tlast),
    .pldat_tvalid      (pldat_tvalid),
    .pldat_tready      (),
    .mac_tdata         (),
    .mac_tkeep         (),
    .mac_tlast         (),
    .mac_tvalid        (),
    .mac_tready        (mac_tready)
  );

endmodule
