# SYNTHESIS OF THE PATCHED TOP
# The base top's script, clock gating and constraints on the patched copy,
# partition boxed, with the logic cells held to the kinds of the spare groups
synthesize_mo = SYNTH_TOP=acq_top SYNTH_OUT=$(MO_DIR) SYNTH_SDC=$(MO_SDC) \
  SYNTH_FILES="$(MO_RTL)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
  SYNTH_DONT_USE="$(MO_DONT_USE)" SYNTH_THREADS=$(THREADS) SYNTH_BLACKBOXES=acq_part \
  $(call synthesize_gating,$(MO_BASE))gatesyn tools/synth.tcl > $(MO_DIR)/logs/synth.log 2>&1
