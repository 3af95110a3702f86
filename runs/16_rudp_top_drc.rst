rudp_top: DRC-only run with swap
================================

The top's DRC had never ended its extra rule deck 0: sign-off runs four of
the top's decks at once, and the machine's memory limit of 47 GB stopped that
deck in runs 13, 14 and 15. The machine was given 32 GB of swap, and the DRC
alone was run on the layout of commit 5701ab1, with the open items of commit
318d1a0 (``signoff run signoff/rudp_top.toml --only drc``)::

    OPEN  drc          3 of 4 items passed, 9130 s
            fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid
            (All features are on a drawing grid of 5 nm)' at (776.68, 3127.08) in rudp_top ... [open: tool: ...]
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    SIGNOFF PARTIAL rudp_top (not signed off): 0 passed; open: drc

========================= ========== ==========================================
Deck                      Markers    Note
========================= ========== ==========================================
wells (NW.b, NW.b1)       0
front (main deck)         0
back (main deck)          8,192      metal1_pin_Offgrid, inside the kit SRAMs
                                     of the partitions only (``tool:`` row)
density                   0
extra 0                   0          ended for the first time
extra 1 to 5              0
========================= ========== ==========================================

Extra deck 0 ended after 2 h 9 min, at a peak of about 17 GB. The only
markers are those of the ``tool:`` row for the kit SRAMs' own Metal1 pin grid
inside the partitions, for which ``make check-offgrid LEVEL=rudp_top`` stands
in (0 markers, run 14). With run 15, every check of the top has now been
judged on this layout; the open items are the partition's TopMetal2 row and
its consequences, and the SRAM pin grid row.
