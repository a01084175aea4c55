010 Own checks on the placed netlists
=====================================

We ran the project's three netlist checks for the first time: the four-state
reset check (``make xcheck``), the memory BIST from the TAP (``make bist-sim``)
and the equivalence of each level with the RTL (``make equivalence``). Each runs
a bad input first, which must fail. The netlists were the placed ones of
commit e056448 (``build/acq_part/place.v``, ``build/acq_top/place.v``), and
for the partition also the first routed netlist (``final.v``), which the
equivalence check takes as the latest.

Reset check
-----------

The top starts with every register unknown and the three resets low, with
all clocks running. Data inputs are unknown whenever their valid is low.
From 300 ns, with the resets still low, every main cycle samples the four
control outputs of the top, the 32 scan outputs, and at each partition's
pins its four control outputs, seven scan outputs and 18 control inputs.
After release the engine idles for 400 cycles, takes a ring write of RUN = 1
and then a burst of 520 stream words, and runs 2,000 more cycles.

- The RTL passes. No sampled signal is ever unknown.
- On the netlists every control output and partition pin is known from
  300 ns, except the scan outputs. 27 of the top's 32 and 24 of the 28
  partition scan outputs are unknown after reset::

    FAIL     xcheck-netlist-scan_out              27 unknown (scan_out[0] and others), the last at 24694.0 ns
    FAIL     xcheck-netlist-part-scan_out         24 unknown (u_part0.scan_out[0] and others), the last at 24694.0 ns

The cause is the stitched chains. Each chain ends on whatever flop lies last
by location, and most of those have no reset. Partition chain 0 ends on
``u_bist.bank[1].u_mbist.captured[15]``, which no functional operation
writes, so it stays unknown for the whole run. Chains 1 to 5 end on matched
filter registers (``u_pmf.tap0[871]``, ``u_pmf.level[2].sum_q[14][1]``) and
turn known only after the first tap loads, about 8.9 us in. At the top,
``scan_out[29]`` ends on the ring snapshot and is known after 686 ns, while
the chains ending in ``u_peak`` stay unknown.

The RTL ties the scan outputs, so the fault is in the stitching. Two fixes
would clear it, and neither is done yet:

- end every chain on a flop with a reset, or
- gate each scan output with ``test_mode`` in the stitch, one AND cell per
  port, which also keeps the outputs still in functional mode.

Until then the check fails on the netlists, and the two keys above are the
rows that would stand in the pending list.

Memory BIST
-----------

The bench resets the engine, loads IR = MBIST and writes run = 1. It polls
the MBIST register through TDO until done, then writes run = 0 and checks
that done and fail clear, and then writes run and inject together. It also
counts the accesses at the pins of all 24 macros during the first test.

=================== ========================== ==========
Step                {fail, done, inject, run}  Expected
=================== ========================== ==========
run = 1             0101                       0101
run = 0             0000                       0000
run = 1, inject = 1 1111                       1111
=================== ========================== ==========

- Done was read 42.3 us after the write of run, within the bound of 6,000
  ``clk`` cycles (48 us) plus the synchronizers.
- Every SRAM saw five writes and five reads of each word (1,280 each for the
  256x32, 2,560 for the 512x64), so all 24 took the whole March C- test.
- All four partitions showed done = 1 and fail = 0 at their pins, and fail = 1
  with inject.
- The same run passes with the routed partition netlist.

The SRAM models are the kit's functional ones without timing, so the test
says nothing about the macros' timing.

Equivalence
-----------

================================== ============ =========== =============
Netlist                            Result       Time        Planted fault
================================== ============ =========== =============
``acq_part`` ``place.v``           equal        6 s         unequal, 17 s
``acq_part`` ``final.v``           equal        4 to 6 s    unequal, 16 to 20 s
``acq_top`` ``place.v``            equal        1 s         unequal, 1 s
================================== ============ =========== =============

The planted fault turns the first two-input AND of ``u_pmf`` (partition) or
``u_smp_buf`` (top) into an OR. At the top the partition is a black box and
all four SRAMs and four partitions are compared at their pins.

The top did not prove at first. The flops' scan enable there comes from a
register in ``u_test``, not from the ``scan_en`` port, so holding the port
at 0 does not hold the enable.

================================================ =======================
Top job                                          Result
================================================ =======================
registers free, ``scan_en`` held                 no answer after 5.5 min
both designs from the three resets               no answer after 20 min
as the first, scan flops' enable pins tied low   equal in 1 s
================================================ =======================

The register itself is still compared where it drives the partitions'
``scan_en`` pins. That the enable tree is held low in functional mode rests
on the scan chain check and the scan flush, not on this proof.

A fault in ``u_peak`` instead of ``u_smp_buf`` gave no answer after 5.5
minutes, which still fails, but not with the unequal verdict that the bad
input must give.

Times and what was not checked
------------------------------

The three targets together take about 35 s, the bad inputs included. Not
checked yet:

- the routed top, which does not exist yet, in all three checks;
- the reset check from random start states (only all unknown) and with the
  engine in scan mode;
- glitches on clocks and resets, which the equivalence proof leaves out
  under several clocks.
