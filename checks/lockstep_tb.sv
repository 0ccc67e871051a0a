// Release 2.0 beside the block in the testbench, on the same inputs, with every output compared
`timescale 1ns/1ps

module lockstep_tb;

  // Settle before a difference between edges counts
  localparam real SETTLE = 0.001;

  fhs_tb_pops pops ();

  // Release 2.0, its modules renamed with the prefix r20_
  logic         old_desc_tready;
  logic [17:0]  old_plreq_addr;
  logic [13:0]  old_plreq_len;
  logic         old_plreq_valid;
  logic         old_pldat_tready;
  logic [127:0] old_mac_tdata;
  logic [15:0]  old_mac_tkeep;
  logic         old_mac_tlast;
  logic         old_mac_tvalid;
  logic         old_axil_awready;
  logic         old_axil_wready;
  logic [1:0]   old_axil_bresp;
  logic         old_axil_bvalid;
  logic         old_axil_arready;
  logic [31:0]  old_axil_rdata;
  logic [1:0]   old_axil_rresp;
  logic         old_axil_rvalid;
  logic [7:0]   old_scan_out;

  r20_schio_fhs release_2_0 (
    .core_clk        (pops.bench.dut.core_clk),
    .cfg_clk         (pops.bench.dut.cfg_clk),
    .air_clk         (pops.bench.dut.air_clk),
    .core_rst_n      (pops.bench.dut.core_rst_n),
    .cfg_rst_n       (pops.bench.dut.cfg_rst_n),
    .air_rst_n       (pops.bench.dut.air_rst_n),
    .desc_tdata      (pops.bench.dut.desc_tdata),
    .desc_tvalid     (pops.bench.dut.desc_tvalid),
    .desc_tready     (old_desc_tready),
    .plreq_addr      (old_plreq_addr),
    .plreq_len       (old_plreq_len),
    .plreq_valid     (old_plreq_valid),
    .plreq_ready     (pops.bench.dut.plreq_ready),
    .pldat_tdata     (pops.bench.dut.pldat_tdata),
    .pldat_tlast     (pops.bench.dut.pldat_tlast),
    .pldat_tvalid    (pops.bench.dut.pldat_tvalid),
    .pldat_tready    (old_pldat_tready),
    .mac_tdata       (old_mac_tdata),
    .mac_tkeep       (old_mac_tkeep),
    .mac_tlast       (old_mac_tlast),
    .mac_tvalid      (old_mac_tvalid),
    .mac_tready      (pops.bench.dut.mac_tready),
    .axil_awaddr     (pops.bench.dut.axil_awaddr),
    .axil_awvalid    (pops.bench.dut.axil_awvalid),
    .axil_awready    (old_axil_awready),
    .axil_wdata      (pops.bench.dut.axil_wdata),
    .axil_wstrb      (pops.bench.dut.axil_wstrb),
    .axil_wvalid     (pops.bench.dut.axil_wvalid),
    .axil_wready     (old_axil_wready),
    .axil_bresp      (old_axil_bresp),
    .axil_bvalid     (old_axil_bvalid),
    .axil_bready     (pops.bench.dut.axil_bready),
    .axil_araddr     (pops.bench.dut.axil_araddr),
    .axil_arvalid    (pops.bench.dut.axil_arvalid),
    .axil_arready    (old_axil_arready),
    .axil_rdata      (old_axil_rdata),
    .axil_rresp      (old_axil_rresp),
    .axil_rvalid     (old_axil_rvalid),
    .axil_rready     (pops.bench.dut.axil_rready),
    .air_frame_start (pops.bench.dut.air_frame_start),
    .scan_en         (pops.bench.dut.scan_en),
    .scan_in         (pops.bench.dut.scan_in),
    .scan_out        (old_scan_out)
  );

  // Outputs of both releases
  typedef struct packed {
    logic         desc_tready;
    logic [17:0]  plreq_addr;
    logic [13:0]  plreq_len;
    logic         plreq_valid;
    logic         pldat_tready;
    logic [127:0] mac_tdata;
    logic [15:0]  mac_tkeep;
    logic         mac_tlast;
    logic         mac_tvalid;
    logic         axil_awready;
    logic         axil_wready;
    logic [1:0]   axil_bresp;
    logic         axil_bvalid;
    logic         axil_arready;
    logic [31:0]  axil_rdata;
    logic [1:0]   axil_rresp;
    logic         axil_rvalid;
    logic [7:0]   scan_out;
  } outputs_t;

  localparam int OUTPUT_PORTS = 18;

  outputs_t outputs_new;
  outputs_t outputs_old;

  assign outputs_new = {pops.bench.dut.desc_tready, pops.bench.dut.plreq_addr, pops.bench.dut.plreq_len,
                        pops.bench.dut.plreq_valid, pops.bench.dut.pldat_tready, pops.bench.dut.mac_tdata,
                        pops.bench.dut.mac_tkeep, pops.bench.dut.mac_tlast, pops.bench.dut.mac_tvalid,
                        pops.bench.dut.axil_awready, pops.bench.dut.axil_wready, pops.bench.dut.axil_bresp,
                        pops.bench.dut.axil_bvalid, pops.bench.dut.axil_arready, pops.bench.dut.axil_rdata,
                        pops.bench.dut.axil_rresp, pops.bench.dut.axil_rvalid, pops.bench.dut.scan_out};

  assign outputs_old = {old_desc_tready, old_plreq_addr, old_plreq_len, old_plreq_valid, old_pldat_tready,
                        old_mac_tdata, old_mac_tkeep, old_mac_tlast, old_mac_tvalid, old_axil_awready,
                        old_axil_wready, old_axil_bresp, old_axil_bvalid, old_axil_arready, old_axil_rdata,
                        old_axil_rresp, old_axil_rvalid, old_scan_out};

  // Random start
  // The simulator draws each register's start value from its path, so the two releases would start
  // apart. After the first time step and before any clock edge, every variable of release 2.0 takes the
  // value of its twin in the block. The copy is generated from the elaborated hierarchy, which a run
  // with +lockstep_hierarchy dumps before it ends at time 0. A variable with a continuous driver is
  // evaluated afresh in release 2.0 once released, so it can still differ where the block kept its drawn
  // value, and those are listed.
  lockstep_start_state start_state ();

  bit random_start;
  bit hierarchy_only;
  bit comparing = 1'b0;
  bit clock_seen = 1'b0;
  int differing;

  initial begin
    hierarchy_only = $test$plusargs("lockstep_hierarchy");
    if (hierarchy_only)
      $finish;
    random_start = $test$plusargs("start=random");
    #(SETTLE);
    if (random_start) begin
      if (start_state.VARIABLES == 0 || clock_seen) begin
        $error("LOCKSTEP FAIL the start state of release 2.0 could not be copied (%0d variables, clock edge seen %0d)",
               start_state.VARIABLES, clock_seen);
        $finish;
      end
      start_state.copy();
      #(SETTLE);
      differing = start_state.differing();
      $display("LOCKSTEP NOTE start state: %0d variables and %0d memories of release 2.0 copied from the block, %0d differ after the copy",
               start_state.VARIABLES, start_state.MEMORIES, differing);
    end
    comparing = 1'b1;
  end

  always @(posedge pops.bench.dut.core_clk or posedge pops.bench.dut.cfg_clk or posedge pops.bench.dut.air_clk)
    clock_seen = 1'b1;

  // Comparison
  longint core_edges = 0;
  longint cfg_edges = 0;
  longint air_edges = 0;
  int     mismatches = 0;

  function automatic string value_text(logic [127:0] value, int width);
    return $sformatf("%0d'h%0h", width, value);
  endfunction

  task automatic report_port(string where, string port, int width, logic [127:0] new_value,
                             logic [127:0] old_value);
    if (new_value !== old_value)
      $error("LOCKSTEP MISMATCH %s at %0.3f ns (%s): block %s, 2.0 %s", port, $realtime, where,
             value_text(new_value, width), value_text(old_value, width));
  endtask

  // The first mismatch names every port that differs, and ends the run
  task automatic compare(string where, outputs_t new_values, outputs_t old_values);
    if (!comparing || new_values === old_values)
      return;
    mismatches++;
    report_port(where, "desc_tready", 1, new_values.desc_tready, old_values.desc_tready);
    report_port(where, "plreq_addr", 18, new_values.plreq_addr, old_values.plreq_addr);
    report_port(where, "plreq_len", 14, new_values.plreq_len, old_values.plreq_len);
    report_port(where, "plreq_valid", 1, new_values.plreq_valid, old_values.plreq_valid);
    report_port(where, "pldat_tready", 1, new_values.pldat_tready, old_values.pldat_tready);
    report_port(where, "mac_tdata", 128, new_values.mac_tdata, old_values.mac_tdata);
    report_port(where, "mac_tkeep", 16, new_values.mac_tkeep, old_values.mac_tkeep);
    report_port(where, "mac_tlast", 1, new_values.mac_tlast, old_values.mac_tlast);
    report_port(where, "mac_tvalid", 1, new_values.mac_tvalid, old_values.mac_tvalid);
    report_port(where, "axil_awready", 1, new_values.axil_awready, old_values.axil_awready);
    report_port(where, "axil_wready", 1, new_values.axil_wready, old_values.axil_wready);
    report_port(where, "axil_bresp", 2, new_values.axil_bresp, old_values.axil_bresp);
    report_port(where, "axil_bvalid", 1, new_values.axil_bvalid, old_values.axil_bvalid);
    report_port(where, "axil_arready", 1, new_values.axil_arready, old_values.axil_arready);
    report_port(where, "axil_rdata", 32, new_values.axil_rdata, old_values.axil_rdata);
    report_port(where, "axil_rresp", 2, new_values.axil_rresp, old_values.axil_rresp);
    report_port(where, "axil_rvalid", 1, new_values.axil_rvalid, old_values.axil_rvalid);
    report_port(where, "scan_out", 8, new_values.scan_out, old_values.scan_out);
    $finish;
  endtask

  // At each rising edge, the values that the edge samples
  always @(posedge pops.bench.dut.core_clk)
    if (comparing) begin
      core_edges++;
      compare($sformatf("sampled at core_clk edge %0d", core_edges), $sampled(outputs_new), $sampled(outputs_old));
    end

  always @(posedge pops.bench.dut.cfg_clk)
    if (comparing) begin
      cfg_edges++;
      compare($sformatf("sampled at cfg_clk edge %0d", cfg_edges), $sampled(outputs_new), $sampled(outputs_old));
    end

  always @(posedge pops.bench.dut.air_clk)
    if (comparing) begin
      air_edges++;
      compare($sformatf("sampled at air_clk edge %0d", air_edges), $sampled(outputs_new), $sampled(outputs_old));
    end

  // Between edges, a difference that outlasts the settle
  always begin
    wait (comparing && outputs_new !== outputs_old);
    #(SETTLE);
    compare($sformatf("settled, after core_clk edge %0d", core_edges), outputs_new, outputs_old);
  end

  final begin
    if (hierarchy_only)
      $display("LOCKSTEP NOTE hierarchy dumped at time 0, nothing compared");
    else if (mismatches == 0 && core_edges > 0 && cfg_edges > 0 && air_edges > 0)
      $display("LOCKSTEP PASS the block against release 2.0: %0d outputs equal at %0d core_clk, %0d cfg_clk and %0d air_clk rising edges (%0d compared cycles) and between them",
               OUTPUT_PORTS, core_edges, cfg_edges, air_edges, core_edges + cfg_edges + air_edges);
    else
      $display("LOCKSTEP FAIL the block against release 2.0: %0d mismatches, %0d core_clk, %0d cfg_clk and %0d air_clk rising edges compared",
               mismatches, core_edges, cfg_edges, air_edges);
  end

endmodule
