`timescale 1ns/1ps

// IQ buffer read side: payload requests served in order
module fhs_tb_iq
  import fhs_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         judge,
  input  int           latency_min,
  input  int           latency_max,
  input  int           ready_percent,
  input  int           seed,
  input  logic [17:0]  plreq_addr,
  input  logic [13:0]  plreq_len,
  input  logic         plreq_valid,
  output logic         plreq_ready,
  output logic [127:0] pldat_tdata,
  output logic         pldat_tlast,
  output logic         pldat_tvalid,
  input  logic         pldat_tready
);

  typedef struct {
    int     address;
    int     length;
    longint first_beat_cycle;
  } request_t;

  request_t    queue[$];
  int          beat = 0;
  longint      cycle = 0;
  fhs_rng      rng;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [17:0] last_addr = '0;
  logic [13:0] last_len = '0;
  longint      requests = 0;
  longint      beats = 0;
  int          outstanding_max = 0;

  initial begin
    plreq_ready = 1'b0;
    pldat_tvalid = 1'b0;
    pldat_tlast = 1'b0;
    pldat_tdata = '0;
  end

  function automatic int beat_count(int length);
    return length < 1 ? 1 : (length + 15) / 16;
  endfunction

  // Bytes past the end of a request are filled with other data, held while stalled
  function automatic logic [127:0] beat_data(request_t r, int index);
    logic [127:0] data;
    int           offset;
    for (int i = 0; i < 16; i++) begin
      offset = index * 16 + i;
      if (offset < r.length)
        data[i*8 +: 8] = payload_byte(r.address + offset);
      else
        data[i*8 +: 8] = ~payload_byte(r.address + offset) ^ 8'h3C;
    end
    return data;
  endfunction

  always @(posedge clk) begin : serve
    request_t r;
    if (rng == null)
      rng = new(seed * 31 + 5);

    if (rst_n !== 1'b1) begin
      queue.delete();
      beat = 0;
      pldat_tvalid <= 1'b0;
      pldat_tlast <= 1'b0;
      plreq_ready <= 1'b0;
      last_valid = 1'b0;
    end else begin
      // Data beat taken
      if (pldat_tvalid === 1'b1 && pldat_tready === 1'b1) begin
        beats++;
        if (pldat_tlast === 1'b1) begin
          void'(queue.pop_front());
          beat = 0;
        end else begin
          beat++;
        end
      end
      if (judge && pldat_tvalid === 1'b1 && $isunknown(pldat_tready))
        fail("pldat_tready unknown while a payload beat is offered");

      // Request taken
      if (judge) begin
        if ($isunknown(plreq_valid))
          fail("plreq_valid unknown");
        if (last_valid && !last_ready &&
            (plreq_valid !== 1'b1 || plreq_addr !== last_addr || plreq_len !== last_len))
          fail("payload request withdrawn or changed before it was accepted");
      end
      if (plreq_valid === 1'b1 && plreq_ready === 1'b1) begin
        requests++;
        if (queue.size() >= MAX_OUTSTANDING)
          fail($sformatf("payload request accepted with %0d requests outstanding", queue.size()));
        if ($isunknown({plreq_addr, plreq_len}))
          fail("payload request with unknown address or length");
        r.address = plreq_addr;
        r.length = plreq_len;
        r.first_beat_cycle = cycle + rng.range(latency_min, latency_max);
        queue.push_back(r);
        if (queue.size() > outstanding_max)
          outstanding_max = queue.size();
      end
      last_valid = plreq_valid === 1'b1;
      last_ready = plreq_ready;
      last_addr = plreq_addr;
      last_len = plreq_len;

      // Beat for the next edge
      if (queue.size() > 0 && queue[0].first_beat_cycle <= cycle + 1) begin
        pldat_tvalid <= 1'b1;
        pldat_tdata <= beat_data(queue[0], beat);
        pldat_tlast <= (beat == beat_count(queue[0].length) - 1);
      end else begin
        pldat_tvalid <= 1'b0;
        pldat_tlast <= 1'b0;
      end
      plreq_ready <= rng.chance(ready_percent);
    end
    cycle++;
  end

endmodule
