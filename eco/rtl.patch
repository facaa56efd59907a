--- a/rtl/guanaco_sb.sv
+++ b/rtl/guanaco_sb.sv
@@ -268,7 +268,8 @@
     .st_host_error     (st_host_error),
     .st_lost           (lost_count),
     .core_ready        (core_ready),
-    .link_ready_core   (link_ready_core)
+    .link_ready_core   (link_ready_core),
+    .tag_parity_seen   (tag_parity_seen)
   );
 
   // ==========================================================================
@@ -308,6 +309,7 @@
   logic                        attach_valid;
   logic                        poison_valid;
   logic                        parity_valid;
+  logic                        tag_parity_seen;
   logic                        write_push;
   logic                        write_load;
   logic [LINE_BITS-1:0]        write_data;
@@ -397,6 +399,7 @@
     .attach_valid      (attach_valid),
     .poison_valid      (poison_valid),
     .parity_valid      (parity_valid),
+    .tag_parity_seen   (tag_parity_seen),
     .write_push        (write_push),
     .write_load        (write_load),
     .write_data        (write_data),
--- a/rtl/sb_lookup.sv
+++ b/rtl/sb_lookup.sv
@@ -66,6 +66,7 @@
   output logic                      attach_valid,
   output logic                      poison_valid,
   output logic                      parity_valid,
+  output logic                      tag_parity_seen,
   output logic                      write_push,
   output logic                      write_load,
   output logic [LINE_BITS-1:0]      write_data,
@@ -403,6 +404,14 @@
   // ---------------------------------------------------------------- L3
   assign hit_done = l3_hit;
 
+  // ---------------------------------------------------------------- tag parity flag
+  always_ff @(posedge clk) begin
+    if (!rst_q)
+      tag_parity_seen <= 1'b0;
+    else if (parity_valid)
+      tag_parity_seen <= 1'b1;
+  end
+
   // ---------------------------------------------------------------- training and status
   always_ff @(posedge clk) begin
     if (!rst_q) begin
--- a/rtl/sb_regs.sv
+++ b/rtl/sb_regs.sv
@@ -34,7 +34,8 @@
   input  logic                    st_host_error,
   input  logic [2:0]              st_lost,
   input  logic                    core_ready,
-  input  logic                    link_ready_core
+  input  logic                    link_ready_core,
+  input  logic                    tag_parity_seen
 );
 
   localparam int NUM_COUNTERS = 7;
@@ -88,14 +89,14 @@
   logic        access;
   logic        regs_write;
   logic        regs_clk;
-  logic [1:0]  status_sync;
+  logic [2:0]  status_sync;
   logic [31:0] read_value;
 
   sb_sync #(
-    .WIDTH (2)
+    .WIDTH (3)
   ) u_status_sync (
     .clk (cfg_clk),
-    .d   ({link_ready_core, core_ready}),
+    .d   ({tag_parity_seen, link_ready_core, core_ready}),
     .q   (status_sync)
   );
 
@@ -113,7 +114,7 @@
       REG_PF_DISTANCE : read_value[4:0] = regs.pf_distance;
       REG_PF_TAG_CAP  : read_value[6:0] = regs.pf_tag_cap;
       REG_STREAM_EN   : read_value[NUM_STREAMS-1:0] = regs.stream_enable;
-      REG_STATUS      : read_value[1:0] = status_sync;
+      REG_STATUS      : read_value[2:0] = status_sync;
       REG_HITS        : read_value = shadow[REG_HITS[2:0]];
       REG_MISSES      : read_value = shadow[REG_MISSES[2:0]];
       REG_ERR_ANSWERS : read_value = shadow[REG_ERR_ANSWERS[2:0]];
