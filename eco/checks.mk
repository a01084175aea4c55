# OWN CHECKS OF THE ECO LEVEL
# Release 1.0's checks on the ECO layout, each after its planted fault. The
# partition is 1.0's, so its own runs are not repeated. ECO_LAYOUT is the
# folder that holds the routed ECO top.
ECO_LAYOUT ?= $(ECO_DIR)
ECO_CHECKS := $(ECO_LAYOUT)/checks
ECO_TIMING := $(ECO_CHECKS)/timing
ECO_ROUTED := $(addprefix $(ECO_LAYOUT)/final,.odb .def .v .spef .gds)
ECO_SOURCES = $(shell jq -r '.files[]' designs/$(ECO_LEVEL).json)
ECO_CLOCKS = $(shell jq -r '.clocks[].port' designs/$(ECO_LEVEL).json)
ECO_SCAN_RECORD := $(ECO_LAYOUT)/reports/scan_chains.txt
# The level's folder is given again after the one that layout sets, and the
# later setting is the one that the scripts see.
eco_check_layout = $(call layout,acq_top,$(1),$(2),BUILD_DIR=$(ECO_LAYOUT) $(3))

ECO_OWN_CHECKS := eco-floorplan eco-scan eco-scan-sim eco-xcheck eco-bist eco-equivalence eco-clocks eco-flat-timing \
  eco-ir-shift eco-partition
.PHONY: eco-checks $(ECO_OWN_CHECKS) eco-floorplan-fault eco-scan-fault eco-xcheck-fault eco-bist-fault \
  eco-equivalence-fault eco-clocks-fault eco-flat-timing-fault eco-ir-shift-fault eco-partition-fault
eco-checks: $(ECO_OWN_CHECKS)

# FLOORPLAN
# The ECO has no placement of its own, so the routed DEF takes the checks of
# the placed stage as well as those of the final one. The layout tool reads
# it, because OpenROAD cannot give the box of a routed wire to a script.
# Once on a copy with a turned partition and a cell in the keep-out.
eco_floorplan_check = $(call eco_check_layout,scripts/check_floorplan.tcl,$(3),STAGE=$(2) DEF=$(1))
eco-floorplan: eco-floorplan-fault
	@failed=0; \
	for stage in place final; do \
	  $(call eco_floorplan_check,$(ECO_LAYOUT)/final.def,$$stage,$(ECO_CHECKS)/floorplan_$$stage.txt) || failed=1; \
	  grep -E '^(PASS|FAIL|PENDING|STALE|INFO) |^floorplan check' $(ECO_CHECKS)/floorplan_$$stage.txt; \
	done; \
	test $$failed -eq 0

eco-floorplan-fault: $(ECO_LAYOUT)/final.def
	@mkdir -p $(ECO_CHECKS)/floorplan_fault
	@DEF=$< OUT=$(ECO_CHECKS)/floorplan_fault/final.def PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  openroad -no_init -no_splash -exit scripts/floorplan_fault.tcl > $(ECO_CHECKS)/floorplan_fault/fault.log 2>&1
	@if $(call eco_floorplan_check,$(ECO_CHECKS)/floorplan_fault/final.def,place,$(ECO_CHECKS)/floorplan_fault/check.txt); then \
	  echo "floorplan check passed an ECO top with planted faults"; exit 1; \
	fi
	@grep -q '^FAIL .*partition_orientation' $(ECO_CHECKS)/floorplan_fault/check.txt
	@grep -q '^FAIL .*keepout' $(ECO_CHECKS)/floorplan_fault/check.txt
	@echo "floorplan check rejects the planted faults on the ECO top (partition orientation, keep-out)"

# SCAN CHAINS
# The chains as routed, against the ECO stage's record of them. The fault
# copy cuts one of the top's own chains and joins two others.
ECO_SCAN_FAULT := $(ECO_CHECKS)/scan_fault
ECO_SCAN_SIM := $(ECO_CHECKS)/scan
ECO_TOP_CHAINS = $(shell awk '$$1 == "chain" {print $$2}' $(ECO_SCAN_RECORD))
eco-scan: eco-scan-fault
	@LEVEL=acq_top LAYOUT=$(ECO_LAYOUT)/final.def PARTITION_VIEWS=$(PARTITION_VIEWS) $(SCAN_CHECK) \
	  > $(ECO_CHECKS)/scan_check.txt 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|PENDING|STALE) |^scan check' $(ECO_CHECKS)/scan_check.txt; \
	test $$status -eq 0
	@if LEVEL=acq_top LAYOUT=$(ECO_SCAN_FAULT)/acq_top/final.def PARTITION_VIEWS=$(PARTITION_VIEWS) $(SCAN_CHECK) \
	    > $(ECO_SCAN_FAULT)/check.txt 2>&1; then \
	  echo "scan check passed an ECO top with a cut and a joined chain"; exit 1; \
	fi
	@grep -q '^FAIL .*-ports ' $(ECO_SCAN_FAULT)/check.txt
	@grep -q '^FAIL .*-length ' $(ECO_SCAN_FAULT)/check.txt
	@echo "scan check rejects the cut and the joined chain of the ECO top"

eco-scan-fault: $(ECO_LAYOUT)/final.def $(ECO_SCAN_RECORD)
	@mkdir -p $(ECO_SCAN_FAULT)/acq_top/reports $(ECO_SCAN_FAULT)/acq_part/reports
	@cp $(ECO_SCAN_RECORD) $(ECO_SCAN_FAULT)/acq_top/reports/
	@cp $(BUILD)/acq_part/reports/scan_chains.txt $(ECO_SCAN_FAULT)/acq_part/reports/
	@LEVEL=acq_top CUT_CHAIN=$(word 1,$(ECO_TOP_CHAINS)) JOIN_CHAINS="$(wordlist 2,3,$(ECO_TOP_CHAINS))" DEF=$< \
	  OUT=$(ECO_SCAN_FAULT)/acq_top/final.def NETLIST=$(ECO_SCAN_FAULT)/acq_top/final.v PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  openroad -no_init -no_splash -exit tests/scan/scan_fault.tcl > $(ECO_SCAN_FAULT)/fault.log 2>&1

eco-scan-sim: eco-scan-fault $(ECO_LAYOUT)/final.v
	@tclsh tests/scan/prepare.tcl $(ECO_SCAN_SIM) $(ECO_LAYOUT) $(BUILD)/acq_part $(ECO_LAYOUT)/final.v
	@tclsh tests/scan/prepare.tcl $(ECO_SCAN_SIM)/fault $(ECO_SCAN_FAULT)/acq_top $(BUILD)/acq_part \
	  $(ECO_SCAN_FAULT)/acq_top/final.v
	@if $(call simulate,$(ECO_SCAN_SIM)/fault/files.f,scan_tb,+chains=$(ECO_SCAN_SIM)/fault/chains.hex,$(ECO_SCAN_SIM)/fault/scan.log); then \
	  echo "scan flush passed an ECO top with a cut and a joined chain"; exit 1; \
	fi
	@$(call simulate,$(ECO_SCAN_SIM)/files.f,scan_tb,+chains=$(ECO_SCAN_SIM)/chains.hex,$(ECO_SCAN_SIM)/scan.log); status=$$?; \
	  grep -v '^ *Time:' $(ECO_SCAN_SIM)/scan.log | tail -n 4; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(ECO_SCAN_SIM)/scan.log)" = "SCAN PASS"

# FOUR-STATE RESET CHECK
# The patched RTL, and the ECO netlist with the partition's own.
ECO_XCHECK := $(ECO_CHECKS)/xcheck
eco_xcheck_files = DESIGN=designs/$(ECO_LEVEL).json tclsh tests/xcheck/files.tcl $(ECO_XCHECK)/$(1)/files.f \
  tests/xcheck/xcheck_tb.sv $(2)
eco_xcheck_run = $(call simulate,$(ECO_XCHECK)/$(1)/files.f,xcheck_tb,,$(ECO_XCHECK)/$(1)/xcheck.log); status=$$?; \
  tclsh tests/xcheck/verdict.tcl $(ECO_XCHECK)/$(1)/xcheck.log $(2) > $(ECO_XCHECK)/$(1)/verdict.txt; verdict=$$?
eco-xcheck: eco-xcheck-fault $(ECO_SRC)/stamp
	@failed=0; \
	for run in rtl netlist; do \
	  if [ $$run = rtl ]; then $(call eco_xcheck_files,rtl) || exit 1; \
	  else $(call eco_xcheck_files,netlist,$(XCHECK_PART_NETLIST) $(ECO_LAYOUT)/final.v) || exit 1; fi; \
	  $(call eco_xcheck_run,$$run,$$run); \
	  cat $(ECO_XCHECK)/$$run/verdict.txt; \
	  if [ $$status -ne 0 ] || [ $$verdict -ne 0 ]; then echo "xcheck $$run failed ($(ECO_XCHECK)/$$run/xcheck.log)"; failed=1; fi; \
	done; \
	test $$failed -eq 0

eco-xcheck-fault: $(ECO_LAYOUT)/final.v
	@mkdir -p $(ECO_XCHECK)/fault
	@tclsh tests/xcheck/reset_fault.tcl $< $(ECO_XCHECK)/fault/acq_top.v '$(XCHECK_FAULT_REGISTER)'
	@$(call eco_xcheck_files,fault,$(XCHECK_PART_NETLIST) $(ECO_XCHECK)/fault/acq_top.v)
	@$(call eco_xcheck_run,fault,netlist); \
	if [ $$status -eq 0 ] && [ $$verdict -eq 0 ]; then echo "xcheck passed an ECO top whose $(XCHECK_FAULT_REGISTER) has no reset"; exit 1; fi; \
	grep -q '^FAIL .*xcheck-netlist-$(lastword $(subst ., ,$(XCHECK_FAULT_REGISTER))) ' $(ECO_XCHECK)/fault/verdict.txt
	@echo "xcheck finds $(XCHECK_FAULT_REGISTER) of the ECO top unknown when its reset pin is tied off"

# MEMORY BIST
ECO_BIST := $(ECO_CHECKS)/bist
eco-bist: eco-bist-fault
	@tclsh tests/xcheck/files.tcl $(ECO_BIST)/netlist/files.f tests/bist/bist_tb.sv $(BIST_PART_NETLIST) $(ECO_LAYOUT)/final.v
	@$(call simulate,$(ECO_BIST)/netlist/files.f,bist_tb,,$(ECO_BIST)/netlist/bist.log); status=$$?; \
	  grep -v '^ *Time:' $(ECO_BIST)/netlist/bist.log | tail -n 6; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(ECO_BIST)/netlist/bist.log)" = "BIST PASS"

eco-bist-fault: $(ECO_LAYOUT)/final.v
	@tclsh tests/bist/sram_fault.tcl $< $(ECO_BIST)/fault/acq_top.v $(BIST_FAULT_MACRO)
	@tclsh tests/xcheck/files.tcl $(ECO_BIST)/fault/files.f tests/bist/bist_tb.sv $(BIST_PART_NETLIST) $(ECO_BIST)/fault/acq_top.v
	@if $(call simulate,$(ECO_BIST)/fault/files.f,bist_tb,,$(ECO_BIST)/fault/bist.log); then \
	  echo "BIST passed an ECO top with a stuck data bit in $(BIST_FAULT_MACRO)"; exit 1; \
	fi
	@grep -q 'run: MBIST register {fail, done, inject, run} = 1101' $(ECO_BIST)/fault/bist.log
	@echo "BIST reports fail for a stuck data bit in $(BIST_FAULT_MACRO) of the ECO top"

# EQUIVALENCE
# The ECO netlist against the patched RTL, the partition a black box. The
# planted fault lies in the peak sorter, which the ECO changed.
ECO_EQUIVALENCE := $(ECO_CHECKS)/equivalence
ECO_EQUIVALENCE_FAULT := u_peak
eco-equivalence: eco-equivalence-fault
	@$(call eco_equivalence,$(ECO_LAYOUT)/final.v,$(ECO_EQUIVALENCE)/acq_top)

eco-equivalence-fault: $(ECO_SRC)/stamp $(ECO_LAYOUT)/final.v
	@$(call eco_equivalence,$(ECO_LAYOUT)/final.v,$(ECO_EQUIVALENCE)/acq_top_fault,$(ECO_EQUIVALENCE_FAULT)); \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "equivalence gave exit $$status on an ECO top with a changed gate, expected 1"; exit 1; fi
	@echo "equivalence finds the changed gate in $(ECO_EQUIVALENCE_FAULT) of the ECO top"

# CLOCK CHECKS AND FLAT TIMING
# The ECO top in its flat view with the partition's routed netlist and
# parasitics. The faults are those of release 1.0's top: a partition copy
# with slow clock wires, a missing parasitic net and a renamed repair buffer.
ECO_TIMING_FAULT := $(ECO_TIMING)/fault
PARTITION_ROUTED := $(addprefix $(BUILD)/acq_part/final,.def .v .spef)

eco-clocks: eco-clocks-fault
	@failed=0; \
	for corner in $(TIMING_CORNERS); do \
	  log=$(ECO_TIMING)/clocks_$$corner.log; \
	  $(call eco_check_layout,scripts/check_clocks.tcl,$$log,CORNER=$$corner PARTITION_LAYOUT=$(BUILD)/acq_part) || failed=1; \
	  grep -E $(VERDICT_LINES)'|^clock check' $$log || echo "clock check $$corner gave no verdict ($$log)"; \
	done; \
	test $$failed -eq 0

$(ECO_TIMING_FAULT)/acq_part/final.spef: $(PARTITION_ROUTED) scripts/clock_fault.tcl
	@mkdir -p $(@D)
	@tclsh scripts/clock_fault.tcl $(BUILD)/acq_part $(@D)

eco-clocks-fault: $(ECO_TIMING_FAULT)/acq_part/final.spef $(ECO_ROUTED)
	@if $(call eco_check_layout,scripts/check_clocks.tcl,$(ECO_TIMING_FAULT)/clocks.log,CORNER=slow \
	    PARTITION_LAYOUT=$(ECO_TIMING_FAULT)/acq_part); then \
	  echo "clock check passed an ECO top with a faulty partition"; exit 1; \
	fi
	@for item in insertion-clk_part0 skew-clk_part3 sram512-u_part1-u_diff-u_sram crossing_registers; do \
	  grep -q "^FAIL .*-acq_top-slow-$$item " $(ECO_TIMING_FAULT)/clocks.log || { echo "missed $$item"; exit 1; }; \
	done
	@grep -q '^FAIL .*-acq_top-hold_cells-engine ' $(ECO_TIMING_FAULT)/clocks.log
	@echo "clock check rejects the ECO top with a faulty partition"

eco-flat-timing: eco-flat-timing-fault
	@failed=0; \
	for mode in $(TIMING_MODES); do \
	  for corner in $(TIMING_CORNERS); do \
	    log=$(ECO_TIMING)/flat_$${mode}_$$corner.log; \
	    $(call eco_check_layout,scripts/flat_timing.tcl,$$log,CORNER=$$corner MODE=$$mode \
	      REPORT_DIR=$(ECO_TIMING)/flat PARTITION_LAYOUT=$(BUILD)/acq_part) || failed=1; \
	    grep -E $(VERDICT_LINES)'|^flat timing' $$log || echo "flat timing $$mode $$corner gave no verdict ($$log)"; \
	  done; \
	done; \
	test $$failed -eq 0

eco-flat-timing-fault: $(ECO_TIMING_FAULT)/acq_part/final.spef $(ECO_ROUTED)
	@for corner in $(TIMING_CORNERS); do \
	  log=$(ECO_TIMING_FAULT)/flat_func_$$corner.log; \
	  if $(call eco_check_layout,scripts/flat_timing.tcl,$$log,CORNER=$$corner MODE=func \
	      REPORT_DIR=$(ECO_TIMING_FAULT)/flat PARTITION_LAYOUT=$(ECO_TIMING_FAULT)/acq_part); then \
	    echo "flat timing passed an ECO top with a faulty partition"; exit 1; \
	  fi; \
	  for item in parasitics setup hold; do \
	    grep -q "^FAIL .*flat-func-$$corner-$$item " $$log || { echo "missed $$item at $$corner"; exit 1; }; \
	  done; \
	done
	@echo "flat timing rejects the ECO top with a faulty partition at both corners"

# SHIFT-MODE DROP
# The partition's own run gives the load and drop that the top adds. Once on
# an ECO top copy without its east taps.
ECO_IR_PARTITION := $(ECO_TIMING)/acq_part/ir/ir_shift.txt
ECO_IR_FAULT := $(ECO_TIMING_FAULT)/ir
eco-ir-shift: eco-ir-shift-fault
	@grep -E $(VERDICT_LINES)'|^shift drop' $(ECO_TIMING)/acq_part/ir_shift.log
	@$(call eco_check_layout,scripts/ir_shift.tcl,$(ECO_TIMING)/ir_shift.log,CORNER=$(IR_CORNER) \
	  REPORT_DIR=$(ECO_TIMING)/ir PARTITION_RESULT=$(ECO_IR_PARTITION)); status=$$?; \
	grep -E $(VERDICT_LINES)'|^shift drop' $(ECO_TIMING)/ir_shift.log || echo "no verdict for the ECO top"; \
	test $$status -eq 0

$(ECO_IR_PARTITION): $(PARTITION_ROUTED) $(PARTITION_VIEWS)/acq_part.lef scripts/ir_shift.tcl
	@mkdir -p $(ECO_TIMING)/acq_part
	@$(call layout,acq_part,scripts/ir_shift.tcl,$(ECO_TIMING)/acq_part/ir_shift.log,CORNER=$(IR_CORNER) \
	  REPORT_DIR=$(@D)) || { grep -E $(VERDICT_LINES) $(ECO_TIMING)/acq_part/ir_shift.log; rm -f $@; exit 1; }

eco-ir-shift-fault: $(ECO_ROUTED) $(ECO_IR_PARTITION)
	@mkdir -p $(ECO_IR_FAULT)
	@$(call eco_check_layout,scripts/ir_fault.tcl,$(ECO_IR_FAULT)/fault.log,OUT=$(ECO_IR_FAULT)/acq_top)
	@if $(call eco_check_layout,scripts/ir_shift.tcl,$(ECO_IR_FAULT)/acq_top.log,CORNER=$(IR_CORNER) LAYOUT=$(ECO_IR_FAULT)/acq_top \
	    REPORT_DIR=$(ECO_IR_FAULT)/acq_top/report PARTITION_RESULT=$(ECO_IR_PARTITION)); then \
	  echo "drop check passed an ECO top without its east taps"; exit 1; \
	fi
	@grep -q '^FAIL .*ir-shift-acq_top-VSS ' $(ECO_IR_FAULT)/acq_top.log
	@echo "drop check rejects the ECO top without its east taps"

# PARTITION OF RELEASE 1.0
# The partition cell in the ECO top's GDS against the partition's own GDS by
# XOR, its four places against 1.0's top, and the partition files that the
# ECO level's configuration names against 1.0's. Once on a GDS copy without
# one of the partition's cells and a configuration that names another LEF.
ECO_PARTITION_FAULT := $(ECO_CHECKS)/partition_fault
eco_partition_check = python3 scripts/check_partition_reuse.py --gds $(1) --partition-gds $(BUILD)/acq_part/final.gds \
  --released-gds $(BUILD)/acq_top/final.gds --config $(2) --released-config signoff/acq_top.toml > $(3) 2>&1
eco-partition: eco-partition-fault
	@$(call eco_partition_check,$(ECO_LAYOUT)/final.gds,signoff/$(ECO_LEVEL).toml,$(ECO_CHECKS)/partition.txt); \
	status=$$?; cat $(ECO_CHECKS)/partition.txt; test $$status -eq 0

eco-partition-fault: $(ECO_LAYOUT)/final.gds $(BUILD)/acq_part/final.gds $(BUILD)/acq_top/final.gds
	@mkdir -p $(ECO_PARTITION_FAULT)
	@python3 scripts/partition_gds_fault.py $< $(ECO_PARTITION_FAULT)/final.gds acq_part > $(ECO_PARTITION_FAULT)/fault.log 2>&1
	@sed 's#$(PARTITION_VIEWS)/acq_part.lef#$(BUILD)/acq_part/handoff/acq_part.lef#' signoff/$(ECO_LEVEL).toml \
	  > $(ECO_PARTITION_FAULT)/config.toml
	@if $(call eco_partition_check,$(ECO_PARTITION_FAULT)/final.gds,$(ECO_PARTITION_FAULT)/config.toml,$(ECO_PARTITION_FAULT)/check.txt); then \
	  echo "partition check passed a changed partition cell and another LEF"; exit 1; \
	fi
	@grep -q '^FAIL .*eco-partition-gds ' $(ECO_PARTITION_FAULT)/check.txt
	@grep -q '^FAIL .*eco-partition-views ' $(ECO_PARTITION_FAULT)/check.txt
	@echo "partition check rejects the changed partition cell and the other LEF"

# HAND-OFF VIEWS OF RELEASE 1.1
# The top's views from the ECO layout, written by the scripts of 1.0's views.
# The partition's views are 1.0's.
ECO_HANDOFF := $(ECO_LAYOUT)/handoff
ECO_VIEWS := $(addprefix $(ECO_HANDOFF)/acq_top,.gds .lef .v _pg.v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
RELEASE_VIEWS := $(ECO_VIEWS) $(call handoff_views,acq_part)
.PHONY: eco-views eco-check-views eco-check-views-fault
eco-views: $(ECO_VIEWS)

$(ECO_LAYOUT)/stamps/handoff: FORCE $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds \
    flow/handoff.tcl flow/handoff_spef.tcl $(FLOW_COMMON) flow/corners.tcl $(acq_top_config) \
    $(foreach mode,$(HANDOFF_MODES),constraints/acq_top/$(mode).sdc) $(SIGNOFF_SDC) $(acq_top_partition_views)
	$(call stamp,$(VIEW_CORNERS) $(HANDOFF_MODES))

$(ECO_HANDOFF)/acq_top.gds: $(ECO_LAYOUT)/stamps/handoff
	@mkdir -p $(@D)
	cp $(ECO_LAYOUT)/final.gds $@

$(ECO_HANDOFF)/acq_top.lef: $(ECO_LAYOUT)/stamps/handoff
	@mkdir -p $(@D) $(ECO_LAYOUT)/logs
	$(call eco_check_layout,flow/handoff.tcl,$(ECO_LAYOUT)/logs/handoff_layout.log,VIEW=layout)
$(ECO_HANDOFF)/acq_top.v $(ECO_HANDOFF)/acq_top_pg.v: $(ECO_HANDOFF)/acq_top.lef
	@test -f $@

$(ECO_HANDOFF)/acq_top_typ.spef: $(ECO_LAYOUT)/stamps/handoff
	@mkdir -p $(@D) $(ECO_LAYOUT)/logs
	LEVEL=acq_top BUILD_DIR=$(ECO_LAYOUT) THREADS=$(THREADS) PARTITION_VIEWS=$(PARTITION_VIEWS) DONT_USE="$(DONT_USE)" \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/handoff_spef.tcl > $(ECO_LAYOUT)/logs/handoff_spef.log 2>&1
$(ECO_HANDOFF)/acq_top_slow.spef $(ECO_HANDOFF)/acq_top_fast.spef: $(ECO_HANDOFF)/acq_top_typ.spef
	@test -f $@

$(ECO_HANDOFF)/acq_top_%.lib: $(ECO_HANDOFF)/acq_top_%.spef
	$(call eco_check_layout,flow/handoff.tcl,$(ECO_LAYOUT)/logs/handoff_$*.log,VIEW=liberty CORNER=$*)

$(ECO_HANDOFF)/acq_top_%.sdc: $(ECO_HANDOFF)/acq_top_slow.spef $(ECO_HANDOFF)/acq_top_fast.spef
	$(call eco_check_layout,flow/handoff.tcl,$(ECO_LAYOUT)/logs/handoff_$*.log,VIEW=sdc MODE=$* SDC=constraints/acq_top/$*.sdc)

# VIEW CHECK
# The release 1.1 set, the ECO top's views and the partition's, as for 1.0.
ECO_VIEWS_FAULT := $(ECO_CHECKS)/views_fault
ECO_VIEWS_PLANTED := $(ECO_VIEWS_FAULT)/acq_top_typ.lib $(ECO_VIEWS_FAULT)/acq_top.lef $(ECO_VIEWS_FAULT)/acq_top_shift.sdc
ECO_VIEWS_REPLACED := $(ECO_HANDOFF)/acq_top_typ.lib $(ECO_HANDOFF)/acq_top.lef $(ECO_HANDOFF)/acq_top_shift.sdc
eco-check-views: eco-check-views-fault
	@$(call check_views,$(RELEASE_VIEWS),$(ECO_CHECKS)/views.txt); status=$$?; \
	  cat $(ECO_CHECKS)/views.txt; \
	  test $$status -eq 0 && echo "view check: $(words $(RELEASE_VIEWS)) views of release 1.1" || { echo "view check failed"; exit 1; }

eco-check-views-fault: $(RELEASE_VIEWS)
	@rm -rf $(ECO_VIEWS_FAULT)
	@mkdir -p $(ECO_VIEWS_FAULT)
	@: > $(ECO_VIEWS_FAULT)/acq_top_typ.lib
	@{ cat $(ECO_HANDOFF)/acq_top_shift.sdc; echo "source $(SIGNOFF_SDC)"; } > $(ECO_VIEWS_FAULT)/acq_top_shift.sdc
	@if $(call check_views,$(ECO_VIEWS_PLANTED) $(filter-out $(ECO_VIEWS_REPLACED),$(RELEASE_VIEWS)),$(ECO_VIEWS_FAULT)/check.txt); then \
	  echo "view check passed a list with planted faults"; exit 1; \
	fi
	@grep -q '^FAIL empty .*/acq_top_typ.lib$$' $(ECO_VIEWS_FAULT)/check.txt
	@grep -q '^FAIL missing .*/acq_top.lef$$' $(ECO_VIEWS_FAULT)/check.txt
	@grep -q '^FAIL sources .*/acq_top_shift.sdc$$' $(ECO_VIEWS_FAULT)/check.txt
	@test $$(grep -c '^FAIL ' $(ECO_VIEWS_FAULT)/check.txt) -eq 3
	@echo "view check rejects the empty, the missing and the sourcing view of release 1.1"
