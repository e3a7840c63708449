--- a/tests/faults/ready_falls_empty.patch
+++ b/tests/faults/ready_falls_empty.patch
@@ -2,12 +2,12 @@
 run: test=reset_minimum
 --- a/rtl/input_unit.sv
 +++ b/rtl/input_unit.sv
-@@ -762,7 +762,7 @@
-     if (reset) begin
-       rx_ready_q <= 1'b0;
-     end else begin
--      rx_ready_q <= ~(flush & dirty) & ~flush_q;
-+      rx_ready_q <= ~flush & ~flush_q;
-     end
+@@ -774,7 +774,7 @@
    end
  
+   assign ready_may_rise = rx_ready_q | (ready_low_one_q & ready_low_two_q);
+-  assign rx_ready_next = ~(flush & dirty) & ~flush_q & ready_may_rise;
++  assign rx_ready_next = ~flush & ~flush_q & ready_may_rise;
+ 
+   always_ff @(posedge clk) begin
+     if (reset) begin
