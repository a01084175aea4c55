Kangtega-ACQ timing constraints
===============================

The engine is timed in four modes at both levels: functional, shift, capture
and BIST. Each mode has a constraint file of its own for the top and for the
partition, and the sign-off configuration of each level lists all four. The
flow reads the functional file of each level. This note gives what each mode
holds, derives the partition's port budgets from the top's floorplan and
gives the reason for every exception.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Mode
     - Top
     - Partition
   * - ``func``
     - ``constraints/acq_top/func.sdc``
     - ``constraints/acq_part/func.sdc``
   * - ``shift``
     - ``constraints/acq_top/shift.sdc``
     - ``constraints/acq_part/shift.sdc``
   * - ``capture``
     - ``constraints/acq_top/capture.sdc``
     - ``constraints/acq_part/capture.sdc``
   * - ``bist``
     - ``constraints/acq_top/bist.sdc``
     - ``constraints/acq_part/bist.sdc``


Clocks and modes
----------------

Every clock has a setup uncertainty of 0.24 ns and a hold uncertainty of
0.05 ns, and every mode derates cells and nets by 5% early and late.

.. list-table::
   :header-rows: 1
   :widths: 12 38 20 30

   * - Mode
     - Clocks at the top
     - Clock at the partition
     - Held by case analysis
   * - ``func``
     - ``clk`` 8 ns, ``ring_clk`` 20 ns, ``tck`` 100 ns
     - ``clk`` 8 ns
     - scan mode 0, ``scan_en`` 0, internal scan enable 0
   * - ``shift``
     - ``clk``, ``tck`` and the five domain clocks, staggered
     - ``clk`` 40 ns
     - scan mode 1, ``scan_en`` 1, internal scan enable 1
   * - ``capture``
     - ``clk``, ``tck`` and the five domain clocks, all in cycle 0
     - ``clk`` 40 ns
     - scan mode 1
   * - ``bist``
     - as ``func``
     - ``clk`` 8 ns
     - as ``func``

- Scan mode is the output of its synchronizer in ``u_test``, so the top
  holds that flop's output. The partition holds its ``test_mode`` pin.
- In the scan modes the domain clocks are generated clocks on the outputs of
  the five root gates, derived from ``clk`` by edges. A gate passes the high
  phase of one ``clk`` cycle in each frame of five, so each domain clock has a
  period of 40 ns and a high time of 4 ns.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Root gate
     - Shift edges
     - Capture edges
   * - ``clk_top``
     - ``u_gate_top``
     - 1 2 11
     - 1 2 11
   * - ``clk_part0``
     - ``u_gate_part0``
     - 3 4 13
     - 1 2 11
   * - ``clk_part1``
     - ``u_gate_part1``
     - 5 6 15
     - 1 2 11
   * - ``clk_part2``
     - ``u_gate_part2``
     - 7 8 17
     - 1 2 11
   * - ``clk_part3``
     - ``u_gate_part3``
     - 9 10 19
     - 1 2 11

- In scan mode the ring's clock mux selects ``clk_top``. The ``ring_clk``
  port then reaches no register, so the scan modes create no clock on it.
- The partition sees its ``clk`` as 40 ns with a high phase of 4 ns in the
  scan modes, which is what its root gate passes.
- The BIST mode has the clocks and constants of the functional mode. It
  exists so that the BIST configuration is signed off on its own. Holding the
  BIST engines' busy flags would leave the paths that start a test untimed in
  both modes, so we do not.

The flow's reading
~~~~~~~~~~~~~~~~~~

The flow reads the functional file with scan mode and scan enable free, so
that its repair also sees the shift paths. Sign-off sets ``TEST_PINS_HELD``
for its functional mode, and the file then holds both off.

With scan mode free, the ring's clock mux passes both ``ring_clk`` and
``clk_top``, and the ring ports were timed against ``clk`` as well. At the
top's first placement that gave a setup TNS of −319 ns (worst −1.72 ns). In
the flow's reading we therefore hold the mux's select at 0, which brought the
TNS to 0. The chain links between ring flops and other top flops are then
crossings in the flow's view and get no hold repair there. Sign-off's shift
mode times them on ``clk_top``.


Port budgets of the top
-----------------------

The budgets are those of the interface specification (section Top ports).
Each counts from the mean clock arrival at the port registers, by the
sign-off helper's ``at_mean_arrival``. Each port delay is the budget as
``-max`` and 0 as ``-min``. Every input has a ``sg13g2_buf_4`` driver and
every output a load of 20 fF.

- The limits give the stream, report and ring budgets for the functional and
  BIST modes, and the scan budgets for the scan modes. A scan flop times its
  data pin whatever the scan enable, so the functional ports still reach
  flops in the scan modes and the scan ports reach them in the functional
  modes. We keep each budget in the other modes instead of cutting these
  paths. In shift and capture the stream, report and ring ports are timed
  against ``clk_top`` with their own budgets. In func and bist the scan ports
  are timed at 40% of ``clk`` (3.2 ns). The sign-off configuration of the top
  adds these entries, and one that gives the clock and reset ports their
  driver.
- ``scan_in[7q+i]`` and ``scan_out[7q+i]`` are timed against ``clk_part`` q,
  and ``scan_in[28+j]`` and ``scan_out[28+j]`` against ``clk_top``, at 16 ns.
- ``tdo`` leaves a falling-edge flop and the tester samples it on the rising
  edge of ``tck``. Its output delay therefore counts back from the rising
  edge, which leaves 10 ns after the falling edge.
- ``scan_en`` in capture is timed against ``clk_top`` at 16 ns.


Budgets between the levels
--------------------------

All data inputs of the partition are registered at its pins and all outputs
leave from flops, so a path across the edge has little logic on the partition
side. The top's crossing registers (the broadcast copies in ``u_bcast`` and
the read-out inputs of ``u_peak``) sit in the band near its centre, and each
partition's pin cluster faces them. The partition is about 1.11 by 1.12 mm
with its pins along about 220 µm of one edge, so the wire from a crossing
register to the farthest pin is at most about 500 µm.

At the slow corner the kit's Liberty gives about 0.36 ns for a flop's clock
to output, 0.24 ns for a ``sg13g2_buf_8`` stage driving 600 µm of wire, and
0.21 ns for setup. We split each 8 ns period so that the top, whose placement
and wires are the less certain, keeps the larger share.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - Path into the partition
     - Estimate (ns)
     - Budget (ns)
   * - top: clock to output of the crossing register
     - 0.4
     -
   * - top: buffers and wire to the pin
     - 0.8
     -
   * - top share, the partition's input delay
     - 1.2
     - 5.0
   * - setup uncertainty
     -
     - 0.24
   * - partition: pin buffer and pin register setup
     - 0.4
     - 2.76

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - Path out of the partition
     - Estimate (ns)
     - Budget (ns)
   * - partition: clock to output and pin buffer
     - 0.6
     - 2.76
   * - setup uncertainty
     -
     - 0.24
   * - top: wire, read-out multiplexer and register setup
     - 1.4
     -
   * - top share, the partition's output delay
     -
     - 5.0

The other pins differ from the data pins as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Pin
     - Budget
     - Split
   * - ``rst_n``
     - 3.0 ns
     - The top's synchronizer drives all four partitions and the top's own
       registers. The partition keeps 4.76 ns for a reset tree over its
       registers and the recovery check.
   * - ``scan_in``, ``scan_out`` in func and bist
     - 5.0 ns
     - 3.2 ns at the top's port and up to 1.8 ns across the top from the
       south edge
   * - ``scan_in``, ``scan_out`` in shift and capture
     - 50%, 20 ns
     - 16 ns at the top's port and up to 4 ns across the top
   * - ``scan_en`` in capture
     - 40%, 16 ns
     - The internal scan enable leaves ``u_test`` at the band's centre. The
       partition keeps 23.76 ns for its scan-enable tree.
   * - ``test_mode``
     - 5.0 ns
     - held in every sign-off mode, timed only in the flow's reading

Every input of the partition has ``-min`` 0 against its own mean clock
arrival. The partition therefore repairs hold at its pin registers for data
that changes at its clock's arrival, and the top's clock to output and wire
remain as margin for the skew between the two levels' crossing registers.

The top's first placement (ideal clocks, wires estimated from placement, the
partition's first views) bears the split out.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - Figure
     - Measured (ns)
     - Slack (ns)
   * - slow corner: latest arrival at a partition data pin (``seg_cell``)
     - 1.07
     - 5.98
   * - slow corner: partition clock to ``pk_metric``, then to ``u_peak``
     - 1.19
     - 5.97
   * - slow corner: arrival at ``rst_n``, partition recovery 3.43
     - 2.20
     - 2.13
   * - fast corner: least hold slack at a partition pin, before skew
     -
     - 0.18
   * - fast corner: least hold slack at a top register fed by a partition
     -
     - 0.19


The 133 MHz grade
-----------------

The grade's constraints for ``func`` and ``bist`` are
``constraints/acq_part_133`` and ``constraints/acq_top_133``. They differ
from release 1.0's files in these lines only:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Constraint
     - Release 1.0
     - Grade
   * - ``clk`` period, both levels
     - 8.0 ns
     - 7.5 ns
   * - top: ``scan_en``, ``scan_in``, ``scan_out`` in func and bist (40%)
     - 3.2 ns
     - 3.0 ns
   * - top: bound on the resets and between the asynchronous clocks (one
       main period)
     - 8.0 ns
     - 7.5 ns
   * - partition: ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` in
       func and bist
     - 5.0 ns
     - 4.8 ns

In ``shift`` and ``capture`` the grade reads release 1.0's files, since the
tester keeps ``clk`` at 8 ns and the domain clocks at 40 ns. The stream,
report and ring budgets are the same numbers in ns.

The partition's budgets are derived again from the grade's top. The top's
share of a data path across the edge is its clock to output and wire, which
do not depend on the period, so the data pins keep 5.0 ns and ``rst_n``
3.0 ns, and the partition keeps 2.26 ns for its pin buffer and register
setup (0.4 ns estimated). The scan pins take 3.0 ns at the top's port and
up to 1.8 ns across the top, 4.8 ns. On the grade's routed top (run 021,
the flow's extraction, slow corner for setup and fast for hold) the least
slack into a partition data pin is 3.73 ns and into ``rst_n`` 1.41 ns, and
the least at a top register fed by a partition 4.07 ns. Hold leaves
0.29 ns at a partition pin and 0.22 ns at a top register.


The gated levels of release 1.3
-------------------------------

The gated partition and top read release 1.1's constraint files in every
mode (``constraints/acq_part`` and ``constraints/acq_top``), and no
exception was added. The gated clocks need no clock of their own: the root
gates, ``u_gate_eng`` and the gates from synthesis pass ``clk``, which the
timer propagates through each ``sg13g2_slgcp_1``, and it checks each gate's
enable against the clock at the gate (clock-gating setup at the slow corner
and hold at the fast one) from the cell's own timing arcs.

Synthesis leaves a register ungated where its enable lies on a path that the
constraints name in an exception, and the top's list of registers without
gates adds the TAP, ``u_test`` and every synchronizer stage. The reset ports
are bounded by ``set_max_delay`` with ``set_false_path -hold``, and that
bound counts as an exception in synthesis. Most enables of the top read a
partition pin or a register that those resets clear, so for synthesis alone
each reset port is timed to its own clock with an input delay of 0 ns.
Layout and sign-off read the constraint files unchanged, where the bound
holds.


Resets and crossings
--------------------

- ``rst_n``, ``ring_rst_n`` and ``trst_n`` are asserted asynchronously and
  released through synchronizers, so they have no clocked budget. Each is
  bounded by ``set_max_delay 8.0 -ignore_clock_latency`` from its port, with
  ``set_false_path -hold``. In the scan modes the tester drives ``rst_n`` and
  ``ring_rst_n`` through the bypassed synchronizers straight to the
  registers, and the same bound holds. At the first placement the worst
  reset path to a partition pin left 1.73 ns.
- ``clk``, ``ring_clk`` and ``tck`` are asynchronous. In func and bist every
  path between ``ring_clk`` and ``clk`` and between ``tck`` and ``clk`` is
  bounded by 8 ns, ignoring clock latency, and its hold check is dropped. In
  shift and capture the ring runs on ``clk_top``, and only ``tck`` crosses,
  to and from ``clk`` and ``clk_top``.
- Each bound is one main period. Every such path ends in a two-flop
  synchronizer or in a snapshot register that a synchronized handshake loads.
  A snapshot stands for at least one ``ring_clk`` cycle and two ``clk``
  cycles (36 ns) before it is loaded.
- No clock groups are set, and no false path cuts a setup check.


Exceptions
----------

Every exception has its reason as a comment above it in the file.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - Exception
     - Where
     - Reason
   * - scan mode 0, ``scan_en`` 0, internal scan enable 0
     - both levels, func and bist
     - Scan mode is off and the chains do not shift.
   * - scan mode 1, ``scan_en`` 1, internal scan enable 1
     - both levels, shift
     - The tester holds scan enable high while the chains shift.
   * - scan mode 1
     - both levels, capture
     - Scan enable and the internal scan enable stay free, because their
       change around the capture frame is what this mode times.
   * - ring clock mux select 0
     - top, the flow's reading of func
     - See the flow's reading above.
   * - domain clocks on the root gates
     - top, shift and capture
     - They are the clocks that the gates pass.
   * - bound and no hold check from each reset port
     - top, every mode
     - asynchronous assertion, synchronized release
   * - bound and no hold check between clocks
     - top, every mode
     - asynchronous clocks, synchronized crossings
   * - multicycle 3 (setup) and 5 (hold), launch clock, from the internal
       scan enable to the domain clocks
     - top, capture
     - See below.
   * - multicycle 5 (setup) and 4 (hold), capture clock, from ``scan_en`` to
       its sampling flop
     - top, capture
     - See below.

``u_test`` moves the internal scan enable only on the edge of cycle 2 of an
empty frame. Its assertion ``scan_enable_moves_in_empty_frame`` checks that
no domain is clocked in cycles 0 to 4 of that frame. From the move there are
three ``clk`` cycles (24 ns) to the next domain edge, and the last domain
edge lay at least three cycles before it. With the multicycle the timer sees
a setup window of 24 ns and a hold check 24 ns before the launch, which we
checked on a small netlist with the kit's cells.

``u_test`` loads ``scan_en`` only on the edge of cycle 0 of each frame, which
is where ``clk_top`` rises. A change that the tester launches from one
``clk_top`` edge is therefore taken at the next, 40 ns later, and the hold
check stays on the launching edge. Before this multicycle, and while the flop
still loaded in cycle 1, the port path was 9.85 ns short at the first
placement. Now it is met.


What was run
------------

- Early sign-off (``--early``) of both levels on the synthesized netlists and
  on the placed, scan-swapped layouts: sdc, constrained and exceptions pass in
  all four modes at all three corners. The layouts are unstitched, so whether
  each exception matches a path was judged on the synthesized netlists alone.
- Crossings on the placed layouts. The partition passes. At the top the
  synchronizers and snapshots pass, and the open items stand in the pending
  list: the reset synchronizers' bypass is built of gates, so the raw resets
  stay in the reset cones of 890 registers, the TAP's flops and ``u_test``'s
  control flops were made scan flops, and the partition's first views give
  its scan outputs no arc.
- Our own timing runs of the top's first placement in every mode, with ideal
  clocks and estimated wires, gave the figures above.

Slack after the clock tree and with extracted parasitics, clock latencies and
port skew have not been judged yet.
