module acq_spare_tb;

  import acq_pkg::SCAN_CHAINS;
  import acq_bench_pkg::*;
  import acq_spare_pkg::*;

  localparam string CASES = "build/acq_top_eco/src/tests/cases/";
  localparam int BLOCK_WORDS = 512;
  localparam int REPORT_WORDS = 17;
  localparam int MAX_BLOCKS = 8;
  localparam int MAX_REPORTS = 4;

  localparam logic [3:0] IR_MBIST = 4'b0011;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  localparam logic [1:0] RING_WRITE = 2'b01;
  localparam logic [1:0] RING_READ = 2'b10;
  localparam logic [1:0] RING_RESPONSE = 2'b11;
  localparam logic [5:0] RING_NODE = 6'd1;

  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_COMMIT = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_DWELLS = 8'h11;
  localparam logic [7:0] SETTINGS [11] = '{8'h02, 8'h03, 8'h04, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F};

  // LIMITS
  localparam int BIST_LIMIT = 6000;
  localparam int RING_DELIVERY = 50;   // 20 ring_clk cycles in clk cycles

  // CLOCKS
  // The ring and test periods are slightly off, so that their phase against clk drifts in a run.
  localparam real RING_PERIOD = 20.02;
  localparam real TCK_PERIOD = 100.03;

  real  clk_period = 8.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  // PORTS
  logic                   rst_n = 1'b1;
  logic                   smp_valid = 1'b0;
  logic                   smp_ready;
  logic                   smp_first = 1'b0;
  logic [31:0]            smp_data = '0;
  logic                   rpt_valid;
  logic                   rpt_ready = 1'b0;
  logic [31:0]            rpt_data;
  logic                   rpt_first;
  logic                   ring_rst_n = 1'b1;
  logic                   ring_in_valid = 1'b0;
  logic [15:0]            ring_in_data = '0;
  logic                   ring_out_valid;
  logic [15:0]            ring_out_data;
  logic                   trst_n = 1'b1;
  logic                   tms = 1'b0;
  logic                   tdi = 1'b0;
  logic                   tdo;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  acq_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_first      (smp_first),
    .smp_data       (smp_data),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
    .rpt_data       (rpt_data),
    .rpt_first      (rpt_first),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PORT CHECKERS
  logic checks_on = 1'b1;
  int   ring_errors;
  int   ring_words;
  int   ring_answered;
  int   ring_passed;
  int   ring_dropped;
  int   tap_errors;
  int   tap_samples;
  int   port_errors;
  int   port_cycles;

  acq_ring_checker u_ring_checker (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .enable         (checks_on),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .errors         (ring_errors),
    .words          (ring_words),
    .answered       (ring_answered),
    .passed         (ring_passed),
    .dropped        (ring_dropped)
  );

  acq_tap_checker u_tap_checker (
    .tck     (tck),
    .trst_n  (trst_n),
    .tms     (tms),
    .tdo     (tdo),
    .enable  (1'b1),
    .errors  (tap_errors),
    .samples (tap_samples)
  );

  acq_port_checker u_port_checker (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (checks_on),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_first (smp_first),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_data  (rpt_data),
    .rpt_first (rpt_first),
    .errors    (port_errors),
    .cycles    (port_cycles)
  );

  // VERDICT
  int bench_errors = 0;
  string flat = "";   // partition or top, when that level is flattened and its bound checkers are gone

  task automatic finish_bench();
    int total;
    if (dropped_parts != 0) begin
      bench_errors++;
      $display("BENCH FAIL: %0d reports were cut short", dropped_parts);
    end
    total = bench_errors + ring_errors + tap_errors + port_errors + checker_errors;
    $display("ring checker: %0d words compared, %0d frames answered, %0d passed on, %0d writes dropped", ring_words, ring_answered,
             ring_passed, ring_dropped);
    $display("tap checker: %0d tdo samples outside the shift states", tap_samples);
    $display("port checker: %0d clk cycles checked", port_cycles);
    $display("engine checkers: %0d bound, %0d results judged, %0d of them with inject", engine_checkers, engine_results,
             engines_injected);
    $display("enable checkers: %0d bound, %0d resets met a partition in mid-sweep", control_checkers, sweep_resets);
    $display("drain checkers: %0d bound, %0d partition clock stops judged after a read-out", drain_checkers, drains);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

  task automatic fail(input string message);
    bench_errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime / 1ns, message);
    $error("%s", message);
    if (bench_errors >= 20)
      finish_bench();
  endtask

  // CYCLES AND WATCHDOG
  longint cycle = 0;
  longint watchdog = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (watchdog != 0 && cycle == watchdog) begin
      fail($sformatf("watchdog: the run is still going after %0d clk cycles", watchdog));
      finish_bench();
    end
  end

  task automatic wait_clk(input longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // RESET STATE FOR THE BOUND CHECKERS
  logic reset_seen = 1'b0;

  always @(negedge rst_n) reset_seen <= 1'b1;

  always @(rst_n) in_reset = rst_n !== 1'b1;

  always @(reset_seen or checks_on) watch = reset_seen && checks_on;

  // CASES
  logic [31:0] samples [MAX_BLOCKS * BLOCK_WORDS];
  logic [31:0] expected [MAX_REPORTS * REPORT_WORDS];
  logic [15:0] cfg_file [32];
  logic [15:0] case_cfg [2][32];
  int          case_block [2];
  int          case_blocks [2];
  int          case_report [2];
  int          case_dwell [2];
  int          cases_loaded = 0;
  int          blocks_loaded = 0;
  int          reports_loaded = 0;

  task automatic load_case(input string name);
    string       folder;
    logic [31:0] meta [4];
    int          handle;
    int          index;
    folder = {CASES, name, "/"};
    index = cases_loaded;
    foreach (meta[i])
      meta[i] = '0;
    handle = $fopen({folder, "meta.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s is missing (%smeta.hex)", name, folder));
      return;
    end
    $fclose(handle);
    $readmemh({folder, "meta.hex"}, meta);
    if (index > 1 || meta[0] < 1 || blocks_loaded + int'(meta[0]) > MAX_BLOCKS || reports_loaded + int'(meta[1]) > MAX_REPORTS
        || meta[2] < 2 || meta[2] > 1024) begin
      fail($sformatf("case %s does not fit the bench (%0d blocks, %0d reports, N = %0d)", name, meta[0], meta[1], meta[2]));
      return;
    end
    $readmemh({folder, "cfg.hex"}, cfg_file);
    foreach (cfg_file[a])
      case_cfg[index][a] = cfg_file[a];
    $readmemh({folder, "samples.hex"}, samples, blocks_loaded * BLOCK_WORDS);
    $readmemh({folder, "report.hex"}, expected, reports_loaded * REPORT_WORDS);
    case_block[index] = blocks_loaded;
    case_blocks[index] = int'(meta[0]);
    case_report[index] = reports_loaded;
    case_dwell[index] = int'(meta[2]);
    blocks_loaded += int'(meta[0]);
    reports_loaded += int'(meta[1]);
    cases_loaded++;
    $display("case %s: %0d blocks from block %0d, %0d reports, N = %0d", name, meta[0], case_block[index], meta[1], meta[2]);
  endtask

  // SAMPLE STREAM
  typedef struct packed {
    int start;
    int count;
  } span_t;

  span_t spans [$];
  span_t span = '0;
  int    span_offset = 0;
  bit    offering = 1'b0;
  bit    restart_request = 1'b0;
  int    words_taken = 0;

  always @(posedge clk) begin : stream_source
    int index;
    if (smp_valid && smp_ready) begin
      words_taken++;
      span_offset++;
    end
    if (restart_request) begin
      restart_request = 1'b0;
      offering = 1'b0;
    end
    if (offering && span_offset >= span.count)
      offering = 1'b0;
    if (!offering && spans.size() != 0) begin
      span = spans.pop_front();
      span_offset = 0;
      offering = span.count > 0;
    end
    index = span.start + span_offset;
    if (offering) begin
      smp_valid <= 1'b1;
      smp_data <= samples[index % (MAX_BLOCKS * BLOCK_WORDS)];
      smp_first <= index % BLOCK_WORDS == 0;
    end else begin
      smp_valid <= 1'b0;
      smp_data <= $urandom;
      smp_first <= 1'($urandom);
    end
  end

  function automatic void push_blocks(input int first_block, input int count);
    spans.push_back('{first_block * BLOCK_WORDS, count * BLOCK_WORDS});
  endfunction

  // Called on a falling clk edge. The word on offer is dropped.
  function automatic void restart_stream(input int first_block, input int count);
    spans.delete();
    restart_request = 1'b1;
    push_blocks(first_block, count);
  endfunction

  // HALF RELEASES
  // Every rise of smp_ready but the first after a reset follows the release of a half.
  longint releases [$];
  logic   ready_before = 1'b0;
  bit     ready_since_reset = 1'b0;

  always @(posedge clk) begin : release_watch
    if (rst_n !== 1'b1) begin
      ready_since_reset = 1'b0;
    end else if (smp_ready === 1'b1) begin
      if (ready_before !== 1'b1 && ready_since_reset)
        releases.push_back(cycle);
      ready_since_reset = 1'b1;
    end
    ready_before = smp_ready;
  end

  task automatic wait_releases(input int count, input longint timeout, input string label);
    longint limit;
    limit = cycle + timeout;
    while (releases.size() < count) begin
      if (cycle > limit) begin
        fail($sformatf("%s: %0d of %0d half releases seen in %0d cycles", label, releases.size(), count, timeout));
        return;
      end
      @(negedge clk);
    end
  endtask

  // REPORT SINK
  // The sink never sees rst_n, so it drops a part of a report only at the next rpt_first.
  typedef logic [REPORT_WORDS-1:0][31:0] report_t;

  report_t     reports [$];
  logic [31:0] held [$];
  int          dropped_parts = 0;
  bit          rpt_hold = 1'b0;

  always @(posedge clk) begin : report_sink
    int position;
    report_t report;
    if (checks_on && rpt_valid === 1'b1 && rpt_ready) begin
      position = held.size();
      if (rpt_first === 1'b1 && position != 0) begin
        dropped_parts++;
        $display("report sink: rpt_first after %0d words, the part held is dropped", position);
        held.delete();
        position = 0;
      end
      if (rpt_first !== 1'b1 && position == 0) begin
        fail($sformatf("report word %08h came without rpt_first and no report held", rpt_data));
      end else begin
        if (position == 0 && rpt_data[31:16] !== 16'hAC08)
          fail($sformatf("report word 0 is %08h, expected AC08 in bits 31:16", rpt_data));
        if (position % 2 == 1 && (rpt_data[27:19] !== '0 || rpt_data[18:16] !== 3'((position - 1) / 2) || rpt_data[15:11] !== '0))
          fail($sformatf("report word %0d is %08h, expected SET, rank %0d and cell", position, rpt_data, (position - 1) / 2));
        held.push_back(rpt_data);
        if (held.size() == REPORT_WORDS) begin
          foreach (held[w])
            report[w] = held[w];
          reports.push_back(report);
          held.delete();
        end
      end
    end
    rpt_ready <= !rpt_hold;
  end

  task automatic wait_reports(input int count, input longint timeout, input string label);
    longint limit;
    limit = cycle + timeout;
    while (reports.size() < count) begin
      if (cycle > limit) begin
        fail($sformatf("%s: %0d of %0d reports arrived in %0d cycles", label, reports.size(), count, timeout));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_offered(input longint timeout, input string label);
    longint limit;
    limit = cycle + timeout;
    while (rpt_valid !== 1'b1) begin
      if (cycle > limit) begin
        fail($sformatf("%s: no report word offered in %0d cycles", label, timeout));
        return;
      end
      @(negedge clk);
    end
  endtask

  // The model's reports carry the dwell numbers and the SET of the case's own run, so both are
  // replaced by those of the dwell that the bench expects.
  task automatic compare_report(input int received, input int index, input int rank, input int dwell, input logic [3:0] set,
                                input string label);
    logic [31:0] want;
    int          mismatches;
    mismatches = 0;
    if (received >= reports.size()) begin
      fail($sformatf("%s: report %0d was not received", label, received));
      return;
    end
    for (int w = 0; w < REPORT_WORDS; w++) begin
      want = expected[(case_report[index] + rank) * REPORT_WORDS + w];
      if (w == 0)
        want[15:0] = 16'(dwell);
      else if (w % 2 == 1)
        want[31:28] = set;
      if (reports[received][w] !== want) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s: report %0d word %0d is %08h, the model gives %08h", label, received, w, reports[received][w], want));
      end
    end
    if (mismatches == 0)
      $display("%s: report %0d (dwell %0d, SET %0d) matches the model, top cell %0d metric %0d", label, received, dwell, set,
               reports[received][1][10:0], reports[received][2]);
  endtask

  // REGISTER RING
  typedef struct packed {
    logic        valid;
    logic [15:0] data;
  } ring_word_t;

  ring_word_t  ring_tx [$];
  logic [31:0] ring_rx [$];   // responses of this node, header and data
  bit          rx_header_seen = 1'b0;
  logic [15:0] rx_header = '0;
  logic [3:0]  host_sets = 4'd0;

  always @(negedge ring_rst_n) host_sets = 4'd0;

  always @(posedge ring_clk) begin : ring_source
    ring_word_t word;
    word = ring_tx.size() != 0 ? ring_tx.pop_front() : {1'b0, 16'($urandom)};
    ring_in_valid <= word.valid;
    ring_in_data <= word.valid ? word.data : 16'($urandom);
  end

  always @(posedge ring_clk) begin : ring_sink
    if (ring_rst_n !== 1'b1 || ring_out_valid !== 1'b1) begin
      rx_header_seen = 1'b0;
    end else if (!rx_header_seen) begin
      rx_header = ring_out_data;
      rx_header_seen = 1'b1;
    end else begin
      rx_header_seen = 1'b0;
      if (rx_header[15:14] == RING_RESPONSE && rx_header[13:8] == RING_NODE)
        ring_rx.push_back({rx_header, ring_out_data});
    end
  end

  task automatic ring_access(input logic [1:0] kind, input logic [7:0] address, input logic [15:0] data,
                             output logic [15:0] result);
    @(negedge ring_clk);
    ring_rx.delete();
    ring_tx.push_back({1'b1, kind, RING_NODE, address});
    ring_tx.push_back({1'b1, data});
    result = 'x;
    for (int waited = 0; waited < 40; waited++) begin
      @(negedge ring_clk);
      if (ring_rx.size() != 0) begin
        if (ring_rx[0][31:16] !== {RING_RESPONSE, RING_NODE, address})
          fail($sformatf("ring response header %04h to a frame for address %02h", ring_rx[0][31:16], address));
        result = ring_rx[0][15:0];
        return;
      end
    end
    fail($sformatf("ring frame to address %02h got no response", address));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] stored;
    ring_access(RING_WRITE, address, data, stored);
  endtask

  // SETTINGS
  task automatic commit(input string label);
    logic [15:0] stored;
    ring_access(RING_WRITE, REG_COMMIT, 16'($urandom), stored);
    host_sets++;
    if (stored !== {12'h000, host_sets})
      fail($sformatf("%s: the COMMIT response is %04h, expected SETS %0d", label, stored, host_sets));
  endtask

  task automatic write_settings(input int index);
    for (int i = 0; i < 11; i++)
      ring_write(SETTINGS[i], case_cfg[index][SETTINGS[i]]);
  endtask

  task automatic configure(input int index, input string label);
    write_settings(index);
    commit(label);
  endtask

  task automatic set_run(input bit run);
    ring_write(REG_CTRL, {15'b0, run});
  endtask

  // STATUS
  task automatic expect_status(input int running, input int full, input int aligned, input int dwells, input int set,
                               input string label);
    logic [15:0] status;
    logic [15:0] count;
    wait_clk(RING_DELIVERY + 10);
    ring_access(RING_READ, REG_STATUS, 16'h0000, status);
    ring_access(RING_READ, REG_DWELLS, 16'h0000, count);
    if (running >= 0 && status[0] !== 1'(running))
      fail($sformatf("%s: STATUS.RUNNING is %b, expected %0d", label, status[0], running));
    if (full >= 0 && status[1] !== 1'(full))
      fail($sformatf("%s: STATUS.REPORT_FULL is %b, expected %0d", label, status[1], full));
    if (aligned >= 0 && status[2] !== 1'(aligned))
      fail($sformatf("%s: STATUS.ALIGNED is %b, expected %0d", label, status[2], aligned));
    if (status[3] !== 1'b0 || status[15:8] !== 8'h00)
      fail($sformatf("%s: STATUS is %04h, expected no alignment errors", label, status));
    if (set >= 0 && status[7:4] !== 4'(set))
      fail($sformatf("%s: STATUS.SET is %0d, expected %0d", label, status[7:4], set));
    if (dwells >= 0 && count !== 16'(dwells))
      fail($sformatf("%s: DWELLS is %0d, expected %0d", label, count, dwells));
    $display("%s: STATUS %04h, DWELLS %0d", label, status, count);
  endtask

  // TEST ACCESS PORT
  task automatic tap_step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic tap_idle(input int count);
    logic sampled;
    repeat (count) tap_step(1'b0, 1'b0, sampled);
  endtask

  // Run-Test/Idle to Run-Test/Idle
  task automatic tap_shift(input bit instruction, input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic sampled;
    data_out = '0;
    tap_step(1'b1, 1'b0, sampled);
    if (instruction)
      tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], sampled);
      data_out[i] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
  endtask

  task automatic tap_instruction(input logic [3:0] code, input string label);
    logic [31:0] captured;
    tap_shift(1'b1, 4, {28'b0, code}, captured);
    if (captured[3:0] !== IR_CAPTURE)
      fail($sformatf("%s: Capture-IR gave %b, expected %b", label, captured[3:0], IR_CAPTURE));
  endtask

  // MEMORY BIST
  task automatic bist_command(input logic run, input logic inject, output logic [3:0] captured);
    logic [31:0] shifted;
    tap_shift(1'b0, 4, {28'b0, 2'b00, inject, run}, shifted);
    captured = shifted[3:0];   // fail, done, inject, run
  endtask

  task automatic bist_expect(input logic [3:0] want, input string label);
    logic [3:0] captured;
    bist_command(want[0], want[1], captured);
    if (captured !== want)
      fail($sformatf("%s: MBIST captured %b, expected %b", label, captured, want));
  endtask

  // The result is read 60 cycles after the limit, which covers the synchronizers both ways.
  task automatic bist_test(input logic inject, input string label);
    logic [3:0] captured;
    longint     started;
    int         passes;
    passes = march_passes;
    bist_command(1'b1, inject, captured);
    started = cycle;
    if (captured !== 4'b0000)
      fail($sformatf("%s: MBIST captured %b before the start, expected 0000", label, captured));
    tap_idle(3);
    bist_expect({2'b00, inject, 1'b1}, $sformatf("%s, just after the start", label));
    wait_until(started + BIST_LIMIT + 60);
    bist_expect({inject, 1'b1, inject, 1'b1}, label);
    if (march_passes - passes != 24)
      fail($sformatf("%s: %0d SRAMs went through March C-, expected all 24", label, march_passes - passes));
    else
      $display("%s: done within %0d cycles, fail %b, all 24 SRAMs through March C-", label, BIST_LIMIT, inject);
  endtask

  task automatic bist_clear(input string label);
    logic [3:0] captured;
    bist_command(1'b0, 1'b0, captured);
    tap_idle(10);
    bist_expect(4'b0000, $sformatf("%s, after run fell", label));
  endtask

  // RESETS
  // The TAP leaves reset first, because scan mode, which it holds, must be off before the engine
  // and the ring leave theirs.
  task automatic initial_reset();
    #(1ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
    fork
      begin
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (6) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      tap_idle(4);
    join
    wait_clk(20);
  endtask

  // A restart offers new blocks from the first edge after the release.
  task automatic reset_clk(input int cycles, input bit restart = 1'b0, input int first_block = 0, input int count = 0);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles - 1) @(negedge clk);
    if (restart)
      restart_stream(first_block, count);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ONE DWELL FROM IDLE
  // RUN falls after the first release, so that the engine is idle again after the report.
  task automatic dwell_from_idle(input int index, input int rank, input int dwell, input string label);
    int received;
    received = reports.size();
    releases.delete();
    set_run(1'b1);
    wait_releases(1, 12000, label);
    set_run(1'b0);
    wait_reports(received + 1, 2 * 11000, label);
    compare_report(received, index, rank, dwell, host_sets, label);
  endtask


  // BOUND CHECKERS
  // A flattened partition takes its engines and control unit with it, and a flattened top every
  // checker that binds inside it.
  task automatic expect_bound();
    int engines;
    int controls;
    int drain_units;
    case (flat)
      "": begin
        engines = 24;
        controls = 4;
        drain_units = 1;
      end
      "partition": begin
        // Only the mutant runs flatten the partition, so a whole set of checkers means it stands
        // as written, and every check applies.
        if (engine_checkers == 24 && control_checkers == 4 && drain_checkers == 1) begin
          flat = "";
          return;
        end
        engines = 4;
        controls = 0;
        drain_units = 1;
      end
      "top": return;
      default: begin
        fail($sformatf("unknown +flat=%s", flat));
        return;
      end
    endcase
    if (engine_checkers != engines || control_checkers != controls || drain_checkers != drain_units)
      fail($sformatf("%0d engine, %0d enable and %0d drain checkers bound, expected %0d, %0d and %0d", engine_checkers,
                     control_checkers, drain_checkers, engines, controls, drain_units));
  endtask

  // BIST WITH AND WITHOUT INJECT
  // Every result that leaves a partition is the OR of its five engines, so an engine that ignores
  // inject shows only at its own checker.
  task automatic expect_engines(input int results_before, input int injected_before, input bit inject, input string label);
    int results;
    int injected;
    results = engine_results - results_before;
    injected = engines_injected - injected_before;
    if (results != engine_checkers || injected != (inject ? results : 0))
      fail($sformatf("%s: %0d engine results judged, %0d with inject, expected %0d with inject %b", label, results, injected,
                     engine_checkers, inject));
    else
      $display("%s: %0d engines ended with fail %b", label, results, inject);
  endtask

  task automatic test_bist_inject();
    int         results;
    int         injected;
    int         passes;
    logic [3:0] captured;
    longint     released;
    march_order = 1'b1;
    if (sram_checkers != 24)
      fail($sformatf("bist_inject: %0d SRAM checkers bound, expected 24", sram_checkers));
    tap_instruction(IR_MBIST, "bist_inject");

    // Test with inject
    results = engine_results;
    injected = engines_injected;
    bist_test(1'b1, "bist_inject: test with inject");
    bist_clear("bist_inject: test with inject");
    expect_engines(results, injected, 1'b1, "bist_inject: test with inject");

    // Test without inject
    results = engine_results;
    injected = engines_injected;
    bist_test(1'b0, "bist_inject: test without inject");
    bist_clear("bist_inject: test without inject");
    expect_engines(results, injected, 1'b0, "bist_inject: test without inject");

    // Test with inject cut by rst_n
    // Run stays 1 through the reset, so every engine must start again from the beginning.
    bist_command(1'b1, 1'b1, captured);
    wait_clk(2000);
    bist_expect(4'b1011, "bist_inject: failed compare before rst_n");
    passes = march_passes;
    results = engine_results;
    injected = engines_injected;
    reset_clk(4);
    released = cycle;
    bist_expect(4'b0011, "bist_inject: just after rst_n");
    wait_until(released + BIST_LIMIT + 60);
    bist_expect(4'b1111, "bist_inject: test restarted after rst_n");
    if (march_passes - passes != 24)
      fail($sformatf("bist_inject: %0d SRAMs went through March C- after rst_n, expected all 24", march_passes - passes));
    expect_engines(results, injected, 1'b1, "bist_inject: test restarted after rst_n");
    bist_clear("bist_inject: test restarted after rst_n");
  endtask

  // RST_N IN MID-SWEEP
  // The resets come well inside block 0 of a restarted dwell, where the partitions sweep for all
  // but about 600 of its 9,400 cycles.
  localparam int SWEEP_RESETS [3] = '{1500, 4321, 7777};   // clk cycles after RUN or the last release of rst_n

  task automatic test_rst_sweep();
    int met;
    int received;
    load_case("short");
    configure(0, "rst_sweep");
    met = sweep_resets;
    received = reports.size();
    push_blocks(case_block[0], 2);
    set_run(1'b1);

    // Resets
    foreach (SWEEP_RESETS[k]) begin
      wait_clk(SWEEP_RESETS[k]);
      reset_clk(4, 1'b1, case_block[0], 2);
    end
    if (reports.size() != received)
      fail("rst_sweep: a report arrived from a dwell cut by rst_n");
    if (flat == "" && sweep_resets - met < 4)
      fail($sformatf("rst_sweep: %0d partition resets met a sweep, expected at least 4", sweep_resets - met));
    else
      $display("rst_sweep: %0d partition resets met a sweep", sweep_resets - met);

    // Dwell after the resets
    releases.delete();
    wait_releases(1, 12000, "rst_sweep: after the last reset");
    set_run(1'b0);
    wait_reports(received + 1, 2 * 11000, "rst_sweep");
    compare_report(received, 0, 0, 0, host_sets, "rst_sweep: dwell after the resets");
    expect_status(0, 0, 1, 1, host_sets, "rst_sweep: after the dwell");
  endtask

  // READ-OUTS INTO IDLE
  // The second report waits behind a low rpt_ready, so the engine idles with a full report buffer.
  task automatic test_drain();
    int stops;
    load_case("short");
    configure(0, "drain");
    stops = drains;

    // Dwell 0
    push_blocks(case_block[0], 2);
    dwell_from_idle(0, 0, 0, "drain: dwell 0");
    expect_status(0, 0, 1, 1, host_sets, "drain: idle after dwell 0");

    // Dwell 1 behind a held report
    rpt_hold = 1'b1;
    push_blocks(case_block[0], 2);
    releases.delete();
    set_run(1'b1);
    wait_releases(1, 12000, "drain: dwell 1");
    set_run(1'b0);
    wait_offered(2 * 11000, "drain: dwell 1");
    expect_status(0, 1, 1, 1, host_sets, "drain: report 1 held");
    rpt_hold = 1'b0;
    wait_reports(2, 200, "drain: dwell 1");
    compare_report(1, 0, 0, 1, host_sets, "drain: dwell 1 after the hold");
    expect_status(0, 0, 1, 2, host_sets, "drain: idle after dwell 1");

    if (flat != "top" && drains - stops < 8)
      fail($sformatf("drain: %0d partition clock stops judged after a read-out, expected at least 8", drains - stops));
    else
      $display("drain: %0d partition clock stops judged after a read-out", drains - stops);
  endtask

  // RUNS
  initial begin : bench
    string test_name;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("flat=%s", flat))
      flat = "";
    fork
      forever #(clk_period / 2.0 * 1ns) clk = ~clk;
      begin
        #(3.1ns);
        forever #(RING_PERIOD / 2.0 * 1ns) ring_clk = ~ring_clk;
      end
      begin
        #(27.9ns);
        forever #(TCK_PERIOD / 2.0 * 1ns) tck = ~tck;
      end
    join_none

    case (test_name)
      "bist_inject": watchdog = 40000;
      "rst_sweep": watchdog = 60000;
      "drain": watchdog = 60000;
      default: begin
        fail($sformatf("unknown run '%s'", test_name));
        finish_bench();
      end
    endcase
    $display("run %s with clk at %0.3f ns%s", test_name, clk_period, flat != "" ? {", ", flat, " flattened"} : "");

    #(1ps);
    expect_bound();

    initial_reset();
    case (test_name)
      "bist_inject": test_bist_inject();
      "rst_sweep": test_rst_sweep();
      "drain": test_drain();
      default: ;
    endcase
    wait_clk(10);
    finish_bench();
  end

endmodule
