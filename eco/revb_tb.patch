--- a/tb/vue_tb.sv
+++ b/tb/vue_tb.sv
@@ -38,6 +38,19 @@
   localparam int GRADIENT_TYPICAL = 0;
   localparam int GRADIENT_CORNER = 1;
   localparam int GRADIENT_HEADERLIKE = 2;
+  localparam int GRADIENT_UNCURVED = 3;
+  localparam int GRADIENT_NONE = 4;
+  localparam int GRADIENT_STRONG = 5;
+
+  // changed-voxel counts: field width, value of the flat volume
+  localparam int COUNT_W = 11;
+  localparam int FLAT_VOXEL = 16384;
+  // count_stall: stall start of the probe group (beats of it taken before),
+  // place of each later group's last delta beat in the full-rate run that
+  // follows a long stall, cycles allowed for that run to begin
+  localparam int COUNT_PROBE_BEAT = 225;
+  localparam int COUNT_RUN_DEPTHS [3] = '{9, 7, 5};
+  localparam int COUNT_RUN_LIMIT = 1000;
 
   // ports
   logic clk;
@@ -116,6 +129,32 @@
     logic [15:0] beat;
   } egress_t;
 
+  // changed-voxel counts of every status beat taken: the port's and the
+  // model's, and the nonzero deltas taken at the port since the last status
+  typedef logic [TILES-1:0][COUNT_W-1:0] counts_t;
+
+  counts_t moved_seen = '0;
+  counts_t status_port [$];
+  counts_t status_model [$];
+  counts_t status_recount [$];
+  logic [15:0] status_group_number [$];
+
+  // Port timing of each group's end, for the tight case of count_stall.
+  // Once out_ready has stayed high since an edge at which the port was idle,
+  // the hub's output queue holds at most one beat. A beat that the packer
+  // hands on directly is then taken exactly two edges later, and beats read
+  // back from staging are taken at least two edges apart. So the last three
+  // delta beats and the status beat taken on four consecutive edges show
+  // that the packer took the status beat in the cycle right after the last
+  // delta beat.
+  int ready_low_edge = 0;
+  int ready_idle_edge = 0;
+  int tail_edges [3] = '{-8, -8, -8};
+  int tail_moved = 0;
+  bit status_tight [$];
+  int status_tail_gap [$];
+  int status_tail_moved [$];
+
   ingress_t ingress [$];
   int accepted_at [$];
   egress_t expected [$];
@@ -233,6 +272,10 @@
         return $sformatf("status group number expected %0d got %0d", want.data[15:0], got[15:0]);
       if (got[16] !== want.data[16])
         return $sformatf("status color expected %0d got %0d", want.data[16], got[16]);
+      for (int t = 0; t < TILES; t++)
+        if (got[64 * t + 32 +: COUNT_W] !== want.data[64 * t + 32 +: COUNT_W])
+          return $sformatf("status tile %0d count expected %0d got %0d", t, want.data[64 * t + 32 +: COUNT_W],
+                           got[64 * t + 32 +: COUNT_W]);
       return $sformatf("status reserved bits expected 0 got %h", got);
     end
     for (int t = 0; t < TILES; t++)
@@ -243,6 +286,13 @@
     return "no difference";
   endfunction
 
+  function automatic counts_t count_fields(logic [BEAT_BITS-1:0] beat);
+    counts_t counts;
+    for (int t = 0; t < TILES; t++)
+      counts[t] = beat[64 * t + 32 +: COUNT_W];
+    return counts;
+  endfunction
+
   // egress monitor and watchdog
   task automatic egress_edge();
     egress_t want;
@@ -268,6 +318,11 @@
         fail($sformatf("out_data changed while egress beat %0d waited", egress_taken));
     end
 
+    if (!rst_n || !out_ready)
+      ready_low_edge = cycle;
+    else if (out_valid !== 1'b1)
+      ready_idle_edge = cycle;
+
     if (rst_n && out_valid === 1'b1 && out_ready) begin
       want = expected.pop_front();
       if (out_data !== want.data)
@@ -275,6 +330,26 @@
                        first_difference(want, out_data)));
       progress = 1'b1;
       egress_taken++;
+      if (want.beat < DELTA_BEATS) begin
+        tail_moved = 0;
+        for (int t = 0; t < TILES; t++)
+          for (int i = 0; i < 4; i++)
+            if (out_data[64 * t + 16 * i +: 16] != 16'd0) begin
+              moved_seen[t] = moved_seen[t] + 1'b1;
+              tail_moved++;
+            end
+        tail_edges = '{tail_edges[1], tail_edges[2], cycle};
+      end else begin
+        status_port.push_back(count_fields(out_data));
+        status_model.push_back(count_fields(want.data));
+        status_recount.push_back(moved_seen);
+        status_group_number.push_back(out_data[15:0]);
+        status_tight.push_back(tail_edges[2] == cycle - 1 && tail_edges[1] == cycle - 2 && tail_edges[0] == cycle - 3 &&
+                               ready_idle_edge > ready_low_edge && ready_idle_edge < tail_edges[0]);
+        status_tail_gap.push_back(cycle - tail_edges[2]);
+        status_tail_moved.push_back(tail_moved);
+        moved_seen = '0;
+      end
       if (want.beat == DELTA_BEATS - 1) begin
         last_delta_cycle = cycle;
         ready_since_delta = 1'b1;
@@ -444,6 +519,12 @@
     logic [15:0] h;
     logic [31:0] noise;
     noise = next_random(data_random);
+    if (style == GRADIENT_UNCURVED)
+      return {16'd0, noise[31:16]};
+    if (style == GRADIENT_NONE)
+      return {noise[15:0] | 16'd1, 16'd0};
+    if (style == GRADIENT_STRONG)
+      return {16'd1, 16'h7fff};
     if (style == GRADIENT_TYPICAL) begin
       g = (noise[3:0] == 0) ? noise[31:16] : 16'(int'(noise[27:16]) - 2048);
       h = (noise[7:4] == 0) ? 16'(noise[13:8]) * 16'd1024 : (noise[8:4] == 1) ? 16'd0 : 16'(noise[14:9]);
@@ -529,6 +610,7 @@
     junk_in_reset = random_traffic;
     ingress.delete();
     expected.delete();
+    moved_seen = '0;
     head_wait = -1;
     model.reset();
     repeat (RESET_CYCLES - 1)
@@ -1009,10 +1091,306 @@
     wait_drained();
   endtask
 
+  // brick loads that set every voxel of every memory to one value
+  task automatic send_flat_load(int value);
+    logic [BEAT_BITS-1:0] words [$];
+    for (int code = 0; code < 6; code++) begin
+      words.delete();
+      for (int a = 0; a < 256; a++)
+        words.push_back({16{16'(value)}});
+      send_brick(code, 0, 256, words);
+    end
+  endtask
+
+  // Status beat INDEX of the run, counted from 0: every tile's count is the
+  // number of nonzero deltas taken at the port for its group and, unless
+  // VALUE is negative, equal to VALUE at the port and in the model.
+  task automatic check_counts(int index, int value, string label);
+    if (index >= status_port.size())
+      fail($sformatf("%s: status beat %0d was never taken", label, index));
+    for (int t = 0; t < TILES; t++) begin
+      if (status_port[index][t] != status_recount[index][t])
+        fail($sformatf("%s: tile %0d count %0d, but %0d nonzero deltas were taken", label, t, status_port[index][t],
+                       status_recount[index][t]));
+      if (value >= 0 && (status_port[index][t] != COUNT_W'(value) || status_model[index][t] != COUNT_W'(value)))
+        fail($sformatf("%s: tile %0d count %0d, model %0d, expected %0d", label, t, status_port[index][t],
+                       status_model[index][t], value));
+    end
+    $display("%s: %s: counts %0d %0d %0d %0d", test_name, label, status_port[index][0], status_port[index][1],
+             status_port[index][2], status_port[index][3]);
+  endtask
+
+  task automatic check_model_moves_all(string label);
+    for (int t = 0; t < TILES; t++)
+      if (model.moved[t] != ENTRIES_PER_GROUP)
+        fail($sformatf("stimulus: %s moves %0d entries of tile %0d in the model, not all %0d", label, model.moved[t], t,
+                       ENTRIES_PER_GROUP));
+  endtask
+
+  // No delta moves where D = 0 (no curvature, both weights 0) or where N = 0
+  // (no gradient, both weights 0). The last group follows a moving one, so
+  // its zeros show that the counts start again after every status beat.
+  task automatic test_zero_deltas();
+    int first;
+    begin_reset(1'b0);
+    send_load(PATTERN_SMOOTH, 40);
+    end_reset();
+    first = statuses_taken;
+    send_config(CFG_ADDR_BETA_XY, 32'd0);
+    send_config(CFG_ADDR_BETA_Z, 32'd0);
+    send_group(1'b0, GRADIENT_UNCURVED);
+    send_group(1'b1, GRADIENT_NONE);
+    send_config(CFG_ADDR_BETA_XY, 32'(BETA_XY_RESET));
+    send_config(CFG_ADDR_BETA_Z, 32'(BETA_Z_RESET));
+    send_group(1'b0, GRADIENT_TYPICAL);
+    send_config(CFG_ADDR_BETA_XY, 32'd0);
+    send_config(CFG_ADDR_BETA_Z, 32'd0);
+    send_group(1'b1, GRADIENT_UNCURVED);
+    wait_drained();
+    check_counts(first, 0, "no curvature");
+    check_counts(first + 1, 0, "no gradient");
+    check_counts(first + 2, -1, "typical group");
+    for (int t = 0; t < TILES; t++)
+      if (status_port[first + 2][t] == '0)
+        fail($sformatf("stimulus: the typical group moved nothing in tile %0d", t));
+    check_counts(first + 3, 0, "no curvature after a moving group");
+  endtask
+
+  // On the flat volume every neighbor of the first group equals its voxel,
+  // so N = 32767 and D = 20736 move every entry by -404. After that
+  // N >= 32767 - 80 * 256 > 0 and D <= 20736, so every entry moves by at
+  // least 151, and the voxels stay far above 0.
+  task automatic test_all_moving();
+    int first;
+    begin_reset(1'b0);
+    send_flat_load(FLAT_VOXEL);
+    end_reset();
+    first = statuses_taken;
+    for (int n = 0; n < 3; n++) begin
+      send_group(1'(n % 2), GRADIENT_STRONG);
+      check_model_moves_all($sformatf("group %0d", n));
+    end
+    wait_drained();
+    for (int n = 0; n < 3; n++)
+      check_counts(first + n, ENTRIES_PER_GROUP, $sformatf("group %0d", n));
+  endtask
+
+  // The beat at which the port runs at full rate again after the stall in
+  // progress: a run of four beats taken on consecutive edges, after an edge
+  // without one. Counted from the first beat taken after the stall.
+  task automatic watch_release(output int run_start);
+    int released;
+    int seen;
+    int run;
+    int first;
+    bit gap_seen;
+    bit run_after_gap;
+    while (stall_left > 0)
+      @(negedge clk);
+    released = egress_taken;
+    seen = egress_taken;
+    run = 0;
+    gap_seen = 1'b0;
+    run_start = -1;
+    for (int wait_cycles = 0; run_start < 0; wait_cycles++) begin
+      if (wait_cycles > COUNT_RUN_LIMIT)
+        fail($sformatf("no full-rate run within %0d cycles after a stall", COUNT_RUN_LIMIT));
+      @(negedge clk);
+      if (egress_taken > seen) begin
+        if (run == 0) begin
+          first = seen;
+          run_after_gap = gap_seen;
+        end
+        run++;
+        seen = egress_taken;
+        if (run >= 4 && run_after_gap)
+          run_start = first - released + 1;
+      end else begin
+        if (egress_taken > released)
+          gap_seen = 1'b1;
+        run = 0;
+      end
+    end
+  endtask
+
+  // Stalls in the middle of a group, in front of its last delta beat, in
+  // front of its status beat and right after it, then the tight case: a
+  // stall long enough for the tiles to finish that leaves the group's last
+  // words in the delta queues behind full egress buffers. Once out_ready
+  // rises the staged beats leave at half rate, then the packer takes the
+  // held words back to back and packs the status beat in the very next
+  // cycle. Where such a stall must start depends on the egress depth, so a
+  // probe group first measures at the port where the full-rate run begins
+  // after a long stall. Each later stall then puts the group's last delta
+  // beat at the place in that run that COUNT_RUN_DEPTHS gives. On release
+  // 1.2's egress the run begins at beat 134 and the stalls start at beats
+  // 308, 310 and 312, where starts from 307 to 314 give the case.
+  task automatic test_count_stall();
+    int first;
+    int base;
+    int groups;
+    int run_start;
+    int start;
+    int starts [$];
+    int group;
+    int seen;
+    begin_reset(1'b0);
+    send_load(PATTERN_SMOOTH, 42);
+    end_reset();
+    first = statuses_taken;
+    base = egress_taken;
+    groups = 3 + $size(COUNT_RUN_DEPTHS);
+
+    stall_at.push_back(egress_taken + 150);
+    stall_length.push_back(400);
+    stall_at.push_back(egress_taken + DELTA_BEATS - 1);
+    stall_length.push_back(60);
+    stall_at.push_back(egress_taken + DELTA_BEATS);
+    stall_length.push_back(60);
+    stall_at.push_back(egress_taken + DELTA_BEATS + 1);
+    stall_length.push_back(60);
+    stall_at.push_back(base + DELTA_BEATS + 1 + COUNT_PROBE_BEAT);
+    stall_length.push_back(STAGING_STALL);
+    for (int n = 0; n < groups - 1; n++)
+      send_group(1'(n % 2), GRADIENT_TYPICAL);
+
+    // probe group
+    wait_egress(base + DELTA_BEATS + 1 + COUNT_PROBE_BEAT);
+    watch_release(run_start);
+    $display("%s: after a %0d-cycle stall from beat %0d of group 1 the port runs at full rate from beat %0d", test_name,
+             STAGING_STALL, COUNT_PROBE_BEAT, run_start);
+    foreach (COUNT_RUN_DEPTHS[i]) begin
+      start = DELTA_BEATS - run_start - COUNT_RUN_DEPTHS[i] + 1;
+      if (start < 1 || start >= DELTA_BEATS)
+        fail($sformatf("full-rate run from beat %0d after a stall leaves no stall start for the tight case", run_start));
+      stall_at.push_back(base + (DELTA_BEATS + 1) * (i + 2) + start);
+      stall_length.push_back(STAGING_STALL);
+      starts.push_back(start);
+    end
+    wait_drained();
+
+    // a trickle: the packer waits for a free slot at random points
+    ready_percent = 10;
+    send_group(1'((groups - 1) % 2), GRADIENT_TYPICAL);
+    wait_drained();
+    ready_percent = 100;
+    for (int n = 0; n < groups; n++)
+      check_counts(first + n, -1, $sformatf("group %0d", n));
+
+    seen = 0;
+    foreach (COUNT_RUN_DEPTHS[i]) begin
+      group = first + 2 + i;
+      if (status_tight[group] && status_tail_moved[group] > 0)
+        seen++;
+      $display("%s: group %0d, stall from beat %0d: last delta beat moved %0d voxels, status beat at edge +%0d, %s",
+               test_name, 2 + i, starts[i], status_tail_moved[group], status_tail_gap[group],
+               status_tight[group] ? "packed in the cycle after it" : "not the tight case");
+    end
+    if (seen == 0)
+      fail("no status beat was packed in the cycle after a last delta beat that moved voxels");
+  endtask
+
+  // Group n stalls on egress at its beat RING_STALL_BEAT while group n+1's
+  // packet goes whole into the gradient ring, and group n+2's header waits
+  // behind them. As in the full ring case, four beats taken after group
+  // n+1's packet show that its last beat has left the hub's input queue.
+  // Both weights are 0: n and n+2 have no curvature and move nothing, and
+  // n+1 moves every voxel of the flat volume to 0, so a delta counted in a
+  // neighboring group shows in two counts.
+  task automatic test_count_outstanding();
+    int first;
+    int gradient_end;
+    int stall_start;
+    int low_run;
+    int behind;
+    bit queued;
+    begin_reset(1'b0);
+    send_flat_load(FLAT_VOXEL);
+    end_reset();
+    first = statuses_taken;
+    send_config(CFG_ADDR_BETA_XY, 32'd0);
+    send_config(CFG_ADDR_BETA_Z, 32'd0);
+    stall_at.push_back(egress_taken + RING_STALL_BEAT);
+    stall_length.push_back(WATCHDOG_TOTAL);
+    send_group(1'b0, GRADIENT_UNCURVED);
+    send_group(1'b1, GRADIENT_STRONG);
+    check_model_moves_all("group n+1");
+    gradient_end = ingress_taken + ingress.size();
+
+    stall_start = -1;
+    low_run = 0;
+    queued = 1'b0;
+    while (low_run < RING_FULL_RUN) begin
+      @(negedge clk);
+      if (stall_start < 0 && stall_left > 0)
+        stall_start = cycle;
+      if (stall_start >= 0 && cycle - stall_start > RING_STALL_LIMIT)
+        fail($sformatf("ring never filled: %0d cycles into the stall, %0d beats of group n+1 left to take",
+                       cycle - stall_start, gradient_end - ingress_taken));
+      if (!queued && stall_start >= 0 && ingress_taken >= gradient_end) begin
+        queued = 1'b1;
+        send_group(1'b0, GRADIENT_UNCURVED);
+      end
+      low_run = (queued && in_ready === 1'b0) ? low_run + 1 : 0;
+    end
+    behind = ingress_taken - gradient_end;
+    if (behind != 4 || statuses_taken != first)
+      fail($sformatf("ring never filled: in_ready low with %0d beats taken after group n+1 and %0d statuses of group n",
+                     behind, statuses_taken - first));
+    $display("%s: all %0d beats of group n+1 and %0d of group n+2 taken, %0d cycles into a stall at beat %0d of group n",
+             test_name, GRADIENT_BEATS + 1, behind, cycle - stall_start, RING_STALL_BEAT);
+    stall_left = 0;
+    wait_drained();
+    check_counts(first, 0, "group n");
+    check_counts(first + 1, ENTRIES_PER_GROUP, "group n+1");
+    check_counts(first + 2, 0, "group n+2");
+  endtask
+
+  // A reset while a group's deltas are held behind a stall, its first 200
+  // beats taken and some 140 more packed. After it the counts start from 0:
+  // the first group moves nothing, the second every voxel.
+  task automatic test_count_reset();
+    int first;
+    int statuses;
+    begin_reset(1'b0);
+    send_flat_load(FLAT_VOXEL);
+    end_reset();
+    first = egress_taken + expected.size();
+    statuses = statuses_taken;
+    stall_at.push_back(first + 200);
+    stall_length.push_back(WATCHDOG_TOTAL);
+    send_group(1'b0, GRADIENT_STRONG);
+    send_group(1'b1, GRADIENT_STRONG);
+    wait_egress(first + 200);
+    repeat (STAGING_WINDOW)
+      @(negedge clk);
+    if (statuses_taken != statuses || stall_left == 0)
+      fail("the reset did not meet the first group's stall");
+
+    begin_reset(1'b0);
+    stall_left = 0;
+    send_flat_load(FLAT_VOXEL);
+    end_reset();
+    first = statuses_taken;
+    send_config(CFG_ADDR_BETA_XY, 32'd0);
+    send_config(CFG_ADDR_BETA_Z, 32'd0);
+    send_group(1'b0, GRADIENT_UNCURVED);
+    send_group(1'b1, GRADIENT_STRONG);
+    check_model_moves_all("the second group after the reset");
+    wait_drained();
+    if (status_group_number[first] != 16'd0)
+      fail($sformatf("first status beat after the reset has group number %0d", status_group_number[first]));
+    check_counts(first, 0, "first group after the reset");
+    check_counts(first + 1, ENTRIES_PER_GROUP, "second group after the reset");
+  endtask
+
   // main
   initial begin
     int seed;
     int problem;
+    string test_list;
+    string names [$];
+    int start;
 
     // From a random start the design's checks read their own reset
     // registers before the reset has reached them, so they stay off until
@@ -1023,8 +1401,8 @@
     in_data = '0;
     out_ready = 1'b0;
     model = new();
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
+    if (!$value$plusargs("test=%s", test_list))
+      test_list = "workload";
     seed = 1;
     if ($value$plusargs("seed=%d", seed)) begin
       data_random ^= 32'(seed) * 32'h9e37_79b9;
@@ -1036,18 +1414,35 @@
     if (problem != 0)
       fail($sformatf("reference model misses worked example %0d", problem));
 
-    case (test_name)
-      "workload": test_workload();
-      "stalls": test_stalls();
-      "two_loads": test_two_loads();
-      "config": test_config();
-      "corners": test_corners();
-      "reset": test_reset();
-      "wake": test_wake();
-      "ordering": test_ordering();
-      "ignored": test_ignored();
-      default: fail("unknown test");
-    endcase
+    // a run may name several tests, separated by commas, which run in turn
+    start = 0;
+    for (int i = 0; i <= test_list.len(); i++)
+      if (i == test_list.len() || test_list.getc(i) == ",") begin
+        names.push_back(test_list.substr(start, i - 1));
+        start = i + 1;
+      end
+
+    foreach (names[i]) begin
+      test_name = names[i];
+      case (test_name)
+        "workload": test_workload();
+        "stalls": test_stalls();
+        "two_loads": test_two_loads();
+        "config": test_config();
+        "corners": test_corners();
+        "reset": test_reset();
+        "wake": test_wake();
+        "ordering": test_ordering();
+        "ignored": test_ignored();
+        "zero_deltas": test_zero_deltas();
+        "all_moving": test_all_moving();
+        "count_stall": test_count_stall();
+        "count_outstanding": test_count_outstanding();
+        "count_reset": test_count_reset();
+        default: fail("unknown test");
+      endcase
+    end
+    test_name = test_list;
 
     // nothing more may leave the engine
     repeat (64)
