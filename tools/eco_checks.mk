# EQUIVALENCE OF THE ECO LEVEL
# As for release 1.0's top, with the patched sources as the reference.
# $(1) netlist, $(2) working folder, $(3) unit of a planted fault
eco_equivalence = EQ_RTL="$(ECO_SOURCES)" EQ_LIBS="$(SYNTH_LIBS)" EQ_CLOCKS="$(ECO_CLOCKS)" EQ_BOXES=acq_part \
  EQ_HOLD_SCAN_ENABLE=1 EQ_BUDGET_S=$(EQUIVALENCE_BUDGET_S) \
  tclsh tools/eqcheck_job.tcl acq_top $(1) $(2) $(3)
