deliberate test bug: a STATUS clear wins over a drop in its cycle
The sticky drop bit of the ECO revision is cleared by a write of 1 to
STATUS even when a drop falls in the same cycle, against the rule of the
ECO revision that the drop wins. eco-drop-clear-bad applies it to a copy
of the ECO RTL, and the walker bench's drop_clear test must fail on it.
--- a/rtl/walker/error_log.sv
+++ b/rtl/walker/error_log.sv
@@ -79,7 +79,7 @@
     if (!reset_n) begin
       unprotected_drop <= 1'b0;
     end else begin
-      unprotected_drop <= node_dropped | (unprotected_drop & !clear_status);
+      unprotected_drop <= (node_dropped | unprotected_drop) & !clear_status;
     end
   end
 
