// Two-port memory macro, one read and one masked write port on one clock
module fhs_sram_2p #(
  parameter int WORDS = 128,
  parameter int BITS = 64,
  localparam int ADDR_W = $clog2(WORDS)
) (
  input  logic              clk,
  input  logic              ren,
  input  logic [ADDR_W-1:0] raddr,
  output logic [BITS-1:0]   rdata,
  input  logic              wen,
  input  logic [ADDR_W-1:0] waddr,
  input  logic [BITS-1:0]   wdata,
  input  logic [BITS-1:0]   wmask
);

  if (WORDS == 128 && BITS == 64) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (clk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  (wmask)
    );
  end

endmodule
