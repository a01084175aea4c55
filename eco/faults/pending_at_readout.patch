deliberate test bug: the pending read-out set is copied when the read-out starts, which a held
report delays past the next dwell's start.

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -111,7 +111,7 @@
 +  always_ff @(posedge clk or negedge rst_n) begin
 +    if (!rst_n) begin
 +      read_set <= 4'd0;
-+    end else if (dwell_done) begin
++    end else if (read_state == R_START && read_part == 2'd0) begin
 +      read_set <= cfg_set;
 +    end
 +  end
