diff -ruN a/tb/cnp_tb.sv b/tb/cnp_tb.sv
--- a/tb/cnp_tb.sv
+++ b/tb/cnp_tb.sv
@@ -69,6 +69,9 @@
   bit     vector_mode = 0;
   bit     trace = 0;
   longint watchdog_ns = 2000000;
+  longint watchdog_more_ns = 0;
+  string  case_folder = "build/eco/clip/tests/cases";
+  string  next_case = "";
   int unsigned random_state = 1;
 
   // time base
@@ -164,7 +167,12 @@
   initial begin
     wait (clocks_on);
     #(real'(watchdog_ns));
-    fail($sformatf("watchdog: test %s did not finish within %0d us", test, watchdog_ns / 1000));
+    while (watchdog_more_ns > 0) begin
+      longint more_ns = watchdog_more_ns;
+      watchdog_more_ns = 0;
+      #(real'(more_ns));
+    end
+    fail($sformatf("watchdog: test %s did not finish within %0d us", test, now_ps() / 1000000));
   end
 
   // ---------------------------------------------------------------------------
@@ -658,8 +666,8 @@
     logic [63:0] first;
     logic [63:0] second;
 
-    file = $fopen({"tests/cases/", name, ".stim"}, "r");
-    if (file == 0) fail({"cannot open tests/cases/", name, ".stim"});
+    file = $fopen({case_folder, "/", name, ".stim"}, "r");
+    if (file == 0) fail({"cannot open ", case_folder, "/", name, ".stim"});
     forever begin
       longint cycle;
       count = $fscanf(file, " %s", word);
@@ -692,8 +700,8 @@
     $fclose(file);
     if (stimulus_end < 0) fail({name, ".stim has no end line"});
 
-    file = $fopen({"tests/cases/", name, ".exp"}, "r");
-    if (file == 0) fail({"cannot open tests/cases/", name, ".exp"});
+    file = $fopen({case_folder, "/", name, ".exp"}, "r");
+    if (file == 0) fail({"cannot open ", case_folder, "/", name, ".exp"});
     forever begin
       count = $fscanf(file, " %s", kind);
       if (count != 1) break;
@@ -1439,18 +1447,25 @@
   // directed runs
   // ---------------------------------------------------------------------------
 
-  task automatic start_up();
-    #400;
+  // release ring_rst_n, then rst_n 20 ring cycles later, which sets cycle 0 of the case
+  task automatic release_resets();
+    int ring = ring_resets.size() - 1;
+    int core = core_resets.size() - 1;
     @(posedge ring_clk);
     #10;
     ring_rst_n = 1;
-    ring_resets[0].release_ps = now_ps();
-    ring_active_from = (ring_resets[0].release_ps - ring_phase_ps) / RING_PS + 4;
+    ring_resets[ring].release_ps = now_ps();
+    ring_active_from = (ring_resets[ring].release_ps - ring_phase_ps) / RING_PS + 4;
     wait_ring_edges(20);
     core_reset_release();
-    case_origin = core_resets[0].release_edge;
-    $display("resets released: ring_rst_n at %0d ns, rst_n at %0d ns (cycle 0 is core edge %0d)", ring_resets[0].release_ps / 1000,
-             core_resets[0].release_ps / 1000, case_origin);
+    case_origin = core_resets[core].release_edge;
+    $display("resets released: ring_rst_n at %0d ns, rst_n at %0d ns (cycle 0 is core edge %0d)", ring_resets[ring].release_ps / 1000,
+             core_resets[core].release_ps / 1000, case_origin);
+  endtask
+
+  task automatic start_up();
+    #400;
+    release_resets();
   endtask
 
   task automatic run_vectors();
@@ -1468,6 +1483,40 @@
     end
   endtask
 
+  // every expected output of the case has come
+  task automatic case_done();
+    if (expect_dac.size() > 0) fail($sformatf("%0d DAC words of the case never came", expect_dac.size()));
+    if (expect_beat.size() > 0) fail($sformatf("%0d beats of the case never came, next %h", expect_beat.size(), expect_beat[0]));
+    if (expect_read.size() > 0) fail($sformatf("%0d served reads of the case never came", expect_read.size()));
+  endtask
+
+  // Play a second case after a pulse of both resets. The sign-off command takes at most 12
+  // runs, so a short case follows another in one run.
+  task automatic next_vectors(string name);
+    longint start;
+    case_done();
+    case_origin = 0;
+    stimulus_strobe.delete();
+    stimulus_ready.delete();
+    stimulus_frames = {};
+    stimulus_end = -1;
+    load_case(name);
+    watchdog_more_ns += 2 * (stimulus_end + 1000) * period_ps / 1000;
+    ring_quiet();
+    @(posedge clk);
+    #2;
+    start = now_ps();
+    $display("core edge %0d: both resets for case %s", core_edge, name);
+    fork
+      core_reset_assert();
+      ring_reset_assert();
+    join
+    m_axis_tready = 1;
+    wait_until_ps(start + 8 * RING_PS);
+    release_resets();
+    run_vectors();
+  endtask
+
   // a write whose end nibble the node samples during the coming core reset
   task automatic write_into_core_reset(logic [11:0] address, logic [23:0] data);
     ring_write(address, data);
@@ -2125,11 +2174,7 @@
       ring_quiet();
       wait_edges(400);
     end
-    if (vector_mode) begin
-      if (expect_dac.size() > 0) fail($sformatf("%0d DAC words of the case never came", expect_dac.size()));
-      if (expect_beat.size() > 0) fail($sformatf("%0d beats of the case never came, next %h", expect_beat.size(), expect_beat[0]));
-      if (expect_read.size() > 0) fail($sformatf("%0d served reads of the case never came", expect_read.size()));
-    end
+    if (vector_mode) case_done();
     if (waiting_dac.size() > 0) fail("frames without DAC words at the end");
     if (records.size() > 0) fail("a ring frame never left the node");
     while (engine_edge < core_edge) engine_step(engine_edge + 1);
@@ -2165,6 +2210,8 @@
     build_tables();
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", case_folder));
+    void'($value$plusargs("next=%s", next_case));
     trace = $test$plusargs("trace");
     // Run the handshake test on a slow clk: at 7.5 ns no write can meet a pending one or a busy handshake.
     if (test == "handshake") period_ns = 100.0;
@@ -2219,6 +2266,7 @@
       "capture": run_capture();
       default: run_vectors();
     endcase
+    if (vector_mode && next_case != "") next_vectors(next_case);
     finish_run();
   end
 
diff -ruN a/tb/cnp_tb_pkg.sv b/tb/cnp_tb_pkg.sv
--- a/tb/cnp_tb_pkg.sv
+++ b/tb/cnp_tb_pkg.sv
@@ -220,7 +220,9 @@
         logic [23:0] synthesis;
         logic [23:0] demodulation;
         longint carrier_term, nuller_term, product_i, product_q, sum_i, sum_q;
+        longint update_i, update_q;
         bit clipped;
+        bit null_clipped;
         synthesis = phase[c] + increment[c];
         phase[c] = synthesis;
         demodulation = synthesis - 24'(delay * increment[c]);
@@ -238,14 +240,21 @@
         nuller_sum += nuller_term;
         if (c[3:0] == sample) begin
           int slot = (c[4] ? 2 : 0) + (c[5] ? 1 : 0);
-          words.beat[slot] = {overflow[c] | clipped, c == 0, 16'(sum_q), 16'(sum_i), 6'(c)};
+
+          // A clipped nulling update sets bit 39 of this beat alone. The bench merges a pending
+          // write after this, so the clip is taken from the amplitude read.
+          null_clipped = 0;
+          if (null_enable) begin
+            update_i = signed16(nuller_i[c]) + (sum_i >>> gain);
+            update_q = signed16(nuller_q[c]) + (sum_q >>> gain);
+            null_clipped = (update_i != saturate(update_i)) || (update_q != saturate(update_q));
+            nuller_i[c] = 16'(saturate(update_i));
+            nuller_q[c] = 16'(saturate(update_q));
+          end
+          words.beat[slot] = {overflow[c] | clipped | null_clipped, c == 0, 16'(sum_q), 16'(sum_i), 6'(c)};
           integral_i[c] = 0;
           integral_q[c] = 0;
           overflow[c] = 0;
-          if (null_enable) begin
-            nuller_i[c] = 16'(saturate(signed16(nuller_i[c]) + (sum_i >>> gain)));
-            nuller_q[c] = 16'(saturate(signed16(nuller_q[c]) + (sum_q >>> gain)));
-          end
         end else begin
           integral_i[c] = 16'(sum_i);
           integral_q[c] = 16'(sum_q);
