030 Spared levels of release 1.4
================================

The spared levels are release 1.3's gated levels with the revision patch
(``sp/rtl.patch``) and spare groups, built by the flow of release 1.3 in their
own folders (``make sp-gds``, settings in ``flow/acq_part_sp`` and
``flow/acq_top_sp``, four threads). Each group holds two ``sg13g2_sdfrbp_1``,
two each of ``nand2_1``, ``nor2_1`` and ``inv_2``, one each of ``mux2_1``,
``xor2_1``, ``a21oi_1``, ``o21ai_1``, ``buf_2`` and ``dlygate4sd3_1``, five
``tielo`` that hold the group's 33 inputs at no more than eight a cell, and
one ``tiehi`` left open for a used flop's reset. That is 20 cells and
301.2 um2 a group. The floorplan stage places the groups on the level's grid,
fixed and dont_touch, and sizes the outline with them; the place stage sets
each revision pair down side by side on free sites beside the cell that
global placement put next to its register, and fixes it before repair. The
figures are the flow's reports, our own checks (``make sp-checks``) and the
whole sign-off of each level without ``--record``.

Partition grid
--------------

A square grid of 180 um, half a pitch in from the core's corner, left the
registers in the channel between the bank rows 320 um from the nearest
group. The grid was then laid along the channel's middle, which put a group
where the bank channels cross: after recovery the router detoured a bank
output around it to 242 um of wire, and sign-off's electrical check read
64.86 fF on ``u_coh.bank[2].u_sram.u_macro/A_DOUT[23]`` against a limit of
64 (the routed database before recovery passed the same check). Columns
half a pitch from the bank gap and a 180 um grid of rows gave 32 groups and
a die of 1,249,647 um2, over the locked goal of 1,249,000. The grid that
stands is 180 um across, centred in the core, and 186 um up from the
channel's middle to a row just below the 512x64, with the channel crossing
and a 30 um strip under the north pin edge kept clear.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Partition grid
     - groups
     - die (um2)
     - electrical
     - farthest register (um)
   * - 180 x 180, corner phase
     - 24
     - 1,234,676
     - not run
     - 326
   * - 180 x 180, on the channels
     - 31
     - 1,240,700
     - 64.86 fF
     - 180
   * - 180 x 180, beside the crossing
     - 32
     - 1,249,647
     - not run
     - not run
   * - 180 x 186, centred, crossing clear
     - 29
     - 1,244,374
     - pass
     - 223

At the top the grid runs along the middle of the band and of the east strip,
with 25 groups. The farthest registers (our spare check, which prints reach
without judging it) are the partition's pin registers in the north pin strip,
where no group may stand, at up to 223 um (37 registers over 200 um, 206 over
150 um), and the top's ring and TAP registers beside the south pin row at
191 um (66 over 150 um).

Crossing registers at the top
-----------------------------

The top's tree came out with weaker buffers than release 1.3's (167
``buf_2`` against 55) and the top's crossing registers late by 0.138 ns
against the partitions' pin registers, over the limit of 0.1 ns. Release
1.3's buffers on the partitions' clock pins were brought back
(``flow/acq_top_sp/tree.tcl``). Chosen on the tree's estimates they put the
partitions 0.07 ns late once routed, as in release 1.3, so the choice aims
0.07 ns early, which picked ``sg13g2_buf_8``::

  u_part0 sg13g2_buf_8 2.132 2.235 2.226
  clocks-acq_top_sp-slow-crossing_registers    0.068 ns from their mean at most, limit 0.10
  clocks-acq_top_sp-fast-crossing_registers    0.028 ns from their mean at most, limit 0.10

Recovery
--------

The top's recovery now stops at 0.2 ns of setup slack on sign-off's maximum
extraction; the partition keeps release 1.3's 0.05 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Recovery
     - partition before
     - partition after
     - top before
     - top after
   * - setup, slow, max RC (ns)
     - -0.051
     - +0.104
     - +0.423
     - +0.341
   * - hold, fast, min RC (ns)
     - +0.113
     - +0.126
     - +0.053
     - +0.056
   * - cell area (um2)
     - 572,387
     - 570,954
     - 287,245
     - 286,200
   * - cells resized
     -
     - 746
     -
     - 293

Release 1.3's top went from +0.797 to +0.076 ns; this top keeps +0.341 ns
and sign-off reads +0.383 ns.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - partition 1.3
     - partition 1.4
     - top 1.3
     - top 1.4
   * - synthesized cells
     - 25,442
     - 25,442
     - 10,025
     - 10,059
   * - spare groups (cells, um2)
     -
     - 29 (580, 8,735)
     -
     - 25 (500, 7,530)
   * - die (um2)
     - 1,233,211
     - 1,244,374
     - 6,603,277
     - 6,655,219
   * - utilization at the floorplan
     - 61.72%
     - 61.95%
     -
     -
   * - setup / hold, sign-off (ns)
     - +0.187 / +0.116
     - +0.214 / +0.128
     - +0.103 / +0.068
     - +0.383 / +0.056
   * - power in sign-off's window (mW)
     - 23.35
     - 22.98
     - 102.2
     - 100.7

Every own check of the spared levels passed, each after its planted fault
(``make sp-checks sp-check-views``): floorplan, chains with the 58 unused
spare flops of the partition and the 50 of the top left out (282 in the
flat clock check), the chain check on a copy with a spare flop renamed outside
the prefix, flush, four-state reset, netlist BIST of 24 SRAMs, equivalence,
clocks, flat timing, shift drop, the spare check with its two faults, and 28
views. The gated-net list at the slow corner shows nets over 150 ps inside
the partitions' trees and on the ring clock mux (up to 171.5 ps), which the
target judges at the typical corner only.

Sign-off without ``--record`` passed every check at the partition but
``record``, and at the top every check but ``record`` and ``levels``, which
reads the partition's verdict. The recording runs follow in run 031.
