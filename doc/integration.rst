Cordonbleu-RUDP integration notes
=================================

The chip team receives ``rudp_top`` as one hard block. It contains the four
``rudp_link`` partitions (``u_link0`` to ``u_link3``) and the 16 SRAM macros,
and it is placed once on the die. Ports, registers and formats are given in
the Cordonbleu-RUDP interface, and sizes and budgets in the Cordonbleu-RUDP
specification. These notes cover what the chip needs in order to place,
supply, clock, drive and test the block.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. The top's views
include the partitions. The partition's views are handed over as well, for
hierarchical timing and for metal-only fixes inside a partition.

``make handoff`` writes the views of each level to ``build/handoff/LEVEL``
once the level's sign-off run has judged the same final DEF, since the SPEF
and the IR figures are that run's. The small text views (LEF, SDC, IR and
spare-cell reports, the top's tap list and each level's manifest of sizes,
sha256 sums and source commit) are also kept under ``handoff/LEVEL``, and
sign-off checks that they equal the views just built.

Each SDC stands alone: it reads no file, and gives clocks, uncertainty,
derates, port delays, drivers, loads and exceptions as numbers, with the
reason for every exception and case analysis above it. A port delay counts
from the clock's arrival at the register that its ``-reference_pin`` names,
the one nearest the clock's mean arrival at the registers at the slow and
fast corners together. ``make checks-handoff`` times every mode at both
corners with the hand-off SDC and with the project's constraints, and
fails on any difference in worst slack, endpoint count or the slack of any
endpoint. Sign-off picks that register for each corner on its own, so the
slack of a port path with the hand-off SDC lies up to 0.23 ps (partition)
and 0.35 ps (top) from the sign-off figure of one corner; paths between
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

Both levels are antenna clean, also with a stricter copy of the kit's antenna
deck on the top, and LVS is clean on the filled GDS. Density is judged on
the top's merged GDS, for every layer and over the partitions too. The
partition draws no TopMetal2, which is the top's supply layer, so the kit's
global TopMetal2 density rule cannot hold on the partition's own GDS, and
its own DRC runs without density. A chip that places the partition anywhere
but under the top's TopMetal2 grid must bring its own TopMetal2 over it.
Decap is at least 5% of each level's cell area. Spare-cell groups hold
about 1% of the instances, and no cell is more than 150 um from one, so a
first-silicon fix needs metal masks only. The spare-cell report lists every
group with its location and cells.

Placement and pins
------------------

The partitions sit in one column along the block's west edge, ``u_link0``
and ``u_link1`` north of a centre band and ``u_link2`` and ``u_link3`` south
of it. The band holds the descriptor and range queue macros and the host
writer. A strip of top logic and routing runs along the partitions' east
edges. The block should be placed with its west edge toward the MACs and
its east edge toward the host fabric, because the port budgets assume that.

======= ============================================================ ==========
Edge    Ports                                                        External
                                                                     delay
======= ============================================================ ==========
west    ``link0_`` to ``link3_``, each beside its partition          3.5 ns
west    ``nack_``, at the centre band                                3.5 ns
east    ``host_`` AXI4 write master, ``core_clk``, ``core_rst_n``    4.8 ns
south   ``cfg_`` register port                                       20 ns
south   ``test_mode``, ``scan_en``, ``mbist_en``, ``scan_in``,       none
        ``scan_out``, ``mbist_done``, ``mbist_fail``,
        ``reg_clk``, ``reg_rst_n``
north   none
======= ============================================================ ==========

The external delays are the part of the ``core_clk`` or ``reg_clk`` period
that the chip may use outside the block, in each direction. The block's
constraints assume every input is driven by ``sg13g2_buf_4`` and every output
drives 10 fF. The link and NACK budgets need the MACs next to the west edge.
Every port that switches meets a buffer first inside the block. The link
ports' buffers sit in a column of rows along the west edge.

The block uses every layer up to TopMetal1 for signals and TopMetal2 for
power over its whole area, so no chip signal or supply may cross it. Pin
layers and shapes are given by the abstract LEF.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V nominal. The
SRAMs' array supply is joined to ``VDD`` inside the block. The chip grid
feeds the block through five taps per rail on TopMetal2, three on the north
edge and two on the south edge. The taps are pins of the abstract LEF and
must not move: the block's grid and its IR analysis are built around them,
so the chip grid must land on them where they are.

The block's static IR budget is 2% per rail at 1.25 times full-load power,
counted from the taps inward (0.8% in the top, 1.2% in the partitions). The
drop in the chip grid up to the taps is outside that budget and belongs to
the chip. Full load is all four links saturated with 64-byte payloads and
the scanner and NACK path busy.

Clocks and resets
-----------------

================ ================================== ===========================
Port             Requirement                        Notes
================ ================================== ===========================
``core_clk``     115 MHz, 25 MHz in scan shift      setup uncertainty 0.26 ns,
                                                    hold 0.05 ns in every mode
``reg_clk``      20 MHz, 25 MHz in scan shift       asynchronous to
                                                    ``core_clk``
``core_rst_n``   low for at least 16 ``core_clk``   asserted asynchronously,
                 cycles                             released in any cycle
``reg_rst_n``    low for at least 32 ``reg_clk``    asserted asynchronously,
                 cycles                             released in any cycle
================ ================================== ===========================

The block's clock uncertainty covers the chip's clock jitter, which must stay
within it. Both clocks must run during a reset, and each reset is released
through a synchronizer inside the block. ``core_rst_n`` is also the AXI reset
of the link, NACK and host interfaces, so the chip must reset the four MACs
and the host interconnect with it. ``reg_rst_n`` may be asserted alone. After
``core_rst_n`` is released the block initializes its tables for about 515
cycles, and ``linkN_tready`` stays low until then. What each reset does
alone is given in the Cordonbleu-RUDP interface, section Clocks and resets.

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

1. After a core reset, software waits until ``STATUS`` bit 0 (initialization
   done) reads 1.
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
chain length            at most 1,000 flops
scan shift              ``test_mode`` 1, ``scan_en`` 1, both clocks at 25 MHz
scan capture            ``test_mode`` 1, ``scan_en`` 0, one pulse at the
                        functional period
memory BIST             ``test_mode`` 0, ``mbist_en`` 1, ``core_clk`` at
                        115 MHz, then wait for ``mbist_done``
======================= =======================================================

``test_mode`` is static and bypasses the reset synchronizers and opens every
clock gate. ``mbist_en`` may be raised asynchronously. Memory BIST tests all
16 macros with March C- at speed. ``mbist_done`` rises within the time given
in the Cordonbleu-RUDP specification, section Test, and ``mbist_fail`` then
gives the result. The result also
reads in ``STATUS`` bits 2 and 3. A core reset must follow BIST before
functional use, because BIST leaves the tables with test data.

Figures from the layout
-----------------------

The figures below come from the layouts that the sign-off runs of both
levels judged in run 24 (commit ``d59f11c``), and from the project checks on
them.

================================== ===========================================
Figure                             Value
================================== ===========================================
``rudp_top`` die                   1,736.64 x 3,307.50 um
``rudp_link`` die                  1,540.00 x 718.20 um, four instances in the
                                   west column, 11.34 um channels
supply taps on TopMetal2, north    VDD at x = 249.6, 889.6, 1,401.6 um; VSS at
edge (y = 3,300.5 um)              x = 313.6, 953.6, 1,465.6 um
supply taps on TopMetal2, south    VDD at x = 377.6, 1,273.6 um; VSS at
edge (y = 7.0 um)                  x = 441.6, 1,337.6 um
partition supply pins              TopMetal1 straps 10 um wide, full height,
                                   VSS centred at x = 33.6 + 128k um and VDD
                                   64 um east of each
``core_clk`` insertion, partition  2.59 ns slow, 1.64 ns typical, 1.11 ns
                                   fast (mean at the registers)
full-load power                    10.75 mW a partition, 61.47 mW the top with
                                   its partitions (sign-off power); 84.09 mW
                                   of standard cells in the idle-power check
idle standard-cell power           10.20 mW, 12.13% of full load
================================== ===========================================
