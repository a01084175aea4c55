# HAND-OFF VIEWS OF THE GRADE
# Release 1.0's rules and scripts write each grade level's views from its
# routed layout. The files carry the level's name (acq_part_133_slow.lib),
# while the LEF macro, the netlist module and the Liberty cell keep the
# module's name, and each library is named as in release 1.0 (acq_part_slow).
# The tester shifts and captures the grade at release 1.0's clocks, so those
# modes take release 1.0's constraints.
$(GRADE_PART)_shift_sdc := constraints/acq_part/shift.sdc
$(GRADE_PART)_capture_sdc := constraints/acq_part/capture.sdc
$(GRADE_TOP)_shift_sdc := constraints/acq_top/shift.sdc
$(GRADE_TOP)_capture_sdc := constraints/acq_top/capture.sdc

$(foreach level,$(GRADE_LEVELS),$(eval $(call handoff_rules,$(level))))

GRADE_HANDOFF_VIEWS := $(foreach level,$(GRADE_LEVELS),$(call handoff_views,$(level)))
.PHONY: grade-views grade-check-views grade-check-views-fault
grade-views: $(GRADE_HANDOFF_VIEWS)
views: grade-views

# VIEW CHECK
# The grade's views as release 1.0's, with the same planted faults in a copy
# of the list.
GRADE_VIEWS_FAULT := $(BUILD)/checks/grade_views_fault
GRADE_VIEWS_PLANTED := $(GRADE_VIEWS_FAULT)/$(GRADE_PART)_typ.lib $(GRADE_VIEWS_FAULT)/$(GRADE_TOP).lef \
  $(GRADE_VIEWS_FAULT)/$(GRADE_TOP)_shift.sdc
GRADE_VIEWS_REPLACED := $($(GRADE_PART)_handoff)/$(GRADE_PART)_typ.lib $($(GRADE_TOP)_handoff)/$(GRADE_TOP).lef \
  $($(GRADE_TOP)_handoff)/$(GRADE_TOP)_shift.sdc
check-views: grade-check-views

grade-check-views: grade-check-views-fault
	@mkdir -p $(BUILD)/checks
	@$(call check_views,$(GRADE_HANDOFF_VIEWS),$(BUILD)/checks/grade_views.txt); status=$$?; \
	  cat $(BUILD)/checks/grade_views.txt; \
	  test $$status -eq 0 && echo "view check: $(words $(GRADE_HANDOFF_VIEWS)) views of release 1.2" || { echo "view check failed"; exit 1; }

grade-check-views-fault: $(GRADE_HANDOFF_VIEWS)
	@rm -rf $(GRADE_VIEWS_FAULT)
	@mkdir -p $(GRADE_VIEWS_FAULT)
	@: > $(GRADE_VIEWS_FAULT)/$(GRADE_PART)_typ.lib
	@{ cat $($(GRADE_TOP)_handoff)/$(GRADE_TOP)_shift.sdc; echo "source $(SIGNOFF_SDC)"; } > $(GRADE_VIEWS_FAULT)/$(GRADE_TOP)_shift.sdc
	@if $(call check_views,$(GRADE_VIEWS_PLANTED) $(filter-out $(GRADE_VIEWS_REPLACED),$(GRADE_HANDOFF_VIEWS)),$(GRADE_VIEWS_FAULT)/check.txt); then \
	  echo "view check passed a list with planted faults"; exit 1; \
	fi
	@grep -q '^FAIL empty .*/$(GRADE_PART)_typ.lib$$' $(GRADE_VIEWS_FAULT)/check.txt
	@grep -q '^FAIL missing .*/$(GRADE_TOP).lef$$' $(GRADE_VIEWS_FAULT)/check.txt
	@grep -q '^FAIL sources .*/$(GRADE_TOP)_shift.sdc$$' $(GRADE_VIEWS_FAULT)/check.txt
	@test $$(grep -c '^FAIL ' $(GRADE_VIEWS_FAULT)/check.txt) -eq 3
	@echo "view check rejects the empty, the missing and the sourcing view of release 1.2"
