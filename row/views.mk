# HAND-OFF VIEWS OF THE DERIVATIVE TOP
# The routed level's views by release 1.0's rules and scripts, timed with
# the spared partition's views as released. The view check takes them with
# the same planted faults as release 1.0's.
ROW_VIEW_CHECKS := $(ROW_DIR)/checks
$(eval $(call handoff_rules,$(ROW_TOP)))
ROW_HANDOFF_VIEWS := $(call handoff_views,$(ROW_TOP))
ROW_VIEWS_FAULT := $(ROW_VIEW_CHECKS)/views_fault
ROW_VIEWS_PLANTED := $(ROW_VIEWS_FAULT)/$(ROW_TOP)_typ.lib $(ROW_VIEWS_FAULT)/$(ROW_TOP).lef \
  $(ROW_VIEWS_FAULT)/$(ROW_TOP)_shift.sdc
ROW_VIEWS_REPLACED := $($(ROW_TOP)_handoff)/$(ROW_TOP)_typ.lib $($(ROW_TOP)_handoff)/$(ROW_TOP).lef \
  $($(ROW_TOP)_handoff)/$(ROW_TOP)_shift.sdc

.PHONY: row-views row-check-views row-check-views-fault
row-views: $(ROW_HANDOFF_VIEWS)
views: row-views
check-views: row-check-views

row-check-views: row-check-views-fault
	@mkdir -p $(ROW_VIEW_CHECKS)
	@$(call check_views,$(ROW_HANDOFF_VIEWS),$(ROW_VIEW_CHECKS)/views.txt); status=$$?; \
	  cat $(ROW_VIEW_CHECKS)/views.txt; \
	  test $$status -eq 0 && echo "view check: $(words $(ROW_HANDOFF_VIEWS)) views of the derivative top" || { echo "view check failed"; exit 1; }

row-check-views-fault: $(ROW_HANDOFF_VIEWS)
	@rm -rf $(ROW_VIEWS_FAULT)
	@mkdir -p $(ROW_VIEWS_FAULT)
	@: > $(ROW_VIEWS_FAULT)/$(ROW_TOP)_typ.lib
	@{ cat $($(ROW_TOP)_handoff)/$(ROW_TOP)_shift.sdc; echo "source $(SIGNOFF_SDC)"; } > $(ROW_VIEWS_FAULT)/$(ROW_TOP)_shift.sdc
	@if $(call check_views,$(ROW_VIEWS_PLANTED) $(filter-out $(ROW_VIEWS_REPLACED),$(ROW_HANDOFF_VIEWS)),$(ROW_VIEWS_FAULT)/check.txt); then \
	  echo "view check passed a list with planted faults"; exit 1; \
	fi
	@grep -q '^FAIL empty .*/$(ROW_TOP)_typ.lib$$' $(ROW_VIEWS_FAULT)/check.txt
	@grep -q '^FAIL missing .*/$(ROW_TOP).lef$$' $(ROW_VIEWS_FAULT)/check.txt
	@grep -q '^FAIL sources .*/$(ROW_TOP)_shift.sdc$$' $(ROW_VIEWS_FAULT)/check.txt
	@test $$(grep -c '^FAIL ' $(ROW_VIEWS_FAULT)/check.txt) -eq 3
	@echo "view check rejects the empty, the missing and the sourcing view of the derivative top"
