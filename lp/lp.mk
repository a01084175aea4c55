# RELEASE 1.3: CLOCK GATING AND POWER RECOVERY
# Release 1.1's engine with the gating patch, built again at 8 ns with clock
# gates from synthesis at both levels. The levels read a copy of release 1.1's
# patched sources with lp/rtl.patch applied, take release 1.1's constraints in
# every mode, and have build folders and settings of their own (flow/LEVEL_lp).
LP := lp
LP_PART := acq_part_$(LP)
LP_TOP := acq_top_$(LP)
LP_LEVELS := $(LP_PART) $(LP_TOP)
LP_DIR := $(BUILD)/$(LP_TOP)
LP_SRC := $(LP_DIR)/src
LP_PATCH := lp/rtl.patch
LP_RTL := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL))
RTL_$(LP)_acq_part := $(LP_RTL)
RTL_$(LP)_acq_top := $(LP_RTL)

# SOURCES
# Release 1.1's patched copy with the gating patch on top. The copy is
# hashed file by file, since the stamp of release 1.1's copy is empty.
.PHONY: lp-src
lp-src: $(LP_SRC)/stamp

$(LP_DIR)/stamps/src: FORCE $(ECO_SRC)/stamp $(LP_PATCH)
	$(call stamp_tree,$(ECO_SRC))
$(LP_SRC)/stamp: $(LP_DIR)/stamps/src
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC) $(LP_DIR)/logs
	@cp -r $(ECO_SRC)/. $(LP_SRC)/
	@rm -f $(LP_SRC)/stamp
	@patch -s -p1 -d $(LP_SRC) < $(LP_PATCH)
	@touch $@
	@echo "gated sources in $(LP_SRC)"

$(LP_RTL): $(LP_SRC)/stamp
	@test -f $@

# CONSTRAINTS
# Release 1.1's files in every mode
$(foreach level,$(LP_LEVELS),$(foreach mode,func shift capture bist,\
  $(eval $(level)_$(mode)_sdc := constraints/$(if $(filter acq_top%,$(level)),acq_top,acq_part)/$(mode).sdc)))

# CLOCK GATES FROM SYNTHESIS
# A set of registers on one enable gets gates from eleven bits on. At the top
# no gate goes in front of the TAP, the test control with its stagger
# sequencer and the registers that the constraints name, or a synchronizer.
# The resets are timed to their clocks in synthesis alone (see the synthesis
# script), since most enables of the top read the partitions' pins.
$(LP_PART)_clock_gate := sg13g2_slgcp_1
$(LP_PART)_gate_min_bits := 11
$(LP_PART)_gate_except :=
$(LP_PART)_timed_resets :=
$(LP_TOP)_clock_gate := sg13g2_slgcp_1
$(LP_TOP)_gate_min_bits := 11
$(LP_TOP)_gate_except := u_tap u_test *_sync.*
$(LP_TOP)_timed_resets := rst_n clk ring_rst_n ring_clk trst_n tck

$(foreach level,$(LP_LEVELS),$(eval $(call level_rules,$(level),$(LP))))
$(eval $(call partition_view_rules,$(LP_PART)))

# The settings above, and the gate script of the floorplan, scan and clock
# tree stages
$(foreach level,$(LP_LEVELS),$(eval $(BUILD)/$(level)/stamps/synth: lp/lp.mk))
$(foreach level,$(LP_LEVELS),$(foreach stage,floorplan scan cts,\
  $(eval $(BUILD)/$(level)/stamps/$(stage): flow/clock_gates.tcl)))

# POWER RECOVERY
# A stage between detailed routing and the final database: flow/recover.tcl
# reads route.odb and writes recover.odb, from which the final stage then
# starts. LP_RECOVERY=0 leaves it out, for a layout to compare against.
LP_RECOVERY ?= 1
define lp_recovery_rules
$$($(1)_dir)/stamps/recover: FORCE $$($(1)_dir)/route.odb flow/recover.tcl $(STAGE_COMMON) $$($(1)_config) \
    $$(call level_files,$(1),recover.tcl) $$(call sdc_of,$(1)) $$($(1)_corner_models)
	$$(call stamp,$(DONT_USE))
$$($(1)_dir)/recover.odb: $$($(1)_dir)/stamps/recover
	$$(call layout,$(1),flow/recover.tcl,$$(@D)/logs/recover.log,LAYOUT_HOOKS=$(LAYOUT_HOOKS))
$$($(1)_dir)/stamps/finish: $$($(1)_dir)/recover.odb
$$($(1)_dir)/final.odb: export RECOVERED := 1
endef
ifeq ($(LP_RECOVERY),1)
$(foreach level,$(LP_LEVELS),$(eval $(call lp_recovery_rules,$(level))))
endif

.PHONY: lp lp-synth lp-part-place lp-top-place lp-place lp-part-route lp-top-route lp-route lp-gds
lp: lp-gds
lp-synth: $(BUILD)/$(LP_PART)/synth.v $(BUILD)/$(LP_TOP)/synth.v
lp-part-place: $(BUILD)/$(LP_PART)/place.def $(BUILD)/$(LP_PART)/place.png
lp-top-place: $(BUILD)/$(LP_TOP)/place.def $(BUILD)/$(LP_TOP)/place.png
lp-place: lp-part-place lp-top-place
lp-part-route: $(BUILD)/$(LP_PART)/final.def \
  $(foreach corner,$(VIEW_CORNERS),$(acq_part_$(LP)_views_dir)/acq_part_$(corner).lib)
lp-top-route: $(BUILD)/$(LP_TOP)/final.def
lp-route: lp-part-route lp-top-route
lp-gds: $(BUILD)/$(LP_PART)/final.gds $(BUILD)/$(LP_TOP)/final.gds lp-part-route

# PICTURES
# The gated levels' routed layouts, as the README shows them
.PHONY: lp-pictures
lp-pictures: $(BUILD)/$(LP_PART)/final.def $(BUILD)/$(LP_TOP)/final.def
	@mkdir -p doc/images
	@for level in $(LP_LEVELS); do \
	  LEVEL=$$(echo $$level | sed 's/_$(LP)$$//') BUILD_DIR=$(BUILD)/$$level STAGE=final \
	    PARTITION_VIEWS=$(acq_part_$(LP)_views_dir) WIDTH=900 OUT=doc/images/$$level.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/render.tcl > $(BUILD)/$$level/logs/picture.log 2>&1 || exit 1; \
	done
	@ls -l $(foreach level,$(LP_LEVELS),doc/images/$(level).png)

include lp/views.mk
include lp/checks.mk
