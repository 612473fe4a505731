--- a/rtl/fac_axil_regs.v
+++ b/rtl/fac_axil_regs.v
@@ -333,10 +333,13 @@
     end
 
     // READ-BACK
-    // A new selection drops readback_done even if the previous word
-    // arrives in the same cycle.
+    // A new selection cancels every older read-back. readback_done falls on
+    // the write, and from that edge only the named memory's word is taken:
+    // an answer on the write's edge, or on the next one, while rb_request
+    // is still on its way to the memories, belongs to an older selection.
     reg         readback_done;
     reg  [63:0] readback_word;
+    wire        rb_answer = rb_done && !rb_request && !write_readback;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -355,9 +358,9 @@
             end
             if (write_readback)
                 readback_done <= 1'b0;
-            else if (rb_done)
+            else if (rb_answer)
                 readback_done <= 1'b1;
-            if (rb_done)
+            if (rb_answer)
                 readback_word <= rb_data;
         end
     end
--- a/rtl/fac_canceller.v
+++ b/rtl/fac_canceller.v
@@ -302,7 +302,9 @@
 
     // READ-BACK
 
-    // Only the lane of the latest request may answer
+    // Only the lane of the latest request may answer, and not with a word
+    // that it captured before that request reached it: while rb_request or
+    // a lane request is in flight, no answer is passed on.
     reg  [NUM_LANES-1:0] readback_target;
     reg  [63:0]          readback_selected;
     wire                 readback_answer = |(lane_readback_done & readback_target);
@@ -330,11 +332,12 @@
             if (rb_request) begin
                 readback_word <= rb_word;
                 readback_target <= readback_lane;
-            end else if (readback_answer) begin
+            end else if (readback_answer && !(|readback_request)) begin
+                // a dropped answer leaves the target for the word still to come
                 readback_target <= {NUM_LANES{1'b0}};
             end
 
-            rb_done <= readback_answer;
+            rb_done <= readback_answer && !rb_request && !(|readback_request);
             if (readback_answer)
                 rb_data <= readback_selected;
         end
--- a/rtl/fac_equalizer.v
+++ b/rtl/fac_equalizer.v
@@ -497,9 +497,10 @@
             ring_user_2 <= ring_user_1;
             ring_last_2 <= ring_last_1;
 
-            readback_1 <= readback_lower | readback_upper;
+            // a new request of any memory drops the read-back in flight
+            readback_1 <= (readback_lower | readback_upper) & ~rb_request;
             readback_side_1 <= readback_side;
-            readback_2 <= readback_1;
+            readback_2 <= readback_1 & ~rb_request;
             readback_side_2 <= readback_side_1;
         end
     end
@@ -556,7 +557,8 @@
             readback_pending <= 1'b1;
             readback_side <= rb_memory[0];
             readback_address <= rb_word;
-        end else if (readback_lower | readback_upper) begin
+        end else if (rb_request | readback_lower | readback_upper) begin
+            // a request of another memory cancels this one
             readback_pending <= 1'b0;
         end
     end
--- a/rtl/fac_lane.v
+++ b/rtl/fac_lane.v
@@ -207,8 +207,9 @@
             end else if (readback_issue) begin
                 readback_pending <= 1'b0;
             end
-            readback_access <= readback_issue;
-            readback_capture <= readback_access;
+            // a new request drops the older read still in flight
+            readback_access <= readback_issue && !readback_request;
+            readback_capture <= readback_access && !readback_request;
             readback_done <= readback_capture && !readback_pending && !readback_request;
         end
     end
