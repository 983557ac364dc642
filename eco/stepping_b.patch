diff -ru a/rtl/slice/tbu_slice.sv b/rtl/slice/tbu_slice.sv
--- a/rtl/slice/tbu_slice.sv	2026-12-24 05:00:53.000000000 +0000
+++ b/rtl/slice/tbu_slice.sv	2026-12-24 05:37:07.647611661 +0000
@@ -220,6 +220,7 @@
   logic [23:0] tile_zmax;
   logic        tile_opaque;
   logic        tile_depth_test;
+  logic        tile_discard;
   logic        tile_pop;
   logic        walker_busy;
   logic        queue_nonempty;
@@ -245,6 +246,7 @@
     .tile_zmax       (tile_zmax),
     .tile_opaque     (tile_opaque),
     .tile_depth_test (tile_depth_test),
+    .tile_discard    (tile_discard),
     .tile_pop        (tile_pop),
     .busy            (walker_busy),
     .queue_nonempty  (queue_nonempty)
@@ -303,6 +305,7 @@
     .tile_zmax         (tile_zmax),
     .tile_opaque       (tile_opaque),
     .tile_depth_test   (tile_depth_test),
+    .tile_discard      (tile_discard),
     .tile_pop          (tile_pop),
     .flush_valid       (flush_valid),
     .flush_slot        (flush_slot),
diff -ru a/rtl/slice/walker.sv b/rtl/slice/walker.sv
--- a/rtl/slice/walker.sv	2026-12-24 05:00:53.000000000 +0000
+++ b/rtl/slice/walker.sv	2026-12-24 05:37:07.841200636 +0000
@@ -20,12 +20,16 @@
   output logic [23:0]  tile_zmax,
   output logic         tile_opaque,
   output logic         tile_depth_test,
+  output logic         tile_discard,
   input  logic         tile_pop,
   output logic         busy,
   output logic         queue_nonempty
 );
 
+  // The discard flag leads the entry, so that the other fields keep the bit
+  // positions, and the registers their names, of the base revision
   typedef struct packed {
+    logic        discard;
     logic        is_tile;
     logic        last;
     logic [8:0]  index;
@@ -317,7 +321,8 @@
       qz: qz,
       zmax: zmax,
       opaque: opaque,
-      depth_test: depth_test
+      depth_test: depth_test,
+      discard: discard
     };
     entry_b = '{
       is_tile: 1'b1,
@@ -328,7 +333,8 @@
       qz: qz,
       zmax: zmax,
       opaque: opaque,
-      depth_test: depth_test
+      depth_test: depth_test,
+      discard: discard
     };
     if (accept_a) begin
       first_entry = entry_a;
@@ -438,6 +444,7 @@
   assign tile_zmax = head.zmax;
   assign tile_opaque = head.opaque;
   assign tile_depth_test = head.depth_test;
+  assign tile_discard = head.discard;
   assign queue_nonempty = queue_count != 3'd0;
 
 endmodule
diff -ru a/rtl/slice/zstate.sv b/rtl/slice/zstate.sv
--- a/rtl/slice/zstate.sv	2026-12-24 05:00:53.000000000 +0000
+++ b/rtl/slice/zstate.sv	2026-12-24 05:37:07.648392125 +0000
@@ -16,6 +16,7 @@
   input  logic [23:0] tile_zmax,
   input  logic        tile_opaque,
   input  logic        tile_depth_test,
+  input  logic        tile_discard,
   output logic        tile_pop,
   input  logic        flush_valid,
   input  logic [5:0]  flush_slot,
@@ -64,11 +65,13 @@
   logic [23:0] capture_zmax;
   logic        capture_opaque;
   logic        capture_depth_test;
+  logic        capture_discard;
   logic        update_last;
   logic        update_full;
   logic [23:0] update_zmax;
   logic        update_opaque;
   logic        update_depth_test;
+  logic        update_discard;
   logic [57:0] update_state;
   logic [8:0]  write_tile;
   logic        write_last;
@@ -128,6 +131,7 @@
     capture_zmax <= tile_zmax;
     capture_opaque <= tile_opaque;
     capture_depth_test <= tile_depth_test;
+    capture_discard <= tile_discard;
   end
 
   // Forward the state word of the same tile
@@ -159,6 +163,7 @@
     update_zmax <= capture_zmax;
     update_opaque <= capture_opaque;
     update_depth_test <= capture_depth_test;
+    update_discard <= capture_discard;
     update_state <= state_match ? write_state : bank_data;
   end
 
@@ -189,7 +194,7 @@
   logic [15:0] new_count;
 
   always_comb begin
-    occlude = update_full && update_opaque && update_depth_test && update_zmax < occluder;
+    occlude = update_full && update_opaque && update_depth_test && !update_discard && update_zmax < occluder;
     new_occluder = occlude ? update_zmax : occluder;
     if (append) begin
       new_offset = offset + {14'd0, delta_length};
diff -ru a/rtl/top/apb_regs.sv b/rtl/top/apb_regs.sv
--- a/rtl/top/apb_regs.sv	2026-12-25 10:05:07.983471649 +0000
+++ b/rtl/top/apb_regs.sv	2026-12-25 10:05:08.134184822 +0000
@@ -142,9 +142,9 @@
   assign cmd_accept = decide & cmd_write & !cmd_refused;
 
   // Revision field of ID, each bit wired to a tie-high or a tie-low cell:
-  // revision 1 is the base
+  // revision 2 is stepping B
   rev_ties #(
-    .REVISION (16'h0001)
+    .REVISION (16'h0002)
   ) u_rev_ties (
     .revision (id_revision)
   );
