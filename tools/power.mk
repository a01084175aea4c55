# POWER SIMULATION
# The routed netlists under a bench, built for counting toggles: no delays,
# two states and a SAIF trace of every net. Names that start with an
# underscore are traced too, since most nets and many cells of a netlist
# have such names.
# $(1) file list, $(2) top module, $(3) build folder, $(4) log
power_build = poppy verilate --cc --exe --build -j 1 --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL --x-initial unique --x-assign unique \
  --trace-saif --trace-underscore --top-module $(2) --prefix Vpower --Mdir $(3) -o sim \
  -f $(1) scripts/power/activity.cpp > $(4) 2>&1

# Registers without reset start at zero, as in sign-off's workload run.
# $(1) build folder, $(2) plusargs, $(3) log
power_run = $(1)/sim +verilator+seed+1 $(2) > $(3) 2>&1
