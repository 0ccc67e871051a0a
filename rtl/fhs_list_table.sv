// Tail, count and tag of the 256 lists, two lists to a word of the two-port memory
module fhs_list_table
  import fhs_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Pop
  input  logic              pop,
  input  logic [LIST_W-1:0] pop_list,

  // Intake read, word out one cycle later
  input  logic              read_valid,
  input  logic [LIST_W-1:0] read_list,
  output logic [PTR_W-1:0]  read_tail,
  output logic [9:0]        read_count,
  output logic [11:0]       read_tag,

  // Intake write
  input  logic              write_valid,
  input  logic [LIST_W-1:0] write_list,
  input  logic [PTR_W-1:0]  write_tail,
  input  logic [9:0]        write_count,
  input  logic [11:0]       write_tag
);

  logic [LIST_W-2:0] read_address;
  logic              read_enable;
  logic              read_upper;
  logic [63:0]       read_data;
  logic [31:0]       read_word;
  logic [31:0]       write_word;
  logic [63:0]       write_mask;

  // Read port, the pop first. Intake forwards its own writes still in flight.
  assign read_enable = pop | read_valid;
  assign read_address = pop ? pop_list[LIST_W-1:1] : read_list[LIST_W-1:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_upper <= 1'b0;
    end else if (read_enable) begin
      read_upper <= pop ? pop_list[0] : read_list[0];
    end
  end

  assign read_word = read_upper ? read_data[63:32] : read_data[31:0];
  assign read_tail = read_word[31:22];
  assign read_count = read_word[21:12];
  assign read_tag = read_word[11:0];

  // Write port, one half of the word
  assign write_word = {write_tail, write_count, write_tag};
  assign write_mask = write_list[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  fhs_sram_2p #(
    .WORDS (128),
    .BITS  (64)
  ) u_list_mem (
    .clk   (clk),
    .test_en (scan_en),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_data),
    .wen   (write_valid),
    .waddr (write_list[LIST_W-1:1]),
    .wdata ({write_word, write_word}),
    .wmask (write_mask)
  );

  // Intake never reads in a pop cycle
  assert property (@(posedge clk) disable iff (rst) !(pop && read_valid));

endmodule
