// Every output port of schio_fhs at each rising core_clk and cfg_clk edge, written to the file +trace= names
module port_trace (
  input logic         core_clk,
  input logic         cfg_clk,
  input logic         desc_tready,
  input logic [17:0]  plreq_addr,
  input logic [13:0]  plreq_len,
  input logic         plreq_valid,
  input logic         pldat_tready,
  input logic [127:0] mac_tdata,
  input logic [15:0]  mac_tkeep,
  input logic         mac_tlast,
  input logic         mac_tvalid,
  input logic         axil_awready,
  input logic         axil_wready,
  input logic [1:0]   axil_bresp,
  input logic         axil_bvalid,
  input logic         axil_arready,
  input logic [31:0]  axil_rdata,
  input logic [1:0]   axil_rresp,
  input logic         axil_rvalid,
  input logic [7:0]   scan_out
);

  integer file;
  string  name;
  longint core_cycle = 0;
  longint cfg_cycle = 0;

  initial begin
    if (!$value$plusargs("trace=%s", name))
      name = "ports.trace";
    file = $fopen(name, "w");
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    $fwrite(file, "core %0d %b %h %h %b %b %h %h %b %b %b\n", core_cycle, desc_tready, plreq_addr, plreq_len,
            plreq_valid, pldat_tready, mac_tdata, mac_tkeep, mac_tlast, mac_tvalid, scan_out);
  end

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
    $fwrite(file, "cfg %0d %b %b %b %b %b %h %b %b\n", cfg_cycle, axil_awready, axil_wready, axil_bresp, axil_bvalid,
            axil_arready, axil_rdata, axil_rresp, axil_rvalid);
  end

  final $fclose(file);

endmodule

bind schio_fhs port_trace u_port_trace (.*);
