--- a/model/sb_ref_model.sv
+++ b/model/sb_ref_model.sv
@@ -105,6 +105,23 @@
   realtime  emu_reset_falls  [$];
   realtime  parity_flip_at = NEVER;
 
+  // tag parity flag of STATUS bit 2, as changes that land somewhere in
+  // [early, late], in order of early
+  typedef struct {
+    bit      value;
+    realtime early;
+    realtime late;
+  } flag_change_t;
+
+  flag_change_t parity_flag [$];
+  int           parity_clear_open = -1;
+  int           parity_set_index  = -1;
+  int           parity_exact [2];
+  int           parity_open;
+  int           parity_zero_before_flip;
+  int           parity_one_after_error;
+  int           parity_zero_after_clear;
+
   int       request_order;
   int       version_serial;
   int       write_cursor;
@@ -203,6 +220,10 @@
       tag_fetch[i] = -1;
     if ($value$plusargs("tag_flip_at_ns=%d", flip_ns))
       parity_flip_at = realtime'(flip_ns);
+    if (parity_flip_at != NEVER) begin
+      parity_flag.push_back('{1'b1, parity_flip_at, NEVER});
+      parity_set_index = 0;
+    end
     clear_counter_histories(0.0);
   end
 
@@ -823,6 +844,7 @@
     add_count(COUNT_LOST, now, certain, -certain);
     lost_certain_open = certain;
     core_ready_time = NEVER;
+    parity_clear_begin(core_reset_falls[core_reset_falls.size() - 1]);
   endfunction
 
   function automatic void core_edge();
@@ -839,7 +861,10 @@
       end
       core_low_edges++;
       core_phase = core_low_edges <= CORE_RESET_LAG ? PHASE_TRANSITION : PHASE_RESET;
+      if (core_low_edges == CORE_RESET_LAG + 1)
+        parity_clear_end(now);
     end else if (!core_previous_rst_n) begin
+      parity_clear_end(now);
       core_phase      = PHASE_START;
       core_high_edges = 0;
       core_rise_time  = now;
@@ -1153,6 +1178,7 @@
       entry.address = u_registers.status_reads[0].address;
       entry.value   = u_registers.status_reads[0].value;
       entry.acked   = u_registers.status_reads[0].acked;
+      entry.sampled = u_registers.status_reads[0].sampled;
       entry.due     = entry.acked + COUNTER_LOOKAHEAD + 200.0 + 9.0 * emu_period();
       void'(u_registers.status_reads.pop_front());
       counter_checks.push_back(entry);
@@ -1234,6 +1260,68 @@
       mismatch($sformatf("%s reads %0d, above the %0d possible at the ports", name, value, high.definite + high.possible));
   endfunction
 
+  // ---------------------------------------------------------------- tag parity flag
+  // The core reset clears the flag at its sixth edge at the latest: the
+  // stages of the reset synchronizer, the retiming register, the clock gate
+  // latch and the clear edge.
+  function automatic void parity_clear_begin(realtime fall);
+    int index = parity_flag.size();
+    while (index > 0 && parity_flag[index - 1].early > fall)
+      index--;
+    parity_flag.insert(index, '{1'b0, fall, NEVER});
+    if (parity_set_index >= index)
+      parity_set_index++;
+    parity_clear_open = index;
+  endfunction
+
+  function automatic void parity_clear_end(realtime at);
+    if (parity_clear_open >= 0 && parity_flag[parity_clear_open].late == NEVER)
+      parity_flag[parity_clear_open].late = at;
+    parity_clear_open = -1;
+  endfunction
+
+  // The bench bounds the time of the first parity error from its own run.
+  function automatic void parity_error_by(realtime at);
+    if (parity_set_index >= 0 && at < parity_flag[parity_set_index].late)
+      parity_flag[parity_set_index].late = at;
+  endfunction
+
+  // Flag value that a synchronizer edge at the given time takes. A change at
+  // the time of the edge is not taken.
+  function automatic void parity_flag_at(realtime at, output bit known, output bit value);
+    known = 0;
+    value = 0;
+    foreach (parity_flag[i]) begin
+      if (parity_flag[i].early >= at - TIME_SLACK)
+        break;
+      known = parity_flag[i].late < at - TIME_SLACK;
+      value = parity_flag[i].value;
+    end
+  endfunction
+
+  function automatic void judge_tag_parity(counter_check_t entry);
+    bit known;
+    bit value;
+    if (entry.sampled == NEVER)
+      return;
+    parity_flag_at(entry.sampled, known, value);
+    check_count++;
+    if (!known) begin
+      parity_open++;
+      return;
+    end
+    parity_exact[value]++;
+    if (value && parity_set_index >= 0)
+      parity_one_after_error++;
+    else if (parity_set_index >= 0 && entry.sampled < parity_flag[parity_set_index].early)
+      parity_zero_before_flip++;
+    else if (parity_set_index >= 0)
+      parity_zero_after_clear++;
+    if (entry.value[2] !== value)
+      mismatch($sformatf("STATUS bit 2 reads %b, expected %b: the read completed at %0.3f ns, its synchronizer edge was at %0.3f ns",
+                         entry.value[2], value, entry.acked, entry.sampled));
+  endfunction
+
   function automatic void judge_status(counter_check_t entry);
     bit core_settled_ready = core_phase == PHASE_RUN && core_ready_time < entry.acked - 500.0;
     bit core_settled_reset = core_phase == PHASE_RESET && core_reset_falls[core_reset_falls.size() - 1] < entry.acked - 500.0;
@@ -1241,8 +1329,9 @@
                              core_ready_time < entry.acked - 1000.0;
     bit emu_settled_reset  = emu_phase == PHASE_RESET && emu_reset_falls[emu_reset_falls.size() - 1] < entry.acked - 500.0;
     check_count++;
-    if (entry.value[31:2] !== '0)
+    if (entry.value[31:3] !== '0)
       mismatch($sformatf("STATUS reads 0x%08h with unused bits set", entry.value));
+    judge_tag_parity(entry);
     if ((core_settled_ready && entry.value[0] !== 1'b1) || (core_settled_reset && entry.value[0] !== 1'b0))
       mismatch($sformatf("STATUS bit 0 reads %b against the core domain state", entry.value[0]));
     if ((emu_settled_ready && entry.value[1] !== 1'b1) || (emu_settled_reset && entry.value[1] !== 1'b0))
@@ -1388,6 +1477,8 @@
     $display("SUMMARY host reads %0d demand, %0d prefetch, responses %0d (with error %0d)",
              demand_reads_sent, prefetch_reads_sent, host_responses, host_error_responses);
     $display("SUMMARY register accesses %0d reads, %0d writes", u_registers.reads, u_registers.writes);
+    $display("SUMMARY STATUS bit 2: %0d reads at 0, %0d at 1, %0d inside the lag",
+             parity_exact[0], parity_exact[1], parity_open);
     $display("SUMMARY checks %0d, mismatches %0d", check_count, error_count);
   endfunction
 
--- a/model/sb_ref_pkg.sv
+++ b/model/sb_ref_pkg.sv
@@ -103,6 +103,7 @@
     logic [7:0]  address;
     logic [31:0] value;
     realtime     acked;
+    realtime     sampled;
     realtime     due;
   } counter_check_t;
 
--- a/model/sb_ref_registers.sv
+++ b/model/sb_ref_registers.sv
@@ -33,6 +33,7 @@
     logic [7:0]  address;
     logic [31:0] value;
     realtime     acked;
+    realtime     sampled;
   } status_read_t;
 
   // ---------------------------------------------------------------- expected register file
@@ -47,6 +48,7 @@
 
   config_event_t history[$];
   status_read_t  status_reads[$];
+  realtime       edge_times[$];
 
   int reads;
   int writes;
@@ -192,7 +194,18 @@
     load_defaults();
   end
 
+  // A read returns the STATUS flags that the first synchronizer flop took
+  // three edges before the edge that completes it: two flops and the read
+  // data register.
+  function automatic realtime status_sample_edge();
+    return edge_times.size() == 4 ? edge_times[0] : NEVER;
+  endfunction
+
   always @(posedge cfg_clk) begin
+    edge_times.push_back($realtime);
+    if (edge_times.size() > 4)
+      void'(edge_times.pop_front());
+
     if (!s_rst_n) begin
       if (previous_rst_n) begin
         low_edges = 0;
@@ -233,7 +246,7 @@
         end else begin
           reads++;
           if (counter_address(s_addr))
-            status_reads.push_back('{s_addr, s_rdata, $realtime});
+            status_reads.push_back('{s_addr, s_rdata, $realtime, status_sample_edge()});
           else
             check_read(s_addr, s_rdata);
         end
