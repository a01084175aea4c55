# OWN CHECKS OF THE ECO LEVEL
# The spared top's checks on the ECO layout, each after its planted fault,
# with the spared partition in every copy. The chain check takes the used
# spare flops as chain members, since their clocks are no longer tied.
MO_CHECKS := $(MO_DIR)/checks
MO_TIMING := $(MO_CHECKS)/timing
MO_ROUTED := $(addprefix $(MO_DIR)/final,.def .v .spef)
MO_NETLISTS := $(SP_PART_LAYOUT)/final.v $(MO_DIR)/final.v
MO_DESIGN := designs/$(MO_LEVEL).json
mo_check_layout = $(call layout,$(MO_LEVEL),$(1),$(2),BUILD_DIR=$(MO_DIR) PARTITION_VIEWS=$(SP_VIEWS) $(3))
$(MO_LEVEL)_role := acq_top
$(MO_LEVEL)_grade := mo
$(MO_LEVEL)_views_dir := $(SP_VIEWS)
$(foreach mode,func shift capture bist,$(eval $(MO_LEVEL)_$(mode)_sdc := constraints/acq_top/$(mode).sdc))

MO_OWN_CHECKS := mo-scan mo-scan-sim mo-xcheck mo-bist mo-clocks mo-flat-timing mo-check-views
.PHONY: mo-checks $(MO_OWN_CHECKS) mo-scan-fault mo-xcheck-fault mo-bist-fault
mo-checks: $(MO_OWN_CHECKS)

# SCAN CHAINS
# The chains as routed, against the ECO stage's record of them. The fault
# copy cuts the top's first chain and joins the next two.
MO_SCAN_FAULT := $(MO_CHECKS)/scan_fault
MO_SCAN_SIM := $(MO_CHECKS)/scan
MO_SCAN_RECORD := $(MO_DIR)/reports/scan_chains.txt
MO_TOP_CHAINS = $(shell awk '$$1 == "chain" {print $$2}' $(MO_SCAN_RECORD))
mo_scan_check = LEVEL=acq_top GRADE=mo LAYOUT=$(1) PARTITION_LAYOUT=$(SP_PART_LAYOUT) PARTITION_VIEWS=$(SP_VIEWS) \
  $(SCAN_CHECK) > $(2) 2>&1
mo-scan: mo-scan-fault $(MO_DIR)/final.def
	@mkdir -p $(MO_CHECKS)
	@$(call mo_scan_check,$(MO_DIR)/final.def,$(MO_CHECKS)/scan_check.txt); status=$$?; \
	grep -E '^(PASS|FAIL|PENDING|STALE) |^scan check' $(MO_CHECKS)/scan_check.txt; \
	test $$status -eq 0
	@if $(call mo_scan_check,$(MO_SCAN_FAULT)/acq_top/final.def,$(MO_SCAN_FAULT)/check.txt); then \
	  echo "scan check passed an ECO top with a cut and a joined chain"; exit 1; \
	fi
	@grep -q '^FAIL .*-ports ' $(MO_SCAN_FAULT)/check.txt
	@grep -q '^FAIL .*-length ' $(MO_SCAN_FAULT)/check.txt
	@echo "scan check rejects the cut and the joined chain of the ECO top"

mo-scan-fault: $(MO_DIR)/final.def $(MO_SCAN_RECORD)
	@mkdir -p $(MO_SCAN_FAULT)/acq_top/reports $(MO_SCAN_FAULT)/acq_part/reports
	@cp $(MO_SCAN_RECORD) $(MO_SCAN_FAULT)/acq_top/reports/
	@cp $(SP_PART_LAYOUT)/reports/scan_chains.txt $(MO_SCAN_FAULT)/acq_part/reports/
	@LEVEL=acq_top GRADE=mo CUT_CHAIN=$(word 1,$(MO_TOP_CHAINS)) JOIN_CHAINS="$(wordlist 2,3,$(MO_TOP_CHAINS))" DEF=$< \
	  OUT=$(MO_SCAN_FAULT)/acq_top/final.def NETLIST=$(MO_SCAN_FAULT)/acq_top/final.v PARTITION_VIEWS=$(SP_VIEWS) \
	  openroad -no_init -no_splash -exit tests/scan/scan_fault.tcl > $(MO_SCAN_FAULT)/fault.log 2>&1

# Every chain flushed, the ECO's chain through its used spare among them
mo-scan-sim: mo-scan-fault $(MO_DIR)/final.v
	@tclsh tests/scan/prepare.tcl $(MO_SCAN_SIM) $(MO_DIR) $(SP_PART_LAYOUT) $(MO_DIR)/final.v
	@tclsh tests/scan/prepare.tcl $(MO_SCAN_SIM)/fault $(MO_SCAN_FAULT)/acq_top $(SP_PART_LAYOUT) \
	  $(MO_SCAN_FAULT)/acq_top/final.v
	@if $(call simulate,$(MO_SCAN_SIM)/fault/files.f,scan_tb,+chains=$(MO_SCAN_SIM)/fault/chains.hex,$(MO_SCAN_SIM)/fault/scan.log); then \
	  echo "scan flush passed an ECO top with a cut and a joined chain"; exit 1; \
	fi
	@echo "scan flush fails on the ECO top with a cut and a joined chain"
	@$(call simulate,$(MO_SCAN_SIM)/files.f,scan_tb,+chains=$(MO_SCAN_SIM)/chains.hex,$(MO_SCAN_SIM)/scan.log); status=$$?; \
	  grep -v '^ *Time:' $(MO_SCAN_SIM)/scan.log | tail -n 4; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(MO_SCAN_SIM)/scan.log)" = "SCAN PASS"

# FOUR-STATE RESET CHECK
# The ECO netlist with the spared partition's, from the patched sources'
# package, with the used spares present.
MO_XCHECK := $(MO_CHECKS)/xcheck
mo_xcheck_files = DESIGN=$(MO_DESIGN) tclsh tests/xcheck/files.tcl $(MO_XCHECK)/$(1)/files.f tests/xcheck/xcheck_tb.sv $(2)
mo_xcheck_run = $(call simulate,$(MO_XCHECK)/$(1)/files.f,xcheck_tb,,$(MO_XCHECK)/$(1)/xcheck.log); status=$$?; \
  tclsh tests/xcheck/verdict.tcl $(MO_XCHECK)/$(1)/xcheck.log mo-netlist > $(MO_XCHECK)/$(1)/verdict.txt; verdict=$$?
mo-xcheck: mo-xcheck-fault
	@$(call mo_xcheck_files,netlist,$(MO_NETLISTS))
	@$(call mo_xcheck_run,netlist); \
	cat $(MO_XCHECK)/netlist/verdict.txt; \
	if [ $$status -ne 0 ] || [ $$verdict -ne 0 ]; then echo "xcheck failed ($(MO_XCHECK)/netlist/xcheck.log)"; exit 1; fi

mo-xcheck-fault: $(MO_NETLISTS) $(MO_SRC)/stamp
	@mkdir -p $(MO_XCHECK)/fault
	@tclsh tests/xcheck/reset_fault.tcl $(MO_DIR)/final.v $(MO_XCHECK)/fault/acq_top.v '$(XCHECK_FAULT_REGISTER)'
	@$(call mo_xcheck_files,fault,$(SP_PART_LAYOUT)/final.v $(MO_XCHECK)/fault/acq_top.v)
	@$(call mo_xcheck_run,fault); \
	if [ $$status -eq 0 ] && [ $$verdict -eq 0 ]; then echo "xcheck passed an ECO top whose $(XCHECK_FAULT_REGISTER) has no reset"; exit 1; fi; \
	grep -q '^FAIL .*xcheck-mo-netlist-$(lastword $(subst ., ,$(XCHECK_FAULT_REGISTER))) ' $(MO_XCHECK)/fault/verdict.txt
	@echo "xcheck finds $(XCHECK_FAULT_REGISTER) of the ECO top unknown when its reset pin is tied off"

# MEMORY BIST
# All 24 SRAMs from idle at 8 ns, on the ECO netlist
MO_BIST := $(MO_CHECKS)/bist
MO_PERIOD = $(shell jq -r '.clocks[0].period_ns' $(MO_DESIGN))
mo_bist_files = DESIGN=$(MO_DESIGN) tclsh tests/xcheck/files.tcl $(MO_BIST)/$(1)/files.f tests/bist/bist_tb.sv $(2)
mo-bist: mo-bist-fault
	@$(call mo_bist_files,netlist,$(MO_NETLISTS))
	@$(call simulate,$(MO_BIST)/netlist/files.f,bist_tb,+period_ns=$(MO_PERIOD),$(MO_BIST)/netlist/bist.log); status=$$?; \
	  grep -v '^ *Time:' $(MO_BIST)/netlist/bist.log | tail -n 6; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(MO_BIST)/netlist/bist.log)" = "BIST PASS"

mo-bist-fault: $(MO_NETLISTS) $(MO_SRC)/stamp
	@tclsh tests/bist/sram_fault.tcl $(MO_DIR)/final.v $(MO_BIST)/fault/acq_top.v $(BIST_FAULT_MACRO)
	@$(call mo_bist_files,fault,$(SP_PART_LAYOUT)/final.v $(MO_BIST)/fault/acq_top.v)
	@if $(call simulate,$(MO_BIST)/fault/files.f,bist_tb,+period_ns=$(MO_PERIOD),$(MO_BIST)/fault/bist.log); then \
	  echo "BIST passed an ECO top with a stuck data bit in $(BIST_FAULT_MACRO)"; exit 1; \
	fi
	@grep -q 'run: MBIST register {fail, done, inject, run} = 1101' $(MO_BIST)/fault/bist.log
	@echo "BIST reports fail for a stuck data bit in $(BIST_FAULT_MACRO) of the ECO top"

# CLOCK CHECKS AND FLAT TIMING
# The ECO top flat with the spared partition in every copy, by the scripts
# whose planted faults the spared levels' checks reject (make sp-clocks,
# make sp-flat-timing), and every gated net with its fanout and slew.
mo-clocks: $(MO_ROUTED) $(SP_PART_ROUTED)
	@mkdir -p $(MO_TIMING)
	@failed=0; \
	for corner in $(TIMING_CORNERS); do \
	  log=$(MO_TIMING)/clocks_$$corner.log; \
	  $(call mo_check_layout,scripts/check_clocks.tcl,$$log,CORNER=$$corner PARTITION_LAYOUT=$(SP_PART_LAYOUT)) || failed=1; \
	  grep -E $(VERDICT_LINES)'|^clock check' $$log || echo "clock check $$corner gave no verdict ($$log)"; \
	done; \
	for corner in $(SP_GATED_CORNERS); do \
	  log=$(MO_TIMING)/gated_$$corner.log; \
	  $(call mo_check_layout,scripts/check_gated_clocks.tcl,$$log,CORNER=$$corner PARTITION_LAYOUT=$(SP_PART_LAYOUT)) \
	    || { [ $$corner = slow ] || failed=1; }; \
	  grep -E $(VERDICT_LINES)'|^gated clock' $$log || echo "gated clock check $$corner gave no verdict ($$log)"; \
	done; \
	test $$failed -eq 0

mo-flat-timing: $(MO_ROUTED) $(SP_PART_ROUTED)
	@mkdir -p $(MO_TIMING)
	@failed=0; \
	for mode in $(TIMING_MODES); do \
	  for corner in $(TIMING_CORNERS); do \
	    log=$(MO_TIMING)/flat_$${mode}_$$corner.log; \
	    $(call mo_check_layout,scripts/flat_timing.tcl,$$log,CORNER=$$corner MODE=$$mode REPORT_DIR=$(MO_TIMING)/flat \
	      PARTITION_LAYOUT=$(SP_PART_LAYOUT)) || failed=1; \
	    grep -E $(VERDICT_LINES)'|^flat timing' $$log || echo "flat timing $$mode $$corner gave no verdict ($$log)"; \
	  done; \
	done; \
	test $$failed -eq 0

# STRICT ANTENNA DECK
# The ECO's GDS under the stricter copy of the kit's deck (checks/antenna.mk),
# outside the own checks of make signoff, since it runs for half an hour
mo-antenna: antenna-$(MO_LEVEL)

# HAND-OFF VIEWS
# The ECO top's views from its routed layout, by release 1.0's rules and
# scripts; the partition's are the spared one's. The view check takes the
# release 1.4 set with the same planted faults as 1.0's.
$(MO_LEVEL)_dir := $(MO_DIR)
$(MO_LEVEL)_config := $(call level_files,$(MO_LEVEL),config.tcl)
$(eval $(call handoff_rules,$(MO_LEVEL)))
MO_HANDOFF_VIEWS := $(call handoff_views,$(MO_LEVEL))
MO_VIEWS_FAULT := $(MO_CHECKS)/views_fault
MO_VIEWS_PLANTED := $(MO_VIEWS_FAULT)/$(MO_LEVEL)_typ.lib $(MO_VIEWS_FAULT)/$(MO_LEVEL).lef \
  $(MO_VIEWS_FAULT)/$(MO_LEVEL)_shift.sdc
MO_VIEWS_REPLACED := $($(MO_LEVEL)_handoff)/$(MO_LEVEL)_typ.lib $($(MO_LEVEL)_handoff)/$(MO_LEVEL).lef \
  $($(MO_LEVEL)_handoff)/$(MO_LEVEL)_shift.sdc
.PHONY: mo-views mo-check-views mo-check-views-fault
mo-views: $(MO_HANDOFF_VIEWS)
views: mo-views
check-views: mo-check-views

mo-check-views: mo-check-views-fault
	@mkdir -p $(MO_CHECKS)
	@$(call check_views,$(MO_HANDOFF_VIEWS),$(MO_CHECKS)/views.txt); status=$$?; \
	  cat $(MO_CHECKS)/views.txt; \
	  test $$status -eq 0 && echo "view check: $(words $(MO_HANDOFF_VIEWS)) views of the ECO level" || { echo "view check failed"; exit 1; }

mo-check-views-fault: $(MO_HANDOFF_VIEWS)
	@rm -rf $(MO_VIEWS_FAULT)
	@mkdir -p $(MO_VIEWS_FAULT)
	@: > $(MO_VIEWS_FAULT)/$(MO_LEVEL)_typ.lib
	@{ cat $($(MO_LEVEL)_handoff)/$(MO_LEVEL)_shift.sdc; echo "source $(SIGNOFF_SDC)"; } > $(MO_VIEWS_FAULT)/$(MO_LEVEL)_shift.sdc
	@if $(call check_views,$(MO_VIEWS_PLANTED) $(filter-out $(MO_VIEWS_REPLACED),$(MO_HANDOFF_VIEWS)),$(MO_VIEWS_FAULT)/check.txt); then \
	  echo "view check passed a list with planted faults"; exit 1; \
	fi
	@grep -q '^FAIL empty .*/$(MO_LEVEL)_typ.lib$$' $(MO_VIEWS_FAULT)/check.txt
	@grep -q '^FAIL missing .*/$(MO_LEVEL).lef$$' $(MO_VIEWS_FAULT)/check.txt
	@grep -q '^FAIL sources .*/$(MO_LEVEL)_shift.sdc$$' $(MO_VIEWS_FAULT)/check.txt
	@test $$(grep -c '^FAIL ' $(MO_VIEWS_FAULT)/check.txt) -eq 3
	@echo "view check rejects the empty, the missing and the sourcing view of the ECO level"
