Both tool rows tried again by DRC alone
=======================================

No layout, RTL or constraint changed. Both ``tool:`` rows of
``signoff/pending`` were tried once more with sign-off 1.6d, each by its
level's DRC alone, at commit 204fa96 on the layouts that runs 18 and 19
judged (partition of run 12, top of commit 5701ab1)::

    signoff run signoff/rudp_link.toml --only drc -j 8  --out build/retry21/link_drc
    signoff run signoff/rudp_top.toml  --only drc -j 14 --out build/retry21/top_drc

The partition (912 s) reads the same 0% TopMetal2 density::

    OPEN  drc          3 of 4 items passed, 912 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (770.00, 359.10) in rudp_link [open: tool: ...]
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

The top (10,309 s, the second run alone on the machine, with the swap file
of run 16) reads the same 8,192 off-grid markers, every one in the kit's
SRAMs inside the partitions; every other rule of every deck is clean::

    OPEN  drc          3 of 4 items passed, 10309 s
            fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (776.68, 3127.08) in rudp_top, ... [open: tool: ...]
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

The note names only the two SRAM types that the top places itself; the
SRAMs inside the partitions' GDS are judged in full, as the row says.

TopMetal2 over the partitions
-----------------------------

For the partition's row, the TopMetal2 cover of each partition was measured
on the final top GDS (KLayout, layer 134/0 merged, inside each partition's
outline): 66.4%, 66.5%, 66.9% and 66.3% from south to north, 64.8% over the
die. These are the top's supply lines, pairs of 14 um lines 5 um apart on a
42 um pitch. The 9 um between pairs leaves no room for a partition's own
TopMetal2 fill, which would have to keep 5 um from lines that wide; the row's
reason in ``signoff/pending`` now says so in place of "lines and fill", since
the top draws no TopMetal2 fill.

Not run here: any other check, since nothing changed.
