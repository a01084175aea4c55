Kangtega-ACQ integration
========================

``acq_top`` is a hard block of 2,507.52 by 2,638.44 µm (6.62 mm²) in IHP
SG13G2. It holds four copies of the partition ``acq_part``, 24 SRAMs and the
logic of the top, runs at 125 MHz, and is tested through a test access
port, scan ports and memory BIST. The receiver chip supplies it at twelve
TopMetal2 taps, drives three asynchronous clocks and three resets, and
connects the sample stream at the west edge, the report stream at the east
edge and the register ring, TAP and scan ports at the south edge.

This note gives what the chip needs to place, supply, clock and test the
block. What is seen at each port and register is in the interface
specification, the design in the specification, and the constraints and
their reasons in the timing constraints note. Each figure names the run
that gave it. Run 014 is the sign-off of commit ``dc0cc81``, recorded in
``runs/``. Run 015 is the release record on the same layouts: the whole
sign-off of both levels by ``make signoff`` from clean checkouts, and, for
this note, partial sign-off runs (slack, clocks, power and drop) and a port
timing session of our own on those layouts. The SRAMs
are described by the kit's models, so a figure that rests on their
timing or power is an estimate.


Outline and placement
---------------------

The origin of the block is the south-west corner of its die, and all
locations in this note are in µm from it. The block is meant to be placed
in R0, which puts the keep-out at the north-east corner as the statement of
work asks. Other orientations have not been checked.

.. include:: pins.rst
   :start-after: .. outline
   :end-before: .. signal pins

The keep-out of 150 by 150 µm lies inside the outline and is kept free for
the chip's process monitor, which the chip places over the block's
north-east corner. The floorplan check finds no cells or signal wires in it
(run 014). No supply shape enters it either, because the three TopMetal2
straps at its height end west of it, the core ring's east bars end below
it, and the ring has no north bar (routed layout, run 015).

Inside the block all seven metal layers of the kit are used, so no layer is
left free above it. The chip's wires go around the block, and within its
outline only into the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Layer
     - Use inside the block
   * - Metal1
     - cell rails (0.44 µm) and short signal wires, kept out of the SRAMs
       and their halos
   * - Metal2 to Metal5
     - signal routing at both levels, the pins on Metal3 (west and east) and
       Metal4 (south), and straps on Metal5 over the SRAMs (2 µm at a pitch
       of 20 µm)
   * - TopMetal1
     - straps of the core grid (2.2 µm at 50.4 µm, north to south), the
       partitions' supply pins, and the west and east bars of the core ring
       (18 µm)
   * - TopMetal2
     - straps over the whole die (5 µm at 60 µm, west to east, VDD and VSS
       alternating 30 µm apart), the south bars of the core ring, and the
       supply taps


Pins
----

The signal pins lie on the west, east and south edges. The west edge takes
the sample stream with ``clk`` and ``rst_n`` on Metal3, the east edge the
report stream on Metal3, both near the middle of the die height. The south
edge takes the ring, the TAP and the scan ports on Metal4 near its east end.
The north edge has no pins.

.. include:: pins.rst
   :start-after: .. signal pins
   :end-before: .. supply taps

The table is written from the routed top by ``scripts/pin_table.py``
(``make pin-table``), and ``make docs`` fails when it differs from a fresh
table. A budget is the delay outside the block, for inputs and outputs
alike, counted from the mean clock arrival at the port registers (interface
specification, section Top ports). Inputs are timed with a
``sg13g2_buf_4`` driver and outputs with a load of 20 fF. Inputs have a
minimum delay of 0, so the chip must not change an input before the clock
reaches the port registers.

Each clock reaches its port registers at the mean delays below after its
edge at the block's pin (run 015, sign-off timing of the routed top). The
chip adds them when it checks the budgets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock
     - Slow corner (ns)
     - Fast corner (ns)
   * - ``clk`` (``clk_top`` in the scan modes)
     - 1.95
     - 0.85
   * - ``ring_clk``
     - 1.23
     - 0.54
   * - ``tck``
     - 0.68
     - 0.29

Supply taps
~~~~~~~~~~~

Each rail has six taps on TopMetal2, three on the west edge and three on the
east, at the ends of the straps nearest to a sixth, a half and five sixths of
the die height. A tap is the end of a 5 µm strap, 2 µm deep from the die
edge. The chip's TopMetal2 supply must reach all twelve, because sign-off
and our drop figures feed the grid at these taps and nowhere else.

.. include:: pins.rst
   :start-after: .. supply taps
   :end-before: .. end


Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 8 ns
     - the engine, the partitions and the memory BIST
   * - ``ring_clk``
     - 20 ns, or slower up to 30 ns
     - register ring node and register file
   * - ``tck``
     - 100 ns, or slower
     - test access port

The three clocks are mutually asynchronous, and the chip needs no phase or
frequency relation between them. Each crossing inside the block ends in a
synchronizer or a snapshot that a synchronized handshake loads
(specification, section Clocks, resets and modes).

The chip selects a mode only through the TAP and ``scan_en``.

- Functional mode is the state after ``trst_n``, with scan mode and BIST
  off.
- BIST runs with scan mode off and all clocks running, from the MBIST
  instruction.
- Shift and capture need scan mode, set by the SCAN_MODE instruction, and
  ``scan_en`` chooses between them frame by frame.

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. The chip asserts all three together at power-up, which puts
the whole block in its reset state with RUN = 0. Each reset may also be
applied alone, with the effect given below, so the order of release is
free. A crossing cut by one side's reset restarts its handshake (interface
specification, section Lengths). Holding ``trst_n`` low in the chip's
mission mode keeps scan mode and BIST off.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum length
     - Alone, it
   * - ``rst_n``
     - 4 ``clk`` cycles
     - clears the engine, its status and the sample buffer, drops a report
       not yet sent, stops BIST and clears its result. The ring registers
       and the TAP keep their state. The first sample word can transfer at
       the fourth or fifth ``clk`` edge after release.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - returns the register file, the committed settings and RUN to their
       reset values and drops ring frames in flight. A running dwell ends
       and reports, and the engine stops.
   * - ``trst_n``
     - 2 ``tck`` cycles
     - puts the TAP in Test-Logic-Reset with IDCODE selected and clears scan
       mode and the BIST run and inject bits.

The interface specification (sections Resets, Release and Lengths) gives the
full effect of each reset and the edges at which the ports act again.


Test access
-----------

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE Std 1149.1, Standard Test Access Port and Boundary-Scan
Architecture, for its controller, instruction register, bypass and IDCODE
registers. The instruction register has 4 bits and registers shift LSB
first.

.. list-table::
   :header-rows: 1
   :widths: 15 18 67

   * - IR
     - Instruction
     - Data register
   * - 4'b0001
     - IDCODE
     - 32 bits, 32'h1ACA_0001, selected by Test-Logic-Reset
   * - 4'b0010
     - SCAN_MODE
     - TEST_CTRL, 1 bit, scan mode
   * - 4'b0011
     - MBIST
     - 4 bits: [0] run, [1] inject, [2] done, [3] fail
   * - all others
     - BYPASS
     - 1 bit

Test-Logic-Reset, whether reached by ``trst_n`` or by ``tms``, selects
IDCODE and clears TEST_CTRL and the MBIST run and inject bits.

Three departures matter to the chip's test controller. There is no
boundary-scan register, so EXTEST and SAMPLE/PRELOAD select BYPASS. The TAP
drives ``tdo`` low outside Shift-IR and Shift-DR instead of leaving it at
high impedance, so the chip must not wire it onto a shared ``tdo`` line. The
MBIST run bit loads one ``tck`` cycle after Update-DR, so ``tck`` must run
for one more cycle after the write.

Memory BIST
~~~~~~~~~~~

BIST tests all 24 SRAMs at once with March C- on ``clk``.

1. Stop the engine (RUN = 0) and wait until it is idle (RUNNING and
   REPORT_FULL both 0), with scan mode off and ``clk`` running. The sample
   stream may run during BIST. Its words are lost with the buffer's
   contents, and the result is not affected.
2. Load IR = MBIST and write run = 1 by Update-DR. Writing inject = 1 with it
   makes each BIST engine report a fail, which checks the result path.
3. Poll the MBIST register by Capture-DR until done (bit 2) is 1, then read
   fail (bit 3). Done comes within 6,000 ``clk`` cycles (48 µs) of run
   reaching the ``clk`` domain. The placed netlists gave done after 42.3 µs
   (run 010).
4. Write run = 0, which clears done and fail, and apply ``rst_n`` before RUN
   is set again, because BIST leaves its pattern in the buffer and the sums.

Scan
~~~~

There are 32 chains, seven in each partition and four in the top, and each
chain stays inside one domain, so no chain crosses stagger phases. The
lengths come from the flow's chain report of the routed layouts (run 015)
and agree with the 708 to 741 flops of run 014.

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 22 20

   * - Domain
     - Shift edge
     - Scan ports
     - Chains
     - Flops a chain
   * - ``clk_top``
     - cycle 0
     - ``scan_in[31:28]``, ``scan_out[31:28]``
     - 4
     - 740 or 741
   * - ``clk_part0``
     - cycle 1
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 7
     - 708 or 709
   * - ``clk_part1``
     - cycle 2
     - ``scan_in[13:7]``, ``scan_out[13:7]``
     - 7
     - 708 or 709
   * - ``clk_part2``
     - cycle 3
     - ``scan_in[20:14]``, ``scan_out[20:14]``
     - 7
     - 708 or 709
   * - ``clk_part3``
     - cycle 4
     - ``scan_in[27:21]``, ``scan_out[27:21]``
     - 7
     - 708 or 709

The TAP's 55 flops and the 13 flops of the stagger sequencer stay off the
chains, because they hold scan mode while the chains shift. A load or unload
of the longest chain takes 741 frames of 40 ns (29.6 µs).

The tester enters shift as follows.

1. With the engine idle and all clocks running, reset the TAP, load
   IR = SCAN_MODE and write TEST_CTRL = 1 by Update-DR. Scan mode reaches
   the ``clk`` domain through a two-flop synchronizer. From then on the ring
   runs on ``clk_top`` and the SRAM wrappers pass write data to read data.
2. Hold ``scan_en`` high and ``ring_rst_n`` low, and drive ``rst_n`` low for
   at least 4 ``clk`` cycles.
3. Release ``rst_n``, and ``ring_rst_n`` with it. In scan mode the reset
   synchronizers are bypassed, so the release reaches the stagger sequencer
   directly. The first rising edge of ``clk`` after the release is cycle 0
   of the first frame, and each later frame is five ``clk`` cycles.
4. Shift from the second frame on. The first frame after the release is
   empty, as is any frame that first sees ``scan_en`` high. In each shift
   frame ``clk_top`` rises in cycle 0 and ``clk_part`` q in cycle q + 1, and
   each chain takes one bit from its ``scan_in`` at its domain's edge.

The release therefore fixes the phase of every domain clock at the
boundary, and the tester derives each domain's edge from its count of
``clk`` cycles. The release is not synchronized, so it must reach all
registers before the next rising edge of ``clk``. Sign-off bounds the path
from ``rst_n`` to the registers at 8 ns in the scan modes, and the longest
leaves 1.58 ns of that bound at the slow corner (run 015). Our scan
simulation releases ``rst_n`` at a falling edge of ``clk`` and counts frames
from the next rising edge, without cell delays.

Capture follows from ``scan_en``, which the block samples in cycle 0 of
every frame.

- The frame in which ``scan_en`` is first seen low still shifts. The block
  then runs an empty frame, a capture frame in which all five domains rise
  in cycle 0, and a second empty frame. Further frames are empty while it
  stays low.
- ``scan_en`` must stay low for at least three frames.
- The first empty frame and the capture frame ignore ``scan_en``. From the
  second empty frame on, the frame that first sees ``scan_en`` high stays
  empty, and shifting starts in the next frame.

Scan mode ends by TEST_CTRL = 0 or by ``trst_n``. All functional state, the
ring registers included, is then undefined, so the tester applies ``rst_n``
and ``ring_rst_n`` before functional use.

Each scan port is timed against the clock of its domain in the shift and
capture modes, with 16 ns (40% of 40 ns) outside the block for inputs and
outputs alike. Counted from its domain's edge at the port registers, an
input may change from 0 ns on and must have settled by 16 ns, and an output
holds until 0 ns and is valid from 24 ns until the domain's next edge.
``scan_en`` is timed against ``clk_top`` in the same way and is taken one
frame after it is launched. The domain edges reach their registers at most
2.045 ns after the edge of ``clk`` at the port at the slow corner (clock
check, run 014).


Static drop
-----------

The statement of work allows 2% per rail at 1.25 times the load. The drops
of the two levels add, so we share it as 1.0% for each level at 1.25 times
the load (specification, section Power). The shift load is taken at the slow
corner and the functional load at the typical corner, as sign-off takes it.
Both rest on the SRAM models' power, so the figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 14 14 12 16

   * - Load, at 1.25 times
     - Rail
     - Partition
     - Top
     - Sum
     - Limit
     - Run
   * - shift
     - VDD
     - 0.200%
     - 0.601%
     - 0.801%
     - 2.0%
     - 015
   * - shift
     - VSS
     - 0.085%
     - 0.709%
     - 0.795%
     - 2.0%
     - 015
   * - functional
     - worse rail
     - 0.11%
     - 0.71%
     - 0.83%
     - 2.0%
     - 014

- The shift figures come from our shift-mode drop check (``make ir-shift``).
  Each flop output and data input changes in half of its domain's pulses,
  the partition is fed along its TopMetal1 pins and the top at the six taps
  of each rail, with each partition copy drawing the partition's shift power
  (21.90 mW). The top draws 96.67 mW in all.
- The functional figures are sign-off's static drop at the power of the
  workload window below, 0.09% for the partition and 0.57% for the top at
  the load (run 014), times 1.25. The whole sign-off of run 015 gave the
  same, 0.093% on VDD and 0.047% on VSS for the partition and 0.517% on VDD
  and 0.566% on VSS for the top, at the load.
- The top's figure is the drop from the taps to the partition pins and the
  top's cells, and the partition's from its pins to its cells.


Power
-----

Sign-off measures power on the final netlists with extracted parasitics,
in the functional mode at the typical corner, over a last segment of a block
after a dwell's first. There all four partitions filter, update and
multiply. The window runs from 296.22 to 304.26 µs of the bench's workload
run (8.04 µs). Glitches are not counted, because the activity comes from a
simulation without cell delays.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Partition
     - Top, whole block
     - Run
   * - power in the window
     - 27.4 mW
     - 131.2 mW
     - 014 and 015
   * - power in the window
     - 27.43 mW
     - 21.46 mW without the partitions
     - 015
   * - of which SRAMs
     - 5.43 mW
     - 0.88 mW without the partitions
     - 015

The whole block's figure holds the four partition copies at the
partition's power, and run 015 agrees with it (21.46 mW and four times
27.43 mW make 131.2 mW). The SRAM power comes from the kit's models and is
an estimate.


Timing at the ports
-------------------

Sign-off timed the routed top in all four modes at the slow, typical and fast
corners with 5% derates and the uncertainties of the interface
specification, and all paths pass (run 014, and again in run 015). The
table gives the least slack of the paths that start or end at each group of
ports, beyond the budget in the pin table.

.. list-table::
   :header-rows: 1
   :widths: 34 18 12 18 18

   * - Ports
     - Modes
     - Budget (ns)
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``smp_valid``, ``smp_first``, ``smp_data``
     - func, bist
     - 3.6
     - 1.721
     - 0.111
   * - ``smp_ready``
     - func, bist
     - 3.6
     - 2.493
     - 0.456
   * - ``rpt_ready``
     - func, bist
     - 4.0
     - 1.412
     - 0.112
   * - ``rpt_valid``, ``rpt_first``, ``rpt_data``
     - func, bist
     - 4.0
     - 2.875
     - 0.196
   * - ``ring_in_valid``, ``ring_in_data``
     - func, bist
     - 8.0
     - 7.293
     - 0.238
   * - ``ring_out_valid``, ``ring_out_data``
     - func, bist
     - 8.0
     - 8.935
     - 0.554
   * - ``tms``, ``tdi``
     - all
     - 40
     - 57.804
     - 0.267
   * - ``tdo``
     - all
     - 40
     - 9.137
     - 50.160
   * - ``scan_en``
     - capture
     - 16
     - 21.847
     - 0.352
   * - ``scan_in[6:0]``
     - shift, capture
     - 16
     - 21.078
     - 0.265
   * - ``scan_in[13:7]``
     - shift, capture
     - 16
     - 21.304
     - 0.270
   * - ``scan_in[20:14]``
     - shift, capture
     - 16
     - 21.052
     - 0.269
   * - ``scan_in[27:21]``
     - shift, capture
     - 16
     - 21.135
     - 0.240
   * - ``scan_in[31:28]``
     - shift, capture
     - 16
     - 21.185
     - 0.187
   * - ``scan_out[6:0]``
     - shift, capture
     - 16
     - 19.091
     - 1.413
   * - ``scan_out[13:7]``
     - shift, capture
     - 16
     - 19.290
     - 1.275
   * - ``scan_out[20:14]``
     - shift, capture
     - 16
     - 19.337
     - 1.368
   * - ``scan_out[27:21]``
     - shift, capture
     - 16
     - 19.198
     - 1.263
   * - ``scan_out[31:28]``
     - shift, capture
     - 16
     - 22.048
     - 0.319
   * - ``scan_in``, ``scan_out``
     - func, bist
     - 3.2
     - 0.360
     - 0.198

- Setup slack is read at the slow corner and hold slack at the fast one,
  where each is least. The BIST mode has the functional constraints and
  gives the same figures.
- In shift and capture the stream, report and ring ports keep their budgets
  against ``clk_top`` (40 ns), with more than 27 ns of setup slack.
- The scan ports are also timed in the functional modes at 3.2 ns, because
  a scan flop times its data pin whatever the scan enable. Their setup path
  from ``scan_in[14]`` into partition 2 is the least setup slack of the
  whole top (0.360 ns, as sign-off reports it).
- No port path passes through an SRAM, so these figures do not rest on the
  SRAM models.
- The figures come from the paths from or to each port group, read on the
  layout and parasitics of the run 015 timing check. Its least slacks
  agree with sign-off's report of that run.


Views
-----

``make views`` writes the hand-off views of each level into
``build/<level>/handoff/``, from the routed layout and the GDS that sign-off
read. The chip takes those of ``acq_top``. The README lists the files.

- GDS of the whole block, the partitions and SRAMs merged in.
- LEF abstract with the outline, the pins, the supply taps as pins of
  ``VDD`` and ``VSS``, and obstructions on the layers that the block uses,
  outside the keep-out.
- Liberty timing models at the slow, typical and fast corners.
- Verilog netlist without supply pins, for timing and simulation, and with
  them, for LVS and power.
- SPEF at maximum, nominal and minimum RC.
- SDC for each mode (func, shift, capture, bist), with the port delays as
  numbers.

The timing models and the SDC carry the budgets above. Paths through an SRAM
rest on the kit's Liberty, so the models are estimates on those paths.

The LEF abstract obstructs each used layer over the whole outline except
the north-east keep-out, which it leaves open for the chip's process monitor
and its wires.


Release 1.1
-----------

Release 1.1 puts the SET of each dwell's settings into bits [31:28] of the
report's entry words (interface specification, section "Report stream").
Release 1.0 sends 0 there, so a host that ignores these bits reads both
releases alike. The change is an ECO on release 1.0's routed top, which adds
74 cells and removes 29 with no other cell moved (runs 018 and 019).

These are unchanged for the chip:

- the pins, their shapes, layers and order, and the outline (the 1.1 LEF
  abstract equals 1.0's byte for byte, and so does the DEF's pin section),
- the supply taps, the core ring and the grid, since the ECO rerouted signal
  nets alone,
- the north-east keep-out, which holds no cells or signal wires,
- the partition, whose GDS and views are 1.0's (``make eco-partition``
  compares its cell in the 1.1 GDS with 1.0's by XOR on every layer),
- the constraints of every mode and the port budgets.

The port timing moved only where the ECO rerouted nets near the report port
and the scan and ring pins next to it. We compared the 1.1 Liberty views
with 1.0's of run 019, arc by arc at common grid points
(``scripts/liberty_compare.py``). The largest changes at the slow corner
are 116 ps less setup at ``rpt_ready``, whose old fan-out into the entry
bits was removed, up to 48 ps on the clock-to-output of ``rpt_data``, 26 ps
on ``scan_in``, 22 ps on ``ring_in_data``, 20 ps on ``rpt_valid``, 17 ps on
``scan_out`` and 5 ps on ``rst_n``. Every other arc moved by less than
5 ps. At the fast corner no arc moved by more than 48 ps (``rpt_ready``),
and the report data by at most 15 ps. Every port budget of every mode is
met, as sign-off's slack check of run 019 shows.

``make views`` writes the 1.1 views of the top into
``build/acq_top_eco/handoff/`` under the same file names as 1.0's (GDS, LEF,
Liberty at three corners, netlists with and without supply pins, SPEF at
three RC corners, SDC per mode). The chip takes the netlists, the Liberty,
the SPEF, the SDC and the GDS of 1.1 and may keep 1.0's LEF. In the SDC of
1.1 the port budgets of ``clk`` refer to the clock pin of
``u_peak.move_cell[21]`` in place of ``u_peak.report_cell[21]``, because the
constraints take the reference register from the layout. The budgets
themselves are the same numbers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (run 019)
     - Release 1.0
     - Release 1.1
   * - Worst setup slack, func and bist (slow)
     - +0.360 ns
     - +0.358 ns
   * - Worst setup slack, shift and capture (slow)
     - +1.182 ns
     - +1.177 ns
   * - Worst hold slack, func and bist (fast)
     - +0.069 ns
     - +0.069 ns
   * - Worst hold slack, shift and capture (fast)
     - +0.105 ns
     - +0.105 ns
   * - Scan chains
     - 32 of 708 to 741 flops
     - 32 of 708 to 749 flops
   * - Cells of the top's own logic
     - 294,820 µm²
     - 295,638 µm²


Release 1.2: the 133 MHz grade
------------------------------

The grade is the engine of release 1.1 built again from its RTL with
``clk`` at 7.5 ns (133.3 MHz) in the functional and BIST modes (runs 020 to
022). Its views are in ``build/acq_top_133/handoff/`` and
``build/acq_part_133/handoff/``, with the grade in each file name
(``acq_top_133_slow.lib``). The LEF macro, the netlist module and the
Liberty cell keep their names (``acq_top``, ``acq_part``), so the chip takes
either release's views but not a mix of the two.

What changes for the chip:

- ``clk`` runs at 7.5 ns in ``func`` and ``bist``. In ``shift`` and
  ``capture`` the tester keeps it at 8 ns, so each domain shifts at 25 MHz
  as before, and ``ring_clk`` and ``tck`` keep 20 ns and 100 ns.
- The stream, report and ring budgets are the same numbers in ns. The scan
  ports take 40% of the grade's ``clk`` in ``func`` and ``bist``, 3.0 ns in
  place of 3.2 ns, and the reset and crossing bounds are one main period,
  7.5 ns.
- The outline is sized again from the grade's netlist: the top's die is
  2,511.36 x 2,646.00 µm against 2,507.52 x 2,638.44 µm, and the partition's
  1,110.24 x 1,118.88 µm. The pins keep their order, layers and edges, but
  each stands up to 7.62 µm from its release 1.1 position (106 pins by
  3.84 µm, 37 by 3.78 µm, 35 by 7.62 µm), so the grade's LEF replaces 1.1's.
  The keep-out stays 150 x 150 µm at the north-east corner of the new die.
- Every port timing arc is the grade's own, from a new layout. We compared
  the grade's Liberty views with release 1.1's arc by arc at common grid
  points (``scripts/liberty_compare.py --list-differing``). At the slow
  corner the largest changes are on the TAP (``tck``, 2.15 ns), the resets
  (``rst_n`` 1.70 ns, ``ring_rst_n`` 1.54 ns), the scan ports (``scan_out``
  1.13 ns, ``scan_in`` 0.98 ns), the ring (0.85 ns) and the stream data
  (0.72 ns), and the report ports by at most 0.30 ns (``rpt_ready``).
  ``scan_in[30]`` is timed against ``clk`` in the grade and against
  ``ring_clk`` in release 1.1, because the grade's chain 30 begins on a
  register of the top's own clock. Every budget of every mode is met, as
  the grade's sign-off slack check shows (run 022).
- Power in the workload window rises with the clock: 139.9 mW for the
  engine against 131.2 mW (release 1.0) and 131.3 mW (release 1.1), and
  29.4 mW for each partition against 27.4 mW. The drop at the functional
  load and at 1.25 times the shift load stays inside its limits (run 022).
- A block of 9,395 cycles takes 70.5 µs against 75.2 µs at 8 ns.

What does not change: the number, sides and order of the pins, the six
supply taps of each rail and the core ring, the north-east keep-out, the
test access, scan and BIST procedures, the constraints of the shift and
capture modes, and the reset and crossing scheme. Release 1.1's report
format holds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 019)
     - Grade (run 022)
   * - Worst setup slack, top, every mode (slow)
     - +0.358 ns at 8 ns
     - +0.349 ns at 7.5 ns
   * - Worst hold slack, top, every mode (fast)
     - +0.069 ns
     - +0.122 ns
   * - Worst setup and hold slack, partition
     - +0.331 ns, +0.099 ns
     - +0.138 ns, +0.113 ns
   * - Top die
     - 6.616 mm²
     - 6.645 mm²
   * - Power in the workload window, engine
     - 131.3 mW
     - 139.9 mW


Release 1.3: clock gating
-------------------------

Release 1.3 is release 1.1's engine at 8 ns with clock gating: enables on
the registers that hold for most of a block, gates from synthesis behind
them, idle gating of each partition's root gate and of an inner gate of the
top's engine units, and a power-recovery step on the routed layouts (runs
024 to 028). Its views are in ``build/acq_top_lp/handoff/`` and
``build/acq_part_lp/handoff/``, with ``lp`` in each file name
(``acq_top_lp_slow.lib``), while the LEF macro, the netlist module and the
Liberty cell keep their names. The chip takes either release's views whole,
never a mix.

What changes for the chip:

- The outline is derived again from the gated netlist at 62%: the top's die
  is 2,502.72 x 2,638.44 um against 2,507.52 x 2,638.44 um, and the
  partition's 1,105.92 x 1,115.10 um. The pins keep their names, edges and
  order, and 141 of the top's 180 pin shapes stand 4.8 um from their release
  1.1 place, so the release 1.3 LEF replaces 1.1's. The keep-out stays at
  the north-east corner of the new die.
- The engine wakes up from idle at a dwell start. The busy bit is set as the
  sequencer leaves idle, at least three cycles before ``dwell_start``, and a
  dwell's first block is released after as many cycles as in release 1.1
  (the gating bench's ``idle_start`` run: 8,285 cycles from RUN, the same in
  both). Blocks of a dwell and back-to-back dwells keep the clocks running.
  The host sees no change in the protocol.
- Power of the engine, from our script calibrated on sign-off's window (run
  028):

  .. list-table::
     :header-rows: 1
     :widths: 40 20 20

     * - Window
       - Release 1.1
       - Release 1.3
     * - Sign-off's workload window (sign-off)
       - 131.3 mW
       - 102.2 mW
     * - Whole block (74.3 us)
       - 158.8 mW, 11,805 nJ
       - 124.0 mW, 9,217 nJ
     * - Idle, all three clocks running
       - 89.7 mW
       - 3.3 mW

  The drop stays within its limits (0.74% at 1.25 times the functional
  load, summed over both levels, and 0.82% at 1.25 times the shift load).
- Port timing arcs are the gated levels' own. Compared with release 1.1's
  views arc by arc at common grid points
  (``scripts/liberty_compare.py --list-differing``), no port changes its
  kind of arc or its clock. At the slow corner the largest changes are on
  ``scan_out`` (1.57 ns) and ``tck`` (1.51 ns), the ring inputs (0.99 ns),
  ``scan_in`` (0.97 ns), the stream (0.72 ns) and ``rpt_ready`` (0.71 ns),
  and the resets by at most 0.08 ns. Every budget of every mode is met, as
  the gated top's sign-off slack check shows.

What does not change: the modes, clocks, constraints and port budgets of
release 1.1, the report format, the number, sides and order of the pins,
the six supply taps of each rail and the core ring, the test access, scan
and BIST procedures, and the reset and crossing scheme. In ``shift`` and
``capture`` every gate is open as in release 1.0, and in ``bist`` the run
bit opens them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 019)
     - Release 1.3 (run 028)
   * - Worst setup slack, top, every mode (slow)
     - +0.358 ns
     - +0.103 ns
   * - Worst hold slack, top, every mode (fast)
     - +0.069 ns
     - +0.068 ns
   * - Worst setup and hold slack, partition
     - +0.331 ns, +0.099 ns
     - +0.187 ns, +0.116 ns
   * - Top die
     - 6.616 mm²
     - 6.603 mm²

Release 1.4: spare cells and revision 2
---------------------------------------

Release 1.4 is the gated engine of release 1.3 built again with spare cells
and with revision bits on tie cells of their own (levels ``acq_part_sp`` and
``acq_top_sp``, runs 030 and 031), and a first change made in metal alone on
that base (level ``acq_top_mo``, run 032), which adds STATUS bit 3 (IDLE) and
sets the revision to 2. The chip takes the ECO level's top views
(``build/acq_top_mo/handoff/``) with the spared partition's
(``build/acq_part_sp/handoff/``); the spared top's views serve a chip that
keeps revision 1.

Spare cells. Each group holds two ``sg13g2_sdfrbp_1``, two each of
``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_2``, one each of
``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_buf_2`` and ``sg13g2_dlygate4sd3_1``, five
``sg13g2_tielo`` that hold its inputs and one ``sg13g2_tiehi`` for a used
flop's inactive reset: 20 cells and 301.2 um2. The groups are fixed and
marked dont_touch, their flops stay off the chains, and their outputs are
open. Their places are in ``doc/spares/`` (group, place, instance, cell).

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Level
     - Groups
     - Grid
     - Used by the ECO
   * - ``acq_part_sp``, each copy
     - 29
     - 180 x 186 um
     - none
   * - ``acq_top_sp``
     - 25
     - 180 x 180 um
     - 7, all of group 15

Revision cells. IDCODE[31:28] and ID[3:0] each come from a pair of
``sg13g2_tiehi`` and ``sg13g2_tielo`` fixed side by side beside the register
that reads the bit (``u_tap.u_revisionN``, ``u_ring.u_regs.u_revisionN``).
A later revision moves a bit's net to the other cell of its pair in Metal1,
Via1 and Metal2. The spared top reads ID 16'hAC01 and IDCODE 32'h1ACA_0001,
the ECO top ID 16'hAC02 and IDCODE 32'h2ACA_0001.

IDLE for the chip's software. STATUS[3] reads 1 only while the engine's
clocks are stopped by the idle gating and the report buffer is empty. It
reads 0 from ``rst_n`` until 16 cycles after its release, from a dwell start
until its report's last word has left, during a BIST and 16 cycles after it,
and in scan mode. A host that stops ``clk`` to save the running top's clock
power writes RUN = 0 and waits for IDLE, as the interface specification
describes. Releases before the ECO read 0 in this bit.

What changes for the chip:

- The outlines are derived again with the spares counted: the partition's
  die is 1,112.16 x 1,118.88 um (1.2444 mm2, 1.3's 1.2332 mm2) and the top's
  2,515.20 x 2,646.00 um (6.6552 mm2, 1.3's 6.6033 mm2), both within the
  goals of release 1.0. Every pin keeps its name, edge and order; the
  partition's 153 pin shapes stand 6.24 um east and 3.78 um north of their
  release 1.3 place, and the top's 178 move by 12.48 um along x, 3.78 um
  along y, or both. The ECO top's pins and outline equal the spared top's.
- The ECO changed eight masks and no other, fewest shapes first: Via4,
  Metal4, Metal1, Via1, Via3, Metal3, Metal2 and Via2. Every base layer
  (Activ, GatPoly, Cont, the implants and wells) and Metal5, TopVia1,
  TopMetal1, TopVia2 and TopMetal2 are the spared top's.
- Port timing arcs. The spared top against release 1.3's top
  (``scripts/liberty_compare.py --list-differing``, slow corner) changes by
  at most 1.31 ns on ``scan_out``, 0.90 ns on ``ring_in_valid`` and 0.82 ns
  on ``rst_n``, and ``scan_in[30]`` now has setup and hold arcs to both
  ``clk`` and ``ring_clk``, because chain 30 was stitched again on the new
  placement. The ECO top against the spared top changes only
  ``ring_in_data`` (0.33 ns, the path into the mended read-out register) and
  ``ring_clk`` (29 ps); every other port moves by at most 3 ps. Every budget
  of every mode is met, as the levels' sign-off slack checks show.
- Power of the spared engine stays at release 1.3's (run 034).

What does not change: release 1.3's modes, clocks, constraints and port
budgets, the report format, the gating, the supply taps and core ring, the
test access, scan and BIST procedures, and the reset and crossing scheme.

Release 1.5: the derivative top in a row
----------------------------------------

Release 1.5 is a derivative top for the second tracker chip's slot along its
south side, at most 4,850 um wide and 1,500 um tall, with the chip's process
monitor at the slot's north-east corner (level ``acq_top_row``, runs 036 and
037). The function is release 1.4's ECO level, synthesized from its patched
sources as ordinary logic, with spare groups and revision cells, so the
derivative can itself take metal revisions. The partition is release 1.4's
spared partition as released: the chip takes its views from
``build/acq_part_sp/handoff/`` and the top's from
``build/acq_top_row/handoff/`` (``make row-views``).

Outline and slot. The die is 4,779.84 x 1,496.88 um (7,154,847 um2), which
leaves 70.16 um of the slot's width and 3.12 um of its height. The keep-out
for the process monitor is 150 x 150 um at (4,629.84, 1,346.88) um, empty of
cells and of every layer. The partitions stand in one row along the north
edge:

.. list-table::
   :header-rows: 1
   :widths: 25 30 20 25

   * - Instance
     - Lower left (um)
     - Orientation
     - Pins face
   * - ``u_part0``
     - 50.40, 325.08
     - MX
     - south, at its east end
   * - ``u_part1``
     - 1,182.56, 325.08
     - R180
     - south, at its west end
   * - ``u_part2``
     - 2,314.72, 325.08
     - MX
     - south, at its east end
   * - ``u_part3``
     - 3,446.88, 325.08
     - R180
     - south, at its west end

Pins and taps. Every port keeps its name, edge and budget (``doc/pins_row.rst``
gives each pin's place). ``clk``, ``rst_n`` and the sample stream enter the
west edge at y = 228.1 to 273.4 um, above the west SRAM; the report leaves
the east edge at y = 167.6 to 209.2 um; the ring, TAP and scan ports enter
the south edge at x = 2,229.1 to 2,376.0 um, by the middle channel. Each
rail has three TopMetal2 taps of 10 um on each short edge, VDD at y = 252.92,
732.92 and 1,252.92 um and VSS at 232.92, 752.92 and 1,232.92 um. The
TopMetal2 straps are 10 um wide every 40 um, across the die from west to
east, and the core ring joins each at both ends.

What changes for the chip:

- Every physical view: GDS, LEF, netlist with supplies, parasitics and
  Liberty timing models. The top's pins, taps, keep-out and outline are new,
  and its scan chains are stitched again for the new placement (32 chains
  of 708 to 745 flops), so the chain order and the test patterns are new.
- Port timing arcs against the ECO level's top (``scripts/liberty_compare.py
  --list-differing``, slow corner) move by up to 1.57 ns on ``scan_out``,
  1.35 ns on ``ring_out_data``, 1.05 ns on ``rpt_ready`` and 1.02 ns on
  ``scan_in``; the minimum period of ``tck`` falls from 8.45 to 5.06 ns.
  Every budget of every mode is met, as the level's sign-off slack check
  shows.
- The drop and the clock power follow the longer die, as run 037 gives them.

What does not change: the function (STATUS.IDLE, revision 2, ID 16'hAC02,
IDCODE 32'h2ACA_0001), the registers and their map, the port names, edges
and budgets, the modes, clocks and constraints, the report format, the
gating, the test access, the scan and BIST procedures, the reset and
crossing scheme, and the partition itself, whose views equal release 1.4's
(``make row-reuse``).

Mended sources
--------------

Three faults at the ports are mended in every release's sources: RUNNING
now stays 1 until a dwell's report is in the report buffer, the MBIST run
bit loads one ``tck`` cycle after inject, and the scan-enable assertion no
longer fires in the scan entry above. Every laid-out level was built and
signed off again from the mended sources (run 039). For the chip:

- Each top's netlist, GDS, views and scan chains are new, and the port
  timing of each top follows its new layout, with every budget met in every
  mode. The partitions are unchanged.
- The functional and metal-only ECO levels are not built from the mended
  sources. The function of release 1.4's ECO top, mended, is delivered as
  the derivative top ``acq_top_row``. Release 1.4's ECO top itself stays as
  released (commit ``5a63401``) and carries the three faults.
- A tester that writes MBIST must give ``tck`` one more cycle after
  Update-DR before it expects the test to start or stop.

What was run
------------

- Run 014 is the whole sign-off of both levels on commit ``dc0cc81``, with
  the own checks on the same layouts, as the README and the run records
  give them.
- Run 015 is the whole sign-off of both levels by ``make signoff`` from
  clean checkouts, with the own checks, on the same layouts. For this note
  we also ran sign-off's slack and clock checks of the top, its power and
  drop checks of each level, and our shift-mode drop check, on those
  layouts. The top's partial power run had no partition power, so only its
  figures for the top's logic alone are used. The port margins were read
  by a timing session of our own on the layout and parasitics of that slack
  check, grouped by port, and its least slacks equal sign-off's.
- Run 019 is the whole sign-off of release 1.0's two levels and of the
  ECO level of release 1.1 by ``make signoff`` from a clean checkout of
  ``85a91af``, with the own checks of every level and both releases'
  views. The port timing of release 1.1 was compared with 1.0's on the
  Liberty views of that run.
- Runs 022 and 023 are the recording runs of the grade's two levels and
  the release run of all five levels. The grade's port timing was compared
  with release 1.1's on the views that ``make views`` wrote from the
  grade's recorded layouts, which the release run rebuilt unchanged.
- Runs 028 and 029 are the recording runs of the gated levels and the
  release run of all seven levels. The gated port timing was compared with
  release 1.1's on the views that ``make views`` wrote from the recorded
  layouts.
- We did not check a placement in any orientation but R0, the window for
  the release of ``rst_n`` in scan mode beyond sign-off's bound, or the
  chip's supply from its pads to the taps. Of the hand-off views we read
  only the top's LEF abstract, for its size, supply pins and obstructions,
  and the partition's constraints, timed again in a plain timing session.
