026 Gated top of release 1.3
=============================

The gated top is release 1.1's top (the report set) with the gating patch,
built in full at 8 ns with clock gates from synthesis around the gated
partition, which it reads through that partition's views (level
``acq_top_lp``, ``make lp-top-route``). The flow takes about 50 s at 6
threads, and sign-off's slack, electrical and clock checks about 55 s.

Synthesis with clock gates
--------------------------

At the top a first synthesis with the same settings as the partition gave
no gate at all. Nearly every enable of the top reads a partition pin, whose
value synthesis cannot know while the registers are in reset, and such an
enable gets a gate only behind a reset that is timed to its clock. The
constraints give each reset port a bound of one main period instead, which
counts as an exception, so the whole engine looked untimed in reset. For
synthesis alone, the reset ports are now timed to their clocks (``rst_n`` to
``clk``, ``ring_rst_n`` to ``ring_clk``, ``trst_n`` to ``tck``) with no
delay, which asks for no less than the bound. The layout and sign-off read
the constraints as they stand.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Resets bounded
     - Resets timed
   * - cells
     - 12,316
     - 13,910
     - 10,029
   * - cell area (um2)
     - 228,112
     - 243,235
     - 216,368
   * - gates from synthesis
     - 0
     - 0
     - 263
   * - gates after the join
     - 0
     - 0
     - 38
   * - register bits behind them
     - 0
     - 0
     - 1,954

The 38 gates take 11 to 348 bits: ``u_peak`` 19 gates and 1,084 bits,
``u_bcast`` 6 and 304, ``u_ring`` 2 and 187, ``u_bist`` 4 and 132,
``u_smp_buf`` 1 and 131, ``u_code`` 4 and 72, ``u_smp_in`` 1 and 33,
``u_seq`` 1 and 11. No gate stands in front of ``u_tap``, ``u_test`` (the
stagger sequencer and the registers that the constraints name) or a
synchronizer stage, which synthesis is told to leave out. The RTL's own
gates are the five root gates and ``u_gate_eng``. Their test pins
stay as the RTL gives them, and the scan stage puts the test pins of the 38
gates on the internal scan enable.

The equivalence check proves the synthesized and the routed top equal to
the gated sources with the hints of synthesis, and finds a planted fault in
``u_smp_buf``. On the routed netlist it first gave no answer after 414 s:
the test pins of all gates had been tied low in the checked copy, also that
of ``u_gate_eng``, which the RTL puts on the internal scan enable. With the
RTL's gates left as they are, the proof takes 2 s.

Outline
-------

The floorplan scripts place the four gated partitions by query, so the die
narrows with the partition to 2,502.72 x 2,638.44 um (6,603,277 um2,
release 1.1 6,615,941 um2, limit 6,682,000 um2). Keep-out, pin sides,
partition orientations and channels pass the floorplan check.

Runs
----

Sign-off's slack check on each routed top, with the partition's views as
given:

.. list-table::
   :header-rows: 1
   :widths: 8 40 14 14 12 12

   * - Run
     - Settings
     - Setup (ns)
     - Hold (ns)
     - Crossing balance (ns)
     - Hold cells (flow)
   * - 026a
     - release 1.1's top settings, around run 025a's partition
     - +0.526
     - +0.027
     -
     - 0.44%
   * - 026b
     - as 026a, around run 025e's partition
     - +0.807
     - +0.071
     - 0.100
     - 0.26%
   * - 026c
     - as 026b, a buffer on each partition's clock pin
     - +0.619
     - +0.067
     - 0.076
     - 0.22%
   * - 026d
     - as 026c at four threads with power recovery, around run 025f's
       partition
     -
     -
     - 0.118
     - 0.28%
   * - 026e
     - as 026d without the partition clock buffers
     - +0.103
     - +0.068
     - 0.072
     - 0.28%

The crossing balance is our clock check's largest distance at the slow
corner of a crossing register from the mean of all of them, at the top and
at every partition's pins, with a limit of 0.1 ns. In run 026a the worst
hold was the stream input into its skid buffer (``smp_data[3]`` to
``u_smp_in.out_data[3]``), whose registers now sit behind a gate. It passed
and did not recur around the final partition, so the top keeps release
1.1's margins.

Crossing registers
------------------

In run 026b the 528 crossing registers of the top sit behind
``u_gate_eng`` and one gate from synthesis, and their clock arrived a
tenth of a nanosecond after the partitions' pin registers::

  crossing_registers 0.100 ns from their mean at most, limit 0.10; late means
  u_part0 135 at 2.445, u_part1 135 at 2.440, u_part2 135 at 2.438, u_part3 135 at 2.444, top 528 at 2.538

The clock tree stage now gives each partition's clock pin a buffer of its
own, of the size that brings the partition's registers nearest the mean of
the top's crossing registers at the slow corner, with the partition's
latency taken from its view (``flow/acq_top_lp/tree.tcl``,
``reports/partition_clocks.txt``). In run 026c the balance is 0.076 ns at
the slow corner and 0.043 ns at the fast one::

  late means u_part0 135 at 2.487, u_part1 135 at 2.547, u_part2 135 at 2.539, u_part3 135 at 2.479, top 528 at 2.483

Runs 026d and 026e are built as ``make`` builds the release, at four
threads (the flow's default) with the power-recovery stage on both levels,
around the partition of run 025f. There the buffers overshot: with
``sg13g2_buf_8`` on each partition's clock pin, the placement estimate put
the partitions' registers 0.018 ns after the top's, but routed they came
0.08 ns late, and the balance failed::

  crossing_registers 0.118 ns from their mean at most, limit 0.10; late means
  u_part0 135 at 2.317, u_part1 135 at 2.319, u_part2 135 at 2.327, u_part3 135 at 2.326, top 528 at 2.238

Unbuffered, the estimate had put them 0.088 ns early, and the long wire to
each partition's clock pin gains more delay in routing than the top's
leaves do. Run 026e builds the top without the buffers, and the balance is
0.072 ns at the slow corner and 0.042 ns at the fast one::

  late means u_part0 135 at 2.193, u_part1 135 at 2.194, u_part2 135 at 2.203, u_part3 135 at 2.203, top 528 at 2.224

The buffer step is therefore taken out of the gated top's settings. Its
worst setup path in ``func`` is now ``scan_in[14]`` into partition 2's scan
input at +0.103 ns (run 026c: ``scan_in[10]`` into partition 1 at +0.619
ns), a port budget of 40% of the period that meets the partition's pin. The
recovery stage took the difference: on sign-off's maximum extraction it
brought the top's worst setup slack from +0.797 to +0.076 ns with 355 cells
downsized (``reports/recover_summary.txt``), as it is set to, and sign-off
then reads +0.103 ns. The figures of run 026e are in run 028.

Figures of run 026c
-------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Figure
     - Value
   * - cells at route (without fill)
     - 12,262
   * - standard-cell area, utilization at route
     - 278,679 um2, 33.80%
   * - hold cells (our clock check): top, engine
     - 0.41%, 1.20%
   * - insertion delay, slow: ``clk_top``, ``clk_part1``
     - 2.173 to 2.543 ns, 2.236 to 2.618 ns
   * - skew, slow: ``clk_top``, partitions, ``ring_clk``, ``tck``
     - 0.142, 0.146, 0.080, 0.050 ns
   * - 512x64 and its captures in each partition, slow
     - 0.030 ns at most
   * - clock-gating checks of the 38 gates, least slack
     - setup +1.014 ns (slow), hold +0.352 ns (fast)
   * - clock-gating checks of the root gates and ``u_gate_eng``
     - setup +1.675 ns (slow), hold +0.736 ns (fast)
   * - sign-off latency, skew, clock slew
     - 2.467 ns, 0.169 ns, 62 ps

Sign-off by mode, slow corner for setup and fast corner for hold:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Mode
     - Setup (ns)
     - Hold (ns)
   * - func, bist
     - +0.619
     - +0.067
   * - shift, capture
     - +2.163
     - +0.076

The worst setup in ``func`` is the scan input of partition 1 (``scan_in[10]``
to ``u_part1/scan_in[3]``), and the worst hold the BIST address into SRAM 3
of the sample buffer (``u_bist.sram[3].u_mbist.addr[3]``), as in run 021a.
Our flat timing with the routed partition copies passed in all four modes at
both corners (least hold 0.057 ns in ``func`` at the fast corner). Global
routing shows 386 hot spots of at most 12 tracks over (release 1.0: 274 of
9), and the router ends with no violation.

Not run
-------

The power-recovery stage is not part of these runs. The whole sign-off,
the scan flush, the reset, BIST and gate-level simulations, the shift drop
and the hand-off views of the gated top were not run. The chain check, the
floorplan check and our clock check passed on run 026c.
