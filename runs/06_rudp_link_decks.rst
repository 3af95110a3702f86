rudp_link: DRC and LVS on the final fill
========================================

Run 05 failed the deck on Metal1 density and on fill spacing (run 03 gives the cause and the fix).
The DEF was left as it was, so only the GDS changed, and ``--only drc,lvs`` judged it again at commit
5f39e5e. A second whole run could not start, since the top's whole run held the machine's one slot.

::

    PASS  lvs          12 of 12 items passed, 549 s
    OPEN  drc          3 of 4 items passed, 808 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open]

The deck's density report is in ``06_rudp_link_decks/density.txt``.

========== ========== ==========
Layer      Run 05     Run 06
========== ========== ==========
Activ      36.34      36.49
Metal1     34.34      35.19
Metal2     36.29      36.50
Metal3     36.83      36.98
Metal4     51.20      51.45
Metal5     47.57      47.86
TopMetal1  41.47      41.47
TopMetal2  0.00       0.00
========== ========== ==========

The fill spacing markers (55 on Metal2 to Metal4) are gone and LVS still passes with the new fill.
TopMetal2 stays open in ``signoff/pending``, because the top's supply grid owns that layer over the
partition. Metal1 clears its bound by 0.19% of the die and Activ by 1.49%, so a layout change that
takes Metal1 away needs the deck run again. Timing, layout and function were judged in run 05 on the
same DEF and are not repeated here.
