# SYNTHESIS
# $(1) level, $(2) its constraints
synthesize = SYNTH_TOP=$(or $($(1)_role),$(1)) SYNTH_OUT=$(BUILD)/$(1) SYNTH_SDC=$(2) \
  SYNTH_FILES="$(or $($(1)_rtl),$(RTL))" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
  SYNTH_DONT_USE="$(filter-out $($(1)_clock_gate),$(DONT_USE))" SYNTH_THREADS=$(THREADS) \
  SYNTH_BLACKBOXES="$(if $(filter acq_top%,$(1)),acq_part)" \
  $(call synthesize_gating,$(1))gatesyn tools/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1

# A level that sets LEVEL_clock_gate gets clock gates from synthesis, with
# LEVEL_gate_min_bits, LEVEL_gate_except and LEVEL_timed_resets (port and
# clock pairs). The gate cell is then freed from the cells that it may not use.
synthesize_gating = $(if $($(1)_clock_gate),SYNTH_CLOCK_GATE=$($(1)_clock_gate) \
  SYNTH_CLOCK_GATE_MIN_BITS=$($(1)_gate_min_bits) SYNTH_CLOCK_GATE_EXCEPT="$($(1)_gate_except)" \
  SYNTH_TIMED_RESETS="$($(1)_timed_resets)" )

# LAYOUT
# $(1) level or grade level, $(2) flow script, $(3) log, $(4) more environment
layout = LEVEL=$(or $($(1)_role),$(1)) GRADE=$($(1)_grade) BUILD_DIR=$(BUILD)/$(1) SDC=$(call sdc_of,$(1)) \
  THREADS=$(THREADS) PARTITION_VIEWS=$(or $($(1)_views_dir),$(PARTITION_VIEWS)) DONT_USE="$(DONT_USE)" $(4) \
  laypnr -threads $(THREADS) -no_splash -exit $(2) > $(3) 2>&1

# SIMULATION
# $(1) file list, $(2) top, $(3) plusargs, $(4) log
simulate = poppy sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) --cache $(dir $(1))cache -nospecify $(3) > $(4) 2>&1

# EQUIVALENCE
# $(1) level, $(2) netlist, $(3) working folder, $(4) clocks, $(5) black boxes,
# $(6) 1 to hold the scan flops' enable pins low, $(7) unit of a planted fault
equivalence = EQ_RTL="$(RTL)" EQ_LIBS="$(SYNTH_LIBS)" EQ_CLOCKS="$(4)" EQ_BOXES="$(5)" \
  EQ_HOLD_SCAN_ENABLE=$(6) EQ_BUDGET_S=$(EQUIVALENCE_BUDGET_S) \
  tclsh tools/eqcheck_job.tcl $(1) $(2) $(3) $(7)

# A level with clock gates from synthesis, against the sources and clocks of
# its design description and with the stages and hints of its synthesis. The
# checker then takes a gate for the enable of its registers.
# $(1) level, $(2) netlist, $(3) working folder, $(4) black boxes,
# $(5) 1 to hold the scan flops' enable pins low, $(6) unit of a planted fault
gated_equivalence = EQ_RTL="$(shell jq -r '.files[]' designs/$(1).json)" EQ_LIBS="$(SYNTH_LIBS)" \
  EQ_CLOCKS="$(shell jq -r '.clocks[].port' designs/$(1).json)" EQ_BOXES="$(4)" \
  EQ_HOLD_SCAN_ENABLE=$(5) EQ_BUDGET_S=$(EQUIVALENCE_BUDGET_S) EQ_HINTS=$(BUILD)/$(1)/hints \
  tclsh tools/eqcheck_job.tcl $($(1)_role) $(2) $(3) $(6)

# A level synthesized from another level's sources, against that level's
# design description and with the hints of its own synthesis.
# $(1) level, $(2) level whose design description holds the sources,
# $(3) netlist, $(4) working folder, $(5) black boxes, $(6) 1 to hold the
# scan flops' enable pins low, $(7) unit of a planted fault
derived_equivalence = EQ_RTL="$(shell jq -r '.files[]' designs/$(2).json)" EQ_LIBS="$(SYNTH_LIBS)" \
  EQ_CLOCKS="$(shell jq -r '.clocks[].port' designs/$(2).json)" EQ_BOXES="$(5)" \
  EQ_HOLD_SCAN_ENABLE=$(6) EQ_BUDGET_S=$(EQUIVALENCE_BUDGET_S) EQ_HINTS=$(BUILD)/$(1)/hints \
  tclsh tools/eqcheck_job.tcl $($(1)_role) $(3) $(4) $(7)
