# OWN CHECKS OF THE SPEED GRADE
# Release 1.0's checks on the grade's layouts, each after its planted fault.
# GRADE_PART_LAYOUT holds the grade's partition and its views, and
# GRADE_TOP_LAYOUT its top. Each check writes into the checks folder of the
# layout that it judges, and a check of both levels into the top's.
GRADE_PART_LAYOUT ?= $(BUILD)/$(GRADE_PART)
GRADE_TOP_LAYOUT ?= $(BUILD)/$(GRADE_TOP)
GRADE_VIEWS := $(GRADE_PART_LAYOUT)/views
GRADE_PART_CHECKS := $(GRADE_PART_LAYOUT)/checks
GRADE_TOP_CHECKS := $(GRADE_TOP_LAYOUT)/checks
GRADE_DESIGN := designs/$(GRADE_TOP).json
GRADE_PART_ROUTED := $(addprefix $(GRADE_PART_LAYOUT)/final,.def .v .spef)
GRADE_TOP_ROUTED := $(addprefix $(GRADE_TOP_LAYOUT)/final,.def .v .spef)
GRADE_NETLISTS := $(GRADE_PART_LAYOUT)/final.v $(GRADE_TOP_LAYOUT)/final.v

include tools/grade_checks.mk

# The layout folders are given again after the ones that layout sets, and the
# later setting is the one that the scripts see.
grade_dir = $(if $(filter $(GRADE_TOP),$(1)),$(GRADE_TOP_LAYOUT),$(GRADE_PART_LAYOUT))
grade_check_layout = $(call layout,$(1),$(2),$(3),BUILD_DIR=$(call grade_dir,$(1)) PARTITION_VIEWS=$(GRADE_VIEWS) $(4))

GRADE_OWN_CHECKS := grade-floorplan grade-scan grade-scan-sim grade-xcheck grade-bist grade-equivalence grade-clocks \
  grade-flat-timing grade-ir-shift
.PHONY: grade-checks $(GRADE_OWN_CHECKS) grade-floorplan-fault grade-utilization-fault grade-scan-fault grade-xcheck-fault \
  grade-bist-fault grade-equivalence-fault grade-clocks-fault grade-flat-timing-fault grade-ir-shift-fault
grade-checks: $(GRADE_OWN_CHECKS)

# FLOORPLAN
# Each level from its scan-swap database, placement and final DEF, as for
# release 1.0. Once on a top copy with a turned partition and a cell in the
# keep-out, and on a partition copy that lost a tenth of its cells.
grade_floorplan_def = LEVEL=$($(1)_role) GRADE=$(GRADE) STAGE=$(2) DEF=$(3) PARTITION_VIEWS=$(GRADE_VIEWS) $(FLOORPLAN_CHECK)
grade_floorplan = report=$(call grade_dir,$(1))/checks/floorplan.txt; \
  $(call grade_check_layout,$(1),scripts/check_floorplan.tcl,$$report,STAGE=floorplan DB=$(call grade_dir,$(1))/scan.odb) \
    || failed=1; \
  for stage in place final; do \
    $(call grade_floorplan_def,$(1),$$stage,$(call grade_dir,$(1))/$$stage.def) >> $$report 2>&1 || failed=1; \
  done; \
  grep -E '^(PASS|FAIL|PENDING|STALE|INFO) |^floorplan check' $$report;

grade-floorplan: grade-floorplan-fault grade-utilization-fault \
    $(foreach level,$(GRADE_LEVELS),$(addprefix $(call grade_dir,$(level))/,scan.odb place.def final.def))
	@mkdir -p $(GRADE_PART_CHECKS) $(GRADE_TOP_CHECKS)
	@failed=0; \
	$(call grade_floorplan,$(GRADE_PART)) \
	$(call grade_floorplan,$(GRADE_TOP)) \
	test $$failed -eq 0

grade-floorplan-fault: $(GRADE_TOP_LAYOUT)/place.def $(GRADE_VIEWS)/acq_part.lef
	@mkdir -p $(GRADE_TOP_CHECKS)/floorplan_fault
	@DEF=$< OUT=$(GRADE_TOP_CHECKS)/floorplan_fault/place.def PARTITION_VIEWS=$(GRADE_VIEWS) \
	  openroad -no_init -no_splash -exit scripts/floorplan_fault.tcl > $(GRADE_TOP_CHECKS)/floorplan_fault/fault.log 2>&1
	@if $(call grade_floorplan_def,$(GRADE_TOP),place,$(GRADE_TOP_CHECKS)/floorplan_fault/place.def) \
	    > $(GRADE_TOP_CHECKS)/floorplan_fault/check.txt 2>&1; then \
	  echo "floorplan check passed a grade top with planted faults"; exit 1; \
	fi
	@grep -q '^FAIL .*floorplan-$(GRADE_TOP)-partition_orientation' $(GRADE_TOP_CHECKS)/floorplan_fault/check.txt
	@grep -q '^FAIL .*floorplan-$(GRADE_TOP)-keepout' $(GRADE_TOP_CHECKS)/floorplan_fault/check.txt
	@echo "floorplan check rejects the planted faults on the grade top (partition orientation, keep-out)"

grade-utilization-fault: $(GRADE_PART_LAYOUT)/scan.odb
	@mkdir -p $(GRADE_PART_CHECKS)/utilization_fault
	@$(call grade_check_layout,$(GRADE_PART),scripts/utilization_fault.tcl,$(GRADE_PART_CHECKS)/utilization_fault/fault.log,\
	  DB=$< OUT=$(GRADE_PART_CHECKS)/utilization_fault/scan.odb)
	@if $(call grade_check_layout,$(GRADE_PART),scripts/check_floorplan.tcl,$(GRADE_PART_CHECKS)/utilization_fault/check.txt,\
	    STAGE=floorplan DB=$(GRADE_PART_CHECKS)/utilization_fault/scan.odb); then \
	  echo "floorplan check passed a grade partition with a tenth of its cells gone"; exit 1; \
	fi
	@grep -q '^FAIL .*floorplan-$(GRADE_PART)-utilization' $(GRADE_PART_CHECKS)/utilization_fault/check.txt
	@echo "floorplan check rejects the grade partition sized for cells it does not hold"

# SCAN CHAINS
# The chains of both placed levels, the top's with the grade partition's
# record. The fault copy cuts partition chain 2 and joins chains 0 and 1.
GRADE_SCAN_FAULT := $(GRADE_PART_CHECKS)/scan_fault
GRADE_SCAN_SIM := $(GRADE_TOP_CHECKS)/scan
grade_scan_check = LEVEL=$($(1)_role) GRADE=$(GRADE) LAYOUT=$(2) PARTITION_LAYOUT=$(GRADE_PART_LAYOUT) \
  PARTITION_VIEWS=$(GRADE_VIEWS) $(SCAN_CHECK) > $(3) 2>&1

grade-scan: grade-scan-fault $(GRADE_TOP_LAYOUT)/place.def
	@failed=0; \
	$(foreach level,$(GRADE_LEVELS),\
	  $(call grade_scan_check,$(level),$(call grade_dir,$(level))/place.def,$(call grade_dir,$(level))/checks/scan_check.txt) \
	    || failed=1; \
	  grep -E '^(PASS|FAIL|PENDING|STALE) |^scan check' $(call grade_dir,$(level))/checks/scan_check.txt;) \
	test $$failed -eq 0

grade-scan-fault: $(GRADE_PART_LAYOUT)/place.def
	@mkdir -p $(GRADE_SCAN_FAULT)/acq_part/reports
	@cp $(GRADE_PART_LAYOUT)/reports/scan_chains.txt $(GRADE_SCAN_FAULT)/acq_part/reports/
	@GRADE=$(GRADE) DEF=$< OUT=$(GRADE_SCAN_FAULT)/acq_part/place.def NETLIST=$(GRADE_SCAN_FAULT)/acq_part/place.v \
	  PARTITION_VIEWS=$(GRADE_VIEWS) openroad -no_init -no_splash -exit tests/scan/scan_fault.tcl > $(GRADE_SCAN_FAULT)/fault.log 2>&1
	@if $(call grade_scan_check,$(GRADE_PART),$(GRADE_SCAN_FAULT)/acq_part/place.def,$(GRADE_SCAN_FAULT)/check.txt); then \
	  echo "scan check passed a grade partition with a cut and a joined chain"; exit 1; \
	fi
	@grep -q '^FAIL .*scan-$(GRADE_PART)-ports ' $(GRADE_SCAN_FAULT)/check.txt
	@grep -q '^FAIL .*scan-$(GRADE_PART)-length ' $(GRADE_SCAN_FAULT)/check.txt
	@echo "scan check rejects the cut and the joined chain of the grade partition"

# The flush shifts at 8 ns in both releases, so the bench is release 1.0's.
grade-scan-sim: grade-scan-fault $(GRADE_TOP_LAYOUT)/place.v $(GRADE_PART_LAYOUT)/place.v
	@tclsh tests/scan/prepare.tcl $(GRADE_SCAN_SIM) $(GRADE_TOP_LAYOUT) $(GRADE_PART_LAYOUT)
	@tclsh tests/scan/prepare.tcl $(GRADE_SCAN_SIM)/fault $(GRADE_TOP_LAYOUT) $(GRADE_SCAN_FAULT)/acq_part
	@if $(call simulate,$(GRADE_SCAN_SIM)/fault/files.f,scan_tb,+chains=$(GRADE_SCAN_SIM)/fault/chains.hex,$(GRADE_SCAN_SIM)/fault/scan.log); then \
	  echo "scan flush passed a grade partition with a cut and a joined chain"; exit 1; \
	fi
	@echo "scan flush fails on the grade partition with a cut and a joined chain"
	@$(call simulate,$(GRADE_SCAN_SIM)/files.f,scan_tb,+chains=$(GRADE_SCAN_SIM)/chains.hex,$(GRADE_SCAN_SIM)/scan.log); status=$$?; \
	  grep -v '^ *Time:' $(GRADE_SCAN_SIM)/scan.log | tail -n 4; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(GRADE_SCAN_SIM)/scan.log)" = "SCAN PASS"

# FOUR-STATE RESET CHECK
# The grade's final netlists with the package of its sources. Its RTL is
# release 1.1's, which the ECO level's check covers.
GRADE_XCHECK := $(GRADE_TOP_CHECKS)/xcheck
grade_xcheck_files = DESIGN=$(GRADE_DESIGN) tclsh tests/xcheck/files.tcl $(GRADE_XCHECK)/$(1)/files.f \
  tests/xcheck/xcheck_tb.sv $(2)
grade_xcheck_run = $(call simulate,$(GRADE_XCHECK)/$(1)/files.f,xcheck_tb,,$(GRADE_XCHECK)/$(1)/xcheck.log); status=$$?; \
  tclsh tests/xcheck/verdict.tcl $(GRADE_XCHECK)/$(1)/xcheck.log $(GRADE)-netlist > $(GRADE_XCHECK)/$(1)/verdict.txt; verdict=$$?
grade-xcheck: grade-xcheck-fault
	@$(call grade_xcheck_files,netlist,$(GRADE_NETLISTS))
	@$(call grade_xcheck_run,netlist); \
	cat $(GRADE_XCHECK)/netlist/verdict.txt; \
	if [ $$status -ne 0 ] || [ $$verdict -ne 0 ]; then echo "xcheck failed ($(GRADE_XCHECK)/netlist/xcheck.log)"; exit 1; fi

grade-xcheck-fault: $(GRADE_NETLISTS) $(ECO_SRC)/stamp
	@mkdir -p $(GRADE_XCHECK)/fault
	@tclsh tests/xcheck/reset_fault.tcl $(GRADE_TOP_LAYOUT)/final.v $(GRADE_XCHECK)/fault/acq_top.v '$(XCHECK_FAULT_REGISTER)'
	@$(call grade_xcheck_files,fault,$(GRADE_PART_LAYOUT)/final.v $(GRADE_XCHECK)/fault/acq_top.v)
	@$(call grade_xcheck_run,fault); \
	if [ $$status -eq 0 ] && [ $$verdict -eq 0 ]; then echo "xcheck passed a grade top whose $(XCHECK_FAULT_REGISTER) has no reset"; exit 1; fi; \
	grep -q '^FAIL .*xcheck-$(GRADE)-netlist-$(lastword $(subst ., ,$(XCHECK_FAULT_REGISTER))) ' $(GRADE_XCHECK)/fault/verdict.txt
	@echo "xcheck finds $(XCHECK_FAULT_REGISTER) of the grade top unknown when its reset pin is tied off"

# MEMORY BIST
# All 24 SRAMs at the grade's main clock, from its design description.
GRADE_BIST := $(GRADE_TOP_CHECKS)/bist
GRADE_PERIOD = $(shell jq -r '.clocks[0].period_ns' $(GRADE_DESIGN))
grade_bist_files = DESIGN=$(GRADE_DESIGN) tclsh tests/xcheck/files.tcl $(GRADE_BIST)/$(1)/files.f tests/bist/bist_tb.sv $(2)
grade-bist: grade-bist-fault
	@$(call grade_bist_files,netlist,$(GRADE_NETLISTS))
	@$(call simulate,$(GRADE_BIST)/netlist/files.f,bist_tb,+period_ns=$(GRADE_PERIOD),$(GRADE_BIST)/netlist/bist.log); status=$$?; \
	  grep -v '^ *Time:' $(GRADE_BIST)/netlist/bist.log | tail -n 6; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(GRADE_BIST)/netlist/bist.log)" = "BIST PASS"

grade-bist-fault: $(GRADE_NETLISTS) $(ECO_SRC)/stamp
	@tclsh tests/bist/sram_fault.tcl $(GRADE_TOP_LAYOUT)/final.v $(GRADE_BIST)/fault/acq_top.v $(BIST_FAULT_MACRO)
	@$(call grade_bist_files,fault,$(GRADE_PART_LAYOUT)/final.v $(GRADE_BIST)/fault/acq_top.v)
	@if $(call simulate,$(GRADE_BIST)/fault/files.f,bist_tb,+period_ns=$(GRADE_PERIOD),$(GRADE_BIST)/fault/bist.log); then \
	  echo "BIST passed a grade top with a stuck data bit in $(BIST_FAULT_MACRO)"; exit 1; \
	fi
	@grep -q 'run: MBIST register {fail, done, inject, run} = 1101' $(GRADE_BIST)/fault/bist.log
	@echo "BIST reports fail for a stuck data bit in $(BIST_FAULT_MACRO) of the grade top"

# EQUIVALENCE
# Each final netlist against the grade's sources, the partition a black box
# at the top, with release 1.0's planted faults.
GRADE_PART_EQUIVALENCE := $(GRADE_PART_CHECKS)/equivalence
GRADE_TOP_EQUIVALENCE := $(GRADE_TOP_CHECKS)/equivalence
grade-equivalence: grade-equivalence-fault
	@$(call grade_equivalence,$(GRADE_PART),$(GRADE_PART_LAYOUT)/final.v,$(GRADE_PART_EQUIVALENCE)/acq_part,,0)
	@$(call grade_equivalence,$(GRADE_TOP),$(GRADE_TOP_LAYOUT)/final.v,$(GRADE_TOP_EQUIVALENCE)/acq_top,acq_part,1)

grade-equivalence-fault: $(GRADE_NETLISTS) $(ECO_SRC)/stamp
	@$(call grade_equivalence,$(GRADE_PART),$(GRADE_PART_LAYOUT)/final.v,$(GRADE_PART_EQUIVALENCE)/acq_part_fault,,0,\
	  $(EQUIVALENCE_PART_FAULT)); \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "equivalence gave exit $$status on a grade partition with a changed gate, expected 1"; exit 1; fi
	@$(call grade_equivalence,$(GRADE_TOP),$(GRADE_TOP_LAYOUT)/final.v,$(GRADE_TOP_EQUIVALENCE)/acq_top_fault,acq_part,1,\
	  $(EQUIVALENCE_TOP_FAULT)); \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "equivalence gave exit $$status on a grade top with a changed gate, expected 1"; exit 1; fi
	@echo "equivalence finds the changed gates in $(EQUIVALENCE_PART_FAULT) and $(EQUIVALENCE_TOP_FAULT) of the grade"

# CLOCK CHECKS
# Both routed levels at the slow and fast corner, the top flat with every
# partition copy. The 512x64's clock is judged by its scheduled offset. The
# faults are a partition copy whose macro clock is late by about the offset,
# and one with release 1.0's clock faults, each alone and in the top.
GRADE_PART_TIMING := $(GRADE_PART_CHECKS)/timing
GRADE_TOP_TIMING := $(GRADE_TOP_CHECKS)/timing
GRADE_OFFSET_FAULT := $(GRADE_PART_TIMING)/offset_fault
GRADE_CLOCK_FAULT := $(GRADE_PART_TIMING)/fault
GRADE_TOP_FAULT := $(GRADE_TOP_TIMING)/fault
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

$(GRADE_CLOCK_FAULT)/acq_part/final.spef: $(GRADE_PART_ROUTED) scripts/clock_fault.tcl
	@mkdir -p $(@D)
	@tclsh scripts/clock_fault.tcl $(GRADE_PART_LAYOUT) $(@D)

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

# FLAT TIMING
# The grade top with the routed partition in every copy, each mode with the
# grade's constraints for it, one corner a session. Once with the faulty
# partition copy.
grade_flat = $(call grade_check_layout,$(GRADE_TOP),scripts/flat_timing.tcl,$(1),CORNER=$(2) MODE=$(3) REPORT_DIR=$(4) \
  PARTITION_LAYOUT=$(5))

grade-flat-timing: grade-flat-timing-fault
	@failed=0; \
	for mode in $(TIMING_MODES); do \
	  for corner in $(TIMING_CORNERS); do \
	    log=$(GRADE_TOP_TIMING)/flat_$${mode}_$$corner.log; \
	    $(call grade_flat,$$log,$$corner,$$mode,$(GRADE_TOP_TIMING)/flat,$(GRADE_PART_LAYOUT)) || failed=1; \
	    grep -E $(VERDICT_LINES)'|^flat timing' $$log || echo "flat timing $$mode $$corner gave no verdict ($$log)"; \
	  done; \
	done; \
	test $$failed -eq 0

grade-flat-timing-fault: $(GRADE_CLOCK_FAULT)/acq_part/final.spef $(GRADE_TOP_ROUTED)
	@mkdir -p $(GRADE_TOP_FAULT)
	@for corner in $(TIMING_CORNERS); do \
	  log=$(GRADE_TOP_FAULT)/flat_func_$$corner.log; \
	  if $(call grade_flat,$$log,$$corner,func,$(GRADE_TOP_FAULT)/flat,$(GRADE_CLOCK_FAULT)/acq_part); then \
	    echo "flat timing passed a grade top with a faulty partition"; exit 1; \
	  fi; \
	  for item in parasitics setup hold; do \
	    grep -q "^FAIL .*flat-$(GRADE)-func-$$corner-$$item " $$log || { echo "missed $$item at $$corner"; exit 1; }; \
	  done; \
	done
	@echo "flat timing rejects the grade top with a faulty partition at both corners"

# SHIFT-MODE DROP
# The partition's own run gives the load and drop that the top adds. Once on
# copies with one pin shape a rail left on the partition and without the
# top's east taps.
GRADE_IR_PARTITION := $(GRADE_PART_TIMING)/ir/ir_shift.txt
GRADE_PART_IR_FAULT := $(GRADE_PART_TIMING)/ir_fault
GRADE_TOP_IR_FAULT := $(GRADE_TOP_TIMING)/ir_fault
# $(1) grade level, $(2) log, $(3) report folder, $(4) more environment
grade_ir = $(call grade_check_layout,$(1),scripts/ir_shift.tcl,$(2),CORNER=$(IR_CORNER) REPORT_DIR=$(3) $(4))

grade-ir-shift: grade-ir-shift-fault
	@failed=0; \
	$(call grade_ir,$(GRADE_PART),$(GRADE_PART_TIMING)/ir_shift.log,$(dir $(GRADE_IR_PARTITION))) || failed=1; \
	grep -E $(VERDICT_LINES)'|^shift drop' $(GRADE_PART_TIMING)/ir_shift.log || echo "no verdict for the grade partition"; \
	$(call grade_ir,$(GRADE_TOP),$(GRADE_TOP_TIMING)/ir_shift.log,$(GRADE_TOP_TIMING)/ir,PARTITION_RESULT=$(GRADE_IR_PARTITION)) \
	  || failed=1; \
	grep -E $(VERDICT_LINES)'|^shift drop' $(GRADE_TOP_TIMING)/ir_shift.log || echo "no verdict for the grade top"; \
	test $$failed -eq 0

grade-ir-shift-fault: $(GRADE_PART_ROUTED) $(GRADE_TOP_ROUTED) $(GRADE_VIEWS)/acq_part.lef $(GRADE_VIEWS)/acq_part_$(IR_CORNER).lib
	@mkdir -p $(GRADE_PART_IR_FAULT) $(GRADE_TOP_IR_FAULT)
	@$(call grade_check_layout,$(GRADE_PART),scripts/ir_fault.tcl,$(GRADE_PART_IR_FAULT)/fault.log,OUT=$(GRADE_PART_IR_FAULT)/acq_part)
	@$(call grade_check_layout,$(GRADE_TOP),scripts/ir_fault.tcl,$(GRADE_TOP_IR_FAULT)/fault.log,OUT=$(GRADE_TOP_IR_FAULT)/acq_top)
	@if $(call grade_ir,$(GRADE_PART),$(GRADE_PART_IR_FAULT)/check.log,$(GRADE_PART_IR_FAULT)/report,\
	    LAYOUT=$(GRADE_PART_IR_FAULT)/acq_part); then \
	  echo "drop check passed a grade partition fed at one pin shape a rail"; exit 1; \
	fi
	@grep -q '^FAIL .*ir-shift-$(GRADE_PART)-VDD ' $(GRADE_PART_IR_FAULT)/check.log
	@if $(call grade_ir,$(GRADE_TOP),$(GRADE_TOP_IR_FAULT)/check.log,$(GRADE_TOP_IR_FAULT)/report,\
	    LAYOUT=$(GRADE_TOP_IR_FAULT)/acq_top PARTITION_RESULT=$(GRADE_PART_IR_FAULT)/report/ir_shift.txt); then \
	  echo "drop check passed a grade top without its east taps"; exit 1; \
	fi
	@grep -q '^FAIL .*ir-shift-$(GRADE_TOP)-VSS ' $(GRADE_TOP_IR_FAULT)/check.log
	@grep -q '^FAIL .*ir-shift-$(GRADE)-VDD ' $(GRADE_TOP_IR_FAULT)/check.log
	@echo "drop check rejects the grade partition with one pin shape a rail and the grade top without its east taps"
