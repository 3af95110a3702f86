Both levels: whole sign-off runs on the final GDS
==================================================

We ran the whole sign-off of ``rudp_link`` on its final filled GDS (scripts of
commit 5f39e5e, RTL of 7b2797f) with ``--record``, and then the whole sign-off
of ``rudp_top`` on a top rebuilt from global placement with the scan change
below (commit 85daf4b, in ``build/flow_top2``), with the partition's run as
its ``report``.

The first top run found that equivalence failed on 16 macro inputs,
``u_link0/scan_in[0]`` to ``u_link3/scan_in[3]``. The link ports' flops had
been stitched ahead of each partition's chains, so those pins took top flops
in place of the RTL's port nets, and sign-off compares every macro input.
The segments now sit behind the partitions' chains: only ``scan_out`` is
rewired, which sign-off leaves out of the comparison. The same run also
showed ``host_wlast`` as an unlisted constant output, which the interface
requires, so it is now listed under ``[[allow]]``.

::

    FAIL  equiv        5 of 6 items passed
            fail macros: 16 of 1412 macro inputs differ from the synthesised netlist: u_link3/scan_in[0], ...
    PASS  equiv        6 of 6 items passed          (after the change)

The partition's run ended with mutants and DRC open (TopMetal2 density, which
the top owns) and a stale pending row for ``record``, which was then removed.
The top's run passed equivalence, RTL, crossings, routing, antennas, slack in
all four modes at three corners, clocks, gate-level simulation and coverage.
It failed ``electrical`` on 142 unbuffered ports and ``lvs`` on the partition,
which sign-off takes as clean only after the partition's own DRC passes. Its
DRC with the extra rules had not finished when this record was written. Power
and IR ran in a run of their own once the partition's report existed::

    PASS  power        4 of 4 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 0.95533 % (at most 0.64), 11.5 mV at _21337_ (1564.97, 888.687)
    figures: power_mw=61.683

The flow's own estimate had read 3.01% at 262 mW, because it assumed far more
activity than the full-load run shows. Summed over both levels at 1.25 times
the load, the drop is 1.19% at that top cell and 0.17% at the partitions'
cells, against the requirement's 2%; the top's share of 0.64% is missed.

The project's checks on these layouts:

=============================== ============== ===================
Check                           Figure         Limit
=============================== ============== ===================
utilization, top                54.54%         54 +/- 1
utilization, partition          52.87%         53 +/- 1
channels                        11.34 um       at most 30
decap, top                      5.14%          at least 5
spares, top                     1.08%, 139 um  near 1%, 150 um
TopMetal2 wide-line spacing     0 faults       0
scan shift, 20 chains           longest 975    at most 1,000
four-state reset, RTL and net   0 unknown      0
idle standard-cell power        12.43%         at most 15
IR summed over levels, x 1.25   0.168%         at most 2
current density, x 1.25         38.49%         at most 70
flat timing across levels       -0.056 ns      at least 0
=============================== ============== ===================

The flat timing miss is a hold path from ``link2_tdata[21]`` into
``u_link2/u_link_rx.main_data[21]`` at the fast corner. That flop's clock
arrives 0.26 ns after the mean register arrival that the port budget counts
from, which the top's clocks check allows, while the partition repaired hold
against its own mean only. The fix is a hold margin on the partition's link
inputs for that skew, which needs a new partition layout and was not done.
