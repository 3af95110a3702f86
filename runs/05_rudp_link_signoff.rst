rudp_link: first whole sign-off run
===================================

The first whole run of ``signoff run signoff/rudp_link.toml`` judged the final partition of commit
872611e (die 1540 x 718.20 um, 17,347 placed cells, 1,746 decap cells, 196 spare cells) on
``6_final.def`` and ``6_final.gds``. It ended ``SIGNOFF FAIL`` with 26 groups passed and three
failed. The group lines are in ``05_rudp_link_signoff/summary.txt``::

    FAIL  drc          3 of 8 items passed, 1223 s
    FAIL  mutants      1 of 2 items passed, 1584 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rudp_link (not signed off): 26 passed; failed: mutants, drc, record

Timing, LVS, routing, antennas, the grid, IR and power passed.

========================= ======== ======== ========
Mode, corner              Setup    Hold     Limit
========================= ======== ======== ========
func, slow                0.521    0.247    0
func, typical             1.605    0.140    0
func, fast                2.185    0.066    0
scan_shift, slow / fast   13.108   0.066    0
scan_capture, mbist       as func  as func  0
========================= ======== ======== ========

Static IR drop was 0.725 mV (0.06% against 0.96%) on the full-load workload at 10.74 mW, and the
port-register skew 0.074 ns against 0.5 ns. The project's own checks on the same layout and the
run's netlist and parasitics passed: utilization 52.87% (53 +/- 1), decap 5.20% (at least 5),
spare cells 1.13% in 26 groups with no cell farther than 133.8 um (150), four scan chains of 870
and 871 flops flushed, worst supply current density 10.5% of the DC limit at 1.25 times the load
(70), and no clock-path slew limit in any mode's constraints, so none to measure.

The DRC misses were fill density and spacing (run 03 has the fix) and TopMetal2 density, which the
partition leaves to the top. The mutant draw caught 25 of 30 against 26, which is work for the bench.
``record`` failed because ``runs/signoff.csv`` had no row yet. It stays open until a whole run can
record the partition's figures with ``--record``. The three open rows are in ``signoff/pending``.
