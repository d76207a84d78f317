deliberate test bug: SLIP is kept beside an error flag

--- a/rtl/control.sv
+++ b/rtl/control.sv
@@ -135,6 +135,7 @@
     finish_data = 64'd0;
     if (state == CLEAR) begin
       finish_data[59:57] = error_flags;
+      finish_data[60]    = capture_slip;
     end else if (no_signal) begin
       finish_data[56] = 1'b1;
     end else begin
