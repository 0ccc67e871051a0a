// Shift through the eight scan chains of the layout's netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 64;

  // The test controller drives the shift clock onto all three clock pins.
  // The resets are held released, because an asserted reset can hold a clock
  // gate open and hide a test enable that does not reach it.
  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  always #5 scan_clk = ~scan_clk;

  schio_fhs dut (
    .core_clk        (scan_clk),
    .cfg_clk         (scan_clk),
    .air_clk         (scan_clk),
    .core_rst_n      (1'b1),
    .cfg_rst_n       (1'b1),
    .air_rst_n       (1'b1),
    .desc_tdata      ('0),
    .desc_tvalid     (1'b0),
    .desc_tready     (),
    .plreq_addr      (),
    .plreq_len       (),
    .plreq_valid     (),
    .plreq_ready     (1'b0),
    .pldat_tdata     ('0),
    .pldat_tlast     (1'b0),
    .pldat_tvalid    (1'b0),
    .pldat_tready    (),
    .mac_tdata       (),
    .mac_tkeep       (),
    .mac_tlast       (),
    .mac_tvalid      (),
    .mac_tready      (1'b0),
    .axil_awaddr     ('0),
    .axil_awvalid    (1'b0),
    .axil_awready    (),
    .axil_wdata      ('0),
    .axil_wstrb      ('0),
    .axil_wvalid     (1'b0),
    .axil_wready     (),
    .axil_bresp      (),
    .axil_bvalid     (),
    .axil_bready     (1'b0),
    .axil_araddr     ('0),
    .axil_arvalid    (1'b0),
    .axil_arready    (),
    .axil_rdata      (),
    .axil_rresp      (),
    .axil_rvalid     (),
    .axil_rready     (1'b0),
    .air_frame_start (1'b0),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // With +xinject, the capture points whose hold the shift constraints cut
  // are held unknown for the whole run (module written with the netlist)
  scan_xinject u_xinject ();

  // The test enable holds every memory's clock gate open in shift, so each
  // memory clock pin must see each shift edge
  localparam int MEMORY_CLOCKS = 8;
  localparam string MEMORY_CLOCK_NAMES [MEMORY_CLOCKS] = '{
    "u_desc_store.u_desc_bank0 clk", "u_desc_store.u_desc_bank1 clk", "u_desc_store.u_desc_bank2 clk",
    "u_desc_store.u_desc_bank3 clk", "u_list_table.u_list_mem rclk", "u_list_table.u_list_mem wclk",
    "u_counters.u_count_mem clk", "u_builder.u_header_mem clk"};
  int memory_edges [MEMORY_CLOCKS] = '{default: 0};

  always @(posedge dut.\u_desc_store.u_desc_bank0.g_256x128.u_macro .clk) memory_edges[0]++;
  always @(posedge dut.\u_desc_store.u_desc_bank1.g_256x128.u_macro .clk) memory_edges[1]++;
  always @(posedge dut.\u_desc_store.u_desc_bank2.g_256x128.u_macro .clk) memory_edges[2]++;
  always @(posedge dut.\u_desc_store.u_desc_bank3.g_256x128.u_macro .clk) memory_edges[3]++;
  always @(posedge dut.\u_list_table.u_list_mem.g_128x64.u_macro .rclk) memory_edges[4]++;
  always @(posedge dut.\u_list_table.u_list_mem.g_128x64.u_macro .wclk) memory_edges[5]++;
  always @(posedge dut.\u_counters.u_count_mem.g_128x64.u_macro .clk) memory_edges[6]++;
  always @(posedge dut.\u_builder.u_header_mem.g_64x28.u_macro .clk) memory_edges[7]++;

  int length [CHAINS];
  int invert [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  bit sent [CHAINS][$];
  logic [31:0] lfsr [CHAINS];

  initial begin
    int longest;
    int cycles;
    int failed;

    // Expected lengths and polarities, from the layout
    if ($test$plusargs("xinject")) begin
      if (u_xinject.POINTS < 1)
        $fatal(1, "FAIL  no capture points to hold unknown");
      $display("INFO  %0d capture points held unknown in shift", u_xinject.POINTS);
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", c), length[c]) || length[c] < 1)
        $fatal(1, "FAIL  no length for chain %0d", c);
      if (!$value$plusargs($sformatf("scan_invert_%0d=%%d", c), invert[c]) || invert[c] > 1)
        $fatal(1, "FAIL  no polarity for chain %0d", c);
      if (length[c] > longest)
        longest = length[c];
      lfsr[c] = 32'h9e37_79b9 ^ (32'h0101_0101 << c);
      errors[c] = 0;
      first_error[c] = -1;
    end

    // Each chain is filled twice over, so every flop carries the pattern
    // and the output is compared for at least EXTRA bits beyond its length.
    // Inputs change and outputs are read at the falling edge.
    cycles = 2 * longest + EXTRA;
    for (int n = 0; n < cycles; n++) begin
      @(negedge scan_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= length[c] && scan_out[c] !== (sent[c][n - length[c]] ^ invert[c][0])) begin
          if (errors[c] == 0)
            first_error[c] = n - length[c];
          errors[c]++;
        end
        sent[c].push_back(lfsr[c][0]);
        scan_in[c] = lfsr[c][0];
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
      end
    end

    // Results
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0) begin
        $display("PASS  chain %0d: %0d bits through %0d flops", c, cycles - length[c], length[c]);
      end else begin
        $display("FAIL  chain %0d: %0d of %0d bits wrong, first bit %0d", c, errors[c], cycles - length[c], first_error[c]);
        failed++;
      end
    end
    for (int m = 0; m < MEMORY_CLOCKS; m++) begin
      if (memory_edges[m] >= cycles - 1) begin
        $display("PASS  memory clock %s: %0d edges in %0d shift cycles", MEMORY_CLOCK_NAMES[m], memory_edges[m], cycles);
      end else begin
        $display("FAIL  memory clock %s: %0d edges in %0d shift cycles", MEMORY_CLOCK_NAMES[m], memory_edges[m], cycles);
        failed++;
      end
    end
    if (failed == 0)
      $display("SCAN SHIFT PASSED");
    else
      $error("SCAN SHIFT FAILED, %0d chains or memory clocks", failed);
    $finish;
  end

endmodule
