// Two-port memory macro, one read and one masked write port on one clock. Each port's clock is gated by its
// enable, so that a port sees a clock edge only in a cycle that uses it; the test enable opens both gates in
// scan shift.
module fhs_sram_2p #(
  parameter int WORDS = 128,
  parameter int BITS = 64,
  localparam int ADDR_W = $clog2(WORDS)
) (
  input  logic              clk,
  input  logic              test_en,
  input  logic              ren,
  input  logic [ADDR_W-1:0] raddr,
  output logic [BITS-1:0]   rdata,
  input  logic              wen,
  input  logic [ADDR_W-1:0] waddr,
  input  logic [BITS-1:0]   wdata,
  input  logic [BITS-1:0]   wmask
);

  logic read_clk;
  logic write_clk;

  fhs_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (ren),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  fhs_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (wen),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  // Each gate passes an edge only in a cycle that uses its port, or whose enable is still unknown
  assert property (@(posedge read_clk) disable iff (test_en) ren !== 1'b0);
  assert property (@(posedge write_clk) disable iff (test_en) wen !== 1'b0);

  if (WORDS == 128 && BITS == 64) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk      (read_clk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (write_clk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  (wmask)
    );
  end

endmodule
