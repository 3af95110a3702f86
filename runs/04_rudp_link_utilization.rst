rudp_link: utilization and decap share
======================================

The project's checks on the first final layout found utilization at 54.53% against 53% within one
point, and decap at 4.76% against at least 5%::

    core 1046139.5 um2, 3 macros and partitions 351241.7 um2, 17492 cells 378953.8 um2
    1598 decap cells 18946.0 um2 of 397899.7 um2 standard-cell area

The floorplan sizes the core from the scan-swapped synthesized area with 15% of growth for the tree,
repairs and hold buffers. The routed partition grew by 18%, spare cells included. The route stage
kept decap at 5% of the other cells, while the check counts decap in the total, which gives
5/105 = 4.76%.

The growth allowance is now 1.19, and decap is kept at 5.2% of the cell area with decap counted in.
The core gains four rows, so the die grows from 1540 x 703.08 um to 1540 x 718.20 um. Its width and
the TopMetal1 strap positions stay as they were.

=========================== ============ ============
Figure                      Before       After
=========================== ============ ============
Die height (um)             703.08       718.20
Utilization (%)             54.53        52.87
Decap share (%)             4.76         5.20
Spare cells, farthest (um)  132.7        133.8
Flow setup / hold (ns)      0.301/0.071  0.371/0.092
=========================== ============ ============
