rudp_top: a well gap between the descriptor SRAMs
=================================================

Run 13's DRC found NW.b1 twice where the two descriptor SRAMs abut. Their
layout draws NWell up to each short edge (0.78 um wide strips at both ends,
from 45.44 um up in the macro's own frame), so abutted copies leave 1.56 um
of PWell between NWells of different nets against the kit's 1.8 um. A gap of
four sites (1.92 um) keeps the rule.

Where the gap goes
------------------

The layout runs to global route in under a minute, so each placement of the
gap was judged there. The figures are strip gcells over capacity after global
routing, on copies of the committed scripts of 1cd1f94 with only the change
named.

=================================================== =============== =============
Change                                              Congested       In the strip
=================================================== =============== =============
none (run 13's layout)                              0               0
gap between the copies, from the passage            3               3
gap west of the west copy, in the column's gap      8               6
gap between the copies, west strip strap at 16.4 um 1               1
gap west of the west copy, strap at 16.4 um         0               0
=================================================== =============== =============

The congested gcells of the first trials lay mostly in the column from 1,569.6
to 1,576.8 um, the first whole gcell column east of the partitions' pin edge
at 1,564.0 um, with vertical usage 28 of 27. That column carries every
partition net as it turns north or south, and the strip's west VDD strap at
12 um (1,575 to 1,577 um) with its via stacks down to Metal1 took part of it.
Moving the strap to 16.4 um puts it wholly in the next column. The last
congested gcell of the fourth trial was horizontal, at the descriptor row's
north-east corner, where the gap had moved the macro's east edge 1.92 um into
the passage. Taking the gap from the west column (4.8 um between the west rows
and the macros, now 2.88 um beside the west copy) keeps the passage as it was.
The SRAM grid's west halo shrinks by the same 1.92 um, so it still ends at the
west rows.

Commit 5701ab1 holds the last row. The top then ran to its GDS in 4 min 52 s
at 8 threads::

    global route: 0 congested gcells, 0 of them in the strip east of x = 1564.0 um
    eco: round 1, worst setup -0.107 ns, worst hold 0.103 ns, 6 pins over or within the margin of their limits
    eco: round 2, worst setup 0.219 ns, worst hold 0.135 ns, 0 pins over or within the margin of their limits
    eco: routed, worst setup 0.219 ns, worst hold 0.135 ns

Sign-off run, stopped
---------------------

The whole run of this layout (without ``--record``) passed every check that
ended but mutants (25 of 30, the bench before the BIST fault runs) and the
partition's LVS item. It was stopped after 2 h 5 min, once the memory limit had
killed extra rule deck 0 a second time, while a run of the partition shared
the machine. The DRC decks that had ended gave:

========================= ========== ==================================================
Deck                      Markers    Note
========================= ========== ==================================================
wells (NW.b and NW.b1)    0          was 2 NW.b1 in run 13
density                   0
extra 1, 2 and 4          0
back (main deck, Metal)   8,192      all metal1_pin_Offgrid, all inside the kit SRAMs
                                     of the partitions (cell RM_IHPSG13_1P_BLDRV)
extra 0, 3 and 5, front   not ended  0 killed by the memory limit, the rest stopped
========================= ========== ==================================================

The back deck had not ended in run 13. Sign-off takes the top's own SRAMs as
black boxes, so its checked GDS holds none of their layout, but it keeps the
layout of the twelve SRAMs inside the four partitions, while the partition's
own run takes the same SRAMs as black boxes and finds nothing. The kit's
SRAM layout draws Metal1 pin shapes on a 1 nm grid. This is a ``tool:`` row in
``signoff/pending``, and ``make check-offgrid LEVEL=rudp_top`` stands in: the
kit's grid, angle, pin and forbidden-layer rules on the final GDS with every
kit SRAM emptied, at any depth, found 0 markers (its bad input, a Metal1 pin 1
nm off the grid, fails with 4).

Project checks
--------------

On the layout of 5701ab1, with the parasitics of the stopped run:

=================================== ===================== =====================
Check                               Run 13                This layout
=================================== ===================== =====================
Utilization (54% +/- 1)             53.09%                53.22%
Decap share                         5.05%                 5.07%
Spares, farthest cell               144.0 um (1.33%)      145.3 um (1.33%)
Channels                            11.34 um              11.34 um
Scan chains flushed, longest        20, 975 flops         20, 975 flops
Four-state outputs unknown          0                     0
Flat setup / hold                   +0.246 / +0.075 ns    +0.106 / +0.075 ns
IR of both levels at 1.25 x load    0.170%                0.172%
Current density (70% of LEF)        30.77%                35.16%
Idle standard-cell power (15%)      11.78%                12.62%
TopMetal2 wide spacing              0                     0
Strict antenna deck                 0                     0
Off-grid rules, SRAMs black boxes   not run               0
=================================== ===================== =====================

The worst current density is a 0.29 um VSS Metal1 rail in the band at (451.3,
1580.3) um, 0.102 mA. Flat setup lost 0.14 ns to a new placement of the band's
logic, and stays positive in every mode and corner.
