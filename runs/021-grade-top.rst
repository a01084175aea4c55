021 Top of the 133 MHz grade
============================

The grade's top is release 1.1's patched top (the report set) built in full
with ``clk`` at 7.5 ns in ``func`` and ``bist`` (level ``acq_top_133``),
around the grade's partition through that partition's views.
Synthesis gives 12,022 cells (12,018 by sign-off's count) and 226,125 um2 against 11,997 cells and
225,706 um2 for release 1.0's top at 8 ns. The floorplan scripts place the
four partitions by query, so the die grows with the partition to
2,511.36 x 2,646.00 um (6,645,059 um2, goal 6,550,000 to 6,682,000 um2).
The whole flow takes about 30 s at 4 threads.

Runs
----

Sign-off's slack check (``--only slack``) on each routed top, with the
partition's views as given:

.. list-table::
   :header-rows: 1
   :widths: 8 40 16 16 20

   * - Run
     - Settings
     - Setup (ns)
     - Hold (ns)
     - Hold cells
   * - 021a
     - release 1.0's top settings at 7.5 ns
     - +0.300
     - +0.030
     - 0.22%
   * - 021b
     - hold repaired to 0.15 ns
     - +0.143
     - +0.102
     - 0.41%
   * - 021c
     - as 021b, around run 020h's partition
     - +0.349
     - +0.122
     - 0.45%

In run 021a the worst setup is the read of the sample buffer's SRAM 2 into
its BIST capture (``u_bist.sram[2].u_mbist.captured[16]``), and the worst
hold the BIST address into SRAM 3 (``u_bist.sram[3].u_mbist.addr[1]`` to
``u_smp_buf.u_sram3`` ``A_ADDR[1]``), the same registers as run 016's top
hold row 1 at 8 ns. Run 021b repairs hold to 0.15 ns, as the partition does,
and leaves both margins above 0.1 ns. Runs 021a and 021b stand around
run 020e's partition. Run 021c is the grade's top: the same settings around
the final partition of run 020h, whose views the top reads, with its
whole sign-off in run 022 (hold cells from the clock check, 0.45%).

Scan inputs in func (run 016's top rows 1 to 4)
-----------------------------------------------

At 8 ns the top's ``scan_in`` ports were the top's worst setup in ``func``
and ``bist``, because the partition's ``scan_in[0]`` had no buffer at its
pin and its view gave 102 fF of pin capacitance. In the grade's partition
every scan input has its port buffer at the pin (the grade's clock tree
stage also puts a buffer at any scan input whose first cell stands more
than 30 um away, and found none), and the view gives ``scan_in[0]`` 4.3 fF.
The 40% budget gives 0.2 ns back at 7.5 ns. On the flow's extraction the
worst scan input path in ``func`` now has 1.037 ns (``scan_in[25]`` into
``u_part3/scan_in[4]``) against 0.511 ns at 8 ns in release 1.0's top::

  scan_in[25] (in)                               3.000   input external delay
  rebuffer2179/X (sg13g2_buf_1)          0.667    5.953
  rebuffer540/X (sg13g2_buf_1)           0.577    6.530
  hold_scan4096/X (sg13g2_dlygate4sd3_1) 0.786    7.316
  u_part3/scan_in[4] (acq_part)                   7.316
                                                  1.037   slack (MET)
