rudp_top: TopMetal2 grid and the IR estimate
============================================

The top's share of the static drop is 0.64% at the full-load power. The supply enters at five
TopMetal2 taps a rail, three on the north edge and two on the south edge, and reaches the middle of
the column through the partitions' TopMetal1 straps, which the top joins across the channels and
the band. TopMetal2 runs east-west over everything and ties each partition's straps to the next.

The first grid used pairs of 10 um TopMetal2 lines, 10 um apart, on a 60 um pitch (33% of the die).
TopMetal2 may cover up to 70% of the die, and the kit asks 5 um between lines wider than 5 um that
run side by side for more than 50 um. The lines are now 14 um wide, 5 um apart within a pair and
9 um between pairs, on a 42 um pitch (67% of the die). The taps grew with the lines to 14 um, so a
tap still meets a strap end with a via of its own width.

The estimate is the flow's own (``make ir-top``): the top's cells from the timer at an activity of
0.2, each partition as its planned 14,000 cells at the top's average power a cell plus its three
SRAMs, drawn at one node in the middle of the partition. It is not the sign-off figure, which
needs the full-load workload on the final netlist, and the sign-off ir check was not run::

    ir: top cells 42.35 mW over 21673 cells, macros 6.68 mW each, partition 47.38 mW, block 258.63 mW
    VDD worst static drop 31.70 mV, 2.642% of 1.20 V, at 258.6 mW for the block
    VSS worst static drop 23.80 mV, 1.983% of 1.20 V, at 258.6 mW for the block

=========================================== ================== ==================
Figure                                      10 um / 60 um      14 um / 42 um
=========================================== ================== ==================
TopMetal2 cover of the die (%)              33                 67
Partition node, VDD / VSS (mV)              19.5 / 20.0        17.2 / 16.8
Worst cell, VDD / VSS (%)                   2.84 / 5.00        2.64 / 1.98
Block power in the estimate (mW)            267.9              258.6
=========================================== ================== ==================

The first column is the first routed layout on the 703.08 um partition views, the second the
final layout on the 718.20 um views, so the cell figures differ in more than the grid. Widening
TopMetal2 gained about a tenth at the partitions, so the east-west spread is not what limits the
drop. The current of the inner partitions has to come 1.6 mm north-south through TopMetal1, and
at 0.021 ohm a square the twelve 10 um straps of a rail across one partition alone are about
0.13 ohm. The worst cells sit in the band beside the east end of the range queue (1400 um,
1705 um), where the queue's halo has taken the nearest VDD strap and the rails reach the next one
over 100 um of Metal1, and, in the previous run, at the strip's east edge, where the last VSS strap
straddles the core's edge.

The estimate misses the budget by about four times. Still open: a TopMetal1 strap pair at the
strip's east edge and beside the band's macros (which costs vertical tracks in the strip), wider
straps in the partitions, which the partition owns, and the sign-off ir check with the real
workload. Current density was not checked.
