diff --git a/rtl/mcdp_regs.sv b/rtl/mcdp_regs.sv
index a2e82e2..82b3834 100644
--- a/rtl/mcdp_regs.sv
+++ b/rtl/mcdp_regs.sv
@@ -508,16 +508,21 @@ module mcdp_regs (
 
   // apply request
   // A second APPLY in the cycle that the bridge reports the load keeps the
-  // request pending, so it is carried out again.
+  // request pending, so it is carried out again. A request taken on the
+  // load edge itself is not in that load either, and apply_done arrives one
+  // edge later. apply_request_last keeps such a request pending through it.
   logic apply_request;
+  logic apply_request_last;
 
   assign apply_request = local_write & sel_ctrl & w_strb[0] & w_data[1];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       apply_pending <= 1'b0;
+      apply_request_last <= 1'b0;
     end else begin
-      apply_pending <= (apply_pending & !apply_done) | apply_request;
+      apply_pending <= (apply_pending & !(apply_done & !apply_request_last)) | apply_request;
+      apply_request_last <= apply_request;
     end
   end
 
@@ -536,4 +541,18 @@ module mcdp_regs (
     end
   end
 
+  // checks from the first reset on, as in the bridge
+  // A request taken on the edge before apply_done is still pending after it.
+  logic checking = 1'b0;
+  logic done_after_request;
+
+  always_ff @(posedge clk) begin
+    done_after_request <= apply_done & apply_request_last;
+    if (!rst_n) begin
+      checking <= 1'b1;
+    end else if (checking) begin
+      assert (!done_after_request || apply_pending);
+    end
+  end
+
 endmodule
