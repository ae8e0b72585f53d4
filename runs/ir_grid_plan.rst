Top power grid and bumps, second pass
=====================================

This is the top grid of commits 45e8f78 and 1363cd9, written as it should
stand in the specification's power grid section. The partition's own grid
and its M6 pins are unchanged by it.

Grid
----

The partitions have their power pins on M6, 0.288 um straps with VSS and VDD
0.384 um apart on a 5.4 um pair pitch across the whole partition. The top
joins them from M7 and carries the current up through M8 and M9 to the bumps.
Over each partition the top draws its own M7 straps, as dense as the layer
allows, and elsewhere keeps the sparse M7 of the first pass, because the
channels carry the top's symbol buses on M7.

=================  ==========  ================  ===========  =================================
Layer              Width (um)  VDD to VDD (um)   Each rail    Where
=================  ==========  ================  ===========  =================================
M1, M2             0.018       0.54 (rows)                    spine and channels
M5                 0.12        5.4               2%           spine and channels
M6                 0.288       5.4               5%           spine and channels
M7                 0.544       10.8              5%           spine and channels
M7                 0.544       1.35              40%          each partition, 7.7 um from its
                                                              west edge to 8.3 um from its east
M8, M9             2.0         6.0               33%          whole die
=================  ==========  ================  ===========  =================================

VDD and VSS alternate on every layer. M7 cannot be drawn wider than
0.544 um, so the straps over a partition stand 0.131 um apart, which leaves
no M7 track between them. The top needs none there, because it has no
horizontal layer over a partition and its buses reach the partition edges in
the channels and the free 7.7 and 8.3 um at each end. Each of a partition's
16 M6 pins of a rail is crossed 93 times, every 1.35 um, where the first pass
crossed it 13 times. M8 and M9 are at their 2.0 um maximum width with the
1.0 um spacing that the deck asks between straps that wide, so each rail has a
third of each layer. The V6 and V7 arrays keep a 0.078 um cut pitch and V8
0.114 um, as in the first pass.

The IR solver draws a block instance's whole current at the middle of each of
its supply pin shapes, so the top's sign-off run loads each partition at the
middle of its M6 pins. One M7 VDD strap lies on that line and one VSS strap
0.64 um off it.

Bumps
-----

The bumps sit on a 50 um pitch, VDD and VSS in a checkerboard, 4 rows of 12
and 24 a rail. The rows are centered on the die (y = 28.56 to 178.56 um), so
the symbol SRAMs, which are the partitions' hot spots along the die's north
and south edges, lie about 8 um beyond the outer rows. Along a row the
rails alternate every 50 um, so a column placed on an SRAM would leave the
other rail 50 um away. The columns are therefore placed with the SRAMs of the
first partition (36 um from its west edge) midway between a VDD and a VSS
bump, and the first column moves onto the nearest VDD strap (x = 20.03 um
in the bump sources of the clean-checkout build of b71b539). The partition
pitch is three bump pitches and 1.4 um, so every partition's
SRAMs land within about 5 um of that midpoint.

A bump's 16 um footprint lands on the two or three M9 straps of its rail
under it. The sign-off turns each source point into a square of the strap's
width, so the contact with each strap is given as seven 2.0 um squares along
it, 0.29 um apart, which is 392 VDD and 448 VSS points in all.
``make top-bumps`` writes them into the top's sign-off configuration from the
floorplan's own M9 straps.

Drop on the placed top
----------------------

Each trial rebuilt the grid on the first pass's placed top (3_place.odb) and
ran ``make ir-trial`` (the top loaded and fed as its sign-off run does it, at
the workload power) and ``make ir-sum`` (each partition fed at its own
crossings, at 1.25 times). The sum used the first pass's routed partition,
with its default-width grid, and the top's cells at default activity
(4.2 mW), so its figures are estimates. Every figure uses the sign-off's
layer resistances.

===================================  ===============  ==================
Trial                                Top, VDD / VSS   Sum, worst (top)
===================================  ===============  ==================
First pass, routed                   3.52% / 3.72%    5.94% (28.4 mV) [1]_
M7 2.7 um a rail, sources spread     1.39% / 1.29%    3.61% (18.4 mV)
Bump columns against the SRAMs                        3.32% (16.5 mV)
M8 on the 6.0 um pair period                          3.17% (15.5 mV)
M9 on the 6.0 um pair period                          3.11% (15.0 mV)
M7 1.35 um a rail (committed)        1.39% / 1.31%    2.74% (12.5 mV)
===================================  ===============  ==================

Each row keeps the changes above it. The second row kept the first pass's
bump columns, and the top figures of the rows between were not run.

.. [1] From the first pass's own ``make ir-sum``, with the extraction rules'
   M8 and M9 resistance and one 1 um source a strap.

The limits are 1.8% for the top at the workload power and 3% for the sum at
1.25 times. With the committed grid the top's part of the sum is at most
12.5 mV at 1.25 times (1.43% at the workload power), inside the top's share.
The worst sum is at ``u_subcarrier3``, 6.67 mV in the partition and 12.52 mV
at the top, at its ``u_sram_low``. The partition's part, 5.6 to 6.9 mV at
1.25 times, is still over its 0.75% (5.25 mV), which the partition's own
grid has to close.

Routing room
------------

A global route of the placed top with the committed grid (``global_route``
with the flow's 0.25 layer adjustment, M2 to M7) has no overflow on any layer,
and M7 carries 1.3% of its capacity. None of its 43 M7 guides lies over a
partition between the free ends. The router counts only part of the new
straps against M7 (its M7 capacity fell from 674,811 to 649,669), so the
check rests on that and on where the first pass routed M7: all of its
4,524 um of M7 signal wire lies in the channels and at the partitions' ends.

Not checked
-----------

The new grid has not been through DRC. By the deck's rules as read, M7 needs
32 nm between straps and M8 and M9 1.0 um between 2.0 um straps. The trials
ran on a placed database without clock and hold buffers, so the 4.4 mW that
the top's power table gives those buffers was shared out over the cells
present, in proportion to their own power.
