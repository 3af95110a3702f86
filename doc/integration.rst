Cordonbleu-RUDP integration notes
=================================

``rudp_top`` is handed over as one hard block. It contains the four
``rudp_link`` partitions (``u_link0`` to ``u_link3``) and the 16 SRAM macros,
and it is placed once on the die. Ports, registers and formats are given in
the Cordonbleu-RUDP interface, and sizes and budgets in the Cordonbleu-RUDP
specification. These notes cover what the chip needs in order to place,
supply, clock, drive and test the block.

Every figure below comes from release 1.3 at commit ``8c69b95``: the
sign-off runs of both levels in the working build, and the project checks
on the same layouts. Its record is ``runs/28_release_1_3.rst``,
which names the runs, the time of each step and the logs that each figure is
read from.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. The top's views
include the partitions. The partition's views are handed over as well, for
hierarchical timing and for metal-only fixes inside a partition.

``make handoff`` writes the views of each level to ``build/handoff/LEVEL``
once the level's sign-off run has judged the same final DEF, since the SPEF
and the IR figures are that run's. ``make signoff`` builds them on the way:
for each level it runs sign-off's parasitics and IR checks first, builds the
hand-off from them, and then runs the whole sign-off, which compares the
committed views with the built ones. The small text views (LEF, SDC, IR and
spare-cell reports, the top's tap list and each level's manifest of sizes,
sha256 sums and source commit) are kept under ``handoff/LEVEL``, each with a
first line that names the target that generated it.

Each SDC stands alone: it reads no file, and gives clocks, uncertainty,
derates, port delays, drivers, loads and exceptions as numbers, with the
reason for every exception and case analysis above it. A port delay counts
from the clock's arrival at the register that its ``-reference_pin`` names,
the one nearest the clock's mean arrival at the registers at the slow and
fast corners together. ``make checks-handoff`` times every mode at both
corners with the hand-off SDC and with the project's constraints, and
fails on any difference in worst slack, endpoint count or the slack of any
endpoint. Sign-off picks that register for each corner on its own, so the
slack of a port path with the hand-off SDC can lie a fraction of a picosecond
from the sign-off figure of one corner (up to 0.23 ps in the partition and
0.35 ps in the top, measured on release 1.0's layouts). Paths between
registers do not move.

=================================== =========================== ===============
View                                ``rudp_top``                ``rudp_link``
=================================== =========================== ===============
GDS, with fill merged               yes                         yes
abstract LEF (pins, blockages)      yes                         yes
Liberty, slow 1.08 V 125 C          yes                         yes
Liberty, fast 1.32 V -40 C          yes                         yes
Liberty, typical 1.2 V 25 C         yes                         yes
netlist, with scan chains           yes                         yes
SPICE netlist, SRAMs as black boxes yes                         yes
SPEF, per corner                    yes                         yes
SDC, per mode                       func, scan_shift,           the same
                                    scan_capture, mbist
static IR drop report               taps to partition pins      pins to cells
spare-cell report                   yes                         yes
supply taps with their currents     yes                         no
manifest                            yes                         yes
=================================== =========================== ===============

Each Liberty view was written in a session with its corner alone, so the
fast view carries the fast corner's clock-to-output delays.

Outline, placement and pins
---------------------------

The outlines are frozen: ``rudp_top`` is 1,736.64 x 3,307.50 um
(5,743,937 um2) and ``rudp_link`` 1,540.00 x 718.20 um (1,106,028 um2), the
die areas that the specification's limits give. The block is placed as
drawn (orientation N): the supply taps and the port budgets follow from it.

The partitions sit in one column along the block's west edge, ``u_link0``
and ``u_link1`` north of a centre band and ``u_link2`` and ``u_link3`` south
of it, with 11.34 um channels between them. The band holds the descriptor and
range queue macros and the host writer. A strip of top logic and routing
runs along the partitions' east edges. The block should be placed with its
west edge toward the MACs and its east edge toward the host fabric, because
the port budgets assume that.

Pins by edge and layer, as the abstract LEF gives them:

.. list-table::
   :header-rows: 1
   :widths: 8 14 62 16

   * - Edge
     - Layer
     - Ports
     - External delay
   * - west
     - Metal3
     - ``link0_`` to ``link3_`` (35 pins each), each beside its partition
     - 3.5 ns
   * - west
     - Metal3
     - ``nack_`` (37 pins), at the centre band
     - 3.5 ns
   * - east
     - Metal3
     - ``host_`` AXI4 write master (205 pins)
     - 4.8 ns
   * - east
     - Metal3
     - ``core_clk``, ``core_rst_n``
     - clock, reset
   * - south
     - Metal2, Metal4
     - ``cfg_`` register port (83 pins: 50 on Metal2, 33 on Metal4)
     - 20 ns
   * - south
     - Metal2, Metal4
     - ``scan_in``, ``scan_out``, ``scan_en`` (41 pins: 23 on Metal2, 18 on Metal4); ``mbist_en``, ``mbist_done``, ``mbist_fail`` (Metal2); ``test_mode`` (Metal2)
     - 4 ns
   * - south
     - Metal2, Metal4
     - ``reg_clk`` (Metal4), ``reg_rst_n`` (Metal2)
     - clock, reset
   * - north
     - TopMetal2
     - supply taps, and a TopMetal1 supply shape of each rail (see Supply); no signal pin
     - 
   * - south
     - TopMetal2
     - supply taps and TopMetal1 supply shapes, besides the signal pins above
     - 

The external delays are the part of the ``core_clk`` or ``reg_clk`` period
that the chip may use outside the block, in each direction. The test ports'
4 ns is the project's own budget, since the specification gives them none.
The block's constraints assume every input is driven by ``sg13g2_buf_4`` and
every output drives 10 fF. The link and NACK budgets need the MACs next to
the west edge. Every port that switches meets a buffer first inside the
block. The link ports' buffers sit in a column of rows along the west edge.

The partition's own pins are all on Metal3: ``link_`` on its west edge and
every other signal on its east edge, toward the strip. Its supply pins are
TopMetal1 straps over its full height.

TopMetal2 over the block
------------------------

The block routes signals on Metal1 to TopMetal1 and draws its supply grid on
TopMetal2 over its whole area: straps 14 um wide, each ``VDD`` strap 5 um
from its ``VSS`` partner, the pairs at a 42 um pitch. For the chip this
means:

- No chip signal and no other supply may cross the block on any layer. A
  chip net that must pass from west to east goes around the outline.
- The chip grid reaches the block only at the ten taps below, on
  TopMetal2. It must not add
  TopMetal2 shapes inside the outline, not even shapes of ``VDD`` and
  ``VSS``, since the TopMetal2 spacing of wide lines is judged with the
  block's straps as drawn.
- Density of TopMetal2, as of every layer, is judged on the block's merged
  GDS and holds inside the outline. Chip fill must keep out of the outline.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V nominal. The
SRAMs' array supply is joined to ``VDD`` inside the block. The chip grid
feeds the block through five taps per rail on TopMetal2, three on the north
edge and two on the south edge. Each tap is a 20 x 14 um pin of the
abstract LEF at the outline, and the IR analysis feeds it over a 14 x 14 um
square at its centre. The taps must not move: the block's grid and its IR
analysis are built around them, so the chip grid must land on them where
they are. The abstract also gives each rail a TopMetal1 pin shape 10 um
wide at the north and south edges (``VDD`` at x = 1,652.6 to 1,662.6 um,
``VSS`` at x = 1,588.6 to 1,598.6 um), where a strap of the strip ends at
the outline. They are not taps: the IR analysis draws no current through
them, and the chip grid connects at the taps alone.

Each tap's current is the current that it carries in the sign-off IR run at
full load, from ``handoff/rudp_top/rudp_top_taps.txt``. Coordinates are the
tap's centre from the block's lower-left corner.

==== ========= ========== ========== =============== ==================
Net  Edge      x (um)     y (um)     full load (mA)  1.25 x full load
                                                     (mA)
==== ========= ========== ========== =============== ==================
VDD  north     249.60     3,300.50   17.636          22.045
VDD  north     889.60     3,300.50   17.636          22.045
VDD  north     1,401.60   3,300.50   17.638          22.047
VDD  south     377.60     7.00       21.236          26.545
VDD  south     1,273.60   7.00       21.236          26.545
VSS  north     313.60     3,300.50   17.601          22.001
VSS  north     953.60     3,300.50   17.601          22.001
VSS  north     1,465.60   3,300.50   17.606          22.008
VSS  south     441.60     7.00       21.286          26.608
VSS  south     1,337.60   7.00       21.288          26.610
==== ========= ========== ========== =============== ==================

The taps of each rail carry 95.38 mA together, the 114.46 mW of full load at
1.20 V. The block's static IR budget is 2% per rail at 1.25 times full-load
power, counted from the taps inward (0.8% in the top, 1.2% in the
partitions). The release reads a worst drop from the taps of 0.427% on
``VDD`` and 0.492% on ``VSS`` at full load (0.534% and 0.615% at 1.25
times), and 0.305% at 1.25 times summed over both levels along the worst
partition. The drop in the chip grid up to the taps is outside that budget
and belongs to the chip. Full load is the window of the bench run
``test=full_load`` in which all four links are saturated with 64-byte
payloads and the scanner and NACK path are busy (26,394 to 76,328 ns of the
run), and its power is the mean over that window.

Clocks
------

================ ================================== ===========================
Port             Requirement                        Notes
================ ================================== ===========================
``core_clk``     115 MHz (8.695 ns), 25 MHz in      setup uncertainty 0.26 ns,
                 scan shift                         hold 0.05 ns in every mode
``reg_clk``      20 MHz (50 ns), 25 MHz in scan     asynchronous to
                 shift                              ``core_clk``
================ ================================== ===========================

The block's clock uncertainty covers the chip's clock jitter, which must stay
within it. Both clocks must run during a reset.

Insertion delay from each clock port to the registers and SRAM clock pins,
across the hierarchy, on the final netlists of both levels with the
sign-off parasitics of each corner (``make clock-insertion LEVEL=rudp_top``;
late rising arrivals, in ns):

============ ======== ============================== ==============================
Clock        Corner   Registers: min / mean / max    SRAMs: min / mean / max
============ ======== ============================== ==============================
``core_clk`` slow     3.960 / 4.094 / 4.258          4.016 / 4.103 / 4.193
``core_clk`` typical  2.496 / 2.586 / 2.687          2.529 / 2.589 / 2.647
``core_clk`` fast     1.697 / 1.763 / 1.839          1.727 / 1.766 / 1.802
``reg_clk``  slow     0.430 / 0.432 / 0.435          none
``reg_clk``  typical  0.275 / 0.278 / 0.280          none
``reg_clk``  fast     0.190 / 0.193 / 0.195          none
============ ======== ============================== ==============================

``core_clk`` reaches 17,523 registers, 3,516 in each partition and 3,459 of
the top's own, and the 22 SRAM clock pins. ``reg_clk`` reaches the 89
registers of the top's register port. Inside a partition alone the
insertion is 2.652 ns slow, 1.672 ns typical and 1.129 ns fast (mean at its
registers, from its own clock pin).

The port budgets count from the clock's arrival at the block's registers,
not at its clock port. The chip's tree should therefore clock the MAC and
host-fabric registers that face the block with the block's insertion delay
at each corner, that is, balance the chip's leaves against the block's
``core_clk`` pin plus the mean above. An imbalance of the chip's leaves
against that figure comes out of the external delays of the port table.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain inside the block. The sequence at power-up,
and after any fault that needs a reset, is:

1. Run both clocks, and hold ``test_mode``, ``scan_en`` and ``mbist_en``
   low.
2. Hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles (139 ns),
   and ``reg_rst_n`` low for at least 32 ``reg_clk`` cycles (1.6 us). They
   may be asserted and released together or apart, in any cycle.
3. Reset the four MACs and the host interconnect with ``core_rst_n``, which
   is also the AXI reset of the link, NACK and host interfaces.
4. After ``core_rst_n`` is released the top sweeps its descriptor copies for
   64 ``core_clk`` cycles, which the top's ``STATUS`` bit 0 reports, and the
   partitions sweep their stream-state and bitmap tables until about 515
   cycles after the release, which each link's ``STATUS`` bit 0 reports.
   ``linkN_tready`` stays low until the partitions' sweep ends. A descriptor
   read or a ``DESC_HIGH`` write waits for the descriptor copies' sweep, a
   stream-state read or a ``RESTART`` waits for the partitions' sweep, and a
   ``DESC_LOW`` write is staged at once. Software waits until the top's
   ``STATUS`` bit 0 reads 1 before it writes a descriptor.

``reg_rst_n`` may be asserted alone. What each reset does alone is given in
the Cordonbleu-RUDP interface, section Clocks and resets. In scan modes
``test_mode`` bypasses the reset synchronizers, and the tester holds both
resets inactive while it shifts and captures.

Register port
-------------

The register port is a four-phase handshake in the ``reg_clk`` domain. The
host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
stable, the block raises ``cfg_ack`` (with ``cfg_rdata`` valid for a read),
the host lowers ``cfg_req``, and the block lowers ``cfg_ack``. The host must
hold its outputs stable from the rise of ``cfg_req`` until ``cfg_ack`` rises,
and must not raise ``cfg_req`` again until ``cfg_ack`` has fallen. The
register map is given in the Cordonbleu-RUDP interface, section Register
port.

Software rules
--------------

The block relies on software to order a few operations.

1. After a core reset, software waits until ``STATUS`` bit 0 (descriptor
   sweep done) reads 1.
2. A stream is configured by writing ``DESC_LOW`` and then ``DESC_HIGH`` with
   enable set. The low half is staged, and both descriptor copies change when
   the high half is written.
3. A stream is restarted only while its descriptor is disabled. Software
   writes the new head to the link's ``RESTART_HEAD`` and then the stream
   number to ``RESTART``. The access completes when the restart is done, and
   every commit of that stream still in flight is cancelled.
4. After disabling a descriptor, software selects the stream in
   ``BUSY_SELECT`` and waits until ``BUSY`` reads 0 before it reuses the
   buffer. Packets that were looked up before the disable can still be
   writing to it until then.

A stream's buffer is therefore reused in this order: disable the descriptor,
wait for ``BUSY`` to read 0, restart the stream, write the new descriptor
with enable set.

Test access
-----------

======================= =======================================================
Item                    Requirement
======================= =======================================================
scan chains             20 at the top's ports: 0 to 15 in the partitions
                        (chain ``4*N + k`` is chain ``k`` of ``u_linkN``),
                        16 to 18 the top's ``core_clk`` chains, 19 its
                        ``reg_clk`` chain
chain length            976 flops in chains 0 to 15 (the partition's 872
                        and its link port's 104), 590 in chains 16 to 18,
                        89 in chain 19; no chain over 1,000
scan shift              ``test_mode`` 1, ``scan_en`` 1, both clocks at 25 MHz;
                        a load of the longest chain takes 976 x 40 ns = 39 us
scan capture            ``test_mode`` 1, ``scan_en`` 0, one pulse at the
                        functional period
memory BIST             ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 1,
                        ``core_clk`` at 115 MHz, then wait for ``mbist_done``
======================= =======================================================

Every chain is non-inverting and every flop of the block is on one; no
chain ends on a synchronizer's first stage. ``test_mode`` is static: it
bypasses the reset synchronizers and opens every clock gate.

Memory BIST runs March C- on all 16 macros at speed. The sequence is:

1. Reset the block as above and wait for ``STATUS`` bit 0, or start BIST
   during the initialization sweep; either works.
2. Raise ``mbist_en`` (it may be raised asynchronously; the block
   synchronizes it). The link ports hold ``tready`` low and the block stops
   its scanner and commits while BIST runs.
3. Wait for ``mbist_done``. The top's controller starts the partitions'
   controllers together with its own, and in the release's simulation of
   the final netlists ``mbist_done`` rose 10,255 ``core_clk`` cycles
   (89.2 us) after BIST started. The bench allows 50,000 cycles; the
   Cordonbleu-RUDP specification, section Test, gives 21,760 cycles as the
   bound for controllers that would run one after another.
4. Read ``mbist_fail`` while ``mbist_done`` is 1: 0 means that every macro
   passed, 1 that at least one failed. ``mbist_fail`` is never 1 while
   ``mbist_done`` is 0. ``STATUS`` bits 2 and 3 read the same two outputs.
5. Lower ``mbist_en``. Both outputs fall on the fifth ``core_clk`` edge
   after it falls, so the next BIST reports its own result.
6. Reset the core (``core_rst_n``) before functional use, because BIST
   leaves the tables with test data.

``make signoff`` runs both on the final netlists of both levels. Sign-off's
gate-level simulation runs the bench's ``test=mbist``, with every other bench
run, on each level's final netlist from three random starts and from all
ones. That run does BIST once clean, then with one read bit stuck at 1 in a
descriptor copy, stuck at 0 on port B of ``u_link1``'s payload buffer, stuck
at 1 on port A of ``u_link2``'s, with a coupling fault in ``u_link0``'s
bitmap and with a bit stuck at 0 in ``u_link3``'s stream-state macro, each
of which must end with ``mbist_fail``. It then runs BIST clean twice, first
straight after the last fault without a core reset and then during the
initialization sweep of a core reset, and neither may report a failure. The
project's scan check (``make check-scan``) traces every chain in each
level's final netlist and shifts a pattern through it at 40 ns in
simulation. The release figures are in its run record.

Density
-------

Density of every layer is judged on the top's merged GDS, over the
partitions too. The partition draws no TopMetal2, which is the top's supply
layer, so the kit's global TopMetal2 density rule cannot hold on the
partition's own GDS, and its own DRC runs without the density rules. A chip
that places the partition anywhere but under the top's TopMetal2 grid must
bring its own TopMetal2 over it and judge density there.

Metal-only fixes with the spare groups
--------------------------------------

Both levels carry spare-cell groups: a NAND2, a NOR2, an inverter and a
mux2, and a flop on ``core_clk``, with every input on one of two tie cells.
The partition has 28 groups (196 cells, 1.11% of its instances, every cell
within 133.1 um of a group). The top has 44 groups (289 cells, 1.25%, every
cell within 147.7 um), of which the 19 in the narrow rows west of the
partitions have no flop. Each level's spare-cell report under ``handoff/``
lists every group with its location and cells. It joins cells that lie
within 20 um of each other into one group, so the partition's ``spare_2_6``
and ``spare_3_6`` appear there as one (27 groups), and the top's west group
``spare_34``, whose mux sits on the next west row below the rest, 64 um
away, as two (45).

A first-silicon fix is made on metal alone with ``flow/lib/spare_eco.tcl``:

1. Write the fix as a short Tcl file of edits on the level's final layout:
   ``spare_connect INSTANCE PIN NET`` takes a spare cell's pin off its tie
   and onto a net, ``pin_connect INSTANCE PIN NET`` moves any cell's pin to
   another net, and ``new_net NAME`` makes a net for a spare's output.
   ``tests/cases/spare_eco_buffer.tcl`` is an example.
2. Run ``make spare-eco-link SPARE_ECO=FILE`` (or ``spare-eco-top``). The
   script reads the final database, makes the edits, destroys the wires of
   every net whose pins changed, routes those nets again incrementally and
   leaves every other wire in place. It stops with an error if any
   instance was added, removed, moved, flipped or resized, or if routing
   leaves a violation, so the base layers stay as taped out. It writes the
   layout under the final stage's names to ``build/spare_eco/LEVEL``, with
   the filled GDS.
3. Judge the result with sign-off as it stands:
   ``signoff run signoff/rudp_link.toml -D flow=build/spare_eco/rudp_link``
   (the top's configuration takes ``-D flow=build/spare_eco/rudp_top``). For
   the partition, ``make spare-eco-equivalence-link`` also proves the fixed
   netlist against the RTL, which a fix that changes the function must
   fail until the RTL carries the same change.

A fix inside a partition changes the partition's GDS, so the top's GDS is
merged again with it; the top's own layers do not change.

``tests/cases/spare_eco_buffer.tcl`` moves one load of a register-read net
behind the inverter and the NAND (as a second inverter) of group
``spare_0_2`` of the partition. Both case files name nets and cells of
release 1.0's layout, and the figures that follow were measured there. The
partition's case rerouted 4 nets with no routing violation and none of the
48,195 instances changed. The fixed netlist was proved equal to the RTL, and
sign-off's routing, antenna, DRC, LVS, structure and equivalence checks
passed on the fixed layout
(``signoff run signoff/rudp_link.toml -D flow=build/spare_eco/rudp_link
--only routing,antenna,drc,lvs,equiv,structure``). On the top,
``tests/cases/spare_eco_buffer_top.tcl`` does the same with group
``spare_10`` in the centre band: 4 nets rerouted, no violation, none of the
49,535 instances changed, and the GDS merged. Sign-off was not run on that
layout. ``make check-spare-eco-faults-link`` runs the script on a fix that
resizes a cell, which it must refuse; CI runs that case.

Taking release 1.3
------------------

Release 1.3 is laid out again at both levels from the RTL, so it needs a
full mask set, and every view of both levels is replaced: GDS, abstract
LEF, Liberty views at the three corners, netlists, SPICE netlists, SPEF,
SDC, IR reports, the top's tap list, spare-cell reports and manifests. The
outlines, the supply taps, the TopMetal1 supply shapes and the edge of
every signal pin are those of release 1.0. Against release 1.2, 466 of the
top's 514 signal pins and 164 of the partition's 177 lie at new places along
their edges (by up to 369 um), and 36 pins of the top's south edge have
changed between Metal2 and Metal4, so chip-level routing to the block must
follow the new LEF. The SDC keeps its clocks, budgets and exceptions.

Against release 1.2 the register port differs in one case. A descriptor or
stream-state access that memory BIST catches after it has started is
dropped within a few cycles and acknowledged, a read with 0, where release
1.2 held it until ``mbist_en`` fell. Software that reads ``STATUS`` during
BIST, or after a ``reg_rst_n`` during BIST, is therefore never held. BIST
leaves test data in the tables in either release, so a core reset must
follow it before functional use.

Full-load power is read over the saturated window of ``test=full_load``
(see Supply), as in release 1.2. Releases 1.0 and 1.1 read it over the
whole run, so the chip grid up to the taps must be sized for the currents
in Supply when coming from one of them:

=============================== ================== ==================
Figure                          Releases 1.0, 1.1  Release 1.3
=============================== ================== ==================
full-load power, block          61.47 mW           114.46 mW
full-load power, a partition    10.75 mW           21.23 mW
current of one tap              9.37 to 11.55 mA   17.60 to 21.29 mA
current of the taps of one rail 51.23 mA           95.38 mA
=============================== ================== ==================

The register port follows the Cordonbleu-RUDP interface, section Clocks and
resets, across a reset of one domain. Either reset clears the port's
request, so an access that a core reset interrupts before ``cfg_ack`` rises
is performed again after the reset, and a ``reg_rst_n`` of the minimum
length covers a core-side access that has already started. A ``RESTART``
and a stream-state read wait in the block, not yet started, while the
partitions' sweep or memory BIST runs, and are dropped if ``cfg_req`` falls
first. After a core reset their ``cfg_ack`` therefore comes only once the
sweep has ended, about 515 ``core_clk`` cycles after the release, and for
one raised during BIST only once BIST has ended. The host
interconnect must return each write response within 31 cycles of the
write's AW and W handshakes to keep the host port full (Cordonbleu-RUDP
interface, section Host writes).

Release 1.1's metal-only change applies to release 1.0's layouts alone.
Its ECO scripts, sign-off configurations and design descriptions are kept
under ``eco/`` and run at commit ``9f23af2``, where ``make release-1.1``
builds its views. No spare cell of release 1.3 is in use.

Figures from the layout
-----------------------

================================== ===========================================
Figure                             Value
================================== ===========================================
``rudp_top`` die                   1,736.64 x 3,307.50 um
``rudp_link`` die                  1,540.00 x 718.20 um, four instances in the
                                   west column, 11.34 um channels
placed cells                       17,683 a partition; 23,167 of the top's own
utilization                        53.15% a partition, 53.94% the top
partition supply pins              TopMetal1 straps 10 um wide, full height,
                                   VSS centred at x = 33.6 + 128k um and VDD
                                   64 um east of each
full-load power                    21.23 mW a partition, 114.46 mW the top
                                   with its partitions (sign-off power);
                                   84.00 mW of standard cells in the
                                   idle-power check
idle standard-cell power           9.84 mW, 11.72% of full load
worst setup, slow corner           +0.254 ns partition, +0.076 ns top (core
                                   reset release to a partition's reset
                                   pin), +0.100 ns flat across both levels
worst hold                         +0.093 ns partition, +0.127 ns top, +0.093
                                   ns flat across both levels
================================== ===========================================
