// Control outputs after the three resets, from an unknown start
`timescale 1ns/1fs

module reset_tb;

  localparam real CORE_PERIOD = 1.241212;
  localparam real CFG_PERIOD = 2.0 * CORE_PERIOD;
  localparam real AIR_PERIOD = 2.034505;
  localparam int RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 400;

  // Clocks
  // cfg_clk rises with every other core_clk edge. air_clk is asynchronous and starts at an
  // arbitrary phase.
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

  // Resets, each asserted from the start for its minimum length of its own clock
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic air_rst_n = 1'b0;

  initial #(RESET_CYCLES * CORE_PERIOD) core_rst_n = 1'b1;
  initial #(RESET_CYCLES * CFG_PERIOD) cfg_rst_n = 1'b1;
  initial #(RESET_CYCLES * AIR_PERIOD + 0.3137) air_rst_n = 1'b1;

  wire         desc_tready;
  wire         plreq_valid;
  wire         pldat_tready;
  wire         mac_tvalid;
  wire         mac_tlast;
  wire         axil_awready;
  wire         axil_wready;
  wire         axil_bvalid;
  wire         axil_arready;
  wire         axil_rvalid;
  wire [7:0]   scan_out;

  // Every input idle and known, in functional use
  schio_fhs dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .air_clk         (air_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .air_rst_n       (air_rst_n),
    .desc_tdata      ('0),
    .desc_tvalid     (1'b0),
    .desc_tready     (desc_tready),
    .plreq_addr      (),
    .plreq_len       (),
    .plreq_valid     (plreq_valid),
    .plreq_ready     (1'b1),
    .pldat_tdata     ('0),
    .pldat_tlast     (1'b0),
    .pldat_tvalid    (1'b0),
    .pldat_tready    (pldat_tready),
    .mac_tdata       (),
    .mac_tkeep       (),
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
    .axil_bresp      (),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (1'b1),
    .axil_araddr     ('0),
    .axil_arvalid    (1'b0),
    .axil_arready    (axil_arready),
    .axil_rdata      (),
    .axil_rresp      (),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (1'b1),
    .air_frame_start (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // Outputs are read at the falling edge of their own clock, from the first edge after
  // their reset is released. scan_out is read once every reset is released.
  int samples [string];
  int unknown [string];
  realtime first_unknown [string];

  task automatic judge(string name, logic value);
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknown[name] = 0;
    end
    samples[name]++;
    if ($isunknown(value)) begin
      if (unknown[name] == 0)
        first_unknown[name] = $realtime;
      unknown[name]++;
    end
  endtask

  initial begin
    @(posedge core_rst_n);
    repeat (WATCH_CYCLES) begin
      @(negedge core_clk);
      judge("desc_tready", desc_tready);
      judge("plreq_valid", plreq_valid);
      judge("pldat_tready", pldat_tready);
      judge("mac_tvalid", mac_tvalid);
      judge("mac_tlast", mac_tlast);
    end
  end

  initial begin
    @(posedge cfg_rst_n);
    repeat (WATCH_CYCLES / 2) begin
      @(negedge cfg_clk);
      judge("axil_awready", axil_awready);
      judge("axil_wready", axil_wready);
      judge("axil_bvalid", axil_bvalid);
      judge("axil_arready", axil_arready);
      judge("axil_rvalid", axil_rvalid);
    end
  end

  initial begin
    wait (core_rst_n && cfg_rst_n && air_rst_n);
    repeat (WATCH_CYCLES) begin
      @(negedge core_clk);
      for (int chain = 0; chain < 8; chain++)
        judge($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    end
  end

  // Results, after the last watch has ended
  initial begin
    int total;
    int failed;

    #((WATCH_CYCLES / 2 + 2 * RESET_CYCLES) * CFG_PERIOD);
    total = 0;
    failed = 0;
    foreach (samples[name]) begin
      total += samples[name];
      if (unknown[name] == 0) begin
        $display("PASS  %s known in all %0d samples", name, samples[name]);
      end else begin
        $display("FAIL  %s unknown in %0d of %0d samples, first at %0.3f ns", name, unknown[name], samples[name],
                 first_unknown[name]);
        failed++;
      end
    end
    if (samples.num() != 18 || total != 13 * WATCH_CYCLES + 5 * (WATCH_CYCLES / 2))
      $error("RESET CHECK FAILED, %0d outputs and %0d samples taken", samples.num(), total);
    else if (failed > 0)
      $error("RESET CHECK FAILED, %0d of 18 outputs unknown after reset", failed);
    else
      $display("RESET CHECK PASSED");
    $finish;
  end

endmodule
