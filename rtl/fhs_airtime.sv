// Air-time count and its two crossings. The count runs on air_clk and reaches
// the core as a registered Gray code, where a sample is taken only if it holds
// or steps by one from the one before. A frame start captures the count into a
// held register and flips a toggle, and the cfg side turns each flip it sees into
// frame_event. An air reset clears the air valid flag one cycle before it clears
// the toggle, and the cfg side ignores the toggle while that flag reads low, so
// the toggle's return to 0 is never reported as a capture.
module fhs_airtime
  import fhs_pkg::*;
(
  // Air domain
  input  logic              air_clk,
  input  logic              air_rst,
  input  logic              air_frame_start,

  // Core domain
  input  logic              core_clk,
  input  logic              core_rst,
  output logic [TIME_W-1:0] air_time,
  output logic              air_time_valid,
  output logic              air_time_restart,

  // Cfg domain
  input  logic              cfg_clk,
  input  logic              cfg_rst,
  output logic [TIME_W-1:0] frame_time,
  output logic              frame_event
);

  // A capture must stay in frame_hold until the cfg side has loaded it. That
  // takes at most the crossing's max delay (one core period) and four cfg_clk
  // periods, 11.2 ns, so a pulse within 6 air_clk cycles (12.2 ns) of the last
  // capture is dropped.
  localparam int LOCKOUT = 6;

  // Air count, Gray launch register and valid flag
  logic [TIME_W-1:0] air_count;
  logic [TIME_W-1:0] air_count_next;
  logic [TIME_W-1:0] air_gray;
  logic              air_valid;

  // Frame-start capture
  logic              frame_start;
  logic              frame_capture;
  logic [2:0]        frame_lockout;
  logic              frame_toggle;
  logic [TIME_W-1:0] frame_hold;

  // Core side
  logic [TIME_W-1:0] gray_synced;
  logic              valid_synced;
  logic [TIME_W-1:0] sample_decoded;
  logic [TIME_W-1:0] sample;
  logic              sample_live;
  logic [TIME_W-1:0] air_time_ahead;
  logic              sample_steps;
  logic              sample_good;
  logic [1:0]        good_run;

  // Cfg side
  logic              frame_armed;
  logic              toggle_synced;
  logic              toggle_seen;
  logic              frame_new;

  // Air count
  assign air_count_next = air_count + 1'b1;

  // The Gray register is loaded from the next count, so that it matches the
  // count, and it feeds nothing but the synchronizer
  always_ff @(posedge air_clk) begin
    if (air_rst) begin
      air_count <= '0;
      air_gray <= '0;
      air_valid <= 1'b0;
    end else begin
      air_count <= air_count_next;
      air_gray <= air_count_next ^ (air_count_next >> 1);
      air_valid <= 1'b1;
    end
  end

  // Frame-start capture. The input is registered first, so the count is one
  // ahead of the pulse's cycle when it is captured.
  assign frame_capture = frame_start && frame_lockout == '0;

  always_ff @(posedge air_clk) begin
    if (air_rst) begin
      frame_start <= 1'b0;
      frame_lockout <= '0;
      if (!air_valid) begin
        frame_toggle <= 1'b0;
      end
    end else begin
      frame_start <= air_frame_start;
      if (frame_capture) begin
        frame_lockout <= 3'(LOCKOUT - 1);
        frame_toggle <= !frame_toggle;
        frame_hold <= air_count - 1'b1;
      end else if (frame_lockout != '0) begin
        frame_lockout <= frame_lockout - 1'b1;
      end
    end
  end

  // Core side synchronizers. Skew between the Gray bits must stay below the
  // difference of the air and core periods (0.79 ns). With more, one sample can
  // still hold count C while the next shows C + 2, which reads as a lost time.
  fhs_sync #(
    .WIDTH (TIME_W)
  ) u_gray_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (air_gray),
    .q   (gray_synced)
  );

  fhs_sync #(
    .WIDTH (1)
  ) u_valid_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (air_valid),
    .q   (valid_synced)
  );

  // Gray decode
  always_comb begin
    for (int i = 0; i < TIME_W; i++) begin
      sample_decoded[i] = ^(gray_synced >> i);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sample_live <= 1'b0;
    end else begin
      sample_live <= valid_synced;
    end
  end

  always_ff @(posedge core_clk) begin
    sample <= sample_decoded;
  end

  // Acceptance. The time follows every sample and is valid after four
  // consecutive samples that hold or step by one. Four keeps the time invalid
  // for longer than intake's pipeline, so a list accepted in the old time base
  // is in the sorter before the restart marks it. The reset clears the
  // synchronizers, so the time itself is written during the reset.
  assign sample_steps = sample == air_time || sample == air_time_ahead;
  assign sample_good = sample_live && sample_steps;

  always_ff @(posedge core_clk) begin
    air_time <= sample;
    air_time_ahead <= sample + 1'b1;
  end

  // The restart pulse also follows the first rise after a core reset, when the
  // sorter is empty anyway
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      good_run <= 2'd0;
      air_time_valid <= 1'b0;
      air_time_restart <= 1'b0;
    end else begin
      good_run <= !sample_good ? 2'd0 : good_run == 2'd3 ? 2'd3 : good_run + 2'd1;
      air_time_valid <= sample_good && (air_time_valid || good_run == 2'd3);
      air_time_restart <= sample_good && good_run == 2'd3 && !air_time_valid;
    end
  end

  // Cfg side. This synchronizer is never reset, so that the receiver follows
  // the toggle through a cfg reset and arms without reporting a capture.
  fhs_sync #(
    .WIDTH (2)
  ) u_frame_sync (
    .clk (cfg_clk),
    .rst (1'b0),
    .d   ({air_valid, frame_toggle}),
    .q   ({frame_armed, toggle_synced})
  );

  assign frame_new = frame_armed && toggle_synced != toggle_seen;

  always_ff @(posedge cfg_clk) begin
    toggle_seen <= toggle_synced;
  end

  // frame_hold is stable here, because the air side holds off captures until
  // this load is done
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      frame_event <= 1'b0;
      frame_time <= '0;
    end else begin
      frame_event <= frame_new;
      if (frame_new) begin
        frame_time <= frame_hold;
      end
    end
  end

endmodule
