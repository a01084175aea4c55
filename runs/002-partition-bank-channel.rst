002 Partition bank channel
==========================

The four 256x32 banks form a 2x2 block in the partition's south-west
corner. Both rows face a 40 um channel, which held the only way out for
their pins. Placement timing was met (worst setup slack +0.40 ns), but a
trial global route after detailed placement overflowed at the channel's
east mouth, and its detours broke timing by several nanoseconds. The router
found 1,413 gcell edges over their adjusted capacity, by 3,634 tracks in
all, with the tightest area near (734, 158) um at the channel's mouth, and
the worst setup slack on its routes was -5.16 ns.

Diagnosis
---------

The placer fills the channel with the coherent unit and the tie cells of
the banks' unused pins (1,402 cells, 871 of them in ``u_coh`` and 441 tie
cells). Only 14 nets of the bank pins leave the channel, but 678 nets of
the cells inside it do. The channel's mouth is 50 um high between the
halos, and it can only be left horizontally on Metal1, Metal3 and Metal5,
because the banks block Metal1 to Metal4 and no vertical layer reaches
Metal5 over them. Logic north of the block was reached only round the
block's east end, so some BIST compare nets grew to 0.2 to 0.3 pF.

A density limit of 50% in the channel made it worse. The logic moved
out, 731 nets then had to cross the mouth where the router counted 198
tracks, and global routing failed.

Fix
---

The gap between the two bank columns became a second channel of 40 um,
which opens the horizontal channel to the north at the block's middle.
Nothing else changed. The top's sample buffer, which has the same shape,
got the same gap.

The trial global route used adjustments of 0.65 on Metal2, 0.5 on Metal3 and
0.15 above, and was run again without them.

================================ ============= ============= ============= =============
Bank channel, column gap (um)    40, 10        40, 10 (50%)  40, 40        60, 10
================================ ============= ============= ============= =============
worst setup at placement (ns)    +0.37         -0.62         +0.44         +0.41
edges over capacity, adjusted    1,413         failed        0             not run
worst setup at global route      -5.16         failed        -3.21         not run
edges over capacity, plain       73            not run       0             0
worst setup at global route      -9.03         not run       -0.94         -2.45
================================ ============= ============= ============= =============

An 80 um channel with the narrow gap also routed (worst setup -1.52 ns
plain), but a second 40 um channel costs less area and keeps every channel
at 40 um. The slack at global route is read before any repair there, on the
placement's buffers, and is shown only to compare the floorplans.

The runs used the partition's RTL before it was committed. Detailed routing
was not tried.
