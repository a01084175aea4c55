deliberate test bug: the pending read-out set is copied when the next dwell asks for its start
fetch, so a dwell that no other follows reports the set of the one before.

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -111,7 +111,7 @@
 +  always_ff @(posedge clk or negedge rst_n) begin
 +    if (!rst_n) begin
 +      read_set <= 4'd0;
-+    end else if (dwell_done) begin
++    end else if (cfg_fetch) begin
 +      read_set <= cfg_set;
 +    end
 +  end
