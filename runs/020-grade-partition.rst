020 Partition of the 133 MHz grade
==================================

The grade's partition is release 1.0's RTL built again with ``clk`` at 7.5 ns
in ``func`` and ``bist`` (``make grade``, level ``acq_part_133``). Every run
below went from synthesis to GDS with the flow's scripts of release 1.0 and
the grade's settings in ``flow/acq_part_133``, at 4 threads, in about 40 s.
Figures are the flow's own reports: setup at the slow corner, hold at the
fast corner, on ideal clocks at placement and on the flow's extraction from
the clock tree on.

Synthesis and outline
---------------------

Synthesis at 7.5 ns gives 25,835 cells and 451,044 um2 against 25,625 cells
and 448,246 um2 at 8 ns (+0.6% area). The differential unit takes most of
it (7,347 cells against 7,132). The floorplan script sizes the outline from
this netlist at 62% as in release 1.0, so the die is 1,110.24 x 1,118.88 um
(1,242,225 um2) against 1,108.32 x 1,115.10 um (1,235,887 um2), inside the
goal of 1,223,000 to 1,249,000 um2 (design review G3). Macros, pins, taps and
grid follow by query.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 42 12 12 12 14

   * - Run
     - Settings
     - Place (ns)
     - Route setup (ns)
     - Route hold (ns)
     - Worst path at route
   * - 020a
     - release 1.0's settings at 7.5 ns
     - -0.096
     - -0.109
     - +0.099
     - 512x64 read
   * - 020b
     - 512x64 clock scheduled 0.258 ns ahead
     - -0.096
     - +0.053
     - +0.098
     - coherent write data
   * - 020c
     - as 020b, setup margin 0.3 ns
     - -0.096
     - -0.314
     - +0.099
     - coherent write data
   * - 020d
     - as 020b, data slew held to 0.6 ns
     - -0.093
     - +0.106
     - -0.022
     - SRAM address hold
   * - 020e
     - as 020d, hold margin 0.15 ns
     - -0.093
     - +0.113
     - +0.142
     - difference products
   * - 020f
     - as 020e, BIST captures fenced beside their bank
     - -1.844
     - not routed
     -
     - bank enables and reads
   * - 020g
     - as 020e, the 512x64's old leaf removed
     - -0.093
     - +0.083
     - +0.112
     - difference products
   * - 020h
     - as 020g, setup margin 0.2 ns
     - -0.093
     - +0.141
     - +0.126
     - 512x64 read

Run 020h is the grade's partition. Place figures are on ideal clocks, so the
scheduled clock does not show there.

512x64 read (design review G1)
------------------------------

Run 020a fails only on the read of the 512x64 into ``u_diff.rdata_q`` and its
BIST capture, as run 016 predicted::

  u_diff.u_sram.u_macro/A_CLK                    1.205
  u_diff.u_sram.u_macro/A_DOUT[24]      6.760    7.966
  rebuffer1230/X (sg13g2_buf_1)          0.118    8.084
  u_diff._07495_/Y (sg13g2_nand2b_2)     0.079    8.163
  u_diff._07497_/Y (sg13g2_nand2_2)      0.061    8.224
  clock network delay (capture)                   1.124
  library setup time                             -0.317
                                                 -0.109   slack (VIOLATED)

The clock tree stage now moves the macro's clock pin off its leaf onto a
buffer of its own, driven from an upper branch of the same tree
(``flow/acq_part_133/tree.tcl``). It tries each branch between the leaf and
the root with three buffer sizes, keeps the pair whose arrival lies nearest
to the target offset ahead of the mean arrival at the 128 capture
registers, and stops the flow if none lies within the tolerance. We chose a
target of 0.30 ns with a tolerance of 0.08 ns: the read needs about 0.17 ns
at the slow corner with derates, and the plan's window ends at about 0.42
ns. The branches of run 020e give 0.05, 0.26 and 0.40 ns, so the scheduled
offset is 0.286 ns in run 020h (``reports/sram_clock.txt``). In run 020e
the macro's old leaf buffer was left driving nothing, with no parasitics,
which the clock check of our own rejects. From run 020g the stage removes a
leaf that the macro leaves without sinks, together with its buffer. The macro's address, data
and enable inputs come from flops beside it and keep more than 5 ns of
setup slack. The 128 capture registers keep their leaves, so the paths
onward from them are unchanged.

Coherent write data (bank select fan-out)
-----------------------------------------

With the read closed, run 020b is limited by the coherent bank select, as
run 016 found at 8 ns. A gate of the select's fan-out drives the wire across
the bank channel::

  u_coh.cell3[0]$_DFF_P_/Q                        1.795
  rebuffer1189/Y (sg13g2_inv_1)          0.198    2.495
  u_coh._1741_/Y (sg13g2_a22oi_1)        1.335    3.830   126 fF, 1.635 ns slew
  ...
  u_coh.wdata_q[11]$_DFF_P_/D                     8.049
                                                  0.053   slack (MET)

Raising the repair's setup margin to 0.3 ns (run 020c) made it worse: the
repair on the global routes remapped the select into an ``inv_1`` that drove
195 fF, and the path ended at -0.314 ns. The cause is a weak gate on a long
wire, which the library's own slew limit allows, so run 020d holds data nets
to 0.6 ns of slew in the three repairs (placement, clock tree and global
route). The wire then gets a buffer and the path has 0.229 ns at route. The
coherent loop keeps its schedule and gains no stage (design review G2).

The tighter slew also buffers the SRAM address wires, which then reach the
macro sooner. After the repair on the global routes, the incremental route
left bank 0's address 0.022 ns short of hold at the fast corner. Run 020e
repairs hold to 0.15 ns, as run 016 proposed. Hold cells take 0.69% of the
cell area.

BIST captures of the banks
--------------------------

At 8 ns the read of bank 3 into its BIST capture crossed about 570 um. In
run 020e the slew limit buffers that wire and the group has 0.451 ns at
route. We also tried the plan's placement: each bank's 32 capture registers
fenced into the half of the bank channel facing its pins (run 020f, an
inclusive region per bank). Judged at placement it was far worse: the
global placer spread the remaining bank logic away from the fences, and the
bank enables and reads missed by up to 1.84 ns. The fences were dropped.

Difference products
-------------------

Removing one leaf buffer changed the repairs' choices downstream, and in run
020g the difference products (``u_diff.held_prior_i[9]`` to
``u_diff.qi_high[22]``, about 30 cells, mostly ``inv_1``, ``buf_1`` and
``a21oi_1``) ended 0.083 ns from the clock at route, which sign-off's
extraction at maximum RC would take to about zero. With the slew held to
0.6 ns the remap of run 020c no longer happens, so run 020h repairs setup
to 0.2 ns. The products then have 0.266 ns, at 570,242 um2 of cells against
566,138 um2 (+0.7%).

Figures of run 020h
-------------------

Worst setup slack of each path group at route, slow corner, on the flow's
extraction (``final.odb`` and ``final.spef``, queried in the layout tool):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - Endpoints
     - Count
     - Slack (ns)
   * - 512x64 read (``u_diff.rdata_q``, BIST captures)
     - 128
     - 0.144
   * - metric sum (``u_diff.pk_metric``)
     - 32
     - 0.427
   * - difference products (``u_diff.ii_*`` and the like)
     - 240
     - 0.266
   * - bank reads into the BIST captures
     - 128
     - 0.662
   * - bank reads into ``u_coh.rdata_q``
     - 128
     - 0.655
   * - coherent write data (``u_coh.wdata_q``)
     - 32
     - 0.829

The metric sum fits at 7.5 ns as synthesized at the grade's period. On run
020e, sign-off's slack check passed with +0.030 ns of setup, on the
difference products, and +0.129 ns of hold, which led to run 020h. The
figures of run 020h's sign-off are in run 022.
