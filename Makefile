THREADS := 4
BUILD := build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

LEVELS := acq_part acq_top
PARTITION_VIEWS := $(BUILD)/acq_part/views
VIEW_CORNERS := slow typ fast

# SOURCES
# Files that are not written yet are left out, so that the partition can be
# built while the top is incomplete. The top's synthesis then stops.
RTL := $(wildcard $(shell jq -r '.files[]' design.json))

# KIT
# The platform's files first, as sign-off reads them, then the kit's SRAM folder.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
kit_file = $(firstword $(wildcard $(PLATFORM)/$(1) $(KIT)/sg13g2_sram/$(1)))
SYNTH_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(call kit_file,lib/$(sram)_slow_1p08V_125C.lib))
SYNTH_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(SRAMS),$(call kit_file,lef/$(sram).lef))

# Scan flops come only from the swap after the floorplan, delay cells only from
# hold repair, and the clock gates only from the RTL.
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* \
  sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*

# CONSTRAINTS
sdc_of = $(call mode_sdc,$(1),func)
# A level can take a mode's constraints from another folder (LEVEL_MODE_sdc).
# $(1) level, $(2) mode
mode_sdc = $(or $($(1)_$(2)_sdc),constraints/$(1)/$(2).sdc)

include tools/tools.mk

.PHONY: all synth place route gds final part-synth part-place part-route part-gds top-synth top-place top-route \
  top-gds bench clean FORCE
all: place

synth: part-synth top-synth
place: part-place top-place
route: part-route top-route
gds: part-gds top-gds
final: gds $(foreach corner,$(VIEW_CORNERS),$(PARTITION_VIEWS)/acq_part_$(corner).lib)
part-synth: $(BUILD)/acq_part/synth.v
top-synth: $(BUILD)/acq_top/synth.v
part-place: $(BUILD)/acq_part/place.def $(BUILD)/acq_part/place.png
top-place: $(BUILD)/acq_top/place.def $(BUILD)/acq_top/place.png
part-route: $(BUILD)/acq_part/final.def \
  $(foreach corner,$(VIEW_CORNERS),$(PARTITION_VIEWS)/acq_part_$(corner).lib)
top-route: $(BUILD)/acq_top/final.def
part-gds: $(BUILD)/acq_part/final.gds
top-gds: $(BUILD)/acq_top/final.gds

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# changes, so a stage is redone for new content and never for a new date.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# A stamp that also holds the hash of every file in the given folders, taken
# when the recipe runs. A copy made earlier in the same make is then hashed
# as it stands, as any later make will hash it.
# $(1) folders
define stamp_tree
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); find $(1) -type f ! -name stamp ! -name '*.pyc' | sort | xargs -r sha256sum; } \
  | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

FLOW_COMMON := flow/config.tcl tools/tools.mk
# The layout tool's own settings for the stages from the clock tree on
LAYOUT_HOOKS := tools/hooks
STAGE_COMMON := $(FLOW_COMMON) flow/corners.tcl $(wildcard $(LAYOUT_HOOKS)/*.tcl)

# GDS
# The platform's standard cells and SRAMs, and the kit's SRAM folder for the
# 256x32, which the platform lacks. The top adds the routed partition.
STREAM_MAP := $(PLATFORM)/sg13g2.map
STREAM_LEFS := $(SYNTH_LEFS)
STREAM_CELLS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(call kit_file,gds/$(sram).gds))

# A level is the partition or the top, of release 1.0 or of a speed grade
# (LEVEL_GRADE), whose own settings in flow/LEVEL_GRADE follow the level's.
# $(1) level, $(2) grade or empty
level_files = $(wildcard $(foreach file,$(2),flow/$($(1)_role)/$(file) $(if $($(1)_grade),flow/$(1)/$(file))))
define level_rules
$(1)_role := $(if $(filter acq_top%,$(1)),acq_top,acq_part)
$(1)_grade := $(2)
$(1)_dir := $(BUILD)/$(1)
$(1)_partition_dir := $(BUILD)/$(or $($(1)_partition),acq_part$(if $(2),_$(2)))
$(1)_views_dir := $$($(1)_partition_dir)/views
$(1)_rtl := $(if $(2),$$(RTL_$(2)_$$($(1)_role)),$$(RTL))
$(1)_config := $$(call level_files,$(1),config.tcl)
$(1)_floorplan := $$(call level_files,$(1),macros.tcl pins.tcl guides.tcl)
$(1)_pdn := $$(call level_files,$(1),pdn.tcl taps.tcl)
$(1)_views := $$(if $$(filter acq_top,$$($(1)_role)),$$($(1)_views_dir)/acq_part.lef)
$(1)_models := $$(if $$(filter acq_top,$$($(1)_role)),$$($(1)_views_dir)/acq_part_slow.lib)
$(1)_corner_models := $$(if $$(filter acq_top,$$($(1)_role)),$$($(1)_views_dir)/acq_part_slow.lib \
  $$($(1)_views_dir)/acq_part_fast.lib)
$(1)_stream_lefs := $(STREAM_LEFS) $$(if $$(filter acq_top,$$($(1)_role)),$$($(1)_views_dir)/acq_part.lef)
$(1)_stream_cells := $(STREAM_CELLS) $$(if $$(filter acq_top,$$($(1)_role)),$$($(1)_partition_dir)/final.gds)

# SYNTHESIS
$$($(1)_dir)/stamps/synth: FORCE $$($(1)_rtl) tools/synth.tcl tools/tools.mk $$(call sdc_of,$(1))
	$$(call stamp,$(SYNTH_LIBS) $(SYNTH_LEFS) $(DONT_USE) $(THREADS))
$$($(1)_dir)/synth.v: $$($(1)_dir)/stamps/synth
	@mkdir -p $$(@D)/logs
	$$(call synthesize,$(1),$$(call sdc_of,$(1)))
	@cat $$(@D)/reports/synth_units.txt

# FLOORPLAN
$$($(1)_dir)/stamps/floorplan: FORCE $$($(1)_dir)/synth.v flow/floorplan.tcl $(FLOW_COMMON) $$($(1)_config) $$($(1)_floorplan) \
    $$(call sdc_of,$(1)) $$($(1)_views) $$($(1)_models)
	$$(call stamp,$(DONT_USE))
$$($(1)_dir)/floorplan.odb: $$($(1)_dir)/stamps/floorplan
	$$(call layout,$(1),flow/floorplan.tcl,$$(@D)/logs/floorplan.log)
	@cat $$(@D)/reports/floorplan_utilization.txt

# SCAN FLOPS
$$($(1)_dir)/stamps/scan: FORCE $$($(1)_dir)/floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) $$($(1)_config)
	$$(call stamp)
$$($(1)_dir)/scan.odb: $$($(1)_dir)/stamps/scan
	$$(call layout,$(1),flow/scan_swap.tcl,$$(@D)/logs/scan_swap.log)
	@cat $$(@D)/reports/scan_swap.txt

# POWER GRID
$$($(1)_dir)/stamps/pdn: FORCE $$($(1)_dir)/scan.odb flow/pdn.tcl $(FLOW_COMMON) $$($(1)_config) $$($(1)_pdn)
	$$(call stamp)
$$($(1)_dir)/pdn.odb: $$($(1)_dir)/stamps/pdn
	$$(call layout,$(1),flow/pdn.tcl,$$(@D)/logs/pdn.log)

# PLACEMENT
$$($(1)_dir)/stamps/place: FORCE $$($(1)_dir)/pdn.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $$($(1)_config) \
    $$(call level_files,$(1),place.tcl) $$(call sdc_of,$(1))
	$$(call stamp,$(DONT_USE))
$$($(1)_dir)/place.odb: $$($(1)_dir)/stamps/place
	$$(call layout,$(1),flow/place.tcl,$$(@D)/logs/place.log)
	@cat $$(@D)/reports/place_utilization.txt $$(@D)/reports/place_timing.txt
$$($(1)_dir)/place.def $$($(1)_dir)/place.v: $$($(1)_dir)/place.odb
	@test -f $$@

# Reports that later stages and other levels read, written on the way
$$($(1)_dir)/reports/scan_chains.txt: $$($(1)_dir)/place.odb
	@test -f $$@
$$($(1)_dir)/reports/spare_map.csv: $$($(1)_dir)/floorplan.odb
	@test -f $$@

# PICTURE
$$($(1)_dir)/place.png: $$($(1)_dir)/place.def flow/render.tcl
	LEVEL=$$($(1)_role) BUILD_DIR=$$(@D) STAGE=place PARTITION_VIEWS=$$($(1)_views_dir) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/render.tcl > $$(@D)/logs/render.log 2>&1

# CLOCK TREE
$$($(1)_dir)/stamps/cts: FORCE $$($(1)_dir)/place.odb flow/cts.tcl $(STAGE_COMMON) $$($(1)_config) \
    $$(call level_files,$(1),cts.tcl tree.tcl) $$(call sdc_of,$(1)) $$($(1)_corner_models)
	$$(call stamp,$(DONT_USE))
$$($(1)_dir)/cts.odb: $$($(1)_dir)/stamps/cts
	$$(call layout,$(1),flow/cts.tcl,$$(@D)/logs/cts.log,LAYOUT_HOOKS=$(LAYOUT_HOOKS))
	@cat $$(@D)/reports/cts_timing.txt

# GLOBAL ROUTE
$$($(1)_dir)/stamps/grt: FORCE $$($(1)_dir)/cts.odb flow/grt.tcl $(STAGE_COMMON) $$($(1)_config) \
    $$(call level_files,$(1),grt.tcl) $$(call sdc_of,$(1))
	$$(call stamp,$(DONT_USE))
$$($(1)_dir)/grt.odb: $$($(1)_dir)/stamps/grt
	$$(call layout,$(1),flow/grt.tcl,$$(@D)/logs/grt.log,LAYOUT_HOOKS=$(LAYOUT_HOOKS))
	@cat $$(@D)/reports/grt_timing.txt

# DETAILED ROUTE
$$($(1)_dir)/stamps/route: FORCE $$($(1)_dir)/grt.odb flow/route.tcl $(STAGE_COMMON) $$($(1)_config) $$(call sdc_of,$(1))
	$$(call stamp,$(DONT_USE))
$$($(1)_dir)/route.odb: $$($(1)_dir)/stamps/route
	$$(call layout,$(1),flow/route.tcl,$$(@D)/logs/route.log,LAYOUT_HOOKS=$(LAYOUT_HOOKS))
	@cat $$(@D)/reports/route_summary.txt

# FILL AND FINAL VIEWS
$$($(1)_dir)/stamps/finish: FORCE $$($(1)_dir)/route.odb flow/finish.tcl $(STAGE_COMMON) $$($(1)_config) $$(call sdc_of,$(1))
	$$(call stamp)
$$($(1)_dir)/final.odb: $$($(1)_dir)/stamps/finish
	$$(call layout,$(1),flow/finish.tcl,$$(@D)/logs/finish.log,LAYOUT_HOOKS=$(LAYOUT_HOOKS))
	@cat $$(@D)/reports/final_timing.txt $$(@D)/reports/final_summary.txt
$$($(1)_dir)/final.def $$($(1)_dir)/final.v $$($(1)_dir)/final.spef: $$($(1)_dir)/final.odb
	@test -f $$@

# GDS
$$($(1)_dir)/final.gds: $$($(1)_dir)/final.def flow/gds.py $$($(1)_stream_lefs) $$($(1)_stream_cells)
	python3 flow/gds.py --def $$< --map $(STREAM_MAP) $$(foreach lef,$$($(1)_stream_lefs),--lef $$(lef)) \
	  $$(foreach cells,$$($(1)_stream_cells),--gds $$(cells)) --out $$@ > $$(@D)/logs/gds.log 2>&1
	@tail -n 1 $$(@D)/logs/gds.log
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION VIEWS
# From the routed partition, one corner a session, or every view takes the
# slow clock-to-output.
# $(1) partition level
define partition_view_rules
$(BUILD)/$(1)/stamps/views: FORCE $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef flow/views.tcl \
    $(FLOW_COMMON) $$($(1)_config) $(call sdc_of,$(1))
	$$(call stamp,$(VIEW_CORNERS))
$$($(1)_views_dir)/acq_part_%.lib: $(BUILD)/$(1)/stamps/views
	@mkdir -p $$(@D)
	$$(call layout,$(1),flow/views.tcl,$(BUILD)/$(1)/logs/views_$$*.log,CORNER=$$*)
$$($(1)_views_dir)/acq_part.lef: $$($(1)_views_dir)/acq_part_slow.lib
	@test -f $$@
endef

$(eval $(call partition_view_rules,acq_part))

# BENCH
# Outside sign-off: every run of the design's bench in the simulator, passed
# when it ends with BENCH PASS. The kit's cell and SRAM models stand behind
# the wrappers as library files, after the primitives that they use.
BENCH_DIR := $(BUILD)/acq_top/bench
BENCH_PRIMITIVES := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
BENCH_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v)
bench: design.json
	@mkdir -p $(BENCH_DIR)
	@jq -r '.files[], .bench.files[]' design.json > $(BENCH_DIR)/files.f
	@echo $(BENCH_PRIMITIVES) >> $(BENCH_DIR)/files.f
	@for model in $(BENCH_MODELS); do echo "-v $$model"; done >> $(BENCH_DIR)/files.f
	@jq -r '.bench.plusargs[]' design.json > $(BENCH_DIR)/runs.txt
	@period=$$(jq -r '.clocks[0].period_ns' design.json); \
	top=$$(jq -r '.bench.top' design.json); \
	failed=0; run=0; \
	while read -r args; do \
	  run=$$((run + 1)); log=$(BENCH_DIR)/run$$run.log; \
	  $(call simulate,$(BENCH_DIR)/files.f,$$top,$$args +period_ns=$$period,$$log); status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "PASS $$args"; \
	  else \
	    echo "FAIL $$args ($$log)"; failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	test $$failed -eq 0

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

FORCE:

# FLOORPLAN CHECK
# The placed levels against the floorplan and scan targets, and once against a
# copy of the top with planted faults, which the check must reject.
FLOORPLAN_CHECK = openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
.PHONY: check-floorplan check-floorplan-fault check-utilization-fault docs
check-floorplan: check-floorplan-fault check-utilization-fault
	@failed=0; \
	for level in $(LEVELS); do \
	  report=$(BUILD)/$$level/reports/floorplan_check.txt; \
	  $(call layout,$$level,scripts/check_floorplan.tcl,$$report,STAGE=floorplan DB=$(BUILD)/$$level/scan.odb) || failed=1; \
	  for stage in place final; do \
	    LEVEL=$$level STAGE=$$stage DEF=$(BUILD)/$$level/$$stage.def PARTITION_VIEWS=$(PARTITION_VIEWS) $(FLOORPLAN_CHECK) \
	      >> $$report 2>&1 || failed=1; \
	  done; \
	  grep -E '^(PASS|FAIL|PENDING|STALE|INFO) |^floorplan check' $$report; \
	done; \
	test $$failed -eq 0

# The partition's sizing figure, once from a copy that lost a tenth of its cells.
# The layout tool reads the databases, whose revision is newer than OpenROAD's.
check-utilization-fault: $(BUILD)/acq_part/scan.odb
	@$(call layout,acq_part,scripts/utilization_fault.tcl,$(BUILD)/acq_part/logs/utilization_fault.log,\
	  OUT=$(BUILD)/acq_part/utilization_fault.odb)
	@if $(call layout,acq_part,scripts/check_floorplan.tcl,$(BUILD)/acq_part/reports/utilization_fault.txt,\
	    STAGE=floorplan DB=$(BUILD)/acq_part/utilization_fault.odb); then \
	  echo "floorplan check passed a partition with a tenth of its cells gone"; exit 1; \
	fi
	@grep -q '^FAIL .*floorplan-acq_part-utilization' $(BUILD)/acq_part/reports/utilization_fault.txt
	@echo "floorplan check rejects the partition sized for cells it does not hold"

check-floorplan-fault: $(BUILD)/acq_top/place.def
	@OUT=$(BUILD)/acq_top/fault.def PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  openroad -no_init -no_splash -exit scripts/floorplan_fault.tcl > $(BUILD)/acq_top/logs/floorplan_fault.log 2>&1
	@if LEVEL=acq_top STAGE=place DEF=$(BUILD)/acq_top/fault.def PARTITION_VIEWS=$(PARTITION_VIEWS) $(FLOORPLAN_CHECK) \
	    > $(BUILD)/acq_top/reports/floorplan_fault.txt 2>&1; then \
	  echo "floorplan check passed a top with planted faults"; exit 1; \
	fi
	@grep -q '^FAIL .*partition_orientation' $(BUILD)/acq_top/reports/floorplan_fault.txt
	@grep -q '^FAIL .*keepout' $(BUILD)/acq_top/reports/floorplan_fault.txt
	@echo "floorplan check rejects the planted faults (partition orientation, keep-out)"

# DOCUMENTS
# The pin tables of the integration note are written from the routed tops,
# release 1.0's and the derivative's. Once a layout exists, its committed
# table must equal a fresh one.
PIN_TABLES := doc/pins.rst:$(BUILD)/acq_top/final.def doc/pins_row.rst:$(BUILD)/acq_top_row/final.def
.PHONY: pin-table
pin-table:
	@for pair in $(PIN_TABLES); do \
	  table=$${pair%%:*}; layout=$${pair#*:}; \
	  test -f $$layout || { echo "no $$layout: route that top first"; exit 1; }; \
	  python3 scripts/pin_table.py $$layout $$table || exit 1; echo "wrote $$table"; \
	done

docs:
	@mkdir -p $(BUILD)/doc
	@for file in doc/*.rst runs/*.rst tools/*.rst; do \
	  python3 -m docutils --report=2 --halt=2 --exit-status=2 $$file $(BUILD)/doc/$$(basename $$file .rst).html || exit 1; \
	done
	@echo "documents parse"
	@for pair in $(PIN_TABLES); do \
	  table=$${pair%%:*}; layout=$${pair#*:}; fresh=$(BUILD)/doc/$$(basename $$table .rst).fresh.rst; \
	  if [ -f $$layout ]; then \
	    python3 scripts/pin_table.py $$layout $$fresh || exit 1; \
	    if ! diff -u $$table $$fresh > $$fresh.diff; then \
	      head -n 40 $$fresh.diff; \
	      echo "$$table differs from a fresh table of $$layout: run make pin-table"; exit 1; \
	    fi; \
	    echo "pin table matches $$layout"; \
	  else \
	    echo "pin table not compared: no $$layout"; \
	  fi; \
	done

# PICTURES
# The small pictures that the README shows, made from the placed DEFs.
.PHONY: pictures
pictures: final
	@mkdir -p doc/images
	@for level in $(LEVELS); do \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level STAGE=final PARTITION_VIEWS=$(PARTITION_VIEWS) WIDTH=900 \
	    OUT=doc/images/$$level.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/render.tcl > $(BUILD)/$$level/logs/picture.log 2>&1 || exit 1; \
	done
	@ls -l doc/images

# SCAN CHAINS
# The chain check on both placed levels, then on a partition copy with a cut
# and a joined chain, which it must reject; the gate-level flush likewise.
SCAN_CHECK = openroad -no_init -no_splash -exit scripts/check_scan.tcl
SCAN_FAULT := $(BUILD)/scan_fault
SCAN_SIM := $(BUILD)/acq_top/scan
.PHONY: check-scan scan-fault scan-sim
check-scan: scan-fault
	@failed=0; \
	for level in $(LEVELS); do \
	  LEVEL=$$level LAYOUT=$(BUILD)/$$level/place.def PARTITION_VIEWS=$(PARTITION_VIEWS) $(SCAN_CHECK) \
	    > $(BUILD)/$$level/reports/scan_check.txt 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|PENDING|STALE) |^scan check' $(BUILD)/$$level/reports/scan_check.txt; \
	done; \
	test $$failed -eq 0
	@if LEVEL=acq_part LAYOUT=$(SCAN_FAULT)/acq_part/place.def PARTITION_VIEWS=$(PARTITION_VIEWS) $(SCAN_CHECK) \
	    > $(SCAN_FAULT)/check.txt 2>&1; then \
	  echo "scan check passed a partition with a cut and a joined chain"; exit 1; \
	fi
	@grep -q '^FAIL .*-ports ' $(SCAN_FAULT)/check.txt
	@grep -q '^FAIL .*-length ' $(SCAN_FAULT)/check.txt
	@echo "scan check rejects the cut and the joined chain"

scan-fault: $(BUILD)/acq_part/place.def
	@mkdir -p $(SCAN_FAULT)/acq_part/reports
	@cp $(BUILD)/acq_part/reports/scan_chains.txt $(SCAN_FAULT)/acq_part/reports/
	@DEF=$< OUT=$(SCAN_FAULT)/acq_part/place.def NETLIST=$(SCAN_FAULT)/acq_part/place.v PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  openroad -no_init -no_splash -exit tests/scan/scan_fault.tcl > $(SCAN_FAULT)/fault.log 2>&1

scan-sim: scan-fault $(BUILD)/acq_top/place.def
	@tclsh tests/scan/prepare.tcl $(SCAN_SIM) $(BUILD)/acq_top $(BUILD)/acq_part
	@tclsh tests/scan/prepare.tcl $(SCAN_SIM)/fault $(BUILD)/acq_top $(SCAN_FAULT)/acq_part
	@if $(call simulate,$(SCAN_SIM)/fault/files.f,scan_tb,+chains=$(SCAN_SIM)/fault/chains.hex,$(SCAN_SIM)/fault/scan.log); then \
	  echo "scan flush passed a partition with a cut and a joined chain"; exit 1; \
	fi
	@$(call simulate,$(SCAN_SIM)/files.f,scan_tb,+chains=$(SCAN_SIM)/chains.hex,$(SCAN_SIM)/scan.log); status=$$?; \
	  grep -v '^ *Time:' $(SCAN_SIM)/scan.log | tail -n 4; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(SCAN_SIM)/scan.log)" = "SCAN PASS"

# FOUR-STATE RESET CHECK
# The top from an all-unknown start, on the RTL and on the netlists: no control
# signal at the ports or the partition pins may stay unknown once the resets
# have acted. Once on a top copy with one reset pin tied off, which must fail.
XCHECK_DIR := $(BUILD)/checks/xcheck
XCHECK_PART_NETLIST ?= $(BUILD)/acq_part/place.v
XCHECK_TOP_NETLIST ?= $(BUILD)/acq_top/place.v
XCHECK_FAULT_REGISTER := u_peak.rpt_valid
xcheck_files = tclsh tests/xcheck/files.tcl $(XCHECK_DIR)/$(1)/files.f tests/xcheck/xcheck_tb.sv $(2)
xcheck_run = $(call simulate,$(XCHECK_DIR)/$(1)/files.f,xcheck_tb,,$(XCHECK_DIR)/$(1)/xcheck.log); status=$$?; \
  tclsh tests/xcheck/verdict.tcl $(XCHECK_DIR)/$(1)/xcheck.log $(2) > $(XCHECK_DIR)/$(1)/verdict.txt; verdict=$$?
.PHONY: xcheck xcheck-fault
xcheck: xcheck-fault
	@failed=0; \
	for run in rtl netlist; do \
	  if [ $$run = rtl ]; then $(call xcheck_files,rtl) || exit 1; \
	  else $(call xcheck_files,netlist,$(XCHECK_PART_NETLIST) $(XCHECK_TOP_NETLIST)) || exit 1; fi; \
	  $(call xcheck_run,$$run,$$run); \
	  cat $(XCHECK_DIR)/$$run/verdict.txt; \
	  if [ $$status -ne 0 ] || [ $$verdict -ne 0 ]; then echo "xcheck $$run failed ($(XCHECK_DIR)/$$run/xcheck.log)"; failed=1; fi; \
	done; \
	test $$failed -eq 0

xcheck-fault:
	@mkdir -p $(XCHECK_DIR)/fault
	@tclsh tests/xcheck/reset_fault.tcl $(XCHECK_TOP_NETLIST) $(XCHECK_DIR)/fault/acq_top.v '$(XCHECK_FAULT_REGISTER)'
	@$(call xcheck_files,fault,$(XCHECK_PART_NETLIST) $(XCHECK_DIR)/fault/acq_top.v)
	@$(call xcheck_run,fault,netlist); \
	if [ $$status -eq 0 ] && [ $$verdict -eq 0 ]; then echo "xcheck passed a top whose $(XCHECK_FAULT_REGISTER) has no reset"; exit 1; fi; \
	grep -q '^FAIL .*xcheck-netlist-$(lastword $(subst ., ,$(XCHECK_FAULT_REGISTER))) ' $(XCHECK_DIR)/fault/verdict.txt
	@echo "xcheck finds $(XCHECK_FAULT_REGISTER) unknown when its reset pin is tied off"

# MEMORY BIST
# All 24 SRAMs tested from the TAP on the netlists with the kit's SRAM models,
# without and with inject. Once on a top copy with one SRAM data bit tied low,
# which must report fail.
BIST_DIR := $(BUILD)/checks/bist
BIST_PART_NETLIST ?= $(BUILD)/acq_part/place.v
BIST_TOP_NETLIST ?= $(BUILD)/acq_top/place.v
BIST_FAULT_MACRO := u_smp_buf.u_sram1.u_macro
.PHONY: bist-sim bist-fault
bist-sim: bist-fault
	@tclsh tests/xcheck/files.tcl $(BIST_DIR)/netlist/files.f tests/bist/bist_tb.sv $(BIST_PART_NETLIST) $(BIST_TOP_NETLIST)
	@$(call simulate,$(BIST_DIR)/netlist/files.f,bist_tb,,$(BIST_DIR)/netlist/bist.log); status=$$?; \
	  grep -v '^ *Time:' $(BIST_DIR)/netlist/bist.log | tail -n 6; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(BIST_DIR)/netlist/bist.log)" = "BIST PASS"

bist-fault:
	@tclsh tests/bist/sram_fault.tcl $(BIST_TOP_NETLIST) $(BIST_DIR)/fault/acq_top.v $(BIST_FAULT_MACRO)
	@tclsh tests/xcheck/files.tcl $(BIST_DIR)/fault/files.f tests/bist/bist_tb.sv $(BIST_PART_NETLIST) $(BIST_DIR)/fault/acq_top.v
	@if $(call simulate,$(BIST_DIR)/fault/files.f,bist_tb,,$(BIST_DIR)/fault/bist.log); then \
	  echo "BIST passed a top with a stuck data bit in $(BIST_FAULT_MACRO)"; exit 1; \
	fi
	@grep -q 'run: MBIST register {fail, done, inject, run} = 1101' $(BIST_DIR)/fault/bist.log
	@echo "BIST reports fail for a stuck data bit in $(BIST_FAULT_MACRO)"

# EQUIVALENCE
# The last netlist of the flow at each level against the RTL, the top with the
# partition as a black box. Once on a copy of each level with one gate
# changed, which must be found unequal.
EQUIVALENCE_DIR := $(BUILD)/checks/equivalence
EQUIVALENCE_BUDGET_S := 1200
latest_netlist = $(firstword $(shell ls -t $(wildcard $(foreach stage,final route cts place,$(BUILD)/$(1)/$(stage).v)) /dev/null 2>/dev/null | grep -v '^/dev/null$$'))
EQUIVALENCE_PART_NETLIST ?= $(call latest_netlist,acq_part)
EQUIVALENCE_TOP_NETLIST ?= $(call latest_netlist,acq_top)
EQUIVALENCE_PART_FAULT := u_pmf
EQUIVALENCE_TOP_FAULT := u_smp_buf
.PHONY: equivalence equivalence-fault
equivalence: equivalence-fault
	@$(call equivalence,acq_part,$(EQUIVALENCE_PART_NETLIST),$(EQUIVALENCE_DIR)/acq_part,$(shell jq -r '.clocks[].port' designs/acq_part.json),,0)
	@$(call equivalence,acq_top,$(EQUIVALENCE_TOP_NETLIST),$(EQUIVALENCE_DIR)/acq_top,$(shell jq -r '.clocks[].port' design.json),acq_part,1)

equivalence-fault:
	@$(call equivalence,acq_part,$(EQUIVALENCE_PART_NETLIST),$(EQUIVALENCE_DIR)/acq_part_fault,$(shell jq -r '.clocks[].port' designs/acq_part.json),,0,$(EQUIVALENCE_PART_FAULT)); \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "equivalence gave exit $$status on a partition with a changed gate, expected 1"; exit 1; fi
	@$(call equivalence,acq_top,$(EQUIVALENCE_TOP_NETLIST),$(EQUIVALENCE_DIR)/acq_top_fault,$(shell jq -r '.clocks[].port' design.json),acq_part,1,$(EQUIVALENCE_TOP_FAULT)); \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "equivalence gave exit $$status on a top with a changed gate, expected 1"; exit 1; fi
	@echo "equivalence finds the changed gates in $(EQUIVALENCE_PART_FAULT) and $(EQUIVALENCE_TOP_FAULT)"

# CLOCK CHECKS
# Insertion delay, skew, the 512x64 branch, the registers at the partition's
# edge and the hold cells of each routed level at the slow and fast corner,
# the top in its flat view with every partition copy. Once on a partition
# copy with planted faults, alone and in the top, which the check must reject.
TIMING_DIR := $(BUILD)/timing
TIMING_CORNERS := slow fast
TIMING_MODES := func shift capture bist
TIMING_FAULT := $(TIMING_DIR)/fault
ROUTED := $(foreach level,$(LEVELS),$(foreach file,final.def final.v final.spef,$(BUILD)/$(level)/$(file)))
VERDICT_LINES := '^(PASS|FAIL|PENDING|STALE) '
.PHONY: check-clocks check-clocks-fault flat-timing flat-timing-fault ir-shift ir-shift-fault

check-clocks: check-clocks-fault
	@failed=0; \
	for level in $(LEVELS); do \
	  mkdir -p $(TIMING_DIR)/$$level; \
	  for corner in $(TIMING_CORNERS); do \
	    log=$(TIMING_DIR)/$$level/clocks_$$corner.log; \
	    $(call layout,$$level,scripts/check_clocks.tcl,$$log,CORNER=$$corner PARTITION_LAYOUT=$(BUILD)/acq_part) || failed=1; \
	    grep -E $(VERDICT_LINES)'|^clock check' $$log || echo "clock check $$level $$corner gave no verdict ($$log)"; \
	  done; \
	done; \
	test $$failed -eq 0

$(TIMING_FAULT)/acq_part/final.spef: $(ROUTED) scripts/clock_fault.tcl
	@mkdir -p $(@D)
	@tclsh scripts/clock_fault.tcl $(BUILD)/acq_part $(@D)

check-clocks-fault: $(TIMING_FAULT)/acq_part/final.spef
	@if $(call layout,acq_part,scripts/check_clocks.tcl,$(TIMING_FAULT)/clocks_acq_part.log,CORNER=slow LAYOUT=$(TIMING_FAULT)/acq_part); then \
	  echo "clock check passed a partition with planted faults"; exit 1; \
	fi
	@for item in parasitics coverage insertion-clk skew-clk sram512-u_diff-u_sram pin_registers; do \
	  grep -q "^FAIL .*-acq_part-slow-$$item " $(TIMING_FAULT)/clocks_acq_part.log || { echo "missed $$item"; exit 1; }; \
	done
	@grep -q '^FAIL .*-acq_part-hold_cells ' $(TIMING_FAULT)/clocks_acq_part.log
	@if $(call layout,acq_top,scripts/check_clocks.tcl,$(TIMING_FAULT)/clocks_acq_top.log,CORNER=slow PARTITION_LAYOUT=$(TIMING_FAULT)/acq_part); then \
	  echo "clock check passed a top with a faulty partition"; exit 1; \
	fi
	@for item in insertion-clk_part0 skew-clk_part3 sram512-u_part1-u_diff-u_sram crossing_registers; do \
	  grep -q "^FAIL .*-acq_top-slow-$$item " $(TIMING_FAULT)/clocks_acq_top.log || { echo "missed $$item"; exit 1; }; \
	done
	@grep -q '^FAIL .*-acq_top-hold_cells-engine ' $(TIMING_FAULT)/clocks_acq_top.log
	@echo "clock check rejects the planted faults at both levels"

# FLAT TIMING
# The top with the routed netlist and parasitics of every partition copy, in
# each mode at the slow and fast corner, one corner a session. Once with the
# faulty partition copy, whose slack and parasitics it must reject.
flat-timing: flat-timing-fault
	@failed=0; \
	mkdir -p $(TIMING_DIR)/acq_top; \
	for mode in $(TIMING_MODES); do \
	  for corner in $(TIMING_CORNERS); do \
	    log=$(TIMING_DIR)/acq_top/flat_$${mode}_$$corner.log; \
	    $(call layout,acq_top,scripts/flat_timing.tcl,$$log,CORNER=$$corner MODE=$$mode \
	      REPORT_DIR=$(TIMING_DIR)/acq_top/flat PARTITION_LAYOUT=$(BUILD)/acq_part) || failed=1; \
	    grep -E $(VERDICT_LINES)'|^flat timing' $$log || echo "flat timing $$mode $$corner gave no verdict ($$log)"; \
	  done; \
	done; \
	test $$failed -eq 0

flat-timing-fault: $(TIMING_FAULT)/acq_part/final.spef
	@for corner in $(TIMING_CORNERS); do \
	  log=$(TIMING_FAULT)/flat_func_$$corner.log; \
	  if $(call layout,acq_top,scripts/flat_timing.tcl,$$log,CORNER=$$corner MODE=func \
	      REPORT_DIR=$(TIMING_FAULT)/flat PARTITION_LAYOUT=$(TIMING_FAULT)/acq_part); then \
	    echo "flat timing passed a top with a faulty partition"; exit 1; \
	  fi; \
	  for item in parasitics setup hold; do \
	    grep -q "^FAIL .*flat-func-$$corner-$$item " $$log || { echo "missed $$item at $$corner"; exit 1; }; \
	  done; \
	done
	@echo "flat timing rejects the faulty partition at both corners"

# SHIFT-MODE DROP
# Static drop of each rail at 1.25 times the shift load, the partition fed
# along its TopMetal1 pins and the top at its six taps with every partition
# copy drawing the partition's own shift power. Once on copies with most of
# the partition's pins and the top's east taps taken away.
IR_CORNER := slow
IR_FAULT := $(TIMING_FAULT)/ir
ir-shift: ir-shift-fault
	@mkdir -p $(TIMING_DIR)/acq_part $(TIMING_DIR)/acq_top
	@failed=0; \
	$(call layout,acq_part,scripts/ir_shift.tcl,$(TIMING_DIR)/acq_part/ir_shift.log,CORNER=$(IR_CORNER) \
	  REPORT_DIR=$(TIMING_DIR)/acq_part/ir) || failed=1; \
	grep -E $(VERDICT_LINES)'|^shift drop' $(TIMING_DIR)/acq_part/ir_shift.log || echo "no verdict for the partition"; \
	$(call layout,acq_top,scripts/ir_shift.tcl,$(TIMING_DIR)/acq_top/ir_shift.log,CORNER=$(IR_CORNER) \
	  REPORT_DIR=$(TIMING_DIR)/acq_top/ir PARTITION_RESULT=$(TIMING_DIR)/acq_part/ir/ir_shift.txt) || failed=1; \
	grep -E $(VERDICT_LINES)'|^shift drop' $(TIMING_DIR)/acq_top/ir_shift.log || echo "no verdict for the top"; \
	test $$failed -eq 0

ir-shift-fault: $(ROUTED) $(PARTITION_VIEWS)/acq_part.lef $(PARTITION_VIEWS)/acq_part_$(IR_CORNER).lib
	@mkdir -p $(IR_FAULT)
	@for level in $(LEVELS); do \
	  $(call layout,$$level,scripts/ir_fault.tcl,$(IR_FAULT)/fault_$$level.log,OUT=$(IR_FAULT)/$$level) || exit 1; \
	done
	@if $(call layout,acq_part,scripts/ir_shift.tcl,$(IR_FAULT)/acq_part.log,CORNER=$(IR_CORNER) \
	    LAYOUT=$(IR_FAULT)/acq_part REPORT_DIR=$(IR_FAULT)/acq_part/report); then \
	  echo "drop check passed a partition fed at one pin shape a rail"; exit 1; \
	fi
	@grep -q '^FAIL .*ir-shift-acq_part-VDD ' $(IR_FAULT)/acq_part.log
	@if $(call layout,acq_top,scripts/ir_shift.tcl,$(IR_FAULT)/acq_top.log,CORNER=$(IR_CORNER) LAYOUT=$(IR_FAULT)/acq_top \
	    REPORT_DIR=$(IR_FAULT)/acq_top/report PARTITION_RESULT=$(IR_FAULT)/acq_part/report/ir_shift.txt); then \
	  echo "drop check passed a top without its east taps"; exit 1; \
	fi
	@grep -q '^FAIL .*ir-shift-acq_top-VSS ' $(IR_FAULT)/acq_top.log
	@grep -q '^FAIL .*ir-shift-VDD ' $(IR_FAULT)/acq_top.log
	@echo "drop check rejects the partition with one pin shape a rail and the top without its east taps"

# BENCH WITH THE CHECKS OF THE MENDS
# The bench stays as it is locked. A copy with the checks of the three mends
# (tb/mends.patch: STATUS read through four dwell ends in rst_ring, the
# documented scan entry in tap) runs as an extra bench of release 1.0's
# levels. The patched copies of the later releases take the same checks
# with eco/bench_mends.patch.
BENCH_SRC := $(BUILD)/bench

.PHONY: bench-src
bench-src: $(BENCH_SRC)/stamp

$(BENCH_SRC)/stamps/src: FORCE tb/mends.patch $(shell git ls-files tb 2>/dev/null || find tb -type f)
	$(call stamp)
$(BENCH_SRC)/stamp: $(BENCH_SRC)/stamps/src
	@rm -rf $(BENCH_SRC)/tb
	@cp -r tb $(BENCH_SRC)/
	@patch -s -p1 -d $(BENCH_SRC) < tb/mends.patch
	@touch $@
	@echo "bench with the checks of the mends in $(BENCH_SRC)"

# SIGN-OFF
# Outside CI: every laid-out level of releases 1.0 to 1.5 from the committed
# files to GDS (the ECO stages of releases 1.1 and 1.4 are not built), the
# whole sign-off of each (a top after its partition, whose result it
# reads), and the project's own checks of the routed levels, the power of
# the gated and spared engines and the hand-off views. Levels build and sign
# off side by side under make -j. A failing level stops its top, and every
# own check runs before any failure ends the run. SIGNOFF_FLAGS takes
# --record for the run that records the figures, or --release for a release
# run, which compares them with the record.
OWN_CHECKS := check-floorplan check-scan scan-sim xcheck bist-sim bist-skew equivalence check-clocks flat-timing ir-shift \
  check-views grade-checks lp-checks power-lp sp-checks sp-check-views power-sp \
  row-reuse row-check-views row-checks power-row
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS := acq_part acq_top acq_part_133 acq_top_133 acq_part_lp acq_top_lp acq_part_sp acq_top_sp acq_top_row
.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_LEVELS))
signoff: $(addprefix signoff-,$(SIGNOFF_LEVELS))
	$(MAKE) -k $(OWN_CHECKS)

signoff-acq_part: final bench-src
signoff-acq_top: final bench-src signoff-acq_part
signoff-acq_part_133: grade-gds
signoff-acq_top_133: grade-gds signoff-acq_part_133
signoff-acq_part_lp: lp-gds
signoff-acq_top_lp: lp-gds signoff-acq_part_lp
signoff-acq_part_sp: sp-gds
signoff-acq_top_sp: sp-gds signoff-acq_part_sp
$(addprefix signoff-,$(SIGNOFF_LEVELS)):
	signoff run signoff/$(@:signoff-%=%).toml $(SIGNOFF_FLAGS)

# HAND-OFF VIEWS
# Each level's views for chip integration, from its routed layout and the
# GDS that sign-off read. The timing models take the partition's views that
# the top was built and signed off with. OpenROAD extracts the parasitics,
# because the layout tool has no RC adjustment for the corners.
HANDOFF_MODES := func shift capture bist
SIGNOFF_SDC := /opt/signoff/sdc.tcl
handoff_views = $(addprefix $(BUILD)/$(1)/handoff/$(1),.gds .lef .v _pg.v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(call handoff_views,$(level)))
extract = LEVEL=$(or $($(1)_role),$(1)) GRADE=$($(1)_grade) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
  PARTITION_VIEWS=$(or $($(1)_views_dir),$(PARTITION_VIEWS)) DONT_USE="$(DONT_USE)" \
  openroad -no_init -no_splash -threads $(THREADS) -exit flow/handoff_spef.tcl > $(2) 2>&1

define handoff_rules
$(1)_handoff := $(BUILD)/$(1)/handoff
$(1)_partition_views := $(if $(filter acq_top,$($(1)_role)),$($(1)_views_dir)/acq_part.lef \
  $(foreach corner,$(VIEW_CORNERS),$($(1)_views_dir)/acq_part_$(corner).lib))

$$($(1)_dir)/stamps/handoff: FORCE $$($(1)_dir)/final.odb $$($(1)_dir)/final.def $$($(1)_dir)/final.gds \
    flow/handoff.tcl flow/handoff_spef.tcl $(FLOW_COMMON) flow/corners.tcl $$($(1)_config) \
    $(foreach mode,$(HANDOFF_MODES),$(call mode_sdc,$(1),$(mode))) $(SIGNOFF_SDC) $$($(1)_partition_views)
	$$(call stamp,$(VIEW_CORNERS) $(HANDOFF_MODES))

$$($(1)_handoff)/$(1).gds: $$($(1)_dir)/stamps/handoff
	@mkdir -p $$(@D)
	cp $$($(1)_dir)/final.gds $$@

$$($(1)_handoff)/$(1).lef: $$($(1)_dir)/stamps/handoff
	@mkdir -p $$(@D)
	$$(call layout,$(1),flow/handoff.tcl,$$($(1)_dir)/logs/handoff_layout.log,VIEW=layout)
$$($(1)_handoff)/$(1).v $$($(1)_handoff)/$(1)_pg.v: $$($(1)_handoff)/$(1).lef
	@test -f $$@

$$($(1)_handoff)/$(1)_typ.spef: $$($(1)_dir)/stamps/handoff
	@mkdir -p $$(@D)
	$$(call extract,$(1),$$($(1)_dir)/logs/handoff_spef.log)
$$($(1)_handoff)/$(1)_slow.spef $$($(1)_handoff)/$(1)_fast.spef: $$($(1)_handoff)/$(1)_typ.spef
	@test -f $$@

$$($(1)_handoff)/$(1)_%.lib: $$($(1)_handoff)/$(1)_%.spef
	$$(call layout,$(1),flow/handoff.tcl,$$($(1)_dir)/logs/handoff_$$*.log,VIEW=liberty CORNER=$$*)

$$($(1)_handoff)/$(1)_%.sdc: $$($(1)_handoff)/$(1)_slow.spef $$($(1)_handoff)/$(1)_fast.spef
	$$(call layout,$(1),flow/handoff.tcl,$$($(1)_dir)/logs/handoff_$$*.log,VIEW=sdc MODE=$$* SDC=$$(call mode_sdc,$(1),$$*))
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: views check-views check-views-fault
views: $(HANDOFF_VIEWS)

# VIEW CHECK
# Every hand-off view is there and not empty, and no constraints file sources
# another. Once on a copy of the list with an empty, a missing and a sourcing
# view planted, which the check must reject.
VIEWS_FAULT := $(BUILD)/checks/views_fault
VIEWS_PLANTED := $(VIEWS_FAULT)/acq_part_typ.lib $(VIEWS_FAULT)/acq_top.lef $(VIEWS_FAULT)/acq_top_shift.sdc
VIEWS_REPLACED := $(BUILD)/acq_part/handoff/acq_part_typ.lib $(BUILD)/acq_top/handoff/acq_top.lef \
  $(BUILD)/acq_top/handoff/acq_top_shift.sdc
# $(1) views, $(2) report
check_views = failed=0; \
  for view in $(1); do \
    if [ ! -e $$view ]; then echo "FAIL missing $$view"; failed=1; \
    elif [ ! -s $$view ]; then echo "FAIL empty $$view"; failed=1; \
    elif [ "$${view%.sdc}" != "$$view" ] && grep -q '^[[:space:]]*source[[:space:]]' $$view; then \
      echo "FAIL sources $$view"; failed=1; \
    else echo "PASS $$(stat -c %s $$view) $$view"; fi; \
  done > $(2); \
  test $$failed -eq 0

check-views: check-views-fault
	@mkdir -p $(BUILD)/checks
	@$(call check_views,$(HANDOFF_VIEWS),$(BUILD)/checks/views.txt); status=$$?; \
	  cat $(BUILD)/checks/views.txt; \
	  test $$status -eq 0 && echo "view check: $(words $(HANDOFF_VIEWS)) views" || { echo "view check failed"; exit 1; }

check-views-fault: views
	@rm -rf $(VIEWS_FAULT)
	@mkdir -p $(VIEWS_FAULT)
	@: > $(VIEWS_FAULT)/acq_part_typ.lib
	@{ cat $(BUILD)/acq_top/handoff/acq_top_shift.sdc; echo "source $(SIGNOFF_SDC)"; } > $(VIEWS_FAULT)/acq_top_shift.sdc
	@if $(call check_views,$(VIEWS_PLANTED) $(filter-out $(VIEWS_REPLACED),$(HANDOFF_VIEWS)),$(VIEWS_FAULT)/check.txt); then \
	  echo "view check passed a list with planted faults"; exit 1; \
	fi
	@grep -q '^FAIL empty .*/acq_part_typ.lib$$' $(VIEWS_FAULT)/check.txt
	@grep -q '^FAIL missing .*/acq_top.lef$$' $(VIEWS_FAULT)/check.txt
	@grep -q '^FAIL sources .*/acq_top_shift.sdc$$' $(VIEWS_FAULT)/check.txt
	@test $$(grep -c '^FAIL ' $(VIEWS_FAULT)/check.txt) -eq 3
	@echo "view check rejects the empty, the missing and the sourcing view"

# RELEASE 1.1
include eco/eco.mk

# RELEASE 1.2
include checks/pair.mk
include grade/grade.mk

# POWER BY UNIT AND KIND
include power/power.mk

# RELEASE 1.3
include lp/lp.mk

# RELEASE 1.4
include sp/sp.mk
include sp/views.mk
include sp/checks.mk
include mo/mo.mk

# RELEASE 1.5
include row/row.mk

# STRICT ANTENNA DECK
include checks/antenna.mk

# BIST CONTROL SKEW
include checks/bist_skew.mk
