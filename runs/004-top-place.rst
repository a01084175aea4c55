004 Top through detailed placement
==================================

The first run of the integrated top (commit c9c3c46) at full size, with the
four partitions placed as the macro views of run 003. The top's own paths
meet setup with 1.39 ns to spare, but the flow reads a worst slack of
-1.79 ns on paths from the ring ports, which come from the constraints as
the flow reads them and not from the design.

Figures
-------

================================ ==========================
Figure                           value
================================ ==========================
synthesized cells (own)          12,062 (3,007 flops)
synthesized cell area            226,944 um2
die                              2,319.4 x 2,449.4 um (5.68 mm2)
core                             2,299.2 x 2,426.8 um
partitions and SRAMs             4.678 mm2
utilization at floorplan         29.2%
cell area after placement        288,281 um2
utilization after placement      37.0% (89.0% with macros)
density overflow at the end      0.100
worst setup slack, as read       -1.793 ns (TNS -331 ns)
worst setup slack, clocks only   +1.386 ns
worst hold slack (ideal clocks)  +0.109 ns
supply taps                      VDD and VSS at 431/401, 1211/1241 and 2051/2021 um, west and east
================================ ==========================

The die is near square (width over height 0.95) and 10% smaller than the
plan's 6.3 mm2, since the partitions came out at 1.12 mm2 for 25,603 cells.
The top's utilization is low because its size follows from the partitions,
the 300 um band and the 170 um east strip.

Paths that fail as read
-----------------------

Every failure lies in the path group of the clock-crossing
``set_max_delay 8.0``, and the 200 that the report lists end in ``u_ring``
(128 of them at
``u_ring.u_regs.freq_words``, the rest at ``dwell``, ``phase``, ``prn``,
``u_node.frame_addr`` and ``u_node.ring_out_data``) or at the
``ring_out_data`` ports::

  Startpoint: ring_in_valid (input port clocked by ring_clk)
  Endpoint: u_ring.u_regs.freq_words[40]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk)
  Path Group: path delay
                            8.000    8.057 ^ input external delay
                                     9.425   data arrival time
                            8.000    8.000   max_delay
                                    -1.793   slack (VIOLATED)

The flow reads the functional constraints with scan mode free, so the
ring clock multiplexer ``u_test.u_ring_clock_mux.u_cell`` passes both
``ring_clk`` and ``clk`` to the ring domain, and every ring register is
clocked by both. A path from a ring input (8 ns after ``ring_clk``) to such
a register then falls under the 8 ns bound for crossings from ``ring_clk``
to ``clk``, which it cannot meet. The same endpoints meet their own
``ring_clk`` check with +9.97 ns. The fix belongs in the constraints: the
flow's reading must keep the multiplexer's two clocks apart (its select held
in the flow too, or the two clocks at its output made exclusive), while
scan enable stays free for repair.

Worst paths of the design
-------------------------

- ``rpt_ready`` to ``u_peak.rpt_data[27]``, +1.386 ns: the report port's
  4.0 ns input budget and eight levels of logic in the peak sorter's report
  multiplexer.
- The sample buffer's read paths, ``u_smp_buf.u_sram2.u_macro`` to
  ``u_smp_buf.capture[87]`` and to ``u_bist.sram[2].u_mbist.captured[23]``,
  +1.416 ns after the 256x32 access time.
- Register to register, the peak sorter ``u_peak.entry_cell[12]`` to
  ``u_peak.move_cell[23]`` with +1.885 ns.
- Into the partitions, ``u_test.u_mode_sync.q`` to the ``test_mode`` pins
  (+1.826 ns at ``u_part2``) and ``rst_n`` to the partitions (+2.002 ns).

Not checked
-----------

The partitions are timed by their slow-corner model from run 003, written
on ideal clocks from the placed partition, so paths inside them are not
seen here and flat timing was not run. No clock tree, hold repair or routing
was run, and the scan data pins are open until the chains are stitched.
