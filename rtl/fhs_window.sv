// The window makes the release decision and keeps the pacing bucket.
// We decide one cycle ahead from registered inputs and raise pop_plan, so intake can
// leave the list table's read port free, then pop in the next cycle unless an insert
// has put another list at the head. An expired or passed head is popped as a drop
// without credit, any other head when its window is open and the credit is not negative. No pop is planned
// while a frame size change waits, and list_idle tells the registers when no list is left in flight.
module fhs_window
  import fhs_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Air time and configuration
  input  logic [TIME_W-1:0] now,
  input  logic              now_valid,
  input  logic [23:0]       cfg_window,
  input  logic [23:0]       cfg_rate,
  input  logic [19:0]       cfg_depth,
  input  logic [7:0]        cfg_overhead,
  input  logic [7:0]        cfg_prb_per_frame,
  input  logic              frame_size_hold,
  input  logic              core_ready,

  // Sorter head
  input  logic              head_valid,
  input  logic [TIME_W-1:0] head_key,
  input  logic [PTR_W-1:0]  head_ptr,
  input  logic [LIST_W-1:0] head_list,
  input  logic              head_expired,

  // Conditions from behind the window
  input  logic              list_busy,
  input  logic              walker_idle,
  input  logic              builder_pop_ok,
  input  logic              builder_idle,
  input  logic              cnt_room,
  input  logic              debit_valid,
  input  logic [13:0]       debit_bytes,

  // Pop
  output logic              pop_plan,
  output logic              pop,
  output logic [PTR_W-1:0]  pop_ptr,
  output logic [LIST_W-1:0] pop_list,
  output logic [TIME_W-1:0] pop_key,
  output logic              pop_drop,
  output logic              list_idle
);

  // Credit in bytes with 16 fraction bits. It reaches down to minus one list's
  // bytes, at most 1023 descriptors of 511 one-PRB frames, under 2^29 bytes.
  localparam int FRACTION_W = 16;
  localparam int CREDIT_W = 46;

  logic                       distance_valid;
  logic [TIME_W-1:0]          distance;
  logic [LIST_W-1:0]          distance_list;
  logic                       passed;
  logic                       in_window;
  logic                       drop_now;
  logic                       send_now;
  logic                       eligible;
  logic                       claim;

  logic signed [CREDIT_W-1:0] credit;
  logic signed [CREDIT_W-1:0] ceiling;
  logic signed [CREDIT_W-1:0] rate;
  logic signed [CREDIT_W-1:0] headroom;
  logic signed [CREDIT_W-1:0] debit_scaled;
  logic [CREDIT_W-FRACTION_W-1:0] clamped;
  logic [14:0]                debit_next;
  logic [14:0]                debit;

  // Distance of the head to its deadline, one cycle old. A changed head
  // list makes it stale, and no pop is planned from it.
  always_ff @(posedge clk) begin
    if (rst) begin
      distance_valid <= 1'b0;
    end else begin
      distance_valid <= head_valid & now_valid;
    end
  end

  always_ff @(posedge clk) begin
    distance <= head_key - now;
    distance_list <= head_list;
  end

  assign passed = distance == '0 || distance[TIME_W-1];
  assign in_window = distance <= cfg_window;
  assign drop_now = head_expired | passed;
  assign send_now = in_window && !credit[CREDIT_W-1] && cfg_prb_per_frame != '0 && builder_pop_ok;

  assign eligible = distance_valid
                 && now_valid
                 && head_valid
                 && head_list == distance_list
                 && core_ready
                 && walker_idle
                 && cnt_room
                 && !list_busy
                 && !frame_size_hold
                 && !claim;

  assign pop_plan = eligible && (drop_now || send_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      claim <= 1'b0;
    end else begin
      claim <= pop_plan;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_plan) begin
      pop_ptr <= head_ptr;
      pop_list <= head_list;
      pop_key <= head_key;
      pop_drop <= drop_now;
    end
  end

  // No list between a pop and the MAC output. A planned pop counts, since it is claimed in the next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      list_idle <= 1'b1;
    end else begin
      list_idle <= !pop_plan && !claim && walker_idle && builder_idle;
    end
  end

  // The planned list must still be at the head
  assign pop = claim && head_valid && now_valid && head_list == pop_list;

  // Pacing bucket: add the rate, clamp at the depth, take the frame debit. The
  // clamped value is registered with the debit, so that the loop is one add
  // beside one compare.
  assign ceiling = CREDIT_W'({cfg_depth, FRACTION_W'(0)});
  assign rate = CREDIT_W'(cfg_rate);
  assign debit_next = debit_valid ? 15'(debit_bytes) + 15'(cfg_overhead) : '0;
  assign debit_scaled = CREDIT_W'({debit, FRACTION_W'(0)});

  always_ff @(posedge clk) begin
    if (rst) begin
      debit <= '0;
      headroom <= '0;
      clamped <= '0;
      credit <= '0;
    end else begin
      debit <= debit_next;
      headroom <= ceiling - rate;
      clamped <= (CREDIT_W-FRACTION_W)'(cfg_depth) - (CREDIT_W-FRACTION_W)'(debit_next);
      if (credit > headroom) begin
        credit <= {clamped, FRACTION_W'(0)};
      end else begin
        credit <= credit + rate - debit_scaled;
      end
    end
  end

endmodule
