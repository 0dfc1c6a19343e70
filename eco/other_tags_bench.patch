--- a/tb/dabih_teq_tb.sv
+++ b/tb/dabih_teq_tb.sv
@@ -12,6 +12,7 @@
   localparam real RESET_NS = 160.0;
   localparam int TURNAROUND_LIMIT = 32;
   localparam int QUEUE_STALL_LIMIT = 128;
+  localparam int OTHER_WAIT_LIMIT = 1;
   localparam int DONE_LATENCY_LIMIT = 64;
   localparam int PROGRESS_LIMIT = 40000;
   localparam int PRINT_LIMIT = 20;
@@ -194,6 +195,7 @@
   bit opt_double_start = 1'b0;
   bit opt_busy_starts = 1'b0;
   bit opt_zero_start = 1'b0;
+  bit opt_rotation = 1'b0;
   bit start_pending = 1'b0;
 
   // clk-side agent state
@@ -228,6 +230,17 @@
   int          samples_taken = 0;
   int          foreign_taken = 0;
   int          queue_stall = 0;
+  int unsigned stall_first_cycle = 0;
+  int          stall_first_samples = 0;
+  int          rotation_turn = 0;
+
+  // samples of another tag than the open burst's
+  int          other_taken = 0;
+  int          other_waited = 0;
+  int          other_wait = 0;
+  int          other_wait_tag = 0;
+  int unsigned other_wait_cycle = 0;
+  int          other_wait_max = 0;
 
   bit          llr_prev_valid = 1'b0;
   bit          llr_prev_ready = 1'b0;
@@ -329,6 +342,7 @@
   endfunction
 
   function automatic void abandon();
+    close_other_wait();
     if (burst != BURST_IDLE) begin
       bursts_abandoned++;
     end
@@ -611,15 +625,48 @@
     llr_prev_last = llr_last;
   endfunction
 
+  // a sample of another tag than the open burst's may wait one cycle at a low smp_ready
+  function automatic void close_other_wait();
+    if (other_wait > 0) other_waited++;
+    if (other_wait > other_wait_max) other_wait_max = other_wait;
+    if (other_wait > OTHER_WAIT_LIMIT) begin
+      fail($sformatf("%s: a sample of tag %0d waited %0d cycles at a low smp_ready from cycle %0d (edge %0d after bst_start), at most %0d allowed",
+                     burst_name, other_wait_tag, other_wait, other_wait_cycle, other_wait_cycle - start_cycle, OTHER_WAIT_LIMIT));
+    end
+    other_wait = 0;
+  endfunction
+
+  // the burst's tag and the next two in turn from the edge of bst_start on, the
+  // burst's own at edge 1. A sample of the burst's tag taken at the start's edge
+  // or the next is not counted, so that turn takes the fourth tag
+  function automatic void rotation_offer();
+    if (burst == BURST_IDLE) return;
+    if (cycle == start_cycle) rotation_turn = 2;
+    smp_valid = 1'b1;
+    sample_foreign = 1'b1;
+    smp_tag = 2'(burst_tag + rotation_turn);
+    smp_i = 10'($urandom_range(16)) - 10'd8;
+    smp_q = 10'($urandom_range(16)) - 10'd8;
+    if (rotation_turn == 0 && cycle - start_cycle < 4) begin
+      smp_tag = 2'(burst_tag + 3);
+    end else if (rotation_turn == 0 && sample_next < burst_sample_total) begin
+      {smp_tag, smp_q, smp_i} = burst_samples[sample_next];
+      sample_foreign = 1'b0;
+    end
+  endfunction
+
   // channelizer stand-in
   function automatic void sample_step();
-    if (sample_holding && burst != BURST_OPEN) begin
+    if (sample_holding && (burst == BURST_IDLE || (burst == BURST_STARTED && !opt_rotation))) begin
+      close_other_wait();
       sample_holding = 1'b0;
     end
     if (!sample_holding) begin
       smp_valid = 1'b0;
       {smp_tag, smp_q, smp_i} = 22'($urandom);
-      if (burst == BURST_OPEN && (opt_sample_gap == 0 || $urandom_range(99) >= opt_sample_gap)) begin
+      if (opt_rotation) begin
+        rotation_offer();
+      end else if (burst == BURST_OPEN && (opt_sample_gap == 0 || $urandom_range(99) >= opt_sample_gap)) begin
         if (opt_foreign > 0 && $urandom_range(99) < opt_foreign) begin
           smp_tag = 2'(burst_tag + 1 + $urandom_range(2));
           sample_foreign = 1'b1;
@@ -641,7 +688,19 @@
       sample_holding = smp_valid;
     end
 
+    // trailing samples of the burst's tag and samples with no burst open are left out
+    if (smp_valid && burst != BURST_IDLE && smp_tag != 2'(burst_tag) && smp_ready !== 1'b1) begin
+      if (other_wait == 0) begin
+        other_wait_cycle = cycle;
+        other_wait_tag = smp_tag;
+      end
+      other_wait++;
+    end
+
     if (smp_valid && smp_ready === 1'b1) begin
+      if (burst != BURST_IDLE && smp_tag != 2'(burst_tag)) other_taken++;
+      close_other_wait();
+      rotation_turn = (rotation_turn + 1) % 3;
       if (sample_foreign) begin
         foreign_taken++;
       end else begin
@@ -653,6 +712,10 @@
       sample_holding = 1'b0;
     end
     if (burst == BURST_OPEN && smp_ready !== 1'b1) begin
+      if (queue_stall == 0) begin
+        stall_first_cycle = cycle;
+        stall_first_samples = samples_taken;
+      end
       queue_stall++;
     end
   endfunction
@@ -1182,6 +1245,9 @@
     check(value == 16'd2, $sformatf("DONE_COUNT reads %0d", value));
     cfg_read(ADDR_LOST_COUNT, value);
     check(value == 16'd2, $sformatf("LOST_COUNT reads %0d", value));
+
+    // samples of other tags during the estimation
+    run_other_tags();
   endtask
 
   // FREQ from the last sample to the first LLR beat, which must show the trainings
@@ -1239,6 +1305,48 @@
     end
   endtask
 
+  task automatic run_other_tags();
+    string drawn [6] = '{"passes_1", "phase_sweep_1", "phase_sweep_3", "carrier_low", "acquisition_margin",
+                         "window_edge"};
+
+    // tags 0, 1 and 2 in turn at every edge
+    @(posedge clk);
+    opt_sample_gap = 0;
+    opt_foreign = 0;
+    opt_trailing = 1'b0;
+    opt_idle_samples = 1'b0;
+    opt_double_start = 1'b0;
+    opt_busy_starts = 1'b0;
+    opt_rotation = 1'b1;
+    other_taken = 0;
+    other_waited = 0;
+    other_wait_max = 0;
+    load_case("other_tags");
+    run_burst();
+    check_taps();
+    $display("note  other_tags: smp_ready first low at edge %0d after bst_start, after %0d samples of the burst, %0d cycles low in all",
+             stall_first_cycle - start_cycle, stall_first_samples, closed_stall);
+    check(other_taken > 0 && other_wait_max <= OTHER_WAIT_LIMIT,
+          $sformatf("other_tags: %0d samples of other tags taken, %0d after a wait at a low smp_ready, the longest %0d cycles",
+                    other_taken, other_waited, other_wait_max));
+
+    // other tags at random in 70% of the offers
+    @(posedge clk);
+    opt_rotation = 1'b0;
+    opt_foreign = 70;
+    other_taken = 0;
+    other_waited = 0;
+    other_wait_max = 0;
+    foreach (drawn[n]) begin
+      load_case(drawn[n]);
+      run_burst();
+      check_taps();
+    end
+    check(other_taken > 0 && other_wait_max <= OTHER_WAIT_LIMIT,
+          $sformatf("%0d bursts with other tags in 70%% of the offers: %0d samples of other tags taken, %0d after a wait at a low smp_ready, the longest %0d cycles",
+                    $size(drawn), other_taken, other_waited, other_wait_max));
+  endtask
+
   // rst_n in mid-traffic, with the next start posted during the reset
   task automatic interrupt(input string where);
     int opened = bursts_opened;
@@ -1760,6 +1868,7 @@
       "reset_cfg": run_reset_cfg();
       "reset_both": run_reset_both();
       "registers": run_registers();
+      "other_tags": run_other_tags();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     clk_cycles(4);
