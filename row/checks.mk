# OWN CHECKS OF THE DERIVATIVE TOP
# Release 1.4's checks of a top on the row layout, each after its planted
# fault, with the spared partition as released in every copy. The partition's
# own checks are release 1.4's and are not run again. ROW_LAYOUT is the folder
# that holds the routed top.
ROW_LAYOUT ?= $(ROW_DIR)
ROW_CHECKS := $(ROW_LAYOUT)/checks
ROW_TIMING := $(ROW_CHECKS)/timing
ROW_VIEWS := $($(ROW_TOP)_views_dir)
ROW_ROUTED := $(addprefix $(ROW_LAYOUT)/final,.def .v .spef)
ROW_NETLISTS := $(SP_PART_LAYOUT)/final.v $(ROW_LAYOUT)/final.v
# The level's folder is given again after the one that layout sets, and the
# later setting is the one that the scripts see.
row_check_layout = $(call layout,$(ROW_TOP),$(1),$(2),BUILD_DIR=$(ROW_LAYOUT) $(3))

ROW_OWN_CHECKS := row-check-floorplan row-spares row-scan row-scan-sim row-xcheck row-bist row-equivalence row-clocks \
  row-flat-timing row-ir-shift
.PHONY: row-checks $(ROW_OWN_CHECKS) row-floorplan-fault row-spares-fault row-revision-fault row-scan-fault \
  row-xcheck-fault row-bist-fault row-equivalence-fault row-clocks-fault row-flat-timing-fault row-ir-shift-fault
row-checks: $(ROW_OWN_CHECKS)

# FLOORPLAN
# The scan-swap database, the placed DEF and the routed DEF, which the layout
# tool reads, since OpenROAD cannot give a script the box of a routed wire.
# The slot's outline, the row of partitions, plain channels and the SRAMs
# clear of the pin clusters are this level's own items. Each planted fault
# has a copy of the placed top to itself and must fail the item paired with
# it. The target takes release 1.0's name, because row-floorplan builds the
# floorplan.
ROW_FLOORPLAN_FAULTS := wide:outline turned:partition_orientation places:partition_places channel:channels \
  crowded:channels sram:sram_clusters rotated:macro_orientation port:pin_sides keepout:keepout
ROW_FLOORPLAN_FAULT := $(ROW_CHECKS)/floorplan_fault
# $(1) stage, $(2) DEF
row_floorplan_def = LEVEL=acq_top GRADE=$(ROW) STAGE=$(1) DEF=$(2) PARTITION_VIEWS=$(ROW_VIEWS) $(FLOORPLAN_CHECK)

row-check-floorplan: row-floorplan-fault $(addprefix $(ROW_LAYOUT)/,scan.odb place.def final.def)
	@mkdir -p $(ROW_CHECKS)
	@failed=0; \
	$(call row_check_layout,scripts/check_floorplan.tcl,$(ROW_CHECKS)/floorplan.txt,STAGE=floorplan DB=$(ROW_LAYOUT)/scan.odb) \
	  || failed=1; \
	$(call row_floorplan_def,place,$(ROW_LAYOUT)/place.def) > $(ROW_CHECKS)/floorplan_place.txt 2>&1 || failed=1; \
	$(call row_check_layout,scripts/check_floorplan.tcl,$(ROW_CHECKS)/floorplan_final.txt,\
	  STAGE=final DEF=$(ROW_LAYOUT)/final.def) || failed=1; \
	for stage in floorplan floorplan_place floorplan_final; do \
	  grep -E '^(PASS|FAIL|PENDING|STALE|INFO) |^floorplan check' $(ROW_CHECKS)/$$stage.txt; \
	done; \
	test $$failed -eq 0

row-floorplan-fault: $(ROW_LAYOUT)/place.def $(ROW_VIEWS)/acq_part.lef scripts/row_floorplan_fault.tcl
	@mkdir -p $(ROW_FLOORPLAN_FAULT)
	@for pair in $(ROW_FLOORPLAN_FAULTS); do \
	  fault=$${pair%%:*}; item=$${pair#*:}; copy=$(ROW_FLOORPLAN_FAULT)/$$fault; \
	  DEF=$< OUT=$$copy.def FAULT=$$fault PARTITION_VIEWS=$(ROW_VIEWS) \
	    openroad -no_init -no_splash -exit scripts/row_floorplan_fault.tcl > $$copy.log 2>&1 \
	    || { echo "no copy with the fault $$fault ($$copy.log)"; exit 1; }; \
	  if $(call row_floorplan_def,place,$$copy.def) > $$copy.txt 2>&1; then \
	    echo "floorplan check passed a row top with the fault $$fault"; exit 1; \
	  fi; \
	  grep "^FAIL .*floorplan-$(ROW_TOP)-$$item " $$copy.txt || { echo "floorplan check missed $$item ($$copy.txt)"; exit 1; }; \
	done
	@echo "floorplan check rejects each planted fault of the row top"

# SPARE GROUPS AND REVISION CELLS
# Release 1.4's spare check on the placed and final DEF, which for this level
# also holds every register within 150 um of a group, the groups in one grid,
# and none in the keep-out or the pin rows along the core's edges (the rows
# that the spare grid leaves out). Once on a copy with a register far from
# every group and groups moved into the keep-out, the south pin rows and a
# channel, once on a copy whose grid is cut in two, and once with a parted
# revision pair.
ROW_SPARE_FAULT := $(ROW_CHECKS)/spare_fault
ROW_SPARE_REACH_UM := 150
ROW_KEEPOUT_UM := 150
ROW_PIN_ROWS_UM := 20
# $(1) DEF, $(2) report
row_spares = $(SPARE_CHECK) $(1) --level $(ROW_TOP) $(foreach lef,$(SP_SPARE_LEFS),--lef $(lef)) \
  --revision-pairs $(SP_REVISION_PAIRS) --reach-limit $(ROW_SPARE_REACH_UM) --keepout $(ROW_KEEPOUT_UM) \
  --edge-clearance $(ROW_PIN_ROWS_UM) --single-grid > $(2) 2>&1

row-spares: row-spares-fault row-revision-fault $(addprefix $(ROW_LAYOUT)/,place.def final.def)
	@mkdir -p $(ROW_CHECKS)
	@failed=0; \
	if cmp -s doc/spares/$(ROW_TOP).csv $(ROW_LAYOUT)/reports/spare_map.csv; then \
	  echo "PASS     spares-$(ROW_TOP)-map doc/spares/$(ROW_TOP).csv equals the floorplan's map"; \
	else \
	  echo "FAIL     spares-$(ROW_TOP)-map doc/spares/$(ROW_TOP).csv differs from the floorplan's map: make row-spare-map"; \
	  failed=1; \
	fi; \
	for stage in place final; do \
	  report=$(ROW_CHECKS)/spares_$$stage.txt; \
	  $(call row_spares,$(ROW_LAYOUT)/$$stage.def,$$report) || failed=1; \
	  grep -E '^(PASS|FAIL|INFO) |^spare check' $$report; \
	done; \
	test $$failed -eq 0

row-spares-fault: $(ROW_LAYOUT)/final.def scripts/spare_fault.py
	@mkdir -p $(ROW_SPARE_FAULT)
	@python3 scripts/spare_fault.py $< $(ROW_SPARE_FAULT)/final.def --row
	@if $(call row_spares,$(ROW_SPARE_FAULT)/final.def,$(ROW_SPARE_FAULT)/check.txt); then \
	  echo "spare check passed a row top with a far register and misplaced groups"; exit 1; \
	fi
	@for item in reach keepout pin_rows halos; do \
	  grep -q "^FAIL .*spares-$(ROW_TOP)-$$item " $(ROW_SPARE_FAULT)/check.txt || { echo "missed $$item"; exit 1; }; \
	done
	@python3 scripts/spare_fault.py $< $(ROW_SPARE_FAULT)/split.def --split
	@if $(call row_spares,$(ROW_SPARE_FAULT)/split.def,$(ROW_SPARE_FAULT)/split.txt); then \
	  echo "spare check passed a row top whose grid is cut in two"; exit 1; \
	fi
	@grep -q '^FAIL .*spares-$(ROW_TOP)-grid ' $(ROW_SPARE_FAULT)/split.txt
	@awk -F, -v OFS=, 'NR == 2 {$$2 = $$2 + 0.48} {print}' doc/spares/$(ROW_TOP).csv > $(ROW_SPARE_FAULT)/map.csv
	@if cmp -s $(ROW_SPARE_FAULT)/map.csv $(ROW_LAYOUT)/reports/spare_map.csv; then \
	  echo "map comparison passed a row map with a cell one site off"; exit 1; \
	fi
	@echo "spare check rejects the row top with a far register, groups in the keep-out, a pin row and a channel, a cut grid, and the map one site off"

# SPARE MAP
.PHONY: row-spare-map
row-spare-map: $(ROW_LAYOUT)/floorplan.odb
	cp $(ROW_LAYOUT)/reports/spare_map.csv doc/spares/$(ROW_TOP).csv

row-revision-fault: $(ROW_LAYOUT)/final.def scripts/spare_fault.py
	@mkdir -p $(ROW_CHECKS)/revision_fault
	@python3 scripts/spare_fault.py $< $(ROW_CHECKS)/revision_fault/final.def --revision
	@if $(call row_spares,$(ROW_CHECKS)/revision_fault/final.def,$(ROW_CHECKS)/revision_fault/check.txt); then \
	  echo "spare check passed a row top with a parted revision pair"; exit 1; \
	fi
	@grep -q '^FAIL .*spares-$(ROW_TOP)-revision .*not side by side' $(ROW_CHECKS)/revision_fault/check.txt
	@echo "spare check rejects the row top with a parted revision pair"

# SCAN CHAINS
# The top's chains as stitched again for the row, placed and routed, with the
# spared partition's record. Three fault copies: the top's first chain cut and
# the next two joined, the last partition chain spliced into the top's first
# chain without a lockup latch, and a spare flop renamed outside the prefix.
ROW_SCAN_FAULT := $(ROW_CHECKS)/scan_fault
ROW_SCAN_SIM := $(ROW_CHECKS)/scan
ROW_SCAN_RECORD := $(ROW_LAYOUT)/reports/scan_chains.txt
ROW_TOP_CHAINS = $(shell awk '$$1 == "chain" {print $$2}' $(ROW_SCAN_RECORD))
# $(1) layout, $(2) report
row_scan_check = LEVEL=acq_top GRADE=$(ROW) LAYOUT=$(1) PARTITION_LAYOUT=$(SP_PART_LAYOUT) PARTITION_VIEWS=$(ROW_VIEWS) \
  $(SCAN_CHECK) > $(2) 2>&1

row-scan: row-scan-fault $(addprefix $(ROW_LAYOUT)/,place.def final.def)
	@mkdir -p $(ROW_CHECKS)
	@failed=0; \
	for stage in place final; do \
	  $(call row_scan_check,$(ROW_LAYOUT)/$$stage.def,$(ROW_CHECKS)/scan_check_$$stage.txt) || failed=1; \
	  grep -E '^(PASS|FAIL|PENDING|STALE) |^scan check' $(ROW_CHECKS)/scan_check_$$stage.txt; \
	done; \
	test $$failed -eq 0
	@if $(call row_scan_check,$(ROW_SCAN_FAULT)/acq_top/final.def,$(ROW_SCAN_FAULT)/check.txt); then \
	  echo "scan check passed a row top with a cut and a joined chain"; exit 1; \
	fi
	@grep -q '^FAIL .*-ports ' $(ROW_SCAN_FAULT)/check.txt
	@grep -q '^FAIL .*-length ' $(ROW_SCAN_FAULT)/check.txt
	@if $(call row_scan_check,$(ROW_SCAN_FAULT)/lockup/final.def,$(ROW_SCAN_FAULT)/lockup_check.txt); then \
	  echo "scan check passed a row top with a crossing that has no lockup latch"; exit 1; \
	fi
	@grep -q '^FAIL .*-domains .*crossings without a lockup latch' $(ROW_SCAN_FAULT)/lockup_check.txt
	@if $(call row_scan_check,$(ROW_SCAN_FAULT)/spare/place.def,$(ROW_SCAN_FAULT)/spare_check.txt); then \
	  echo "scan check passed a row top with a spare flop outside the prefix"; exit 1; \
	fi
	@grep -q '^FAIL .*-coverage .*scan flops on no chain: planted_flop0' $(ROW_SCAN_FAULT)/spare_check.txt
	@echo "scan check rejects the row top's cut and joined chains, its crossing without a lockup latch and a spare outside the prefix"

row-scan-fault: $(addprefix $(ROW_LAYOUT)/,place.def final.def) $(ROW_SCAN_RECORD) scripts/row_scan_fault.tcl
	@for copy in acq_top lockup spare; do mkdir -p $(ROW_SCAN_FAULT)/$$copy/reports; \
	  cp $(ROW_SCAN_RECORD) $(ROW_SCAN_FAULT)/$$copy/reports/; done
	@mkdir -p $(ROW_SCAN_FAULT)/acq_part/reports
	@cp $(SP_PART_LAYOUT)/reports/scan_chains.txt $(ROW_SCAN_FAULT)/acq_part/reports/
	@LEVEL=acq_top GRADE=$(ROW) CUT_CHAIN=$(word 1,$(ROW_TOP_CHAINS)) JOIN_CHAINS="$(wordlist 2,3,$(ROW_TOP_CHAINS))" \
	  DEF=$(ROW_LAYOUT)/final.def OUT=$(ROW_SCAN_FAULT)/acq_top/final.def NETLIST=$(ROW_SCAN_FAULT)/acq_top/final.v \
	  PARTITION_VIEWS=$(ROW_VIEWS) openroad -no_init -no_splash -exit tests/scan/scan_fault.tcl > $(ROW_SCAN_FAULT)/fault.log 2>&1
	@INTO=$(word 1,$(ROW_TOP_CHAINS)) DEF=$(ROW_LAYOUT)/final.def OUT=$(ROW_SCAN_FAULT)/lockup/final.def \
	  PARTITION_VIEWS=$(ROW_VIEWS) openroad -no_init -no_splash -exit scripts/row_scan_fault.tcl \
	  > $(ROW_SCAN_FAULT)/lockup_fault.log 2>&1
	@sed -e 's/\<$(SPARE_PREFIX)g00_flop0\>/planted_flop0/g' $(ROW_LAYOUT)/place.def > $(ROW_SCAN_FAULT)/spare/place.def

# Every chain flushed through the routed top and the spared partition
row-scan-sim: row-scan-fault $(ROW_LAYOUT)/final.v $(SP_PART_LAYOUT)/place.v
	@tclsh tests/scan/prepare.tcl $(ROW_SCAN_SIM) $(ROW_LAYOUT) $(SP_PART_LAYOUT) $(ROW_LAYOUT)/final.v
	@tclsh tests/scan/prepare.tcl $(ROW_SCAN_SIM)/fault $(ROW_SCAN_FAULT)/acq_top $(SP_PART_LAYOUT) \
	  $(ROW_SCAN_FAULT)/acq_top/final.v
	@if $(call simulate,$(ROW_SCAN_SIM)/fault/files.f,scan_tb,+chains=$(ROW_SCAN_SIM)/fault/chains.hex,$(ROW_SCAN_SIM)/fault/scan.log); then \
	  echo "scan flush passed a row top with a cut and a joined chain"; exit 1; \
	fi
	@echo "scan flush fails on the row top with a cut and a joined chain"
	@$(call simulate,$(ROW_SCAN_SIM)/files.f,scan_tb,+chains=$(ROW_SCAN_SIM)/chains.hex,$(ROW_SCAN_SIM)/scan.log); status=$$?; \
	  grep -v '^ *Time:' $(ROW_SCAN_SIM)/scan.log | tail -n 4; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(ROW_SCAN_SIM)/scan.log)" = "SCAN PASS"

# FOUR-STATE RESET CHECK
# The row netlist with the spared partition's, from the package of the ECO's
# patched sources, which the level is synthesized from.
ROW_XCHECK := $(ROW_CHECKS)/xcheck
row_xcheck_files = DESIGN=$(ROW_DESIGN) tclsh tests/xcheck/files.tcl $(ROW_XCHECK)/$(1)/files.f tests/xcheck/xcheck_tb.sv $(2)
row_xcheck_run = $(call simulate,$(ROW_XCHECK)/$(1)/files.f,xcheck_tb,,$(ROW_XCHECK)/$(1)/xcheck.log); status=$$?; \
  tclsh tests/xcheck/verdict.tcl $(ROW_XCHECK)/$(1)/xcheck.log $(ROW)-netlist > $(ROW_XCHECK)/$(1)/verdict.txt; verdict=$$?
row-xcheck: row-xcheck-fault
	@$(call row_xcheck_files,netlist,$(ROW_NETLISTS))
	@$(call row_xcheck_run,netlist); \
	cat $(ROW_XCHECK)/netlist/verdict.txt; \
	if [ $$status -ne 0 ] || [ $$verdict -ne 0 ]; then echo "xcheck failed ($(ROW_XCHECK)/netlist/xcheck.log)"; exit 1; fi

row-xcheck-fault: $(ROW_NETLISTS) $(MO_SRC)/stamp
	@mkdir -p $(ROW_XCHECK)/fault
	@tclsh tests/xcheck/reset_fault.tcl $(ROW_LAYOUT)/final.v $(ROW_XCHECK)/fault/acq_top.v '$(XCHECK_FAULT_REGISTER)'
	@$(call row_xcheck_files,fault,$(SP_PART_LAYOUT)/final.v $(ROW_XCHECK)/fault/acq_top.v)
	@$(call row_xcheck_run,fault); \
	if [ $$status -eq 0 ] && [ $$verdict -eq 0 ]; then echo "xcheck passed a row top whose $(XCHECK_FAULT_REGISTER) has no reset"; exit 1; fi; \
	grep -q '^FAIL .*xcheck-$(ROW)-netlist-$(lastword $(subst ., ,$(XCHECK_FAULT_REGISTER))) ' $(ROW_XCHECK)/fault/verdict.txt
	@echo "xcheck finds $(XCHECK_FAULT_REGISTER) of the row top unknown when its reset pin is tied off"

# MEMORY BIST
# All 24 SRAMs from idle at the level's main clock, on the row netlist
ROW_BIST := $(ROW_CHECKS)/bist
ROW_PERIOD = $(shell jq -r '.clocks[0].period_ns' $(ROW_DESIGN))
row_bist_files = DESIGN=$(ROW_DESIGN) tclsh tests/xcheck/files.tcl $(ROW_BIST)/$(1)/files.f tests/bist/bist_tb.sv $(2)
row-bist: row-bist-fault
	@$(call row_bist_files,netlist,$(ROW_NETLISTS))
	@$(call simulate,$(ROW_BIST)/netlist/files.f,bist_tb,+period_ns=$(ROW_PERIOD),$(ROW_BIST)/netlist/bist.log); status=$$?; \
	  grep -v '^ *Time:' $(ROW_BIST)/netlist/bist.log | tail -n 6; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(ROW_BIST)/netlist/bist.log)" = "BIST PASS"

row-bist-fault: $(ROW_NETLISTS) $(MO_SRC)/stamp
	@tclsh tests/bist/sram_fault.tcl $(ROW_LAYOUT)/final.v $(ROW_BIST)/fault/acq_top.v $(BIST_FAULT_MACRO)
	@$(call row_bist_files,fault,$(SP_PART_LAYOUT)/final.v $(ROW_BIST)/fault/acq_top.v)
	@if $(call simulate,$(ROW_BIST)/fault/files.f,bist_tb,+period_ns=$(ROW_PERIOD),$(ROW_BIST)/fault/bist.log); then \
	  echo "BIST passed a row top with a stuck data bit in $(BIST_FAULT_MACRO)"; exit 1; \
	fi
	@grep -q 'run: MBIST register {fail, done, inject, run} = 1101' $(ROW_BIST)/fault/bist.log
	@echo "BIST reports fail for a stuck data bit in $(BIST_FAULT_MACRO) of the row top"

# EQUIVALENCE
# The routed top against the ECO's patched sources, the partition a black
# box, with the clock-gating hints of the level's own synthesis. Once with
# release 1.0's planted gate fault.
ROW_EQUIVALENCE := $(ROW_CHECKS)/equivalence
row_equivalence = $(if $(value derived_equivalence),$(call derived_equivalence,$(ROW_TOP),$(MO_LEVEL),$(1),$(2),acq_part,1,$(3)),\
  $(error the equivalence function derived_equivalence is not defined))

row-equivalence: row-equivalence-fault
	@$(call row_equivalence,$(ROW_LAYOUT)/final.v,$(ROW_EQUIVALENCE)/acq_top)

row-equivalence-fault: $(ROW_LAYOUT)/final.v $(MO_SRC)/stamp
	@$(call row_equivalence,$(ROW_LAYOUT)/final.v,$(ROW_EQUIVALENCE)/acq_top_fault,$(EQUIVALENCE_TOP_FAULT)); \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "equivalence gave exit $$status on a row top with a changed gate, expected 1"; exit 1; fi
	@echo "equivalence finds the changed gate in $(EQUIVALENCE_TOP_FAULT) of the row top"

# TIMING FOLDERS
# The spared partition with release 1.0's clock faults, copied here so that
# release 1.4's folders are left as they are, and the row top without one
# leaf buffer below its first clock gate.
ROW_PART_FAULT := $(ROW_TIMING)/partition_fault
ROW_GATED_FAULT := $(ROW_TIMING)/gated_fault

$(ROW_PART_FAULT)/acq_part/final.spef: $(SP_PART_ROUTED) scripts/clock_fault.tcl
	@mkdir -p $(@D)
	@tclsh scripts/clock_fault.tcl $(SP_PART_LAYOUT) $(@D)

$(ROW_GATED_FAULT)/acq_top/final.spef: $(ROW_LAYOUT)/final.odb $(ROW_ROUTED) scripts/row_gated_clock_fault.tcl
	@mkdir -p $(@D)
	@$(call row_check_layout,scripts/row_gated_clock_fault.tcl,$(ROW_GATED_FAULT)/fault.log,LAYOUT=$(ROW_LAYOUT) OUT=$(@D))

# CLOCK CHECKS
# Insertion, skew with the gated sinks, the 512x64 branches and the crossing
# balance of the flat top at the slow and fast corner, then every gated net
# with its fanout and worst sink slew at the typical corner, at which
# sign-off judges clock slew, and at the slow corner for the record.
# $(1) log, $(2) corner, $(3) partition layout, $(4) more environment
row_clocks = $(call row_check_layout,scripts/check_clocks.tcl,$(1),CORNER=$(2) PARTITION_LAYOUT=$(3) $(4))
row_gated = $(call row_check_layout,scripts/check_gated_clocks.tcl,$(1),CORNER=$(2) PARTITION_LAYOUT=$(3) $(4))

row-clocks: row-clocks-fault $(ROW_ROUTED) $(SP_PART_ROUTED)
	@mkdir -p $(ROW_TIMING)
	@failed=0; \
	for corner in $(TIMING_CORNERS); do \
	  log=$(ROW_TIMING)/clocks_$$corner.log; \
	  $(call row_clocks,$$log,$$corner,$(SP_PART_LAYOUT)) || failed=1; \
	  grep -E $(VERDICT_LINES)'|^clock check' $$log || echo "clock check $$corner gave no verdict ($$log)"; \
	done; \
	for corner in $(SP_GATED_CORNERS); do \
	  log=$(ROW_TIMING)/gated_$$corner.log; \
	  $(call row_gated,$$log,$$corner,$(SP_PART_LAYOUT)) || { [ $$corner = slow ] || failed=1; }; \
	  grep -E $(VERDICT_LINES)'|^gated clock' $$log || echo "gated clock check $$corner gave no verdict ($$log)"; \
	done; \
	test $$failed -eq 0

row-clocks-fault: $(ROW_PART_FAULT)/acq_part/final.spef $(ROW_GATED_FAULT)/acq_top/final.spef $(ROW_ROUTED)
	@mkdir -p $(ROW_TIMING)
	@if $(call row_clocks,$(ROW_PART_FAULT)/clocks.log,slow,$(ROW_PART_FAULT)/acq_part); then \
	  echo "clock check passed a row top with a faulty partition"; exit 1; \
	fi
	@for item in insertion-clk_part0 skew-clk_part3 sram512-u_part1-u_diff-u_sram crossing_registers; do \
	  grep -q "^FAIL .*-$(ROW_TOP)-slow-$$item " $(ROW_PART_FAULT)/clocks.log || { echo "missed $$item"; exit 1; }; \
	done
	@grep -q '^FAIL .*-$(ROW_TOP)-hold_cells-engine ' $(ROW_PART_FAULT)/clocks.log
	@if $(call row_gated,$(ROW_GATED_FAULT)/gated.log,typ,$(SP_PART_LAYOUT),LAYOUT=$(ROW_GATED_FAULT)/acq_top); then \
	  echo "gated clock check passed a row top without a leaf buffer"; exit 1; \
	fi
	@grep -q '^FAIL .*gated_clocks-$(ROW_TOP)-typ-.*over a limit' $(ROW_GATED_FAULT)/gated.log
	@echo "clock check rejects the row top with release 1.0's clock faults in its partitions and a gated net of more than eight sinks"

# FLAT TIMING
# The row top with the routed spared partition in every copy, each mode with
# release 1.4's constraints, one corner a session. Once with the faulty
# partition copy.
# $(1) log, $(2) corner, $(3) mode, $(4) report folder, $(5) partition layout
row_flat = $(call row_check_layout,scripts/flat_timing.tcl,$(1),CORNER=$(2) MODE=$(3) REPORT_DIR=$(4) PARTITION_LAYOUT=$(5))

row-flat-timing: row-flat-timing-fault $(ROW_ROUTED) $(SP_PART_ROUTED)
	@mkdir -p $(ROW_TIMING)
	@failed=0; \
	for mode in $(TIMING_MODES); do \
	  for corner in $(TIMING_CORNERS); do \
	    log=$(ROW_TIMING)/flat_$${mode}_$$corner.log; \
	    $(call row_flat,$$log,$$corner,$$mode,$(ROW_TIMING)/flat,$(SP_PART_LAYOUT)) || failed=1; \
	    grep -E $(VERDICT_LINES)'|^flat timing' $$log || echo "flat timing $$mode $$corner gave no verdict ($$log)"; \
	  done; \
	done; \
	test $$failed -eq 0

row-flat-timing-fault: $(ROW_PART_FAULT)/acq_part/final.spef $(ROW_ROUTED)
	@for corner in $(TIMING_CORNERS); do \
	  log=$(ROW_PART_FAULT)/flat_func_$$corner.log; \
	  if $(call row_flat,$$log,$$corner,func,$(ROW_PART_FAULT)/flat,$(ROW_PART_FAULT)/acq_part); then \
	    echo "flat timing passed a row top with a faulty partition"; exit 1; \
	  fi; \
	  for item in parasitics setup hold; do \
	    grep -q "^FAIL .*flat-$(ROW)-func-$$corner-$$item " $$log || { echo "missed $$item at $$corner"; exit 1; }; \
	  done; \
	done
	@echo "flat timing rejects the row top with a faulty partition at both corners"

# SHIFT-MODE DROP
# The row top at its six taps, every partition copy drawing the shift power
# that release 1.4's run of the spared partition found, and the sum of the
# two levels' drops judged against the whole limit. Once on a copy without
# the top's east taps, with the result of release 1.4's partition copy that
# is fed at one pin shape a rail.
ROW_IR_FAULT := $(ROW_TIMING)/ir_fault
# $(1) log, $(2) report folder, $(3) partition result, $(4) more environment
row_ir = $(call row_check_layout,scripts/ir_shift.tcl,$(1),CORNER=$(IR_CORNER) REPORT_DIR=$(2) PARTITION_RESULT=$(3) $(4))

row-ir-shift: row-ir-shift-fault $(ROW_ROUTED)
	@mkdir -p $(ROW_TIMING)
	@$(call row_ir,$(ROW_TIMING)/ir_shift.log,$(ROW_TIMING)/ir,$(SP_IR_PARTITION)); status=$$?; \
	grep -E $(VERDICT_LINES)'|^shift drop' $(ROW_TIMING)/ir_shift.log || echo "no verdict for the row top"; \
	test $$status -eq 0

row-ir-shift-fault: $(ROW_ROUTED) $(ROW_VIEWS)/acq_part.lef $(ROW_VIEWS)/acq_part_$(IR_CORNER).lib
	@mkdir -p $(ROW_IR_FAULT)
	@$(call row_check_layout,scripts/ir_fault.tcl,$(ROW_IR_FAULT)/fault.log,OUT=$(ROW_IR_FAULT)/acq_top)
	@if $(call row_ir,$(ROW_IR_FAULT)/check.log,$(ROW_IR_FAULT)/report,$(SP_PART_IR_FAULT)/report/ir_shift.txt,\
	    LAYOUT=$(ROW_IR_FAULT)/acq_top); then \
	  echo "drop check passed a row top without its east taps"; exit 1; \
	fi
	@grep -q '^FAIL .*ir-shift-$(ROW_TOP)-VSS ' $(ROW_IR_FAULT)/check.log
	@grep -q '^FAIL .*ir-shift-$(ROW)-VDD ' $(ROW_IR_FAULT)/check.log
	@echo "drop check rejects the row top without its east taps and the sum with a partition fed at one pin shape a rail"
