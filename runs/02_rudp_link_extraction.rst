rudp_link: routed stages timed without their extraction
=======================================================

The first run of the new ECO stage reported a worst setup slack of 0.651 ns, a worst hold slack of
-0.470 ns and 128 electrical violations on a layout that sign-off had passed. The routed stages ran
``extract_parasitics`` without ``-for_timing``, which leaves the result for a later SPEF and hands
the timer nothing. The route stage therefore reported its global-route estimate, and every later
session (ECO, views, mode timing, clock report) timed the layout with no wires at all. The
partition's timing views were written the same way.

Every routed timing step now extracts with ``-for_timing``, and the stages are written before
extraction. Of the 128 violations, all that remained with wires were the capacitance limits of the
SRAMs' read data pins, which no wire meets in the flow's views. The ECO stage leaves macro pins out
of its count, and sign-off's electrical check passes them against the kit's views.

============================== ============= ============
ECO stage on 5_route           Without wires With wires
============================== ============= ============
Worst setup (ns)               0.651         0.301
Worst hold (ns)                -0.470        0.071
Electrical violations          128           0 (macro pins aside)
============================== ============= ============

The views written before this fix were timed without wires and must not be used by the top.
