--- a/tb/xbar_bench.sv
+++ b/tb/xbar_bench.sv
@@ -127,6 +127,14 @@
     longint last;
   } snapshot_load_t;
 
+  // expected CFG_BUSY in an apb_clk cycle
+  typedef enum int {
+    BUSY_LOW,
+    BUSY_HIGH,
+    BUSY_EITHER,
+    BUSY_HELD
+  } busy_t;
+
   // checks that only the project's own simulations add
   virtual class bench_observer;
     pure virtual function void cycle_begins(longint c);
@@ -184,6 +192,7 @@
     longint pulse_at[LINKS];
     bit credit_in_reset = 1'b0;
     longint reset_at_cycle = -1;
+    real reset_after_ns = -1.0;
     int reset_left = 0;
     int reset_length = 55;
     int core_reset_after_write = -1;
@@ -270,6 +279,7 @@
     logic [LINKS-1:0] sent_out = ENABLE_RESET;
     bit cfg_pending = 1'b1;
     int cfg_flight = 0;
+    int words_since_restart = 0;
     bit apb_rst_now = 1'b1;
     bit apb_rst_before = 1'b1;
     int apb_rst_count = 0;
@@ -281,7 +291,8 @@
     edge_wait core_side_start;
     edge_wait core_side_end;
     bit core_restart = 1'b1;
-    int busy_expected[longint];
+    busy_t busy_expected[longint];
+    int busy_held_reads = 0;
 
     // words on their way to the core's copy, and the edges at which the copy loads
     edge_wait copy_waits[$];
@@ -360,6 +371,10 @@
         observers[k].cycle_begins(cycle);
 
       // core reset
+      if (reset_after_ns >= 0.0 && now_ns > reset_after_ns) begin
+        reset_at_cycle = cycle;
+        reset_after_ns = -1.0;
+      end
       if (reset_at_cycle >= 0 && cycle >= reset_at_cycle) begin
         reset_left = reset_length;
         reset_at_cycle = -1;
@@ -855,14 +870,21 @@
           if (apb_seen.prdata !== expected_data)
             fail($sformatf("PRDATA %h from %h, expected %h", apb_seen.prdata, apb_current.address, expected_data));
         end else if (snapshot == int'(SNAP_READY)) begin
-          int busy;
+          busy_t busy;
           if (apb_seen.prdata[31:2] !== '0)
             fail($sformatf("STATUS reads %h", apb_seen.prdata));
           if (!snapshot_ok(SNAP_READY, {31'b0, apb_seen.prdata[0]}))
             fail($sformatf("STATUS READY %b, not the snapshot of the access phase", apb_seen.prdata[0]));
-          busy = busy_expected.exists(apb_edges - 1) ? busy_expected[apb_edges - 1] : 2;
-          if (busy < 2 && apb_seen.prdata[1] !== 1'(busy))
-            fail($sformatf("STATUS CFG_BUSY %b, expected %0d", apb_seen.prdata[1], busy));
+          busy = busy_expected.exists(apb_edges - 1) ? busy_expected[apb_edges - 1] : BUSY_EITHER;
+          if (busy == BUSY_LOW && apb_seen.prdata[1] !== 1'b0)
+            fail($sformatf("STATUS CFG_BUSY %b, expected 0", apb_seen.prdata[1]));
+          if (busy == BUSY_HIGH && apb_seen.prdata[1] !== 1'b1)
+            fail($sformatf("STATUS CFG_BUSY %b, expected 1", apb_seen.prdata[1]));
+          if (busy == BUSY_HELD && apb_seen.prdata[1] !== 1'b1)
+            fail($sformatf("STATUS CFG_BUSY %b, expected 1 for the word in flight while a core reset begins",
+                           apb_seen.prdata[1]));
+          if (busy == BUSY_HELD)
+            busy_held_reads++;
         end else if (snapshot == int'(SNAP_CELL_COUNT)) begin
           if (!snapshot_ok(SNAP_CELL_COUNT, apb_seen.prdata))
             fail($sformatf("CELL_COUNT %0d, not the snapshot of the access phase", apb_seen.prdata));
@@ -985,10 +1007,14 @@
       edge_wait open_waits[$];
       bit side_may;
       bit side_must;
+      bit core_side_before;
+      bit core_window;
+      bit word_sure;
       bit load_may;
       bit load_must;
       apb_edges++;
       apb_rise_ns = t;
+      core_side_before = core_side_must;
       apb_edge_ns[apb_edges] = t;
       if (apb_edge_ns.exists(apb_edges - 64))
         apb_edge_ns.delete(apb_edges - 64);
@@ -1023,10 +1049,12 @@
       if (side_may) begin
         cfg_pending = 1;
         cfg_flight = 0;
+        words_since_restart = 0;
       end else if (cfg_pending && cfg_flight == 0) begin
         send_word(t);
         cfg_pending = 0;
         cfg_flight = 2;
+        words_since_restart++;
       end else if (cfg_flight > 0)
         cfg_flight--;
 
@@ -1076,11 +1104,15 @@
         end
       end
 
-      // CFG_BUSY in the next cycle, unknown while a core reset has not yet reached the APB side
-      if (core_side_may != core_side_must || (rst_n_level !== 1'b1 && !core_side_must))
-        busy_expected[apb_edges] = 2;
+      // CFG_BUSY in the next cycle. From rst_n falling until the end of the APB side's first cycle in the
+      // core reset it may rise early, and a word that waits or is unacknowledged still holds it. After an
+      // edge at which the APB side may or may not have been in reset, the word bookkeeping is unsure.
+      core_window = core_side_may != core_side_must || (rst_n_level !== 1'b1 && !(core_side_must && core_side_before));
+      word_sure = !(side_may && !side_must);
+      if (core_window)
+        busy_expected[apb_edges] = (word_sure && (cfg_pending || cfg_flight > 0)) ? BUSY_HELD : BUSY_EITHER;
       else
-        busy_expected[apb_edges] = (cfg_pending || cfg_flight > 0) ? 1 : 0;
+        busy_expected[apb_edges] = (cfg_pending || cfg_flight > 0) ? BUSY_HIGH : BUSY_LOW;
     endfunction
 
     // a word leaves the APB side; it is lost while the core's reset has not reached the APB side
--- a/tb/xbar_tb.sv
+++ b/tb/xbar_tb.sv
@@ -629,6 +629,77 @@
     drain();
   endtask
 
+  // A status read follows an enable write, and rst_n falls in the write's last cycle, once in each clk
+  // cycle from the start of that cycle to 3 ns after the word leaves. The first sweep has sent an odd
+  // number of words since the crossing restarted, the second an even number.
+  task automatic test_busy_reset(bit started = 1'b0);
+    logic [31:0] value;
+    int word;
+    int held;
+    real last_cycle_ns;
+    real leave_ns;
+    real fall_ns;
+    real earliest_ns;
+    real latest_ns;
+    string next_word;
+    if (!started)
+      start_up();
+    bench.noise = 1;
+    for (int parity = 1; parity >= 0; parity--) begin
+      if (parity == 1)
+        next_word = "even";
+      else
+        next_word = "odd";
+      held = bench.busy_held_reads;
+      for (int step = 0; step * period_ns < 2 * APB_HALF_NS + 3.0; step++) begin
+        // word parity, with the last word acknowledged
+        wait_copy();
+        if (bench.words_since_restart % 2 != parity) begin
+          apb_write(ADDRESS_OUT_ENABLE, 32'h00FF_FFFF);
+          wait_copy();
+        end
+        repeat (3)
+          @(posedge apb_clk);
+
+        // reset timed from the start of the write's last cycle
+        word = bench.words_since_restart + 1;
+        fork
+          begin
+            apb_write(ADDRESS_IN_ENABLE, $urandom);
+            apb_read(ADDRESS_STATUS, value);
+          end
+          begin
+            while (bench.apb_state != APB_ACCESS)
+              @(posedge apb_clk);
+            last_cycle_ns = $realtime;
+            bench.reset_after_ns = last_cycle_ns + step * period_ns;
+            wait (rst_n === 1'b0);
+            fall_ns = $realtime;
+          end
+        join
+
+        // The read's snapshot was loaded before the core reset, so READY reads 1 as well.
+        leave_ns = last_cycle_ns + 2 * APB_HALF_NS;
+        if (value[1] !== 1'b1)
+          bench.fail($sformatf("CFG_BUSY %b in the status read after word %0d, rst_n fell %0.3f ns from the word leaving",
+                               value[1], word, fall_ns - leave_ns));
+        else if (value !== 32'h0000_0003)
+          bench.fail($sformatf("STATUS reads %h after word %0d, rst_n fell %0.3f ns from the word leaving, expected 00000003",
+                               value, word, fall_ns - leave_ns));
+        if (step == 0)
+          earliest_ns = fall_ns - leave_ns;
+        latest_ns = fall_ns - leave_ns;
+        wait (rst_n === 1'b1);
+        wait_ready();
+      end
+      $display("bench: busy_reset: next word %s, rst_n fell from %0.3f to %0.3f ns around the edge at which it left",
+               next_word, earliest_ns, latest_ns);
+      if (bench.busy_held_reads == held)
+        bench.fail($sformatf("no status read with CFG_BUSY held by a word in flight in a core reset, next word %s", next_word));
+    end
+    drain();
+  endtask
+
   task automatic test_credits();
     logic [31:0] value;
     int delivered[LINKS];
@@ -1049,7 +1120,11 @@
       "idle_single": test_idle_single();
       "resets": test_resets();
       "reset_drain": test_reset_drain();
-      "reset_crossing": test_reset_crossing();
+      "reset_crossing": begin
+        test_reset_crossing();
+        test_busy_reset(1'b1);
+      end
+      "busy_reset": test_busy_reset();
       "credits": test_credits();
       "arbiters": test_arbiters();
       "apb": test_apb();
