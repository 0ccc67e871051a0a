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
    if (failed == 0)
      $display("SCAN SHIFT PASSED");
    else
      $error("SCAN SHIFT FAILED, %0d chains", failed);
    $finish;
  end

endmodule
