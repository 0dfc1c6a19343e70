--- a/rtl/dabih_teq.sv
+++ b/rtl/dabih_teq.sv
@@ -297,6 +297,7 @@
     .smp_i(smp_i),
     .smp_q(smp_q),
     .smp_tag(smp_tag),
+    .burst_tag(burst_tag),
     .out_valid(in_valid),
     .out_ready(in_ready),
     .out_i(in_i),
--- a/rtl/teq_sample_in.sv
+++ b/rtl/teq_sample_in.sv
@@ -9,6 +9,7 @@
   input  logic [SMP_W-1:0] smp_i,
   input  logic [SMP_W-1:0] smp_q,
   input  logic [1:0]       smp_tag,
+  input  logic [1:0]       burst_tag,
 
   output logic             out_valid,
   input  logic             out_ready,
@@ -28,10 +29,16 @@
   logic [ENTRY_W-1:0] head;
   logic               take;
   logic               port_valid_next;
+  logic               tag_match;
+  logic               other_held;
 
-  // port flops, loaded every cycle
-  assign port_valid_next = smp_valid && smp_ready;
+  // samples of other tags are dropped at the port, so that a sample of the
+  // burst's tag held in the skid entries during the estimation keeps none back
+  assign tag_match = smp_tag == burst_tag;
+  assign port_valid_next = smp_valid && smp_ready && tag_match;
+  assign other_held = smp_valid && !smp_ready && !tag_match;
 
+  // port flops, loaded every cycle
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       port_valid <= 1'b0;
@@ -80,12 +87,13 @@
     end
   end
 
-  // ready only where a sample taken now still finds a free entry with the consumer stopped
+  // ready where a sample taken now still finds a free entry with the consumer
+  // stopped, and for one cycle where a sample of another tag waits at the port
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       smp_ready <= 1'b0;
     end else begin
-      smp_ready <= 3'(skid_count_next) + 3'(port_valid_next) <= 3'd1;
+      smp_ready <= 3'(skid_count_next) + 3'(port_valid_next) <= 3'd1 || other_held;
     end
   end
 
