# THE 133 MHZ SPEED GRADE
# Release 1.1's engine built again from its RTL for clk at 7.5 ns in func and
# bist. Both levels read the patched copy of release 1.1, have build folders,
# constraints and settings of their own (flow/LEVEL_133), and run the flow's
# scripts of release 1.0.
GRADE := 133
GRADE_PART := acq_part_$(GRADE)
GRADE_TOP := acq_top_$(GRADE)
GRADE_LEVELS := $(GRADE_PART) $(GRADE_TOP)
RTL_$(GRADE)_acq_part := $(ECO_STAGE_RTL)
RTL_$(GRADE)_acq_top := $(ECO_STAGE_RTL)

$(ECO_STAGE_RTL): $(ECO_SRC)/stamp
	@test -f $@

$(foreach level,$(GRADE_LEVELS),$(eval $(call level_rules,$(level),$(GRADE))))
$(eval $(call partition_view_rules,$(GRADE_PART)))

.PHONY: grade grade-synth grade-place grade-route grade-gds grade-part-place grade-top-place
grade: grade-gds
grade-synth: $(BUILD)/$(GRADE_PART)/synth.v $(BUILD)/$(GRADE_TOP)/synth.v
grade-part-place: $(BUILD)/$(GRADE_PART)/place.def $(BUILD)/$(GRADE_PART)/place.png
grade-top-place: $(BUILD)/$(GRADE_TOP)/place.def $(BUILD)/$(GRADE_TOP)/place.png
grade-place: grade-part-place grade-top-place
grade-route: $(BUILD)/$(GRADE_PART)/final.def $(BUILD)/$(GRADE_TOP)/final.def
grade-gds: $(BUILD)/$(GRADE_PART)/final.gds $(BUILD)/$(GRADE_TOP)/final.gds \
  $(foreach corner,$(VIEW_CORNERS),$(acq_part_$(GRADE)_views_dir)/acq_part_$(corner).lib)

# PICTURES
# The grade's routed levels, as the README shows them
.PHONY: grade-pictures
grade-pictures: $(BUILD)/$(GRADE_PART)/final.def $(BUILD)/$(GRADE_TOP)/final.def
	@mkdir -p doc/images
	@for level in $(GRADE_LEVELS); do \
	  LEVEL=$$(echo $$level | sed 's/_$(GRADE)$$//') BUILD_DIR=$(BUILD)/$$level STAGE=final \
	    PARTITION_VIEWS=$(acq_part_$(GRADE)_views_dir) WIDTH=900 OUT=doc/images/$$level.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/render.tcl > $(BUILD)/$$level/logs/picture.log 2>&1 || exit 1; \
	done
	@ls -l $(foreach level,$(GRADE_LEVELS),doc/images/$(level).png)

include grade/views.mk
include grade/checks.mk
