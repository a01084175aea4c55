Kangtega-ACQ specification
==========================

Kangtega-ACQ is the acquisition engine of a high-sensitivity GNSS receiver
for asset trackers. It searches one satellite at a time in recorded 1 ms
blocks of 2,046 complex 4-bit samples. Each block is correlated against 8
Doppler bins by 256 half-chip code phases, which gives 2,048 cells. We keep a
coherent sum per cell for the current and the prior block, and accumulate the
differential product of the two over a dwell of N blocks. At the end of a
dwell the engine reports its eight largest cells.

The engine is built in IHP SG13G2 and runs at 125 MHz. The top level
``acq_top`` holds four copies of the hardened partition ``acq_part``
(instances ``u_part0`` to ``u_part3``), four SRAMs and about 16,000 further
cells. Each partition covers two Doppler bins by 256 code phases (512 cells)
and holds five SRAMs and about 30,500 cells. In all the engine has 24 SRAMs
and about 138,000 cells.

The ports and registers, and the rules that hold at them, are given in the
interface specification. This note describes the design behind them and
derives its main sizes and margins.


Data flow
---------

We process a block in segments of ``TAPS`` samples. ``TAPS`` is 128 (package
``acq_pkg``), and any power of two from 32 to 128 is accepted. A block then
has SEGS = 2048 / TAPS = 16 segments, and segment s holds samples TAPS·s to
TAPS·s + TAPS − 1. The last segment holds 126 real samples, and its two
missing taps are zero.

- The sample stream fills one half of the ping-pong sample buffer
  (``u_smp_buf``, four 256x32) with 512 words a block while the engine reads
  the other half.
- For each segment the top reads TAPS / 4 = 32 words and broadcasts them,
  four samples a cycle, to all four partitions. ``u_code`` sends the matching
  local code, four half-chips a cycle.
- Each partition mixes the samples with the carriers of its two bins and
  shifts them into the tap registers of its matched filter. The sweep waits
  for these 32 load cycles. We use no shadow tap registers, because a second
  set would add 2,560 scan flops to each partition to save 512 cycles a block.
- The sweep then issues one cell per cycle. Cells alternate between the two
  bins, and the local code advances one half-chip after each odd cell.
  The adder tree gives one partial sum per cycle, which is added into the
  cell's coherent sum. A full-rate sweep takes 512 cycles.
- In the last segment the coherent unit also reads the prior block's sum,
  and the differential unit multiplies the current sum by the conjugate of
  the prior one and accumulates the product in the 512x64. That SRAM is
  single ported and needs a read and a write for each cell, so the last
  sweep issues one cell every two cycles (1,024 cycles).
- No pipeline is frozen. Accesses still in flight at the end of a sweep
  complete during the next tap load, and the read-out of the 512x64 starts
  only once the differential pipeline is empty.

The coherent sums are kept in two sets of even and odd 256x32 banks, one set
for the current block and one for the prior block. The even bank holds local
bin 0 and the odd bank local bin 1, both at address p. The sets swap roles at
each block. The coherent loop reads a sum, adds the partial sum and writes the
result back three cycles after the read, so each bank sees reads and writes in
alternate cycles. The first segment of a block writes without reading.

Dwells
~~~~~~

A dwell of N blocks (2 to 1,024) gives N − 1 differential products, because
its first block has no prior. At a dwell start the sequencer ``u_seq`` resets
the carrier phases, fetches a fresh copy of the configuration from the
register ring and lets ``u_code`` seek to the start phase. The dwell's first
block is the next complete block in the sample buffer. A dwell start does not
touch the buffer.

After the last block of a dwell the partitions read out their 512
differential sums in turn (2,048 cycles) while the next dwell's first block
runs. That block does not touch the 512x64, so the two can overlap. The peak
sorter ``u_peak`` keeps the eight largest cells, and when the read-out ends
its entries move to a report buffer and leave on the report stream.
``u_seq`` keeps STATUS.RUNNING set while ``u_peak`` flags a cell in flight
(``sorter_busy``), so RUNNING falls only after REPORT_FULL has risen.

A read-out waits until the report buffer is free. ``u_seq`` also holds the
last segment of a dwell's second block, the first to write the 512x64, until
the previous read-out is complete. A stalled report therefore stalls the
engine and finally ``smp_ready``, and no result is lost.


Cycle budget
------------

Each term of the block budget follows from the data flow.

- A tap load moves four samples a cycle, so it takes TAPS / 4 = 32 cycles.
- A full-rate sweep issues 2 bins × 256 phases = 512 cells, one a cycle.
- The last sweep issues the same 512 cells at half rate.
- The partition needs at least 4 idle cycles between a sweep's last cell and
  the next load, and at least 16 after a block's last cell. We allow up to 16
  for each of the 16 gaps, which also covers the turnaround of the broadcast
  pipeline.

A dwell start adds two serial steps before its first block.

- The configuration fetch is a four-phase handshake with two-flop
  synchronizers each way. The request reaches the ring side within 3
  ``ring_clk`` cycles (60 ns), the snapshot and acknowledge take one more
  (20 ns), and the acknowledge reaches ``clk`` within 3 cycles (24 ns). With
  one cycle to capture the copy, a fetch takes at most 112 ns. A request that
  is already open at the dwell start must first finish and return to idle,
  which adds at most 224 ns. The fetch therefore takes at most 336 ns, or 42
  cycles.
- ``u_code`` seeks from chip 0 to the start phase at 8 half-chips a cycle.
  The largest start phase, 2,045 half-chips, takes 256 cycles.
- The sequencer spends a few cycles between these steps, for which we allow
  8.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Cycles
   * - 16 tap loads of 32 cycles
     - 512
   * - 15 full-rate sweeps of 512 cycles
     - 7,680
   * - last sweep at half rate
     - 1,024
   * - 15 gaps and the final drain, at most 16 each
     - 256
   * - block, worst case
     - 9,472
   * - dwell start (fetch 42, seek 256, sequencing 8), at most
     - 306
   * - interval between block starts, worst case
     - 9,778
   * - limit
     - 10,000

Inside a dwell blocks start at most 9,472 cycles apart, and across a dwell
boundary at most 9,778. That leaves 222 cycles (2.2%) under the limit. In time
the worst interval is 78 µs for 1 ms of signal, so the engine runs about 13
times faster than the samples were recorded.

At TAPS = 32 the same arithmetic gives 64 loads of 8 cycles, 63 sweeps of 512
and one of 1,024, or 33,792 cycles before gaps. The statement of work expects
about 33,000 for that size.

The bench prints the largest interval between block starts in its sustained
run as ``FIGURE block_cycles N``, and the top's limits hold that figure to
10,000.


Number formats and units
------------------------

The quantities below are bit exact. The reference model, the RTL and the bench
follow these definitions. The packing of samples into stream words, and of
results into report words, is given in the interface specification.

Samples
~~~~~~~

A block holds 2,046 complex samples, n = 0 to 2,045. I and Q are 4-bit two's
complement (−8 to 7). Tap positions n = 2,046 and 2,047 are zero taps
(0 + 0j).

Carrier and mixer
~~~~~~~~~~~~~~~~~

Each bin b (0 to 7) has a signed 16-bit carrier word FREQ_b and a 16-bit phase
accumulator. The accumulator is cleared at each dwell start and runs on
across block starts. It advances once per real sample (2,046 times a block),
and each sample uses the phase before its advance. For real sample m,
counted from the dwell start (m = 2046 × block + n)::

    phase = (m * FREQ_b) mod 2^16
    idx   = phase[15:13]
    cos   = [2, 1, 0, -1, -2, -1, 0, 1][idx]
    sin   = [0, 1, 2, 1, 0, -1, -2, -1][idx]
    mI    = sat15(xI * cos + xQ * sin)
    mQ    = sat15(xQ * cos - xI * sin)

This multiplies the sample by e^(−jθ). ``sat15`` clamps to −15 to +15, which
keeps the range symmetric. Zero taps stay 0 + 0j.

Local code
~~~~~~~~~~

The local code of PRN p is the C/A code defined in IS-GPS-200, section
3.3.2.3 and Table 3-Ia. G1 is 1 + x^3 + x^10 and G2 is 1 + x^2 + x^3 + x^6 +
x^8 + x^9 + x^10. Both registers start at all ones, and G2i is the XOR of the
two G2 stages that the table gives for the PRN. Chip i (0 to 1,022) is written
g(i), and chip 0 is produced from the all-ones state. A chip bit of 0 stands
for +1 and 1 for −1.

For a dwell with CODE_PHASE = S (0 to 2,045) the half-chip sequence is::

    L(m) = g( ((S + m) mod 2046) div 2 ),   m >= 0

The code period equals the block, so each block restarts the code generator
from the state saved at the dwell start. Within a block the generator keeps a
copy of its state at the next segment's start, so each segment begins without
stepping back.

Sums and metric
~~~~~~~~~~~~~~~

A cell (p, b) has code phase offset p (0 to 255) and bin b (0 to 7). It lies
in partition q = b div 2 as local bin b mod 2. The definitions below apply to
I and Q separately where a single component is written::

    P_s(p,b) = sum over k = 0 .. TAPS-1 of
               tap_b(TAPS*s + k) * (1 - 2*L(TAPS*s + k + p))

    C(p,b)   = sat16 of the sum over segments, saturating after each add

    re = Ci*Pi + Cq*Pq             (current C, prior P = block j-1)
    im = Cq*Pi - Ci*Pq
    round22(x) = (x + 512) >>> 10  (arithmetic shift, 22-bit result)

    D  = round22(prod)             at block j = 1 of a dwell
    D  = sat32(D + round22(prod))  at blocks j = 2 .. N-1, for re and im

    M  = max(|Di|, |Dq|) + (min(|Di|, |Dq|) >> 1)   (32-bit unsigned)

The metric takes the absolute value of −2^31 as 2^31. The global cell index is
{q[1:0], p[7:0], b[0]} (11 bits), where b[0] is the local bin.

The sorter keeps the eight largest metrics of the dwell's 2,048 cells, in
descending order of metric, with equal metrics in ascending order of cell
index. The read-out feeds cells in ascending index, so a new cell replaces an
entry only when its metric is strictly larger.

Widths
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Quantity
     - Format
     - Largest magnitude
   * - input sample
     - 4-bit I and Q
     - 8
   * - mixed sample
     - 5-bit I and Q, saturated
     - 15
   * - partial sum
     - 12-bit I and Q
     - 1,920
   * - coherent sum
     - 16-bit I and Q, saturating
     - 30,720
   * - one 16x16 product
     - 31-bit
     - 943,718,400
   * - re or im of a product
     - 32-bit
     - 1,887,436,800
   * - rounded product
     - 22-bit
     - 1,843,200
   * - differential sum
     - 32-bit I and Q, saturating
     - 1,885,593,600 at full scale
   * - metric
     - 32-bit unsigned
     - 3,221,225,472
   * - cell index
     - 11-bit
     - 2,047

The widths are derived as follows.

- The mixer's largest result is 8 × 2 = 16, which saturates to 15, so a
  mixed sample needs 5 bits.
- A partial sum adds 128 taps of at most 15 with signs from the code, so its
  magnitude is at most 128 × 15 = 1,920, which fits 12 bits (±2,047).
- A coherent sum adds 16 partial sums, at most 16 × 1,920 = 30,720, which
  fits 16 bits (±32,767). The bound is 2,048 × 15 at any ``TAPS``, since a
  block always holds 2,048 tap positions. Saturation is kept although valid
  input cannot reach it.
- Each of the four 16x16 products is at most 30,720² = 943,718,400, below
  2^30. The real or imaginary part adds two of them, at most 1,887,436,800,
  below 2^31, so the product is exact in 32-bit signed arithmetic.
- round22 drops the 10 low bits with rounding. A full-scale product becomes
  1,843,200, which fits 22 bits (2^21 = 2,097,152).
- A dwell has at most 1,023 products, and 1,023 × 1,843,200 = 1,885,593,600
  is 12% below 2^31. The differential sum therefore does not saturate at full
  scale. Dropping only 8 bits would give 7,372,800 a product, and the sum
  would saturate after 291 products.
- A saturated differential sum gives a metric of at most 2^31 + 2^30, below
  2^32, so the metric is 32-bit unsigned.

Units
~~~~~

- The sample rate is 2,046 samples a millisecond (2.046 MHz), one sample per
  half-chip, so one sample spans 489 ns.
- FREQ_b advances the phase by FREQ_b / 2^16 cycles a sample. One LSB is
  2.046 MHz / 65,536 = 31.2 Hz, and the word covers ±1.023 MHz. A signal whose
  residual carrier is f is best matched by the bin whose FREQ_b is nearest
  f / 31.2 Hz.
- CODE_PHASE and the cell offset p are in half-chips. A signal whose code is
  at half-chip φ at sample 0 of each block peaks at p = (φ − S) mod 2046 when
  that lies in 0 to 255.
- A dwell of N blocks covers N ms of signal.


Units of the design
-------------------

Top level (``acq_top``):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Instance
     - Function
   * - ``u_smp_in``
     - skid buffer of the sample stream at the west edge
   * - ``u_smp_buf``
     - ping-pong sample buffer, four ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   * - ``u_seq``
     - dwell, block and segment sequencer, which drives all partitions in
       lock-step
   * - ``u_code``
     - C/A code generator, one half-chip per sample
   * - ``u_bcast``
     - segment broadcast pipeline, of equal depth to all four partitions
   * - ``u_peak``
     - peak sorter of eight entries, report buffer and report stream
   * - ``u_ring``
     - register ring node and register file in the ring clock domain, and
       the ``clk`` side of both crossings
   * - ``u_tap``
     - test access port in the style of IEEE 1149.1
   * - ``u_test``
     - root clock gates, stagger sequencer, test mode and reset
       synchronizers
   * - ``u_bist``
     - memory BIST of the four top SRAMs, and BIST control of the partitions

Partition (``acq_part``):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Instance
     - Function
   * - ``u_nco``
     - carrier NCO and complex mixer for two bins, four samples a cycle
   * - ``u_pmf``
     - matched filter of ``TAPS`` taps with its tap registers, code register
       and pipelined adder tree
   * - ``u_coh``
     - coherent read-modify-write into two sets of even and odd 256x32 banks
   * - ``u_diff``
     - four 16x16 multipliers, differential accumulation into one
       ``RM_IHPSG13_1P_512x64_c2_bm_bist``, and the read-out of metrics
   * - ``u_bist``
     - memory BIST of the five partition SRAMs
   * - ``u_ctl``
     - partition control

SRAMs, clock gates (``sg13g2_slgcp_1``), lockup latches (``sg13g2_dllrq_1``)
and synchronizers sit behind wrappers. Each SRAM wrapper ties the bit mask
high, the macro's own BIST port off and ``A_DLY`` to 1. The BIST engine
reaches the macro through a multiplexer in the wrapper, so each macro input
has one timed port. In scan mode the wrapper disables the macro and passes
its write data to its read output, so no unknown value reaches a scan flop in
capture.

Unit ports inside the top
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's datapath lives in ``acq_top.sv``, ``acq_smp_in.sv``,
``acq_smp_buf.sv``, ``acq_seq.sv``, ``acq_code.sv``, ``acq_bcast.sv`` and
``acq_peak.sv``. Its control lives in ``acq_ring.sv`` (with the node, the
register file and the crossings below it), ``acq_tap.sv``, ``acq_test.sv``
and ``acq_top_bist.sv``. The March C- engine ``acq_mbist.sv``
is instantiated once per SRAM by both levels' BIST units. The ports of the
control units are fixed here so that the top can be written in parallel.

``acq_mbist`` (parameters ``ADDR_W`` = 8 and ``DATA_W`` = 32 by default):

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - clock and reset
   * - ``run``
     - in
     - level, a rising edge starts the test and low clears the result
   * - ``inject``
     - in
     - inverts the expected data of the first read compare
   * - ``done``, ``fail``
     - out
     - test complete, mismatch seen
   * - ``mem_en``
     - out
     - drives the wrapper's ``bist_en`` while running
   * - ``mem_read``, ``mem_write``, ``mem_addr``, ``mem_wdata``
     - out
     - memory access
   * - ``mem_rdata``
     - in
     - the wrapper's ``rdata``, one cycle after ``mem_read``

``acq_ring`` (``u_ring``):

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Port
     - Dir
     - Function
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - ring clock from the clock mux in ``u_test``, synchronized ring reset
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - ring input
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - ring output
   * - ``clk``, ``rst_n``
     - in
     - ``clk_top`` and the synchronized ``clk`` reset
   * - ``cfg_fetch``
     - in
     - pulse that asks for a fresh copy
   * - ``cfg_fresh``
     - out
     - high from the arrival of a copy requested after the last
       ``cfg_fetch`` until the next ``cfg_fetch``, and after the first copy
       that follows ``rst_n``
   * - ``cfg_run``
     - out
     - RUN
   * - ``cfg_dwell[10:0]``
     - out
     - N, clamped to 2 to 1,024
   * - ``cfg_prn[5:0]``
     - out
     - PRN, mapped to 1 to 32
   * - ``cfg_phase[10:0]``
     - out
     - S, reduced to 0 to 2,045
   * - ``cfg_freq[127:0]``
     - out
     - FREQ_b at bits [16b+15:16b]
   * - ``st_running``, ``st_report_full``, ``st_aligned``
     - in
     - status bits, ``clk`` domain
   * - ``st_align_errors[7:0]``, ``st_dwells[15:0]``
     - in
     - status counts, ``clk`` domain

``acq_tap`` (``u_tap``, ``tck`` domain):

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Port
     - Dir
     - Function
   * - ``tck``, ``trst_n``
     - in
     - TAP clock and the raw reset port, released through a synchronizer on
       ``tck`` inside
   * - ``tms``, ``tdi``
     - in
     - TAP inputs
   * - ``tdo``
     - out
     - TAP output
   * - ``scan_mode``, ``bist_run``, ``bist_inject``
     - out
     - mode bits, ``bist_run`` loaded one falling ``tck`` edge after
       ``bist_inject``
   * - ``bist_done``, ``bist_fail``
     - in
     - BIST result from the ``clk`` domain, synchronized inside

``acq_test`` (``u_test``):

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``
     - in
     - from the top's ports
   * - ``scan_mode``
     - in
     - from ``u_tap``
   * - ``clk_top``, ``clk_part[3:0]``
     - out
     - outputs of the root gates ``u_gate_top`` and ``u_gate_part0`` to
       ``u_gate_part3``
   * - ``ring_clk_int``
     - out
     - ``ring_clk``, or ``clk_top`` in scan mode, through ``acq_clock_mux``
   * - ``test_mode``
     - out
     - ``scan_mode`` synchronized to ``clk``, quasi-static
   * - ``scan_en_int``
     - out
     - internal scan enable, which changes only in empty frames
   * - ``rst_n_top``
     - out
     - ``rst_n`` through ``acq_reset_sync`` on ``clk_top``, which also feeds
       the partitions
   * - ``ring_rst_n_int``
     - out
     - ``ring_rst_n`` through ``acq_reset_sync`` on ``ring_clk_int``

In test mode the root gates follow the stagger sequencer, and otherwise they
are open.

``acq_top_bist`` (``u_bist``, on ``clk_top``):

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - clock and reset
   * - ``bist_run``, ``bist_inject``
     - in
     - from ``u_tap``, synchronized here
   * - ``sram_en``, ``sram_read[3:0]``, ``sram_write[3:0]``
     - out
     - BIST access to the four buffer SRAMs
   * - ``sram_addr[31:0]``, ``sram_wdata[127:0]``
     - out
     - 8 address bits and 32 data bits for each SRAM
   * - ``sram_rdata[127:0]``
     - in
     - read data of the four SRAMs
   * - ``part_run``, ``part_inject``
     - out
     - to all partitions
   * - ``part_done[3:0]``, ``part_fail[3:0]``
     - in
     - from the partitions
   * - ``bist_done``, ``bist_fail``
     - out
     - to ``u_tap``, done when all five levels are done, fail when any fails


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 8 ns
     - engine, partitions and BIST
   * - ``ring_clk``
     - 20 ns, or slower up to 30 ns
     - register ring node and register file
   * - ``tck``
     - 100 ns, or slower
     - test access port

The three clocks are mutually asynchronous. The ring cannot be stalled, so
configuration crosses from the ring domain to ``clk`` as a snapshot, loaded
only while a four-phase request and acknowledge is idle. The search settings
in the snapshot are a committed set, which a commit write loads whole, so a
dwell never starts with part of a new search. A RUN write that lands during
an open request sets a dirty bit, and the snapshot is sent again. The
``clk`` side asks for a full copy after its reset and at each dwell start.
Status returns the same way, with the ring side asking. The TAP reaches
``clk`` only through synchronized mode bits, and BIST results return the same
way. The BIST run bit loads one ``tck`` cycle after inject, so that the
engines, which take inject when they first see run, never see the two out of
order. The interface specification gives the rules that these
crossings keep.

Each domain has a reset of its own (``rst_n``, ``ring_rst_n``, ``trst_n``),
asserted asynchronously and released through a synchronizer in that domain.
The partitions get ``rst_n`` from the top's synchronizer, so it is a timed
input there. In scan mode the synchronizers are bypassed and the tester
controls reset.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 40 30

   * - Mode
     - ``clk``
     - Domain clocks
     - Notes
   * - ``func``
     - 8 ns
     - root gates open
     - all three clocks run
   * - ``shift``
     - 8 ns
     - ``clk_top`` and ``clk_part0`` to ``clk_part3``, 40 ns, rising in
       main cycles 0 to 4 of each frame of five
     - scan enable and scan mode held
   * - ``capture``
     - 8 ns
     - the same five clocks, 40 ns, all in cycle 0 of the capture frame
     - scan mode held, internal scan enable free
   * - ``bist``
     - 8 ns
     - root gates open
     - BIST engines run on ``clk``

The five root clock gates sit in ``u_test``, placed at the centre of the top.
They drive the top's clock tree and the ``clk`` pin of each partition. In
shift each domain gets one pulse in each frame of five main cycles, so no two
domains shift on the same edge. The shift rate is 25 MHz.

``u_test`` samples the ``scan_en`` port once per frame. When it falls,
``u_test`` runs one empty frame with all five gates closed, then the capture
frame, then another empty frame. The first empty frame and the capture frame
ignore ``scan_en``. From the second empty frame on, the frame that first sees
``scan_en`` high stays empty, and shifting starts in the next frame. The
internal scan enable changes only in the empty
frames. The capture mode times it across that frame as a multicycle
path, with its reason in the constraints and an assertion in ``u_test``.
``rst_n`` clears the internal scan enable at once, so the assertion rests
while ``rst_n_top`` is low and until it has been high at the four edges over
which the assertion looks back. The
constraints of the shift and capture modes create the five domain clocks as
generated clocks on the root gates' outputs. At the partition level ``clk``
is 8 ns in ``func`` and ``bist`` and 40 ns in ``shift`` and ``capture``.

In scan mode ``u_test`` switches the ring domain to ``clk_top`` through a
clock mux, so the ring registers shift with the top's chains. The TAP
controller, its instruction register and its mode bits stay off the chains,
because they hold scan mode while the chains shift.

Scan chains
~~~~~~~~~~~

- A chain holds at most 1,000 flops, and the chains are balanced within
  10% over the whole engine.
- Inner clock gates take the internal scan enable on their test pin.
- Chains stay inside one domain where the flop counts allow. A chain that must
  cross domains runs from a later stagger phase into an earlier one (from
  ``u_part3`` towards the top), so the receiving domain shifts first, and it
  passes a lockup latch on the sender's clock.
- ``acq_pkg`` declares 7 chains per partition (``SCAN_PART``) and 4 in the
  top (``SCAN_TOP``), 32 in all. The counts were fixed after the first
  synthesis, which gave 4,958 scan flops in a partition and 2,940 in the top
  (its 3,007 flops less the TAP's 54 and the stagger sequencer's 13, which
  stay off the chains). Chains of about 708 and 735 flops are then within 4%
  of each other, where 6 chains per partition (826) would have been 12% longer
  than the top's.

Scan and the memory BIST of all 24 SRAMs run from the test access port.


Floorplan
---------

The floorplan follows the data flow. The samples enter at the west edge, the
segment broadcast and the clock leave from the centre of the top to four
partitions whose pins face it, and the report leaves at the east edge.

SRAM sizes
~~~~~~~~~~

The sizes come from the kit's LEF views.

.. list-table::
   :header-rows: 1
   :widths: 40 25 15 20

   * - Macro
     - Size (µm)
     - Area (mm²)
     - Count
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 × 118.78
     - 0.0495
     - 4 per partition, 4 in the top
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 × 191.34
     - 0.1501
     - 1 per partition

A partition's macros take 4 × 0.0495 + 0.1501 = 0.348 mm², and the top's
0.198 mm². The signal pins of both macros lie on one long edge on Metal2, and
their supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run across the macro on
Metal4.

Partition area
~~~~~~~~~~~~~~

We take partition utilization as the standard-cell area (buffers included,
fill excluded) over the core area less the macros and their halos. This is
how the statement's 1.3 mm² and 62% agree. If the macros were counted, 62% of
1.3 mm² would leave 0.19 mm² for about 26,000 cells, 7.3 µm² each, which no
real mix of cells meets. The sign-off figure counts the macros, so our
floorplan check measures utilization by our definition.

The statement's figures imply an average cell of about 18 µm². That fits a
mix in which about one cell in seven is a scan flop (``sg13g2_sdfrbpq_1`` is
63.5 µm²) and the rest average 10 µm². Each macro has a halo of 5 µm, which
is cut off at the core edge, and the bank columns stand 60 µm apart. All the
figures in this table are estimates until the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Area (mm²)
   * - standard cells, 30,500 at 18 µm²
     - 0.549
   * - free area at 62%
     - 0.885
   * - macros
     - 0.348
   * - halos of 5 µm
     - 0.021
   * - partition core
     - 1.255

The core is square, and the flow sizes it from the synthesized cell area with
the macros at fixed corners. The estimate gives a core of 1,120 by 1,123 µm
(whole sites and rows), and with a margin of 4 µm at each edge a partition of
1,128 by 1,131 µm (1.28 mm²). The width is also the least that the pin edge
allows. It holds 151 pins at a pitch of 1.92 µm with 20 µm at each end of the
cluster (330 µm) beside the 512x64 and its halo (789 µm), 1,119 µm in all.

Inside a partition, described as ``u_part0`` sees it (R0, pins on the north
edge towards its east end):

- The four 256x32 banks form a 2x2 block in the south-west corner, away from
  the pins. The two rows face each other across a channel of 60 µm that holds
  the coherent datapath and the multipliers. The channel opens east towards
  the matched filter, so the partial sums do not cross an SRAM on Metal1 to
  Metal4.
- The 512x64 lies along the north edge at its west end, with its pins facing
  south and ``u_diff`` in front of them.
- The matched filter fills the rest, with ``u_nco`` at the pin cluster.
- SRAMs are placed only in R0, MX, MY or R180, so their Metal4 supply pins
  stay upright under the Metal5 straps.

Top outline
~~~~~~~~~~~

::

                           north
   +-------------+----+-------------+-------+
   |   u_part2   |    |   u_part3   |  KO   |
   |     MX      | ch |    R180     |       |
   |         pins|    |pins         |       |
   +-------------+----+-------------+       |
   | SRAM 2x2  buffer  seq code bcast  peak | -> rpt
   +-------------+----+-------------+       |
   |         pins|    |pins         |       |
   |   u_part0   | ch |   u_part1   | ring  |
   |     R0      |    |     MY      | TAP   |
   |             |    |             | test  |
   +-------------+----+-------------+-------+

   KO     keep-out of 150 x 150 um
   ch     plain channel of 20 um
   west   smp_* and clk enter the band
   south  ring, TAP and scan pins at the east strip

- The top's logic lies in a horizontal band of 300 µm through the middle and
  an east strip of 170 µm. The band holds the two rows of top SRAMs
  (2 × 118.78 µm) with a logic channel of 40 µm between them, and 11 µm to
  spare at each partition edge. The strip holds the 150 µm keep-out with
  20 µm to spare.
- The partitions are placed MX, R180, R0 and MY, so all four pin clusters
  face the band near its centre. The root clock gates, the broadcast source
  and the read-out multiplexer sit there, equally far from all four
  partitions.
- The four top SRAMs form a 2x2 block at the band's west end, with their pins
  facing the logic channel between the two rows. The sample stream enters
  that channel from the west edge.
- The report leaves the band's east end. The ring node, the TAP and the test
  control sit at the south end of the east strip beside their pins.
- The gaps between the left and right partitions are plain channels of
  20 µm, without cells, within the limit of 40 µm.
- The keep-out of 150 by 150 µm at the north-east corner is kept for the
  chip's process monitor. It holds no cells and no signal wires.

The outline follows from these widths, with a margin at each die edge for the
pins, the supply taps and the core ring (10 µm in the estimate below, 50 µm
since the ring was added). It rests on the partition estimate above.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Term
     - µm
   * - two partitions across, 2 × 1,128.3
     - 2,256.6
   * - plain channel
     - 20
   * - east strip
     - 170
   * - margins
     - 20
   * - die width
     - 2,466.6
   * - two partitions high, 2 × 1,130.7
     - 2,261.3
   * - band
     - 300
   * - margins
     - 20
   * - die height
     - 2,581.3

The die is then 2.47 by 2.58 mm (6.37 mm², an estimate), with a height 5%
over its width. The statement expects about 6.3 mm². The top's 16,000 cells
(about 0.29 mm², an estimate) take about a third of its free area of
0.88 mm², because the band and the strip are set by the SRAM rows and the
keep-out rather than by the top's cell area.


Measured size
~~~~~~~~~~~~~

The first synthesis at full size (``TAPS`` = 128, run 003 onwards in the run
table) came in below the statement's estimates, at every level and in every
unit. ``TAPS`` already stands at the top of its accepted range, so it cannot
move the size towards the estimate. We therefore take the synthesized counts
as the planned size, and the floorplan above is sized from them, not from the
estimate. Nothing was padded or removed to reach a figure.

The planned sizes are about 25,600 cells a partition and 12,000 for the top's
own logic, 114,000 in all, which is 17% under the statement's 30,500, 16,000
and 138,000. The matched filter comes within 7% of its share (14,246 cells
against half of 30,500). The rest of a partition takes 11,400 cells against
15,250, and the top's own logic 12,000 against 16,000. The synthesized cells
average 17.5 µm² with the flops at their plain size, close to the 18 µm² of
the estimate, so the difference lies in the number of cells and not in their
size. The estimates were made from the plan before any RTL existed. The locked
cell limits are ceilings at twice the planned sizes (51,200 and 24,000
cells), not targets, and the outlines are fixed by the die area goals of each
level (1.223 to 1.249 mm² for the
partition, 6.550 to 6.682 mm² for the top).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Estimate (cells)
     - Synthesized (cells)
     - Largest unit
   * - partition
     - 30,500
     - 25,625
     - ``u_pmf`` 14,246 (56%)
   * - top, own logic
     - 16,000
     - 11,997
     - ``u_peak`` 5,384
   * - engine
     - 138,000
     - 114,497
     -

- The matched filter takes just over half of a partition, as the statement
  expects. The differential unit (about 7,100 cells with its four 16x16
  multipliers) is the next largest.
- A partition has 4,958 flops and the top 3,030, so scan flops make about one
  cell in five of a partition.
- The outline is held to 62.0% at the floorplan, within the rounding of whole
  rows and sites. There a partition holds 520,332 µm² of synthesized cells
  with their scan flops in a core of 1,099.7 by 1,100.0 µm, 61.9% of its free
  area of 840,378 µm². Placement brings this to 64.7% and the routed layout,
  with its clock tree and repair buffers, to 66.7%. With its margins
  the partition is 1,108.3 by 1,115.1 µm (1.24 mm²). The top's core is
  2,406.7 by 2,532.6 µm, and with the margins of 50 µm for the core ring its
  die is 2,507.5 by 2,638.4 µm (6.62 mm²), 5% over the statement's 6.3 mm².
- The outline is sized on the cell area with every flop counted at its scan
  twin's size, because the swap widens the flops after the floorplan.

Power
-----

- A partition routes signals on Metal1 to Metal5 and carries its grid on
  Metal5 and TopMetal1. Its supply pins are on TopMetal1. Metal5 straps cross
  each SRAM and join its upright Metal4 supply pins.
- The top routes signals on Metal1 to Metal5 too, and adds TopMetal2 straps
  over the whole die, joined to the partitions' TopMetal1 pins and to the
  top's grid in the band and the strip. They are fed by six taps per rail,
  three on the west edge and three on the east.
- A core ring of 18 µm bars (TopMetal1 on the west and east sides, TopMetal2
  on the south) joins every TopMetal2 strap at both ends. Without it the
  current of three taps spread through the thin TopMetal1 straps, and the
  top's own drop in shift mode was 1.48% at 1.25 times the load. The routed
  ring has no north bar and its east bars end below the north-east keep-out,
  because a north side would cross the keep-out's obstructions. The drop
  figures are measured on the ring as built.

The statement allows a static drop of 2% per rail at 1.25 times the load.
Static drop scales with current, so this is 2% / 1.25 = 1.6% at the load. The
drops of the two levels add, so we share the 1.6% out as 0.8% for a
partition's grid (from its TopMetal1 pins to its cells) and 0.8% for the
top (from the taps to the partition pins and to the top's cells). The
sign-off limits of both levels hold static drop to 0.8%.

The functional load is a last segment of a block after a dwell's first, in
which all four partitions filter, update and multiply. Sign-off measures it
over that window of the bench's workload run. The shift load is measured by
our shift-mode IR script against the same shares.


Timing budgets
--------------

The port budgets are given with the ports in the interface specification.
All targets apply at the slow corner (1.08 V, 125 °C) with OCV, and hold is
checked at the fast corner too.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Budget
     - Limit
     - Plan
   * - insertion delay
     - 5.1 ns
     - about 2.5 ns from the ``clk`` pin to a partition's ``clk`` pin, and
       2.2 ns inside the partition
   * - skew in each domain
     - 0.6 ns
     - crossing registers within 0.1 ns of one target, the 512x64 and its
       capture flops within 0.15 ns
   * - setup and hold uncertainty
     - 240 and 50 ps
     -
   * - hold buffers
     - 2% of cell area
     - for the whole engine, reported per level

- Insertion takes 4.7 ns of the 5.1 ns budget, which leaves 0.4 ns. Most of
  the top's share is spent on the trunk from the ``clk`` pin to the root gates
  at the centre, so the five branches after them stay short and matched.
- Paths between the top and a partition have only about 0.1 ns of hold margin
  before skew at the fast corner. The top's crossing registers and each
  partition's pin registers are balanced within 0.1 ns of one target arrival
  at each corner. A flat timing run across the hierarchy checks it.
- The SRAM data inputs need up to 0.4 ns of hold at the fast corner and about
  1.0 ns at the slow one. They are the main consumer of hold buffers, so hold
  repair is sized at both corners. Since the BIST multiplexer gives each macro
  input one timed port, repair is needed on half as many pins.
- The SRAM read paths bind. At the slow corner the kit's Liberty gives a clock
  to output of 6.5 ns for the 512x64 and 5.2 ns for the 256x32. Each SRAM
  output is registered next to its macro.
- For the 512x64, 8.0 ns less 0.24 ns of uncertainty and the derated access of
  6.8 ns leaves 0.94 ns. The scan bypass multiplexer and the flop setup take
  about 0.47 ns of that (an estimate), and about 0.47 ns remain. This is less
  than the 0.6 ns skew budget, so the macro and its 64 capture flops hang on
  one clock branch with at most 0.15 ns of skew between them.
- For the 256x32 the same sum leaves about 1.8 ns after the multiplexer and
  setup.


Verification
------------

The reference model computes the reports of a case file from the number
formats above. The top-level testbench is written from this specification by
someone other than the RTL's author, and checks the engine against the model's
reports.

The bench is ``tb/acq_tb.sv`` with top module ``acq_tb`` and the engine as
instance ``dut``. Its runs are selected by plusargs, at most twelve in all.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``+test=workload``
     - sustained dwells compared with the model, ``FIGURE block_cycles``,
       and the window of the power measurement
   * - ``+test=phase``
     - a signal at a known code phase and bin over several blocks
   * - ``+test=stall``
     - N = 2 with ``rpt_ready`` held low for 40,000 cycles, no report lost
   * - ``+test=rst_clk``
     - ``rst_n`` alone in mid-traffic at several word positions and in each
       phase of the crossings, at its minimum length, with an access in the
       first cycle after release
   * - ``+test=rst_ring``
     - ``ring_rst_n`` alone during a dwell, at its minimum length
   * - ``+test=rst_all``
     - all three resets together from a random start state
   * - ``+test=ring``
     - frame format, register map, pass-through frames, back-to-back writes
       and writes during an open request
   * - ``+test=tap``
     - instruction capture, IDCODE, BYPASS, TEST_CTRL and ``trst_n``, the
       frames of scan mode at the top's outputs, and scan mode entered in
       mid-report
   * - ``+test=bist``
     - March C- of all 24 SRAMs passing, and failing with inject
   * - ``+test=saturate``
     - full-scale samples that reach both mixer limits
   * - ``+test=dwell_gap``
     - a stream of N blocks a dwell with a pause in the source, each dwell
       reported
   * - ``+test=commit``
     - searches committed during dwells, and a commit that meets a
       configuration copy in flight, with the write responses and the
       settings that the next dwell uses

The partition's sign-off runs the same bench with the partition as
``dut.u_part0``.

Scan mode in mid-report
~~~~~~~~~~~~~~~~~~~~~~~

The ``tap`` run takes five words of a report, holds ``rpt_ready`` low and
enters scan mode. Scan mode leaves the functional state undefined, and
``rst_n`` and ``ring_rst_n`` follow its exit, so the bench expects this of the
report stream:

- the report that scan mode cut is lost, and ``rpt_valid`` stays low from the
  resets until the next report,
- the next report is dwell 0 and starts with ``rpt_first``, at which the
  receiver drops the five words that it still holds,
- that report matches the model.

While scan mode is on, no report word is taken. The outputs of the top and
ring domains are judged only by the clock edge after which they change. After
``rst_n`` in scan mode they change only after an edge in cycle 0 of a frame,
and not at all while ``scan_en`` stays low.

Checkers at macro and partition pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench proper sees only the engine's ports. A second build of it binds
checkers to every SRAM macro and every partition, whose pins each netlist
keeps, and runs ``bist``, ``tap``, ``rst_clk`` and ``phase``:

- no SRAM is enabled, read or written while ``rst_n`` is low or scan mode is
  on, and none reads and writes in one cycle,
- in BIST each SRAM takes exactly the next step of March C- (element, order,
  address, operation and data), and all 24 complete it,
- each partition's read-out gives 512 words in cell order after ``pk_start``
  with ``pk_busy`` high, and ``pk_busy`` is high at every functional write of
  its 512x64.

It runs in the top's sign-off as an extra bench. At the partition it runs in
a configuration of its own (``signoff/acq_part_checkers.toml``), because a
release counts the partition's bench proper alone. In the sign-off draws it
catches, beyond the bench proper, mutants of the March C-
order and of the SRAM enables in test mode, the 512x64 write request's lost
reset, an extra read of bank 3, and ``pk_busy`` held low or ending early.

Mutants that no run catches
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These mutants of the sign-off draws change nothing at any port, BIST result or
macro or partition pin, each for the reason given.

- An engine that ignores inject (``inject_armed`` in ``acq_mbist``) is not
  seen, because inject reaches all 24 engines at once and every result that
  leaves a partition is the OR of its engines.
- A test of the report buffer before the read-outs of partitions 1 to 3
  (``read_go`` in ``acq_seq``) always passes, because the buffer that was free
  when partition 0 started stays free until the whole read-out moves into it.
- A lost reset of ``seg_diff`` in ``acq_seq`` or of the partitions' copies of
  ``seg_diff_init`` in ``acq_bcast`` is harmless, because each is loaded before
  a sweep reads it and the partitions use it only with a cell in flight.

The cases are written by ``tests/gen_cases.py`` into ``tests/cases/NAME/``
and read by the bench with ``$readmemh``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Content
   * - ``cfg.hex``
     - 32 lines, line a holding the 16-bit value for ring address a, of which
       only the RW addresses are written
   * - ``meta.hex``
     - line 0 the blocks in ``samples.hex``, line 1 the reports expected,
       line 2 N
   * - ``samples.hex``
     - one 32-bit stream word a line, 512 lines a block, word 0 of each block
       sent with ``smp_first``
   * - ``report.hex``
     - 17 words a report, in order


Release 1.1
-----------

With release 1.0 a host that changes a search while RUN = 1 cannot tell which
report belongs to which settings. STATUS.SET names the set that the last dwell
start took, but the report of a dwell leaves while the next dwell runs, and it
can wait in the report buffer behind a low ``rpt_ready``. Release 1.1 puts the
dwell's SET into bits [31:28] of each entry word (interface, section "Report
stream"). Word 0, the metric words, the report length, the pins and the outline
do not change, and the partition is release 1.0's.

Registers
~~~~~~~~~

The set of a dwell is held in ``u_ring.u_cdc.dwell_set``, which the dwell's
own start fetch loads. Two registers of four bits carry it to the report.

.. list-table::
   :header-rows: 1
   :widths: 22 13 65

   * - Register
     - Unit
     - Loaded
   * - ``read_set``
     - ``u_seq``
     - from ``dwell_set`` when the dwell's last block ends, which is before
       the next dwell's start fetch can replace ``dwell_set``
   * - ``report_set``
     - ``u_peak``
     - from ``read_set`` when the read-out's entries move into the report
       buffer, and held until the report's last word has left

At most one read-out is pending, because the last segment of a dwell's second
block waits until the previous read-out is complete, so ``read_set`` cannot be
overwritten before the sorter takes it. ``rst_n`` clears both registers with
the rest of the engine, and ``ring_rst_n`` alone changes neither. A report cut
short by scan mode or by ``rst_n`` is dropped as in release 1.0.

ECO
~~~

Release 1.0's RTL, constraints and flow scripts stay as they are, so ``make``
still builds its layouts. The RTL, model and bench changes are patches in
``eco/`` that ``make eco-src`` applies to a copy in the build folder. The ECO
stage then works on release 1.0's routed top:

- the patched top is synthesized with the partition as a black box,
- the fan-in cones of the changed registers (the eight new flops and bits
  [31:28] of ``rpt_data``) are copied into the routed database, reusing
  existing gates that compute the same function, and the gates left without
  loads are removed,
- only the new cells are placed, with every cell of release 1.0 locked,
- the new flops are scan flops of the top's ``clk`` domain, placed on its
  chain at the nearest link whose sender is not the first stage of a
  synchronizer,
- each new clock, reset and scan enable pin joins a nearby leaf or buffer of
  its tree that drives fewer than eight sinks,
- the changed nets are routed incrementally, and antenna repair, fill,
  extraction and the GDS follow.

The ECO level has its own sign-off configuration with the top's limits and a
``[frozen]`` table that starts from release 1.0's routed top. Its own targets
are at most 150 added cells (hold and leaf buffers included), no start cell
moved, and a worst setup and hold slack in every mode within 20 ps of release
1.0's top (+0.360 ns and +0.069 ns).

Verification of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model counts commits into SETS and puts the SET of each dwell into its
entry words, and the cases are written again from it with one commit, so
every entry word of a case carries SET 1. The patched bench keeps release
1.0's twelve runs and checks the SET of every report in each of them. A run
fails if a report arrives whose SET was not checked. The new cases sit in
three runs.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Commits and resets around back-to-back dwells with RUN = 1
   * - ``+test=commit``
     - a commit early in a dwell, one between a dwell's last block and the
       next start fetch, and one that meets the next dwell's start fetch (its
       dropped writes show that it did), each report's SET against the
       model and STATUS.SET
   * - ``+test=stall``
     - N = 2 with a commit while the previous report waits behind a low
       ``rpt_ready``
   * - ``+test=rst_clk``
     - ``rst_n`` alone while a read-out is pending, and the first dwell after
       reset, with a commit while ``rst_n`` is low

Six RTL copies that take the set at the wrong point stand as faults in the
ECO level's sign-off (``signoff/acq_top_eco.faults.toml``), and the bench
fails on each: the pending set copied at the dwell's start, at the read-out's
start or at the next start fetch, taken from the committed set, the report
set taken from the running dwell's set, and a dwell's set taken from SETS as
the commit is written. A lost clear of either register on ``rst_n`` shows at
no port, because each is loaded before it is read, so no run can catch it.
The run ``commit`` meets the start fetch by a fixed delay, which the bench
checks from the dropped writes, so a change of a cycle or two in the fetch
makes the run fail rather than pass without the case.


Release 1.2: the 133 MHz grade
------------------------------

Release 1.2 is a speed grade: the engine of release 1.1 (release 1.0's
partition and the top with the report set) built again from its RTL with
``clk`` at 7.5 ns in ``func`` and ``bist``. A block of the measured 9,395
cycles then takes 70.5 µs against 75.2 µs at 8 ns. In ``shift`` and
``capture`` the tester keeps ``clk`` at 8 ns, so each domain still shifts at
25 MHz, and ``ring_clk`` and ``tck`` keep their periods. Every other target
holds as in release 1.0.

The RTL, the bench, the model and the cases are release 1.1's, unchanged.
The grade's levels, ``acq_part_133`` and ``acq_top_133``, have their own
build folders, constraints for ``func`` and ``bist`` and flow settings
(``flow/acq_part_133`` and ``flow/acq_top_133``), and run the flow's scripts
of release 1.0, whose outputs for releases 1.0 and 1.1 are unchanged. The
grade's top reads the grade's partition through that partition's views.

Outline
~~~~~~~

The floorplan scripts size the outline from the grade's synthesis at 62% as
in release 1.0. The netlist at 7.5 ns is 0.6% larger in cell area, so the
partition's die is 1,110.24 x 1,118.88 µm and the top's 2,511.36 x
2,646.00 µm, each within 1% of release 1.0's. Macros, pins, taps, grid and
keep-out follow by query.

Scheduled clock of the 512x64
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read of the 512x64 into its 64 capture registers and its 64 BIST
capture registers needs about 7.38 ns at the slow corner with derates, and
no pipeline stage shortens it, because it runs from the macro's clock to the
first register. After the clock tree is built, the macro's clock pin is
moved off its leaf to a buffer of its own, driven from an upper branch of
the same tree, so that the macro's clock arrives ahead of the mean arrival
at its capture registers by 0.30 ns ± 0.08 ns. The flow tries each branch
above the leaf with three buffer sizes and keeps the nearest offset, and it
stops if none is within the tolerance. The macro's address, data and enable
registers beside it keep more than 5 ns of setup slack, and the capture
registers stay on their leaves. Release 1.0's rule that held the macro
within 0.15 ns of its captures becomes, for the grade, a check of this
offset, and the skew of the ``clk`` domain with the macro's pin included
stays at most 0.6 ns.

Repairs
~~~~~~~

In the grade's partition the repairs hold data nets to 0.6 ns of slew,
because at 7.5 ns a weak gate of the coherent bank select's fan-out cannot
drive the wire across the bank channel in time, and hold is repaired to
0.15 ns at both levels. The coherent loop keeps its stages (design review
G2).

Release 1.3: clock gating
-------------------------

Release 1.3 is the engine of release 1.1 (release 1.0's partition and the top
with the report set) at 8 ns, with gated clocks. Its function at the ports, its
modes, clocks and port names are release 1.1's, and release 1.1's bench, model
and cases pass on it unchanged. An RTL patch gives enables to the registers
that hold their value for most of a block, and stops the engine's clocks while
it has no work.

Enables
~~~~~~~

A data register loads only in a cycle in which its stage's valid bit is set,
and the valid bits keep their resets. Synthesis turns an enable of more than
ten bits into an ``sg13g2_slgcp_1`` gate, so registers of one stage share one
enable.

.. list-table::
   :header-rows: 1
   :widths: 14 38 30 18

   * - Unit
     - Registers
     - Enable
     - Bits
   * - ``u_ctl``
     - ``data_q``
     - ``seg_load``
     - 32
   * - ``u_ctl``
     - ``code_q``, ``cell_q``
     - ``seg_load`` or ``seg_sweep``
     - 13
   * - ``u_ctl``
     - ``freq0_q``, ``freq1_q``
     - ``seg_phase_rst``
     - 32
   * - ``u_ctl``
     - ``code_a``, ``cell_a``
     - ``load_q`` or ``sweep_q``
     - 13
   * - ``u_diff``
     - held operands, ``cell0``
     - ``in_valid``
     - 73
   * - ``u_diff``
     - sixteen-by-eight products, ``cell1``
     - ``valid0``
     - 201
   * - ``u_diff``
     - ``real_part``, ``imag_part``, ``cell2``
     - ``valid1``
     - 75
   * - ``u_diff``
     - ``real_round``, ``imag_round``, ``cell3``
     - ``valid2``
     - 55
   * - ``u_diff``
     - ``rdata_q``
     - ``valid2`` or ``metric2``
     - 64
   * - ``u_diff``
     - ``addr_q``, ``wdata_q``
     - a read or write of the 512x64
     - 73
   * - ``u_diff``
     - ``magnitude_i``, ``magnitude_q``
     - ``metric3``
     - 64
   * - ``u_diff``
     - ``larger``, ``smaller``
     - ``metric4``
     - 64
   * - ``acq_mbist``
     - ``captured``, ``expect2``
     - ``check1``
     - 33, or 65 at the 512x64
   * - ``u_bcast``
     - ``data_shared``
     - load of its stage
     - 32
   * - ``u_bcast``
     - ``part_data``
     - load of its stage
     - 128
   * - ``u_bcast``
     - ``part_code``
     - load or shift of its stage
     - 16
   * - ``u_smp_buf``
     - ``capture``, ``capture_bank``, ``capture_tail``
     - ``read_valid``
     - 131
   * - ``u_peak``
     - ``in_metric``, ``in_cell`` of each partition
     - that partition's ``pk_valid``
     - 41 each
   * - ``u_peak``
     - ``move_metric``, ``move_cell`` of each stage
     - the stage's next valid bit
     - 43 each

The ``acq_mbist`` row holds for the five engines of each partition and the four
of the top. ``expect1`` (``mem_read``) and the read bank and tail bits of the
sample buffer (``rd_en``) also take enables, but at one and three bits they stay
multiplexers. No enable goes on a synchronizer stage, a lockup latch, the TAP,
the stagger sequencer of ``u_test`` or a register that the constraints name.

The partition takes the carrier words with ``seg_phase_rst``, which reaches its
pins three cycles after the words change and at least four cycles before the
first tap load. Note that the 64 capture registers of the 512x64 now sit behind
a clock gate, so the layout must keep the rule on the macro's clock against its
captures through that gate.

Idle gating
~~~~~~~~~~~

Two sets of clocks stop in ``func`` while the engine has no work:

- each partition's root gate in ``u_test`` (``clk_part0`` to ``clk_part3``),
- an inner gate ``u_gate_eng`` in the top, which gives ``clk_eng`` from
  ``clk_top`` to the broadcast, the code generator, the sorter, the sample
  buffer's read pipeline and the top's BIST engines and result.

``u_test``, the synchronizers and crossing control, ``u_seq``, the stream's
skid buffer, the sample buffer's write side, the report buffer and port, the
ring domain and the TAP keep a running clock. The sample buffer must take the
stream in any cycle, and the report buffer must let a report that waits behind
``rpt_ready`` leave while the engine is idle. The BIST control synchronizer
stays on ``clk_top``, because its run bit opens the gates.

``u_seq`` sets its busy bit with the state that leaves idle for a start fetch,
at least three cycles before ``dwell_start``. Busy stays set while a block
state, a read-out state, a partition's ``pk_busy`` or a word in the sorter is
active, and for 17 cycles after the last of them. The partitions run four
cycles behind the sequencer and need 16 idle cycles at their pins to empty
their pipelines, so they are clocked until they are empty. Blocks of one dwell
and back-to-back dwells keep busy set, and a dwell's first block gets no added
cycle, so the bench's largest block interval stays at 9,396 cycles.

The hold counter in ``u_test`` keeps the gates open while ``rst_n_top`` is low
and for 16 cycles after its release, so that registers without reset flush. It
also keeps them open from the rise of the synchronized BIST run bit until 16
cycles after it falls. A partition needs three of its own edges after the run
bit falls to clear ``u_ctl.run_q``, its engines' done and fail and its result,
and the top needs a fourth to collect the cleared result. The run bit falls the
same way when ``trst_n`` ends a test.

In ``shift`` and ``capture`` the partitions' gates follow the stagger frames as
in release 1.0. The enable of ``u_gate_eng`` is held high in test mode and its
test pin takes ``scan_en_int``, so capture clocks every register and shift
passes every frame pulse. In ``bist`` the run bit opens every gate.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Signal
     - Unit
     - Function
   * - ``busy``
     - ``u_seq``
     - registered busy bit, ``engine_busy`` in the top
   * - ``busy_hold``
     - ``u_seq``
     - five bits, loaded with 16 in every cycle of work and counting down
       to 0 after it, busy is set while it is not 0
   * - ``open_hold``
     - ``u_test``
     - five bits, 16 while ``rst_n_top`` is low or the run bit is high,
       counting down to 0 after it
   * - ``engine_open``
     - ``u_test``
     - ``engine_busy``, the run bit or a nonzero ``open_hold``
   * - ``gate_enable[4:1]``
     - ``u_test``
     - partitions' root gates, ``engine_open`` in ``func`` and ``bist``,
       the stagger frames in test mode
   * - ``engine_enable``
     - ``u_test``
     - enable of ``u_gate_eng``, test mode or ``engine_open``
   * - ``clk_eng``
     - top
     - the engine units' clock from ``u_gate_eng``
   * - ``sorter_busy``
     - ``u_peak``
     - a read-out word, a moving cell or the sorted pulse in the sorter
   * - ``read_valid``
     - ``u_smp_buf``
     - ``rd_en`` one cycle later, loads the capture registers

Checks of the gating
~~~~~~~~~~~~~~~~~~~~

The RTL holds four assertions of the gating. They act from the first reset on
and stay off in test mode. In ``func`` the partitions' gates and ``u_gate_eng``
close together, so a low ``engine_enable`` stands for every gated clock.

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Assertion
     - Unit
     - Rule
   * - ``gated_partition_inputs_hold``
     - top
     - while ``engine_enable`` is low, no partition input changes
   * - ``gated_engine_inputs_hold``
     - top
     - while ``engine_enable`` is low, no input of the broadcast, the code
       generator, the read pipeline, the sorter or the top's BIST changes
   * - ``gated_readout_closed``
     - top
     - while ``engine_enable`` is low, no ``pk_start``, ``pk_busy``,
       ``pk_valid`` or sorter word is present
   * - ``engine_clocks_stop``
     - ``u_test``
     - after 17 cycles without busy, run bit or reset, ``engine_open`` is low

The configuration words and ``bist_inject`` are left out of the first two,
because they are read only with ``dwell_start`` or with the rise of the run
bit, and either opens the gates. Each assertion fails on a copy of the RTL with
a matching fault: busy without its hold and without the partitions and sorter,
busy set only from the wait for a block, a hold counter that the run bit does
not reload, and a hold of 24 cycles after a test. The names ``clk_part``,
``clk_eng`` and ``engine_busy`` in the top are kept for the gating bench.

Release 1.4: spare cells and revision 2
---------------------------------------

Release 1.3's layouts hold no spare logic, and synthesis folds the engine's
revision into the logic that reads it, so any change of function needs new
base layers. Release 1.4 builds the gated engine of release 1.3 again with a
reserve of spare cells and with revision bits that a change of metal alone can
move. These base levels are ``acq_part_sp`` and ``acq_top_sp``. Their RTL
differs from release 1.3's only in the revision cells, and their function at
the ports, modes, clocks, constraints and gating are release 1.3's. A first
metal-only ECO on the routed base top, ``acq_top_mo``, then adds STATUS bit 3
(IDLE) and sets the revision to 2.

Revision cells
~~~~~~~~~~~~~~

The revision is 1 in the base. It is read in two places: the IDCODE version
field (IDCODE bits [31:28]) and bits [3:0] of the ring register ID. Each of
these eight bits comes from its own ``acq_revision_bit``, which holds a
``sg13g2_tiehi`` (``u_tie_high``, pin ``L_HI``) and a ``sg13g2_tielo``
(``u_tie_low``, pin ``L_LO``). Its parameter ``VALUE`` puts the bit's net on
one of the two outputs and leaves the other open. Both cells carry ``keep``, so
synthesis leaves them and the logic reads the tie net rather than a folded
constant. The layout fixes each pair in place beside the register that reads
it, and a later revision moves the net to the other cell of the pair by a
change of Metal1, Via1 and Metal2 only.

``VALUE`` of each instance is one bit of ``acq_pkg::REVISION``. The fixed parts
of IDCODE and ID stay in ``acq_pkg::IDCODE`` and ``acq_pkg::RING_ID``. The
layout finds the pairs by name: every instance path contains ``revision``, and
the cells inside are ``u_tie_high`` and ``u_tie_low``.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Instance
     - Bit
     - Base (revision 1)
     - ECO (revision 2)
   * - ``u_tap.u_revision0``
     - IDCODE[28]
     - 1, ``u_tie_high``
     - 0, ``u_tie_low``
   * - ``u_tap.u_revision1``
     - IDCODE[29]
     - 0, ``u_tie_low``
     - 1, ``u_tie_high``
   * - ``u_tap.u_revision2``, ``u_tap.u_revision3``
     - IDCODE[31:30]
     - 0, ``u_tie_low``
     - 0, ``u_tie_low``
   * - ``u_ring.u_regs.u_revision0``
     - ID[0]
     - 1, ``u_tie_high``
     - 0, ``u_tie_low``
   * - ``u_ring.u_regs.u_revision1``
     - ID[1]
     - 0, ``u_tie_low``
     - 1, ``u_tie_high``
   * - ``u_ring.u_regs.u_revision2``, ``u_ring.u_regs.u_revision3``
     - ID[3:2]
     - 0, ``u_tie_low``
     - 0, ``u_tie_low``

The base reads ID 16'hAC01 and captures IDCODE 32'h1ACA_0001, as releases 1.0
to 1.3 do. After the ECO, ID reads 16'hAC02 and IDCODE captures 32'h2ACA_0001.
The ECO moves four nets (bits 0 and 1 of each register).

Spare cells
~~~~~~~~~~~

Both base levels carry groups of spare cells on a regular grid, at most 200 µm
between neighbouring groups, over the standard-cell area only. No group lies in
a macro's halo, a channel between partitions, the north-east keep-out or the
rows of the pin strips. A group holds:

- two ``sg13g2_sdfrbp_1`` scan flops with reset,
- two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_2``,
- one each of ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``,
  ``sg13g2_o21ai_1``, ``sg13g2_buf_2`` and ``sg13g2_dlygate4sd3_1``.

Inputs are tied through the group's own tie cells, the flops' clock pins held
low and their resets asserted, and outputs are left open. The groups are placed
and fixed before global placement, and the scan stitch and the chain check
take them as non-scan, since a tied clock would otherwise form a domain of its
own. They count in the 62% utilization.

Status bit IDLE
~~~~~~~~~~~~~~~

IDLE tells a host when it may stop ``clk``. It is 1 only while the idle gating
holds the partitions' and the engine units' clocks stopped and the report
buffer is empty. In the top it is ``st_idle``, one NOR of ``engine_enable``
and ``st_report_full``.

``engine_enable`` (``u_test``) is low only in ``func`` with no busy bit, no
BIST run bit and no hold count, and the partitions' root gates close with it.
The report buffer keeps a running clock so that a waiting report can leave in
idle, so REPORT_FULL is needed as well. IDLE is therefore 0:

- while ``rst_n`` is asserted and for 16 cycles after ``rst_n_top`` is
  released,
- from the state that leaves the sequencer's idle for a dwell's start fetch
  until the report of the last dwell has sent its last word (busy with its
  17-cycle tail, then REPORT_FULL),
- from the rise of the synchronized BIST run bit until 16 cycles after it
  falls,
- in scan mode.

With RUN = 1 busy stays set between dwells, so IDLE stays 0. A start fetch
that brings RUN = 0 sets busy for the fetch and its 17-cycle tail without a
dwell. After ``rst_n`` with RUN = 1, IDLE can be 1 from the end of the hold
until the engine's first copy of RUN arrives and the start fetch begins.

IDLE reaches the ring through the status snapshot, as the other status bits
do. ``snap_idle`` beside ``snap_status`` has no reset, and ``ring_idle`` beside
``ring_status`` is cleared by ``ring_rst_n``, so IDLE reads 0 after a ring
reset until the next copy arrives. A change reaches ring reads within 20
``ring_clk`` cycles, like every status bit. The engine side sends no copy
while ``rst_n`` is asserted or for 15 cycles after it, so ring reads in that
time show the last copy from before the reset.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bit
     - Name
     - Value
   * - STATUS[3]
     - IDLE
     - 1 while ``engine_enable`` is low and REPORT_FULL is 0, as of the last
       status copy. Read 0 in every release before the ECO.

The ECO adds one ``nor2`` for ``st_idle``, the two snapshot flops and a
change of bit 3 of the register file's read multiplexer, and moves the four
revision nets. It may use at most 20 spare cells, counting any spare buffer
that serves as a new clock or reset leaf, and it adds, removes, moves or
resizes no cell. A used spare flop takes the reset of the register that it
stands for, so the one for ``snap_idle`` has its reset pin held inactive and
the one for ``ring_idle`` takes the ring domain's reset.

Verification of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base must pass the locked bench, model and cases of release 1.3 unchanged,
including the ID and IDCODE values. The ECO's bench differs from it in the
expected ID (16'hAC02), IDCODE (32'h2ACA_0001) and STATUS bit 3, which the
locked bench requires to be 0. With the engine idle, STATUS reads 16'h0008
where the locked bench expects its reset value after a ring reset, and a
write to STATUS answers with IDLE = 1, since a dropped write returns the value
that the register holds. The model gives the new ID and marks bit 3 of STATUS
as used. It models neither the TAP nor the status bits over time.

Four RTL copies that take IDLE from the wrong signal stand as faults in the
ECO level's sign-off, and the bench must fail on each:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - IDLE taken from
   * - ``idle_from_busy``
     - the busy bit of ``u_seq`` without the reset and BIST hold and without
       test mode, ``~(engine_busy | st_report_full)``, which reads 1 during a
       BIST
   * - ``idle_from_running``
     - RUNNING, ``~(st_running | st_report_full)``, which reads 1 during a
       BIST and during a start fetch
   * - ``idle_inverted``
     - the inverse, ``engine_enable | st_report_full``
   * - ``idle_without_report``
     - the gate enable alone, ``~engine_enable``, which reads 1 while a report
       waits behind a low ``rpt_ready`` with RUN = 0

Release 1.5: a derivative top in a row
--------------------------------------

A second tracker chip leaves the engine a slot of at most 4,850 by 1,500 um
along its south side, with its process monitor at the slot's north-east
corner. Release 1.5 adds the level ``acq_top_row``, a derivative top for that
slot. Its function is release 1.4's ECO level (STATUS.IDLE, revision 2),
synthesized from the ECO's patched sources as ordinary logic, with the spare
groups and revision cells of release 1.4's base. The partition is
``acq_part_sp`` as released: the flow reads its GDS, LEF, Liberty and netlist
views and never builds it for this level. Modes, clocks, constraints, port
names, edges and budgets are release 1.4's. For this level alone the slot
replaces the near-square outline and release 1.0's die-area goals.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Core origin
     - (50.40, 52.92) um, the first site column and row beyond 50 um
   * - Core width
     - 4 x 1,112.16 + 3 x 20 + 170 = 4,678.64 um, 4,679.04 um on the site grid
   * - Core height
     - the most rows that fit, 368 x 3.78 = 1,391.04 um
   * - Die
     - 4,779.84 x 1,496.88 um, 7,154,847 um2 (limit 7,275,000 um2)
   * - Band
     - 1,391.04 - 1,118.88 = 272.16 um (72 rows), core y 52.92 to 325.08 um
   * - Partitions
     - x = 50.40, 1,182.56, 2,314.72 and 3,446.88 um at y = 325.08 um,
       ``u_part0`` MX, ``u_part1`` R180, ``u_part2`` MX, ``u_part3`` R180
   * - Channels
     - 20 um, plain; the middle channel is centred at x = 2,304.72 um
   * - East strip
     - x = 4,559.04 to 4,729.44 um, keep-out of 150 x 150 um at the die's
       north-east corner

The partition's 153 pins lie on its north edge when upright, at x = 868.8 to
1,087.7 um. Turned MX or R180 they face the band, and the clusters lie at
x = 919.2 to 1,425.9 um (cluster A, ``u_part0`` and ``u_part1``) and 3,183.5
to 3,690.2 um (cluster B). With 87 um clear on each side for the wires that
fan out of them, no SRAM may stand in x = 832 to 1,513 um or 3,096 to
3,777 um.

Band and sample buffer
~~~~~~~~~~~~~~~~~~~~~~

Two 256x32 side by side (833.28 um) fit in none of the gaps between the
cluster zones, so the four macros stand one by one against the band's south
edge, turned MX so that their pins face north, at these x ranges:

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Macro
     - x (um)
     - Place
   * - ``u_sram0``
     - 50.40 to 467.04
     - west end, beside the skid buffer and the stream's ports
   * - ``u_sram1``
     - 1,518.24 to 1,934.88
     - between cluster A and the source
   * - ``u_sram2``
     - 2,674.56 to 3,091.20
     - between the source and cluster B, the mirror of ``u_sram1`` about the
       middle channel
   * - ``u_sram3``
     - 3,782.40 to 4,199.04
     - east of cluster B

The macro (118.78 um) and its halo (5 um) take 123.78 um of the band, and the
partitions' halos its top 10 um. North of the inner macros 138.38 um remain.
Each cluster sends 2 x 153 = 306 wires towards the middle channel, and they
pass the inner macros on the horizontal layers below Metal5 or on Metal5,
which may cross a macro. Metal3 gives 329 tracks at 0.42 um over the 138.38 um
and Metal5 about 580 over the band, net of the SRAM straps, so the clusters'
wires take about a third of the horizontal tracks there. At half the tracks
of two layers they would need 306 / (2 x 0.5) x 0.42 = 128.5 um, so the band
needs 123.78 + 128.5 + 10 = 262.3 um, within the 272.16 um that the slot
leaves.

The broadcast source, the sorter with its read-out registers, the root clock
gates and the report buffer's entries stand at the middle channel, halfway
between the clusters, and the ring node, the TAP and the test control just
west of it, beside the south ports. The report port's registers stand alone
at the band's east end beside their ports, one word's register transfer from
the entries, and the stream's skid buffer at the west end above ``u_sram0``.
Each macro's capture registers, BIST controller and wrapper cells stand in
the rows north of it. These places guide global placement and bind nothing
later, so that repair and the clock tree may put their cells where the wires
need them.

The plan put the whole report buffer at the east end. Its entries are 337
bits, and their transfer from the sorter crosses the east inner macro on top
of cluster B's 306 wires: the first global route of this level counted 1,419
nets across the macro against 906 tracks and overflowed. With the entries at
the middle, 32 data bits and their valid and framing bits cross instead, and
the count there fell to 550.

Power grid
~~~~~~~~~~

The taps sit on the short edges, so the current runs along the die on the
TopMetal2 straps. We estimate the drop at the die's centre for a uniform load
fed from both edges as R x I x L / (8 H), with R the straps' sheet resistance
(0.0145 ohm per square for TopMetal2 times pitch over width), I the load, L
the die's width and H its height (L / 8H = 0.399).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Load
     - Current
     - Release 1.4's straps (5 um every 60 um)
     - Straps of 10 um every 40 um
   * - Last segment, 100.69 mW (sign-off's window on ``acq_top_sp``)
     - 83.9 mA
     - 5.83 mV (0.49%)
     - 1.94 mV (0.16%)
   * - Shift, 93.07 mW (``make sp-ir-shift``)
     - 77.6 mA
     - 5.39 mV (0.45%)
     - 1.80 mV (0.15%)

The ring bars add about 0.70 mV (three taps an edge, each feeding about
250 um of an 18 um bar on either side). Release 1.4's top measured 5.28 mV at
sign-off where the same two terms come to 2.97 mV, and we take the rest
(2.3 mV, the connections down to the partitions' grids and the band's rails)
as unchanged. The derivative then expects about 4.9 mV (0.41%) at the
last-segment load and 4.6 mV (0.38%) at the shift load, or 0.51% and 0.47% at
1.25 times the load, against the top's share of 0.8% at the load. Release
1.4's straps would leave 0.74% at the load before any other term, so the
straps widen to 10 um at a 40 um pitch (25% of TopMetal2, its minimum
density), and the core ring's bars join every strap at both ends.

Clocks
~~~~~~

``clk`` enters at the west edge and runs on a trunk to the root gates at the
middle channel. The four partition clock pins lie 1.03 mm (``u_part1``,
``u_part2``) and 1.23 mm (``u_part0``, ``u_part3``) from there, and each
partition's clock pin gets a buffer of its own that brings its pin registers
to the mean of the top's crossing registers, as in release 1.4. ``ring_clk``
and ``tck`` enter at the middle of the south edge beside their units.

Spare groups
~~~~~~~~~~~~

The groups are release 1.4's. They stand on a grid of 120 um along the band
in two rows 130 um apart (65 and 195 um above the band's south edge) and up
the middle of the east strip, none in a halo, a channel, the keep-out or the
20 um pin rows. A grid point next to a macro falls in its halo and stays
empty, so the pitch is 120 um rather than 180 um: a register beside a
macro's lower corner is then at most about 140 um from a group. Every
register of the top must lie within 150 um of a group's centre.
