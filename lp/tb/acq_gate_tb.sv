module acq_gate_tb;

  import acq_pkg::SCAN_CHAINS;
  import acq_bench_pkg::*;
  import acq_gate_pkg::*;

  localparam string CASES = "build/acq_top_eco/src/tests/cases/";
  localparam int BLOCK_WORDS = 512;
  localparam int REPORT_WORDS = 17;
  localparam int MAX_BLOCKS = 8;
  localparam int MAX_REPORTS = 4;

  localparam logic [3:0] IR_SCAN_MODE = 4'b0010;
  localparam logic [3:0] IR_MBIST = 4'b0011;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  localparam logic [1:0] RING_WRITE = 2'b01;
  localparam logic [1:0] RING_READ = 2'b10;
  localparam logic [1:0] RING_RESPONSE = 2'b11;
  localparam logic [5:0] RING_NODE = 6'd1;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_COMMIT = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_DWELLS = 8'h11;
  localparam logic [7:0] SETTINGS [11] = '{8'h02, 8'h03, 8'h04, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F};

  // LIMITS
  localparam int BLOCK_LIMIT = 9472;
  localparam int DWELL_BLOCK_LIMIT = 9778;
  localparam int BIST_LIMIT = 6000;
  localparam int RING_DELIVERY = 50;   // 20 ring_clk cycles in clk cycles
  localparam int GATED_PERCENT = 90;   // least share of an idle window's edges with every gate closed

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
  bit ungated = 1'b0;   // function checks alone, for RTL without idle gating

  task automatic finish_bench();
    int total;
    total = bench_errors + ring_errors + tap_errors + port_errors + checker_errors + quiet_violations;
    $display("ring checker: %0d words compared, %0d frames answered, %0d passed on, %0d writes dropped", ring_words, ring_answered,
             ring_passed, ring_dropped);
    $display("tap checker: %0d tdo samples outside the shift states", tap_samples);
    $display("port checker: %0d clk cycles checked", port_cycles);
    $display("gate checker: %0d of %0d clk edges in func reached no gated clock", stopped_edges, func_edges);
    for (gate_rule_t rule = GLITCH; rule < RULES; rule = gate_rule_t'(rule + 1))
      if (gate_violations[rule] != 0)
        $display("gate checker: %0d violations of rule %s", gate_violations[rule], rule.name());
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
  int          rpt_percent = 100;
  int          pause_after = 0;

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
    rpt_ready <= !rpt_hold && !(pause_after > 0 && held.size() >= pause_after) && $urandom_range(99) < rpt_percent;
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

  // No ring word comes on edges 1 to 4 after the release, where the node may still be in reset.
  task automatic reset_ring(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
  endtask

  // GATING
  typedef struct packed {
    longint stopped;
    longint edges;
  } gate_mark_t;

  function automatic gate_mark_t gate_mark();
    return '{stopped_edges, func_edges};
  endfunction

  task automatic expect_gated_since(input gate_mark_t mark, input string label, input bit required = 1'b1);
    longint stopped;
    longint edges;
    stopped = stopped_edges - mark.stopped;
    edges = func_edges - mark.edges;
    if (ungated || !required)
      $display("%s: %0d of %0d clk edges reached no gated clock (not judged)", label, stopped, edges);
    else if (edges == 0 || stopped * 100 < edges * GATED_PERCENT)
      fail($sformatf("%s: %0d of %0d clk edges reached no gated clock, expected at least %0d%%", label, stopped, edges,
                     GATED_PERCENT));
    else
      $display("%s: %0d of %0d clk edges reached no gated clock", label, stopped, edges);
  endtask

  task automatic expect_gated(input int cycles, input string label);
    gate_mark_t mark;
    mark = gate_mark();
    wait_clk(cycles);
    expect_gated_since(mark, label);
  endtask

  task automatic expect_awake_since(input gate_mark_t mark, input string label);
    longint stopped;
    longint edges;
    stopped = stopped_edges - mark.stopped;
    edges = func_edges - mark.edges;
    if (ungated)
      $display("%s: %0d of %0d clk edges reached no gated clock (not judged)", label, stopped, edges);
    else if (edges == 0 || stopped != 0)
      fail($sformatf("%s: %0d of %0d clk edges reached no gated clock, expected none", label, stopped, edges));
    else
      $display("%s: every one of %0d clk edges reached the gated clocks", label, edges);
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

  // IDLE TO DWELL START
  task automatic test_idle_start();
    gate_mark_t mark;
    longint     run_at;
    longint     wake;
    load_case("short");
    expect_gated(500, "idle_start: idle after rst_n");

    // Blocks waiting with RUN 0
    configure(0, "idle_start");
    push_blocks(case_block[0], 2);
    wait_taken(2 * BLOCK_WORDS, 3000, "idle_start");
    wait_clk(20);
    mark = gate_mark();
    expect_status(0, 0, 1, 0, 0, "idle_start: both halves full with RUN 0");
    wait_clk(300);
    if (smp_ready !== 1'b0 || words_taken != 2 * BLOCK_WORDS)
      fail($sformatf("idle_start: smp_ready is %b after %0d words with RUN 0, expected the stream stalled", smp_ready, words_taken));
    expect_gated_since(mark, "idle_start: both halves full");

    // Dwell start and wake-up
    releases.delete();
    set_run(1'b1);
    run_at = cycle;
    wait_releases(1, 12000, "idle_start");
    if (releases.size() == 0)
      return;
    wake = releases[0] - run_at;
    if (wake > RING_DELIVERY + 306 + BLOCK_LIMIT)
      fail($sformatf("idle_start: the first block was released %0d cycles after RUN, more than %0d", wake,
                     RING_DELIVERY + 306 + BLOCK_LIMIT));
    else
      $display("idle_start: the first block was released %0d cycles after RUN", wake);

    // Report and idle
    set_run(1'b0);
    wait_reports(1, 14000, "idle_start");
    compare_report(0, 0, 0, 0, host_sets, "idle_start");
    expect_status(0, 0, 1, 1, host_sets, "idle_start: after the report");
    expect_gated(500, "idle_start: idle after the report");
  endtask

  // BACK-TO-BACK DWELLS
  task automatic test_back_to_back();
    gate_mark_t mark;
    longint     interval;
    load_case("stall");
    configure(0, "back_to_back");
    set_run(1'b1);
    releases.delete();
    push_blocks(case_block[0], 4);

    // No gated edge while dwell 0's read-out overlaps dwell 1
    wait_releases(1, 12000, "back_to_back");
    mark = gate_mark();
    wait_releases(3, 2 * 11000, "back_to_back");
    set_run(1'b0);
    if (releases.size() < 3)
      return;
    wait_until(releases[2] + 1000);
    expect_awake_since(mark, "back_to_back: from the first release into dwell 1's second block");

    // Reports
    wait_reports(2, 3 * 11000, "back_to_back");
    compare_report(0, 0, 0, 0, host_sets, "back_to_back: dwell 0");
    compare_report(1, 0, 1, 1, host_sets, "back_to_back: dwell 1");

    // Block intervals
    interval = releases[1] - releases[0];
    if (interval > BLOCK_LIMIT)
      fail($sformatf("back_to_back: blocks 0 and 1 released %0d cycles apart, more than %0d", interval, BLOCK_LIMIT));
    $display("back_to_back: %0d cycles between the releases of blocks 0 and 1", interval);
    interval = releases[2] - releases[1];
    if (interval > DWELL_BLOCK_LIMIT)
      fail($sformatf("back_to_back: blocks 1 and 2 released %0d cycles apart across the dwells, more than %0d", interval,
                     DWELL_BLOCK_LIMIT));
    $display("back_to_back: %0d cycles between the releases of blocks 1 and 2, across the dwells", interval);

    // Idle
    expect_status(0, 0, 1, 2, host_sets, "back_to_back: after two dwells");
    expect_gated(500, "back_to_back: idle after the reports");
  endtask

  // SETTINGS COMMIT IN IDLE
  task automatic test_commit_idle();
    gate_mark_t mark;
    logic [3:0] sets_a;
    load_case("short");
    load_case("saturate");

    // Dwell on search A
    configure(0, "commit_idle: search A");
    sets_a = host_sets;
    push_blocks(case_block[0], 2);
    dwell_from_idle(0, 0, 0, "commit_idle: dwell 0 on search A");
    expect_status(0, 0, 1, 1, sets_a, "commit_idle: idle after dwell 0");
    expect_gated(300, "commit_idle: idle before the commit");

    // Commit of search B
    mark = gate_mark();
    configure(1, "commit_idle: search B");
    ring_expect(REG_COMMIT, {12'h000, host_sets}, "commit_idle: SETS after the commit");
    expect_status(0, 0, 1, 1, sets_a, "commit_idle: no dwell after the commit");
    expect_gated_since(mark, "commit_idle: writes and commit of search B");

    // Dwell on search B
    push_blocks(case_block[1], 2);
    wait_taken(4 * BLOCK_WORDS, 3000, "commit_idle");
    expect_gated(300, "commit_idle: search B's blocks waiting");
    dwell_from_idle(1, 0, 1, "commit_idle: dwell 1 on search B");
    expect_status(0, 0, 1, 2, host_sets, "commit_idle: after dwell 1");
    expect_gated(500, "commit_idle: idle after dwell 1");
  endtask

  // READ-OUT INTO IDLE BEHIND A STALLED REPORT
  task automatic test_stall_idle();
    gate_mark_t mark;
    load_case("stall");

    // Two dwells behind a held report
    rpt_hold = 1'b1;
    configure(0, "stall_idle");
    set_run(1'b1);
    releases.delete();
    push_blocks(case_block[0], 4);
    wait_releases(3, 3 * 11000, "stall_idle");
    set_run(1'b0);
    wait_offered(11000, "stall_idle: report 0");
    if (releases.size() < 3)
      return;

    // Read-out waiting
    // Dwell 1's last block ends within a block of its first release.
    wait_until(releases[2] + BLOCK_LIMIT + 1100);
    mark = gate_mark();
    expect_status(1, 1, 1, 0, host_sets, "stall_idle: read-out waiting behind report 0");
    wait_clk(1500);
    expect_awake_since(mark, "stall_idle: read-out waiting behind report 0");

    // Report 0 leaves, report 1 stops after five words
    rpt_hold = 1'b0;
    wait_reports(1, 200, "stall_idle");
    pause_after = 5;
    compare_report(0, 0, 0, 0, host_sets, "stall_idle: report 0 after the stall");
    while (held.size() < 5) begin
      if (cycle > releases[2] + 2 * BLOCK_LIMIT + 8000) begin
        fail($sformatf("stall_idle: %0d words of report 1 arrived", held.size()));
        return;
      end
      @(negedge clk);
    end
    // The engine may keep its clocks for a held report, so this window is only measured.
    wait_clk(100);
    mark = gate_mark();
    expect_status(0, 1, 1, 1, host_sets, "stall_idle: report 1 held after five words");
    wait_clk(1500);
    expect_gated_since(mark, "stall_idle: report 1 held in idle", 1'b0);

    // Rest of report 1 and idle
    pause_after = 0;
    rpt_percent = 50;
    wait_reports(2, 200, "stall_idle");
    compare_report(1, 0, 1, 1, host_sets, "stall_idle: report 1 after the hold");
    if (dropped_parts != 0)
      fail("stall_idle: a report was cut short");
    expect_status(0, 0, 1, 2, host_sets, "stall_idle: after both reports");
    expect_gated(500, "stall_idle: idle after both reports");
  endtask

  // RST_N IN IDLE
  task automatic test_rst_idle();
    load_case("short");

    // Dwell and idle
    configure(0, "rst_idle");
    push_blocks(case_block[0], 2);
    dwell_from_idle(0, 0, 0, "rst_idle: dwell before the resets");
    expect_status(0, 0, 1, 1, host_sets, "rst_idle: idle after the dwell");
    expect_gated(300, "rst_idle: idle before the resets");

    // Resets of 4 to 7 cycles
    for (int k = 0; k < 4; k++) begin
      wait_clk(7 * k + 3);
      reset_clk(4 + k);
      wait_clk(100);
      expect_gated(300, $sformatf("rst_idle: idle after a reset of %0d cycles", 4 + k));
    end
    expect_status(0, 0, 0, 0, 0, "rst_idle: after the resets");
    ring_expect(REG_COMMIT, {12'h000, host_sets}, "rst_idle: SETS kept");
    for (int i = 0; i < 11; i++)
      ring_expect(SETTINGS[i], case_cfg[0][SETTINGS[i]], "rst_idle: settings kept");

    // Stream from the first edge after a reset, and a dwell
    reset_clk(4, 1'b1, case_block[0], 2);
    wait_taken(4 * BLOCK_WORDS, 3000, "rst_idle: stream after the last reset");
    expect_gated(300, "rst_idle: blocks waiting after the reset");
    dwell_from_idle(0, 0, 0, "rst_idle: first dwell after the resets");
    expect_status(0, 0, 1, 1, host_sets, "rst_idle: after the dwell");
    expect_gated(500, "rst_idle: idle after the dwell");
  endtask

  // TWO BIST RUNS FROM IDLE
  task automatic test_bist_twice();
    march_order = 1'b1;
    if (sram_checkers != 24)
      fail($sformatf("bist_twice: %0d SRAM checkers bound, expected 24", sram_checkers));
    expect_gated(400, "bist_twice: idle before the first test");
    tap_instruction(IR_MBIST, "bist_twice");

    // First test
    bist_test(1'b0, "bist_twice: first test");
    bist_clear("bist_twice: first test");
    expect_gated(400, "bist_twice: idle between the tests");

    // Second test
    bist_test(1'b0, "bist_twice: second test");
    bist_clear("bist_twice: second test");
    expect_gated(400, "bist_twice: idle after the tests");

    // Reset after BIST
    reset_clk(4);
    expect_gated(400, "bist_twice: idle after rst_n");
  endtask

  // TRST_N DURING A BIST
  // The cut test runs with inject, so that a partition that misses the end of its run keeps a
  // fail bit that the next test shows.
  task automatic test_trst_bist();
    logic [3:0] captured;
    march_order = 1'b1;
    if (sram_checkers != 24)
      fail($sformatf("trst_bist: %0d SRAM checkers bound, expected 24", sram_checkers));
    expect_gated(400, "trst_bist: idle before the test");

    // Test cut by trst_n
    tap_instruction(IR_MBIST, "trst_bist");
    bist_command(1'b1, 1'b1, captured);
    wait_clk(2000);
    bist_expect(4'b1011, "trst_bist: failed compare before trst_n");
    reset_tap(2);
    tap_instruction(IR_MBIST, "trst_bist");
    bist_expect(4'b0000, "trst_bist: just after trst_n");
    tap_idle(40);
    bist_expect(4'b0000, "trst_bist: well after trst_n");
    expect_gated(400, "trst_bist: idle after trst_n");

    // Next test
    bist_test(1'b0, "trst_bist: test after trst_n");
    bist_clear("trst_bist");

    // Reset after BIST
    reset_clk(4);
    expect_gated(400, "trst_bist: idle after rst_n");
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

  // SCAN ENTRY FROM IDLE
  task automatic test_scan_idle();
    logic [31:0] captured;
    load_case("short");
    expect_gated(400, "scan_idle: idle before scan mode");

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
    fork
      reset_clk(8);
      reset_ring(8);
    join
    checks_on = 1'b1;
    ring_expect(REG_ID, 16'hAC01, "scan_idle: ring after scan mode");
    ring_expect(REG_COMMIT, 16'h0000, "scan_idle: SETS after the ring reset");
    expect_gated(400, "scan_idle: idle after scan mode and the resets");

    // Dwell
    configure(0, "scan_idle");
    push_blocks(case_block[0], 2);
    dwell_from_idle(0, 0, 0, "scan_idle: dwell after scan mode");
    expect_status(0, 0, 1, 1, host_sets, "scan_idle: after the dwell");
    expect_gated(500, "scan_idle: idle after the dwell");
  endtask

  // RUNS
  initial begin : bench
    string test_name;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    ungated = $test$plusargs("ungated");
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
      "idle_start": watchdog = 40000;
      "back_to_back": watchdog = 60000;
      "commit_idle": watchdog = 60000;
      "stall_idle": watchdog = 60000;
      "rst_idle": watchdog = 60000;
      "bist_twice": watchdog = 30000;
      "trst_bist": watchdog = 30000;
      "scan_idle": watchdog = 40000;
      default: begin
        fail($sformatf("unknown run '%s'", test_name));
        finish_bench();
      end
    endcase
    $display("run %s with clk at %0.3f ns%s", test_name, clk_period, ungated ? ", gating not judged" : "");

    #(1ps);
    if (gate_checkers == 0 && !ungated)
      fail("no gate checker is bound to acq_top");

    initial_reset();
    case (test_name)
      "idle_start": test_idle_start();
      "back_to_back": test_back_to_back();
      "commit_idle": test_commit_idle();
      "stall_idle": test_stall_idle();
      "rst_idle": test_rst_idle();
      "bist_twice": test_bist_twice();
      "trst_bist": test_trst_bist();
      "scan_idle": test_scan_idle();
      default: ;
    endcase
    wait_clk(10);
    finish_bench();
  end

endmodule
