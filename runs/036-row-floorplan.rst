036 Derivative top in a row (acq_top_row)
=========================================

The derivative top of release 1.5 is built by ``make row-gds`` from the ECO's
patched sources (``make mo-src``) with the spared partition's views, in
``build/acq_top_row`` at four threads (settings in ``flow/acq_top_row``).
Synthesis gives 10,102 cells and 217,026 um2 without the partitions. The
floorplan is the one derived in the specification, section "Release 1.5":
die 4,779.84 x 1,496.88 um (7,154,847 um2, limit 7,275,000), core 4,679.04 x
1,391.04 um, band 272.16 um, partitions MX, R180, MX, R180 at y = 325.08 um,
the four 256x32 MX against the band's south edge at x = 50.40, 1,518.24,
2,674.56 and 3,782.40 um, and 69 spare groups. Utilization is 19.3% at the
floorplan, since the slot and not the cell area sets the outline.

First placement
---------------

The first placement ran with no guide for the units. The placer put the
sorter and the report buffer together east of the middle (x = 3,716 um) and
split the read-out and broadcast paths into short hops at the partitions'
pins. Every long path met with at least 1.3 ns to spare (``make
row-long-paths`` reads the worst path of each group on the placed database
with its start-to-end length):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Path (first placement)
     - Length (um)
     - Slack (ns)
   * - stream's write to the east SRAM (``u_sram3``)
     - 3,291
     - +1.914
   * - ``u_sram0`` read to its capture
     - 303
     - +1.472
   * - ``u_sram3`` read to its capture
     - 1,146
     - +1.339
   * - capture registers to the source
     - 176
     - +2.859
   * - broadcast to ``u_part0`` / ``u_part1`` / ``u_part2`` / ``u_part3``
     - 240 / 30 / 751 / 1,059
     - +5.968 / +6.206 / +5.348 / +5.318
   * - read-out registers to the sorter
     - 2,244
     - +2.877
   * - source to the broadcast registers
     - 1,860
     - +5.092
   * - sorted entries to the report buffer
     - 261
     - +6.724
   * - report buffer to the ``rpt`` ports
     - 783
     - +2.235

The sorter at the east end is what the design review (J3) ruled out, and the
SRAM captures stood up to 1.1 mm from their macro.

Regions and the first global route
----------------------------------

Regions then guided global placement: the source, read-out registers and
sorter within 300 um of the middle channel, the report buffer at the band's
east end, the skid buffer at the west end, each SRAM's captures north of it.
Three faults followed, each found in the reports:

- Repair put the buffers that it added into the region of their driver. The
  internal scan enable tree from ``u_test`` ended at the source region's
  edge, with ``buf_1`` cells driving 0.36 pF across 1.8 mm (setup -7.018 ns
  at placement). The regions now guide global placement alone and are
  removed after it.
- The first global route overflowed (``GRT-0116``, up to 398% near
  (2,779, 331) um): 1,419 nets crossed x = 2,772 um, over the east inner SRAM,
  against 906 tracks there (Metal3 above the macro and Metal5 across the
  band). Tracing each net back through its buffers gave 337 from the report
  buffer's entries (``entry_metric``, ``entry_cell``), 172 from the sorter's
  own logic, which global placement had spread towards the report buffer,
  and cluster B's broadcast and read-out. The plan counted cluster B's wires
  past the inner SRAM but not the entries' transfer to the east end.
- The BIST controller of ``u_sram3`` stood about 1 mm away, and recovery's
  slack on sign-off's maximum extraction fell to +0.027 ns on its captures.

The report buffer's entries and the whole sorter now stand at the middle
with the source; only the report port's registers (``rpt_data``,
``rpt_valid``, ``word_index``) stand at the east end, one word's register
transfer from the entries. The ring node, the TAP and the test control moved
west of the middle, and each SRAM's BIST controller and wrapper cells joined
its capture region. Nets across a vertical line:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Placement
     - x = 1,800 um
     - x = 2,772 um
     - x = 3,950 um
   * - report buffer at the east end
     -
     - 1,419
     -
   * - report entries at the middle, sorter logic free
     - 825
     - 1,475
     -
   * - sorter and entries held at the middle (this layout)
     - 542
     - 550
     - 146

Routed layout
-------------

Sign-off's slack check of the first routed layout found ``scan_in[11]`` 7 ps
short of hold into ``u_part1/scan_in[4]`` in shift and capture at the fast
corner, behind its one delay cell, with the partition clock reaching the pin
0.67 ns after ``clk``. Each of the 28 partition scan inputs now has a second
delay cell (``flow/acq_top_row/grt.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (commit ``8d313b1``)
     - Flow
     - Sign-off (``--only slack,electrical``)
   * - Setup, slow
     - +0.455 ns
     - +0.179 ns
   * - Hold, fast
     - +0.096 ns
     - +0.014 ns
   * - Router violations, antenna
     - 0, 0
     -
   * - Electrical
     -
     - 37 of 37 items pass
   * - Recovery on sign-off's maximum extraction
     - +0.705 -> +0.262 ns
     -
   * - Hold cells
     - 0.31% of cell area
     -

The long paths on the global route (``grt`` stage):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Path (this layout)
     - Length (um)
     - Slack (ns)
   * - stream's write to ``u_sram3``
     - 3,542
     - +1.957
   * - ``u_sram0`` / ``u_sram3`` read to its capture
     - 373 / 168
     - +1.565 / +1.681
   * - capture registers to the source
     - 661
     - +3.356
   * - broadcast to ``u_part0`` / ``u_part1`` / ``u_part2`` / ``u_part3``
     - 2,159 / 2,044 / 1,896 / 2,076
     - +3.248 / +2.289 / +3.485 / +3.637
   * - read-out of ``u_part0`` / ``u_part1`` / ``u_part2`` / ``u_part3``
     - 1,037 / 779 / 874 / 923
     - +4.356 / +3.792 / +3.479 / +3.723
   * - sorted entries to the report entries
     - 20
     - +6.660
   * - report entries to the port registers
     - 1,983
     - +3.924
   * - port registers to the ``rpt`` ports
     - 543
     - +2.568

Every long path closes by placement and buffering, so no register stage was
needed. Not judged here: the clock branches' balance, the drop and the spare
reach, which the own checks and the whole sign-off judge.
