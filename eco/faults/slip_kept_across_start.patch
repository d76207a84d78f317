deliberate test bug: START does not clear SLIP

--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -177,7 +177,6 @@
   always_ff @(posedge clk) begin
     if (!estimating) begin
       have_reference <= 1'b0;
-      slip <= 1'b0;
     end else if (rx_take) begin
       have_reference <= 1'b1;
       slip <= slip | (have_reference & (alignment != reference));
