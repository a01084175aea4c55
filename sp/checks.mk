# OWN CHECKS OF THE SPARED LEVELS
# Release 1.0's checks and the gated levels' clock check on the spared
# layouts (checks/pair.mk), and the check of the spare groups and revision
# cells.
sp_equivalence = $(call gated_equivalence,$(1),$(2),$(3),$(4),$(5),$(6))
$(eval $(call pair_checks,SP,sp,spared))

# CLOCK CHECKS
$(eval $(call gated_clock_checks,SP,sp,spared))

# SPARE GROUPS AND REVISION CELLS
# Each level's placed and final DEF: group content, fixed places, every input
# on its own group's tie cells, open outputs, the grid's pitch, no group in a
# halo or channel, and at the top the eight revision pairs side by side.
# Once on a partition copy with one group moved into the 512x64 and one spare
# input on a foreign net, and once with a spare flop renamed outside the
# prefix, which the scan check must then find on no chain, and once on a top
# copy with one revision cell moved 20 um from its partner.
SPARE_CHECK = python3 scripts/check_spares.py
SP_SPARE_LEFS := $(SYNTH_LEFS) $(SP_VIEWS)/acq_part.lef
SP_SPARE_FAULT := $(SP_PART_CHECKS)/spare_fault
SP_REVISION_PAIRS := 8
# $(1) level, $(2) DEF, $(3) report
sp_spares = $(SPARE_CHECK) $(2) --level $(1) $(foreach lef,$(SP_SPARE_LEFS),--lef $(lef)) \
  --revision-pairs $$(if [ $(1) = $(SP_TOP) ]; then echo $(SP_REVISION_PAIRS); else echo 0; fi) > $(3) 2>&1

.PHONY: sp-spares sp-spares-fault sp-revision-fault sp-spare-scan-fault sp-spare-maps
SP_OWN_CHECKS += sp-spares sp-spare-scan-fault
sp-checks: sp-spares sp-spare-scan-fault

sp-spares: sp-spares-fault sp-revision-fault $(foreach level,$(SP_LEVELS),$(addprefix $(BUILD)/$(level)/,place.def final.def))
	@mkdir -p $(SP_PART_CHECKS) $(SP_TOP_CHECKS)
	@failed=0; \
	for level in $(SP_LEVELS); do \
	  if cmp -s doc/spares/$$level.csv $(BUILD)/$$level/reports/spare_map.csv; then \
	    echo "PASS     spares-$$level-map doc/spares/$$level.csv equals the floorplan's map"; \
	  else \
	    echo "FAIL     spares-$$level-map doc/spares/$$level.csv differs from the floorplan's map: make sp-spare-maps"; failed=1; \
	  fi; \
	done; \
	for level in $(SP_LEVELS); do \
	  for stage in place final; do \
	    report=$(BUILD)/$$level/checks/spares_$$stage.txt; \
	    $(call sp_spares,$$level,$(BUILD)/$$level/$$stage.def,$$report) || failed=1; \
	    grep -E '^(PASS|FAIL|INFO) |^spare check' $$report; \
	  done; \
	done; \
	test $$failed -eq 0

sp-spares-fault: $(BUILD)/$(SP_PART)/final.def scripts/spare_fault.py
	@mkdir -p $(SP_SPARE_FAULT)
	@python3 scripts/spare_fault.py $< $(SP_SPARE_FAULT)/final.def
	@if $(call sp_spares,$(SP_PART),$(SP_SPARE_FAULT)/final.def,$(SP_SPARE_FAULT)/check.txt); then \
	  echo "spare check passed a spared partition with a moved group and a foreign input"; exit 1; \
	fi
	@awk -F, -v OFS=, 'NR == 2 {$$2 = $$2 + 0.48} {print}' doc/spares/$(SP_PART).csv > $(SP_SPARE_FAULT)/map.csv
	@if cmp -s $(SP_SPARE_FAULT)/map.csv $(BUILD)/$(SP_PART)/reports/spare_map.csv; then \
	  echo "map comparison passed a map with a cell one site off"; exit 1; \
	fi
	@grep -q '^FAIL .*spares-$(SP_PART)-halos ' $(SP_SPARE_FAULT)/check.txt
	@grep -q '^FAIL .*spares-$(SP_PART)-ties ' $(SP_SPARE_FAULT)/check.txt
	@echo "spare check rejects the spared partition with a group in the 512x64 halo and a foreign spare input, and the map one site off"

# SPARE MAPS
# The floorplan stage writes each level's map (group, place, instance,
# cell), and the committed copies under doc/spares must equal them.
sp-spare-maps: $(foreach level,$(SP_LEVELS),$(BUILD)/$(level)/floorplan.odb)
	@mkdir -p doc/spares
	@for level in $(SP_LEVELS); do cp $(BUILD)/$$level/reports/spare_map.csv doc/spares/$$level.csv; done
	@wc -l doc/spares/*.csv

sp-revision-fault: $(BUILD)/$(SP_TOP)/final.def scripts/spare_fault.py
	@mkdir -p $(SP_TOP_CHECKS)/revision_fault
	@python3 scripts/spare_fault.py $< $(SP_TOP_CHECKS)/revision_fault/final.def --revision
	@if $(call sp_spares,$(SP_TOP),$(SP_TOP_CHECKS)/revision_fault/final.def,$(SP_TOP_CHECKS)/revision_fault/check.txt); then \
	  echo "spare check passed a spared top with a parted revision pair"; exit 1; \
	fi
	@grep -q '^FAIL .*spares-$(SP_TOP)-revision .*not side by side' $(SP_TOP_CHECKS)/revision_fault/check.txt
	@echo "spare check rejects the spared top with a parted revision pair"

sp-spare-scan-fault: $(BUILD)/$(SP_PART)/place.def
	@mkdir -p $(SP_SPARE_FAULT)/acq_part/reports
	@cp $(BUILD)/$(SP_PART)/reports/scan_chains.txt $(SP_SPARE_FAULT)/acq_part/reports/
	@sed -e 's/\<$(SPARE_PREFIX)g00_flop0\>/planted_flop0/g' $< > $(SP_SPARE_FAULT)/acq_part/place.def
	@if $(call sp_scan_check,$(SP_PART),$(SP_SPARE_FAULT)/acq_part/place.def,$(SP_SPARE_FAULT)/scan_check.txt); then \
	  echo "scan check passed a spared partition with a spare flop outside the prefix"; exit 1; \
	fi
	@grep -q '^FAIL .*scan-$(SP_PART)-coverage .*scan flops on no chain: planted_flop0' $(SP_SPARE_FAULT)/scan_check.txt
	@echo "scan check finds the spare flop renamed outside the prefix on no chain"
SPARE_PREFIX := spare_
