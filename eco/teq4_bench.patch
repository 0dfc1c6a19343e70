--- a/tb/dabih_teq_tb.sv
+++ b/tb/dabih_teq_tb.sv
@@ -35,7 +35,7 @@
   localparam int UNMAPPED_RUN = 14;
   localparam int ACQUIRE_POKE = 2000;
   localparam logic [15:0] RESET_VALUE [REGISTERS] = '{
-    16'h7E01, 16'h0000, 16'h0000, 16'h0000, 16'h0003, 16'h0003, 16'h0007,
+    16'h7E41, 16'h0000, 16'h0000, 16'h0000, 16'h0003, 16'h0003, 16'h0007,
     16'h0007, 16'h0030, 16'h1000, 16'h0040, 16'h0030, 16'h0280, 16'h0002,
     16'h0008, 16'h0009, 16'h0000, 16'h0032
   };
