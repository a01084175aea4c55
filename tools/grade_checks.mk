# EQUIVALENCE OF THE SPEED GRADE
# As for release 1.0's levels, with the sources and clocks of the grade
# level's design description as the reference.
# $(1) grade level, $(2) netlist, $(3) working folder, $(4) black boxes,
# $(5) 1 to hold the scan flops' enable pins low, $(6) unit of a planted fault
grade_equivalence = EQ_RTL="$(shell jq -r '.files[]' designs/$(1).json)" EQ_LIBS="$(SYNTH_LIBS)" \
  EQ_CLOCKS="$(shell jq -r '.clocks[].port' designs/$(1).json)" EQ_BOXES="$(4)" \
  EQ_HOLD_SCAN_ENABLE=$(5) EQ_BUDGET_S=$(EQUIVALENCE_BUDGET_S) \
  tclsh tools/eqcheck_job.tcl $($(1)_role) $(2) $(3) $(6)
