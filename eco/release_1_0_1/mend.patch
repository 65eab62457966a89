the reset entry mend of both revisions (cell_fifo's clk_fe flag of the core cleared by the rst_core_n pin) on release 1.0.1's rtl, which make release-patches applies to that release's copies
diff --git a/rtl/cell_fifo.sv b/rtl/cell_fifo.sv
index 76bbaae..368448c 100644
--- a/rtl/cell_fifo.sv
+++ b/rtl/cell_fifo.sv
@@ -13,2 +13,3 @@ module cell_fifo (
   input  logic        rst_core_n,
+  input  logic        rst_core_pin_n,
   input  logic        read_allowed,
@@ -30,2 +31,8 @@ module cell_fifo (
 
+  // the core's pin reset clears the clk_fe side's flag at once, so that no beat is taken while the core is in
+  // reset; the flag is released only through its two stages, after fe_ready_core has risen
+  logic core_flag_rst_n;
+
+  assign core_flag_rst_n = rst_fe_n & rst_core_pin_n;
+
   sync_bit #(
@@ -35,3 +42,3 @@ module cell_fifo (
     .clk   (clk_fe),
-    .rst_n (rst_fe_n),
+    .rst_n (core_flag_rst_n),
     .d     (fe_ready_core),
diff --git a/rtl/drm_demap.sv b/rtl/drm_demap.sv
index 71b3ccf..1c6038f 100644
--- a/rtl/drm_demap.sv
+++ b/rtl/drm_demap.sv
@@ -127,2 +127,3 @@ module drm_demap
     .rst_core_n    (rst_core_sync_n),
+    .rst_core_pin_n(rst_core_n),
     .read_allowed  (read_allowed),
