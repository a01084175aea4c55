# METAL-ONLY ECO STAGE
# The change is made on the routed spared top and moves wires only. Each step
# reads the files of the step before it and writes its own, so a round can be
# read or run again alone.
MO_LEVEL ?= acq_top_mo
MO_DIR ?= $(BUILD)/$(MO_LEVEL)
MO_SRC ?= $(MO_DIR)/src
MO_SRC_STAMP ?= $(MO_SRC)/stamp
MO_BASE := acq_top_sp
MO_START := $(BUILD)/$(MO_BASE)
MO_VIEWS := $(or $($(MO_BASE)_views_dir),$(BUILD)/acq_part_sp/views)
MO_RTL = $(patsubst $(SP_SRC)/%,$(MO_SRC)/%,$(SP_RTL))
MO_SDC = $(call sdc_of,$(MO_BASE))
MO_MODES := func shift capture bist
MO_PYTHON := $(or $(PYTHON_EXE),python3)

# Logic cells that no spare group holds. The spare kinds stay, and so do the
# flops, ties, latches and clock gates, which the synthesis maps as the base's.
MO_FOREIGN_LOGIC := sg13g2_a21o_* sg13g2_a21oi_2 sg13g2_a221oi_* sg13g2_a22oi_* sg13g2_and* sg13g2_or* \
  sg13g2_nand2_2 sg13g2_nand2b_* sg13g2_nand3* sg13g2_nand4_* sg13g2_nor2_2 sg13g2_nor2b_* sg13g2_nor3_* \
  sg13g2_nor4_* sg13g2_xnor2_* sg13g2_mux2_2 sg13g2_mux4_* sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_8 \
  sg13g2_inv_16 sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
MO_DONT_USE = $(filter-out $($(MO_BASE)_clock_gate),$(DONT_USE)) $(MO_FOREIGN_LOGIC)
MO_LIBS := $(SYNTH_LIBS) $(MO_VIEWS)/acq_part_slow.lib
MO_LEFS := $(PLATFORM)/lef/sg13g2_stdcell.lef
MO_COMMON := $(STAGE_COMMON) $(call level_files,$(MO_BASE),config.tcl) $(MO_VIEWS)/acq_part.lef \
  $(MO_VIEWS)/acq_part_slow.lib $(MO_VIEWS)/acq_part_fast.lib
mo_layout = $(call layout,$(MO_BASE),$(1),$(MO_DIR)/logs/$(2).log,LAYOUT_HOOKS=$(LAYOUT_HOOKS) BUILD_DIR=$(MO_DIR) \
  START_DIR=$(MO_START) $(3))

.PHONY: mo mo-synth mo-patch mo-route mo-final mo-gds mo-compare mo-timing mo-report mo-gds-compare-fault
mo: $(MO_DIR)/final.gds
mo-synth: $(MO_DIR)/synth.v
mo-patch: $(MO_DIR)/mo_patch.odb
mo-route: $(MO_DIR)/mo_route.odb
mo-final: $(MO_DIR)/final.def
mo-gds: $(MO_DIR)/final.gds
mo-compare: $(MO_DIR)/reports/gds_compare.txt
mo-timing: $(MO_DIR)/reports/mo_timing.txt
mo-report: $(MO_DIR)/reports/mo_summary.txt

# SYNTHESIS
$(MO_DIR)/stamps/synth: FORCE $(MO_SRC_STAMP) tools/synth.tcl tools/tools.mk tools/mo.mk $(MO_SDC)
	$(call stamp,$(MO_RTL) $(SYNTH_LIBS) $(SYNTH_LEFS) $(MO_DONT_USE) $(THREADS))
$(MO_DIR)/synth.v: $(MO_DIR)/stamps/synth
	@mkdir -p $(@D)/logs
	$(call synthesize_mo)
	@cat $(@D)/reports/synth_units.txt

# PATCH
# The difference between the patched netlist and the base's, as pins to move,
# with the spares, revision cells, clock leaves and scan links that it takes
$(MO_DIR)/stamps/patch: FORCE $(MO_DIR)/synth.v $(MO_START)/final.v $(MO_START)/final.def \
    $(MO_START)/reports/spare_map.csv $(MO_START)/reports/scan_chains.txt scripts/mo_patch.py $(MO_LIBS)
	$(call stamp)
$(MO_DIR)/mo_patch.txt: $(MO_DIR)/stamps/patch
	@mkdir -p $(@D)/reports $(@D)/logs
	python3 scripts/mo_patch.py --base $(MO_START)/final.v --base-def $(MO_START)/final.def \
	  $(foreach lef,$(MO_LEFS),--lef $(lef)) --new $(MO_DIR)/synth.v $(foreach lib,$(MO_LIBS),--lib $(lib)) \
	  --spares $(MO_START)/reports/spare_map.csv --chains $(MO_START)/reports/scan_chains.txt --patch $@ \
	  --report $(@D)/reports/mo_patch.txt --chains-out $(@D)/reports/scan_chains.txt
	@grep -E '^(registers_|revision_moves|spares_used|note)' $(@D)/reports/mo_patch.txt

$(MO_DIR)/stamps/apply: FORCE $(MO_DIR)/mo_patch.txt $(MO_START)/final.odb flow/mo_patch.tcl $(MO_COMMON)
	$(call stamp,$(DONT_USE))
$(MO_DIR)/mo_patch.odb: $(MO_DIR)/stamps/apply
	$(call mo_layout,flow/mo_patch.tcl,mo_patch)
	@grep '^Patch:' $(@D)/logs/mo_patch.log

# ROUTE
# Blockages on the free Metal5 round the changed nets, then the route
$(MO_DIR)/mo_blockages.txt: $(MO_DIR)/mo_patch.odb scripts/mo_blockages.py $($(MO_BASE)_stream_lefs)
	$(MO_PYTHON) scripts/mo_blockages.py --def $(MO_DIR)/mo_patch.def $(foreach lef,$($(MO_BASE)_stream_lefs),--lef $(lef)) \
	  --map $(STREAM_MAP) --touched $(MO_DIR)/mo_touched.txt --out $@ 2> $(MO_DIR)/logs/mo_blockages.log

$(MO_DIR)/stamps/route: FORCE $(MO_DIR)/mo_patch.odb $(MO_DIR)/mo_blockages.txt flow/mo_route.tcl $(MO_COMMON)
	$(call stamp,$(DONT_USE))
$(MO_DIR)/mo_route.odb: $(MO_DIR)/stamps/route
	$(call mo_layout,flow/mo_route.tcl,mo_route)
	@cat $(@D)/reports/mo_route_summary.txt

# FINAL VIEWS
$(MO_DIR)/stamps/finish: FORCE $(MO_DIR)/mo_route.odb flow/mo_finish.tcl $(MO_COMMON)
	$(call stamp)
$(MO_DIR)/final.odb: $(MO_DIR)/stamps/finish
	$(call mo_layout,flow/mo_finish.tcl,mo_finish)
	@cat $(@D)/reports/final_timing.txt $(@D)/reports/final_summary.txt
$(MO_DIR)/final.def $(MO_DIR)/final.v $(MO_DIR)/final.spef: $(MO_DIR)/final.odb
	@test -f $@

# GDS
$(MO_DIR)/final.gds: $(MO_DIR)/final.def flow/gds.py $($(MO_BASE)_stream_lefs) $($(MO_BASE)_stream_cells)
	python3 flow/gds.py --def $< --map $(STREAM_MAP) $(foreach lef,$($(MO_BASE)_stream_lefs),--lef $(lef)) \
	  $(foreach cells,$($(MO_BASE)_stream_cells),--gds $(cells)) --out $@ > $(@D)/logs/gds.log 2>&1
	@tail -n 1 $(@D)/logs/gds.log

# MASKS
# The layers that differ from the base's GDS, fewest changes first. A layer
# other than metal or via fails it.
$(MO_DIR)/reports/gds_compare.txt: $(MO_DIR)/final.gds $(MO_START)/final.gds scripts/gds_compare.py
	$(MO_PYTHON) scripts/gds_compare.py $(MO_START)/final.gds $< --report $@.new > $(MO_DIR)/logs/gds_compare.log 2>&1; \
	  status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

# The comparison once on copies of the base with planted changes: wires
# alone must pass and name only metal and via layers, a cell moved by one
# site and a gate shape moved inside a kit cell must fail, and so must a
# missing file.
MO_GDS_FAULT := $(MO_DIR)/gds_fault
mo-gds-compare-fault: $(MO_START)/final.gds scripts/gds_compare.py scripts/mo_gds_fault.py
	@mkdir -p $(MO_GDS_FAULT)
	@for kind in wires cell poly; do \
	  $(MO_PYTHON) scripts/mo_gds_fault.py $< --kind $$kind --out $(MO_GDS_FAULT)/$$kind.gds || exit 1; \
	done
	@$(MO_PYTHON) scripts/gds_compare.py $< $(MO_GDS_FAULT)/wires.gds --report $(MO_GDS_FAULT)/wires.txt > /dev/null || \
	  { echo "GDS comparison failed a copy whose wires alone changed"; cat $(MO_GDS_FAULT)/wires.txt; exit 1; }
	@grep -q '^Metal2.drawing ' $(MO_GDS_FAULT)/wires.txt
	@! grep -q ' base$$' $(MO_GDS_FAULT)/wires.txt
	@for kind in cell poly; do \
	  $(MO_PYTHON) scripts/gds_compare.py $< $(MO_GDS_FAULT)/$$kind.gds --report $(MO_GDS_FAULT)/$$kind.txt > /dev/null; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "GDS comparison gave exit $$status on a copy with a planted $$kind change"; exit 1; fi; \
	done
	@grep -q '^FAIL gds-compare: base layers differ: .*Activ' $(MO_GDS_FAULT)/cell.txt
	@grep -q '^FAIL gds-compare: base layers differ: GatPoly' $(MO_GDS_FAULT)/poly.txt
	@if $(MO_PYTHON) scripts/gds_compare.py $< $(MO_GDS_FAULT)/missing.gds > $(MO_GDS_FAULT)/missing.txt 2>&1; then \
	  echo "GDS comparison passed a missing file"; exit 1; \
	fi
	@echo "GDS comparison passes the wires alone and rejects the moved cell, the moved gate shape and a missing file"

# TIMING
# Worst setup (slow corner) and hold (fast corner) of the base and the ECO in
# every mode, with the paths through the cells that the change uses
$(MO_DIR)/reports/mo_timing.txt: $(MO_DIR)/final.spef $(MO_START)/final.spef $(MO_DIR)/mo_patch.txt flow/mo_timing.tcl \
    $(MO_COMMON) $(foreach mode,$(MO_MODES),$(call mode_sdc,$(MO_BASE),$(mode)))
	@mkdir -p $(MO_DIR)/timing
	@sed -n 's/^spare_used \([^ ]*\) .*/\1/p; s/^register_changed \([^ ]*\)$$/\1/p' $(MO_DIR)/reports/mo_patch.txt \
	  > $(MO_DIR)/timing/changed_cells.txt
	@$(foreach side,base eco,$(foreach mode,$(MO_MODES),$(call mo_layout,flow/mo_timing.tcl,timing_$(side)_$(mode),\
	  LAYOUT=$(if $(filter base,$(side)),$(MO_START),$(MO_DIR)) MODE=$(mode) MODE_SDC=$(call mode_sdc,$(MO_BASE),$(mode)) \
	  CHANGED_CELLS=$(MO_DIR)/timing/changed_cells.txt OUT=$(MO_DIR)/timing/$(side)_$(mode).txt) || exit 1;))
	@{ $(foreach side,base eco,sed 's/^/$(side) /' $(foreach mode,$(MO_MODES),$(MO_DIR)/timing/$(side)_$(mode).txt);) } > $@
	@cat $@

# SUMMARY
# The ECO's own targets from the files above
$(MO_DIR)/reports/mo_summary.txt: $(MO_DIR)/final.def $(MO_START)/final.def $(MO_DIR)/reports/mo_patch.txt \
    $(MO_DIR)/reports/mo_timing.txt $(MO_DIR)/reports/gds_compare.txt scripts/mo_report.py
	python3 scripts/mo_report.py --base-def $(MO_START)/final.def --def $(MO_DIR)/final.def \
	  --patch-report $(MO_DIR)/reports/mo_patch.txt --touched $(MO_DIR)/mo_touched.txt \
	  --route-summary $(MO_DIR)/reports/mo_route_summary.txt \
	  --timing $(MO_DIR)/reports/mo_timing.txt --masks $(MO_DIR)/reports/gds_compare.txt --out $@
