module acq_engine_checker
  import acq_bench_pkg::*;
  import acq_spare_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic inject,
  input  logic done,
  input  logic fail
);

  initial engine_checkers++;

  // RESULT OF EACH TEST
  // An engine takes inject with the rise of its run bit. On the fault-free SRAM models every test
  // must end with fail equal to that inject, whatever the other engines report.
  logic run_before = 1'b0;
  logic done_before = 1'b0;
  logic injected = 1'b0;
  bit   testing = 1'b0;

  always @(posedge clk) begin
    if (!watch || scan_window || rst_n !== 1'b1) begin
      testing = 1'b0;
      run_before = 1'b0;
      done_before = 1'b0;
    end else begin
      if (run === 1'b1 && run_before !== 1'b1) begin
        injected = inject;
        testing = 1'b1;
      end else if (run !== 1'b1) begin
        testing = 1'b0;
      end
      if (testing && done === 1'b1 && done_before !== 1'b1) begin
        engine_results++;
        if (injected === 1'b1)
          engines_injected++;
        if (fail !== injected)
          checker_fail($sformatf("%m: test done with fail %b, inject was %b at the start", fail, injected));
      end
      run_before = run;
      done_before = done;
    end
  end

endmodule
