# ECO STAGE
# The patch is made on release 1.0's routed top. Each step reads the database
# of the step before it and writes its own, so a round can be read or run
# again alone.
ECO_STAGE_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_START := $(BUILD)/acq_top
ECO_LIBS := $(SYNTH_LIBS) $(PARTITION_VIEWS)/acq_part_slow.lib
ECO_COMMON := $(STAGE_COMMON) flow/acq_top/config.tcl $(call sdc_of,acq_top) $(PARTITION_VIEWS)/acq_part.lef \
  $(PARTITION_VIEWS)/acq_part_slow.lib $(PARTITION_VIEWS)/acq_part_fast.lib
eco_stage_layout = $(call layout,acq_top,$(1),$(ECO_DIR)/logs/$(2).log,LAYOUT_HOOKS=$(LAYOUT_HOOKS) BUILD_DIR=$(ECO_DIR) \
  START_DIR=$(ECO_START))

.PHONY: eco eco-synth eco-final eco-picture
eco: eco-final
eco-synth: $(ECO_DIR)/synth.v
eco-final: $(ECO_DIR)/final.gds
eco-picture: doc/images/acq_top_eco_area.png

# SYNTHESIS
$(ECO_DIR)/stamps/synth: FORCE $(ECO_SRC)/stamp tools/synth.tcl tools/tools.mk tools/eco.mk $(call sdc_of,acq_top)
	$(call stamp,$(ECO_STAGE_RTL) $(SYNTH_LIBS) $(SYNTH_LEFS) $(DONT_USE) $(THREADS))
$(ECO_DIR)/synth.v: $(ECO_DIR)/stamps/synth
	@mkdir -p $(@D)/logs
	$(call synthesize_eco)
	@cat $(@D)/reports/synth_units.txt

# CONES
# The changed registers' fan-in cones, matched against the routed start
$(ECO_DIR)/stamps/cones: FORCE $(ECO_DIR)/synth.v $(ECO_START)/final.v $(ECO_START)/final.def scripts/eco_cone.py \
    $(ECO_LIBS)
	$(call stamp)
$(ECO_DIR)/eco_patch.txt: $(ECO_DIR)/stamps/cones
	@mkdir -p $(@D)/reports
	python3 scripts/eco_cone.py --start $(ECO_START)/final.v --start-def $(ECO_START)/final.def --new $(ECO_DIR)/synth.v \
	  $(foreach lib,$(ECO_LIBS),--lib $(lib)) --patch $@ --report $(@D)/reports/eco_cone.txt

# PATCH, PLACEMENT AND SCAN
$(ECO_DIR)/stamps/patch: FORCE $(ECO_DIR)/eco_patch.txt $(ECO_START)/final.odb $(ECO_START)/reports/scan_chains.txt \
    flow/eco_patch.tcl $(ECO_COMMON)
	$(call stamp,$(DONT_USE))
$(ECO_DIR)/eco_place.odb: $(ECO_DIR)/stamps/patch
	$(call eco_stage_layout,flow/eco_patch.tcl,eco_patch)
	@grep -E '^(cells_|leaf_buffer|scan_link)' $(@D)/reports/eco_patch.txt

# ROUTE
$(ECO_DIR)/stamps/route: FORCE $(ECO_DIR)/eco_place.odb flow/eco_route.tcl $(ECO_COMMON)
	$(call stamp,$(DONT_USE))
$(ECO_DIR)/eco_route.odb: $(ECO_DIR)/stamps/route
	$(call eco_stage_layout,flow/eco_route.tcl,eco_route)
	@cat $(@D)/reports/eco_route_summary.txt

# FILL AND FINAL VIEWS
$(ECO_DIR)/stamps/finish: FORCE $(ECO_DIR)/eco_route.odb flow/eco_finish.tcl $(ECO_COMMON)
	$(call stamp)
$(ECO_DIR)/final.odb: $(ECO_DIR)/stamps/finish
	$(call eco_stage_layout,flow/eco_finish.tcl,eco_finish)
	@cat $(@D)/reports/final_timing.txt $(@D)/reports/final_summary.txt
$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb
	@test -f $@

# GDS
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds.py $(acq_top_stream_lefs) $(acq_top_stream_cells)
	python3 flow/gds.py --def $< --map $(STREAM_MAP) $(foreach lef,$(acq_top_stream_lefs),--lef $(lef)) \
	  $(foreach cells,$(acq_top_stream_cells),--gds $(cells)) --out $@ > $(@D)/logs/gds.log 2>&1
	@tail -n 1 $(@D)/logs/gds.log

# PICTURE OF THE CHANGED AREA
doc/images/acq_top_eco_area.png: $(ECO_DIR)/final.def $(ECO_DIR)/eco_patch.txt flow/eco_render.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(ECO_DIR) PARTITION_VIEWS=$(PARTITION_VIEWS) OUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/eco_render.tcl > $(ECO_DIR)/logs/render.log 2>&1
