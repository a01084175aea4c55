032 Metal-only ECO on the spared top
====================================

The ECO stage (``make mo``, ``mo/stage.mk``) makes level ``acq_top_mo`` from
the routed spared top of run 030. It synthesizes the patched top
(``mo/rtl.patch``: STATUS[3] IDLE and revision 2) with the partition as a
black box and the logic held to the spare groups' cell kinds, compares the
result with the base netlist register by register from shared cut points,
and maps what differs onto free spares of the nearest group. It then opens
the used spares' ties, moves the four revision nets to their other tie
cells, routes the touched nets again and writes the GDS. The whole stage
takes about a minute at four threads.

Patch
-----

The comparison found two new registers and one changed one::

  register_added u_ring.u_cdc.ring_idle$_DFFE_PN0P_ spare_g15_flop0
  register_added u_ring.u_cdc.snap_idle$_DFFE_PP_ spare_g15_flop1
  register_changed u_ring.u_node.ring_out_data[3]$_DFF_PN0_

Copying the changed register's fan-in cone would have cost about 25 gates
(tried on release 1.3's top). The stage mends it inside its old cone instead,
with an ``a21oi`` and an inverter that bring in ``ring_idle`` on a STATUS
read, and proves the mend before it takes it. IDLE itself is the group's
``nor2`` of the engine gate enable and REPORT_FULL. All seven spares come
from group 15, the nearest to ``u_ring.u_cdc``:

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Spare
     - Cell
     - Use
   * - ``spare_g15_nor0``
     - ``nor2_1``
     - IDLE from ``engine_enable`` and REPORT_FULL
   * - ``spare_g15_flop1``
     - ``sdfrbp_1``
     - ``snap_idle``, clocked from the snapshot's gated clock through the
       new leaf, reset held inactive by the group's ``tiehi``
   * - ``spare_g15_buf``
     - ``buf_2``
     - new clock leaf off ``clknet_0_u_ring__0008_``, since no leaf of the
       snapshot's gated clock nearby had room
   * - ``spare_g15_mux``
     - ``mux2_1``
     - load enable of ``ring_idle``
   * - ``spare_g15_flop0``
     - ``sdfrbp_1``
     - ``ring_idle``, on ``clknet_leaf_39__0847_`` (7 to 8 sinks), with
       the ring register's reset
   * - ``spare_g15_aoi``, ``spare_g15_inv1``
     - ``a21oi_1``, ``inv_2``
     - bit 3 of the ring node's read data

Both flops join chain 30 between two chain flops, neither after a
synchronizer's first stage nor at a chain's end: ``dwell[6]`` to
``spare_g15_flop0`` to ``dwell[7]``, and ``snap_status[0]`` to
``spare_g15_flop1`` to ``snap_status[2]``. The chain grows from 745 to 747
flops, and the stage writes the new chain record.

Routing
-------

The detailed router put long new nets on Metal5 although their guides kept
to Metal4; ``set_routing_layers`` did not hold it, and a lower top layer
rerouted about 9,900 nets. Temporary Metal5 blockages over the free space
around the changed nets, 0.45 um clear of every shape there, and removed
before antenna repair, kept them down (0.25 um moved 375 nets and cost 32 ps
of hold; 0.65 um let new wire onto Metal5). Antenna repair may only insert
jumpers, and found nothing to repair.

::

  PASS cells_added          0
  PASS cells_removed        0
  PASS cells_resized        0
  PASS cells_moved          0
  PASS nets_rerouted        31
  PASS upper_layers         0 changed nets with more than 20 um above Metal4
  PASS spares_used          7 of at most 20
  PASS masks                Via4, Metal4, Metal1, Via1, Via3, Metal3, Metal2, Via2

Of the 31 nets routed again, 26 are the touched ones and 5 are emptied tie
nets and neighbours. The GDS comparison (``scripts/gds_compare.py``) finds
one cell that differs, the top, and changes on eight layers, fewest first:
Via4 (2 shapes), Metal4 (32), Metal1 (34), Via1 (45), Via3 (59), Metal3 (98),
Metal2 (136) and Via2 (141). Its planted faults (``make
mo-gds-compare-fault``) fail as they must: a cell moved by one site (Activ,
GatPoly, Cont, NWell, pSD), a GatPoly shape moved inside a kit cell, and a
missing file.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - setup base (ns)
     - setup ECO (ns)
     - hold base (ns)
     - hold ECO (ns)
   * - func, bist
     - +0.644
     - +0.643
     - +0.090
     - +0.091
   * - shift, capture
     - +1.945
     - +1.945
     - +0.095
     - +0.095

These are the flow's figures (setup at the slow corner, hold at the fast
corner, on the flow's extraction). The worst new path has +0.139 ns of hold
in shift and capture and +5.8 ns of setup.

The first netlist named the ``tiehi``'s new net as the cell itself, which
sign-off's netlist reader refused; the stage now never gives a net a cell's
name. Not tried on this design: the fallback that copies a cone, a new
reset or scan-enable leaf, and an antenna repair with jumpers.
