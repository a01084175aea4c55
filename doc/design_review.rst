Kangtega-ACQ design review
==========================

Before design work the plan was checked with nothing but the plan itself and
the statement of work. Concrete cases were worked through it step by step
and its budgets were recomputed, and a finding was kept only where a case
showed the fault. Each finding below is fixed in the specification or the
interface specification. The first ten come from that check, rows 11 and 16
to 18 from a second pass over the revised plan in the same way, and the
others from our own runs. Later changes to the architecture get the same
check, and their findings join this table: E1 and E2 come from the check of
the release 1.1 plan, which found no case of a wrong SET in a report, and G1
to G3 from the check of the release 1.2 plan (the 133 MHz grade), which found
no fault in the crossings, the cycle budget, the drop, insertion delay or the
hold share, and H1 to H5 from the check of the release 1.3 plan (clock
gating), which found no fault in back-to-back dwells and read-outs, the
stalled report, a commit in idle, scan entry and exit, the busy bit's timing
into the root gates, the block budget, the outline or the drop, and I1 to I5
from the check of the release 1.4 plan (spare cells and a metal-only ECO),
which found no fault in the ECO's gate count, the group area, the outlines
against their goals, the source of IDLE, the revision cells through
synthesis and the stitch, unused spares in scan and the four-state check,
the frozen check with spares, the base's margins and power, or the masks,
and J1 to J4 from the check of the release 1.5 plan (the derivative top in a
row), which found no fault in the die's width against the slot, the drop of
the last-segment load with taps on the short edges, or the longer trunk's
insertion delay, and did not work the shift-load drop, for which the plan
gave no current. K1 to K3 are faults seen at the ports of every
release after release 1.5, and K4 comes from the check of their mends,
which found no fault in RUNNING against back-to-back dwells, a held report,
``rst_n`` alone or the gated clocks, or in the order of run and inject in
any TAP sequence that it worked. K5 comes from our run of the metal-only
ECO on the spared top laid out from the mended sources.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The last segment holds 63 chips, and a code generator that steps two
       chips a cycle passes only even chip counts. Each block would start one
       chip late, the peak would move a chip a block and the differential
       product would lose about 6 dB.
     - high
     - The code period equals the block, so each block restarts the
       generator from the state saved at the dwell start.
     - bench run phase, and the model checks of the code period and of the
       reported phase and bin in tests/test_model.py
   * - 2
     - Scan enable changed inside a staggered frame. With domain edges at 0,
       8, 16, 24 and 32 ns and scan enable arriving about 18 ns into the
       frame, the last two partitions would capture instead of shifting their
       last bit, while both sign-off modes showed slack.
     - high
     - ``u_test`` samples ``scan_en`` once per frame and puts an empty frame
       on each side of the capture frame. The internal scan enable changes
       only in empty frames, and the capture mode times it as a multicycle
       path with its reason.
     - RTL assertion in ``u_test`` that ``scan_en_int`` changes only in
       empty frames, and the scan shift simulation of shift, capture and
       shift through all chains (``make scan-sim`` on the placed netlists, run 006, passes)
   * - 3
     - The differential sum overflowed. A full-scale product of
       2 × 30,720² = 1.89e9 rounded to 24 bits is 7.37e6, so a 32-bit sum
       saturated after 291 of the 1,023 products that a dwell allows.
     - low
     - Products are rounded to 22 bits, which keeps 1,023 full-scale products
       below 2^31.
     - model checks of full-scale products with 22-bit and 24-bit rounding in
       tests/test_model.py, and bench run saturate
   * - 4
     - A stalled report lost results. With N = 2 and ``rpt_ready`` held low,
       the next read-out would either overwrite the eight unsent entries or
       wait while the next dwell overwrote the 512x64.
     - medium
     - A report buffer takes the eight entries and a read-out waits for it.
       The sequencer holds the last segment of a dwell's second block until
       the previous read-out is complete, so the stall reaches ``smp_ready``.
     - bench run stall, with N = 2 and ``rpt_ready`` low for 40,000 cycles
   * - 5
     - Differential writes still in flight at the end of the half-rate
       segment met the read-out on the single-port 512x64 a few cycles into
       the next block.
     - medium
     - Pipelines drain during tap loads, and a read-out starts only when the
       differential pipeline is empty. The drain is in the cycle budget.
     - RTL assertions in the SRAM wrappers that no read and write come in one
       cycle, active in all bench runs
   * - 6
     - ``rst_n`` alone in mid-block shifted all later blocks, because the
       stream had no block marker. After a reset at word 300 the next word
       was taken as word 0 and each reported phase was off by 1,200
       half-chips.
     - medium
     - ``smp_first`` marks word 0 of each block, and after ``rst_n`` the
       buffer discards words until it arrives.
     - bench run rst_clk, with ``rst_n`` alone at several word positions and
       ``smp_first`` in the first cycle after release
   * - 7
     - The ring cannot be stalled, so the configuration held for the crossing
       changed under an open request, and a reset of one side alone left the
       engine and the register file disagreeing.
     - medium
     - A snapshot is loaded only while the handshake is idle, and a later
       write sets a dirty bit that sends it again. The ``clk`` side asks for
       a copy after its reset and at each dwell start. The interface
       specification states what each reset alone does.
     - bench runs ring, rst_clk, rst_ring and rst_all
   * - 8
     - Paths between the top and the partitions have about 0.1 ns of hold
       margin at the fast corner before skew, and only mean latency was
       balanced. Delay cells on about 380 crossing bits and on the top SRAMs'
       inputs would take about 3% of the top's cell area.
     - medium
     - Crossing registers at both levels are balanced within 0.1 ns of one
       target at each corner, most of the top's insertion is spent before
       the root gates, and hold repair is sized at both corners. The hold
       share is reported per level.
     - flat timing script at both corners, and the hold-buffer share per
       level (both planned, not yet run)
   * - 9
     - The 512x64 read path left about 0.47 ns after its derated access of
       6.8 ns, the scan bypass multiplexer and the flop setup, which is less
       than the 0.6 ns of skew that was allowed.
     - medium
     - The macro and its 64 capture flops hang on one clock branch with at
       most 0.15 ns of skew between them.
     - partition timing at the slow corner, read from the worst SRAM read
       path (not yet run)
   * - 10
     - A 1.3 mm² partition is not at 62% if utilization counts the macros.
       62% of 1.316 mm² leaves 0.19 mm² for about 26,000 cells, 7.3 µm²
       each.
     - medium
     - Utilization is the standard-cell area over the core less the macros
       and their halos, which matches the statement's figures. A script of
       ours measures it.
     - floorplan check (``make check-floorplan``), which measures 64.4% on
       the placed partition of run 006
   * - 11
     - A dwell start discarded a partly received block. With exactly N blocks
       sent per dwell and a pause in the source, the next dwell received
       N − 1 blocks and gave no report.
     - high
     - Words are discarded up to ``smp_first`` only after ``rst_n`` or a
       misaligned ``smp_first``. A dwell start leaves the buffer alone and
       takes the next complete block.
     - bench run dwell_gap

   * - 12
     - Found in the first placement. The outline was sized on the
       synthesized cells, and the scan swap then widened all 4,958 flops, so
       the placed partition stood at 74.5% against the 62% target.
     - medium
     - The floorplan counts each flop at its scan twin's size.
     - floorplan check, run 006
   * - 13
     - Found at the first synthesis. Six chains per partition would carry
       826 flops against the top's 735, 12% apart, over the 10% balance.
     - low
     - Seven chains per partition (708 flops) and four in the top (735).
     - chain check (``make check-scan``), run 006
   * - 14
     - Found by the crossing check. Synthesis built the reset synchronizers'
       scan bypass from gates whose consensus term kept the raw reset in the
       cone of 890 registers with scan mode held off.
     - medium
     - The bypass is one kit multiplexer cell.
     - sign-off crossings check (to be rerun on the routed layout)
   * - 15
     - Found by the crossing check. The scan swap had made the TAP's and the
       stagger sequencer's flops scan flops, so the internal scan enable of
       the ``clk`` domain selected the TAP's state in capture.
     - medium
     - The TAP and ``u_test`` stay plain flops and off the chains.
     - chain check, run 006, and the sign-off crossings check (to be rerun)

   * - 16
     - Second review. A new search takes several ring writes, and the
       engine copied the register file at each dwell start. A dwell that
       started in the middle of the writes ran the new satellite with most of
       the old carriers and gave eight plausible peaks of the wrong search.
     - high
     - The search settings reach the engine only through a commit, which
       loads them into the committed set in one ``ring_clk`` cycle while no
       copy is in flight. STATUS.SET gives the committed set that the last
       dwell start took.
     - bench run commit
   * - 17
     - Second review. The tester could not see the phase of the divided scan
       clocks, since the frame was thought to start from a mode bit of the
       TCK domain.
     - medium
     - Already handled. In scan mode the reset synchronizer is bypassed, and
       the tester's own release of ``rst_n`` sets cycle 0 of the first frame,
       so the phase of every domain clock is set at the boundary. The
       interface specification gives the frame from that release.
     - scan shift simulation (``make scan-sim``), which counts frames from
       its release of ``rst_n`` and drives the chains by that count alone
   * - 18
     - Second review. A report has no spare bit to mark its first word, so a
       receiver that had taken part of a report when ``rst_n`` alone was
       asserted read metrics as cell indices from then on.
     - medium
     - ``rpt_first`` is high with word 0 of each report, and a receiver drops
       a partial report when it sees it.
     - bench run rst_clk, with ``rst_n`` alone in mid-report and a receiver
       that does not see the reset

   * - E1
     - Release 1.1 plan. The top's clock tree is built in clusters of eight
       sinks, the library's fanout limit, which sign-off also applies to
       clocks. A new flop tied to a leaf that already drives eight would make
       nine and fail the electrical check, and likewise on the reset and scan
       enable buffers.
     - medium
     - Each new flop goes on a nearby leaf that drives fewer than eight sinks,
       and its reset and scan enable on buffers with room. Failing that, one
       new buffer off the branch above is allowed, listed among the
       ``[frozen]`` exceptions and counted in the 150 cells.
     - the ECO level's whole sign-off (electrical, clock tree, frozen) and
       the clock check on the ECO layout (``make eco-checks``)
   * - E2
     - Release 1.1 plan. The pending set lies near the configuration
       crossing's synchronizers, whose first stage the stitch keeps directly
       ahead of its second. New flops placed in that link would make the first
       stage drive two flops, and the crossing check would fail.
     - low
     - The new flops go into the nearest link whose sender is not the first
       stage of a synchronizer.
     - the chain check and the scan flush on the ECO layout
       (``make eco-checks``) and the crossing check of its sign-off
   * - G1
     - Release 1.2 plan. At 7.5 ns the 512x64 read needs 6.764 ns of access,
       0.292 ns of buffer and scan bypass multiplexer and 0.324 ns of setup,
       7.38 ns against 7.26 ns, and no pipeline stage shortens a path from the
       macro's clock to its first register. Moving the macro's clock earlier
       by d widens the partition's spread to about 1.05 x (0.144 + d), which
       passes 0.6 ns at d = 0.43 ns.
     - high
     - The macro's clock pin is fed by a buffer of its own off an upper
       branch of the tree and arrives 0.30 ns +- 0.08 ns ahead of its 128
       capture registers, chosen from the placed paths inside the window of
       about 0.2 to 0.42 ns. The wrapper change was not needed.
     - the grade's partition sign-off at the slow corner (run 020), and the
       clock check on the grade's layouts, which holds the offset to its
       tolerance and every domain's skew with the offset to 0.6 ns, and
       rejects a copy with 60 kOhm in the macro's clock wire (offset
       0.076 ns) (``make grade-checks``, runs 022 and 023)
   * - G2
     - Release 1.2 plan. A pipeline stage in the coherent loop breaks the
       bank schedule: with the write at read plus 4, cell c's write meets the
       read of cell c + 4 in the same single-port bank, and read plus 5 passes
       the four-cycle limit.
     - medium
     - The loop keeps its stages. The bank select's fan-out is buffered, by
       holding data nets to 0.6 ns of slew in the repairs, which put a
       buffer on the wire that one of its gates drove across the bank
       channel.
     - the grade's partition sign-off (runs 020 and 022), and the SRAM
       wrapper's assertion against a read and a write in one cycle and the
       coherent unit's assertion that each bank write follows its read by
       three cycles, in every bench run of both grade levels
   * - G3
     - Release 1.2 plan. The fixed outline leaves about 0.7% of cell area.
       The floorplan check holds utilization to 62.0% within one row and one
       site (about 0.34 points), and 1.0 measured 61.92%, so a 7.5 ns netlist
       about 175 cells larger fails it.
     - medium
     - The outline is derived again from the grade's first synthesis at 62%,
       inside the locked die-area goals. The netlist at 7.5 ns is 0.6% larger
       in area, and the partition's die grew from 1,235,887 to 1,242,225 um2.
     - the floorplan check on the grade's partition (61.79%), and the
       die-area goals of both grade levels in their sign-off (run 023)
   * - H1
     - Release 1.3 plan. The partitions never see a BIST end: a partition
       needs three of its own edges after the synchronized run bit falls to
       clear its run, done and fail bits, so with the gates closed as soon
       as the engine looks idle a second BIST reads a stale fail bit and
       does not restart March C-.
     - high
     - The hold counter in ``u_test`` keeps the gates open from the rise of
       the synchronized run bit until 16 cycles after it falls, also when
       ``trst_n`` ends a test, and while ``rst_n`` is asserted and 16 cycles
       after.
     - the locked bench's ``bist`` run on the gated RTL and netlists in both
       gated levels' sign-off (run 028), the gating bench's ``bist_twice``
       and ``trst_bist`` runs, which fail on a copy whose run bit does not
       reload the hold, the assertion ``engine_clocks_stop``, and the
       netlist BIST of all 24 SRAMs started from idle (``make lp-bist``)
   * - H2
     - Release 1.3 plan. Power recovery to the flow's margin of 0.1 ns on
       its nominal extraction leaves about -0.05 ns at sign-off's slow
       corner, which reads 0.11 to 0.15 ns less at the top.
     - high
     - The recovery stage (``flow/recover.tcl``) times setup on sign-off's
       maximum extraction and hold on its minimum one, keeps 0.05 ns of
       setup slack there and every data slew limit of release 1.0, and
       the level's sign-off slack check runs after it.
     - the recovery stage's figures before and after (runs 025, 026 and
       028) and the gated levels' sign-off slack after it (run 028)
   * - H3
     - Release 1.3 plan. A group of ten bits behind one gate breaks the
       fanout limit of 8 and reaches about 170 ps of slew, and the layout
       may leave a clock of ten registers or fewer with no tree.
     - medium
     - Synthesis gates only enables of eleven bits or more, the floorplan
       stage joins the gates of one enable, and the clock tree stage
       buffers every gated net of more than eight sinks. Our clock check
       lists every gated net with its fanout and worst sink slew.
     - the gated levels' electrical and clock sign-off (run 028), and the
       gated-net report of ``make lp-clocks``, which rejects a copy whose
       gated net lost a leaf buffer
   * - H4
     - Release 1.3 plan. About 1,150 of the top's registers have no enable,
       about 9.5% of release 1.1's clocked sinks in idle, so idle power
       cannot reach a tenth of release 1.1's with the top running.
     - medium
     - An inner gate of the top (``u_gate_eng``) stops the broadcast, the
       code generator, the sorter, the sample buffer's read pipeline and the
       top's BIST in idle, and the patch gives their registers enables.
     - the idle power against release 1.1's from our own power script,
       calibrated on sign-off's window (runs 024 and 028)
   * - H5
     - Release 1.3 plan. Synthesis gating alone cannot reach the block
       energy target: the tap registers are gated already, the SRAM enables
       are low outside accesses, and few other registers have an enable.
     - medium
     - The patch gives enables to the registers that hold for most of a
       block (the differential unit's pipelines and read-out, the BIST
       captures, the partition's pin registers, the broadcast, sorter and
       read pipeline).
     - the block energy against release 1.1's (runs 024 and 028), and the
       equivalence of the gated netlists with the synthesis hints
       (``make lp-equivalence``, sign-off equiv)

   * - I1
     - Release 1.4 plan. IDLE reads 1 while a report waits: the busy bit
       does not cover the report buffer, whose clock keeps running so that
       a stalled report drains in idle, so with RUN = 0 and ``rpt_ready``
       low after the last dwell IDLE reads 1 beside REPORT_FULL, and a host
       that stops ``clk`` on IDLE strands the report.
     - high
     - IDLE is one NOR of the engine gate enable and REPORT_FULL, so it
       stays 0 until the report's last word has left.
     - the IDLE bench's case with N = 2, RUN cleared and ``rpt_ready`` low,
       and the fault copy without the report term, which the bench rejects
       (run 033)
   * - I2
     - Release 1.4 plan. A used spare flop gets a reset that its RTL
       register lacks: the status snapshot registers have none on purpose,
       so equivalence fails on the reset, and the spare keeps its own name,
       so the crossing listing of the snapshot misses it.
     - high
     - A used spare flop takes the reset of the register that it stands
       for, or its reset pin is held inactive by its group's ``tiehi``; the
       ECO level's configuration names the spare where it names the
       register.
     - equivalence and the crossing check of ``acq_top-mo`` (run 033)
   * - I3
     - Release 1.4 plan. The nearest scan link can be a chain's end: the
       top's chains end at ``scan_out`` ports beside ``u_ring.u_cdc``, where
       both IDLE flops go, and a reset-less flop there leaves ``scan_out``
       unknown after reset, while a ring-side flop there repeats run 014's
       crossing fault on a scan output.
     - high
     - A used spare flop joins a chain only between two chain flops whose
       sender is no synchronizer's first stage, never after a chain's last
       flop.
     - the ECO level's chain check, scan flush and four-state reset check
       (``make mo-scan mo-scan-sim mo-xcheck``, run 033)
   * - I4
     - Release 1.4 plan. No fanout room and no fallback: 316 of the top's
       318 clock leaves drove eight sinks in run 018, a metal change can add
       no buffer, and the reset and scan enable pins were outside E1's rule,
       so a ninth sink fails the electrical check.
     - medium
     - Clock, reset and scan enable pins each join a net of at most seven
       sinks, and where none lies near, a spare ``sg13g2_buf_2`` becomes a
       new leaf and counts among the spares used.
     - sign-off's electrical and clock checks of ``acq_top-mo`` and our
       clock check of the ECO top (``make mo-clocks``, run 033)
   * - I5
     - Release 1.4 plan. Spare scan flops stop the base flow: the stitch
       takes every scan flop and stops on a tied clock as a domain of its
       own, and if they are skipped there, the chain check fails on scan
       flops on no chain.
     - medium
     - The groups share the instance prefix ``spare_``, which the stitch and
       our chain and clock checks take as non-scan with a written reason in
       the levels' settings; a used spare, clocked again, is judged as any
       flop.
     - the spared levels' stitch and chain check, which finds a spare flop
       renamed outside the prefix on no chain (``make sp-spare-scan-fault``,
       run 030)

   * - J1
     - Release 1.5 plan. The derivative breaks the engine's outline targets:
       a die of about 4,779 by 1,500 um has an aspect of 3.2 and 7.17 mm2,
       7.7% over release 1.0's goal, and no layout of four partitions of
       1.11 mm can be near square in a 1,500 um slot.
     - high
     - For this level alone the slot replaces the near-square outline and
       release 1.0's die-area goals; its locked limits hold the die to
       7,275,000 um2 and our floorplan check to 4,850 by 1,500 um.
     - sign-off's die-area goal of ``acq_top-row`` and the floorplan check,
       which fails on a planted 4,900 um die (``make row-check-floorplan``,
       run 037)
   * - J2
     - Release 1.5 plan. The band cannot hold the sample buffer's SRAMs in
       pairs: two 256x32 side by side are 833.28 um, and no gap free of the
       pin clusters is that wide except the east one.
     - high
     - The row is split (one macro at the west end, one each side of the
       source, one east of cluster B), each at an x range that the
       specification fixes, the inner two against the band's south edge.
     - the floorplan check (no SRAM under a cluster, halos clear), the
       global route at the inner macros and the placement's path report
       (run 036)
   * - J3
     - Release 1.5 plan. Two paths are longer than the plan's 2.4 mm: with
       the sorter at the east end the read-out from ``u_part0`` runs 3.0 to
       3.9 mm, and the stream's write to a macro east of cluster B about
       4.1 mm, each in one cycle.
     - medium
     - The sorter stands with the read-out multiplexer at the source; the
       long paths are listed with their lengths and the first placement
       reports each. The report buffer's entries stand there too, and only
       its port registers at the east end, since the entries' transfer
       overflowed the global route over the east inner SRAM (run 036).
     - the placed and routed timing of ``acq_top-row`` at the slow corner
       and the long-path report (``make row-long-paths``, run 036)
   * - J4
     - Release 1.5 plan. The die's centre and the clusters' midpoint differ
       by 85 um, and the partitions of a cluster are not equally far from
       the source, so branches matched per cluster leave the crossing
       registers unbalanced.
     - medium
     - The source stands at the middle channel, and the broadcast wires and
       clock branches are budgeted and balanced for each partition.
     - our clock check's crossing balance at every corner and flat timing
       across the hierarchy (``make row-clocks row-flat-timing``, run 037)
   * - K1
     - STATUS read idle (RUNNING and REPORT_FULL both 0) for 8 to 9 ``clk``
       cycles before each dwell's report entered the report buffer, because
       RUNNING fell when partition 3's read-out drained while the last cells
       still passed the sorter. A host that waits for idle could start BIST
       or scan under a report still to come.
     - high
     - RUNNING is also held by ``sorter_busy`` and falls in the cycle after
       REPORT_FULL rises, in every release (``e68c7f6``).
     - the ``rst_ring`` run reads STATUS back to back through four dwell ends
       whose status copies cover every phase (fails on ``755f2b1``); run 039
   * - K2
     - MBIST run and inject written by one Update-DR crossed to ``clk`` as two
       independent bits. With the inject wire 0.3 ns slower and the write
       0.1 ns before a ``clk`` edge, an inject test read fail = 0 and a plain
       test after it fail = 1 on healthy SRAMs.
     - medium
     - The TAP loads run one ``tck`` cycle after inject (``e68c7f6``), and
       the crossing's reason says so in every top configuration.
     - ``make bist-skew``, 80 landings over a ``clk`` period with either wire
       late, on the sources and the ECO copy (fails on ``755f2b1``)
   * - K3
     - The scan-enable assertion in ``u_test`` fired two cycles after
       ``rst_n`` fell in the documented scan entry with ``scan_en`` high,
       because it was qualified only by the first reset ever.
     - low
     - The scan-enable properties rest while ``rst_n_top`` is low and until
       it has been high at the four edges of their look-back (``303bff3``).
     - the ``tap`` run enters scan as the integration note describes (fails
       on ``755f2b1``)
   * - K4
     - The first qualifier of K3 was a delay line, so after the scan entry
       the check was off at the one edge that judges the first move of the
       internal scan enable, and the entry went unchecked.
     - low
     - The qualifier requires all four samples high (``303bff3``).
     - the ``tap`` run's scan entry, now judged at that edge
   * - K5
     - On the mended spared top the ECO put the IDLE snapshot on a spare
       flop about 280 um from the leaf buffers of its gated clock and fed its
       new leaf buffer from the clock gate's own output 301 um away, which
       slowed that gate's net to 249 ps at the typical corner (limit 150).
       A leaf-fed new leaf instead ran 96.5 um above Metal4.
     - medium
     - An added flop takes a spare from which its clock joins a leaf with
       room, else one within 150 um of a driver of its clock, and a new leaf
       prefers a buffered branch to a clock gate's output (``f98576e``).
     - our gated clock check at the typical corner (``make mo-checks``) and
       the ECO summary's upper-layer target (run 042); sign-off of
       ``acq_top-mo`` still fails its equivalence item, so the stage stays
       outside the build

The bench runs named above pass at RTL in the sign-off command's bench check
(all eleven runs, commit 4bb1d67 onwards), and the assertions in the SRAM
wrappers and in ``u_test`` run in every one of them. Entries marked as not
yet run wait for the routed layout.
