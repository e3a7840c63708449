--- a/rtl/port_tile.sv
+++ b/rtl/port_tile.sv
@@ -86,6 +86,22 @@
     link_up_q <= tx_ready;
   end
 
+  // Hold the output side's level low for at least 3 cycles from a fall of
+  // tx_ready, so that a short dip discards and restores credits as a
+  // 3-cycle one does. The input side keeps the plain level.
+  logic fall_one_q;
+  logic fall_two_q;
+  logic out_ready;
+  logic out_up_q;
+
+  always_ff @(posedge clk) begin
+    fall_one_q <= link_up_q & ~tx_ready;
+    fall_two_q <= fall_one_q;
+    out_up_q <= out_ready;
+  end
+
+  assign out_ready = tx_ready & ~fall_one_q & ~fall_two_q;
+
   // units
   logic                 route_start;
   logic [1:0]           route_start_vc;
@@ -178,8 +194,8 @@
     .clk          (clk),
     .reset        (reset_q),
     .scan_en      (scan_en),
-    .link_ready   (tx_ready),
-    .link_up      (link_up_q),
+    .link_ready   (out_ready),
+    .link_up      (out_up_q),
     .spine_in     (spine_in),
     .xb_valid     (xb_valid),
     .xb_sel       (xb_sel),
--- a/rtl/input_unit.sv
+++ b/rtl/input_unit.sv
@@ -150,6 +150,7 @@
   logic [1:0]       release_vc_q;
   logic             flush_q;
   logic             rx_ready_q;
+  logic             rx_ready_next;
 
   logic             flush;
 
@@ -201,7 +202,9 @@
       in_tail_q <= 1'b0;
       in_vc_q <= 2'd0;
     end else begin
-      in_valid_q <= rx_take;
+      // Drop a flit taken just as the ready level falls, since the partner
+      // restores its credit once it sees the level low.
+      in_valid_q <= rx_take & rx_ready_next;
       rx_ignored_q <= rx_valid & rx_ready_q & ~link_ready;
       in_head_q <= rx_head;
       in_tail_q <= rx_tail;
@@ -759,11 +762,25 @@
     end
   end
 
+  // Once the level falls, keep it low for at least 3 cycles, so that a
+  // partner one cycle away sees the fall before the level rises again.
+  logic ready_low_one_q;
+  logic ready_low_two_q;
+  logic ready_may_rise;
+
+  always_ff @(posedge clk) begin
+    ready_low_one_q <= ~rx_ready_q;
+    ready_low_two_q <= ready_low_one_q;
+  end
+
+  assign ready_may_rise = rx_ready_q | (ready_low_one_q & ready_low_two_q);
+  assign rx_ready_next = ~(flush & dirty) & ~flush_q & ready_may_rise;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       rx_ready_q <= 1'b0;
     end else begin
-      rx_ready_q <= ~(flush & dirty) & ~flush_q;
+      rx_ready_q <= rx_ready_next;
     end
   end
 
