rudp_top: outline at 54% and the strip's congestion
===================================================

The first top layout on stand-in partition views was placed at 46.6% utilization. Its strip was
172.6 um wide, because the floorplan script made the strip wide enough for the partitions' nets
beside the descriptor row as well, and the descriptor row (two 784.5 um macros side by side) is
wider than a partition. Its global route still left 104 congested gcells, 73 of them in the strip.

The outline is now derived from the measured area. The column of four partitions, two channels
and the band fixes the core's height, and the width follows from the free area that the routed
cells need at 54%. The strip is what this width leaves east of the column, and the descriptor row
then overhangs the column and leaves a passage beside it for the south pair's nets. The growth
from the scan-swapped netlist to the routed cells was measured on the partition's final views
(321,500 um2 to 418,800 um2, 30%) and replaces the earlier allowance of 15%::

    floorplan: core height 3277.26 um = 4 x 718.20 partition + 2 x 11.34 channel + 381.78 band
    floorplan: core width 1708.80 um for 774084 um2 free, strip 168.8 um, passage beside the descriptors 129.8 um (its nets need 61.7 um)
    floorplan: expected utilization 54.0%

The first route at this size (strip 140.5 um, channels 26.46 um, passage 91.5 um) overflowed 852
gcells by 1,031 tracks in all, almost all vertical, in the passage and in the strip just south of
the band, where every net of the south pair turns north. The congestion map showed three causes,
each fixed at its source:

* The passage was narrow. The channels between the partitions of a pair now have three rows
  (11.34 um), which carry only the supply joins and a few nets, and the descriptors abut, since
  their short edges have no pins. The passage has no rows and no cells, and soft blockages keep
  cells out of the strip's last 40 um before it and 40 um after it, and out of the first 12 um
  beside every partition's pin edge.
* Each rail reached the TopMetal1 straps through via stacks of six columns, which closed the
  vertical Metal2 to Metal5 tracks along every strap. One column is enough for the top's cells.
* The vertical layers kept 10 to 20% of their tracks in reserve. In the strip they carry the
  partitions' long nets with few pins, so Metal2 now keeps 5% and Metal4 and TopMetal1 none.

A thin halo between the south pair's top edge and the descriptor row also drew nets around the
partition's corner. Routing obstructions now close it. The strip check read an old congestion
report when the router wrote none, and now deletes it first.

============================= ========================= ==========================
Figure                        Stand-in views (before)   Final views (after)
============================= ========================= ==========================
Partition outline (um)        stand-in                  1540 x 718.20
Core (um)                     1712.64 x 3005.10         1708.80 x 3277.26
Strip / passage (um)          172.6 / 123.6             168.8 / 129.8
Channels / band (um)          11.34 / 381.78            11.34 / 381.78
Utilization (%)               46.6 (placement)          53.55 (routed, project check)
Global route, congested       104 (73 in the strip)     1 (none in the strip)
Router violations             not routed                0
============================= ========================= ==========================

The utilization check on the final layout reads 22,504 cells of 414,356 um2 over 773,791 um2 of
free core, 53.55% against 54 +/- 1. The growth on this run was 29%, a little under the 30% that the
outline allows, so the figure sits below the target. Between the first routes, single gcell edges
near the passage went one track over the adjusted capacity with free tracks left, as the placement
moved, so the passage has little margin for a larger netlist. Moving the descriptor pair was not
needed and was not tried.
