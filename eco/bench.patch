--- a/tb/guanaco_sb_tb.sv
+++ b/tb/guanaco_sb_tb.sv
@@ -398,6 +398,19 @@
     u_reg.read(address, value);
   endtask
 
+  // STATUS in the first cfg_clk cycle after a reset has ended. After a
+  // register reset the access starts in the cycle in which it ends.
+  task automatic status_after_reset(bit register_reset = 0);
+    logic [31:0] value;
+    bit          done;
+    if (register_reset) begin
+      u_reg.access(0, REG_STATUS, '0, value, done);
+      u_reg.finish();
+    end else begin
+      register_read(REG_STATUS, value);
+    end
+  endtask
+
   task automatic register_write(logic [7:0] address, logic [31:0] value);
     u_reg.write(address, value);
   endtask
@@ -2050,10 +2063,12 @@
     u_inv.invalidate(32'h0700_0002);
     u_emu.read(fresh_line(), FRESH_SOURCE);
     u_core_reset.release_after(20);
+    status_after_reset();
     wait_ns(3000.0);
 
     // minimum length
     u_core_reset.pulse(8);
+    status_after_reset();
     wait_ns(3000.0);
     stop_traffic();
     settle_emu();
@@ -2065,6 +2080,7 @@
     wait_ns(1000.0);
     register_read(REG_STATUS, value);
     u_core_reset.release_after(8);
+    status_after_reset();
     wait_ns(1000.0);
 
     // writes queued behind a stalled host, emu_clk stopped across the reset
@@ -2078,6 +2094,7 @@
     u_core_reset.hold();
     u_host.stall_forced = 0;
     u_core_reset.release_after(8);
+    status_after_reset();
     wait_ns(500.0);
     u_emu_clock.start();
     u_emu.set_pace(1, 1);
@@ -2118,8 +2135,10 @@
     u_emu_reset.hold();
     u_emu.read(fresh_line(), FRESH_SOURCE);
     u_emu_reset.release_after(10);
+    status_after_reset();
     wait_ns(3000.0);
     u_emu_reset.pulse(8);
+    status_after_reset();
     wait_ns(3000.0);
     stop_traffic();
     settle_emu();
@@ -2145,6 +2164,7 @@
     wait_ns(1000.0);
     register_read(REG_STATUS, value);
     u_emu_reset.release_after(8);
+    status_after_reset();
     u_emu.read(fresh_line(), FRESH_SOURCE);
     settle_emu();
     for (int i = 0; i < 8; i++)
@@ -2203,6 +2223,7 @@
       mismatch("no prefetch read after the register reset restored CONTROL");
 
     u_cfg_reset.pulse(8);
+    status_after_reset(1);
     register_write(REG_CONTROL, 32'd0);
     wait_ns(2000.0);
     stop_traffic();
@@ -2238,21 +2259,26 @@
 
     // each alone and together at minimum length
     u_core_reset.pulse(8);
+    status_after_reset();
     probe_traffic();
     u_emu_reset.pulse(8);
+    status_after_reset();
     probe_traffic();
     u_cfg_reset.pulse(8);
+    status_after_reset(1);
     probe_traffic();
     fork
       u_core_reset.pulse(8);
       u_emu_reset.pulse(8);
       u_cfg_reset.pulse(8);
     join
+    status_after_reset();
     probe_traffic();
     fork
       u_core_reset.pulse(8);
       u_emu_reset.pulse(8);
     join
+    status_after_reset();
     probe_traffic();
 
     // core reset across a read's crossing and lookup, falling half a cycle
@@ -2349,11 +2375,23 @@
 
   // A pending prefetch of line A loses its way to a parity error; B of the same
   // set may take the way, and A's fill must not land in it.
+  // STATUS back to back over a stretch of time, with no register write
+  task automatic poll_status(realtime from, realtime to);
+    logic [31:0] value;
+    if (from > $realtime)
+      wait_ns(from - $realtime);
+    while ($realtime < to)
+      register_read(REG_STATUS, value);
+  endtask
+
   task automatic run_parity();
     int          flip_ns;
     realtime     flip_at;
+    realtime     error_by;
     logic [31:0] line_a;
     logic [31:0] line_b;
+    logic [31:0] line_fresh;
+    logic [31:0] value;
     time_limit = 60000.0;
     if (!$value$plusargs("tag_flip_at_ns=%d", flip_ns)) begin
       mismatch("the parity run needs +tag_flip_at_ns");
@@ -2386,13 +2424,29 @@
     settle_emu();
     if ($realtime > flip_at - 100.0)
       mismatch("the parity case was not set up before the flip");
+
+    // STATUS from before the flip until well after the parity error
+    fork
+      poll_status(flip_at - 300.0, flip_at + 600.0);
+    join_none
     wait_ns(flip_at - $realtime + 2.0);
 
-    line_a = 32'h0770_0005;
-    line_b = 32'h0771_0005;
-    u_emu.read(FRESH_REGION | 32'h0001_0005, FRESH_SOURCE);
+    line_a     = 32'h0770_0005;
+    line_b     = 32'h0771_0005;
+    line_fresh = FRESH_REGION | 32'h0001_0005;
+    u_emu.read(line_fresh, FRESH_SOURCE);
     stream_read(3);
     settle_emu();
+
+    // The fresh read of A's set meets the flipped tag words at L1, where the
+    // pending way of A reports the error. Its header bounds that cycle.
+    error_by = header_to_lookup(u_model.last_demand_offer(line_fresh)) + cycles(3);
+    check_count++;
+    if (error_by == NEVER || error_by > flip_at + 200.0)
+      mismatch($sformatf("the fresh read of the parity case left at %0.1f ns", u_model.last_demand_offer(line_fresh)));
+    else
+      u_model.parity_error_by(error_by);
+    $display("NOTE tag parity error between %0.3f and %0.3f ns", flip_at, error_by);
     wait_ns(300.0);
     u_host.release_line_at(line_a, $realtime + 10.0);
     wait_ns(100.0);
@@ -2409,6 +2463,25 @@
     settle_emu();
     drain(10000.0);
     check_counters();
+
+    // core reset with cfg_clk stopped: the first read after the restart
+    // still shows the flag, whatever the length of the reset
+    @(posedge cfg_clk);
+    u_cfg_clock.stop();
+    wait_ns(CFG_PERIOD + 5.0);
+    u_core_reset.pulse(64);
+    wait_ns(100.0);
+    u_cfg_clock.start();
+    status_after_reset();
+    for (int i = 0; i < 4; i++)
+      register_read(REG_STATUS, value);
+    wait_ready(5000.0);
+    check_counters();
+
+    check_count++;
+    if (u_model.parity_zero_before_flip == 0 || u_model.parity_one_after_error == 0 || u_model.parity_zero_after_clear == 0)
+      mismatch($sformatf("STATUS bit 2 was not seen exactly at 0 before the flip (%0d reads), at 1 after the error (%0d) and at 0 after the core reset (%0d)",
+                         u_model.parity_zero_before_flip, u_model.parity_one_after_error, u_model.parity_zero_after_clear));
   endtask
 
 
