// Payload buffer, byte-aligned merge and MAC output register of the packet builder.
// We take payload beats into a short buffer and shift each one by the header length mod 16, with the top bytes
// of the previous beat carried into the next output beat. Header and merged beats leave through an output
// register with one skid register, so that neither mac_tready nor pldat reaches another output in one cycle.
module fhs_builder_merge (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  cfg_comp_en,

  // Beats from the output control
  input  logic                  beat_push,
  input  logic                  beat_first,
  input  logic                  beat_header,
  input  logic [127:0]          header_data,
  input  logic                  beat_last,
  input  logic [15:0]           beat_keep,
  input  logic                  carry_load,
  input  logic [31:0]           carry_data,
  input  logic                  payload_take,
  input  logic                  first_cancel,
  output logic                  beat_room,
  output logic                  first_waiting,
  output logic                  first_loaded,
  output logic                  payload_present,
  output logic                  payload_last,
  output logic                  payload_end,

  // Payload data in
  input  logic [127:0]          pldat_tdata,
  input  logic                  pldat_tlast,
  input  logic                  pldat_tvalid,
  output logic                  pldat_tready,

  // MAC stream out
  output logic [127:0]          mac_tdata,
  output logic [15:0]           mac_tkeep,
  output logic                  mac_tlast,
  output logic                  mac_tvalid,
  input  logic                  mac_tready
);

  localparam int BUFFER_DEPTH = 3;

  // Input register
  logic                    in_valid;
  logic                    in_last;
  logic [127:0]            in_data;

  // Payload buffer
  logic [128:0]            buffer_entry [BUFFER_DEPTH];
  logic [128:0]            head_entry;
  logic [BUFFER_DEPTH-1:0] buffer_clock;
  logic [1:0]              buffer_head;
  logic [1:0]              buffer_tail;
  logic [2:0]              buffer_count;
  logic [2:0]              buffer_count_next;
  logic                    buffer_empty;
  logic                    buffer_write;
  logic                    buffer_read;
  logic [127:0]            payload;

  // Merge
  logic [31:0]             carry;
  logic [127:0]            merged;
  logic [127:0]            push_data;

  // Output and skid registers
  logic                    out_free;
  logic                    skid_valid;
  logic                    skid_first;
  logic                    skid_last;
  logic [15:0]             skid_keep;
  logic [127:0]            skid_data;

  // Input register, loaded every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= pldat_tvalid && pldat_tready;
      in_last <= pldat_tlast;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= pldat_tdata;
  end

  // A beat goes straight from the input register to the merge when the buffer is empty
  assign buffer_empty = buffer_count == 3'd0;
  assign buffer_write = in_valid && !(payload_take && buffer_empty);
  assign buffer_read = payload_take && !buffer_empty;
  assign buffer_count_next = buffer_count + 3'(buffer_write) - 3'(buffer_read);

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
    logic [128:0] entry;

    fhs_clock_gate u_gate (
      .clk     (clk),
      .enable  (buffer_write && buffer_tail == 2'(i)),
      .test_en (scan_en),
      .gclk    (buffer_clock[i])
    );

    always_ff @(posedge buffer_clock[i]) begin
      entry <= {in_last, in_data};
    end

    assign buffer_entry[i] = entry;
  end

  // Ready leaves room for the beat in the input register and one more accepted while it is seen
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
      pldat_tready <= 1'b0;
    end else begin
      if (buffer_read)
        buffer_head <= buffer_head == 2'(BUFFER_DEPTH - 1) ? 2'd0 : buffer_head + 2'd1;
      if (buffer_write)
        buffer_tail <= buffer_tail == 2'(BUFFER_DEPTH - 1) ? 2'd0 : buffer_tail + 2'd1;
      buffer_count <= buffer_count_next;
      pldat_tready <= buffer_count_next + 3'(pldat_tready) < 3'(BUFFER_DEPTH);
    end
  end

  // The head index never reaches 3, so entry 2 also serves that code
  assign head_entry = buffer_head == 2'd0 ? buffer_entry[0] : buffer_head == 2'd1 ? buffer_entry[1] : buffer_entry[2];
  assign payload = buffer_empty ? in_data : head_entry[127:0];
  assign payload_last = buffer_empty ? in_last : head_entry[128];
  assign payload_present = in_valid || !buffer_empty;
  assign payload_end = in_valid && in_last;

  // Merge, shifted by 2 bytes (34-byte header) or 4 bytes (36-byte header)
  always_ff @(posedge clk) begin
    if (carry_load)
      carry <= carry_data;
    else if (payload_take)
      carry <= cfg_comp_en ? payload[127:96] : {16'h0000, payload[127:112]};
  end

  assign merged = cfg_comp_en ? {payload[95:0], carry} : {payload[111:0], carry[15:0]};
  assign push_data = beat_header ? header_data : merged;

  // Output register and skid register. A frame's first beat that waits in the skid register is dropped
  // there when the frame turns late, because lateness is judged at the load into the output register.
  assign out_free = !mac_tvalid || mac_tready;
  assign beat_room = !skid_valid;
  assign first_waiting = skid_valid && skid_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      mac_tvalid <= 1'b0;
      mac_tlast <= 1'b0;
      mac_tkeep <= '0;
      skid_valid <= 1'b0;
      skid_first <= 1'b0;
      skid_last <= 1'b0;
      skid_keep <= '0;
      first_loaded <= 1'b0;
    end else begin
      first_loaded <= out_free && (skid_valid ? skid_first && !first_cancel : beat_push && beat_first);
      if (out_free) begin
        mac_tvalid <= (skid_valid && !first_cancel) || beat_push;
        mac_tlast <= skid_valid ? skid_last : beat_last;
        mac_tkeep <= skid_valid ? skid_keep : beat_keep;
        skid_valid <= 1'b0;
      end else if (first_cancel) begin
        skid_valid <= 1'b0;
      end else if (beat_push) begin
        skid_valid <= 1'b1;
        skid_first <= beat_first;
        skid_last <= beat_last;
        skid_keep <= beat_keep;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free)
      mac_tdata <= skid_valid ? skid_data : push_data;
    else if (beat_push)
      skid_data <= push_data;
  end

  assert property (@(posedge clk) disable iff (rst) !buffer_write || buffer_read || buffer_count < 3'(BUFFER_DEPTH));

endmodule
