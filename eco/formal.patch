--- a/formal/fhs_release.sv
+++ b/formal/fhs_release.sv
@@ -15,6 +15,7 @@
   input  logic [19:0]       cfg_depth,
   input  logic [7:0]        cfg_overhead,
   input  logic [7:0]        cfg_prb_per_frame,
+  input  logic              frame_size_hold,
   input  logic [7:0]        cfg_prb_bytes,
   input  logic              cfg_comp_en,
   input  logic [7:0]        cfg_comp_hdr,
@@ -60,6 +61,8 @@
   logic              pop_drop;
   logic              walker_idle;
   logic              builder_pop_ok;
+  logic              builder_idle;
+  logic              list_idle;
   logic              debit_valid;
   logic [13:0]       debit_bytes;
   logic              bd_valid;
@@ -78,6 +81,7 @@
     .cfg_depth         (cfg_depth),
     .cfg_overhead      (cfg_overhead),
     .cfg_prb_per_frame (cfg_prb_per_frame),
+    .frame_size_hold   (frame_size_hold),
     .core_ready        (core_ready),
     .head_valid        (head_valid),
     .head_key          (head_key),
@@ -87,6 +91,7 @@
     .list_busy         (list_busy),
     .walker_idle       (walker_idle),
     .builder_pop_ok    (builder_pop_ok),
+    .builder_idle      (builder_idle),
     .cnt_room          (cnt_room),
     .debit_valid       (debit_valid),
     .debit_bytes       (debit_bytes),
@@ -95,7 +100,8 @@
     .pop_ptr           (pop_ptr),
     .pop_list          (pop_list),
     .pop_key           (pop_key),
-    .pop_drop          (pop_drop)
+    .pop_drop          (pop_drop),
+    .list_idle         (list_idle)
   );
 
   fhs_walker u_walker (
@@ -149,6 +155,7 @@
     .bd_last           (bd_last),
     .bd_room           (bd_room),
     .builder_pop_ok    (builder_pop_ok),
+    .builder_idle      (builder_idle),
     .debit_valid       (debit_valid),
     .debit_bytes       (debit_bytes),
     .upd_valid         (),
