--- a/rtl/glu_ctrl_cdc.sv
+++ b/rtl/glu_ctrl_cdc.sv
@@ -29,7 +29,10 @@
   logic [COUNT_BITS-1:0] settle_count;
   logic                  reload;
   logic                  round_done;
+  logic                  answer;
   logic                  capture;
+  logic [1:0]            wake;
+  logic                  armed;
 
   // Synchronize the acknowledge
   glu_sync #(.WIDTH(1)) u_ack_sync (
@@ -82,7 +85,9 @@
     end
   end
 
-  assign synced = sent_valid && (ctrl_sent == ctrl);
+  // A round in flight may land its holding register at any time, so SYNCED also needs it to
+  // carry CTRL.
+  assign synced = sent_valid && (ctrl_sent == ctrl) && (!ctrl_req || (ctrl_hold == ctrl));
 
   // Synchronize the request
   glu_sync #(.WIDTH(1)) u_req_sync (
@@ -92,20 +97,43 @@
     .q     (req_sync)
   );
 
-  assign capture = req_sync && !ctrl_ack;
+  // Arm the capture once the request is seen low after a core reset. A request that is pending
+  // when the reset ends may hold a value loaded before later CTRL writes, because the reset kept
+  // the round from completing. It is acknowledged without capture, so that the fabric side
+  // completes the round and reloads. The synchronizer shows the request from the second cycle.
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      wake  <= '0;
+      armed <= 1'b0;
+    end else begin
+      wake <= {wake[0], 1'b1};
+      if (wake[1] && !req_sync) begin
+        armed <= 1'b1;
+      end
+    end
+  end
+
+  assign answer  = req_sync && !ctrl_ack;
+  assign capture = answer && armed;
+
+  // Acknowledge, and capture when armed
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      ctrl_ack <= 1'b0;
+    end else if (answer) begin
+      ctrl_ack <= 1'b1;
+    end else if (!req_sync) begin
+      ctrl_ack <= 1'b0;
+    end
+  end
 
-  // Capture and acknowledge
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
-      ctrl_ack    <= 1'b0;
       ctrl_copy   <= '0;
       ctrl_landed <= 1'b0;
     end else if (capture) begin
-      ctrl_ack    <= 1'b1;
       ctrl_copy   <= ctrl_hold;
       ctrl_landed <= 1'b1;
-    end else if (!req_sync) begin
-      ctrl_ack    <= 1'b0;
     end
   end
 
--- a/rtl/glu_status_cdc.sv
+++ b/rtl/glu_status_cdc.sv
@@ -24,7 +24,10 @@
   logic [WIDTH-1:0]      status_hold;
   logic [COUNT_BITS-1:0] settle_count;
   logic                  reload;
+  logic                  answer;
   logic                  capture;
+  logic [1:0]            wake;
+  logic                  armed;
 
   // Synchronize the acknowledge
   glu_sync #(.WIDTH(1)) u_ack_sync (
@@ -73,18 +76,41 @@
     .q     (req_sync)
   );
 
-  assign capture = req_sync && !status_ack;
+  // Arm the capture once the request is seen low after a fabric reset. A request that is
+  // pending when the reset ends may hold counts loaded long before, because the reset kept the
+  // round from completing. It is acknowledged without capture, so that the core side completes
+  // the round and reloads. The synchronizer shows the request from the second cycle.
+  always_ff @(posedge hclk) begin
+    if (!ahb_reset_n) begin
+      wake  <= '0;
+      armed <= 1'b0;
+    end else begin
+      wake <= {wake[0], 1'b1};
+      if (wake[1] && !req_sync) begin
+        armed <= 1'b1;
+      end
+    end
+  end
+
+  assign answer  = req_sync && !status_ack;
+  assign capture = answer && armed;
+
+  // Acknowledge, and capture when armed
+  always_ff @(posedge hclk) begin
+    if (!ahb_reset_n) begin
+      status_ack <= 1'b0;
+    end else if (answer) begin
+      status_ack <= 1'b1;
+    end else if (!req_sync) begin
+      status_ack <= 1'b0;
+    end
+  end
 
-  // Capture and acknowledge
   always_ff @(posedge hclk) begin
     if (!ahb_reset_n) begin
-      status_ack  <= 1'b0;
       status_copy <= '0;
     end else if (capture) begin
-      status_ack  <= 1'b1;
       status_copy <= status_hold;
-    end else if (!req_sync) begin
-      status_ack  <= 1'b0;
     end
   end
 
