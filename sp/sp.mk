# RELEASE 1.4: SPARE CELLS AND REVISION CELLS
# Release 1.3's gated engine built again with spare groups at both levels and
# the revision bits on tie cells of their own. The levels read a copy of the
# gated sources with sp/rtl.patch applied, take the gated levels' settings
# (flow/LEVEL_sp sources flow/LEVEL_lp) and have build folders of their own.
SP := sp
SP_PART := acq_part_$(SP)
SP_TOP := acq_top_$(SP)
SP_LEVELS := $(SP_PART) $(SP_TOP)
SP_DIR := $(BUILD)/$(SP_TOP)
SP_SRC := $(SP_DIR)/src
SP_PATCHES := sp/rtl.patch $(wildcard sp/bench.patch)
SP_RTL := $(shell jq -r '.files[]' designs/$(SP_TOP).json 2>/dev/null)
RTL_$(SP)_acq_part := $(SP_RTL)
RTL_$(SP)_acq_top := $(SP_RTL)

# SOURCES
.PHONY: sp-src
sp-src: $(SP_SRC)/stamp

$(SP_DIR)/stamps/src: FORCE $(LP_SRC)/stamp $(SP_PATCHES)
	$(call stamp_tree,$(LP_SRC))
$(SP_SRC)/stamp: $(SP_DIR)/stamps/src
	@rm -rf $(SP_SRC)
	@mkdir -p $(SP_SRC) $(SP_DIR)/logs
	@cp -r $(LP_SRC)/. $(SP_SRC)/
	@rm -f $(SP_SRC)/stamp
	@for patch in $(SP_PATCHES); do patch -s -p1 -d $(SP_SRC) < $$patch || exit 1; done
	@touch $@
	@echo "spared sources in $(SP_SRC)"

$(SP_RTL): $(SP_SRC)/stamp
	@test -f $@

# CONSTRAINTS
# Release 1.1's files in every mode, as for the gated levels
$(foreach level,$(SP_LEVELS),$(foreach mode,func shift capture bist,\
  $(eval $(level)_$(mode)_sdc := constraints/$(if $(filter acq_top%,$(level)),acq_top,acq_part)/$(mode).sdc)))

# CLOCK GATES FROM SYNTHESIS
# The gated levels' settings
$(foreach setting,clock_gate gate_min_bits gate_except timed_resets,\
  $(eval $(SP_PART)_$(setting) := $($(LP_PART)_$(setting))) \
  $(eval $(SP_TOP)_$(setting) := $($(LP_TOP)_$(setting))))

$(foreach level,$(SP_LEVELS),$(eval $(call level_rules,$(level),$(SP))))
$(eval $(call partition_view_rules,$(SP_PART)))

# The gated levels' settings files, which the spared levels' own source, the
# spare and gate scripts, and the settings above
SP_LP_FILES = $(wildcard flow/$(1:_sp=_lp)/$(2))
$(foreach level,$(SP_LEVELS),$(eval $(BUILD)/$(level)/stamps/synth: lp/lp.mk sp/sp.mk))
$(foreach level,$(SP_LEVELS),$(foreach stage,floorplan scan pdn place cts grt route finish,\
  $(eval $(BUILD)/$(level)/stamps/$(stage): flow/spares.tcl flow/clock_gates.tcl $(call SP_LP_FILES,$(level),*.tcl))))

# POWER RECOVERY
# Release 1.3's stage; the top's settings stop it at 0.2 ns of setup slack.
$(foreach level,$(SP_LEVELS),$(eval $(call lp_recovery_rules,$(level))))

.PHONY: sp sp-synth sp-part-place sp-top-place sp-place sp-part-route sp-top-route sp-route sp-gds
sp: sp-gds
sp-synth: $(BUILD)/$(SP_PART)/synth.v $(BUILD)/$(SP_TOP)/synth.v
sp-part-place: $(BUILD)/$(SP_PART)/place.def $(BUILD)/$(SP_PART)/place.png
sp-top-place: $(BUILD)/$(SP_TOP)/place.def $(BUILD)/$(SP_TOP)/place.png
sp-place: sp-part-place sp-top-place
sp-part-route: $(BUILD)/$(SP_PART)/final.def \
  $(foreach corner,$(VIEW_CORNERS),$(acq_part_$(SP)_views_dir)/acq_part_$(corner).lib)
sp-top-route: $(BUILD)/$(SP_TOP)/final.def
sp-route: sp-part-route sp-top-route
sp-gds: $(BUILD)/$(SP_PART)/final.gds $(BUILD)/$(SP_TOP)/final.gds sp-part-route

# PICTURES
.PHONY: sp-pictures
sp-pictures: $(BUILD)/$(SP_PART)/final.def $(BUILD)/$(SP_TOP)/final.def
	@mkdir -p doc/images
	@for level in $(SP_LEVELS); do \
	  LEVEL=$$(echo $$level | sed 's/_$(SP)$$//') BUILD_DIR=$(BUILD)/$$level STAGE=final \
	    PARTITION_VIEWS=$(acq_part_$(SP)_views_dir) WIDTH=900 OUT=doc/images/$$level.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/render.tcl > $(BUILD)/$$level/logs/picture.log 2>&1 || exit 1; \
	done
	@ls -l $(foreach level,$(SP_LEVELS),doc/images/$(level).png)
