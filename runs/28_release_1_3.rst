Release 1.3: the register port against memory BIST, and a new layout of both levels
===================================================================================

Release 1.3 repairs one fault of the register port, which both levels carry,
and lays both levels out again from ``rtl/``. This record covers the repair
and its test, the two flow changes that the new layouts needed, and the
sign-off runs.

The fault and the repair
------------------------

After ``reg_rst_n`` alone, the core side must be idle within the minimum
``reg_rst_n`` length, so that the first access after the release is served
normally (the Cordonbleu-RUDP interface, section Clocks and resets). A table
access that memory BIST caught after the register fabric had started it
broke that rule. ``reg_fabric`` tested ``link_init_done && !block`` only in
``DECODE``. A link access that needs the partition's tables, once framed,
waited in the partition's link registers while the table arbiter was closed
for BIST (``open = sweep_done && !bist_busy``), and a descriptor access
waited in ``TABLE`` for the descriptor table in the same way. Both held the
fabric's acknowledge until ``mbist_en`` fell, so the port never saw the core
side idle, and an ``ID`` read raised after a ``reg_rst_n`` during BIST was
acknowledged about 60 cycles after ``mbist_en`` fell.

BIST fills the tables with test data, and a core reset must follow it, so
the repair drops such an access where it waits (``9c0c686``):

- ``descriptor_table`` raises ``access_dropped`` for a request that it has
  not issued while ``block`` is high (an issued access has
  ``access_pending`` set until its request falls), and ``reg_fabric``
  acknowledges it with read data 0.
- ``link_regs`` leaves ``TABLE_READ``, ``RESTART_CLEAR`` or
  ``RESTART_STATE`` on ``bist_busy`` and answers at once, a read with 0.

An access raised while BIST runs still waits, unstarted, until BIST is over.
The interface (Clocks and resets, Requests that meet and the partition's
register bus), the specification and the integration notes state the rule.
A spare-cell ECO was not tried: the repair changes the next-state logic of
two state machines in the partition and of the fabric and the descriptor
table in the top, and adds a connection from the BIST controller to the
link registers in each of the four partitions.

``test=bist_cut`` (run as ``+test=mbist,bist_cut``) raises a ``RESTART``, a
``STATE_HEAD`` read, a ``DESC_HIGH`` write and a descriptor read, raises
``mbist_en`` 3 to 16 ``core_clk`` cycles after ``cfg_req`` at two clock
phases, then either pulses ``reg_rst_n`` for 32 ``reg_clk`` cycles 100 to
3,000 cycles into BIST with an ``ID`` read in the first ``reg_clk`` cycle
after the release, or leaves the access to BIST alone. It reads ``STATUS``
during BIST, holds ``mbist_en`` 3,000 cycles past ``mbist_done``, and resets
the core after each of its 18 rounds. A started access must be acknowledged
within 16 ``reg_clk`` cycles (800 ns) of ``mbist_en``, and the ``ID`` read
within 16 of the release. On the RTL before the repair (``2f83f0d``), in the
four-state simulator::

    [97778] link 0 RESTART, mbist_en 10 cycles after cfg_req (early phase), reg_rst_n 100 cycles into BIST: ID read after reg_rst_n acknowledged not within 2000 cycles
    [196398] link 2 STATE_HEAD, mbist_en 7 cycles after cfg_req (early phase), reg_rst_n 2200 cycles into BIST: ID read after reg_rst_n acknowledged not within 2000 cycles

With the error limit raised in a scratch copy, 13 of the 18 rounds failed;
the other five are rounds whose access was already over when BIST started,
or had not started. After the repair every round passes: caught accesses
are acknowledged 15 to 31 cycles after ``mbist_en`` rises, and the ``ID``
read 45 to 50 cycles after the release (50 with the port idle). The case
passes in sign-off's Verilator bench as well (13.4 s of the bench's run time
for ``test=mbist,bist_cut``, against 2.6 s for ``test=mbist`` alone).

The proof of partition mutant 109 (the case match for ``RESTART`` inverted
in the logic of ``register_word``) failed on the new RTL: a ``RESTART`` that
BIST stops leaves ``register_word`` short of word 7, and the mutant keeps it
into the next ``RESTART``. Its miter now assumes what the interface asks, a
core reset after BIST before any further ``RESTART``, and compares
``register_word`` when the arbiter reads it (a register request that clears
a word). ``make proof-survivors`` passes again, and ``make check-tests``
sees all 29 project checks fail on their bad inputs.

The layouts
-----------

Both levels were laid out from their floorplans in the working build at 8
threads. Two flow changes came out of the runs.

**Spare groups in the top's west rows.** The top's hand-off reported the
spare distance at 155.0 um (limit 150), at (13.4, 429.0) in the west rows
beside link 3's pins. The groups placed just beyond that pin zone, at 316
and 465 um, had been legalized to 272 and 586 um, because the detailed
placer moves the cells that global placement leaves in the narrow west rows
along the column. The west groups now go on legal sites of the two west
rows nearest their points and stay locked until the end of the placement
stage (``a0465e3``). A first try that legalized the whole placement once
more before the port buffers left one strip gcell one track short at global
route (capacity 27, usage 28), and was not kept.

**Chains from tie cells.** The partition's first whole run failed electrical
alone::

    fail slew/func/slow_1p08V_125C: 9 pins over; worst u_payload_path.word_data[1]$_DFFE_PP_/RESET_B 1.046 ns (at most 1)

The pins are the reset inputs of registers without a reset, tied high.
``repair_design`` had met the tie net's fanout with chains of buffers and
inverters (485 drivers in the partition), and the last, an ``inv_1``, drove
600 um of wire. The flow's timer gives those nets no slew (0 at every
driver), since no arrival reaches them, while sign-off's timer starts each
chain at zero slew. The delay calculator needs no arrival, and read
0.953 ns for that driver. Both ECO stages now judge every driver of such a
chain at the slow corner and take one over 70% of sign-off's 1 ns limit to
size 4 (``5f0f3e2``): four drivers in the partition, from 0.79 to 0.95 ns,
none over 0.7 ns after.

The global route of the top then stopped on its strip check once more, after
the partition's ECO had changed its timing views: one gcell at the strip's
west edge beside link 1's ``core_clk`` pin (x = 1,562 to 1,570 um, y =
2,081 to 2,088 um) was one vertical track short, ``capacity:22 usage:22``,
where the top's tree meets the pin and the strip's long nets pass the
partition's edge. The same place had shown up in the discarded try above
(``capacity:27 usage:28`` one gcell east). The vertical layers already kept
all or nearly all their tracks (Metal2 0.05, Metal4 0); Metal2 now keeps all
of them (``b3dd690``), and the strip routed with no congested gcell and no
detailed-routing violation.

Flow results at the slow corner (flow extraction):

============================== ==================== ====================
Figure                         Partition            Top
============================== ==================== ====================
worst setup / hold after ECO   +0.284 / +0.104 ns   +0.249 / +0.132 ns
ECO edits                      4 tie-chain drivers  11 small drivers to
                               to size 4            size 4, two rounds
routing violations             0                    0
============================== ==================== ====================

The top's ECO ends with 0.249 ns where it aims at 0.3 ns; its second round
left seven pins within the margin of the Liberty slew limit, all of which
sign-off reads under its own 1 ns limit.


Sign-off
--------

Both levels were judged in the working build, in the order that ``make
signoff`` follows: each level's parasitics, power and IR alone, its hand-off
views (``make handoff-link``, ``make handoff-top``), committed, and then the
whole run. The top's whole run wrote to ``build/signoff/rudp_top_whole``, so
that the project checks could read the IR run of the same final DEF beside
it. The partition's first whole run (``838f6d7``) failed on electrical alone
(above); after the tie-chain ECO its second run read::

    signoff run signoff/rudp_link.toml -j 7 --record
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  electrical   37 of 37 items passed, 1244 s
    PASS  slack        84 of 84 items passed, 1244 s
    PASS  bench        15 of 15 items passed, 2068 s
    PASS  ir           2 of 2 items passed, 2427 s
    PASS  gatesim      24 of 24 items passed, 2447 s
    PASS  drc          3 of 3 items passed, 2467 s
    PASS  mutants      2 of 2 items passed, 2648 s
    SIGNOFF PASS rudp_link: 30 passed; not applicable: frozen, levels, faults, record

    signoff run signoff/rudp_top.toml -j 8 --record --out build/signoff/rudp_top_whole
    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  electrical   37 of 37 items passed, 948 s
    PASS  slack        90 of 90 items passed, 954 s
    PASS  bench        16 of 16 items passed, 1317 s
    PASS  gatesim      24 of 24 items passed, 2253 s
    PASS  ir           2 of 2 items passed, 2306 s
    PASS  drc          3 of 3 items passed, 2581 s
    PASS  mutants      2 of 2 items passed, 2613 s
    SIGNOFF PASS rudp_top: 31 passed; not applicable: frozen, faults, record

=========================================== ================= ================= =============
Figure                                      Release 1.2       Release 1.3       Run
=========================================== ================= ================= =============
partition worst setup / hold (ns)           +0.087 / +0.057   +0.254 / +0.093   L
top worst setup / hold (ns)                 +0.217 / +0.122   +0.076 / +0.127   T
flat across levels, setup / hold (ns)       +0.204 / +0.057   +0.100 / +0.093   C
partition power (mW, full-load window)      21.49             21.23             L
top power with partitions (mW)              115.70            114.46            T
partition IR (worst rail)                   0.105%            0.107%            L
top IR, VDD / VSS                           0.582% / 0.555%   0.427% / 0.492%   T
IR summed at 1.25 x load                    0.303%            0.305%            C
current density, partition / top            32.11% / 29.94%   32.09% / 34.02%   C
idle standard-cell power                    11.89%            11.72%            C
placed cells, partition / top's own         17,710 / 23,038   17,683 / 23,167   C
utilization, partition / top                53.38% / 54.28%   53.15% / 53.94%   C
spare distance, partition / top (um)        132.7 / 136.1     133.1 / 147.7     C
mutants, partition / top (of 30)            29 / 27           29 / 27           L, T
control mutants, partition / top (of 20)    16 / 19           16 / 19           L, T
=========================================== ================= ================= =============

The top's worst setup path now runs from the core reset synchronizer's
release register to link 0's ``core_rst_n`` pin (+0.076 ns), then the
descriptor-offset compare into ``u_host.result_ok`` (+0.121 ns) and
``host_awready`` into the link ports' entry registers (+0.149 ns). The top's
IR fell with no grid change. Release 1.2's worst cells were a clock buffer
(``clkbuf_0__00726_`` at 1,623.6, 895.4 um) and a cell beside it; this
placement's worst are elsewhere (5.13 mV at 1,418.3, 1,719.6 um on ``VDD``
and 5.90 mV at 1,603.9, 1,459.1 um on ``VSS``). The difference was not
analysed further.

The survivors are those of release 1.2 under new numbers: partition 24, 97,
99, 103 and 108 (release 1.2's 24, 98, 101, 104 and 109) and top 13, 23, 25
and 95. Each has its proof in ``make proof-survivors``, which passes, and
the top's mutants 0 and 106 and the partition's 20 were proved equivalent by
sign-off itself.

Every project check passed on these layouts and outputs (``make checks-link``
after the partition's run, ``make checks-top`` four at a time beside the
top's whole run): scan (20
chains, longest 976), utilization, decap (5.18% and 5.12%), spares, clock
slew, channels (11.34 um), current density, IR sum, idle power, TopMetal2
spacing, flat timing, the four-state check on the RTL and on the final
netlists (0 unknown samples over 1,004 cycles), the strict antenna deck (0
markers), the kit's grid rules (0 markers) and clock insertion. ``make
proof-survivors`` and ``make check-tests`` passed in the working build, and
CI passed from a fresh clone of ``6574a64`` with an empty home folder in
26 min 24 s, beside the partition's whole run.

Times, at 8 threads for layout, of the steps in the working build:

=========================================================== ==========
Step                                                        Time
=========================================================== ==========
partition to its filled GDS and views                       3 min 26 s
partition parasitics, power and IR (``-j 6``)               9 min 52 s
partition whole run (``-j 7``, beside CI)                   44 min 13 s
top to its filled GDS and views                             7 min 13 s
top parasitics, power and IR (``-j 8``)                     8 min 48 s
top whole run (``-j 8``, beside the project checks)         43 min 40 s
project checks of the top, four at a time                   28 min 56 s
=========================================================== ==========


Not run, and noticed
--------------------

- ``make signoff`` and ``signoff run --release`` were not run from a fresh
  clone for this release. A fresh clone of ``f032eea`` rebuilt both levels'
  final DEFs (``make gds-link views-link gds-top``, 12 min) with the working
  build's sha256 (``139e6931...`` for the partition, ``4db0e735...`` for
  the top), and CI passed in that clone's twin in 24 min 9 s.
- ``make gds-top`` alone in an empty build stops on the partition's missing
  timing views; the top's partition stamp does not ask for them. The
  README gives the order that works.
- The pin placer put 466 of the top's 514 signal pins and 164 of the
  partition's 177 at new places along their edges, and 36 of the top's south
  pins changed between Metal2 and Metal4. Pins held at release 1.2's places
  were not tried.
- ``make checks-handoff`` (the hand-off SDC against the project's
  constraints) was not run on these layouts.
- The spare ECO examples in ``tests/cases/spare_eco_buffer*.tcl`` name
  release 1.0's nets. ``make check-spare-eco-faults-link`` runs on the new
  layout in CI.
- ``test=bist_cut`` tells a started access from a waiting one by its offset
  from ``cfg_req``, which was found by probing both RTLs (6 or 7 cycles,
  by clock phase). A change of one cycle in the request's crossing would
  make a boundary round fail falsely or pass without catching anything. For
  a caught write only the acknowledge time is checked, since BIST overwrites
  the tables, and a caught read passes with its stored value or 0.
- The case adds about 264,000 cycles to the ``test=mbist`` run (13.4 s of
  Verilator time against 2.6 s), which sign-off repeats for gate-level
  simulation and mutants.
- The top's ECO ended at +0.249 ns, short of its 0.3 ns aim, and sign-off
  read +0.076 ns on the reset path to link 0.

