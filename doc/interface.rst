Kangtega-ACQ interface
======================

The engine takes sample blocks on a valid/ready stream at the west edge and
gives one report per dwell on a second stream at the east edge, both on
``clk``. It is configured and polled through a register ring at the south edge
on ``ring_clk``, and tested through a test access port and scan ports, also at
the south edge. This note gives what is seen at each port and register, the
reset behaviour of each domain, and the outcome wherever two requests can
meet. The design behind it is in the specification.


Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 20 8 32

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - west
     - 8 ns period
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     -
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - west
     - 3.6 ns
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - west
     - 3.6 ns
   * - ``smp_first``
     - in
     - 1
     - ``clk``
     - west
     - 3.6 ns
   * - ``smp_data``
     - in
     - 32
     - ``clk``
     - west
     - 3.6 ns
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - east
     - 4.0 ns
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - east
     - 4.0 ns
   * - ``rpt_data``
     - out
     - 32
     - ``clk``
     - east
     - 4.0 ns
   * - ``rpt_first``
     - out
     - 1
     - ``clk``
     - east
     - 4.0 ns
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - 20 ns period, or slower up to 30 ns
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - south
     -
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south
     - 8 ns
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - south
     - 8 ns
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     - 8 ns
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - south
     - 8 ns
   * - ``tck``
     - in
     - 1
     -
     - south
     - 100 ns period, or slower
   * - ``trst_n``
     - in
     - 1
     - asynchronous
     - south
     -
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - south
     - 40 ns (40%)
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - south
     - 40 ns (40%)
   * - ``scan_en``
     - in
     - 1
     - ``clk_top``
     - south
     - 16 ns (40% of 40 ns)
   * - ``scan_in``
     - in
     - 32
     - domain of the chain
     - south
     - 16 ns (40% of 40 ns)
   * - ``scan_out``
     - out
     - 32
     - domain of the chain
     - south
     - 16 ns (40% of 40 ns)

A budget is the delay outside the engine, for inputs and outputs alike,
counted from the mean clock arrival at the port registers. The engine keeps
the rest of the period. All budgets hold at the slow corner with OCV, with a
setup uncertainty of 240 ps and a hold uncertainty of 50 ps. The resets are
asserted asynchronously and released through synchronizers, so they carry no
budget. The stream and ring ports are timed in the functional and BIST modes,
the scan ports in the shift and capture modes, and the TAP ports in all
modes. The tester samples ``tdo`` on the rising edge of ``tck``, and its budget
counts back from that edge.


Sample stream
-------------

A word transfers at a rising edge of ``clk`` at which ``smp_valid`` and
``smp_ready`` are both high. ``smp_first`` and ``smp_data`` are read only in
such a cycle.

A block is 512 words, and word w holds samples 4w to 4w + 3.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Content
   * - [8k+3:8k]
     - I of sample k of the word (k = 0 to 3), 4-bit two's complement
   * - [8k+7:8k+4]
     - Q of sample k, 4-bit two's complement
   * - [31:16] of word 511
     - ignored, because the block ends at sample 2,045

Alignment
~~~~~~~~~

``smp_first`` marks word 0 of a block.

- After ``rst_n`` the buffer discards words until a word with ``smp_first``,
  which becomes word 0. STATUS.ALIGNED is 0 whenever the buffer discards,
  and 1 once it has taken a word 0.
- While aligned, a word with ``smp_first`` at a position other than 0
  restarts the half being filled from that word, which becomes word 0. The
  partial block is dropped.
- While aligned, a word at position 0 (the word after a block's word 511)
  without ``smp_first`` is discarded, and so are the words after it until the
  next ``smp_first``. The complete block before it is kept.
- Each of these two misalignments adds one to STATUS.ALIGN_ERRORS, which
  saturates at 255 and is cleared only by ``rst_n``.
- A dwell start leaves the buffer alone. A partly received block is completed
  and kept, and the dwell's first block is the next complete block in the
  buffer.

Buffer and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~

The buffer has two halves of 512 words. One fills from the stream while the
engine reads the other.

- ``smp_ready`` is low during ``rst_n``, while both halves hold a complete
  block that the engine has not finished loading, and for one cycle after a
  word with ``smp_first`` transfers at position 511 while the other half
  holds a complete block. It is high at all other times, including while the
  buffer discards.
- A half is released once the last segment's tap load of its block has read
  it.
- The engine consumes blocks only while a dwell runs. When RUN is 0 and both
  halves are full, the stream stalls, and the next dwell starts with the two
  blocks that were waiting.
- A dwell takes N complete blocks in the order received. No complete block is
  skipped or dropped except by ``rst_n`` or a misalignment.


Report stream
-------------

A word transfers at a rising edge of ``clk`` at which ``rpt_valid`` and
``rpt_ready`` are both high. Once ``rpt_valid`` is high it stays high, with
``rpt_data`` unchanged, until the word transfers. ``rpt_valid`` may be low
between the words of a report. ``rpt_data`` has no meaning while
``rpt_valid`` is low.

``rpt_first`` is high with word 0 of each report and low with every other
word, and is held with ``rpt_data``. A receiver that sees ``rpt_first`` while
it holds part of a report drops that part and takes the word as word 0 of a
new report. This keeps a receiver in step after a report was cut short, for
example by ``rst_n`` alone, because a metric word can take any value.

Each dwell gives one report of 17 words, in this order:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Word
     - Bits
     - Content
   * - 0
     - [31:24], [23:16], [15:0]
     - 8'hAC, 8 (the number of entries), dwell number
   * - 1 + 2r
     - [31:28], [27:19], [18:16], [15:11], [10:0]
     - SET of the dwell, 0, rank r, 0, cell index
   * - 2 + 2r
     - [31:0]
     - metric of rank r

- The ranks r run from 0 to 7 in descending order of metric. Equal metrics are
  ordered by ascending cell index.
- The cell index is {q[1:0], p[7:0], b[0]}, with partition q, code phase
  offset p in half-chips and local bin b[0]. The global bin is 2q + b[0].
- The dwell number is 0 for the first dwell completed after ``rst_n``. It
  counts up by one a report and wraps at 2^16. It equals the value of DWELLS
  while word 0 is sent.
- SET in the entry words is the SETS value of the committed set that the
  dwell ran, the one that its own start fetch took. It is the same in all
  eight entry words of a report, and it does not change when a later commit or
  dwell start changes STATUS.SET while the report waits or is sent. Release
  1.0 sends 0 in bits [31:28] of every entry word, and a host that ignores
  these bits reads reports of both releases alike.

The metric and the order of cells are defined in the specification, section
"Number formats and units".


Register ring
-------------

The ring has no back-pressure. A frame is two words on consecutive cycles
with ``ring_in_valid`` high, a header and then a data word. A cycle with
``ring_in_valid`` low returns the node to expecting a header, and a third
consecutive valid word is a new header.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header bits
     - Content
   * - [15:14]
     - type, 2'b01 write, 2'b10 read, 2'b11 response, 2'b00 reserved
   * - [13:8]
     - node, 6'd1 for this engine (``acq_pkg::RING_NODE``)
   * - [7:0]
     - register address

- Each word leaves on ``ring_out_*`` one ``ring_clk`` cycle after it
  arrives. Outside reset ``ring_out_valid`` is ``ring_in_valid`` delayed by
  one cycle, so the node adds no slot, and removes one only while it
  recovers from reset (see "Release").
- A write or read frame with node 1 leaves as a response frame (type 2'b11,
  same node and address) in the same two slots. For a write, the data word
  out is the value as stored, with unused bits 0. For a read, it is the
  register's value, and the data word in is ignored.
- A write takes effect when its data word arrives. A header with node 1 that
  no data word follows still leaves as a response header, and nothing is
  written.
- Frames for other nodes, response frames and reserved types pass unchanged.
- Reads of unmapped addresses return 0. Writes to unmapped or read-only
  addresses are dropped, and the response returns the value that the
  register then holds (0 if unmapped).

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 16'hAC01
     - constant
   * - 0x01
     - CTRL
     - RW
     - 0
     - [0] RUN
   * - 0x02
     - DWELL
     - RW
     - 2
     - [10:0] N
   * - 0x03
     - PRN
     - RW
     - 1
     - [5:0] PRN
   * - 0x04
     - CODE_PHASE
     - RW
     - 0
     - [10:0] S in half-chips
   * - 0x05
     - COMMIT
     - RW
     - 0
     - [3:0] SETS, the number of commits (write: commit)
   * - 0x08 to 0x0F
     - FREQ0 to FREQ7
     - RW
     - 0
     - [15:0] signed carrier word of bin 0 to 7
   * - 0x10
     - STATUS
     - RO
     - 0
     - [0] RUNNING, [1] REPORT_FULL, [2] ALIGNED, [7:4] SET, [15:8] ALIGN_ERRORS
   * - 0x11
     - DWELLS
     - RO
     - 0
     - [15:0] reports sent since ``rst_n``

Bits that are not listed read 0. The registers hold what was written, and
the engine maps the values as follows.

- DWELL, PRN, CODE_PHASE and FREQ0 to FREQ7 are the search settings. The
  engine never reads them directly. A write to COMMIT, whatever its data,
  adds one to SETS (wrapping from 15 to 0) and copies all the settings into
  the committed set in one ``ring_clk`` cycle, together with that SETS
  value. The engine takes its settings only from the committed set.
- While a copy of the configuration is in flight to the engine, the committed
  set must not change, so a commit then waits until the copy has ended, at
  most 8 ``ring_clk`` cycles. Setting writes in that time are dropped, so the
  committed group stays whole, and each answers with the value that its
  register keeps. A host that sees a dropped write repeats it.
- The response to a COMMIT write carries the new SETS, and a read of COMMIT
  returns SETS.
- The release of ``ring_rst_n`` commits the reset values with SETS = 0.
- CTRL is not part of the committed set. RUN acts as soon as the engine's copy
  holds it.

- N is clamped to 2 to 1,024, so 0 and 1 run as 2 and values above 1,024 run
  as 1,024.
- PRN 0 and values above 32 select PRN 1.
- CODE_PHASE 2,046 and 2,047 are taken as 0 and 1.
- RUN = 1 starts dwells back to back. RUN = 0 lets the current dwell finish
  and report, and no new dwell starts.

The status fields have these meanings.

- RUNNING is 1 from a dwell start until the report of the last dwell that
  was started is in the report buffer. It falls in the cycle after
  REPORT_FULL rises. With RUN = 1 it stays 1.
- REPORT_FULL is 1 while the report buffer holds a report whose last word has
  not been sent. It rises in the cycle in which word 0 of the report becomes
  valid.
- ALIGNED is 1 while the sample buffer is aligned to ``smp_first``.
- ALIGN_ERRORS counts misalignments of the stream, saturating at 255.
- SET is the SETS value of the committed set that the last start fetch took,
  also one that found RUN = 0 and started no dwell. It reads 0 after
  ``rst_n`` until the first start fetch. A host that changes a
  search writes the settings, then COMMIT, and knows that a dwell runs the
  new search once SET equals the SETS of its commit.
- DWELLS counts reports whose last word has been sent, wrapping at 2^16.

The engine is idle when RUNNING and REPORT_FULL are both 0.


Configuration and status crossings
----------------------------------

The register file lives in the ring domain. The engine works from a copy in
the ``clk`` domain.

- The ``clk`` side asks for a copy by a four-phase request and acknowledge,
  with two-flop synchronizers each way. The ring side loads its snapshot
  register when it sees the request rise, and holds it until the request
  falls, so a copy is not a mixture of two states of the registers.
- A write to CTRL sets a dirty bit in the ring domain, and so does the
  release of ``ring_rst_n``. When the ``clk`` side sees the dirty bit, it asks
  again. The committed set needs no dirty bit, because the engine takes it
  only with the copy that it asks for at a dwell start.
- The ``clk`` side also asks after its reset, and at each dwell start,
  where it waits for that copy before the dwell's first block.
- The copy holds RUN and the committed set with its SETS value. RUN acts as
  soon as the copy holds it. The committed set is taken at a dwell start and
  held for the whole dwell, so a commit during a dwell takes effect at the
  next dwell start. A group of setting writes reaches the engine only with
  its commit, so a dwell start takes either the whole set before the commit
  or the whole set after it.
- A dwell goes ahead only if the copy fetched at its start still holds
  RUN = 1. Otherwise the engine returns to idle.
- A write reaches the ``clk`` side's copy within 20 ``ring_clk`` cycles
  (400 ns) of its data word.

Status (STATUS and DWELLS) crosses from ``clk`` to the ring domain the same
way, with the ring side asking, over and over. A read returns the last
complete copy, and a change in the ``clk`` domain is seen by reads within 20
``ring_clk`` cycles.

The TAP reaches the ``clk`` domain only through mode bits (scan mode, BIST
run and inject), each through a two-flop synchronizer, and BIST done and fail
return to ``tck`` the same way.
Run and inject change together at the start of a test, so the TAP loads run
one ``tck`` cycle after inject. Inject has then settled in the ``clk`` domain
before the engines first see run and take it.


Test access port
----------------

The test access port follows IEEE Std 1149.1, Standard Test Access Port and
Boundary-Scan Architecture, for its controller, instruction register, bypass
and IDCODE registers.

- ``tms`` and ``tdi`` are sampled on the rising edge of ``tck``, and ``tdo``
  changes on the falling edge.
- ``tdo`` is 0 outside Shift-IR and Shift-DR.
- The instruction register has 4 bits, and Capture-IR loads 4'b0101.
- Registers shift LSB first, so the first bit on ``tdo`` is bit 0.
- Test-Logic-Reset, whether reached by ``trst_n`` or by ``tms``, selects
  IDCODE and clears TEST_CTRL and the MBIST run and inject bits.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - IR
     - Instruction
     - Data register
   * - 4'b0001
     - IDCODE
     - 32 bits, captures 32'h1ACA_0001 (``acq_pkg::IDCODE``): version 1,
       part 16'hACA0, manufacturer 0, bit 0 set
   * - 4'b1111
     - BYPASS
     - 1 bit, captures 0
   * - 4'b0010
     - SCAN_MODE
     - TEST_CTRL, 1 bit: [0] scan mode
   * - 4'b0011
     - MBIST
     - 4 bits: [0] run, [1] inject, [2] done, [3] fail
   * - all others
     - BYPASS
     - 1 bit, captures 0

- Capture-DR of TEST_CTRL loads its current value, and Update-DR writes it.
- Capture-DR of MBIST loads run, inject, done and fail. Update-DR writes
  inject, and run at the next falling edge of ``tck``, so ``tck`` must run
  for one more cycle before the test starts or stops. Bits 2 and 3 are
  ignored.

The engine departs from IEEE 1149.1 in three ways. It has no boundary-scan
register, so EXTEST and SAMPLE/PRELOAD are not provided and their codes select
BYPASS. It drives ``tdo`` low instead of leaving it at high impedance
outside the shift states, since the port is internal to the chip. The MBIST
run bit loads in the state after Update-DR (Select-DR-Scan or
Run-Test/Idle), one ``tck`` cycle after inject.

Memory BIST
~~~~~~~~~~~

- A rising run starts a March C- test of all 24 SRAMs (four in the top and
  five in each partition) in parallel.
- Done rises when all of them finish, within 6,000 ``clk`` cycles of run
  reaching the ``clk`` domain. Fail is set by any mismatch.
- Run falling clears done and fail.
- With inject set, each engine inverts the expected data of its first read
  compare, so fail must be 1 at done. Inject is written together with the
  rising run or before it.
- BIST runs in the ``bist`` mode, with the root gates open and scan mode off.
  It needs an idle engine, and is followed by ``rst_n`` (see "Requests that
  meet"). The sample stream may run during BIST. Its words are lost with the
  buffer's contents, and the result is not affected.

Scan
~~~~

Scan mode is set by TEST_CTRL[0] and reaches the ``clk`` domain as
``test_mode``. In scan mode the root gates follow the stagger sequencer, the
ring domain is clocked by ``clk_top``, the reset synchronizers are bypassed
and the SRAM wrappers pass write data to read data. While scan mode is off,
``scan_en`` is ignored and the internal scan enable stays low. The
functional ports have no meaning in scan mode.

- A frame is five ``clk`` cycles. The frame counter is cleared by ``rst_n``,
  and the first rising edge of ``clk`` after ``rst_n`` is released is cycle 0
  of a frame. That frame is empty, and shifting starts in the next one if it
  sees ``scan_en`` high. In scan mode the release is not synchronized.
- In a shift frame ``clk_top`` rises in cycle 0 and ``clk_part`` q in cycle
  q + 1. At its domain's edge each chain samples its ``scan_in`` and shifts
  one bit, and its ``scan_out`` changes after that edge.
- ``scan_in[7q+i]`` and ``scan_out[7q+i]`` are chain i of ``u_part`` q on
  ``clk_part`` q (q = 0 to 3, i = 0 to 6). ``scan_in[28+j]`` and
  ``scan_out[28+j]`` are chain j of the top on ``clk_top`` (j = 0 to 3).
- ``scan_en`` is sampled in cycle 0 of each frame. When it is first seen low
  after shifting, the engine runs an empty frame (no domain is clocked), a
  capture frame in which all five domains rise in cycle 0, and a second empty
  frame. Further frames are empty while ``scan_en`` stays low.
- The first empty frame and the capture frame ignore ``scan_en``. From the
  second empty frame on, the frame that first sees ``scan_en`` high stays
  empty, and shifting starts in the next frame.
- ``scan_en`` must stay low for at least three frames.
- Each chain holds at most 1,000 flops. The lengths are fixed after the first
  synthesis and recorded with it.


Resets
------

Each reset is asserted asynchronously, which clears its domain's control
registers at once without a clock. It is released through a two-flop
synchronizer in that domain. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 13 12 25 25 25

   * - Reset
     - Minimum
     - Configuration
     - Status
     - Traffic
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Ring registers unchanged. The ``clk`` side's copy is cleared and asked
       for again, and no dwell starts before it arrives.
     - STATUS and DWELLS cleared in the ``clk`` domain. Ring reads return the
       last complete copy until the cleared one arrives.
     - ``smp_ready`` and ``rpt_valid`` low. The buffer empties and realigns
       on ``smp_first``. A report not yet sent is lost, and the next is dwell
       0. In release 1.1 the sets of a pending read-out and of the report
       buffer clear with it. BIST stops and its result clears. The ring and
       the TAP carry on.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Ring registers, the committed set and SETS to their reset values,
       with RUN = 0. After release the
       new values reach the engine, and a running dwell finishes and reports,
       then the engine stops. A report that waits or is sent keeps the SET of
       its dwell.
     - The ring side's copy reads 0 until the next copy arrives.
     - ``ring_out_valid`` low, frames in flight and arriving words dropped.
       The streams carry on.
   * - ``trst_n``
     - 2 ``tck`` cycles
     - Unchanged.
     - Unchanged.
     - TAP to Test-Logic-Reset, IR = IDCODE, TEST_CTRL and the MBIST run and
       inject bits cleared, so scan mode ends and a running BIST stops. ``tdo``
       low.

Release
~~~~~~~

The edges below are counted from the release, and the first rising edge
after it is edge 1. The synchronizer may see a release one edge late, so each
rule has one edge at which either outcome is allowed.

- After ``rst_n``, ``smp_ready`` is sampled low at edges 1 to 3 of ``clk``.
  The first word can transfer at edge 4, and at edge 5 at the latest.
- After ``ring_rst_n``, words at edges 1 and 2 of ``ring_clk`` are dropped,
  and words from edge 4 on are handled. The node then takes a header only
  after a cycle with ``ring_in_valid`` low, so the rest of a frame cut by the
  reset is dropped and not read as a header. That cycle may also be the edge
  just before the first handled edge (edge 2 or 3), but not an earlier one.
- After ``trst_n``, the controller stays in Test-Logic-Reset at edges 1 and 2
  of ``tck`` and follows ``tms`` from edge 4.

Lengths
~~~~~~~

A reset clears its registers asynchronously and needs no clock edge to do so.
Its minimum length covers the spread of the reset tree with a wide margin.
The crossings also need the far side to see a handshake cut short by the
reset before the near side asks again.

- A ``ring_rst_n`` of 4 ``ring_clk`` cycles (80 ns) outlasts the ``clk``
  side's reaction to a falling request, which takes at most 4 ``clk`` cycles
  (32 ns).
- After ``rst_n`` the ``clk`` side waits 15 cycles (120 ns) before it asks or
  answers, which outlasts the ring side's reaction of at most 4 ``ring_clk``
  cycles (80 ns). The length of ``rst_n`` itself therefore need not cover it.
- ``trst_n`` crosses only through the synchronized mode bits, which need no
  handshake.

All three resets together put the whole engine in its reset state, with
RUN = 0.


Partition ports
---------------

The top broadcasts each segment to the four partitions through ports that are
equal for all of them. All data inputs are registered at the partition's
pins, and all outputs leave from flops. ``rst_n``, ``scan_en`` and
``test_mode`` are not registered, because a pin register would delay them by
one domain pulse. The rules below hold at the partition's pins.

.. list-table::
   :header-rows: 1
   :widths: 25 8 10 57

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and reset, asserted asynchronously
   * - ``seg_load``
     - in
     - 1
     - tap load cycle, ``seg_data`` holds 4 samples and ``seg_code`` 4
       half-chips
   * - ``seg_half``
     - in
     - 1
     - with ``seg_load``, only samples 0 and 1 are real and the NCO advances 2
   * - ``seg_data``
     - in
     - 32
     - samples in the stream word's format, with samples that are not real set
       to zero
   * - ``seg_code``
     - in
     - 4
     - code half-chips, bit k with sample k in a load and bit 0 in a shift
   * - ``seg_sweep``
     - in
     - 1
     - a cell is issued in this cycle
   * - ``seg_cell``
     - in
     - 9
     - {p[7:0], b} of the issued cell
   * - ``seg_shift``
     - in
     - 1
     - shift the code register one half-chip, entering ``seg_code[0]``
   * - ``seg_first``
     - in
     - 1
     - held through a segment, the block's first segment (coherent write
       without read)
   * - ``seg_last``
     - in
     - 1
     - held through a segment, the block's last segment (half rate, prior
       read, differential update)
   * - ``seg_diff``
     - in
     - 1
     - held through a block, the differential update runs in its last segment
   * - ``seg_diff_init``
     - in
     - 1
     - held through a block, the differential write does not read (block 1 of
       a dwell)
   * - ``seg_set``
     - in
     - 1
     - held through a block, the bank set that holds the current block
   * - ``seg_phase_rst``
     - in
     - 1
     - pulse at a dwell start, both NCO phases to 0
   * - ``cfg_freq0``, ``cfg_freq1``
     - in
     - 16
     - carrier words of the two local bins, held for a dwell
   * - ``pk_start``
     - in
     - 1
     - pulse, read out the 512 differential sums
   * - ``pk_valid``
     - out
     - 1
     - read-out word valid
   * - ``pk_metric``
     - out
     - 32
     - metric
   * - ``pk_cell``
     - out
     - 9
     - {p, b} of the metric
   * - ``pk_busy``
     - out
     - 1
     - read-out running, or differential pipeline not empty
   * - ``bist_run``, ``bist_inject``
     - in
     - 1
     - BIST run level and inject
   * - ``bist_done``, ``bist_fail``
     - out
     - 1
     - BIST result of the five SRAMs
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - not registered
   * - ``scan_in``, ``scan_out``
     - in, out
     - 7
     - scan chains (``SCAN_PART``)

The top keeps these sequence rules, and the partition may rely on them.

- A segment is TAPS / 4 consecutive ``seg_load`` cycles, followed by the sweep
  of cells 0 to 511 in order. A full-rate sweep issues one cell a cycle, and
  the last segment one every two cycles.
- ``seg_half`` comes only with the last load of a block (word 511).
- ``seg_shift`` comes with each odd cell (b = 1) and shifts after that cell.
- At least 4 idle cycles separate a sweep's last cell from the next segment's
  first load.
- At least 16 idle cycles follow a block's last cell before ``pk_start`` or
  the next block.
- ``pk_start`` comes only while ``pk_busy`` is low, and not during a last
  segment or the drain after a block. A last segment starts only once a
  running read-out has ended, so the two do not overlap.
- ``seg_phase_rst`` comes once at each dwell start, before the first load.
  ``cfg_freq0`` and ``cfg_freq1`` are stable from then until the dwell's last
  cell.

Inside the partition, cells alternate between banks. The even bank holds local
bin 0 and the odd bank local bin 1, at address p, and the bank sets swap at
each block (``seg_set``). The coherent write follows the read by 3 cycles.
The 512x64 address is the 9-bit cell {p, b}, and its word is {Dq[31:0],
Di[31:0]}.

After each ``pk_start`` the partition gives 512 read-out words, one a cycle,
in ascending order of {p, b}. The top starts the partitions in turn from 0 to
3, so the sorter sees the cells in ascending global index.


Timing seen at the ports
------------------------

- A block's half of the sample buffer is released in the cycle after the read
  of its word 511, which is the last tap load of its last segment. If the
  stream was stalled, ``smp_ready`` rises in the next cycle.
- The block's last sweep (1,024 cycles) starts at most 8 cycles after that
  release, so the bench can bound a last segment from the ports alone.
- At full stream rate the interval between two releases equals the interval
  between block starts, at most 10,000 cycles.
- A dwell's first report word is valid at most 2,600 cycles after the release
  of its last block's half plus 1,024 cycles for that block's last sweep, when
  the report buffer is free. Of the 2,600 cycles, the start of the last sweep
  takes up to 8, the drain 16 and the four read-outs 2,048, which leaves 528
  for the read-out pipelines and the move into the report buffer.
- A ring word leaves one ``ring_clk`` cycle after it arrives.
- Both crossings deliver a change within 20 ``ring_clk`` cycles.
- BIST done rises within 6,000 ``clk`` cycles of run reaching the ``clk``
  domain.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A ring write to a search setting during a dwell
     - Stored at once and read back at once on the ring. It reaches the
       engine only with the next COMMIT. The running dwell keeps its
       configuration, and a commit takes effect at the next dwell start.
       RUN is not a search setting and acts within 20 ``ring_clk`` cycles.
   * - A dwell start in the middle of a group of setting writes
     - The dwell takes the last committed set, whole. The writes already
       made wait for their commit.
   * - A ring write during an open configuration request
     - The snapshot does not change under the request. A CTRL write sets the
       dirty bit, and the copy is sent again with it. A COMMIT waits until the
       request has ended, and setting writes are dropped while the COMMIT
       waits, and at no other time.
   * - A COMMIT close to a dwell start
     - A commit whose data word arrives before the dwell starts is used by
       that dwell, and one that arrives 20 ``ring_clk`` cycles or more after
       it is used by the next. Between the two the order is free, and SET
       tells which set the dwell took.
   * - Two writes to one register in consecutive frames
     - Both are done in order, and each response carries the value that its
       write stored.
   * - A read of a register in the frame after a write to it
     - Returns the written value.
   * - A ring read of STATUS or DWELLS while status is in flight
     - Returns the last complete copy, not a mixture of two copies.
   * - RUN cleared during a dwell
     - The dwell completes its N blocks and reports, and no new dwell starts.
       RUN written back to 1 before the dwell ends lets the next dwell start
       as usual. Within 20 ``ring_clk`` cycles of the dwell's end either
       outcome is allowed.
   * - ``rpt_ready`` held low
     - The report buffer holds its report, and the next read-out waits for it.
       The sequencer holds the last segment of the next dwell's second block
       until that read-out is complete, so the sample buffer fills and
       ``smp_ready`` falls. No result is lost, and the engine resumes when
       ``rpt_ready`` rises.
   * - Read-out against the next dwell's differential writes
     - The next dwell's first block does not touch the 512x64, and the
       sequencer holds the last segment of its second block until the
       read-out is complete.
   * - A read and a write to one SRAM in one cycle
     - Not issued by the design. Each SRAM wrapper asserts it in simulation.
   * - ``smp_first`` at a position other than 0, or missing at position 0
     - As in "Alignment". ALIGN_ERRORS counts each case.
   * - A dwell start while a block is partly received
     - The block is completed and kept. The dwell takes the next complete
       block.
   * - BIST started while a dwell runs
     - BIST takes all 24 SRAMs at once, so the dwell's results, the sample
       buffer and any report built from them are undefined. BIST must be
       started only with the engine idle (RUN = 0, RUNNING = 0 and
       REPORT_FULL = 0). ``rst_n`` should follow it before RUN is set again,
       because BIST leaves the buffer and the sums holding its test pattern.
   * - ``rst_n`` during BIST
     - The BIST engines stop and their result clears. If MBIST run is still
       1 after release, the test starts again from the beginning.
   * - ``trst_n`` during BIST
     - Run clears, so the test stops and its result clears.
   * - Inject changed while run stays 1
     - Not defined. Inject is written with the rising run or before it. A
       write that clears run and changes inject changes inject one ``tck``
       cycle before run falls, which the engines ignore, because they take
       inject only when run rises.
   * - Scan mode entered while the engine runs
     - Scan mode reclocks all domains, clocks the ring domain from
       ``clk_top`` and disables the SRAMs, so all functional state, the ring
       registers included, is undefined. Scan mode is entered only with the
       engine idle, and ``rst_n`` and ``ring_rst_n`` are applied after it
       ends. The TAP keeps its state.
   * - ``trst_n`` in scan mode
     - Scan mode ends, with the same outcome as leaving it by TEST_CTRL.
   * - ``rst_n`` during a configuration or status handshake
     - The ``clk`` side restarts the handshake after release and uses only a
       complete copy. A ring read in the meantime returns either the last copy
       before the reset or the first after it.
   * - ``ring_rst_n`` during a configuration handshake
     - The ``clk`` side keeps a complete copy, either its last or the reset
       values. A dwell whose start fetch meets the reset goes ahead only if
       its copy holds the old RUN = 1, and then reports. The engine stops
       after it.
   * - A ring frame while ``ring_rst_n`` is low
     - Dropped, and nothing leaves in its slots.
   * - ``rst_n`` during a report
     - ``rpt_valid`` falls at once and the rest of the report is lost. The
       next report starts with ``rpt_first`` high, and the receiver drops the
       part that it holds.


Release 1.4
-----------

Release 1.4's base reads and captures the same values as release 1.3. Its
metal-only ECO adds STATUS bit 3 (IDLE) and sets the revision to 2, which
changes ID and IDCODE. Nothing else at the ports or registers changes.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Register
     - Base
     - ECO
   * - ID (ring, 0x00)
     - 16'hAC01
     - 16'hAC02
   * - IDCODE (TAP)
     - 32'h1ACA_0001, version 1
     - 32'h2ACA_0001, version 2
   * - STATUS[3]
     - 0
     - IDLE

With the ECO, STATUS reads as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x10
     - STATUS
     - RO
     - 0
     - [0] RUNNING, [1] REPORT_FULL, [2] ALIGNED, [3] IDLE, [7:4] SET,
       [15:8] ALIGN_ERRORS

IDLE is 1 while the engine's gated clocks are stopped and the report buffer is
empty. It is 0 while ``rst_n`` is asserted and for 16 ``clk`` cycles after the
reset synchronizer releases the engine, from a dwell's start fetch until the
last word of the last report has been sent, during a BIST and for 16 cycles
after run falls, and in scan mode.
It crosses to the ring with the other status bits, so it reads 0 after
``ring_rst_n`` until the next copy arrives, and a change is seen by reads
within 20 ``ring_clk`` cycles. While ``rst_n`` is asserted, reads return the
last copy from before the reset, which may show IDLE = 1. The specification, section "Release 1.4: spare
cells and revision 2", gives its exact source.

Stopping ``clk``
~~~~~~~~~~~~~~~~

A host that stops ``clk`` to save the clock power of the running top must wait
for IDLE, because a report that waits in the report buffer, a read-out or a
BIST still needs ``clk``.

1. Write RUN = 0. A running dwell completes and reports.
2. Read STATUS until IDLE is 1. Only reads whose frame starts at least 40
   ``ring_clk`` cycles after the last CTRL write count, and no CTRL write
   comes between them and the stop. The write takes up to 20 cycles to
   reach the engine and the status up to 20 to return.
3. Stop ``clk``.

While ``clk`` is stopped the ring keeps working. Writes are stored, and reads
of STATUS and DWELLS return the last copy, with IDLE = 1. Writes reach the
engine once ``clk`` runs again, so ``clk`` must run before RUN is set to 1, a
BIST is started or scan mode is entered. With RUN = 1, IDLE reads 0 apart from
a short time after ``rst_n``, because busy stays set between dwells.
