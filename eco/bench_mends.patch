--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -666,6 +666,22 @@
     ring_tx.push_back({1'b1, data});
   endfunction
 
+  // While status_poll is set, STATUS is read in consecutive frames and the responses collect in
+  // ring_rx in the order answered.
+  bit status_poll = 1'b0;
+
+  always @(negedge ring_clk) begin : status_poller
+    if (status_poll && ring_tx.size() < 2)
+      push_frame(RING_READ, RING_NODE, REG_STATUS, 16'($urandom));
+  end
+
+  task automatic status_poll_stop();
+    status_poll = 1'b0;
+    while (ring_tx.size() != 0)
+      @(negedge ring_clk);
+    wait_ring(4);
+  endtask
+
   task automatic ring_access(input logic [1:0] kind, input logic [7:0] address, input logic [15:0] data,
                              output logic [15:0] result, output bit answered);
     int waited;
@@ -1309,6 +1325,114 @@
     expect_status(0, 0, 1, 0, 1, "rst_clk: after a reset in mid-report", host_sets);
   endtask
 
+  // STATUS UNTIL THE REPORT
+  // RUNNING holds until the dwell's report is in the report buffer, where REPORT_FULL takes over, so
+  // STATUS never reads idle before word 0 of the report. Status copies follow each other every 18
+  // to 20 clk cycles, and a short gap before the report shows only at some phases of them. A ring
+  // reset restarts the copies, the first 8 or 9 cycles after its release, so the four dwells release
+  // it 15, 20, 25 and 30 cycles before their reports are due. Their copies then fall at most 8
+  // cycles apart over a whole period, and one of them lands in any gap of 8 cycles.
+  localparam int RESET_LEADS [4] = '{15, 20, 25, 30};
+
+  // The report is due latency cycles after the release of the dwell's last block, as measured on an
+  // earlier dwell. rpt_ready stays low until copies taken after the report have been read, so that
+  // every copy taken before it is read before word 0 leaves. After the ring reset STATUS reads 0
+  // until the first copy arrives, and every copy has ALIGNED set.
+  task automatic status_until_report(input int lead, input longint latency, output logic [3:0] sets);
+    int          base;
+    int          received;
+    int          reads;
+    int          idle_reads;
+    logic [15:0] idle_status;
+    longint      last_release;
+    longint      target;
+    longint      released;
+    logic [15:0] status;
+    string       label;
+    label = $sformatf("rst_ring: ring reset %0d cycles before the report", lead);
+    received = reports.size();
+    base = release_cycle.size();
+    configure_case();
+    sets = host_sets;
+    set_run(1'b1);
+    expect_status(1, 0, 1, 0, received, label, sets);
+    set_run(1'b0);
+
+    // Reads from the dwell's first block up to the ring reset
+    ring_rx.delete();
+    status_poll = 1'b1;
+    wait_releases(base + case_dwell, longint'(case_dwell) * 11000);
+    if (release_cycle.size() < base + case_dwell)
+      return;
+    last_release = release_cycle[base + case_dwell - 1];
+    target = last_release + latency - lead;
+    rpt_hold = 1'b1;
+    wait_until_cycle(target - 50);
+    status_poll_stop();
+    idle_reads = 0;
+    foreach (ring_rx[i]) begin
+      if (ring_rx[i].data[0] !== 1'b1) begin
+        if (idle_reads == 0)
+          idle_status = ring_rx[i].data;
+        idle_reads++;
+      end
+    end
+    if (idle_reads != 0)
+      fail($sformatf("%s: STATUS read %04h in %0d reads during the dwell, expected RUNNING", label, idle_status, idle_reads));
+    reads = ring_rx.size();
+
+    // Ring reset, then reads until copies taken after the report have arrived
+    ring_rx.delete();
+    wait_until_cycle(target - 15);
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    while (cycle < target)
+      @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    released = cycle;
+    wait_ring(4);
+    status_poll = 1'b1;
+    while (rpt_valid !== 1'b1) begin
+      if (cycle > target + 2000) begin
+        fail($sformatf("%s: no report within 2,000 cycles of the ring reset", label));
+        break;
+      end
+      @(negedge clk);
+    end
+    wait_clk(80);
+    status_poll_stop();
+    status = 16'h0000;
+    idle_reads = 0;
+    foreach (ring_rx[i]) begin
+      if (ring_rx[i].header !== {RING_RESPONSE, RING_NODE, REG_STATUS})
+        fail($sformatf("%s: ring response header is %04h for a read of STATUS", label, ring_rx[i].header));
+      else if (ring_rx[i].data === 16'h0000 && status === 16'h0000)
+        continue;
+      status = ring_rx[i].data;
+      if (status[1:0] === 2'b00) begin
+        if (idle_reads == 0)
+          idle_status = status;
+        idle_reads++;
+      end
+    end
+    if (idle_reads != 0)
+      fail($sformatf("%s: STATUS read %04h, idle, in %0d reads before word 0 of the report", label, idle_status, idle_reads));
+    reads += ring_rx.size();
+    rpt_hold = 1'b0;
+
+    wait_reports(received + 1, 2000);
+    if (reports.size() != received + 1)
+      return;
+    if (report_start[received] - last_release != latency)
+      fail($sformatf("%s: bench: the report came %0d cycles after the last block's release, expected %0d as before",
+                     label, report_start[received] - last_release, latency));
+    compare_report(received, 0, label, received, sets);
+    if (status === 16'h0000)
+      fail($sformatf("%s: no status copy was read after the ring reset", label));
+    $display("%s: released %0d cycles before the report, %0d reads of STATUS from the dwell's first block to the report",
+             label, report_start[received] - released, reads);
+  endtask
+
   // RST_RING
   task automatic test_rst_ring();
     bit          ok;
@@ -1316,6 +1440,7 @@
     int          taken;
     int          valid_before;
     longint      target;
+    longint      latency;
     realtime     asserted_at;
     logic [3:0]  sets_before;
     load_case("short", ok);
@@ -1358,6 +1483,13 @@
     // The running dwell finishes, and no other starts
     wait_reports(1, longint'(case_dwell) * 11000 + 6000);
     compare_report(0, 0, "rst_ring", -1, sets_before);
+    if (reports.size() != 1)
+      return;
+    if (release_cycle.size() != case_dwell) begin
+      fail($sformatf("rst_ring: %0d half releases seen before the report, expected %0d", release_cycle.size(), case_dwell));
+      return;
+    end
+    latency = report_start[0] - release_cycle[case_dwell - 1];
     taken = smp_accepted;
     valid_before = rpt_valid_cycles;
     if (taken != (case_dwell + 2) * BLOCK_WORDS)
@@ -1369,6 +1501,13 @@
       $display("rst_ring: no stream word and no report in 10,500 cycles after the report");
     expect_status(0, 0, 1, 0, 1, "rst_ring", sets_before);
     expect_bypass("rst_ring: instruction kept");
+
+    // Four more dwells, each ended behind a ring reset
+    ring_background = 1'b0;
+    id = stream_push(0, 4 * case_dwell * BLOCK_WORDS, 1'b0);
+    foreach (RESET_LEADS[i])
+      status_until_report(RESET_LEADS[i], latency, sets_before);
+    expect_status(0, 0, 1, 0, reports.size(), "rst_ring: after the dwells ended behind a ring reset", sets_before);
   endtask
 
   // RST_ALL
@@ -1610,28 +1749,83 @@
   endtask
 
   // SCAN FRAMES
-  // In scan mode the top and ring domains run on clk_top, which rises only in cycle 0 of a shift or
-  // capture frame, and their outputs leave from flops. The check counts frames from the release of
-  // rst_n in scan mode, whose next clk edge is cycle 0.
-  logic [51:0] frame_outputs = '0;
-  bit          frame_check = 1'b0;
-  bit          frame_quiet = 1'b0;     // no domain may be clocked
-  longint      frame_origin = 0;
-  int          frame_changes = 0;
+  // In scan mode the top and ring domains run on clk_top and partition q on clk_part q, and every
+  // output leaves from a flop of its domain, so it may change only at an edge that clocks that
+  // domain. The frames are followed from the release of rst_n in scan mode, with scan_en as sampled
+  // in cycle 0 of each. A shift frame clocks the top in cycle 0 and partition q in cycle q + 1. The
+  // shift frame that first samples scan_en low is followed by an empty, a capture and an empty
+  // frame, and an empty frame that samples scan_en high is followed by shifting. The first frame
+  // after the release is empty.
+  typedef enum {FRAME_SHIFT, FRAME_BEFORE, FRAME_CAPTURE, FRAME_AFTER} frame_t;
+
+  bit                     frame_check = 1'b0;
+  frame_t                 frame_kind = FRAME_AFTER;
+  frame_t                 frame_seen = FRAME_AFTER;  // frame of the last edge
+  logic                   frame_sample = 1'b0;
+  int                     frame_edge = 0;            // edges since the release
+  logic [4:0]             frame_clocked = '0;        // domains clocked at the last edge, the top first
+  logic [51:0]            top_outputs = '0;
+  logic [SCAN_CHAINS-1:0] chain_outputs = '0;
+  int                     frame_changes = 0;
+
+  function automatic int chain_domain(input int chain);
+    return chain < 4 * acq_pkg::SCAN_PART ? 1 + chain / acq_pkg::SCAN_PART : 0;
+  endfunction
+
+  // Call at the falling clk edge at which rst_n rises in scan mode
+  task automatic frames_from_release();
+    frame_kind = FRAME_AFTER;
+    frame_sample = 1'b0;
+    frame_edge = 0;
+    frame_clocked = '0;
+    frame_changes = 0;
+    top_outputs = {rpt_valid, rpt_first, rpt_data, smp_ready, ring_out_valid, ring_out_data};
+    chain_outputs = scan_out;
+    frame_check = 1'b1;
+  endtask
+
+  always @(posedge clk) begin : frame_model
+    int position;
+    if (frame_check) begin
+      position = frame_edge % 5;
+      frame_seen = frame_kind;
+      for (int domain = 0; domain < 5; domain++)
+        frame_clocked[domain] = (frame_kind == FRAME_SHIFT && position == domain) || (frame_kind == FRAME_CAPTURE && position == 0);
+      if (position == 0)
+        frame_sample = scan_en;
+      if (position == 4) begin
+        case (frame_kind)
+          FRAME_SHIFT: frame_kind = frame_sample ? FRAME_SHIFT : FRAME_BEFORE;
+          FRAME_BEFORE: frame_kind = FRAME_CAPTURE;
+          FRAME_CAPTURE: frame_kind = FRAME_AFTER;
+          default: frame_kind = frame_sample ? FRAME_SHIFT : FRAME_AFTER;
+        endcase
+      end
+      frame_edge++;
+    end
+  end
 
   always @(negedge clk) begin : scan_frames
     logic [51:0] outputs;
     outputs = {rpt_valid, rpt_first, rpt_data, smp_ready, ring_out_valid, ring_out_data};
-    if (frame_check && outputs !== frame_outputs) begin
-      frame_changes++;
-      if (frame_quiet)
-        fail($sformatf("scan frames: the top's outputs changed at clk edge %0d, with no domain clocked since rst_n",
-                       cycle - frame_origin));
-      else if ((cycle - frame_origin) % 5 != 0)
-        fail($sformatf("scan frames: the top's outputs changed at clk edge %0d after rst_n, in cycle %0d of a frame",
-                       cycle - frame_origin, (cycle - frame_origin) % 5));
+    if (frame_check) begin
+      if (outputs !== top_outputs) begin
+        frame_changes++;
+        if (!frame_clocked[0])
+          fail($sformatf("scan frames: the top's outputs changed at clk edge %0d after rst_n, in cycle %0d of a %s frame, which does not clock the top",
+                         frame_edge - 1, (frame_edge - 1) % 5, frame_seen.name()));
+      end
+      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
+        if (scan_out[chain] !== chain_outputs[chain]) begin
+          frame_changes++;
+          if (!frame_clocked[chain_domain(chain)])
+            fail($sformatf("scan frames: scan_out[%0d] changed at clk edge %0d after rst_n, in cycle %0d of a %s frame, which does not clock its domain",
+                           chain, frame_edge - 1, (frame_edge - 1) % 5, frame_seen.name()));
+        end
+      end
     end
-    frame_outputs = outputs;
+    top_outputs = outputs;
+    chain_outputs = scan_out;
   end
 
   // TAP
@@ -1747,16 +1941,12 @@
     rst_n = 1'b0;
     wait_clk(3);
     rst_n = 1'b1;
-    frame_origin = cycle + 1;
-    frame_changes = 0;
-    frame_quiet = 1'b1;
-    frame_check = 1'b1;
+    frames_from_release();
     wait_clk(40);
-    frame_quiet = 1'b0;
 
     // scan_en moves through shift, capture and shift again. The functional ports have no meaning
     // in scan mode and the chains exist only in the netlist, so the outputs are judged only by
-    // the frame in which they change.
+    // the edge at which they change.
     for (int phase = 0; phase < 4; phase++) begin
       @(negedge clk);
       scan_en = phase % 2 == 0;
@@ -1764,7 +1954,7 @@
     end
     frame_check = 1'b0;
     random_inputs = 1'b0;
-    $display("tap: %0d changes of the top's outputs in 200 clk cycles of scan mode, each in cycle 0 of a frame",
+    $display("tap: %0d output changes in 200 clk cycles of scan mode, each at an edge that clocks its domain",
              frame_changes);
     scan_window = 1'b0;
     tap_data(1, 64'b0, captured);
@@ -1824,6 +2014,54 @@
     compare_report(0, 0, "tap: first report after scan mode", 0, host_sets);
     expect_status(0, 0, 1, 0, 1, "tap: after scan mode in mid-report", host_sets);
 
+    // Scan entry with the engine idle, as the integration note gives it: TEST_CTRL = 1 by Update-DR
+    // after a TAP reset, then scan_en high and ring_rst_n low while rst_n is low for four cycles,
+    // both released at a falling clk edge. scan_en is high for four frames before rst_n falls, so
+    // that the reset meets the stagger sequencer shifting.
+    tap_reset_by_tms();
+    tap_instruction(IR_SCAN_MODE, "tap: scan entry");
+    checks_on = 1'b0;
+    tap_data(1, 64'b1, captured);
+    if (captured[0] !== 1'b0)
+      fail("tap: SCAN_MODE read 1 before the scan entry");
+    scan_window = 1'b1;
+    random_inputs = 1'b1;
+    @(negedge clk);
+    scan_en = 1'b1;
+    ring_rst_n = 1'b0;
+    wait_clk(20);
+    $display("tap: scan entry, rst_n low for 4 cycles with scan_en high and the stagger sequencer shifting");
+    rst_n = 1'b0;
+    wait_clk(4);
+    rst_n = 1'b1;
+    ring_rst_n = 1'b1;
+    frames_from_release();
+
+    // Shift, capture with scan_en low for five frames, and shift again
+    wait_clk(60);
+    scan_en = 1'b0;
+    wait_clk(25);
+    scan_en = 1'b1;
+    wait_clk(40);
+    frame_check = 1'b0;
+    random_inputs = 1'b0;
+    scan_en = 1'b0;
+    $display("tap: scan entry with scan_en high through rst_n, %0d output changes in 25 frames, each at an edge that clocks its domain",
+             frame_changes);
+
+    // Scan mode off, then rst_n and ring_rst_n before functional use
+    scan_window = 1'b0;
+    tap_data(1, 64'b0, captured);
+    if (captured[0] !== 1'b1)
+      fail("tap: SCAN_MODE did not read back 1 after the scan entry");
+    wait_clk(20);
+    fork
+      reset_clk(8);
+      reset_ring(8, "tap: ring after the scan entry");
+    join
+    checks_on = 1'b1;
+    ring_expect(REG_ID, RING_ID, "tap: ring after the scan entry");
+
     // Test-Logic-Reset reached by TMS clears the MBIST bits and stops a test
     tap_instruction(IR_MBIST, "tap");
     tap_data(4, 64'b0011, captured);
@@ -2275,7 +2513,7 @@
       "phase": watchdog_cycles = 60000;
       "stall": watchdog_cycles = 100000;
       "rst_clk": watchdog_cycles = 160000;
-      "rst_ring": watchdog_cycles = 60000;
+      "rst_ring": watchdog_cycles = 160000;
       "rst_all": watchdog_cycles = 50000;
       "ring": watchdog_cycles = 40000;
       "tap": watchdog_cycles = 90000;
