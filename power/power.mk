# POWER BY UNIT AND KIND
# An engine's routed netlists (a partition and its top) with their hand-off
# parasitics at typical RC and the typical corner, in four windows: the last
# segment of a block that sign-off measures, the whole block that ends with
# it, idle, and that block on until its dwell's report has left. Release 1.1
# by default (make power-baseline), the gated levels of release 1.3 with make
# power-lp and the spared levels of release 1.4 with make power-sp. The levels
# must be routed and their hand-off views written first; nothing here builds
# them.
POWER_PARTITION ?= acq_part
POWER_TOP ?= acq_top_eco
POWER_SOURCES ?= $(BUILD)/acq_top_eco/src
POWER_SIGNOFF_PARTITION ?= acq_part
POWER_SIGNOFF_TOP ?= acq_top-eco
POWER_SIGNOFF_CSV ?= runs/signoff.csv
POWER_OUT := $(BUILD)/power/$(POWER_TOP)

POWER_PARTITION_UNITS := u_ctl u_nco u_pmf u_coh u_diff u_bist
POWER_TOP_UNITS := u_test u_tap u_ring u_smp_in u_smp_buf u_seq u_code u_bcast u_peak u_bist
POWER_COPIES := u_part0 u_part1 u_part2 u_part3
POWER_IDLE_FROM_NS := 5000
POWER_IDLE_TO_NS := 45000

include tools/power.mk

# INPUTS
# Level files are named here and never made, so that a missing one stops the
# run instead of starting a stage in a level's folder.
power_spef = $(or $(firstword $(wildcard $(BUILD)/$(1)/handoff/$(1)_typ.spef $(BUILD)/$(1)/handoff/*_typ.spef)),\
  $(BUILD)/$(1)/handoff/$(1)_typ.spef)
power_sdc = $(firstword $(wildcard constraints/$(1)/func.sdc) constraints/$(2)/func.sdc)
POWER_PARTITION_NETLIST := $(BUILD)/$(POWER_PARTITION)/final.v
POWER_TOP_NETLIST := $(BUILD)/$(POWER_TOP)/final.v
POWER_PARTITION_SPEF := $(call power_spef,$(POWER_PARTITION))
POWER_TOP_SPEF := $(call power_spef,$(POWER_TOP))
POWER_VIEWS := $(BUILD)/$(POWER_PARTITION)/views
POWER_INPUTS := $(POWER_PARTITION_NETLIST) $(POWER_TOP_NETLIST) $(POWER_PARTITION_SPEF) $(POWER_TOP_SPEF) \
  $(POWER_VIEWS)/acq_part.lef $(POWER_VIEWS)/acq_part_typ.lib $(POWER_SOURCES)/design.json \
  $(POWER_SOURCES)/rtl/acq_pkg.sv
POWER_BENCH_TOP = $(shell jq -r '.bench.top' $(POWER_SOURCES)/design.json)
POWER_PERIOD_NS = $(shell jq -r '.clocks[0].period_ns' $(POWER_SOURCES)/design.json)
POWER_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v)
power_comma := ,

$(POWER_OUT)/stamps/inputs: FORCE
	@mkdir -p $(@D)
	@for file in $(POWER_INPUTS); do \
	  test -f $$file || { echo "power: $$file is missing; route the level and write its hand-off views first"; exit 1; }; \
	done
	@{ sha256sum $(POWER_INPUTS) $$(find $(POWER_SOURCES)/tb $(POWER_SOURCES)/tests/cases -type f | sort); } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$@ changed"; fi

# CELL MODELS
$(POWER_OUT)/models/cells.v: scripts/power/cell_models.py $(POWER_LIBERTY)
	@mkdir -p $(@D)
	python3 scripts/power/cell_models.py $(POWER_LIBERTY) $@

# SIMULATIONS
# The workload run of the level's bench, and our idle bench, each on both
# netlists with every partition copy as the partition's netlist. A monitor
# bound into the bench prints when each report's last word leaves.
$(POWER_OUT)/workload/files.f: $(POWER_OUT)/stamps/inputs $(POWER_OUT)/models/cells.v scripts/power/report_monitor.sv
	@mkdir -p $(@D)
	@echo 'bind $(POWER_BENCH_TOP) acq_report_monitor u_report_monitor (.clk(clk), .rpt_valid(rpt_valid),' \
	  '.rpt_ready(rpt_ready), .rpt_first(rpt_first), .rpt_data(rpt_data));' > $(@D)/report_bind.sv
	@{ for file in $(POWER_OUT)/models/cells.v $(POWER_SRAM_MODELS) $(POWER_PARTITION_NETLIST) $(POWER_TOP_NETLIST) \
	    $(POWER_SOURCES)/rtl/acq_pkg.sv; do echo $$file; done; \
	  jq -r '.bench.files[]' $(POWER_SOURCES)/design.json | sed 's#^#$(POWER_SOURCES)/#'; \
	  echo scripts/power/report_monitor.sv; echo $(@D)/report_bind.sv; } > $@

$(POWER_OUT)/idle/files.f: $(POWER_OUT)/stamps/inputs $(POWER_OUT)/models/cells.v scripts/power/idle_tb.sv
	@mkdir -p $(@D)
	@for file in $(POWER_OUT)/models/cells.v $(POWER_SRAM_MODELS) $(POWER_PARTITION_NETLIST) $(POWER_TOP_NETLIST) \
	    $(POWER_SOURCES)/rtl/acq_pkg.sv scripts/power/idle_tb.sv; do echo $$file; done > $@

POWER_BENCH_workload = $(POWER_BENCH_TOP)
POWER_BENCH_idle := acq_idle_tb
$(POWER_OUT)/%/obj/sim: $(POWER_OUT)/%/files.f scripts/power/activity.cpp tools/power.mk
	@rm -rf $(@D)
	@$(call power_build,$<,$(POWER_BENCH_$*),$(@D),$(POWER_OUT)/$*/build.log) || \
	  { tail -n 20 $(POWER_OUT)/$*/build.log; exit 1; }
	@echo "built $@"

# WINDOWS
# A first workload run finds sign-off's window, the half releases around it
# and the end of the dwell's report; the second takes cumulative snapshots of
# the toggles at the windows' edges, and each window is the difference of two
# snapshots.
$(POWER_OUT)/windows.txt: $(POWER_OUT)/workload/obj/sim scripts/power/windows.py
	@$(call power_run,$(POWER_OUT)/workload/obj,+test=workload +period_ns=$(POWER_PERIOD_NS),$(POWER_OUT)/workload/run.log)
	python3 scripts/power/windows.py $(POWER_OUT)/workload/run.log $(POWER_PERIOD_NS) $@

$(POWER_OUT)/workload/traced: $(POWER_OUT)/windows.txt
	@rm -f $(POWER_OUT)/workload/activity_*.saif
	@$(call power_run,$(POWER_OUT)/workload/obj,+test=workload +period_ns=$(POWER_PERIOD_NS) \
	  +power_saif=$(POWER_OUT)/workload/activity +power_at_ns=$$(awk '$$1 == "snapshots" {print $$2}' $<),\
	  $(POWER_OUT)/workload/trace.log) || { tail -n 5 $(POWER_OUT)/workload/trace.log; exit 1; }
	@grep -qx "BENCH PASS" $(POWER_OUT)/workload/trace.log
	@touch $@

power_window = awk '$$1 == "$(1)" {print $$2}' $(POWER_OUT)/windows.txt
$(POWER_OUT)/workload.saif: $(POWER_OUT)/workload/traced scripts/power/saif_window.py
	python3 scripts/power/saif_window.py $(POWER_OUT)/workload/activity_$$($(call power_window,lastseg_from_ns)).saif \
	  $(POWER_OUT)/workload/activity_$$($(call power_window,lastseg_to_ns)).saif $@

$(POWER_OUT)/block.saif: $(POWER_OUT)/workload/traced scripts/power/saif_window.py
	python3 scripts/power/saif_window.py $(POWER_OUT)/workload/activity_$$($(call power_window,block_from_ns)).saif \
	  $(POWER_OUT)/workload/activity_$$($(call power_window,lastseg_to_ns)).saif $@

$(POWER_OUT)/readout.saif: $(POWER_OUT)/workload/traced scripts/power/saif_window.py
	python3 scripts/power/saif_window.py $(POWER_OUT)/workload/activity_$$($(call power_window,block_from_ns)).saif \
	  $(POWER_OUT)/workload/activity_$$($(call power_window,readout_to_ns)).saif $@

$(POWER_OUT)/idle.saif: $(POWER_OUT)/idle/obj/sim scripts/power/saif_window.py
	@rm -f $(POWER_OUT)/idle/activity_*.saif
	@$(call power_run,$(POWER_OUT)/idle/obj,+idle_from_ns=$(POWER_IDLE_FROM_NS) +idle_to_ns=$(POWER_IDLE_TO_NS) \
	  +power_saif=$(POWER_OUT)/idle/activity +power_at_ns=$(POWER_IDLE_FROM_NS)$(power_comma)$(POWER_IDLE_TO_NS),\
	  $(POWER_OUT)/idle/trace.log) || { tail -n 5 $(POWER_OUT)/idle/trace.log; exit 1; }
	@grep -qx "IDLE PASS" $(POWER_OUT)/idle/trace.log
	python3 scripts/power/saif_window.py $(POWER_OUT)/idle/activity_$(POWER_IDLE_FROM_NS).saif \
	  $(POWER_OUT)/idle/activity_$(POWER_IDLE_TO_NS).saif $@

# ANALYSIS
# OpenROAD at the typical corner, one session for each level and window.
# $(1) role, $(2) level, $(3) netlist, $(4) parasitics, $(5) activity, $(6) scopes, $(7) window, $(8) units,
# $(9) folder
power_analysis = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(2) THREADS=1 PARTITION_VIEWS=$(POWER_VIEWS) DONT_USE="$(DONT_USE)" \
  NETLIST=$(3) SPEF=$(4) SDC=$(call power_sdc,$(2),$(1)) SAIF=$(5) SCOPES="$(6)" WINDOW=$(7) UNITS="$(8)" OUT=$(9) \
  openroad -no_init -no_splash -threads 1 -exit scripts/power/power.tcl > $(9)/$(7).log 2>&1
power_verdict = grep -h '^POWER FAIL' $(1) || tail -n 5 $(1)

POWER_SCOPE_workload = TOP/$(POWER_BENCH_TOP)/dut
POWER_SCOPE_block = TOP/$(POWER_BENCH_TOP)/dut
POWER_SCOPE_readout = TOP/$(POWER_BENCH_TOP)/dut
POWER_SCOPE_idle := TOP/acq_idle_tb/dut
$(POWER_OUT)/partition/%.tsv: $(POWER_OUT)/%.saif scripts/power/power.tcl
	@mkdir -p $(@D)
	@$(call power_analysis,acq_part,$(POWER_PARTITION),$(POWER_PARTITION_NETLIST),$(POWER_PARTITION_SPEF),$<,\
	  $(addprefix $(POWER_SCOPE_$*)/,$(POWER_COPIES)),$*,$(POWER_PARTITION_UNITS),$(@D)) || \
	  { $(call power_verdict,$(@D)/$*.log); exit 1; }
	@grep '^POWER ' $(@D)/$*.log

$(POWER_OUT)/top/%.tsv: $(POWER_OUT)/%.saif scripts/power/power.tcl
	@mkdir -p $(@D)
	@$(call power_analysis,acq_top,$(POWER_TOP),$(POWER_TOP_NETLIST),$(POWER_TOP_SPEF),$<,\
	  $(POWER_SCOPE_$*),$*,$(POWER_TOP_UNITS),$(@D)) || \
	  { $(call power_verdict,$(@D)/$*.log); exit 1; }
	@grep '^POWER ' $(@D)/$*.log

# REPORT
# Sign-off's window must agree with sign-off's figures within 3% before the
# other windows' figures are written. Once against an engine figure of
# sign-off raised by 4%, which must fail.
POWER_WINDOWS := workload block idle readout
POWER_TABLES := $(foreach level,partition top,$(foreach window,$(POWER_WINDOWS),$(POWER_OUT)/$(level)/$(window).tsv))
power_report = python3 scripts/power/report.py --partition $(POWER_OUT)/partition --top $(POWER_OUT)/top \
  --partition-units "$(POWER_PARTITION_UNITS)" --top-units "$(POWER_TOP_UNITS)" \
  --windows $(POWER_OUT)/windows.txt --period-ns $(POWER_PERIOD_NS) --signoff $(1) \
  --signoff-partition $(POWER_SIGNOFF_PARTITION) --signoff-top $(POWER_SIGNOFF_TOP) --output $(2) --tables $(3)
$(POWER_OUT)/report.txt: $(POWER_TABLES) $(POWER_OUT)/windows.txt scripts/power/report.py $(POWER_SIGNOFF_CSV)
	@mkdir -p $(POWER_FAULT)
	@awk -F, -v OFS=, '$$1 == "$(POWER_SIGNOFF_TOP)" && $$2 == "power_mw" {$$3 = $$3 * 1.04} {print}' \
	  $(POWER_SIGNOFF_CSV) > $(POWER_FAULT)/signoff.csv
	@if $(call power_report,$(POWER_FAULT)/signoff.csv,$(POWER_FAULT)/report.txt,$(POWER_FAULT)/tables.rst) \
	    > $(POWER_FAULT)/report.log 2>&1; then \
	  echo "the calibration passed against a sign-off figure 4% higher"; exit 1; fi
	@grep -h '^FAIL engine\|^POWER FAIL calibration' $(POWER_FAULT)/report.log
	@$(call power_report,$(POWER_SIGNOFF_CSV),$@.new,$(POWER_OUT)/tables.rst)
	@mv $@.new $@

# BAD INPUTS
# Once on an activity file whose pins named A are renamed, so that they
# match nothing, on parasitics of only the first 200 nets and on parasitics
# that are not there, each of which must stop it.
POWER_FAULT := $(POWER_OUT)/fault
power_fault_run = $(call power_analysis,acq_part,$(POWER_PARTITION),$(POWER_PARTITION_NETLIST),$(1),$(2),\
  $(POWER_SCOPE_workload)/u_part0,$(3),$(POWER_PARTITION_UNITS),$(POWER_FAULT))
.PHONY: power-fault
power-fault: $(POWER_OUT)/workload.saif scripts/power/power.tcl
	@mkdir -p $(POWER_FAULT)
	@sed 's/^\( *\)(A (T0/\1(A_renamed (T0/' $(POWER_OUT)/workload.saif > $(POWER_FAULT)/partial.saif
	@awk '/^\*D_NET/ {nets++} nets <= 200' $(POWER_PARTITION_SPEF) > $(POWER_FAULT)/few_nets.spef
	@if $(call power_fault_run,$(POWER_PARTITION_SPEF),$(POWER_FAULT)/partial.saif,partial); then \
	  echo "power analysis passed an activity file whose A pins match nothing"; exit 1; fi
	@grep -h '^POWER FAIL .*partial.saif covers' $(POWER_FAULT)/partial.log
	@if $(call power_fault_run,$(POWER_FAULT)/few_nets.spef,$(POWER_OUT)/workload.saif,few_nets); then \
	  echo "power analysis passed parasitics of 200 nets"; exit 1; fi
	@grep -h '^POWER FAIL parasitics missing' $(POWER_FAULT)/few_nets.log
	@if $(call power_fault_run,$(POWER_FAULT)/absent.spef,$(POWER_OUT)/workload.saif,absent); then \
	  echo "power analysis passed without parasitics"; exit 1; fi
	@grep -h '^POWER FAIL no parasitics' $(POWER_FAULT)/absent.log
	@echo "power analysis rejects the thin activity file, the thin parasitics and the missing ones"

# Once on copies of the workload log in which the report of the window's
# dwell never ends, starts a cycle late or belongs to no dwell that ends
# with the block, each of which must stop the read-out window.
power_windows_fault = python3 scripts/power/windows.py $(POWER_FAULT)/$(1).log $(POWER_PERIOD_NS) \
  $(POWER_FAULT)/$(1)_windows.txt > $(POWER_FAULT)/$(1)_windows.log 2>&1
.PHONY: power-windows-fault
power-windows-fault: $(POWER_OUT)/windows.txt
	@mkdir -p $(POWER_FAULT)
	@dwell=$$($(call power_window,readout_dwell)); \
	  sed "/^power: report of dwell $$dwell from /d" $(POWER_OUT)/workload/run.log > $(POWER_FAULT)/no_end.log; \
	  awk -v dwell=$$dwell '$$1 == "power:" && $$5 == dwell {$$8 = $$8 + 1} {print}' $(POWER_OUT)/workload/run.log \
	    > $(POWER_FAULT)/late_start.log
	@blocks=$$(( $$($(call power_window,block)) + 2 )); \
	  sed "s/^\(case workload: .*, N = \)[0-9]*/\1$$blocks/" $(POWER_OUT)/workload/run.log > $(POWER_FAULT)/no_dwell.log
	@if $(call power_windows_fault,no_end); then echo "the read-out window passed without its report's end"; exit 1; fi
	@grep -h 'reports of dwell .* left the report port' $(POWER_FAULT)/no_end_windows.log
	@if $(call power_windows_fault,late_start); then echo "the read-out window passed a late report"; exit 1; fi
	@grep -h 'but the bench saw it start' $(POWER_FAULT)/late_start_windows.log
	@if $(call power_windows_fault,no_dwell); then echo "the read-out window passed a block that ends no dwell"; exit 1; fi
	@grep -h 'ends no dwell' $(POWER_FAULT)/no_dwell_windows.log
	@echo "the read-out window rejects a missing report end, a late report and a block that ends no dwell"

.PHONY: power power-baseline power-lp power-sp
power: power-fault power-windows-fault $(POWER_OUT)/report.txt
	@cat $(POWER_OUT)/report.txt

power-baseline: power

# The levels' hand-off views are written first, since the analysis reads
# their parasitics.
power-lp: lp-views
	$(MAKE) power POWER_PARTITION=acq_part_lp POWER_TOP=acq_top_lp POWER_SOURCES=$(BUILD)/acq_top_lp/src \
	  POWER_SIGNOFF_PARTITION=acq_part-lp POWER_SIGNOFF_TOP=acq_top-lp

power-sp: sp-views
	$(MAKE) power POWER_PARTITION=acq_part_sp POWER_TOP=acq_top_sp POWER_SOURCES=$(BUILD)/acq_top_sp/src \
	  POWER_SIGNOFF_PARTITION=acq_part-sp POWER_SIGNOFF_TOP=acq_top-sp
