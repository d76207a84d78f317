deliberate test bug: SLIP is set by any receive sample

--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -180,7 +180,7 @@
       slip <= 1'b0;
     end else if (rx_take) begin
       have_reference <= 1'b1;
-      slip <= slip | (have_reference & (alignment != reference));
+      slip <= 1'b1;
     end
   end
 
