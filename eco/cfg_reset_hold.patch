--- a/rtl/rdp_cmd_pulse.sv
+++ b/rtl/rdp_cmd_pulse.sv
@@ -27,7 +27,10 @@
   // core reset toward the strip and as seen from csr_clk
   output logic        core_reset_n,
   output logic        core_reset_status,
-  output logic        core_reset_seen
+  output logic        core_reset_seen,
+
+  // configuration reset toward the partitions' slices
+  output logic        cfg_reset_n
 );
 
   logic        csr_rst_q_n;
@@ -108,4 +111,22 @@
 
   assign core_reset_seen = core_reset_status | core_reset_d1 | core_reset_d2;
 
+  // ==========================================================================
+  // Configuration reset hold
+  // ==========================================================================
+  // A CSR reset can be one csr_clk cycle, and a partition needs cfg_rst_n
+  // low for eight core cycles. The hold follows csr_reset_n down at once and
+  // rises eight core cycles after it, one through csr_rst_q_n and seven of
+  // the count.
+  logic [2:0] cfg_hold_count;
+
+  always_ff @(posedge clk) begin
+    if (!csr_rst_q_n)
+      cfg_hold_count <= '0;
+    else if (cfg_hold_count != 3'd7)
+      cfg_hold_count <= cfg_hold_count + 3'd1;
+  end
+
+  assign cfg_reset_n = csr_reset_n & (&cfg_hold_count);
+
 endmodule
--- a/rtl/vostok_rdp.sv
+++ b/rtl/vostok_rdp.sv
@@ -100,6 +100,7 @@
   logic                core_reset_n;
   logic                core_reset_seen;
   logic                core_reset_status;
+  logic                cfg_reset_n;
   logic [24:0]         status;
   logic [19:0]         sticky;
   logic [1:0][31:0]    align_ref;
@@ -232,7 +233,8 @@
     .ref_write         (ref_write),
     .core_reset_n      (core_reset_n),
     .core_reset_status (core_reset_status),
-    .core_reset_seen   (core_reset_seen)
+    .core_reset_seen   (core_reset_seen),
+    .cfg_reset_n       (cfg_reset_n)
   );
 
   // ==========================================================================
@@ -517,7 +519,7 @@
     rdp_lane_ctrl u_ctrl (
       .clk             (core_root_clk),
       .core_reset_n    (core_reset_n),
-      .csr_reset_n     (csr_reset_n_q),
+      .csr_reset_n     (cfg_reset_n),
       .scan_en         (scan_en),
       .lane_en         (lane_en[b]),
       .lane_offset     (lane_offset[b]),
