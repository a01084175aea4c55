deliberate test bug: the report set is taken from the running dwell's set when the sort ends,
skipping the pending read-out set.

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -166,7 +166,7 @@
      .pk_cell(pk_cell),
      .pk_word(pk_word),
      .report_free(report_free),
-+    .read_set(read_set),
++    .read_set(cfg_set),
      .rpt_valid(rpt_valid),
      .rpt_ready(rpt_ready),
      .rpt_data(rpt_data),
