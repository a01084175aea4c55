module acq_idle_tb;

  import acq_pkg::SCAN_CHAINS;
  import acq_bench_pkg::*;
  import acq_idle_pkg::*;

  localparam string CASES = "build/acq_top_eco/src/tests/cases/";
  localparam int BLOCK_WORDS = 512;
  localparam int REPORT_WORDS = 17;
  localparam int MAX_BLOCKS = 8;
  localparam int MAX_REPORTS = 4;

  localparam logic [3:0] IR_SCAN_MODE = 4'b0010;
  localparam logic [3:0] IR_MBIST = 4'b0011;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  localparam logic [1:0] RING_WRITE = 2'b01;
  localparam logic [1:0] RING_READ = 2'b10;
  localparam logic [1:0] RING_RESPONSE = 2'b11;
  localparam logic [5:0] RING_NODE = 6'd1;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [15:0] RING_ID = 16'hAC02;
  localparam logic [31:0] IDCODE = 32'h2ACA_0001;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_COMMIT = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_DWELLS = 8'h11;
  localparam logic [7:0] SETTINGS [11] = '{8'h02, 8'h03, 8'h04, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F};

  // LIMITS
  localparam int BLOCK_LIMIT = 9472;
  localparam int BIST_LIMIT = 6000;
  localparam int STATUS_SETTLE = 100;  // clk cycles for a change of STATUS to reach ring reads, 40 ring_clk cycles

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
  bit flat = 1'b0;   // the top is flattened and its idle checker gone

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
    $display("status: %0d reads of STATUS", status_reads);
    $display("idle checker: %0d clk edges judged with IDLE at 1, %0d at 0", idle_edges, awake_edges);
    for (idle_rule_t rule = CLOCKED; rule < RULES; rule = idle_rule_t'(rule + 1))
      if (idle_violations[rule] != 0)
        $display("idle checker: %0d violations of rule %s", idle_violations[rule], rule.name());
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
  bit    scramble = 1'b0;   // every input line random, in scan mode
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
    if (scramble) begin
      smp_valid <= 1'($urandom);
      smp_data <= $urandom;
      smp_first <= 1'($urandom);
    end else if (offering) begin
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

  task automatic wait_taken(input int target, input longint timeout, input string label);
    longint limit;
    limit = cycle + timeout;
    while (words_taken < target) begin
      if (cycle > limit) begin
        fail($sformatf("%s: %0d of %0d stream words taken in %0d cycles", label, words_taken, target, timeout));
        return;
      end
      @(negedge clk);
    end
  endtask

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
  bit          offered = 1'b0;     // a report word was offered since the bench cleared it
  int          pause_after = 0;

  always @(posedge clk) begin : report_sink
    int position;
    report_t report;
    if (rpt_valid === 1'b1)
      offered = 1'b1;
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
    rpt_ready <= !rpt_hold && !(pause_after > 0 && held.size() >= pause_after);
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
    if (scramble) begin
      ring_in_valid <= 1'($urandom);
      ring_in_data <= 16'($urandom);
    end else begin
      ring_in_valid <= word.valid;
      ring_in_data <= word.valid ? word.data : 16'($urandom);
    end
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

  task automatic ring_expect(input logic [7:0] address, input logic [15:0] value, input string label);
    logic [15:0] read;
    ring_access(RING_READ, address, 16'($urandom), read);
    if (read !== value)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", label, address, read, value));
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
  // IDLE can never be 1 together with RUNNING or REPORT_FULL, so every read checks that.
  int status_reads = 0;

  task automatic read_status(output logic [15:0] status, input string label);
    ring_access(RING_READ, REG_STATUS, 16'h0000, status);
    status_reads++;
    if (status[3] === 1'b1 && status[1:0] !== 2'b00)
      fail($sformatf("%s: STATUS %04h has IDLE with RUNNING or REPORT_FULL", label, status));
  endtask

  task automatic expect_status(input int running, input int full, input int aligned, input int dwells, input int set,
                               input int idle, input string label);
    logic [15:0] status;
    logic [15:0] count;
    wait_clk(STATUS_SETTLE);
    read_status(status, label);
    ring_access(RING_READ, REG_DWELLS, 16'h0000, count);
    if (running >= 0 && status[0] !== 1'(running))
      fail($sformatf("%s: STATUS.RUNNING is %b, expected %0d", label, status[0], running));
    if (full >= 0 && status[1] !== 1'(full))
      fail($sformatf("%s: STATUS.REPORT_FULL is %b, expected %0d", label, status[1], full));
    if (aligned >= 0 && status[2] !== 1'(aligned))
      fail($sformatf("%s: STATUS.ALIGNED is %b, expected %0d", label, status[2], aligned));
    if (idle >= 0 && status[3] !== 1'(idle))
      fail($sformatf("%s: STATUS.IDLE is %b, expected %0d", label, status[3], idle));
    if (status[15:8] !== 8'h00)
      fail($sformatf("%s: STATUS is %04h, expected no alignment errors", label, status));
    if (set >= 0 && status[7:4] !== 4'(set))
      fail($sformatf("%s: STATUS.SET is %0d, expected %0d", label, status[7:4], set));
    if (dwells >= 0 && count !== 16'(dwells))
      fail($sformatf("%s: DWELLS is %0d, expected %0d", label, count, dwells));
    $display("%s: STATUS %04h, DWELLS %0d", label, status, count);
  endtask

  // BUSY WINDOWS
  // STATUS is read back to back while the engine has work, at least once, and every read must
  // show IDLE = 0. A window ends at an event after which the engine still has work, so that a
  // read under way then counts as well.
  int awake_reads = 0;

  task automatic awake_read(input string label);
    logic [15:0] status;
    read_status(status, label);
    awake_reads++;
    if (status[3] !== 1'b0)
      fail($sformatf("%s: STATUS %04h shows IDLE while the engine has work", label, status));
  endtask

  task automatic awake_end(input string label, input int reads);
    $display("%s: IDLE 0 in %0d reads", label, awake_reads - reads);
  endtask

  task automatic awake_for(input longint cycles, input string label);
    int     reads;
    longint end_cycle;
    reads = awake_reads;
    end_cycle = cycle + cycles;
    do
      awake_read(label);
    while (cycle < end_cycle);
    awake_end(label, reads);
  endtask

  task automatic awake_until_released(input int count, input longint timeout, input string label);
    int     reads;
    longint limit;
    reads = awake_reads;
    limit = cycle + timeout;
    do begin
      if (cycle > limit) begin
        fail($sformatf("%s: %0d of %0d half releases seen in %0d cycles", label, releases.size(), count, timeout));
        return;
      end
      awake_read(label);
    end while (releases.size() < count);
    awake_end(label, reads);
  endtask

  task automatic awake_until_reports(input int count, input longint timeout, input string label);
    int     reads;
    longint limit;
    reads = awake_reads;
    limit = cycle + timeout;
    do begin
      if (cycle > limit) begin
        fail($sformatf("%s: %0d of %0d reports arrived in %0d cycles", label, reports.size(), count, timeout));
        return;
      end
      awake_read(label);
    end while (reports.size() < count);
    awake_end(label, reads);
  endtask

  task automatic awake_until_offered(input longint timeout, input string label);
    int     reads;
    longint limit;
    reads = awake_reads;
    limit = cycle + timeout;
    offered = 1'b0;
    do begin
      if (cycle > limit) begin
        fail($sformatf("%s: no report word offered in %0d cycles", label, timeout));
        return;
      end
      awake_read(label);
    end while (!offered);
    awake_end(label, reads);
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

  // The controller may stay in Test-Logic-Reset for three edges after trst_n, so TMS is held low
  // for four.
  task automatic reset_tap(input int cycles);
    @(posedge tck);
    #(TCK_PERIOD / 4.0 * 1ns);
    trst_n = 1'b0;
    tms = 1'b0;
    repeat (cycles) @(negedge tck);
    trst_n = 1'b1;
    tap_idle(4);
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
    // In sequence, not in a fork: the simulator's coverage build splits this task and loses the
    // fork's join.
    tap_idle(4);
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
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

  // No ring word comes on edges 1 to 4 after the release, where the node may still be in reset.
  task automatic reset_ring(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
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


  // IDLE AFTER THE RESET HOLD
  // RUN stays in the ring through rst_n, so with RUN = 1 the engine fetches it again after the
  // hold and waits for a block with IDLE at 0.
  task automatic test_idle_reset();
    load_case("short");
    expect_status(0, 0, 0, 0, 0, 1, "idle_reset: after the first rst_n");

    // Long reset in idle
    reset_clk(200);
    expect_status(0, 0, 0, 0, 0, 1, "idle_reset: after a reset of 200 cycles");

    // RUN 1 with no block, then rst_n
    configure(0, "idle_reset");
    set_run(1'b1);
    wait_clk(STATUS_SETTLE);
    awake_for(1000, "idle_reset: RUN 1 waiting for a block");
    reset_clk(4);
    wait_clk(STATUS_SETTLE);
    awake_for(1000, "idle_reset: RUN 1 waiting for a block after rst_n");

    // The waiting dwell ends with RUN 0
    rpt_hold = 1'b1;
    releases.delete();
    push_blocks(case_block[0], 2);
    awake_until_released(1, 12000, "idle_reset: dwell after rst_n");
    set_run(1'b0);
    awake_until_offered(14000, "idle_reset: second block and read-out");
    rpt_hold = 1'b0;
    wait_reports(1, 200, "idle_reset");
    compare_report(0, 0, 0, 0, host_sets, "idle_reset");
    expect_status(0, 0, 1, 1, host_sets, 1, "idle_reset: after the report");
  endtask

  // DWELL START FROM IDLE
  task automatic test_idle_start();
    load_case("short");
    expect_status(0, 0, 0, 0, 0, 1, "idle_start: after rst_n");

    // Blocks and a commit with RUN 0
    configure(0, "idle_start");
    push_blocks(case_block[0], 2);
    wait_taken(2 * BLOCK_WORDS, 3000, "idle_start");
    expect_status(0, 0, 1, 0, 0, 1, "idle_start: both halves full with RUN 0");

    // Dwell
    rpt_hold = 1'b1;
    releases.delete();
    set_run(1'b1);
    wait_clk(STATUS_SETTLE);
    awake_until_released(1, 12000, "idle_start: start fetch and first block");
    set_run(1'b0);
    awake_until_offered(14000, "idle_start: second block and read-out");
    expect_status(0, 1, 1, 0, host_sets, 0, "idle_start: report waiting");
    rpt_hold = 1'b0;
    wait_reports(1, 200, "idle_start");
    compare_report(0, 0, 0, 0, host_sets, "idle_start");
    expect_status(0, 0, 1, 1, host_sets, 1, "idle_start: after the report");
  endtask

  // BACK-TO-BACK DWELLS
  // Dwell 0's read-out and report overlap dwell 1, so IDLE stays 0 from the first start fetch
  // to dwell 1's report.
  task automatic test_back_to_back();
    load_case("stall");
    configure(0, "back_to_back");
    releases.delete();
    push_blocks(case_block[0], 4);
    set_run(1'b1);
    wait_clk(STATUS_SETTLE);
    awake_until_released(3, 3 * 11000, "back_to_back: dwell 0 and dwell 1's first block");
    set_run(1'b0);
    awake_until_reports(1, 11000, "back_to_back: dwell 0's report");
    rpt_hold = 1'b1;
    awake_until_offered(14000, "back_to_back: dwell 1's second block and read-out");
    rpt_hold = 1'b0;
    wait_reports(2, 200, "back_to_back");
    compare_report(0, 0, 0, 0, host_sets, "back_to_back: dwell 0");
    compare_report(1, 0, 1, 1, host_sets, "back_to_back: dwell 1");
    expect_status(0, 0, 1, 2, host_sets, 1, "back_to_back: after both reports");
  endtask

  // READ-OUTS THAT END INTO IDLE
  task automatic test_readout_idle();
    load_case("stall");
    configure(0, "readout_idle");

    // One dwell
    rpt_hold = 1'b1;
    releases.delete();
    push_blocks(case_block[0], 2);
    set_run(1'b1);
    wait_clk(STATUS_SETTLE);
    awake_until_released(1, 12000, "readout_idle: first block");
    set_run(1'b0);
    awake_until_offered(14000, "readout_idle: second block and read-out");
    rpt_hold = 1'b0;
    wait_reports(1, 200, "readout_idle");
    compare_report(0, 0, 0, 0, host_sets, "readout_idle: dwell 0");
    expect_status(0, 0, 1, 1, host_sets, 1, "readout_idle: after dwell 0");

    // Two dwells whose second read-out waits behind a held report
    // Dwell 2's last block ends within a block of its first release.
    rpt_hold = 1'b1;
    releases.delete();
    push_blocks(case_block[0], 4);
    set_run(1'b1);
    wait_clk(STATUS_SETTLE);
    awake_until_released(3, 3 * 11000, "readout_idle: dwells 1 and 2");
    set_run(1'b0);
    if (releases.size() < 3)
      return;
    awake_for(releases[2] + BLOCK_LIMIT + 1100 - cycle, "readout_idle: dwell 2's read-out waiting behind report 1");
    expect_status(1, 1, 1, 1, host_sets, 0, "readout_idle: read-out waiting");
    rpt_hold = 1'b0;
    wait_reports(2, 200, "readout_idle");
    rpt_hold = 1'b1;
    awake_until_offered(4000, "readout_idle: dwell 2's read-out after report 1");
    rpt_hold = 1'b0;
    wait_reports(3, 200, "readout_idle");
    compare_report(1, 0, 0, 1, host_sets, "readout_idle: dwell 1");
    compare_report(2, 0, 1, 2, host_sets, "readout_idle: dwell 2");
    expect_status(0, 0, 1, 3, host_sets, 1, "readout_idle: after dwell 2");
  endtask

  // A REPORT WAITING BEHIND RPT_READY WITH RUN = 0
  // The engine's clocks stop while the report waits, and IDLE must stay 0 until its last word
  // has left, because a host that stops clk would strand the report.
  task automatic test_report_wait();
    load_case("short");
    configure(0, "report_wait");
    rpt_hold = 1'b1;
    releases.delete();
    push_blocks(case_block[0], 2);
    set_run(1'b1);
    wait_clk(STATUS_SETTLE);
    awake_until_released(1, 12000, "report_wait: first block");
    set_run(1'b0);
    awake_until_offered(14000, "report_wait: second block and read-out");

    // Whole report held
    awake_for(3000, "report_wait: report held with RUN 0");
    expect_status(0, 1, 1, 0, host_sets, 0, "report_wait: report held");

    // Last word held
    pause_after = REPORT_WORDS - 1;
    rpt_hold = 1'b0;
    while (held.size() < REPORT_WORDS - 1) begin
      if (cycle > releases[0] + 2 * BLOCK_LIMIT + 8000) begin
        fail($sformatf("report_wait: %0d words of the report arrived", held.size()));
        return;
      end
      @(negedge clk);
    end
    awake_for(2000, "report_wait: last word held");
    expect_status(0, 1, 1, 0, host_sets, 0, "report_wait: last word held");

    // Last word
    pause_after = 0;
    wait_reports(1, 200, "report_wait");
    compare_report(0, 0, 0, 0, host_sets, "report_wait");
    expect_status(0, 0, 1, 1, host_sets, 1, "report_wait: after the last word");
  endtask

  // RST_N IN IDLE
  task automatic test_rst_idle();
    int received;
    load_case("short");
    configure(0, "rst_idle");
    push_blocks(case_block[0], 2);
    dwell_from_idle(0, 0, 0, "rst_idle: dwell before the resets");
    expect_status(0, 0, 1, 1, host_sets, 1, "rst_idle: idle after the dwell");

    // Resets of 4 to 7 cycles
    for (int k = 0; k < 4; k++) begin
      wait_clk(7 * k + 3);
      reset_clk(4 + k);
      expect_status(0, 0, 0, 0, 0, 1, $sformatf("rst_idle: after a reset of %0d cycles", 4 + k));
    end

    // Reset while a report waits
    received = reports.size();
    rpt_hold = 1'b1;
    releases.delete();
    push_blocks(case_block[0], 2);
    set_run(1'b1);
    wait_clk(STATUS_SETTLE);
    awake_until_released(1, 12000, "rst_idle: first block");
    set_run(1'b0);
    awake_until_offered(14000, "rst_idle: second block and read-out");
    awake_for(1000, "rst_idle: report held");
    reset_clk(4);
    rpt_hold = 1'b0;
    expect_status(0, 0, 0, 0, 0, 1, "rst_idle: after rst_n dropped the waiting report");
    if (reports.size() != received || held.size() != 0)
      fail("rst_idle: words of the report that rst_n dropped arrived");

    // Dwell after the resets
    push_blocks(case_block[0], 2);
    dwell_from_idle(0, 0, 0, "rst_idle: dwell after the resets");
    expect_status(0, 0, 1, 1, host_sets, 1, "rst_idle: after the last dwell");
  endtask

  // BIST FROM IDLE
  // The run bit keeps IDLE at 0 from its rise until 16 cycles after it falls, whether run falls
  // by the TAP or by trst_n.
  task automatic test_bist_idle();
    logic [3:0] captured;
    longint     started;
    march_order = 1'b1;
    if (sram_checkers != 24)
      fail($sformatf("bist_idle: %0d SRAM checkers bound, expected 24", sram_checkers));
    expect_status(0, 0, 0, 0, 0, 1, "bist_idle: before the test");
    tap_instruction(IR_MBIST, "bist_idle");

    // Test
    bist_command(1'b1, 1'b0, captured);
    started = cycle;
    wait_clk(STATUS_SETTLE);
    awake_for(BIST_LIMIT - 1000, "bist_idle: during the test");
    wait_until(started + BIST_LIMIT + 60);
    bist_expect(4'b0101, "bist_idle: test done");
    awake_for(500, "bist_idle: done with run still 1");
    bist_clear("bist_idle");
    expect_status(0, 0, 0, 0, 0, 1, "bist_idle: after run fell");

    // Test ended by trst_n
    bist_command(1'b1, 1'b1, captured);
    wait_clk(STATUS_SETTLE);
    awake_for(1000, "bist_idle: test before trst_n");
    reset_tap(2);
    tap_instruction(IR_MBIST, "bist_idle");
    bist_expect(4'b0000, "bist_idle: after trst_n");
    expect_status(0, 0, 0, 0, 0, 1, "bist_idle: after trst_n ended the test");

    // Test restarted by rst_n with run still 1
    bist_command(1'b1, 1'b0, captured);
    wait_clk(2000);
    reset_clk(4);
    started = cycle;
    wait_clk(STATUS_SETTLE);
    awake_for(BIST_LIMIT - 1000, "bist_idle: test restarted by rst_n");
    wait_until(started + BIST_LIMIT + 60);
    bist_expect(4'b0101, "bist_idle: restarted test done");
    bist_clear("bist_idle: restarted test");
    expect_status(0, 0, 0, 0, 0, 1, "bist_idle: after the restarted test");
    reset_clk(4);
    expect_status(0, 0, 0, 0, 0, 1, "bist_idle: after rst_n");
  endtask

  // SCAN FRAMES
  // Frames are counted from the release of rst_n in scan mode.
  logic [51:0] frame_outputs = '0;
  bit          frame_check = 1'b0;
  bit          frame_quiet = 1'b0;
  longint      frame_origin = 0;
  int          frame_changes = 0;

  always @(negedge clk) begin : scan_frames
    logic [51:0] outputs;
    longint      position;
    outputs = {rpt_valid, rpt_first, rpt_data, smp_ready, ring_out_valid, ring_out_data};
    position = cycle - frame_origin;
    if (frame_check && outputs !== frame_outputs) begin
      frame_changes++;
      if (frame_quiet)
        fail($sformatf("scan_idle: outputs changed at clk edge %0d after rst_n, with no domain clocked", position));
      else if (position % 5 != 0)
        fail($sformatf("scan_idle: outputs changed at clk edge %0d after rst_n, in cycle %0d of a frame", position, position % 5));
    end
    frame_outputs = outputs;
  end


  // SCAN MODE FROM IDLE
  // The ring domain runs on clk_top in scan mode, so STATUS is not read there. The idle checker,
  // where it is bound, holds IDLE at 0 for the whole of scan mode.
  task automatic test_scan_idle();
    logic [31:0] captured;
    load_case("short");
    expect_status(0, 0, 0, 0, 0, 1, "scan_idle: before scan mode");

    // Scan mode through the TAP
    tap_instruction(IR_SCAN_MODE, "scan_idle");
    tap_shift(1'b0, 1, 32'h1, captured);
    if (captured[0] !== 1'b0)
      fail("scan_idle: TEST_CTRL captured scan mode before it was set");
    checks_on = 1'b0;
    tap_shift(1'b0, 1, 32'h1, captured);
    if (captured[0] !== 1'b1)
      fail("scan_idle: TEST_CTRL did not capture scan mode");
    scan_window = 1'b1;

    // Empty, shift and capture frames
    scramble = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(3);
    rst_n = 1'b1;
    frame_origin = cycle + 1;
    frame_changes = 0;
    frame_quiet = 1'b1;
    frame_check = 1'b1;
    wait_clk(40);
    frame_quiet = 1'b0;
    for (int phase = 0; phase < 4; phase++) begin
      @(negedge clk);
      scan_en = phase % 2 == 0;
      wait_clk(40);
    end
    frame_check = 1'b0;
    scramble = 1'b0;
    if (frame_changes == 0)
      fail("scan_idle: the outputs never changed in the shift and capture frames");
    $display("scan_idle: %0d output changes in shift and capture frames, each in cycle 0", frame_changes);

    // Back to func
    // The SRAM checkers stop looking for scan mode before the update that clears it, because the
    // engine may touch an SRAM as soon as it leaves scan mode and before the resets.
    scan_window = 1'b0;
    tap_shift(1'b0, 1, 32'h0, captured);
    if (captured[0] !== 1'b1)
      fail("scan_idle: TEST_CTRL lost scan mode during the frames");
    tap_shift(1'b0, 1, 32'h0, captured);
    if (captured[0] !== 1'b0)
      fail("scan_idle: TEST_CTRL did not clear scan mode");
    wait_clk(20);
    reset_clk(8);
    reset_ring(8);
    checks_on = 1'b1;
    ring_expect(REG_COMMIT, 16'h0000, "scan_idle: SETS after the ring reset");
    expect_status(0, 0, 0, 0, 0, 1, "scan_idle: after scan mode and the resets");

    // Dwell
    configure(0, "scan_idle");
    push_blocks(case_block[0], 2);
    dwell_from_idle(0, 0, 0, "scan_idle: dwell after scan mode");
    expect_status(0, 0, 1, 1, host_sets, 1, "scan_idle: after the dwell");
  endtask

  // REVISION 2 THROUGH THE RING AND THE TAP
  task automatic test_revision();
    logic [15:0] stored;
    logic [31:0] captured;

    // Ring
    ring_expect(REG_ID, RING_ID, "revision: ID");
    ring_access(RING_WRITE, REG_ID, 16'hFFFF, stored);
    if (stored !== RING_ID)
      fail($sformatf("revision: the response to a write of ID is %04h, expected %04h", stored, RING_ID));
    ring_expect(REG_ID, RING_ID, "revision: ID after a write");
    wait_clk(STATUS_SETTLE);
    ring_access(RING_WRITE, REG_STATUS, 16'hFFFF, stored);
    if (stored !== 16'h0008)
      fail($sformatf("revision: the response to a write of STATUS is %04h, expected 0008 with IDLE", stored));

    // TAP, IDCODE selected by trst_n, by the instruction and by Test-Logic-Reset
    tap_shift(1'b0, 32, 32'h0, captured);
    if (captured !== IDCODE)
      fail($sformatf("revision: IDCODE after trst_n is %08h, expected %08h", captured, IDCODE));
    tap_instruction(IR_BYPASS, "revision");
    tap_instruction(IR_IDCODE, "revision");
    tap_shift(1'b0, 32, 32'hFFFF_FFFF, captured);
    if (captured !== IDCODE)
      fail($sformatf("revision: IDCODE after the instruction is %08h, expected %08h", captured, IDCODE));
    reset_tap(2);
    tap_shift(1'b0, 32, 32'h0, captured);
    if (captured !== IDCODE)
      fail($sformatf("revision: IDCODE after a second trst_n is %08h, expected %08h", captured, IDCODE));
    $display("revision: ID %04h and IDCODE %08h through the ring and the TAP", RING_ID, IDCODE);
  endtask

  // RUNS
  initial begin : bench
    string test_name;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    flat = $test$plusargs("flat=top");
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
      "idle_reset": watchdog = 40000;
      "idle_start": watchdog = 40000;
      "back_to_back": watchdog = 60000;
      "readout_idle": watchdog = 80000;
      "report_wait": watchdog = 40000;
      "rst_idle": watchdog = 80000;
      "bist_idle": watchdog = 40000;
      "scan_idle": watchdog = 40000;
      "revision": watchdog = 10000;
      default: begin
        fail($sformatf("unknown run '%s'", test_name));
        finish_bench();
      end
    endcase
    $display("run %s with clk at %0.3f ns%s", test_name, clk_period, flat ? ", top flattened" : "");

    #(1ps);
    if (idle_checkers != 1 && !flat)
      fail($sformatf("%0d idle checkers bound to acq_top, expected 1", idle_checkers));

    initial_reset();
    case (test_name)
      "idle_reset": test_idle_reset();
      "idle_start": test_idle_start();
      "back_to_back": test_back_to_back();
      "readout_idle": test_readout_idle();
      "report_wait": test_report_wait();
      "rst_idle": test_rst_idle();
      "bist_idle": test_bist_idle();
      "scan_idle": test_scan_idle();
      "revision": test_revision();
      default: ;
    endcase
    wait_clk(10);
    if (!flat && (idle_edges == 0 || awake_edges == 0))
      fail($sformatf("the idle checker judged %0d clk edges with IDLE at 1 and %0d at 0, expected some of each", idle_edges,
                     awake_edges));
    finish_bench();
  end

endmodule
