# OWN CHECKS OF A PARTITION AND ITS TOP
# Release 1.0's checks on a second build of the engine, each after its
# planted fault. $(1) is the prefix of the pair's variables (PREFIX_PART,
# PREFIX_TOP, PREFIX_LEVELS and the tag PREFIX), $(2) the prefix of its
# targets and helper functions, and $(3) the word for it in messages. The
# pair provides $(2)_equivalence. PREFIX_PART_LAYOUT holds the partition and
# its views, and PREFIX_TOP_LAYOUT the top. Each check writes into the checks
# folder of the layout that it judges, and a check of both levels into the
# top's. The clock check differs between pairs and stands with each pair.
define pair_checks
$(1)_PART_LAYOUT ?= $$(BUILD)/$$($(1)_PART)
$(1)_TOP_LAYOUT ?= $$(BUILD)/$$($(1)_TOP)
$(1)_VIEWS := $$($(1)_PART_LAYOUT)/views
$(1)_PART_CHECKS := $$($(1)_PART_LAYOUT)/checks
$(1)_TOP_CHECKS := $$($(1)_TOP_LAYOUT)/checks
$(1)_DESIGN := designs/$$($(1)_TOP).json
$(1)_PART_ROUTED := $$(addprefix $$($(1)_PART_LAYOUT)/final,.def .v .spef)
$(1)_TOP_ROUTED := $$(addprefix $$($(1)_TOP_LAYOUT)/final,.def .v .spef)
$(1)_NETLISTS := $$($(1)_PART_LAYOUT)/final.v $$($(1)_TOP_LAYOUT)/final.v

# The layout folders are given again after the ones that layout sets, and the
# later setting is the one that the scripts see.
$(2)_dir = $$(if $$(filter $$($(1)_TOP),$$(1)),$$($(1)_TOP_LAYOUT),$$($(1)_PART_LAYOUT))
$(2)_check_layout = $$(call layout,$$(1),$$(2),$$(3),BUILD_DIR=$$(call $(2)_dir,$$(1)) PARTITION_VIEWS=$$($(1)_VIEWS) $$(4))

$(1)_OWN_CHECKS := $(2)-floorplan $(2)-scan $(2)-scan-sim $(2)-xcheck $(2)-bist $(2)-equivalence $(2)-clocks \
  $(2)-flat-timing $(2)-ir-shift
.PHONY: $(2)-checks $$($(1)_OWN_CHECKS) $(2)-floorplan-fault $(2)-utilization-fault $(2)-scan-fault $(2)-xcheck-fault \
  $(2)-bist-fault $(2)-equivalence-fault $(2)-clocks-fault $(2)-flat-timing-fault $(2)-ir-shift-fault
$(2)-checks: $$($(1)_OWN_CHECKS)

# FLOORPLAN
# Each level from its scan-swap database, placement and final DEF, as for
# release 1.0. Once on a top copy with a turned partition and a cell in the
# keep-out, and on a partition copy that lost a tenth of its cells.
$(2)_floorplan_def = LEVEL=$$($$(1)_role) GRADE=$$($(1)) STAGE=$$(2) DEF=$$(3) PARTITION_VIEWS=$$($(1)_VIEWS) $$(FLOORPLAN_CHECK)
$(2)_floorplan = report=$$(call $(2)_dir,$$(1))/checks/floorplan.txt; \
  $$(call $(2)_check_layout,$$(1),scripts/check_floorplan.tcl,$$$$report,STAGE=floorplan DB=$$(call $(2)_dir,$$(1))/scan.odb) \
    || failed=1; \
  for stage in place final; do \
    $$(call $(2)_floorplan_def,$$(1),$$$$stage,$$(call $(2)_dir,$$(1))/$$$$stage.def) >> $$$$report 2>&1 || failed=1; \
  done; \
  grep -E '^(PASS|FAIL|PENDING|STALE|INFO) |^floorplan check' $$$$report;

$(2)-floorplan: $(2)-floorplan-fault $(2)-utilization-fault \
    $$(foreach level,$$($(1)_LEVELS),$$(addprefix $$(call $(2)_dir,$$(level))/,scan.odb place.def final.def))
	@mkdir -p $$($(1)_PART_CHECKS) $$($(1)_TOP_CHECKS)
	@failed=0; \
	$$(call $(2)_floorplan,$$($(1)_PART)) \
	$$(call $(2)_floorplan,$$($(1)_TOP)) \
	test $$$$failed -eq 0

$(2)-floorplan-fault: $$($(1)_TOP_LAYOUT)/place.def $$($(1)_VIEWS)/acq_part.lef
	@mkdir -p $$($(1)_TOP_CHECKS)/floorplan_fault
	@DEF=$$< OUT=$$($(1)_TOP_CHECKS)/floorplan_fault/place.def PARTITION_VIEWS=$$($(1)_VIEWS) \
	  openroad -no_init -no_splash -exit scripts/floorplan_fault.tcl > $$($(1)_TOP_CHECKS)/floorplan_fault/fault.log 2>&1
	@if $$(call $(2)_floorplan_def,$$($(1)_TOP),place,$$($(1)_TOP_CHECKS)/floorplan_fault/place.def) \
	    > $$($(1)_TOP_CHECKS)/floorplan_fault/check.txt 2>&1; then \
	  echo "floorplan check passed a $(3) top with planted faults"; exit 1; \
	fi
	@grep -q '^FAIL .*floorplan-$$($(1)_TOP)-partition_orientation' $$($(1)_TOP_CHECKS)/floorplan_fault/check.txt
	@grep -q '^FAIL .*floorplan-$$($(1)_TOP)-keepout' $$($(1)_TOP_CHECKS)/floorplan_fault/check.txt
	@echo "floorplan check rejects the planted faults on the $(3) top (partition orientation, keep-out)"

$(2)-utilization-fault: $$($(1)_PART_LAYOUT)/scan.odb
	@mkdir -p $$($(1)_PART_CHECKS)/utilization_fault
	@$$(call $(2)_check_layout,$$($(1)_PART),scripts/utilization_fault.tcl,$$($(1)_PART_CHECKS)/utilization_fault/fault.log,\
	  DB=$$< OUT=$$($(1)_PART_CHECKS)/utilization_fault/scan.odb)
	@if $$(call $(2)_check_layout,$$($(1)_PART),scripts/check_floorplan.tcl,$$($(1)_PART_CHECKS)/utilization_fault/check.txt,\
	    STAGE=floorplan DB=$$($(1)_PART_CHECKS)/utilization_fault/scan.odb); then \
	  echo "floorplan check passed a $(3) partition with a tenth of its cells gone"; exit 1; \
	fi
	@grep -q '^FAIL .*floorplan-$$($(1)_PART)-utilization' $$($(1)_PART_CHECKS)/utilization_fault/check.txt
	@echo "floorplan check rejects the $(3) partition sized for cells it does not hold"

# SCAN CHAINS
# The chains of both placed levels, the top's with the $(3) partition's
# record. The fault copy cuts partition chain 2 and joins chains 0 and 1.
$(1)_SCAN_FAULT := $$($(1)_PART_CHECKS)/scan_fault
$(1)_SCAN_SIM := $$($(1)_TOP_CHECKS)/scan
$(2)_scan_check = LEVEL=$$($$(1)_role) GRADE=$$($(1)) LAYOUT=$$(2) PARTITION_LAYOUT=$$($(1)_PART_LAYOUT) \
  PARTITION_VIEWS=$$($(1)_VIEWS) $$(SCAN_CHECK) > $$(3) 2>&1

$(2)-scan: $(2)-scan-fault $$($(1)_TOP_LAYOUT)/place.def
	@failed=0; \
	$$(foreach level,$$($(1)_LEVELS),\
	  $$(call $(2)_scan_check,$$(level),$$(call $(2)_dir,$$(level))/place.def,$$(call $(2)_dir,$$(level))/checks/scan_check.txt) \
	    || failed=1; \
	  grep -E '^(PASS|FAIL|PENDING|STALE) |^scan check' $$(call $(2)_dir,$$(level))/checks/scan_check.txt;) \
	test $$$$failed -eq 0

$(2)-scan-fault: $$($(1)_PART_LAYOUT)/place.def
	@mkdir -p $$($(1)_SCAN_FAULT)/acq_part/reports
	@cp $$($(1)_PART_LAYOUT)/reports/scan_chains.txt $$($(1)_SCAN_FAULT)/acq_part/reports/
	@GRADE=$$($(1)) DEF=$$< OUT=$$($(1)_SCAN_FAULT)/acq_part/place.def NETLIST=$$($(1)_SCAN_FAULT)/acq_part/place.v \
	  PARTITION_VIEWS=$$($(1)_VIEWS) openroad -no_init -no_splash -exit tests/scan/scan_fault.tcl > $$($(1)_SCAN_FAULT)/fault.log 2>&1
	@if $$(call $(2)_scan_check,$$($(1)_PART),$$($(1)_SCAN_FAULT)/acq_part/place.def,$$($(1)_SCAN_FAULT)/check.txt); then \
	  echo "scan check passed a $(3) partition with a cut and a joined chain"; exit 1; \
	fi
	@grep -q '^FAIL .*scan-$$($(1)_PART)-ports ' $$($(1)_SCAN_FAULT)/check.txt
	@grep -q '^FAIL .*scan-$$($(1)_PART)-length ' $$($(1)_SCAN_FAULT)/check.txt
	@echo "scan check rejects the cut and the joined chain of the $(3) partition"

# The flush shifts at 8 ns in both releases, so the bench is release 1.0's.
$(2)-scan-sim: $(2)-scan-fault $$($(1)_TOP_LAYOUT)/place.v $$($(1)_PART_LAYOUT)/place.v
	@tclsh tests/scan/prepare.tcl $$($(1)_SCAN_SIM) $$($(1)_TOP_LAYOUT) $$($(1)_PART_LAYOUT)
	@tclsh tests/scan/prepare.tcl $$($(1)_SCAN_SIM)/fault $$($(1)_TOP_LAYOUT) $$($(1)_SCAN_FAULT)/acq_part
	@if $$(call simulate,$$($(1)_SCAN_SIM)/fault/files.f,scan_tb,+chains=$$($(1)_SCAN_SIM)/fault/chains.hex,$$($(1)_SCAN_SIM)/fault/scan.log); then \
	  echo "scan flush passed a $(3) partition with a cut and a joined chain"; exit 1; \
	fi
	@echo "scan flush fails on the $(3) partition with a cut and a joined chain"
	@$$(call simulate,$$($(1)_SCAN_SIM)/files.f,scan_tb,+chains=$$($(1)_SCAN_SIM)/chains.hex,$$($(1)_SCAN_SIM)/scan.log); status=$$$$?; \
	  grep -v '^ *Time:' $$($(1)_SCAN_SIM)/scan.log | tail -n 4; \
	  test $$$$status -eq 0 && test "$$$$(tail -n 1 $$($(1)_SCAN_SIM)/scan.log)" = "SCAN PASS"

# FOUR-STATE RESET CHECK
# The pair's final netlists with the package of its sources.
$(1)_XCHECK := $$($(1)_TOP_CHECKS)/xcheck
$(2)_xcheck_files = DESIGN=$$($(1)_DESIGN) tclsh tests/xcheck/files.tcl $$($(1)_XCHECK)/$$(1)/files.f \
  tests/xcheck/xcheck_tb.sv $$(2)
$(2)_xcheck_run = $$(call simulate,$$($(1)_XCHECK)/$$(1)/files.f,xcheck_tb,,$$($(1)_XCHECK)/$$(1)/xcheck.log); status=$$$$?; \
  tclsh tests/xcheck/verdict.tcl $$($(1)_XCHECK)/$$(1)/xcheck.log $$($(1))-netlist > $$($(1)_XCHECK)/$$(1)/verdict.txt; verdict=$$$$?
$(2)-xcheck: $(2)-xcheck-fault
	@$$(call $(2)_xcheck_files,netlist,$$($(1)_NETLISTS))
	@$$(call $(2)_xcheck_run,netlist); \
	cat $$($(1)_XCHECK)/netlist/verdict.txt; \
	if [ $$$$status -ne 0 ] || [ $$$$verdict -ne 0 ]; then echo "xcheck failed ($$($(1)_XCHECK)/netlist/xcheck.log)"; exit 1; fi

$(2)-xcheck-fault: $$($(1)_NETLISTS) $$(ECO_SRC)/stamp
	@mkdir -p $$($(1)_XCHECK)/fault
	@tclsh tests/xcheck/reset_fault.tcl $$($(1)_TOP_LAYOUT)/final.v $$($(1)_XCHECK)/fault/acq_top.v '$$(XCHECK_FAULT_REGISTER)'
	@$$(call $(2)_xcheck_files,fault,$$($(1)_PART_LAYOUT)/final.v $$($(1)_XCHECK)/fault/acq_top.v)
	@$$(call $(2)_xcheck_run,fault); \
	if [ $$$$status -eq 0 ] && [ $$$$verdict -eq 0 ]; then echo "xcheck passed a $(3) top whose $$(XCHECK_FAULT_REGISTER) has no reset"; exit 1; fi; \
	grep -q '^FAIL .*xcheck-$$($(1))-netlist-$$(lastword $$(subst ., ,$$(XCHECK_FAULT_REGISTER))) ' $$($(1)_XCHECK)/fault/verdict.txt
	@echo "xcheck finds $$(XCHECK_FAULT_REGISTER) of the $(3) top unknown when its reset pin is tied off"

# MEMORY BIST
# All 24 SRAMs at the pair's main clock, from its design description.
$(1)_BIST := $$($(1)_TOP_CHECKS)/bist
$(1)_PERIOD = $$(shell jq -r '.clocks[0].period_ns' $$($(1)_DESIGN))
$(2)_bist_files = DESIGN=$$($(1)_DESIGN) tclsh tests/xcheck/files.tcl $$($(1)_BIST)/$$(1)/files.f tests/bist/bist_tb.sv $$(2)
$(2)-bist: $(2)-bist-fault
	@$$(call $(2)_bist_files,netlist,$$($(1)_NETLISTS))
	@$$(call simulate,$$($(1)_BIST)/netlist/files.f,bist_tb,+period_ns=$$($(1)_PERIOD),$$($(1)_BIST)/netlist/bist.log); status=$$$$?; \
	  grep -v '^ *Time:' $$($(1)_BIST)/netlist/bist.log | tail -n 6; \
	  test $$$$status -eq 0 && test "$$$$(tail -n 1 $$($(1)_BIST)/netlist/bist.log)" = "BIST PASS"

$(2)-bist-fault: $$($(1)_NETLISTS) $$(ECO_SRC)/stamp
	@tclsh tests/bist/sram_fault.tcl $$($(1)_TOP_LAYOUT)/final.v $$($(1)_BIST)/fault/acq_top.v $$(BIST_FAULT_MACRO)
	@$$(call $(2)_bist_files,fault,$$($(1)_PART_LAYOUT)/final.v $$($(1)_BIST)/fault/acq_top.v)
	@if $$(call simulate,$$($(1)_BIST)/fault/files.f,bist_tb,+period_ns=$$($(1)_PERIOD),$$($(1)_BIST)/fault/bist.log); then \
	  echo "BIST passed a $(3) top with a stuck data bit in $$(BIST_FAULT_MACRO)"; exit 1; \
	fi
	@grep -q 'run: MBIST register {fail, done, inject, run} = 1101' $$($(1)_BIST)/fault/bist.log
	@echo "BIST reports fail for a stuck data bit in $$(BIST_FAULT_MACRO) of the $(3) top"

# EQUIVALENCE
# Each final netlist against the pair's sources, the partition a black box
# at the top, with release 1.0's planted faults.
$(1)_PART_EQUIVALENCE := $$($(1)_PART_CHECKS)/equivalence
$(1)_TOP_EQUIVALENCE := $$($(1)_TOP_CHECKS)/equivalence
$(2)-equivalence: $(2)-equivalence-fault
	@$$(call $(2)_equivalence,$$($(1)_PART),$$($(1)_PART_LAYOUT)/final.v,$$($(1)_PART_EQUIVALENCE)/acq_part,,0)
	@$$(call $(2)_equivalence,$$($(1)_TOP),$$($(1)_TOP_LAYOUT)/final.v,$$($(1)_TOP_EQUIVALENCE)/acq_top,acq_part,1)

$(2)-equivalence-fault: $$($(1)_NETLISTS) $$(ECO_SRC)/stamp
	@$$(call $(2)_equivalence,$$($(1)_PART),$$($(1)_PART_LAYOUT)/final.v,$$($(1)_PART_EQUIVALENCE)/acq_part_fault,,0,\
	  $$(EQUIVALENCE_PART_FAULT)); \
	status=$$$$?; \
	if [ $$$$status -ne 1 ]; then echo "equivalence gave exit $$$$status on a $(3) partition with a changed gate, expected 1"; exit 1; fi
	@$$(call $(2)_equivalence,$$($(1)_TOP),$$($(1)_TOP_LAYOUT)/final.v,$$($(1)_TOP_EQUIVALENCE)/acq_top_fault,acq_part,1,\
	  $$(EQUIVALENCE_TOP_FAULT)); \
	status=$$$$?; \
	if [ $$$$status -ne 1 ]; then echo "equivalence gave exit $$$$status on a $(3) top with a changed gate, expected 1"; exit 1; fi
	@echo "equivalence finds the changed gates in $$(EQUIVALENCE_PART_FAULT) and $$(EQUIVALENCE_TOP_FAULT) of the $(3) levels"

# TIMING FOLDERS
# The clock check of each pair and the flat timing share these folders and
# the partition copy with release 1.0's clock faults.
$(1)_PART_TIMING := $$($(1)_PART_CHECKS)/timing
$(1)_TOP_TIMING := $$($(1)_TOP_CHECKS)/timing
$(1)_CLOCK_FAULT := $$($(1)_PART_TIMING)/fault
$(1)_TOP_FAULT := $$($(1)_TOP_TIMING)/fault

$$($(1)_CLOCK_FAULT)/acq_part/final.spef: $$($(1)_PART_ROUTED) scripts/clock_fault.tcl
	@mkdir -p $$(@D)
	@tclsh scripts/clock_fault.tcl $$($(1)_PART_LAYOUT) $$(@D)

# FLAT TIMING
# The top with the routed partition in every copy, each mode with the
# pair's constraints for it, one corner a session. Once with the faulty
# partition copy.
$(2)_flat = $$(call $(2)_check_layout,$$($(1)_TOP),scripts/flat_timing.tcl,$$(1),CORNER=$$(2) MODE=$$(3) REPORT_DIR=$$(4) \
  PARTITION_LAYOUT=$$(5))

$(2)-flat-timing: $(2)-flat-timing-fault
	@failed=0; \
	for mode in $$(TIMING_MODES); do \
	  for corner in $$(TIMING_CORNERS); do \
	    log=$$($(1)_TOP_TIMING)/flat_$$$${mode}_$$$$corner.log; \
	    $$(call $(2)_flat,$$$$log,$$$$corner,$$$$mode,$$($(1)_TOP_TIMING)/flat,$$($(1)_PART_LAYOUT)) || failed=1; \
	    grep -E $$(VERDICT_LINES)'|^flat timing' $$$$log || echo "flat timing $$$$mode $$$$corner gave no verdict ($$$$log)"; \
	  done; \
	done; \
	test $$$$failed -eq 0

$(2)-flat-timing-fault: $$($(1)_CLOCK_FAULT)/acq_part/final.spef $$($(1)_TOP_ROUTED)
	@mkdir -p $$($(1)_TOP_FAULT)
	@for corner in $$(TIMING_CORNERS); do \
	  log=$$($(1)_TOP_FAULT)/flat_func_$$$$corner.log; \
	  if $$(call $(2)_flat,$$$$log,$$$$corner,func,$$($(1)_TOP_FAULT)/flat,$$($(1)_CLOCK_FAULT)/acq_part); then \
	    echo "flat timing passed a $(3) top with a faulty partition"; exit 1; \
	  fi; \
	  for item in parasitics setup hold; do \
	    grep -q "^FAIL .*flat-$$($(1))-func-$$$$corner-$$$$item " $$$$log || { echo "missed $$$$item at $$$$corner"; exit 1; }; \
	  done; \
	done
	@echo "flat timing rejects the $(3) top with a faulty partition at both corners"

# SHIFT-MODE DROP
# The partition's own run gives the load and drop that the top adds. Once on
# copies with one pin shape a rail left on the partition and without the
# top's east taps.
$(1)_IR_PARTITION := $$($(1)_PART_TIMING)/ir/ir_shift.txt
$(1)_PART_IR_FAULT := $$($(1)_PART_TIMING)/ir_fault
$(1)_TOP_IR_FAULT := $$($(1)_TOP_TIMING)/ir_fault
# $$(1) level, $$(2) log, $$(3) report folder, $$(4) more environment
$(2)_ir = $$(call $(2)_check_layout,$$(1),scripts/ir_shift.tcl,$$(2),CORNER=$$(IR_CORNER) REPORT_DIR=$$(3) $$(4))

$(2)-ir-shift: $(2)-ir-shift-fault
	@failed=0; \
	$$(call $(2)_ir,$$($(1)_PART),$$($(1)_PART_TIMING)/ir_shift.log,$$(dir $$($(1)_IR_PARTITION))) || failed=1; \
	grep -E $$(VERDICT_LINES)'|^shift drop' $$($(1)_PART_TIMING)/ir_shift.log || echo "no verdict for the $(3) partition"; \
	$$(call $(2)_ir,$$($(1)_TOP),$$($(1)_TOP_TIMING)/ir_shift.log,$$($(1)_TOP_TIMING)/ir,PARTITION_RESULT=$$($(1)_IR_PARTITION)) \
	  || failed=1; \
	grep -E $$(VERDICT_LINES)'|^shift drop' $$($(1)_TOP_TIMING)/ir_shift.log || echo "no verdict for the $(3) top"; \
	test $$$$failed -eq 0

$(2)-ir-shift-fault: $$($(1)_PART_ROUTED) $$($(1)_TOP_ROUTED) $$($(1)_VIEWS)/acq_part.lef $$($(1)_VIEWS)/acq_part_$$(IR_CORNER).lib
	@mkdir -p $$($(1)_PART_IR_FAULT) $$($(1)_TOP_IR_FAULT)
	@$$(call $(2)_check_layout,$$($(1)_PART),scripts/ir_fault.tcl,$$($(1)_PART_IR_FAULT)/fault.log,OUT=$$($(1)_PART_IR_FAULT)/acq_part)
	@$$(call $(2)_check_layout,$$($(1)_TOP),scripts/ir_fault.tcl,$$($(1)_TOP_IR_FAULT)/fault.log,OUT=$$($(1)_TOP_IR_FAULT)/acq_top)
	@if $$(call $(2)_ir,$$($(1)_PART),$$($(1)_PART_IR_FAULT)/check.log,$$($(1)_PART_IR_FAULT)/report,\
	    LAYOUT=$$($(1)_PART_IR_FAULT)/acq_part); then \
	  echo "drop check passed a $(3) partition fed at one pin shape a rail"; exit 1; \
	fi
	@grep -q '^FAIL .*ir-shift-$$($(1)_PART)-VDD ' $$($(1)_PART_IR_FAULT)/check.log
	@if $$(call $(2)_ir,$$($(1)_TOP),$$($(1)_TOP_IR_FAULT)/check.log,$$($(1)_TOP_IR_FAULT)/report,\
	    LAYOUT=$$($(1)_TOP_IR_FAULT)/acq_top PARTITION_RESULT=$$($(1)_PART_IR_FAULT)/report/ir_shift.txt); then \
	  echo "drop check passed a $(3) top without its east taps"; exit 1; \
	fi
	@grep -q '^FAIL .*ir-shift-$$($(1)_TOP)-VSS ' $$($(1)_TOP_IR_FAULT)/check.log
	@grep -q '^FAIL .*ir-shift-$$($(1))-VDD ' $$($(1)_TOP_IR_FAULT)/check.log
	@echo "drop check rejects the $(3) partition with one pin shape a rail and the $(3) top without its east taps"
endef

# HAND-OFF VIEWS OF A PARTITION AND ITS TOP
# Release 1.0's rules and scripts write each level's views from its routed
# layout, with $(1) and $(2) as above and $(3) the release in messages. The
# tester shifts and captures both levels at release 1.0's clocks, so those
# modes take release 1.0's constraints.
define pair_views
$$($(1)_PART)_shift_sdc := constraints/acq_part/shift.sdc
$$($(1)_PART)_capture_sdc := constraints/acq_part/capture.sdc
$$($(1)_TOP)_shift_sdc := constraints/acq_top/shift.sdc
$$($(1)_TOP)_capture_sdc := constraints/acq_top/capture.sdc

$$(foreach level,$$($(1)_LEVELS),$$(eval $$(call handoff_rules,$$(level))))

$(1)_HANDOFF_VIEWS := $$(foreach level,$$($(1)_LEVELS),$$(call handoff_views,$$(level)))
.PHONY: $(2)-views $(2)-check-views $(2)-check-views-fault
$(2)-views: $$($(1)_HANDOFF_VIEWS)
views: $(2)-views

# VIEW CHECK
# The pair's views as release 1.0's, with the same planted faults in a copy
# of the list.
$(1)_VIEWS_FAULT := $$(BUILD)/checks/$(2)_views_fault
$(1)_VIEWS_PLANTED := $$($(1)_VIEWS_FAULT)/$$($(1)_PART)_typ.lib $$($(1)_VIEWS_FAULT)/$$($(1)_TOP).lef \
  $$($(1)_VIEWS_FAULT)/$$($(1)_TOP)_shift.sdc
$(1)_VIEWS_REPLACED := $$($$($(1)_PART)_handoff)/$$($(1)_PART)_typ.lib $$($$($(1)_TOP)_handoff)/$$($(1)_TOP).lef \
  $$($$($(1)_TOP)_handoff)/$$($(1)_TOP)_shift.sdc
check-views: $(2)-check-views

$(2)-check-views: $(2)-check-views-fault
	@mkdir -p $$(BUILD)/checks
	@$$(call check_views,$$($(1)_HANDOFF_VIEWS),$$(BUILD)/checks/$(2)_views.txt); status=$$$$?; \
	  cat $$(BUILD)/checks/$(2)_views.txt; \
	  test $$$$status -eq 0 && echo "view check: $$(words $$($(1)_HANDOFF_VIEWS)) views of release $(3)" || { echo "view check failed"; exit 1; }

$(2)-check-views-fault: $$($(1)_HANDOFF_VIEWS)
	@rm -rf $$($(1)_VIEWS_FAULT)
	@mkdir -p $$($(1)_VIEWS_FAULT)
	@: > $$($(1)_VIEWS_FAULT)/$$($(1)_PART)_typ.lib
	@{ cat $$($$($(1)_TOP)_handoff)/$$($(1)_TOP)_shift.sdc; echo "source $$(SIGNOFF_SDC)"; } > $$($(1)_VIEWS_FAULT)/$$($(1)_TOP)_shift.sdc
	@if $$(call check_views,$$($(1)_VIEWS_PLANTED) $$(filter-out $$($(1)_VIEWS_REPLACED),$$($(1)_HANDOFF_VIEWS)),$$($(1)_VIEWS_FAULT)/check.txt); then \
	  echo "view check passed a list with planted faults"; exit 1; \
	fi
	@grep -q '^FAIL empty .*/$$($(1)_PART)_typ.lib$$$$' $$($(1)_VIEWS_FAULT)/check.txt
	@grep -q '^FAIL missing .*/$$($(1)_TOP).lef$$$$' $$($(1)_VIEWS_FAULT)/check.txt
	@grep -q '^FAIL sources .*/$$($(1)_TOP)_shift.sdc$$$$' $$($(1)_VIEWS_FAULT)/check.txt
	@test $$$$(grep -c '^FAIL ' $$($(1)_VIEWS_FAULT)/check.txt) -eq 3
	@echo "view check rejects the empty, the missing and the sourcing view of release $(3)"
endef

# CLOCK CHECKS OF A GATED PAIR
# Both routed levels at the slow and fast corner, the top flat with every
# partition copy, as for release 1.0. Every gated net is then listed with its
# fanout and its worst sink slew at the typical corner, at which sign-off
# judges clock slew, and at the slow corner for the record. The faults are
# the pair's partition copy with release 1.0's clock faults, alone and in the
# top, and a gated copy that lost one leaf buffer below a gate. $(1), $(2)
# and $(3) are as for pair_checks.
define gated_clock_checks
$(1)_GATED_FAULT := $$($(1)_PART_TIMING)/gated_fault
$(1)_GATED_CORNERS := typ slow
# $$(1) level, $$(2) log, $$(3) corner, $$(4) partition layout, $$(5) more environment
$(2)_clocks = $$(call $(2)_check_layout,$$(1),scripts/check_clocks.tcl,$$(2),CORNER=$$(3) PARTITION_LAYOUT=$$(4) $$(5))
$(2)_gated = $$(call $(2)_check_layout,$$(1),scripts/check_gated_clocks.tcl,$$(2),CORNER=$$(3) PARTITION_LAYOUT=$$(4) $$(5))

$(2)-clocks: $(2)-clocks-fault
	@mkdir -p $$($(1)_PART_TIMING) $$($(1)_TOP_TIMING)
	@failed=0; \
	for corner in $$(TIMING_CORNERS); do \
	  $$(foreach level,$$($(1)_LEVELS),log=$$(call $(2)_dir,$$(level))/checks/timing/clocks_$$$$corner.log; \
	  $$(call $(2)_clocks,$$(level),$$$$log,$$$$corner,$$($(1)_PART_LAYOUT)) || failed=1; \
	  grep -E $$(VERDICT_LINES)'|^clock check' $$$$log || echo "clock check $$(level) $$$$corner gave no verdict ($$$$log)";) \
	done; \
	for corner in $$($(1)_GATED_CORNERS); do \
	  $$(foreach level,$$($(1)_LEVELS),log=$$(call $(2)_dir,$$(level))/checks/timing/gated_$$$$corner.log; \
	  $$(call $(2)_gated,$$(level),$$$$log,$$$$corner,$$($(1)_PART_LAYOUT)) || { [ $$$$corner = slow ] || failed=1; }; \
	  grep -E $$(VERDICT_LINES)'|^gated clock' $$$$log || echo "gated clock check $$(level) $$$$corner gave no verdict ($$$$log)";) \
	done; \
	test $$$$failed -eq 0

$$($(1)_GATED_FAULT)/acq_part/final.spef: $$($(1)_PART_ROUTED) scripts/gated_clock_fault.tcl
	@mkdir -p $$(@D)
	@$$(call $(2)_check_layout,$$($(1)_PART),scripts/gated_clock_fault.tcl,$$($(1)_GATED_FAULT)/fault.log,\
	  LAYOUT=$$($(1)_PART_LAYOUT) OUT=$$(@D))

$(2)-clocks-fault: $$($(1)_CLOCK_FAULT)/acq_part/final.spef $$($(1)_GATED_FAULT)/acq_part/final.spef $$($(1)_TOP_ROUTED)
	@mkdir -p $$($(1)_PART_TIMING) $$($(1)_TOP_FAULT)
	@if $$(call $(2)_clocks,$$($(1)_PART),$$($(1)_CLOCK_FAULT)/clocks.log,slow,,LAYOUT=$$($(1)_CLOCK_FAULT)/acq_part); then \
	  echo "clock check passed a $(3) partition with planted faults"; exit 1; \
	fi
	@for item in parasitics coverage insertion-clk skew-clk sram512-u_diff-u_sram pin_registers; do \
	  grep -q "^FAIL .*-$$($(1)_PART)-slow-$$$$item " $$($(1)_CLOCK_FAULT)/clocks.log || { echo "missed $$$$item"; exit 1; }; \
	done
	@grep -q '^FAIL .*-$$($(1)_PART)-hold_cells ' $$($(1)_CLOCK_FAULT)/clocks.log
	@if $$(call $(2)_clocks,$$($(1)_TOP),$$($(1)_TOP_FAULT)/clocks.log,slow,$$($(1)_CLOCK_FAULT)/acq_part); then \
	  echo "clock check passed a $(3) top with a faulty partition"; exit 1; \
	fi
	@for item in insertion-clk_part0 skew-clk_part3 sram512-u_part1-u_diff-u_sram crossing_registers; do \
	  grep -q "^FAIL .*-$$($(1)_TOP)-slow-$$$$item " $$($(1)_TOP_FAULT)/clocks.log || { echo "missed $$$$item"; exit 1; }; \
	done
	@grep -q '^FAIL .*-$$($(1)_TOP)-hold_cells-engine ' $$($(1)_TOP_FAULT)/clocks.log
	@if $$(call $(2)_gated,$$($(1)_PART),$$($(1)_GATED_FAULT)/gated.log,typ,,LAYOUT=$$($(1)_GATED_FAULT)/acq_part); then \
	  echo "gated clock check passed a $(3) partition without a leaf buffer"; exit 1; \
	fi
	@grep -q '^FAIL .*gated_clocks-$$($(1)_PART)-typ-.*over a limit' $$($(1)_GATED_FAULT)/gated.log
	@echo "clock check rejects release 1.0's clock faults in the $(3) levels and a gated net of more than eight sinks"
endef
