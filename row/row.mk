# RELEASE 1.5: THE DERIVATIVE TOP IN A ROW
# Release 1.4's ECO function synthesized as ordinary logic from the ECO's
# patched sources, with spare groups and revision cells, laid out for a slot
# of 4,850 by 1,500 um. The partition is release 1.4's spared partition,
# read through its views and never built for this level.
ROW := row
ROW_TOP := acq_top_$(ROW)
ROW_DIR := $(BUILD)/$(ROW_TOP)
ROW_PART := $(SP_PART)
ROW_DESIGN := designs/$(MO_LEVEL).json
RTL_$(ROW)_acq_top := $(shell jq -r '.files[]' $(ROW_DESIGN) 2>/dev/null)
$(ROW_TOP)_partition := $(ROW_PART)

$(RTL_$(ROW)_acq_top): $(MO_SRC)/stamp
	@test -f $@

# CONSTRAINTS
# Release 1.4's files in every mode
$(foreach mode,func shift capture bist,$(eval $(ROW_TOP)_$(mode)_sdc := constraints/acq_top/$(mode).sdc))

# CLOCK GATES FROM SYNTHESIS
$(foreach setting,clock_gate gate_min_bits gate_except timed_resets,\
  $(eval $(ROW_TOP)_$(setting) := $($(SP_TOP)_$(setting))))

$(eval $(call level_rules,$(ROW_TOP),$(ROW)))

# The spared top's settings files, which the level's own source
ROW_SP_FILES = $(wildcard flow/$(SP_TOP)/$(1) flow/$(LP_TOP)/$(1))
$(BUILD)/$(ROW_TOP)/stamps/synth: lp/lp.mk sp/sp.mk row/row.mk
$(foreach stage,floorplan scan pdn place cts grt route finish,\
  $(eval $(BUILD)/$(ROW_TOP)/stamps/$(stage): flow/spares.tcl flow/clock_gates.tcl $(call ROW_SP_FILES,*.tcl)))

# POWER RECOVERY
# Release 1.4's base top: it stops at 0.2 ns of setup slack.
$(eval $(call lp_recovery_rules,$(ROW_TOP)))

# VIEWS, SIGN-OFF, REUSE AND OWN CHECKS
include row/views.mk row/signoff.mk row/reuse.mk row/checks.mk

.PHONY: row row-synth row-floorplan row-place row-route row-gds row-picture
row: row-gds
row-synth: $(ROW_DIR)/synth.v
row-floorplan: $(ROW_DIR)/pdn.odb
row-place: $(ROW_DIR)/place.def $(ROW_DIR)/place.png
row-route: $(ROW_DIR)/final.def
row-gds: $(ROW_DIR)/final.gds

# PICTURE
row-picture: $(ROW_DIR)/final.def
	@mkdir -p doc/images
	LEVEL=acq_top BUILD_DIR=$(ROW_DIR) STAGE=final PARTITION_VIEWS=$($(ROW_TOP)_views_dir) WIDTH=1200 \
	  OUT=doc/images/$(ROW_TOP).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/render.tcl > $(ROW_DIR)/logs/picture.log 2>&1
	@ls -l doc/images/$(ROW_TOP).png

# LONG PATHS
# The plan's longest new paths with their lengths and slack, and where the
# units lie, at placement and on the routed layout
.PHONY: row-long-paths
row-long-paths: $(ROW_DIR)/place.odb $(ROW_DIR)/grt.odb
	@for stage in place grt; do \
	  $(call layout,$(ROW_TOP),scripts/long_paths.tcl,$(ROW_DIR)/logs/long_paths_$$stage.log,STAGE=$$stage) || exit 1; \
	  cat $(ROW_DIR)/reports/$${stage}_long_paths.txt $(ROW_DIR)/reports/$${stage}_unit_places.txt; \
	done

# POWER
# The four windows of release 1.4's spared engine, with the derivative top
# and its hand-off parasitics in place of the spared top's.
.PHONY: power-row
power-row: row-views
	$(MAKE) power POWER_PARTITION=$(ROW_PART) POWER_TOP=$(ROW_TOP) POWER_SOURCES=$(MO_SRC) \
	  POWER_SIGNOFF_PARTITION=acq_part-sp POWER_SIGNOFF_TOP=acq_top-row
