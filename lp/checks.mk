# OWN CHECKS OF THE GATED LEVELS
# Release 1.0's checks on the gated layouts, as checks/pair.mk writes them
# for a partition and its top, and the clock check with a report of every
# gated clock net.
lp_equivalence = $(call gated_equivalence,$(1),$(2),$(3),$(4),$(5),$(6))
$(eval $(call pair_checks,LP,lp,gated))

# CLOCK CHECKS
# Both routed levels at the slow and fast corner, the top flat with every
# partition copy, as for release 1.0. Every gated net is then listed with its
# fanout and its worst sink slew at the typical corner, at which sign-off
# judges clock slew, and at the slow corner for the record. The faults are
# the pair's partition copy with release 1.0's clock faults, alone and in the
# top, and a gated copy that lost one leaf buffer below a gate.
LP_GATED_FAULT := $(LP_PART_TIMING)/gated_fault
LP_GATED_CORNERS := typ slow
# $(1) level, $(2) log, $(3) corner, $(4) partition layout, $(5) more environment
lp_clocks = $(call lp_check_layout,$(1),scripts/check_clocks.tcl,$(2),CORNER=$(3) PARTITION_LAYOUT=$(4) $(5))
lp_gated = $(call lp_check_layout,$(1),scripts/check_gated_clocks.tcl,$(2),CORNER=$(3) PARTITION_LAYOUT=$(4) $(5))

lp-clocks: lp-clocks-fault
	@mkdir -p $(LP_PART_TIMING) $(LP_TOP_TIMING)
	@failed=0; \
	for corner in $(TIMING_CORNERS); do \
	  $(foreach level,$(LP_LEVELS),log=$(call lp_dir,$(level))/checks/timing/clocks_$$corner.log; \
	  $(call lp_clocks,$(level),$$log,$$corner,$(LP_PART_LAYOUT)) || failed=1; \
	  grep -E $(VERDICT_LINES)'|^clock check' $$log || echo "clock check $(level) $$corner gave no verdict ($$log)";) \
	done; \
	for corner in $(LP_GATED_CORNERS); do \
	  $(foreach level,$(LP_LEVELS),log=$(call lp_dir,$(level))/checks/timing/gated_$$corner.log; \
	  $(call lp_gated,$(level),$$log,$$corner,$(LP_PART_LAYOUT)) || { [ $$corner = slow ] || failed=1; }; \
	  grep -E $(VERDICT_LINES)'|^gated clock' $$log || echo "gated clock check $(level) $$corner gave no verdict ($$log)";) \
	done; \
	test $$failed -eq 0

$(LP_GATED_FAULT)/acq_part/final.spef: $(LP_PART_ROUTED) scripts/gated_clock_fault.tcl
	@mkdir -p $(@D)
	@$(call lp_check_layout,$(LP_PART),scripts/gated_clock_fault.tcl,$(LP_GATED_FAULT)/fault.log,\
	  LAYOUT=$(LP_PART_LAYOUT) OUT=$(@D))

lp-clocks-fault: $(LP_CLOCK_FAULT)/acq_part/final.spef $(LP_GATED_FAULT)/acq_part/final.spef $(LP_TOP_ROUTED)
	@mkdir -p $(LP_PART_TIMING) $(LP_TOP_FAULT)
	@if $(call lp_clocks,$(LP_PART),$(LP_CLOCK_FAULT)/clocks.log,slow,,LAYOUT=$(LP_CLOCK_FAULT)/acq_part); then \
	  echo "clock check passed a gated partition with planted faults"; exit 1; \
	fi
	@for item in parasitics coverage insertion-clk skew-clk sram512-u_diff-u_sram pin_registers; do \
	  grep -q "^FAIL .*-$(LP_PART)-slow-$$item " $(LP_CLOCK_FAULT)/clocks.log || { echo "missed $$item"; exit 1; }; \
	done
	@grep -q '^FAIL .*-$(LP_PART)-hold_cells ' $(LP_CLOCK_FAULT)/clocks.log
	@if $(call lp_clocks,$(LP_TOP),$(LP_TOP_FAULT)/clocks.log,slow,$(LP_CLOCK_FAULT)/acq_part); then \
	  echo "clock check passed a gated top with a faulty partition"; exit 1; \
	fi
	@for item in insertion-clk_part0 skew-clk_part3 sram512-u_part1-u_diff-u_sram crossing_registers; do \
	  grep -q "^FAIL .*-$(LP_TOP)-slow-$$item " $(LP_TOP_FAULT)/clocks.log || { echo "missed $$item"; exit 1; }; \
	done
	@grep -q '^FAIL .*-$(LP_TOP)-hold_cells-engine ' $(LP_TOP_FAULT)/clocks.log
	@if $(call lp_gated,$(LP_PART),$(LP_GATED_FAULT)/gated.log,typ,,LAYOUT=$(LP_GATED_FAULT)/acq_part); then \
	  echo "gated clock check passed a gated partition without a leaf buffer"; exit 1; \
	fi
	@grep -q '^FAIL .*gated_clocks-$(LP_PART)-typ-.*over a limit' $(LP_GATED_FAULT)/gated.log
	@echo "clock check rejects release 1.0's clock faults in the gated levels and a gated net of more than eight sinks"
