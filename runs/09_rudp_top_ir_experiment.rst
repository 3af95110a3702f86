rudp_top: wider partition TopMetal1 straps against the top's IR estimate
========================================================================

The top's IR estimate (``make ir-top``, run 07) misses its share of 0.64% by three to four times.
The inner partitions draw their current 1.6 mm north-south from the taps, and over the partitions
the only north-south metal is the partitions' own TopMetal1 straps, twelve of 10 um a rail. The
TopMetal2 widening of run 07 gained about a tenth, so the straps' width is what limits the drop.

We widened every partition strap to 30 um at the same centres (VSS at x = 33.6 + 128k um, VDD
64 um east), which leaves 34 um between straps. 30 um is the widest TopMetal1 that the kit takes
without slits (rule Slt.c.TM1), so a wider strap would need slits or a split into two lines. The
partition was rebuilt from its floorplan to its abstract on copies of the databases, and the top
from its floorplan to its final database and IR estimate, with the committed scripts changed only
in the grid. In the partition the change is one line of ``flow/rudp_link/grid.tcl``::

    add_pdn_stripe -grid core -layer TopMetal1 -width 30.0 -spacing 34.0 -pitch 128.0 -offset 24.0 -extend_to_boundary

The partition routed with no violations, worst setup 0.358 ns and hold 0.093 ns. Its rails still
reach each strap through stacks of six via columns, as before, so the stacks close no more Metal2
to Metal5 tracks. The Metal5 straps over the SRAMs now land on TopMetal1 through 1,071 vias on VSS
(1,039 before) and 1,062 on VDD (unchanged). No signal uses TopMetal1 in the partition, and the
abstract carries the 30 um straps as its supply pins.

The top's grid reads the strap width from the abstract, so its own TopMetal1 took 30 um too, in the
strip and band as well as in the joins. That routed with 12 violations left (TopVia1 and Via4 cuts at
x = 1401 um, y = 1629 to 1773 um), where the wider VDD strap in the band closes the band nets' way
past the east end of the range queue. We then kept the top's own straps and the band joins at
10 um and widened only the joins across the channels and margins (a ``top_strap_width`` setting and
a band case in the join loop of ``flow/rudp_top/grid.tcl``). That layout routed clean, with the same
single gcell edge one track over its adjusted capacity as before, and with no electrical violations
after the ECO stage.

========================================= ============= ================ ================
Figure                                    10 um straps  30 um, top 30 um 30 um, top 10 um
========================================= ============= ================ ================
Partition node, worst VDD / VSS (mV)      17.4 / 17.0   5.4 / 5.6        6.8 / 7.0
Partition node, worst VDD / VSS (%)       1.45 / 1.41   0.45 / 0.47      0.57 / 0.58
Worst cell, VDD / VSS (%)                 3.01 / 2.04   2.01 / 1.30      2.13 / 1.58
Block power in the estimate (mW)          262.1         262.9            267.8
Top router violations after the ECO stage 0             12               0
Top worst setup / hold after the ECO (ns) 0.428 / 0.014 0.178 / 0.072    0.220 / 0.042
========================================= ============= ================ ================

The first column is the estimate on the current final top with the committed grid. It differs from
the 2.64% and 1.98% of run 07 because the top was rebuilt since then. The block power moves by a few
milliwatts between columns because each rebuild places and buffers the top's own cells anew.

The partitions now sit within the top's share, and the worst drop has moved into the strip. The
worst VDD cell is at (1563 um, 2695 um) and the worst VSS cell at (1591 um, 1459 um), both fed
over the rails from the strip's two 10 um straps. The next step is a strap pair at the strip's east
edge, or wider straps in the strip, which costs the strip's vertical TopMetal1 tracks.

Not checked: the kit's DRC on a GDS of either level (TopMetal1 width, space, slits and density;
with 30 um straps the straps alone cover 47% of the partition, so fill must leave the global
density under 70%), the sign-off IR and current-density checks, timing in every mode, and the
partition's own drop with the new straps. The figures are the flow's estimate with each partition
as its planned cells at one node, not the full-load workload.
