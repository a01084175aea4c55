Spare maps
==========

These files are generated. The floorplan stage of each spared level
(``flow/spares.tcl``) writes its map to ``build/LEVEL/reports/spare_map.csv``,
and ``make sp-spare-maps`` copies the maps here, ``make row-spare-map`` the
derivative top's. ``make sp-spares`` and ``make row-spares`` fail when a
committed map differs from the floorplan's.

Each row is one spare cell: its group, the lower-left corner of its place in
um, its instance name and its cell. A group's two rows of cells start at the
group's first flop.
