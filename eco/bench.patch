--- a/model/xbar_model.sv
+++ b/model/xbar_model.sv
@@ -18,8 +18,8 @@
 
   localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
 
-  localparam logic [31:0] ID_VALUE = 32'h5842_0018;
-  localparam logic [LINKS-1:0] ALL_LINKS = '1;
+  localparam logic [31:0] ID_VALUE = 32'h5842_0118;
+  localparam logic [LINKS-1:0] ENABLE_RESET = '0;
 
   typedef logic [63:0] beat_t;
 
@@ -820,8 +820,8 @@
     endfunction
 
     function void reset();
-      in_enable = ALL_LINKS;
-      out_enable = ALL_LINKS;
+      in_enable = ENABLE_RESET;
+      out_enable = ENABLE_RESET;
     endfunction
 
     static function logic [LINKS-1:0] merge(logic [LINKS-1:0] old_value, logic [31:0] data, logic [3:0] strobe);
--- a/tb/xbar_bench.sv
+++ b/tb/xbar_bench.sv
@@ -172,6 +172,7 @@
     bit backlog[LINKS][LINKS];
     bit noise = 1'b0;
     bit alternate_frames = 1'b0;
+    bit request_all = 1'b0;
     bit plan_frames = 1'b0;
     bit plan_ready = 1'b0;
     logic [LINKS-1:0] plan[LINKS];
@@ -201,6 +202,13 @@
     int last_grant_source[LINKS];
     int grants_to_output[LINKS];
 
+    // grants since the test last cleared them
+    bit grants_barred = 1'b0;
+    longint barred_from = NEVER;
+    int grants_seen = 0;
+    longint first_grant = -1;
+    logic [LINKS-1:0] granted_pairs[LINKS];
+
     // single cell behind backlogged inputs
     bit single_waiting = 1'b0;
     int single_source = 0;
@@ -221,6 +229,7 @@
     int buffer_beats[LINKS];
     bit ready_seen = 1'b0;
     bit monitors_on = 1'b0;
+    longint ready_cycle = -1;
 
     // figures
     int grant_delay_max = -1;
@@ -257,8 +266,8 @@
     edge_wait apb_waits[$];
 
     // APB side of the configuration crossing, as seen in the apb_clk cycle that ends at the next edge
-    logic [LINKS-1:0] sent_in = '1;
-    logic [LINKS-1:0] sent_out = '1;
+    logic [LINKS-1:0] sent_in = ENABLE_RESET;
+    logic [LINKS-1:0] sent_out = ENABLE_RESET;
     bit cfg_pending = 1'b1;
     int cfg_flight = 0;
     bit apb_rst_now = 1'b1;
@@ -278,6 +287,11 @@
     edge_wait copy_waits[$];
     int copy_ids[$];
     int copy_loads[longint];
+    longint copy_early = -1;
+    longint copy_late = -1;
+    bit reset_word_due = 1'b0;
+    int reset_word = -1;
+    longint reset_word_late = -1;
 
     // status snapshots
     snapshot_load_t snapshots[$];
@@ -326,6 +340,7 @@
         last_grant_source[j] = -1;
         grants_to_output[j] = 0;
         frame_request[j] = '0;
+        granted_pairs[j] = '0;
       end
       snapshots.push_back('{early_ns: 0.0, late_ns: 0.0, zero: 1'b1, first: 1, last: 0});
       foreach (uncovered[i, j]) begin
@@ -406,6 +421,7 @@
       if (seen.core_ready === 1'b1 && !ready_seen) begin
         note("core_ready rises");
         ready_seen = 1;
+        ready_cycle = cycle;
         monitors_on = (rst_n_level === 1'b1);
         // the egress announces every slot once core_ready is high
         for (int j = 0; j < LINKS; j++)
@@ -459,6 +475,15 @@
           fail($sformatf("input %0d granted an invalid port", i));
           continue;
         end
+        if (grants_barred)
+          fail($sformatf("input %0d granted output %0d before the enables were written", i, port));
+        if (frame_cycle >= barred_from)
+          fail($sformatf("input %0d granted output %0d in the frame of cycle %0d, with the reset word in the copy",
+                         i, port, frame_cycle));
+        grants_seen++;
+        if (first_grant < 0)
+          first_grant = cycle;
+        granted_pairs[i][port] = 1;
         if (used[port])
           fail($sformatf("output %0d granted to two inputs in one frame", port));
         used[port] = 1;
@@ -659,7 +684,7 @@
         quiet = alternate_frames && (frame_index % 2 == 0);
         for (int i = 0; i < LINKS; i++) begin
           for (int j = 0; j < LINKS; j++)
-            frame_request[i][j] = !quiet && uncovered[i][j] > 0;
+            frame_request[i][j] = request_all || (!quiet && uncovered[i][j] > 0);
           drive.ig_req[i * LINKS +: LINKS] = frame_request[i];
         end
       end else if (noise)
@@ -928,6 +953,10 @@
         item = copy_waits.pop_front();
         id = copy_ids.pop_front();
         model.word_arrives(id, item.early_index, item.late_index);
+        copy_early = item.early_index;
+        copy_late = item.late_index;
+        if (id == reset_word)
+          reset_word_late = item.late_index;
         for (longint c = item.early_index; c <= item.late_index; c++)
           copy_loads[c] = (item.early_index == item.late_index) ? 1 : 2;
         note($sformatf("configuration word %0d in the copy from cycle %0d to %0d", id, item.early_index,
@@ -975,8 +1004,10 @@
       // the snapshots clear at the end of the first cycle of either reset on the APB side
       if (snapshot_clear_next) begin
         push_snapshot(t, t, 1, 1, 0);
-        sent_in = '1;
-        sent_out = '1;
+        sent_in = ENABLE_RESET;
+        sent_out = ENABLE_RESET;
+        reset_word_due = 1;
+        reset_word_late = -1;
         snapshot_clear_next = 0;
       end
       if (snapshot_clear != null && snapshot_clear.done()) begin
@@ -1065,6 +1096,10 @@
           early_ns = apb_edge_ns[apb_edges - 1];
       end
       id = model.push_word(sent_in, sent_out);
+      if (reset_word_due) begin
+        reset_word = id;
+        reset_word_due = 0;
+      end
       copy_waits.push_back(clk_edge_wait(3, early_ns, t));
       copy_ids.push_back(id);
       note($sformatf("configuration word %0d sent, in %h out %h", id, sent_in, sent_out));
@@ -1140,6 +1175,27 @@
 
     // test helpers
 
+    function void forget_grants();
+      grants_seen = 0;
+      first_grant = -1;
+      foreach (granted_pairs[i])
+        granted_pairs[i] = '0;
+    endfunction
+
+    // every word sent has reached the core's copy
+    function bit copy_settled();
+      return !cfg_pending && copy_waits.size() == 0;
+    endfunction
+
+    // frames follow each other without a gap while core_ready is high
+    function longint frame_at_or_after(longint c);
+      longint distance;
+      distance = c - frame_cycle;
+      if (distance <= 0)
+        return frame_cycle - (-distance / CELL_BEATS) * CELL_BEATS;
+      return frame_cycle + ((distance + CELL_BEATS - 1) / CELL_BEATS) * CELL_BEATS;
+    endfunction
+
     function logic [LINKS-1:0] random_enables(int keep_min);
       logic [LINKS-1:0] value;
       do
--- a/tb/xbar_tb.sv
+++ b/tb/xbar_tb.sv
@@ -200,6 +200,17 @@
     wait (rst_n === 1'b1 && apb_rst_n === 1'b1);
   endtask
 
+  task automatic wait_copy();
+    while (!bench.copy_settled())
+      @(posedge clk);
+  endtask
+
+  task automatic read_registers();
+    logic [31:0] value;
+    apb_read(ADDRESS_ID, value);
+    apb_read(ADDRESS_IN_ENABLE, value);
+    apb_read(ADDRESS_OUT_ENABLE, value);
+  endtask
 
 
 
@@ -208,10 +219,38 @@
   task automatic start_up();
     bench.reset_length = int'($ceil(RESET_NS / period_ns));
     bench.reset_left = bench.reset_length;
+    bench.grants_barred = 1;
     wait (rst_n === 1'b1 && apb_rst_n === 1'b1);
     wait_ready();
+
+    // no grant with requests on every link until both enables are written
+    bench.request_all = 1;
     apb_write(ADDRESS_IN_ENABLE, 32'h00FF_FFFF);
+    wait_copy();
+    cycles(2 * CELL_BEATS);
+    bench.request_all = 0;
     apb_write(ADDRESS_OUT_ENABLE, 32'h00FF_FFFF);
+    bench.grants_barred = 0;
+  endtask
+
+  // only one pair granted, with requests on every link, from the first cycle 0 in which the copy holds
+  // the last word
+  task automatic expect_one_pair(int source, int port);
+    longint early_frame;
+    longint late_frame;
+    wait_copy();
+    early_frame = bench.frame_at_or_after(bench.copy_early);
+    late_frame = bench.frame_at_or_after(bench.copy_late);
+    while (bench.model.cycle <= late_frame + CELL_BEATS + 7)
+      @(posedge clk);
+    bench.request_all = 0;
+    if (bench.first_grant != early_frame + 7 && bench.first_grant != late_frame + 7)
+      bench.fail($sformatf("first grant of input %0d to output %0d in cycle %0d, expected cycle %0d", source, port,
+                           bench.first_grant, late_frame + 7));
+    foreach (bench.granted_pairs[i])
+      if (bench.granted_pairs[i] != ((i == source) ? LINKS'(1) << port : '0))
+        bench.fail($sformatf("input %0d granted outputs %h with only input %0d and output %0d enabled", i,
+                             bench.granted_pairs[i], source, port));
   endtask
 
   // every granted cell must leave the core
@@ -376,6 +415,10 @@
   task automatic test_resets();
     logic [31:0] value;
     bit error;
+    logic [LINKS-1:0] in_written;
+    logic [LINKS-1:0] out_written;
+    int source;
+    int port;
     start_up();
     bench.noise = 1;
     bench.set_latency(0, 8);
@@ -384,6 +427,7 @@
     bench.load_per_10k = 10000 / (2 * 2 * CELL_BEATS);
     bench.traffic = TRAFFIC_UNIFORM;
 
+    // The first access after each reset is a read in the first round and an enable write in the second.
     for (int round = 0; round < 2; round++) begin
       // core reset alone, with writes before, during and after it
       cycles($urandom_range(80, 30));
@@ -392,35 +436,100 @@
       bench.reset_at_cycle = bench.model.cycle;
       wait (rst_n === 1'b0);
       apb_write(ADDRESS_IN_ENABLE, bench.random_enables(16));
-      apb_read(ADDRESS_STATUS, value);
       wait (rst_n === 1'b1);
+      bench.request_all = 1;
+      bench.forget_grants();
+      in_written = bench.apb_model.in_enable;
+      out_written = bench.apb_model.out_enable;
+      if (round == 1)
+        apb_write(ADDRESS_OUT_ENABLE, bench.random_enables(16));
+      apb_read(ADDRESS_STATUS, value);
+      read_registers();
+
+      // the written enables return with core_ready, in the first frame
       wait_ready();
+      while (bench.model.cycle <= bench.ready_cycle + 8)
+        @(posedge clk);
+      bench.request_all = 0;
+      in_written |= bench.apb_model.in_enable;
+      out_written |= bench.apb_model.out_enable;
+      if (bench.first_grant != bench.ready_cycle + 8)
+        bench.fail($sformatf("first grant after the core reset in cycle %0d, expected %0d", bench.first_grant,
+                             bench.ready_cycle + 8));
+      foreach (bench.granted_pairs[i])
+        if (bench.granted_pairs[i] & ~(in_written[i] ? out_written : '0))
+          bench.fail($sformatf("input %0d granted outputs %h after the core reset, enables in %h out %h", i,
+                               bench.granted_pairs[i], in_written, out_written));
       apb_read(ADDRESS_STATUS, value);
       apb_read(ADDRESS_CELL_COUNT, value);
       cycles($urandom_range(60, 20));
       apb_write(ADDRESS_OUT_ENABLE, bench.random_enables(16));
 
-      // apb reset alone, with an access in its first cycle after
+      // apb reset alone in mid-traffic
       cycles($urandom_range(80, 30));
       apb_write(ADDRESS_IN_ENABLE, bench.random_enables(16));
       cycles($urandom_range(60, 20));
       @(posedge apb_clk);
       bench.apb_reset_left = APB_RESET_CYCLES;
-      apb_transfer(0, ADDRESS_ID, '0, '0, 1, value, error);
-      apb_read(ADDRESS_IN_ENABLE, value);
-      apb_read(ADDRESS_OUT_ENABLE, value);
-      cycles($urandom_range(170, 140));
+      bench.forget_grants();
+      fork
+        begin
+          if (round == 0)
+            apb_transfer(0, ADDRESS_ID, '0, '0, 1, value, error);
+          else
+            apb_transfer(1, ADDRESS_IN_ENABLE, bench.random_enables(16), 4'hF, 1, value, error);
+          read_registers();
+        end
+        begin
+          wait (apb_rst_n === 1'b0);
+          wait (apb_rst_n === 1'b1);
+          while (bench.reset_word_late < 0)
+            @(posedge clk);
+          if (bench.grants_seen == 0 || !bench.cells_in_flight())
+            bench.fail("the apb reset met no traffic");
+          bench.barred_from = bench.frame_at_or_after(bench.reset_word_late);
+          for (int k = 0; k < 400 && bench.cells_in_flight(); k++)
+            @(posedge clk);
+          if (bench.cells_in_flight())
+            bench.fail("cells granted before the apb reset not delivered with every link disabled");
+        end
+      join
+      bench.barred_from = NEVER;
+      apb_write(ADDRESS_IN_ENABLE, bench.random_enables(16));
       apb_write(ADDRESS_OUT_ENABLE, bench.random_enables(16));
 
-      // both together, from wherever the traffic has left the core
+      // both together in mid-traffic, then one link enabled on each side, one after the other
+      source = $urandom_range(LINKS - 1, 0);
+      port = $urandom_range(LINKS - 1, 0);
       cycles($urandom_range(80, 30));
       @(posedge apb_clk);
       bench.apb_reset_left = APB_RESET_CYCLES;
       bench.reset_at_cycle = bench.model.cycle + $urandom_range(8, 0);
-      apb_transfer(0, ADDRESS_STATUS, '0, '0, 1, value, error);
-      wait (rst_n === 1'b1);
+      if (round == 0)
+        apb_transfer(0, ADDRESS_STATUS, '0, '0, 1, value, error);
+      else
+        wait (rst_n === 1'b0);
+      wait (rst_n === 1'b1 && apb_rst_n === 1'b1);
+      bench.request_all = 1;
+      bench.grants_barred = 1;
+      if (round == 1)
+        apb_transfer(1, ADDRESS_OUT_ENABLE, 32'(1) << port, 4'hF, 1, value, error);
+      read_registers();
       wait_ready();
       apb_read(ADDRESS_CELL_COUNT, value);
+      if (round == 0)
+        apb_write(ADDRESS_IN_ENABLE, 32'(1) << source);
+      wait_copy();
+      cycles(2 * CELL_BEATS);
+      bench.grants_barred = 0;
+      bench.forget_grants();
+      if (round == 0)
+        apb_write(ADDRESS_OUT_ENABLE, 32'(1) << port);
+      else
+        apb_write(ADDRESS_IN_ENABLE, 32'(1) << source);
+      expect_one_pair(source, port);
+      apb_write(ADDRESS_IN_ENABLE, bench.random_enables(16));
+      apb_write(ADDRESS_OUT_ENABLE, bench.random_enables(16));
     end
     drain();
   endtask
@@ -494,8 +603,13 @@
       apb_write(ADDRESS_OUT_ENABLE, words[offset % 2]);
       wait (apb_rst_n === 1'b0);
       apb_transfer(0, ADDRESS_ID, '0, '0, 1, value, error);
-      cycles(60);
+      apb_read(ADDRESS_IN_ENABLE, value);
       apb_read(ADDRESS_OUT_ENABLE, value);
+
+      // Both enables are written again after the reset, so that the next word differs from the
+      // reset word at the ports.
+      apb_write(ADDRESS_IN_ENABLE, 32'h00FF_FFFF);
+      apb_write(ADDRESS_OUT_ENABLE, 32'h00FF_FFFF);
     end
 
     // both together at a few offsets
@@ -507,8 +621,10 @@
       wait (rst_n === 1'b0);
       wait (rst_n === 1'b1 && apb_rst_n === 1'b1);
       wait_ready();
-      apb_read(ADDRESS_IN_ENABLE, value);
+      read_registers();
       apb_read(ADDRESS_STATUS, value);
+      apb_write(ADDRESS_IN_ENABLE, 32'h00FF_FFFF);
+      apb_write(ADDRESS_OUT_ENABLE, 32'h00FF_FFFF);
     end
     drain();
   endtask
@@ -821,6 +937,7 @@
         apb_reset();
       wait_ready();
     end
+    apb_write(ADDRESS_IN_ENABLE, 32'h00FF_FFFF);
     apb_write(ADDRESS_OUT_ENABLE, 32'h00FF_FFFF);
     drain();
   endtask
