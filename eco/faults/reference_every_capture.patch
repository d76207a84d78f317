deliberate test bug: each capture takes a reference of its own

--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -178,6 +178,8 @@
     if (!estimating) begin
       have_reference <= 1'b0;
       slip <= 1'b0;
+    end else if (arm) begin
+      have_reference <= 1'b0;
     end else if (rx_take) begin
       have_reference <= 1'b1;
       slip <= slip | (have_reference & (alignment != reference));
