rudp_top: whole sign-off run with every DRC deck
================================================

The top was judged whole with ``--record`` at commit 43f02aa, on the layout
of commit 5701ab1 (the layout of runs 14 to 16), with the partition's run of
``build/so_link5`` as its partition report. The machine had the 32 GB of
swap of run 16, and no other job of size ran beside the DRC. It is the first
whole run of the top in which every check ended::

    PASS  bench        16 of 16 items passed, 544 s
    PASS  slack        90 of 90 items passed, 600 s      setup +0.106 ns, hold +0.132 ns
    OPEN  lvs          12 of 13 items passed, 822 s      inside/rudp_link
    PASS  power        4 of 4 items passed, 914 s        62.1 mW on test=full_load
    PASS  gatesim      24 of 24 items passed, 1022 s
    PASS  ir           2 of 2 items passed, 1034 s       0.584% (VSS)
    PASS  mutants      2 of 2 items passed, 1478 s       28 of 30, 19 of 20 in control logic
    OPEN  drc          3 of 4 items passed, 10431 s
            fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: ...' [open: tool: ...]
    OPEN  levels       0 of 1 items passed               build/so_link5/report.json says OPEN
    SIGNOFF OPEN rudp_top (not signed off): 27 passed; open: drc, lvs, levels

========================= ========== ==========================================
Deck                      Markers    Note
========================= ========== ==========================================
wells (NW.b, NW.b1)       0
front (main deck)         0
back (main deck)          8,192      metal1_pin_Offgrid inside the kit SRAMs of
                                     the partitions only (``tool:`` row)
density                   0
extra 0 to 5              0          extra 0 ended after about 2 h 23 min
========================= ========== ==========================================

Every failure is on the pending list, so the verdict is OPEN rather than
FAIL (run 15 was FAIL on the DRC that the memory limit stopped). The three
open items are those of runs 15 and 16: the SRAM pin grid ``tool:`` row, and
the partition's LVS item and levels check, which follow from the partition's
TopMetal2 density row. The recorded figures equal those of run 15, so
``runs/signoff.csv`` did not change.

Tool rows tried again
---------------------

Both ``tool:`` rows were tried again with sign-off 1.6d. This run read the
same 8,192 off-grid markers inside the partitions' SRAMs. The partition's DRC
alone (``signoff run signoff/rudp_link.toml --only drc``, 716 s) read the
same 0% TopMetal2 density::

    OPEN  drc          3 of 4 items passed, 716 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (770.00, 359.10) in rudp_link [open: tool: ...]

Not run here: the project checks, which ran on this layout in run 14 and
whose inputs have not changed since.
