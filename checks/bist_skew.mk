# BIST CONTROL SKEW
# The TAP and the top's BIST engines with one of the run and inject wires
# 0.3 ns slower than the other, and the Update-DR edge swept over a clk
# period. Once on the sources and once on the ECO copy.
SKEW_DIR := $(BUILD)/checks/bist_skew
SKEW_BENCH := tb/acq_bist_skew_tb.sv
SKEW_CASES := 4

.PHONY: bist-skew
bist-skew: mo-src
	@failed=0; \
	for set in rtl $(MO_LEVEL); do \
	  log=$(SKEW_DIR)/$$set/skew.log; \
	  design=$$([ $$set = rtl ] && echo design.json || echo designs/$$set.json); \
	  DESIGN=$$design tclsh tests/xcheck/files.tcl $(SKEW_DIR)/$$set/files.f $(SKEW_BENCH) || exit 1; \
	  $(call simulate,$(SKEW_DIR)/$$set/files.f,acq_bist_skew_tb,,$$log); status=$$?; \
	  grep -E '^(PASS|FAIL|BENCH FAIL) ' $$log | sed "s|^|$$set: |"; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] || grep -q '^FAIL \|BENCH FAIL' $$log \
	    || [ $$(grep -c '^PASS ' $$log) -ne $(SKEW_CASES) ]; then \
	    echo "bist-skew $$set failed ($$log)"; failed=1; \
	  else \
	    echo "$$set: BENCH PASS"; \
	  fi; \
	done; \
	test $$failed -eq 0
