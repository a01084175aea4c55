deliberate test bug: the pending read-out set is copied when a dwell starts instead of when it
ends, so the next dwell's start replaces it before the read-out has sorted.

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -111,7 +111,7 @@
 +  always_ff @(posedge clk or negedge rst_n) begin
 +    if (!rst_n) begin
 +      read_set <= 4'd0;
-+    end else if (dwell_done) begin
++    end else if (dwell_start) begin
 +      read_set <= cfg_set;
 +    end
 +  end
