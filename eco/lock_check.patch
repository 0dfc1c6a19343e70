--- a/rtl/teq_dfe.sv
+++ b/rtl/teq_dfe.sv
@@ -93,6 +93,7 @@
   localparam int ACQ_LAST_FILL = PRE_LEN + ACQ_LEN + CURSOR;
   localparam int ACQ_SCORED_FILL = PASS_FIRST_FILL + ACQ_LEN - ACQ_SCORED;
   localparam logic [1:0] ACQ_DONE = 2'd3;
+  localparam int LOCK_LIMIT = 114688;
 
   // operand sources: the window front, window entries 1 to 16, feedback
   // operands 1 to 8, and the first feedback operand where it is soft
@@ -457,6 +458,8 @@
   logic [LOOP_FREQ_W-1:0]  best_freq;
   logic                    best_load;
   logic                    best_clk;
+  logic                    false_lock;
+  logic                    hand_on;
 
   // window and sample fetch
   logic [SAMPLE_W-1:0]     window_q [1:WINDOW_LEN];
@@ -992,15 +995,27 @@
   assign phase_next = loop_phase + LOOP_PHASE_W'($signed(freq_add)) + LOOP_PHASE_W'($signed(kick_add));
   assign phase_load = start_run ? phase_start : phase_next;
 
+  // lock check of a pass: the slicer distance of symbols 1527 to 2038 at or above the
+  // limit hands on the acquired frequency while the pass drains. It does so only where the
+  // kept acquisition run was below the same limit, because a false acquired frequency
+  // would repeat the failed pass.
+  assign false_lock = distance >= ACQ_DIST_W'(LOCK_LIMIT);
+  assign hand_on = run_state == RUN_DRAIN && !run_train && !acquire && gear_floor && false_lock
+                   && best_distance < ACQ_DIST_W'(LOCK_LIMIT);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       loop_phase <= '0;
       loop_freq <= '0;
-    end else if (start_run || shift) begin
-      loop_phase <= phase_load;
-      if (start_run) begin
+    end else begin
+      if (start_run || shift) begin
+        loop_phase <= phase_load;
+      end
+      if (hand_on) begin
+        loop_freq <= best_freq;
+      end else if (start_run) begin
         loop_freq <= freq_start;
-      end else if (loop_update) begin
+      end else if (shift && loop_update) begin
         loop_freq <= freq_next;
       end
     end
@@ -1070,7 +1085,8 @@
     info_next.ref_neg = train_neg;
     info_next.data = !run_train && !acquire;
     info_next.last = !run_train && !acquire && at_last;
-    info_next.score = acquire && fill >= FILL_W'(ACQ_SCORED_FILL);
+    info_next.score = (acquire && fill >= FILL_W'(ACQ_SCORED_FILL))
+                      || (!run_train && !acquire && fill[FILL_W-1:11] == '0 && fill[10] && fill[9]);
   end
 
   teq_clock_gate u_issue_gate (
@@ -1610,5 +1626,7 @@
     acquire |-> !eq_valid && !soft_ready);
   a_distance_range: assert property (@(posedge clk) disable iff (!rst_n)
     !distance[ACQ_DIST_W-1]);
+  a_drain_holds_loop: assert property (@(posedge clk) disable iff (!rst_n)
+    run_state == RUN_DRAIN && !run_train && !acquire |-> !start_run && !shift);
 
 endmodule
