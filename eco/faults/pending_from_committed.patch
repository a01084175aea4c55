deliberate test bug: the pending read-out set is loaded from the committed set at the dwell's
end, not from the set that the dwell's start fetch brought.

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -13,7 +13,7 @@
      end
    end
  
-+  assign cfg_set = dwell_set;
++  assign cfg_set = snap_sets;
 +
    // STATUS, ENGINE SIDE
    acq_sync u_status_req_sync (
