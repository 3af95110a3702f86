rudp_link: metal fill to the kit's densities
============================================

The GDS is streamed from the final DEF with the kit's cell and SRAM layouts, and fill is added to the
GDS alone, over 100 um tiles. The kit's density deck wants 35 to 60% of the die on every metal from
Metal1 to Metal5, 25 to 70% on TopMetal1 and TopMetal2, 35 to 55% of Activ and 15% of GatPoly.

The first fill used the platform's rectangles (2 by 5 um, 1.2 um apart, 1 um from drawn metal).
Metal2 and Metal3 carry little routing in the cell area (5.5% of the die on Metal2 outside the
SRAMs), and the space between routes is too narrow for those rectangles. Squares of 4, 2, 1.4 and
1 um, each size filling what the larger left, 0.45 to 0.5 um apart and from drawn metal, brought both
layers over 35%. The whole sign-off run on that GDS (run 05) then failed the deck on three counts:

* M1.j, Metal1 at 34.34% of the die. Metal1 fill had been kept to the channels.
* M2Fil.b, M3Fil.b and M4Fil.b, 55 pairs of fill squares 0.40 um apart against 0.42. Fill that
  picks its origin polygon by polygon can land next to fill of the neighbouring polygon.
* TM2.c, TopMetal2 at 0%, which the partition leaves to the top (see signoff/pending).

Fixing the origin to each tile's lattice removed the spacing faults but cost a sixth of the Metal2
fill (29.8%), so the fill now keeps the free placement and drops every square that lands closer
than the kit's spacing to another (54, 36 and 8 squares on Metal2 to Metal4). Metal1 fill now goes
into every gap of the cell rows that is clear of drawn Metal1, and to 1 um of the die edge.

========== ============== ============== ================
Layer      Run 05 (deck)  Tile lattice   Final fill
========== ============== ============== ================
Metal1     34.34          32.89          35.18
Metal2     36.29          29.79          36.50
Metal3     36.83          31.16          36.98
Metal4     51.20          43.53          51.45
Metal5     47.57
TopMetal1  41.47
Activ      36.34
GatPoly    20.92
TopMetal2  0.00
========== ============== ============== ================

The last two columns are merged areas of drawn metal and fill over the die, read from the GDS in the
same way as the deck; run 06 gives the deck's own figures for the final GDS. The script's first
density estimate counted each placed cell's shapes once an instance, which counted the rails that
abutting rows share twice and put Metal1 at 49%. It was removed. Activ and GatPoly fill stays outside
every cell and macro outline, and Metal1 to Metal4 fill stays off the SRAMs.
