--- a/tb/dabih_teq_tb.sv
+++ b/tb/dabih_teq_tb.sv
@@ -903,7 +903,7 @@
 
   task automatic load_case(input string name);
     string path;
-    path = {"tests/cases/", name, "/"};
+    path = {"build/dabih_teq_fix/src/tests/cases/", name, "/"};
     case_name = name;
     for (int n = 0; n < PARAM_LINES; n++) case_params[n] = '0;
     $readmemh({path, "params.hex"}, case_params);
@@ -1062,6 +1062,14 @@
     load_case("passes_4");
     run_burst();
     check(closed_stall <= QUEUE_STALL_LIMIT, $sformatf("passes_4: smp_ready low for %0d cycles", closed_stall));
+    // the lock check's distance under LLR back-pressure: one pass just below the
+    // limit, which must not hand on, and one that must
+    load_case("lock_limit_below");
+    run_burst();
+    check_taps();
+    load_case("lock_handed_on");
+    run_burst();
+    check_taps();
   endtask
 
   task automatic run_passes();
@@ -1197,8 +1205,9 @@
   endtask
 
   task automatic run_carrier();
-    string names [6] = '{"carrier_low", "carrier_settings", "carrier_off", "carrier_limit", "carrier_round",
-                         "acquisition_margin"};
+    string names [11] = '{"carrier_low", "carrier_settings", "carrier_off", "carrier_limit", "carrier_round",
+                          "acquisition_margin", "lock_handed_on", "lock_kept", "lock_false_acquisition",
+                          "lock_limit_below", "lock_limit_above"};
     int target;
     load_case("carrier_high");
     program_case();
@@ -1217,11 +1226,17 @@
   endtask
 
   task automatic run_ext_cases();
+    string drawn [3] = '{"slip_1058", "slip_3141", "lock_limit_margin"};
     @(posedge clk);
     opt_ext_early = 1'b1;
     load_case("ext_short_long");
     run_burst();
     check_taps();
+    foreach (drawn[n]) begin
+      load_case(drawn[n]);
+      run_burst();
+      check_taps();
+    end
   endtask
 
   // rst_n in mid-traffic, with the next start posted during the reset
