diff -u a/rtl/config_decoder.sv b/rtl/config_decoder.sv
--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -27,7 +27,11 @@
   input  logic [COUNT_W-1:0]            count_value,
 
   // response allocation on output 0
+  input  logic                          host_ready,
+  input  logic                          host_link_up,
   input  logic [VCS-1:0]                host_credit,
+  input  logic [$clog2(QUEUE+1)-1:0]    host_queue,
+  input  logic                          response_second,
   output logic [1:0]                    response_vc,
   output logic                          response_va_req,
   input  logic                          response_va_gnt,
@@ -40,6 +44,7 @@
 );
 
   localparam int FIELDS_W = INDEX_LSB + 6 - LABEL_LSB;
+  localparam int QUEUE_COUNT_W = $clog2(QUEUE + 1);
 
   typedef enum logic [2:0] {
     IDLE,
@@ -47,7 +52,8 @@
     TABLE_READ,
     COUNT_READ,
     VC_WAIT,
-    SWITCH_WAIT
+    SWITCH_WAIT,
+    LEAVE_WAIT
   } state_t;
 
   state_t                               state;
@@ -91,6 +97,13 @@
         end
         SWITCH_WAIT: begin
           if (response_sa_gnt) begin
+            state <= LEAVE_WAIT;
+          end
+        end
+        LEAVE_WAIT: begin
+          if (!host_ready_q) begin
+            state <= VC_WAIT;
+          end else if (leave_done) begin
             state <= IDLE;
           end
         end
@@ -149,10 +162,49 @@
     end
   end
 
+  // The response asks for the switch only while the host credit level of
+  // its VC is 1 in this cycle and the one before, as a tile's pick reads it
+  // a cycle early, so that it wins no earlier than any flit after a dip. It
+  // also waits while port 0's own ready level was low in the cycle before,
+  // since the host ignores every flit while a flush holds that level low.
+  logic                                 host_credit_q;
+
+  always_ff @(posedge clk) begin
+    host_credit_q <= host_credit[command_vc] & host_link_up;
+  end
+
   // request an output VC, then the switch with a host credit
   assign response_vc = command_vc;
   assign response_va_req = (state == VC_WAIT);
-  assign response_sa_req = (state == SWITCH_WAIT) & host_credit[command_vc];
+  assign response_sa_req = (state == SWITCH_WAIT) & host_credit[command_vc] & host_credit_q;
+
+  // After its grant the response waits in tile 0 behind the words of output
+  // 0's queue, plus the first word of its own cycle when it won as the
+  // second. It is lost if the host's level falls from the grant to the cycle
+  // after it is sent, which LEAVE_WAIT sees one cycle late through
+  // host_ready_q. The tail runs down the two or three cycles that follow
+  // the grant and the send, then the count runs down the words ahead.
+  logic                                 host_ready_q;
+  logic [QUEUE_COUNT_W-1:0]             leave_count;
+  logic [1:0]                           leave_tail;
+  logic                                 leave_done;
+
+  always_ff @(posedge clk) begin
+    host_ready_q <= host_ready;
+  end
+
+  always_ff @(posedge clk) begin
+    if (response_sa_gnt) begin
+      leave_count <= host_queue;
+      leave_tail <= {1'b1, response_second};
+    end else if (leave_tail != '0) begin
+      leave_tail <= leave_tail - 2'd1;
+    end else if (state == LEAVE_WAIT) begin
+      leave_count <= leave_count - QUEUE_COUNT_W'(1);
+    end
+  end
+
+  assign leave_done = (leave_count == '0) & (leave_tail == '0);
 
   // Switch tile 0's slot 0 to the response for the cycle after its grant.
   always_ff @(posedge clk) begin
diff -u a/rtl/router.sv b/rtl/router.sv
--- a/rtl/router.sv
+++ b/rtl/router.sv
@@ -89,6 +89,8 @@
   logic                                 response_va_gnt;
   logic                                 response_sa_req;
   logic                                 response_sa_gnt;
+  logic                                 response_second;
+  logic [$clog2(QUEUE+1)-1:0]           host_queue;
   logic [SPINE_W-1:0]                   response_word;
   logic                                 response_select;
 
@@ -693,6 +695,8 @@
     .response_req    (response_sa_req),
     .response_vc     (response_vc),
     .response_gnt    (response_sa_gnt),
+    .response_second (response_second),
+    .host_queue      (host_queue),
     .xb_valid        (xb_valid),
     .xb_sel          (xb_sel),
     .xb_vc           (xb_vc),
@@ -715,7 +719,11 @@
     .count_select    (count_select),
     .count_clear     (count_clear),
     .count_value     (count_value),
+    .host_ready      (tx_ready[0]),
+    .host_link_up    (rx_ready[0]),
     .host_credit     (credit_one[0]),
+    .host_queue      (host_queue),
+    .response_second (response_second),
     .response_vc     (response_vc),
     .response_va_req (response_va_req),
     .response_va_gnt (response_va_gnt),
diff -u a/rtl/switch_allocator.sv b/rtl/switch_allocator.sv
--- a/rtl/switch_allocator.sv
+++ b/rtl/switch_allocator.sv
@@ -17,6 +17,8 @@
   input  logic                          response_req,
   input  logic [1:0]                    response_vc,
   output logic                          response_gnt,
+  output logic                          response_second,
+  output logic [$clog2(QUEUE+1)-1:0]    host_queue,
 
   // two columns for each output tile
   output logic [PORTS-1:0][1:0]         xb_valid,
@@ -130,6 +132,7 @@
       end
     end
     response_gnt = grant[0][RESPONSE] | second[0][RESPONSE];
+    response_second = second[0][RESPONSE];
   end
 
   // select the column, VC and tail of both winners
@@ -185,6 +188,8 @@
     end
   end
 
+  assign host_queue = occupancy[0];
+
   // Move each pointer past the forward winner. No request lies between the
   // backward winner and the forward one across the pointer, so both winners
   // come last among this cycle's requests.
