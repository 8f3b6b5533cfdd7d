--- a/tests/unit/ring_tb.sv
+++ b/tests/unit/ring_tb.sv
@@ -24,6 +24,7 @@
   logic [39:0] config_slots;
   logic        config_ready;
   logic [7:0]  status = 8'd0;
+  logic [1:0]  clear_pulse;
 
   initial begin
     void'($value$plusargs("eq_period=%f", eq_period));
