Closure of both levels under the revised limits
===============================================

Both levels were judged whole with ``--record`` three times, each time the
partition first and the top on that partition's run, on a machine with 15
cores, 47 GB of memory and a 32 GB swap file. Run 24 at commit d59f11c is the
closure run of both levels::

    run 22  6f77895  make signoff-link SIGNOFF_FLAGS=--record   1,171 s   SIGNOFF PASS rudp_link
                     make signoff-top  SIGNOFF_FLAGS=--record   2,084 s   SIGNOFF PASS rudp_top, setup +0.046 ns
    run 23  ee7c025  make signoff-link SIGNOFF_FLAGS=--record   1,384 s   SIGNOFF PASS rudp_link
                     make signoff-top  SIGNOFF_FLAGS=--record   1,851 s   SIGNOFF PASS rudp_top, setup +0.184 ns
    run 24  d59f11c  make signoff-link SIGNOFF_FLAGS=--record   1,222 s   SIGNOFF PASS rudp_link
                     make signoff-top  SIGNOFF_FLAGS=--record   1,860 s   SIGNOFF PASS rudp_top, setup +0.180 ns

Run 23 raised the ECO's setup aim, and run 24 moved the top's core edge to
bring utilization back into its band, both described below. The partition's
layout is the same in all three runs.

Revised limits
--------------

The locked limits changed in three places, and the project's copies follow
them. The partition's ``[decks] density`` is now false, so density is judged
on the top's merged GDS alone, and the partition's TopMetal2 density row and
the two top rows that followed from it left ``signoff/pending``. Each level
has a die area goal at its present outline, which the flow now sets as fixed
figures (1,540.00 x 718.20 um and 1,736.64 x 3,307.50 um). The derivation from
the cell area stays as a report of the expected utilization, which warns at
more than a point from the target. The top's ten TopMetal2 taps are locked
under ``[power] sources``. The project's own lines were deleted, and the grid
script reads the locked taps and stops when one does not land on a column
strap of its net (``make check-taps-faults-top`` stops on a VDD tap moved onto
a VSS strap). The stale comment in ``flow/rudp_top/grid.tcl`` now gives the
grid of ``setup.tcl``.

Rebuilt by content at 8 threads at commit b27c5ed, with all of these
changes, every stage of both levels gave the same DEF as before, byte for
byte:

========= ============================================ ==========
Level     Stages compared                              Result
========= ============================================ ==========
partition 1_floorplan to 6_final (6 DEFs)              identical
top       1_floorplan to 6_final (7 DEFs)              identical
========= ============================================ ==========

Results of run 24
-----------------

The partition::

    PASS  drc          3 of 3 items passed, 1216 s
            note: density was not checked
    PASS  lvs          12 of 12 items passed, 624 s
    SIGNOFF PASS rudp_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.352 ns, hold +0.075 ns, IR 0.062%, 10.75 mW, mutants 29 of 30 and
16 of 20 in control logic, 17,337 placed cells.

The top::

    PASS  lvs          12 of 12 items passed, 1146 s
            note: black boxes, not checked inside: rudp_link (passed in build/signoff/rudp_link/report.json)
    PASS  mutants      2 of 2 items passed, 1620 s
    PASS  drc          3 of 3 items passed, 1852 s
            note: black boxes, not checked inside: rudp_link (passed in build/signoff/rudp_link/report.json)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rudp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.180 ns, hold +0.109 ns, IR 0.480% at 61.47 mW, mutants 28 of 30 and
19 of 20 in control logic, 23,040 placed cells. The three survivors (23, 25
and 95) are settled by the project's proofs (``make proof-survivors``).

With the partition's DRC and LVS passed on its own GDS, the top's DRC and
LVS take the partition as a black box. The off-grid Metal1 pins of the kit
SRAMs inside the partitions, which the top's DRC had judged in full (8,192
markers, the ``tool:`` row of runs 14 to 21), are therefore no longer read.
In run 22 sign-off noted that nothing failed under that row, and it left the
pending list, which is now empty. The top's DRC took 31 minutes instead of
nearly three hours. ``make check-offgrid`` still runs among the project
checks.

ECO setup aim
-------------

In run 22 the top's worst setup path (+0.046 ns) was a descriptor-offset
compare from ``u_descriptors.read_offset[33]`` to ``u_host.result_ok[1]``,
whose two weak drivers see 0.56 and 1.07 ns slews at sign-off. The flow's
extraction read it at +0.216 ns, 0.17 ns better, with 7% less load on the
long net. The ECO's setup aim went from 0.2 to 0.3 ns (commit ee7c025). Its
repair brought the compare's earlier stages in by 0.14 ns and added seven
cells, while the two weak drivers stayed as they were, and the path read
+0.184 ns in run 23.

Placed cells by class
---------------------

``make cell-classes`` counts the final layouts. The top's scan chains are
now ordered by clock leaf after the tree (review finding T1). Run 22 shows
that change alone; run 24 adds the core edge moved one gcell west:

=================== ========= ============ ============ ============
Class               Partition Top, run 19  Top, run 22  Top, run 24
=================== ========= ============ ============ ============
logic               7,592     9,404        9,667        9,736
flops               3,481     3,518        3,518        3,518
clock gates         598       37           37           37
clock tree          1,543     1,332        1,332        1,240
setup repair        2,800     4,063        3,630        4,165
electrical repair   133       176          178          231
hold                523       2,722        2,205        1,772
port buffers        174       501          501          502
antenna diodes      1         953          953          988
spare cells         196       314          314          307
decap               1,744     2,011        1,992        1,967
tie cells           296       544          544          544
placed (no decap)   17,337    23,564       22,879       23,040
=================== ========= ============ ============ ============

By the endpoint that each hold buffer serves:

======================== ====== ====== ======
Endpoint                 run 19 run 22 run 24
======================== ====== ====== ======
scan input of a flop     1,009  427    385
data input of a flop     691    719    458
logic toward a flop      255    270    163
SRAM data and address    380    386    447
output port              376    391    308
partition input          11     12     11
======================== ====== ====== ======

Leaf changes along the chains fell from 2,178 to 834 in run 24. The chains
keep their flops, ends and lengths, and all 20 shift through on the routed
netlist (``make check-scan``, longest 975).

Utilization
-----------

The frozen die kept the core of run 19, and with the chains ordered by leaf
the routed cells needed 4,000 um2 less: the project's utilization check read
52.72% on the layout of run 23, under the band of 54% +/- 1. The core's east
edge therefore moved west within the die. A move of 3.84 um left the strip's
last gcell column split at the core's edge, where the host pins' nets turn
into the strip, and global route overflowed there by one track (5 gcells). A
move of one whole gcell (7.2 um) routed without congestion and reads 53.90%.
The west margin stays, since the partitions' straps carry the locked taps.

Two other trials were not kept. Removing the synthesis buffers before the
partition's placement gave 141 cells more, and grouping the top's leaves by
their parent buffer as well moved one gcell of the strip into overflow.

Host-input path
---------------

The worst host-input path was read in the layout of run 22 at the slow
corner with the flow's extraction (+0.207 ns there). It runs from
``host_wready`` to ``g_port[1].u_port.entry_page[44]``:

============================================= ==========
Part                                          ns
============================================= ==========
input budget outside the block                4.800
port and its buffer                           0.166
handshake decode and fanout to four ports     1.889
two cells from hold repair                    0.568
wire (sum of pin-to-pin delays)               about 0.02
============================================= ==========

The capture register's clock arrives 0.46 ns before that of the register
from which the port budget counts. Placement does not make the path long, so
neither the placement nor the frozen RTL changed. In run 24 the top's worst
setup path is again a host input, ``host_awready`` to the same register, at
+0.180 ns (+0.106 ns in run 19).

Memory and time
---------------

Memory and swap in use were sampled every 20 s over the whole machine, other
jobs included. The highest sum was 11.6 GB in the partition's run 22, 16.5 GB
in the top's, and 16.1 GB over run 24. The top's DRC needed beyond 47 GB only
while it judged the partition's GDS inside (runs 13 to 21). ``make signoff``
now checks memory and swap together before it starts, for 16 GB (partition)
and 24 GB (top once the partition has passed, 72 GB otherwise), and stops with
a message naming the shortfall. With a need of 1,000 GB it stopped as it
should.

Project checks
--------------

``make checks-link`` (3 min 31 s) and the top's checks (``make checks-top``,
run as two parallel halves of about 31 minutes each, the GDS checks on a copy
of the GDS that run 24 judged) all pass on the layouts and sign-off outputs
of run 24:

=============================== ================= ==================
Check                           rudp_link         rudp_top
=============================== ================= ==================
utilization (target 53 / 54)    52.83%            53.90%
scan chains flushed             4, longest 871    20, longest 975
decap share                     5.21%             5.05%
spare distance, share           134.8 um, 1.13%   143.6 um, 1.33%
current density at 1.25 x load  10.49%            33.59%
channels                                          11.34 um
IR summed over both levels                        0.171%
idle power                                        12.13%
flat timing, worst                                setup +0.205 ns,
                                                  hold +0.075 ns
unknown control outputs                           0 (RTL and netlist)
strict antenna deck                               0 markers
off-grid rules, SRAMs as boxes                    0 markers
TopMetal2 wide-line spacing                       0
=============================== ================= ==================

Hand-off views
--------------

The hand-off views were built from the layouts of run 24 (``make handoff
handoff-views``), and ``signoff run --only rebuilt`` finds the committed views
equal to the built ones at both levels (8 of 8 and 9 of 9 items).

CI from a fresh clone with an empty HOME passed at commit 6f77895 in
14 min 17 s, and at commit 4a7954f, with the hand-off views and their check
case, in 12 min 30 s.
