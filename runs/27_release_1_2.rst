Release 1.2: three repairs and a new layout of both levels
==========================================================

Release 1.2 repairs three faults of the RTL, reads power, IR and current
density over the saturated window of ``test=full_load``, judges the
four-state reset check past the partitions' sweep, and lays both levels out
again from ``rtl/``, which now holds release 1.1's version check. This record
covers the repairs and their tests, the layouts, the grid repair that the
full-load window called for, and the sign-off runs.

The repairs
-----------

**Restart with word 0 held.** While ``link_rx`` holds a ``tlast`` for a
commit-queue entry, it takes the next packet's word 0 into its skid
register. ``arrival`` marked only a packet whose word 0 had been taken, so a
restart written in that time missed the packet, which then read the new
state and committed into the new window. ``link_rx`` now keeps the restart
with the held word (``main_cancel``, ``skid_cancel``), also in the cycle the
word is accepted or taken, and marks the packet when word 0 is taken; the
arrival unit's early-cancel flag takes that mark. ``test=restart_held``
follows the recipe of the report: six 256-byte packets of stream 2 with the
host port stalled, stream 34 sequences H+3 and H+4, the restart of 34 while
word 0 of H+4 is held, then the new run. On the RTL before the repair::

    restart with word 0 of a packet held in link 0: link 0 stream 34 head 00007100 highest 00007104, expected 00007100 000070ff
    PACKETS_COMMITTED after a restart with word 0 of a packet held in link 0 (1020) reads 00000007, expected 00000006
    link 0: packet stream 34 seq 28932 never fully written (1 beats expected)

**Pending ranges taken when offered.** ``pending_ranges`` marked an entry
taken, and set its expiry, when it loaded the entry into its output
register. With ``range_ready`` low the entry was thus counted and timed
before the top had it, head could pass it and it still left, and a new run
could take a fresh entry while the old one waited. An entry now counts as
taken when the top takes its last beat, with the ``RETRY_TICKS`` value of that
cycle. An offer whose beat 0 has not gone is withdrawn when ``head`` passes
its first sequence or its stream is restarted, and ``range_collector`` drops
its grant then. An untaken entry was also dropped only once ``head`` passed
its last sequence, where the specification (section Decisions) says its
first; the comparison now follows the specification. ``test=ranges_held``
fills the top's range queue with ``CONTROL`` bit 0 at 0 and drives both
inputs of the report and a run of three passed at its first sequence. Before
the repairs::

    ranges_held: link 1 RANGES_FOUND rose by 17 with 16 entries and none taken
    ranges_held: link 0 sent 1 NACKs for stream 2 after head passed its untaken range
    ranges_held: link 0 stream 3 NACK (7, 3) after head passed 7

**Register port across a reset of one domain.** Three causes, three
changes. ``reg_fabric`` now holds a ``RESTART``, ``STATE_HEAD`` or
``STATE_HIGHEST`` access unstarted until the partitions' sweep and memory
BIST are over (the descriptor table's sweep counter runs on to 512 cycles and
stops while BIST runs, as the partitions' counters do), and drops it if the
request falls. The fabric raises its acknowledge when the request falls
during an access it has started and holds it until the access is done, and
the port's acknowledge synchronizer resets to 1, so after ``reg_rst_n`` the
port starts nothing before it has seen the fabric idle. Either reset clears
the port's request through a new ``reg_clk`` reset synchronizer, so an
acknowledge that a core reset caught completes nothing and the access is
sent again. The longest started access is a ``RESTART`` of 57 cycles to its
acknowledge; the core side is idle at most 60 cycles (522 ns) after
``reg_rst_n`` is asserted, within the minimum of 1,600 ns.
``test=reset_cut`` cuts ``RESTART`` and ``STATE_HEAD`` accesses with
``reg_rst_n`` during the sweep at five delays and resets the core at each
cycle of a ``CONTROL`` write. Before the repair::

    RESTART_HEAD written after reg_rst_n cut RESTART 20 cycles in (1008) reads 00005501, expected 00006601
    RETRY_TICKS written after reg_rst_n cut a STATE_HEAD read 20 cycles in (2000) reads 00000040, expected 00000037
    CONTROL after core_rst_n 10 cycles into its write (0004) reads 00000001, expected 00000000

Each new test fails on the RTL before its repair and passes after it, in the
four-state simulator and in sign-off's Verilator bench. ``+test=`` now takes
any comma list, with a reset of both domains between names, so the three tests
run after ``restart``, ``latency`` and ``resets`` and the bench keeps its
twelve runs.

The partition's mutation run of this release left one mutant that no earlier
run had drawn: a march engine's ``fail`` flag never cleared when BIST ends
(``mbist_march.sv`` line 178, in the stream-state macro's engine). The bench
never ran BIST twice without a core reset. ``test=mbist`` now plants a stuck
bit in a partition's stream-state macro and then runs a clean BIST without a
reset, which must report no failure (the interface, section Top-level ports:
the next BIST reports its own result). On a copy of the RTL with the mutant::

    BENCH FAIL [76638] clean without a core reset: mbist_done 1 mbist_fail 1, expected 1 0

The proofs of earlier survivors were brought to the new ports
(``scripts/proofs``): every proof of ``make proof-survivors`` passes, and
``make check-tests`` sees all 29 project checks fail on their bad inputs.

The layouts
-----------

Both levels were laid out from their floorplans in the working build at 8
threads, with the outlines, the supply taps and every flow setting of release
1.0 but two, both at the top. The partition needed no change: its flow ended
with +0.137 ns of setup and +0.074 ns of hold at the slow corner (flow
extraction) and no routing violation, and its sign-off run read +0.087 ns and
+0.057 ns.

**Global route of the top.** With the repaired RTL, the top's global route
stopped on its strip check twice: single gcells of the strip one horizontal
track short (3 and then 1 gcells, ``capacity:26 usage:25`` type markers of
horizontal congestion at x = 1,656 um and at the strip's west edge). The
layout on either side of the change differs only by the new registers of the
register port and the descriptor table and by the partition's new views, so
the strip is on the edge of its horizontal capacity rather than crowded by a
new net. Metal3 kept a reserve of 0.3 for pin access; at 0.25 (and at two
other settings tried on the same placement, Metal5 at 0.05, and both) the
strip routed with no congested gcell, and 0.25 was kept as the smallest
change. Worst setup at global route was -0.51 ns, and -0.85 ns with the
grid change below (the register fabric's read mux, driven through weak
cells); the routing stage's repair and the ECO stage closed both.

**Grid at full load.** Sign-off's IR run at the full-load window (115.70 mW
for the top with its partitions, 21.49 mW a partition) read::

    fail drop/VDD: 0.67517 % (at most 0.64), 8.1 mV at clkbuf_22_7_0_core_clk_band5861 (1418.36, 1682.55)
    fail drop/VSS: 0.75308 % (at most 0.64), 9.04 mV at _14709_ (1415.63, 1708.81)

The partitions' own pins sat at 1.3 to 1.4 mV, so the drop was local. A map of
the worst drop in 100 x 150 um tiles from sign-off's voltage file showed two
hot areas: the band's east rows between the queue macro and the strip (up to
9.0 mV, flat along each row from x = 1,415 to 1,560 um) and the strip (4 to
8 mV along its whole height), against 1.5 mV over the partitions. Two causes:

- The TopMetal1 joins that carry the partitions' straps across the band and
  the channels are drawn after pdngen, which reaches the rails only under its
  own straps, so the band's east rows reached no strap before the strip.
- Each rail reaches a strap through a stack of one via column, one cut on
  each of Via1 to Via4 and TopVia1 (sign-off counts 20 ohm a cut for Via1 to
  Via4 and 4 ohm for TopVia1, about 84 ohm a stack), and the strip's rows
  reached VSS at only two straps, 119 um apart.

Sign-off's IR script was run again, with the same cell currents, on copies
of the final database with supply shapes added, before any layout change:

=============================================== ============ ============
Grid on the final database                      VDD          VSS
=============================================== ============ ============
release 1.1's grid                              0.675%       0.753%
rail stacks under the band joins                0.56%        0.67%
a third VSS strap in the strip                  0.68%        0.64%
both                                            0.56%        0.54%
every via of the grid at half its resistance    0.46%        0.47%
=============================================== ============ ============

The last row stands for two via columns a stack. Two columns on every
stack left four strip gcells congested at global route, so the grid kept one
column and took the first two changes: ``flow/rudp_top/grid.tcl`` drops a
stack at every rail that crosses a join (263) and draws a 2 um VSS strap
midway between the strip's pitch straps, at x = 1,625.6 um, with 423 stacks
and 78 vias to TopMetal2 (pdngen drops a second single-net strap of one width,
so the script draws it). The first layout with the stacks left 1,269 routing
violations, 423 minimum-area markers on each of Metal2 to Metal4 under the new
strap, since a one-cut stack leaves too little metal there; each stack now
gets the 0.2 x 0.72 um patches that pdngen draws under its own. The top then
routed with no congested gcell and no violation, +0.302 ns of setup and
+0.131 ns of hold in the flow, and sign-off's IR run read 0.582% (VDD) and
0.555% (VSS), the worst cells now in the strip.

Sign-off
--------

Both levels were judged in the working build at 8 threads, in the order that
``make signoff`` follows: each level's parasitics, power and IR alone, its
hand-off views (``make handoff-link``, ``make handoff-top``), committed, and
then the whole run. The top's whole run wrote to
``build/signoff/rudp_top_whole``, so that the project checks could read the
IR run of the same final DEF beside it. The partition's first whole run
(SIGNOFF PASS, 28 min) was made before the BIST case above. Its second run,
with that case, failed on ``rebuilt`` alone, since ``make handoff-top`` had
written the partition's manifest again with the commit of the top's grid
change in its commit column; the committed manifest was brought level
(``07f1538``, every sha256 unchanged) and the third run read::

    signoff run signoff/rudp_link.toml -j 8 --record
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  slack        84 of 84 items passed, 419 s
    PASS  bench        15 of 15 items passed, 408 s
    PASS  power        3 of 3 items passed, 1628 s
    PASS  ir           2 of 2 items passed, 1760 s
    PASS  mutants      2 of 2 items passed, 2014 s
    PASS  drc          3 of 3 items passed, 2211 s
    SIGNOFF PASS rudp_link: 30 passed; not applicable: frozen, levels, faults, record

    signoff run signoff/rudp_top.toml -j 8 --record --out build/signoff/rudp_top_whole
    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  slack        90 of 90 items passed, 947 s
    PASS  power        4 of 4 items passed, 1038 s
    PASS  ir           2 of 2 items passed, 1388 s
    PASS  mutants      2 of 2 items passed, 1922 s
    PASS  drc          3 of 3 items passed, 2176 s
    SIGNOFF PASS rudp_top: 31 passed; not applicable: frozen, faults, record

=========================================== ================= ================= =============
Figure                                      Release 1.1       Release 1.2       Run
=========================================== ================= ================= =============
partition worst setup / hold (ns)           +0.352 / +0.075   +0.087 / +0.057   L
top worst setup / hold (ns)                 +0.180 / +0.109   +0.217 / +0.122   T
flat across levels, setup / hold (ns)       +0.205 / +0.075   +0.204 / +0.057   C
partition power (mW)                        10.75, whole run  21.49, window     L
top power with partitions (mW)              61.47, whole run  115.70, window    T
partition IR (worst rail)                   0.062%            0.105%            L
top IR, VDD / VSS                           0.415% / 0.480%   0.582% / 0.555%   T
IR summed at 1.25 x load                    0.171%            0.303%            C
current density, partition / top            10.49% / 33.59%   32.11% / 29.94%   C
idle standard-cell power                    12.13%            11.89%            C
placed cells, partition / top's own         17,337 / 23,040   17,710 / 23,038   L, T
utilization, partition / top                52.83% / 53.90%   53.38% / 54.28%   C
mutants, partition / top (of 30)            29 / 27           29 / 27     L, T
control mutants, partition / top (of 20)    17 / 19           16 / 19    L, T
=========================================== ================= ================= =============

The partition's setup figure is a recovery check from ``core_rst_n``; its
data paths read +0.204 ns. The top's worst setup path runs from link port
3's output slot register to the host write data register. The power and the
currents are higher mostly because they are now read over the saturated
window (26,394 to 76,328 ns of the run's 112,628 ns), which leaves out the
reset, the sweep, the set-up and the drain.

Every project check passed on these layouts and outputs (``make
checks-link`` and ``make checks-top`` targets, three or four at a time): scan
(20 chains, longest 976), utilization, decap (5.23% and 5.15%), spares (1.11%
at 132.7 um, 1.36% at 136.1 um), clock slew, channels (11.34 um), current
density, IR sum, idle power, TopMetal2 spacing, flat timing, the four-state
check on the RTL and on the final netlists (0 unknown samples over 1,004
cycles), the strict antenna deck (0 markers), the kit's grid rules (0
markers) and clock insertion. ``make proof-survivors`` and ``make
check-tests`` passed, in the working build and in CI at ``07f1538`` (21 min
24 s from a fresh clone, beside the partition's third run). Every survivor of
both runs has a proof of the project (top 13, 23, 25, 95; partition 24, drawn
as 25 in release 1.0, and 98, 101, 104, 109). Partition mutant 30 of the
first run is caught in the third.

Times, at 8 threads, of the steps in the working build:

=========================================================== ==========
Step                                                        Time
=========================================================== ==========
partition to its filled GDS and views                       4 min 53 s
partition parasitics, power and IR                          12 min 44 s
partition hand-off                                          1 min 41 s
partition whole run (first, alone / third, beside CI)       28 min 1 s / 36 min 58 s
top to its filled GDS and views                             5 min 40 s
top parasitics, power and IR                                5 min 20 s
top hand-off                                                2 min 40 s
top whole run                                               36 min 20 s
project checks of the top, two batches beside the runs      20 min 16 s and 16 min 43 s
=========================================================== ==========

Not run, and noticed
--------------------

- ``make signoff`` and ``signoff run --release`` were not run from a fresh
  clone for this release. A fresh clone of ``07f1538`` (the CI clone) rebuilt
  both levels' final DEFs with the sha256 of the working build
  (``d4fb828f...`` for the partition, ``a6567d5c...`` for the top).
- The pin placer put every pin at a new place along its edge, and 44 of the
  top's south pins changed between Metal2 and Metal4. Pins held at release
  1.1's places were not tried.
- ``make checks-handoff`` (the hand-off SDC against the project's
  constraints) was not run on these layouts.
- The spare ECO examples in ``tests/cases/spare_eco_buffer*.tcl`` name
  release 1.0's nets; they were not carried over to release 1.2's netlists.
  ``make check-spare-eco-faults-link`` runs on the new layout in CI.
