# STRICT ANTENNA DECK
# A stricter run-time copy of the kit's antenna deck on the GDS of both
# levels of the grade, the gated and the spared release, and of the
# derivative top, for the nets across the partition's edge that sign-off
# does not judge. A run takes one thread and can take over half an hour. The
# GDS files are tested for and never rebuilt from here, so a run judges the
# layouts as they are.
ANTENNA_DIR ?= $(BUILD)/antenna
ANTENNA_THREADS ?= 1
ANTENNA_LEVELS := $(GRADE_PART) $(GRADE_TOP) $(LP_PART) $(LP_TOP) $(SP_PART) $(SP_TOP) $(ROW_TOP)
ANTENNA_RUNS := $(addprefix antenna-,$(ANTENNA_LEVELS))
antenna_cell = $(if $(filter $(GRADE_PART) $(LP_PART) $(SP_PART),$(1)),acq_part,acq_top)
antenna = python3 scripts/antenna_strict.py --gds $(1) --top $(2) --out $(3) --threads $(ANTENNA_THREADS)

.PHONY: antenna antenna-fault $(ANTENNA_RUNS)
antenna: $(ANTENNA_RUNS)

$(ANTENNA_RUNS): antenna-%: antenna-fault
	@test -f $(BUILD)/$*/final.gds || { echo "no $(BUILD)/$*/final.gds, build $* first"; exit 2; }
	@$(call antenna,$(BUILD)/$*/final.gds,$(call antenna_cell,$*),$(ANTENNA_DIR)/$*)

# PLANTED FAULTS
# Two inverters from the kit's cells with a Metal1 plate on their input, one
# of them also joined to a diode on Metal2, which only the strict copy flags.
# Both gates of both inverters must be marked. A missing GDS and a kit deck
# in which one expected edit no longer matches must stop the run.
ANTENNA_FAULT := $(ANTENNA_DIR)/fault
ANTENNA_FAULT_DECKS := $(ANTENNA_FAULT)/kit/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
antenna-fault:
	@mkdir -p $(ANTENNA_FAULT) $(ANTENNA_FAULT_DECKS)
	@python3 scripts/antenna_fault.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  $(ANTENNA_FAULT)/plates.gds > $(ANTENNA_FAULT)/fault.log
	@$(call antenna,$(ANTENNA_FAULT)/plates.gds,antenna_fault,$(ANTENNA_FAULT)/plates) > /dev/null; \
	status=$$?; test $$status -eq 1 || { echo "strict antenna deck gave $$status on the plates, not 1"; exit 1; }
	@grep -q '^Ant.b_Metal1 *4 ' $(ANTENNA_FAULT)/plates/summary.txt
	@$(call antenna,$(ANTENNA_FAULT)/missing.gds,antenna_fault,$(ANTENNA_FAULT)/missing) 2> /dev/null; \
	status=$$?; test $$status -eq 2 || { echo "strict antenna deck gave $$status without a GDS, not 2"; exit 1; }
	@sed 's/area(#{var}) \/ area/area(#{var}).to_f \/ area/' \
	  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc > $(ANTENNA_FAULT_DECKS)/antenna.drc
	@PDK_ROOT=$(ANTENNA_FAULT)/kit $(call antenna,$(ANTENNA_FAULT)/plates.gds,antenna_fault,$(ANTENNA_FAULT)/changed) \
	  2> /dev/null; \
	status=$$?; test $$status -eq 2 || { echo "strict antenna deck gave $$status on a changed kit deck, not 2"; exit 1; }
	@echo "strict antenna deck flags both plates, and stops without a GDS and on a changed kit deck"
