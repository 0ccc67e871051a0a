--- a/rtl/fhs_builder.sv
+++ b/rtl/fhs_builder.sv
@@ -34,6 +34,7 @@
 
   // To the window
   output logic                  builder_pop_ok,
+  output logic                  builder_idle,
   output logic                  debit_valid,
   output logic [13:0]           debit_bytes,
 
@@ -538,6 +539,15 @@
                         && (old_beats <= pop_beats || (old_beats == pop_beats + 11'd1 && mac_tvalid && mac_tready));
   end
 
+  // Nothing of a list left: no descriptor, frame, payload or beat of the MAC stream
+  always_ff @(posedge clk) begin
+    if (rst)
+      builder_idle <= 1'b1;
+    else
+      builder_idle <= !pop && !popped && !bd_valid && !list_open && split_idle && frame_count == 3'd0
+                      && output_state == OUTPUT_IDLE && !mac_tvalid && beat_room;
+  end
+
   // Checks
 
   // The walker sends the popped list's first descriptor in the next cycle
@@ -557,6 +567,7 @@
   // Pop to first beat: at most 7 cycles, not counting cycles held by mac_tready or plreq_ready.
   // Each list parity has its own count, started at every pop that can open a list of that parity.
   // A first push in cycle S reaches mac_tdata after the unheld cycles from the pop to S - 1 plus one.
+  // The wait ends at the list's first start, or at its first frame's drop, which leaves no first beat.
   logic                  held;
   logic [1:0]            first_wait;
   logic [1:0][3:0]       first_cycles;
@@ -575,13 +586,13 @@
           first_cycles[p] <= first_cycles[p] + 4'd1;
         if (popped && bd_valid && bd_first && arriving_parity == 1'(p))
           first_wait[p] <= 1'b1;
-        else if (decide && head_parity == 1'(p))
+        else if ((start || drop) && head_parity == 1'(p))
           first_wait[p] <= 1'b0;
       end
     end
   end
 
-  assert property (@(posedge clk) disable iff (rst)
-                   !(start && first_wait[head_parity]) || first_cycles[head_parity] <= 4'd6);
+  pop_to_first_beat: assert property (@(posedge clk) disable iff (rst)
+                                      !(start && first_wait[head_parity]) || first_cycles[head_parity] <= 4'd6);
 
 endmodule
--- a/rtl/fhs_regs.sv
+++ b/rtl/fhs_regs.sv
@@ -1,8 +1,9 @@
 // AXI4-Lite register block in the cfg_clk domain, with one write and one read in progress at a time.
 // We answer local registers in the cycle after the address (and the write data) are in. Counter and header-table
 // accesses go to the core by a four-phase request and acknowledge, and end at once with SLVERR while the core is
-// in reset or still clearing its counters. PRB_PER_FRAME is divided out one bit a cycle after every write of MTU,
-// PRB_BYTES or COMP, and reads 0 until the new value is ready.
+// in reset or still clearing its counters. Writes of MTU, PRB_BYTES, COMP and FRAME_SIZE wait as a pending frame
+// size, which the datapath takes at a list boundary: pops are held, and once the core reports no list in flight the
+// three registers load together and PRB_PER_FRAME is divided out one bit a cycle before pops resume.
 module fhs_regs
   import fhs_pkg::*;
 (
@@ -54,6 +55,9 @@
   input  logic [31:0]          drop_collision_count,
   input  logic [31:0]          drop_malformed_count,
 
+  input  logic                 list_idle,
+  output logic                 frame_size_hold,
+
   input  logic                 core_ready,
   output logic                 cnt_req,
   output logic [CARRIER_W-1:0] cnt_carrier,
@@ -81,6 +85,9 @@
   localparam logic [11:0] DROP_COLLISION_OFFSET = 12'h068;
   localparam logic [11:0] DROP_MALFORMED_OFFSET = 12'h06C;
 
+  // MTU, PRB_BYTES and COMP in one word, for a change of more than one of them at once
+  localparam logic [11:0] FRAME_SIZE_OFFSET = 12'h02C;
+
   // Configuration registers
   localparam int CONFIG_REGS = 12;
   localparam int WINDOW = 0;
@@ -162,9 +169,11 @@
   // Write decode
   logic                   write_pending;
   logic [CONFIG_REGS-1:0] write_config;
+  logic                   write_frame_size;
   logic                   write_header;
 
   assign write_pending = write_address_held && write_data_held && !write_response_valid;
+  assign write_frame_size = write_pending && write_word == FRAME_SIZE_OFFSET[11:2];
   assign write_header = write_word[9:6] == 4'b1000;
 
   always_comb begin
@@ -173,18 +182,91 @@
     end
   end
 
-  // Configuration registers, each behind its own clock gate. A gate also opens in reset to load the reset value.
+  // Frame size as written by the host, and the change that waits for a list boundary. A cfg reset is a change
+  // to the reset values like any other, so the datapath never sees the frame size move under a list.
+  logic        frame_size_written;
+  logic        frame_size_pending;
+  logic        frame_size_apply;
+  logic        divide_busy;
+  logic [13:0] mtu_written;
+  logic [7:0]  prb_bytes_written;
+  logic        comp_en_written;
+  logic [7:0]  comp_hdr_written;
+  logic [31:0] frame_size_word;
+  logic [31:0] frame_size_merged;
+
+  assign frame_size_written = write_config[MTU] || write_config[PRB_BYTES] || write_config[COMP] || write_frame_size;
+  assign frame_size_word = {comp_hdr_written, prb_bytes_written, comp_en_written, 1'b0, mtu_written};
+  assign frame_size_merged = merge_bytes(frame_size_word, write_data, write_strobe);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      mtu_written <= 14'd1500;
+      prb_bytes_written <= 8'd48;
+      comp_en_written <= 1'b0;
+      comp_hdr_written <= '0;
+    end else if (write_frame_size) begin
+      mtu_written <= frame_size_merged[13:0];
+      comp_en_written <= frame_size_merged[15];
+      prb_bytes_written <= frame_size_merged[23:16];
+      comp_hdr_written <= frame_size_merged[31:24];
+    end else begin
+      if (write_config[MTU]) begin
+        mtu_written <= 14'(merge_bytes(32'(mtu_written), write_data, write_strobe));
+      end
+      if (write_config[PRB_BYTES]) begin
+        prb_bytes_written <= 8'(merge_bytes(32'(prb_bytes_written), write_data, write_strobe));
+      end
+      if (write_config[COMP] && write_strobe[0]) begin
+        comp_en_written <= write_data[0];
+      end
+      if (write_config[COMP] && write_strobe[1]) begin
+        comp_hdr_written <= write_data[15:8];
+      end
+    end
+  end
+
+  // In reset the reset values are applied at every edge while the core is idle, whatever the divider holds,
+  // and the change stays pending only while a list is in flight. The divider then starts once more at the last
+  // edge of the reset, and not again after it.
+  assign frame_size_apply = list_idle && (rst || (frame_size_pending && !divide_busy));
+
+  // A write in the cycle of the apply wins, so its value makes a change of its own after this one
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      frame_size_pending <= !list_idle;
+    end else if (frame_size_written) begin
+      frame_size_pending <= 1'b1;
+    end else if (frame_size_apply) begin
+      frame_size_pending <= 1'b0;
+    end
+  end
+
+  assign frame_size_hold = frame_size_pending || divide_busy;
+
+  // Configuration registers, each behind its own clock gate. A gate also opens in reset to load the reset value,
+  // but for the frame size, whose gates open only when a change is applied.
   logic [CONFIG_REGS-1:0] config_clk;
+  logic [CONFIG_REGS-1:0] config_load;
   logic [13:0]            mtu;
   logic [31:0]            mac_da_low;
   logic [15:0]            mac_da_high;
   logic [31:0]            mac_sa_low;
   logic [15:0]            mac_sa_high;
 
+  always_comb begin
+    for (int r = 0; r < CONFIG_REGS; r++) begin
+      config_load[r] = rst || write_config[r];
+    end
+    config_load[MTU] = frame_size_apply;
+    config_load[PRB_BYTES] = frame_size_apply;
+    config_load[COMP] = frame_size_apply;
+  end
+
   for (genvar r = 0; r < CONFIG_REGS; r++) begin : g_config_gate
     fhs_clock_gate u_gate (
       .clk     (clk),
-      .enable  (rst || write_config[r]),
+      .enable  (config_load[r]),
       .test_en (scan_en),
       .gclk    (config_clk[r])
     );
@@ -223,33 +305,16 @@
   end
 
   always_ff @(posedge config_clk[MTU]) begin
-    if (rst) begin
-      mtu <= 14'd1500;
-    end else begin
-      mtu <= 14'(merge_bytes(32'(mtu), write_data, write_strobe));
-    end
+    mtu <= mtu_written;
   end
 
   always_ff @(posedge config_clk[PRB_BYTES]) begin
-    if (rst) begin
-      cfg_prb_bytes <= 8'd48;
-    end else begin
-      cfg_prb_bytes <= 8'(merge_bytes(32'(cfg_prb_bytes), write_data, write_strobe));
-    end
+    cfg_prb_bytes <= prb_bytes_written;
   end
 
   always_ff @(posedge config_clk[COMP]) begin
-    if (rst) begin
-      cfg_comp_en <= 1'b0;
-      cfg_comp_hdr <= '0;
-    end else begin
-      if (write_strobe[0]) begin
-        cfg_comp_en <= write_data[0];
-      end
-      if (write_strobe[1]) begin
-        cfg_comp_hdr <= write_data[15:8];
-      end
-    end
+    cfg_comp_en <= comp_en_written;
+    cfg_comp_hdr <= comp_hdr_written;
   end
 
   always_ff @(posedge config_clk[MAC_DA_LO]) begin
@@ -295,8 +360,8 @@
   assign cfg_mac_da = {mac_da_high, mac_da_low};
   assign cfg_mac_sa = {mac_sa_high, mac_sa_low};
 
-  // PRB_PER_FRAME divider. The dividend MTU + 18 - H shifts out of the quotient register as the quotient bits
-  // shift in, and a quotient above 255 saturates.
+  // PRB_PER_FRAME divider, started by each change. The dividend MTU + 18 - H shifts out of the quotient register
+  // as the quotient bits shift in, and a quotient above 255 saturates.
   logic        divide_load;
   logic [3:0]  divide_steps;
   logic [7:0]  divide_remainder;
@@ -305,16 +370,15 @@
   logic [8:0]  divide_trial;
   logic        divide_fits;
   logic [13:0] quotient_next;
-  logic        frame_size_written;
 
-  assign frame_size_written = write_config[MTU] || write_config[PRB_BYTES] || write_config[COMP];
+  assign divide_busy = divide_load || divide_steps != '0;
   assign dividend = {1'b0, mtu} - (cfg_comp_en ? 15'd18 : 15'd16);
   assign divide_trial = {divide_remainder, divide_quotient[13]};
   assign divide_fits = divide_trial >= {1'b0, cfg_prb_bytes};
   assign quotient_next = {divide_quotient[12:0], divide_fits};
 
   always_ff @(posedge clk) begin
-    if (rst || frame_size_written) begin
+    if (frame_size_apply) begin
       divide_load <= 1'b1;
       divide_steps <= '0;
       cfg_prb_per_frame <= '0;
@@ -405,7 +469,7 @@
     local_data = '0;
     case (read_word)
       ID_OFFSET[11:2]: local_data = BLOCK_ID;
-      STATUS_OFFSET[11:2]: local_data = {16'd0, cfg_prb_per_frame, 6'd0, core_ready, air_time_valid};
+      STATUS_OFFSET[11:2]: local_data = {16'd0, cfg_prb_per_frame, 5'd0, frame_size_hold, core_ready, air_time_valid};
       AIR_TIME_OFFSET[11:2]: local_data = 32'(air_time);
       FS_TIME_OFFSET[11:2]: local_data = 32'(frame_start_time);
       FS_COUNT_OFFSET[11:2]: local_data = frame_start_count;
@@ -417,9 +481,10 @@
       CONFIG_OFFSET[RATE][11:2]: local_data = 32'(cfg_rate);
       CONFIG_OFFSET[DEPTH][11:2]: local_data = 32'(cfg_depth);
       CONFIG_OFFSET[OVERHEAD][11:2]: local_data = 32'(cfg_overhead);
-      CONFIG_OFFSET[MTU][11:2]: local_data = 32'(mtu);
-      CONFIG_OFFSET[PRB_BYTES][11:2]: local_data = 32'(cfg_prb_bytes);
-      CONFIG_OFFSET[COMP][11:2]: local_data = {16'd0, cfg_comp_hdr, 7'd0, cfg_comp_en};
+      CONFIG_OFFSET[MTU][11:2]: local_data = 32'(mtu_written);
+      CONFIG_OFFSET[PRB_BYTES][11:2]: local_data = 32'(prb_bytes_written);
+      CONFIG_OFFSET[COMP][11:2]: local_data = {16'd0, comp_hdr_written, 7'd0, comp_en_written};
+      FRAME_SIZE_OFFSET[11:2]: local_data = frame_size_word;
       CONFIG_OFFSET[MAC_DA_LO][11:2]: local_data = mac_da_low;
       CONFIG_OFFSET[MAC_DA_HI][11:2]: local_data = 32'(mac_da_high);
       CONFIG_OFFSET[MAC_SA_LO][11:2]: local_data = mac_sa_low;
@@ -569,7 +634,7 @@
         end
       end else begin
         write_response_valid <= 1'b1;
-        write_error <= !(|write_config);
+        write_error <= !(|write_config || write_frame_size);
       end
     end
   end
--- a/rtl/fhs_window.sv
+++ b/rtl/fhs_window.sv
@@ -2,7 +2,8 @@
 // We decide one cycle ahead from registered inputs and raise pop_plan, so intake can
 // leave the list table's read port free, then pop in the next cycle unless an insert
 // has put another list at the head. An expired or passed head is popped as a drop
-// without credit, any other head when its window is open and the credit is not negative.
+// without credit, any other head when its window is open and the credit is not negative. No pop is planned
+// while a frame size change waits, and list_idle tells the registers when no list is left in flight.
 module fhs_window
   import fhs_pkg::*;
 (
@@ -17,6 +18,7 @@
   input  logic [19:0]       cfg_depth,
   input  logic [7:0]        cfg_overhead,
   input  logic [7:0]        cfg_prb_per_frame,
+  input  logic              frame_size_hold,
   input  logic              core_ready,
 
   // Sorter head
@@ -30,6 +32,7 @@
   input  logic              list_busy,
   input  logic              walker_idle,
   input  logic              builder_pop_ok,
+  input  logic              builder_idle,
   input  logic              cnt_room,
   input  logic              debit_valid,
   input  logic [13:0]       debit_bytes,
@@ -40,7 +43,8 @@
   output logic [PTR_W-1:0]  pop_ptr,
   output logic [LIST_W-1:0] pop_list,
   output logic [TIME_W-1:0] pop_key,
-  output logic              pop_drop
+  output logic              pop_drop,
+  output logic              list_idle
 );
 
   // Credit in bytes with 16 fraction bits. It reaches down to minus one list's
@@ -95,6 +99,7 @@
                  && walker_idle
                  && cnt_room
                  && !list_busy
+                 && !frame_size_hold
                  && !claim;
 
   assign pop_plan = eligible && (drop_now || send_now);
@@ -116,6 +121,15 @@
     end
   end
 
+  // No list between a pop and the MAC output. A planned pop counts, since it is claimed in the next cycle.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      list_idle <= 1'b1;
+    end else begin
+      list_idle <= !pop_plan && !claim && walker_idle && builder_idle;
+    end
+  end
+
   // The planned list must still be at the head
   assign pop = claim && head_valid && now_valid && head_list == pop_list;
 
--- a/rtl/schio_fhs.sv
+++ b/rtl/schio_fhs.sv
@@ -173,6 +173,9 @@
   logic                    list_busy;
   logic                    walker_idle;
   logic                    builder_pop_ok;
+  logic                    builder_idle;
+  logic                    list_idle;
+  logic                    frame_size_hold;
   logic                    cnt_room;
   logic                    debit_valid;
   logic [13:0]             debit_bytes;
@@ -380,6 +383,7 @@
     .cfg_depth         (cfg_depth),
     .cfg_overhead      (cfg_overhead),
     .cfg_prb_per_frame (cfg_prb_per_frame),
+    .frame_size_hold   (frame_size_hold),
     .core_ready        (core_ready),
     .head_valid        (sort_head_valid),
     .head_key          (sort_head_key),
@@ -389,6 +393,7 @@
     .list_busy         (list_busy),
     .walker_idle       (walker_idle),
     .builder_pop_ok    (builder_pop_ok),
+    .builder_idle      (builder_idle),
     .cnt_room          (cnt_room),
     .debit_valid       (debit_valid),
     .debit_bytes       (debit_bytes),
@@ -397,7 +402,8 @@
     .pop_ptr           (pop_ptr),
     .pop_list          (pop_list),
     .pop_key           (pop_key),
-    .pop_drop          (pop_drop)
+    .pop_drop          (pop_drop),
+    .list_idle         (list_idle)
   );
 
   // Packet builder, with the header table
@@ -422,6 +428,7 @@
     .bd_last           (bd_last),
     .bd_room           (bd_room),
     .builder_pop_ok    (builder_pop_ok),
+    .builder_idle      (builder_idle),
     .debit_valid       (debit_valid),
     .debit_bytes       (debit_bytes),
     .upd_valid         (bupd_valid),
@@ -516,6 +523,8 @@
     .drop_far_count       (drop_far_count),
     .drop_collision_count (drop_collision_count),
     .drop_malformed_count (drop_malformed_count),
+    .list_idle            (list_idle),
+    .frame_size_hold      (frame_size_hold),
     .core_ready           (core_ready),
     .cnt_req              (cnt_req),
     .cnt_carrier          (cnt_carrier),
