diff -ruN a/rtl/acq_cfg_cdc.sv b/rtl/acq_cfg_cdc.sv
--- a/rtl/acq_cfg_cdc.sv	2026-12-25 23:38:48.020808376 +0000
+++ b/rtl/acq_cfg_cdc.sv	2026-12-25 23:38:48.024680970 +0000
@@ -22,6 +22,7 @@
   output logic [5:0]    cfg_prn,
   output logic [10:0]   cfg_phase,
   output logic [127:0]  cfg_freq,
+  output logic [3:0]    cfg_set,
   input  logic          st_running,
   input  logic          st_report_full,
   input  logic          st_aligned,
@@ -226,6 +227,8 @@
     end
   end
 
+  assign cfg_set = dwell_set;
+
   // STATUS, ENGINE SIDE
   acq_sync u_status_req_sync (
     .clk(clk),
diff -ruN a/rtl/acq_peak.sv b/rtl/acq_peak.sv
--- a/rtl/acq_peak.sv	2026-12-25 23:38:48.021225438 +0000
+++ b/rtl/acq_peak.sv	2026-12-25 23:38:48.023706472 +0000
@@ -11,6 +11,7 @@
   output logic             pk_word,
   output logic             report_free,
   output logic             sorter_busy, // a read-out word or the sorted entries still in flight
+  input  logic [3:0]       read_set,   // set of the read-out in the sorter
 
   // REPORT PORT
   output logic             rpt_valid,
@@ -133,6 +134,7 @@
   logic [2:0]       rank;
   logic             report_sent;
   logic [15:0]      dwells;
+  logic [3:0]       report_set;
 
   always_ff @(posedge clk) begin
     if (sorted) begin
@@ -141,6 +143,16 @@
     end
   end
 
+  // The set of the dwell moves into the report buffer with its entries, and
+  // the entry words carry it until the report's last word has left.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      report_set <= 4'd0;
+    end else if (sorted) begin
+      report_set <= read_set;
+    end
+  end
+
   assign rank = word_index[3:1];
 
   // DWELLS counts one cycle after the last word, which keeps rpt_ready off its carry chain.
@@ -172,7 +184,7 @@
           report_sent <= 1'b1;
         end else begin
           word_index <= word_index + 5'd1;
-          rpt_data <= word_index[0] ? report_metric[rank] : {13'd0, rank, 5'd0, report_cell[rank]};
+          rpt_data <= word_index[0] ? report_metric[rank] : {report_set, 9'd0, rank, 5'd0, report_cell[rank]};
         end
       end
     end
diff -ruN a/rtl/acq_ring.sv b/rtl/acq_ring.sv
--- a/rtl/acq_ring.sv	2026-12-25 23:38:48.021396729 +0000
+++ b/rtl/acq_ring.sv	2026-12-25 23:38:48.024118505 +0000
@@ -15,6 +15,7 @@
   output logic [5:0]    cfg_prn,
   output logic [10:0]   cfg_phase,
   output logic [127:0]  cfg_freq,
+  output logic [3:0]    cfg_set,
   input  logic          st_running,
   input  logic          st_report_full,
   input  logic          st_aligned,
@@ -97,6 +98,7 @@
     .cfg_prn(cfg_prn),
     .cfg_phase(cfg_phase),
     .cfg_freq(cfg_freq),
+    .cfg_set(cfg_set),
     .st_running(st_running),
     .st_report_full(st_report_full),
     .st_aligned(st_aligned),
diff -ruN a/rtl/acq_seq.sv b/rtl/acq_seq.sv
--- a/rtl/acq_seq.sv	2026-12-25 23:38:48.021461561 +0000
+++ b/rtl/acq_seq.sv	2026-12-25 23:38:48.024284477 +0000
@@ -11,6 +11,7 @@
   input  logic        cfg_fresh,
   input  logic        cfg_run,
   input  logic [10:0] cfg_dwell,
+  input  logic [3:0]  cfg_set,     // set of the running dwell
   output logic        dwell_start,
 
   // SAMPLE BUFFER AND CODE
@@ -40,6 +41,7 @@
   input  logic [3:0]  pk_busy,
   input  logic        pk_word,
   input  logic        report_free,
+  output logic [3:0]  read_set,    // set of the pending read-out
   input  logic        sorter_busy,
 
   output logic        st_running
@@ -295,6 +297,17 @@
     end
   end
 
+  // PENDING READ-OUT SET
+  // The set of a dwell is copied when its last block ends, before the next
+  // dwell's start fetch can replace it, and held until the next dwell ends.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_set <= 4'd0;
+    end else if (dwell_done) begin
+      read_set <= cfg_set;
+    end
+  end
+
   // OUTPUTS
   // Every output is a register loaded from the next state, so all of them change together.
   // RUNNING also covers the sorter until the report buffer holds the report, so that the
diff -ruN a/rtl/acq_top.sv b/rtl/acq_top.sv
--- a/rtl/acq_top.sv	2026-12-25 23:38:48.021763137 +0000
+++ b/rtl/acq_top.sv	2026-12-25 23:38:48.024354027 +0000
@@ -79,6 +79,7 @@
   logic [5:0]   cfg_prn;
   logic [10:0]  cfg_phase;
   logic [127:0] cfg_freq;
+  logic [3:0]   cfg_set;
   logic         st_running;
   logic         st_report_full;
   logic         st_aligned;
@@ -101,6 +102,7 @@
     .cfg_prn(cfg_prn),
     .cfg_phase(cfg_phase),
     .cfg_freq(cfg_freq),
+    .cfg_set(cfg_set),
     .st_running(st_running),
     .st_report_full(st_report_full),
     .st_aligned(st_aligned),
@@ -185,6 +187,7 @@
   logic [3:0] pk_busy;
   logic       pk_word;
   logic       report_free;
+  logic [3:0] read_set;
   logic       sorter_busy;
 
   acq_seq u_seq (
@@ -195,6 +198,7 @@
     .cfg_fresh(cfg_fresh),
     .cfg_run(cfg_run),
     .cfg_dwell(cfg_dwell),
+    .cfg_set(cfg_set),
     .dwell_start(dwell_start),
     .block_ready(block_ready),
     .rd_en(rd_en),
@@ -218,6 +222,7 @@
     .pk_busy(pk_busy),
     .pk_word(pk_word),
     .report_free(report_free),
+    .read_set(read_set),
     .sorter_busy(sorter_busy),
     .st_running(st_running)
   );
@@ -448,6 +453,7 @@
     .pk_word(pk_word),
     .report_free(report_free),
     .sorter_busy(sorter_busy),
+    .read_set(read_set),
     .rpt_valid(rpt_valid),
     .rpt_ready(rpt_ready),
     .rpt_data(rpt_data),
