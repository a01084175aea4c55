deliberate test bug: a dwell's set is taken from SETS as the commit is written, not from the
snapshot that its start fetch brought, so a commit that waits for that
fetch gives the dwell the new set with the old settings.

--- a/rtl/acq_cfg_cdc.sv
+++ b/rtl/acq_cfg_cdc.sv
@@ -221,7 +221,7 @@
     end else begin
       dwell_fetch <= cfg_fetch | (dwell_fetch & ~settings_load);
       if (settings_load && dwell_fetch) begin
-        dwell_set <= snap_sets;
+        dwell_set <= sets;
       end
     end
   end
