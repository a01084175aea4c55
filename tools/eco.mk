# SYNTHESIS OF THE PATCHED TOP
# Release 1.0's script and settings on the patched copy, partition boxed
synthesize_eco = SYNTH_TOP=acq_top SYNTH_OUT=$(ECO_DIR) SYNTH_SDC=$(call sdc_of,acq_top) \
  SYNTH_FILES="$(ECO_STAGE_RTL)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) SYNTH_BLACKBOXES=acq_part \
  gatesyn tools/synth.tcl > $(ECO_DIR)/logs/synth.log 2>&1
