--- a/tb/ssm_cluster_tb.sv
+++ b/tb/ssm_cluster_tb.sv
@@ -13,6 +13,11 @@
   localparam int ERROR_LIMIT = 40;
   // largest stall at a change of K, in cycles beyond the previous group's 128 K
   localparam int K_CHANGE_STALL_LIMIT = 32;
+  // state latency at K = 1: the second half of a beat adds a cycle at two lanes
+  localparam int STATE_LATENCY = (LANES == 2) ? 8 : 7;
+  // fewest beats at each K, and groups of a tile at K = 1, that the ready_stalls run must check
+  localparam int READY_STALLS_CHECKED_MIN = BEATS_PER_GROUP;
+  localparam int READY_STALLS_RATE_CHECKED_MIN = 4;
   localparam logic [31:0] ID_VALUE = {16'h5353, 8'(LANES), 8'(TILES)};
 
   localparam logic [11:0] ADDRESS_ID = 12'h000;
@@ -156,11 +161,14 @@
   logic out_waiting[TILES];
   logic [31:0] out_held[TILES];
   longint last_ready_low[TILES];
+  longint ready_low_cycles[TILES][$];
   int last_group[TILES];
   int accepted_in_group[TILES];
   int group_base = 0;
   int group_tokens[MAX_GROUPS];
   longint first_accept[TILES][MAX_GROUPS];
+  longint last_accept[TILES][MAX_GROUPS];
+  longint accept_cycles[TILES][$];
   realtime first_accept_time[TILES][MAX_GROUPS];
   longint last_progress = 0;
 
@@ -170,6 +178,7 @@
   int latency_low[5];
   int latency_high[5];
   int latency_checked = 0;
+  int latency_count[5] = '{default: 0};
   longint operand_beats_sent = 0;
 
   // reset bookkeeping: edges at which the synchronizer input is first low and first high again
@@ -345,7 +354,7 @@
     logic [31:0] got_output;
     flight_t flight;
     int latency;
-    int limit;
+    int expected;
 
     if (trace_on) $display("TRACE %0d in v%b r%b d%h out v%b r%b d%h op v%b r%b k%h", cycle, state_in_valid[0], state_in_ready[0], state_in_data[31:0], state_out_valid[0], state_out_ready[0], state_out_data[31:0], op_valid, op_ready, op_kind);
     check_lane_clocks();
@@ -432,6 +441,8 @@
           first_accept[k][beat.group] = cycle;
           first_accept_time[k][beat.group] = $realtime;
         end
+        last_accept[k][beat.group] = cycle;
+        accept_cycles[k].push_back(cycle);
         state_in_taken[k] = 1'b1;
         last_progress = cycle;
       end
@@ -443,19 +454,23 @@
         end else begin
           flight = in_flight[k][0];
           latency = int'(cycle - flight.accepted);
-          limit = 8 + 4 * (flight.tokens - 1);
-          if (last_ready_low[k] < flight.accepted) begin
+          expected = STATE_LATENCY + 4 * (flight.tokens - 1);
+          // The grant for the beat was decided two cycles before its acceptance and already
+          // counts on the departures that the ready allows, so the ready must be high from then.
+          if (last_ready_low[k] < flight.accepted - 2) begin
             latency_checked++;
+            latency_count[flight.tokens]++;
             if (latency < latency_low[flight.tokens]) latency_low[flight.tokens] = latency;
             if (latency > latency_high[flight.tokens]) latency_high[flight.tokens] = latency;
-            if (latency > limit) begin
-              report_error($sformatf("tile %0d state beat latency %0d cycles at K = %0d, limit %0d (accepted in cycle %0d)", k, latency, flight.tokens, limit, flight.accepted));
+            if (latency != expected) begin
+              report_error($sformatf("tile %0d state beat latency %0d cycles at K = %0d, expected %0d (accepted in cycle %0d)", k, latency, flight.tokens, expected, flight.accepted));
             end
           end
         end
       end
       if (!state_out_ready[k]) begin
         last_ready_low[k] = cycle;
+        ready_low_cycles[k].push_back(cycle);
       end
 
       if (state_out_valid[k] && state_out_ready[k]) begin
@@ -1528,6 +1543,131 @@
     wait_idle();
   endtask
 
+  // Every tile's state_out_ready falls for 1 to 8 cycles after each stretch of 20 to 30 cycles
+  // high, on its own schedule. It changes at the rising edge, clear of the drivers.
+  task automatic stall_ready_at_random();
+    int phase_left[TILES];
+    for (int k = 0; k < TILES; k++) phase_left[k] = random.range(20, 30);
+    while (traffic_pending() && !finished) begin
+      @(posedge clk);
+      for (int k = 0; k < TILES; k++) begin
+        phase_left[k]--;
+        if (phase_left[k] == 0) begin
+          state_ready_hold_low[k] = !state_ready_hold_low[k];
+          phase_left[k] = state_ready_hold_low[k] ? random.range(1, 8) : random.range(20, 30);
+        end
+      end
+    end
+    state_ready_hold_low = 8'h00;
+  endtask
+
+  function automatic int ready_low_between(int k, longint first, longint last);
+    int count;
+    count = 0;
+    for (int i = 0; i < ready_low_cycles[k].size(); i++) begin
+      if (ready_low_cycles[k][i] >= first && ready_low_cycles[k][i] <= last) count++;
+    end
+    return count;
+  endfunction
+
+  // cycles that tile k ran ahead of the slowest tile, over its beats from cycle since to beat last
+  function automatic longint lead_over_slowest(int k, longint since, int last);
+    longint lead;
+    longint latest;
+    lead = 0;
+    for (int n = last - 1; n >= 0 && accept_cycles[k][n] >= since; n--) begin
+      latest = accept_cycles[k][n];
+      for (int j = 0; j < TILES; j++) begin
+        if (accept_cycles[j][n] > latest) latest = accept_cycles[j][n];
+      end
+      if (latest - accept_cycles[k][n] > lead) lead = latest - accept_cycles[k][n];
+    end
+    return lead;
+  endfunction
+
+  // Full streams against random stalls of state_out_ready on every tile. Each beat whose ready
+  // stayed high from its grant on must leave at the exact latency, and each group at constant K
+  // must keep its rate, less one cycle for each low cycle that its grants saw.
+  task automatic run_ready_stalls();
+    int tokens[$];
+    int checked_tokens[3];
+    int first;
+    int first_beat;
+    int nominal;
+    int slack;
+    int span;
+    int lows;
+    int overrun;
+    int worst_overrun;
+    int worst_excess;
+    int rate_checked[5];
+    int rate_skipped[5];
+    tokens = '{1, 1, 1, 2, 2, 4, 4, 1, 1, 1};
+    state_valid_percent = 100;
+    op_valid_percent = 100;
+    out_ready_percent = 100;
+    first = group_base;
+    first_beat = accept_cycles[0].size();
+    run_traffic(DATA_WORKLOAD, tokens);
+    stall_ready_at_random();
+    wait_idle();
+
+    // latency
+    checked_tokens = '{1, 2, 4};
+    foreach (checked_tokens[i]) begin
+      $display("FIGURE ready_stalls_latency_checked_k%0d %0d", checked_tokens[i], latency_count[checked_tokens[i]]);
+      $display("FIGURE ready_stalls_latency_min_k%0d %0d", checked_tokens[i], latency_low[checked_tokens[i]]);
+      $display("FIGURE ready_stalls_latency_max_k%0d %0d", checked_tokens[i], latency_high[checked_tokens[i]]);
+      if (latency_count[checked_tokens[i]] < READY_STALLS_CHECKED_MIN) begin
+        report_error($sformatf("%0d state beats at K = %0d had state_out_ready high for the latency check, expected at least %0d", latency_count[checked_tokens[i]], checked_tokens[i], READY_STALLS_CHECKED_MIN));
+      end
+    end
+
+    // The last beat of a group follows the first by 31 pairs of 4K cycles and the spacing of the
+    // beats of a pair. The grant of cycle C sees the ready of cycle C-1 and admits the beat of
+    // cycle C+2, so the low cycles from three cycles before the first beat to three before the
+    // last can delay the group.
+    // Every tile takes the same pair beats, so a tile that runs ahead of another is held back
+    // once that tile's stalls delay its pair buffer releases past the refill's slack of 25 - 4K
+    // cycles. The buffer holds 32 cycles of work, so the rate is checked on a tile that stayed
+    // within half that slack of every other tile from 32 cycles before the group to its end.
+    worst_overrun = -1000;
+    worst_excess = -1000;
+    rate_checked = '{default: 0};
+    rate_skipped = '{default: 0};
+    for (int g = 0; g < tokens.size(); g++) begin
+      nominal = 124 * tokens[g] + (LANES - 1) * (4 / LANES);
+      slack = 25 - 4 * ((g > 0 && tokens[g - 1] > tokens[g]) ? tokens[g - 1] : tokens[g]);
+      for (int k = 0; k < TILES; k++) begin
+        span = int'(last_accept[k][first + g] - first_accept[k][first + g]);
+        overrun = span - nominal;
+        if (overrun < 0) begin
+          report_error($sformatf("tile %0d group %0d at K = %0d: last beat accepted %0d cycles after the first, fewer than the loop slots allow (%0d)", k, first + g, tokens[g], span, nominal));
+        end
+        if (2 * lead_over_slowest(k, first_accept[k][first + g] - 32, first_beat + (g + 1) * BEATS_PER_GROUP) > slack) begin
+          rate_skipped[tokens[g]]++;
+          continue;
+        end
+        rate_checked[tokens[g]]++;
+        lows = ready_low_between(k, first_accept[k][first + g] - 3, last_accept[k][first + g] - 3);
+        if (overrun > worst_overrun) worst_overrun = overrun;
+        if (overrun - lows > worst_excess) worst_excess = overrun - lows;
+        if (overrun > lows) begin
+          report_error($sformatf("tile %0d group %0d at K = %0d: last beat accepted %0d cycles after the first, limit %0d with %0d low cycles of state_out_ready", k, first + g, tokens[g], span, nominal + lows, lows));
+        end
+      end
+    end
+    foreach (checked_tokens[i]) begin
+      $display("rate at K = %0d checked on %0d groups of a tile, %0d left out with the tile ahead of another", checked_tokens[i], rate_checked[checked_tokens[i]], rate_skipped[checked_tokens[i]]);
+      $display("FIGURE ready_stalls_rate_checked_k%0d %0d", checked_tokens[i], rate_checked[checked_tokens[i]]);
+      if (rate_checked[checked_tokens[i]] == 0 || (checked_tokens[i] == 1 && rate_checked[1] < READY_STALLS_RATE_CHECKED_MIN)) begin
+        report_error($sformatf("rate checked on %0d groups of a tile at K = %0d", rate_checked[checked_tokens[i]], checked_tokens[i]));
+      end
+    end
+    $display("FIGURE ready_stalls_group_overrun_max %0d", worst_overrun);
+    $display("FIGURE ready_stalls_group_excess_max %0d", worst_excess);
+  endtask
+
   // A clear acts at the clk edge after the axi_clk edge at which its bvalid rises, and a read
   // returns the count of the last clk cycle before the edge at which its rvalid rises.
   task automatic check_cycle_count(axi_result_t result, longint clear_edges[$]);
@@ -1961,7 +2101,7 @@
     end
     for (int tokens = 1; tokens <= 4; tokens++) begin
       if (latency_high[tokens] > 0) begin
-        $display("state beat latency at K = %0d: %0d to %0d cycles", tokens, latency_low[tokens], latency_high[tokens]);
+        $display("state beat latency at K = %0d: %0d to %0d cycles over %0d beats", tokens, latency_low[tokens], latency_high[tokens], latency_count[tokens]);
       end
     end
     $display("state beats checked %0d, latencies checked %0d, operand beats %0d, core resets %0d, AXI resets %0d", state_out_total, latency_checked, operand_beats_sent, core_resets_done, axi_resets_done);
@@ -2061,6 +2201,7 @@
       "queue_room": run_queue_room();
       "dense_order": run_dense_order();
       "saturate": run_saturate();
+      "ready_stalls": run_ready_stalls();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
