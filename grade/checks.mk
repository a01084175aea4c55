# OWN CHECKS OF THE SPEED GRADE
# Release 1.0's checks on the grade's layouts, as checks/pair.mk writes them
# for a partition and its top, and the clock check with the 512x64's
# scheduled offset.
include tools/grade_checks.mk
$(eval $(call pair_checks,GRADE,grade,grade))

# CLOCK CHECKS
# Both routed levels at the slow and fast corner, the top flat with every
# partition copy. The 512x64's clock is judged by its scheduled offset. The
# faults are a partition copy whose macro clock is late by about the offset,
# and the pair's copy with release 1.0's clock faults, each alone and in the
# top.
GRADE_OFFSET_FAULT := $(GRADE_PART_TIMING)/offset_fault
# $(1) grade level, $(2) log, $(3) corner, $(4) partition layout, $(5) more environment
grade_clocks = $(call grade_check_layout,$(1),scripts/check_clocks.tcl,$(2),CORNER=$(3) PARTITION_LAYOUT=$(4) $(5))

grade-clocks: grade-clocks-fault
	@mkdir -p $(GRADE_PART_TIMING) $(GRADE_TOP_TIMING)
	@failed=0; \
	for corner in $(TIMING_CORNERS); do \
	  $(foreach level,$(GRADE_LEVELS),log=$(call grade_dir,$(level))/checks/timing/clocks_$$corner.log; \
	  $(call grade_clocks,$(level),$$log,$$corner,$(GRADE_PART_LAYOUT)) || failed=1; \
	  grep -E $(VERDICT_LINES)'|^clock check' $$log || echo "clock check $(level) $$corner gave no verdict ($$log)";) \
	done; \
	test $$failed -eq 0

$(GRADE_OFFSET_FAULT)/acq_part/final.spef: $(GRADE_PART_ROUTED) scripts/sram_clock_fault.tcl
	@mkdir -p $(@D)
	@tclsh scripts/sram_clock_fault.tcl $(GRADE_PART_LAYOUT) $(@D)

grade-clocks-fault: $(GRADE_OFFSET_FAULT)/acq_part/final.spef $(GRADE_CLOCK_FAULT)/acq_part/final.spef $(GRADE_TOP_ROUTED)
	@mkdir -p $(GRADE_PART_TIMING) $(GRADE_TOP_FAULT)
	@if $(call grade_clocks,$(GRADE_PART),$(GRADE_OFFSET_FAULT)/clocks.log,slow,,LAYOUT=$(GRADE_OFFSET_FAULT)/acq_part); then \
	  echo "clock check passed a grade partition whose 512x64 clock lost its offset"; exit 1; \
	fi
	@grep -q '^FAIL .*-$(GRADE_PART)-slow-sram512-u_diff-u_sram ' $(GRADE_OFFSET_FAULT)/clocks.log
	@if $(call grade_clocks,$(GRADE_TOP),$(GRADE_TOP_FAULT)/clocks_offset.log,slow,$(GRADE_OFFSET_FAULT)/acq_part); then \
	  echo "clock check passed a grade top whose 512x64 clocks lost their offset"; exit 1; \
	fi
	@for part in 0 1 2 3; do \
	  grep -q "^FAIL .*-$(GRADE_TOP)-slow-sram512-u_part$$part-u_diff-u_sram " $(GRADE_TOP_FAULT)/clocks_offset.log \
	    || { echo "missed the offset of u_part$$part"; exit 1; }; \
	done
	@if $(call grade_clocks,$(GRADE_PART),$(GRADE_CLOCK_FAULT)/clocks.log,slow,,LAYOUT=$(GRADE_CLOCK_FAULT)/acq_part); then \
	  echo "clock check passed a grade partition with planted faults"; exit 1; \
	fi
	@for item in parasitics coverage insertion-clk skew-clk sram512-u_diff-u_sram pin_registers; do \
	  grep -q "^FAIL .*-$(GRADE_PART)-slow-$$item " $(GRADE_CLOCK_FAULT)/clocks.log || { echo "missed $$item"; exit 1; }; \
	done
	@grep -q '^FAIL .*-$(GRADE_PART)-hold_cells ' $(GRADE_CLOCK_FAULT)/clocks.log
	@if $(call grade_clocks,$(GRADE_TOP),$(GRADE_TOP_FAULT)/clocks.log,slow,$(GRADE_CLOCK_FAULT)/acq_part); then \
	  echo "clock check passed a grade top with a faulty partition"; exit 1; \
	fi
	@for item in insertion-clk_part0 skew-clk_part3 sram512-u_part1-u_diff-u_sram crossing_registers; do \
	  grep -q "^FAIL .*-$(GRADE_TOP)-slow-$$item " $(GRADE_TOP_FAULT)/clocks.log || { echo "missed $$item"; exit 1; }; \
	done
	@grep -q '^FAIL .*-$(GRADE_TOP)-hold_cells-engine ' $(GRADE_TOP_FAULT)/clocks.log
	@echo "clock check rejects the late 512x64 clock and release 1.0's clock faults in the grade partition and top"

