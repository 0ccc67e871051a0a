// Single-port memory macro, selected by size. Its clock is gated by the chip enable, so that the macro
// sees a clock edge only in a cycle that reads or writes it; the test enable opens the gate in scan shift.
module fhs_sram_sp #(
  parameter int WORDS = 256,
  parameter int BITS = 128,
  localparam int ADDR_W = $clog2(WORDS)
) (
  input  logic              clk,
  input  logic              test_en,
  input  logic              ce,
  input  logic              we,
  input  logic [ADDR_W-1:0] addr,
  input  logic [BITS-1:0]   wdata,
  output logic [BITS-1:0]   rdata
);

  logic gclk;

  fhs_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (ce),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // The gate passes an edge only in a cycle that accesses the memory. An enable still unknown before
  // the reset passes, since its edge is unknown too.
  assert property (@(posedge gclk) disable iff (test_en) ce !== 1'b0);

  if (WORDS == 256 && BITS == 128) begin : g_256x128
    fakeram_256x128 u_macro (
      .clk     (gclk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (WORDS == 128 && BITS == 64) begin : g_128x64
    fakeram7_128x64 u_macro (
      .clk     (gclk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (WORDS == 64 && BITS == 28) begin : g_64x28
    fakeram7_64x28 u_macro (
      .clk     (gclk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end

endmodule
