--- a/rtl/teq_regs.sv
+++ b/rtl/teq_regs.sv
@@ -34,7 +34,8 @@
   output logic [ACQ_STEP_W-1:0] acq_step
 );
 
-  localparam logic [15:0] ID_VALUE = 16'h7E01;
+  // block 0x7E, lane code 4, register map issue 1
+  localparam logic [15:0] ID_VALUE = 16'h7E41;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_STATUS = 8'h01;
