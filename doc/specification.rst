Cordonbleu-RUDP specification
==============================

Cordonbleu-RUDP is the reliable-UDP receive engine of the detector
data-acquisition chip. Front-ends stripe each stream's UDP packets over four
links, and every link keeps its own sequence space per stream. The block
checks each packet's 16-byte header, writes the payload into host memory at
the offset that the header gives, records which packets of each stream have
arrived, and sends NACK packets back through the MACs for the ones that are
missing. It is built in IHP SG13G2 at 115 MHz as four copies of one hardened
link partition and a top that shares host access, descriptors and NACK
generation between them.

Everything that is seen at the ports and registers is given in the
Cordonbleu-RUDP interface. This document gives the structure, the sizes and
the reasons behind them.

Levels and names
----------------

========= ============= ===================== ================= =======
Level     Module        Instances             Placed cells      Macros
========= ============= ===================== ================= =======
partition ``rudp_link`` ``u_link0..u_link3``  17,683 each       3 each
top       ``rudp_top``  one                   23,167 of its own 4
========= ============= ===================== ================= =======

The placed cells are the measured figures of the final layouts, without
decap and fill. The plan gave 14,000 a partition and 11,600 for the top, so
about 68,000 for the block. Those figures were estimates made before the
first synthesis, and the table now gives what the function, the test logic
and the physical implementation need, which comes to 93,878 for the block.
Nothing was padded or cut to move the count. Where the placed cells go is
shown class by class under `Placed cells by class`_. The
partition parameter ``PENDING_RANGES`` sets the number of pending gap ranges
held per link. It starts at 24 and is set once, after the first synthesis,
to the value between 16 and 32 that brings a partition nearest 14,000 placed
cells (an entry costs about 120 cells).

The first synthesis measured about 156 cells an entry, not 120. At 24 entries
a partition placed 16,903 cells (18,900 after the clock tree and repairs) and
held 3,944 flops, close to the scan limit. ``PENDING_RANGES`` is therefore set
to 16, the low end of the accepted range, which synthesizes to 12,428 cells
and places 17,683 (with 196 spare cells, without decap and fill). The
partition stays above the planned 14,000 with the parameter at its minimum,
and no function is cut to close the difference.

An RTL change needs a reason from a report, a review or a failing test.

Clocks, resets and modes
------------------------

========== ================================ ============ ==================
Clock      func, scan_capture, mbist        scan_shift   Used in
========== ================================ ============ ==================
core_clk   8.695 ns (115 MHz)               40 ns        both levels
reg_clk    50 ns (20 MHz), async to core    40 ns        top only
========== ================================ ============ ==================

Every clock has 0.26 ns setup and 0.05 ns hold uncertainty in every mode.
Setup is signed off at the slow corner (1.08 V, 125 C) and hold at the slow
and fast (1.32 V, -40 C) corners, with 5% OCV. Power is read at the typical
corner. Note that the kit's fast SRAM models are characterized at -55 C, so
the fast corner pairs them with -40 C standard cells.

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer wrapper in their own domain. ``core_rst_n`` is also the
AXI reset of the link, NACK and host interfaces, so the MACs and the host
interconnect are reset with it. The top releases the partitions' reset from
one register, so all four leave reset in the same cycle. Either reset also
clears the register port's request, through a reset synchronizer in the
``reg_clk`` domain, so an acknowledge that a core reset caught on its way back
completes nothing and the access is sent again after the reset. What a reset
of one domain alone does is given in the Cordonbleu-RUDP interface, section
Clocks and resets.

============== ====================== ======== =======================================================
Reset          Minimum length         Time     What it covers
============== ====================== ======== =======================================================
``core_rst_n`` 16 ``core_clk`` cycles 139 ns   two synchronizer stages, the partition release and margin
``reg_rst_n``  32 ``reg_clk`` cycles  1,600 ns a started core-side access (at most 60 cycles, 522 ns)
============== ====================== ======== =======================================================

After every core reset each partition sweeps its tables for 512 cycles,
writing an empty window to every stream-state word and zero to every bitmap
word, and the top writes a disabled descriptor to both descriptor copies in a
sweep of 64 cycles. ``linkN_tready`` stays low until the partitions' sweep
ends, about 515 cycles after release. A descriptor read or a ``DESC_HIGH``
write waits only for the descriptor copies' sweep, and a stream-state read or
a ``RESTART`` waits for the partitions' sweep. A ``DESC_LOW`` write is staged
at once. The register fabric holds such an access, not yet started, while a
sweep or memory BIST runs, and drops it if the request falls. An access that
BIST catches once started is dropped where it waits: the descriptor table
refuses a request that it has not yet issued, and the partition's link
registers leave a table read or a ``RESTART`` and answer at once, a read with
0. Both happen within a few cycles of the synchronized ``mbist_en``, so BIST
never holds a started access. The descriptor
table's sweep counter runs on for 512 cycles, stopped while BIST runs as the
partitions' counters are, and tells the fabric when the partitions' tables are
open.

The longest started access is a ``RESTART``. Its six-byte frame reaches the
partition in 7 cycles, its nine table writes are granted within 4 cycles each
behind commits and header reads, and its answer and acknowledge follow, 57
cycles in all, and an access that BIST catches ends sooner. With the
request's two synchronizer stages and the fabric's return to idle, the core
side is idle at most 60 cycles (522 ns) after ``reg_rst_n`` is asserted,
well within the minimum length, whatever BIST is doing. After
``reg_rst_n`` the port raises a new request only once it has sampled the
fabric's acknowledge low, and the fabric holds the acknowledge high while it
finishes an access whose request fell, so no access takes the acknowledge of
an earlier one.

============ ============= =========== ============ ================================
Mode         ``test_mode`` ``scan_en`` ``mbist_en`` What runs
============ ============= =========== ============ ================================
func         0             0           0            normal operation
scan_shift   1             1           0            chains shift at 25 MHz
scan_capture 1             0           0            one capture at 8.695 ns
mbist        0             0           1            March C- at speed on every macro
============ ============= =========== ============ ================================

In test mode the reset synchronizers are bypassed and every clock gate is
open. No scan chain mixes clock domains, so no lockup latches are needed.

Partition
---------

A packet enters at the west edge as 32-bit words at up to one a cycle. The
units below handle it in this order.

============== ================================================================
Unit           Function
============== ================================================================
link_rx        Input skid register, header capture and checks (magic, version
               0x01 or 0x02, stream, length, offset alignment, checksum). Once
               word 1 is held it reads the stream state and the bitmap in the
               same cycle.
arrival        Window and duplicate test, then commit through a four-entry
               in-order queue, each entry with its own verdict.
payload_path   Payload words into the two-port buffer (port A) and out through
               port B behind the packet's ``pkt_`` record.
gap_scanner    Walks the streams in turn, moves ``head`` past received packets,
               clears the words it leaves and finds missing runs.
pending_ranges ``PENDING_RANGES`` entries of stream, first sequence, count and
               retry age, offered to the top as ``range_`` beats.
link_regs      Counters, configuration and the stream restart operation.
link_mbist     March C- through the BIST ports of the three macros.
============== ================================================================

For a good header with sequence ``s`` the arrival unit compares ``s`` with
the stream's ``head`` and ``highest`` and with ``base = head & ~63``. A packet
inside the 512-sequence window whose arrival bit is clear is accepted. Its
record goes east at once, so the top can look up the descriptor while the
payload is still arriving. The commit, which sets the arrival bit and raises
``highest`` by masked writes, waits until ``tlast`` has matched the length
and the top's verdict has come back. A new header is compared with every
queue entry and the newest match is bypassed, so back-to-back packets of one
stream see each other's commits. For the commit queue, ``link_rx`` holds a
``tlast`` only while the queue is full.

Three rules keep a stream from stalling or from being corrupted by late work.

* A good header beyond the window raises ``highest`` without a commit, and
  the scanner reports gaps only up to the lower of ``highest`` and
  ``base + 511``. Without the raise, losing 512 packets in a row would leave
  every later packet beyond the window and no gap would ever be seen.
* A stream restart cancels every commit of that stream that is being
  received, waiting for its verdict or waiting in the queue. Otherwise a
  packet approved before the restart would set a bit in the new window and a
  later packet with that sequence would be dropped as a duplicate.
* The top keeps a ``BUSY`` flag per stream, set when a packet's record
  reaches the top and cleared at its last write response or its discard. After
  disabling a descriptor, software waits for ``BUSY`` to read 0 before it
  reuses the buffer, because up to 128 beats of packets already looked up can
  still be on their way to memory.

The stream-state and bitmap macros are single-port. Their arbiter serves the
arrival path first (header read, then commit), then a register operation, then
the scanner, and a register operation waits at most 8 cycles. A packet takes
one read and one masked write of each macro, so minimum packets (5 words)
take 2 of every 5 cycles and 64-byte payloads (20 words) 2 of every 20,
leaving the rest to the scanner. The scanner drops its write-back for a
stream restarted during its visit. It finds the next gap in a registered
64-bit word from a start bit and carries an open run into the next word in
one cycle, which is the longest logic path of the partition.

Top
---

============================== ================================================
Unit                           Function
============================== ================================================
link_port (four)               Registers each partition's groups, keeps a
                               two-deep record queue so lookups go on during
                               host stalls, packs words into 128-bit beats with
                               strobes by ``offset[3:2]``.
descriptor_table               Two copies of 64 descriptors, one for links 0
                               and 1, one for links 2 and 3. Both are written
                               in the same cycle when ``DESC_HIGH`` is written.
host_writer                    Lookup, bounds check, verdict, round-robin
                               merge onto the AXI4 port (one beat a cycle),
                               outstanding-write count, ``BUSY`` flags, first
                               error response.
range_collector, range_queue   Round-robin over the links into a queue of 512
                               ranges in two macros side by side.
nack_builder                   One three-word NACK packet a range, ``tdest``
                               set to the link.
cfg_port, reg_fabric           Four-phase handshake crossing into
                               ``core_clk``, top registers, descriptors,
                               counters and the partitions over ``rbus_``.
top_mbist                      March C- on the top's macros, with the
                               partitions' controllers started together with
                               its own, and their results collected.
============================== ================================================

A descriptor is ``base[47:12]``, the buffer size in 4 KiB pages (21 bits),
enable and NACK enable, 59 of the 64 bits. The base is 4 KiB aligned so that
the beat lane of a payload word follows from the packet offset alone.

Memories
--------

===== ============== =================================== ===== =============
Level Use            Macro                               Count Size (um)
===== ============== =================================== ===== =============
link  payload buffer ``RM_IHPSG13_2P_512x32_c2_bm_bist`` 1     685.5 x 219.8
link  stream state   ``RM_IHPSG13_1P_64x64_c2_bm_bist``  1     784.5 x 64.4
link  arrival bitmap ``RM_IHPSG13_1P_512x64_c2_bm_bist`` 1     784.5 x 191.3
top   descriptors    ``RM_IHPSG13_1P_64x64_c2_bm_bist``  2     784.5 x 64.4
top   range queue    ``RM_IHPSG13_2P_512x32_c2_bm_bist`` 2     685.5 x 219.8
===== ============== =================================== ===== =============

Each macro sits behind a wrapper in ``rtl/common`` that ties ``A_DLY`` and
``B_DLY`` to 1 and selects the BIST port. All pins are on one long edge.
The figures below are read from the kit's slow-corner Liberty models
(1.08 V, 125 C) at a clock slew of 0.107 ns, a data slew of 0.192 ns and a
load of 10 fF on the read data. Setup is the larger of rise and fall.

============ ========= ========== ====== ====== ======== ========
Macro (ns)   Clock to  Setup      Setup  Setup  Setup    Hold
             read data MEN, WEN   REN    ADDR   DIN, BM  DIN, BM
============ ========= ========== ====== ====== ======== ========
1P 64x64     5.22      0.53       0.20   -0.52  -0.69    0.92
1P 512x64    6.48      0.53       0.20   -0.52  -0.68    0.91
2P 512x32    6.62      0.53       0.20   -0.52  -0.72    0.90
============ ========= ========== ====== ====== ======== ========

Every read data output goes straight into a register placed at the macro's
pins. The read path budget is the period less the uncertainty, the late
derate on the access time, the capturing scan flop's setup (0.34 ns for
``sg13g2_sdfrbpq_1``) and about 0.05 ns of clock OCV on the uncommon part of
the tree.

============= ====================================== ========
Macro         8.435 ns - 1.05 x access - 0.39 ns     Margin
============= ====================================== ========
1P 64x64      8.435 - 5.48 - 0.39                    2.56 ns
1P 512x64     8.435 - 6.80 - 0.39                    1.24 ns
2P 512x32     8.435 - 6.95 - 0.39                    1.09 ns
============= ====================================== ========

At the worst point of the tables (0.595 ns clock slew, 64 fF) the margins
fall to 2.31, 0.98 and 0.84 ns, so no logic can be placed between a macro
output and its register. On the input side the worst control setup is
0.53 ns (``A_MEN``), which leaves (8.435 - 0.53 - 0.05) / 1.05 = 7.48 ns for
the launching flop and the logic in front of the macro. Hold at the data and
mask pins is 0.92 ns at the slow corner against about 0.44 ns of flop
clock-to-output, so every driven data and mask net needs about 0.5 ns of
added delay, one ``sg13g2_dlygate4sd3_1`` (16.3 um2). That is about 320 cells
a partition (5,200 um2), close to one point of utilization.

Latency
-------

Latency counts the cycles from the edge that accepts the last header word to
the first edge at which the host samples ``host_wvalid`` high for that packet,
without contention. The limit is 12 cycles. The count below assumes lane 0
and at least four payload words, which is the longest case.

==== ========================================== ===============================
Edge Record and descriptor                      Payload
==== ========================================== ===============================
0    word 3 accepted
1    header verdict registered                  word 0 accepted
2    ``pkt_`` record leaves the partition       word 0 written through port A
3    record registered in ``link_port``         word 0 read through port B
4    descriptor macro read                      word 0 in the read register,
                                                which drives ``word_``
5    descriptor registered                      word 0 in ``link_port``
6    address, bounds check, verdict registered
7    verdict leaves the top                     word 3 in the read register
8    verdict reaches the partition              word 3 packed into the beat
9                                               beat and address in the host
                                                output registers
10                                              ``host_wvalid`` sampled high
==== ========================================== ===============================

The planned latency is 10 cycles against the limit of 12, a margin of two.
Two links on the same descriptor copy in the same cycle add one cycle for the
higher-numbered link, which is contention and stays within the margin.

Throughput
----------

A 272-byte packet is 68 words (16 bytes of header and 256 of payload), so
back-to-back packets give each link 64 payload words, or 16 beats, in every
68 cycles. Four links offer 64 beats in 68 cycles, which is 64 / 68 = 94.1%
of the host port. The host writer never leaves a cycle idle while a beat is
ready. With offsets that are not 16-byte aligned a packet takes 17 beats, so the
links offer 68 beats in 68 cycles, the whole port, and any host stall backs
up into the payload buffers and then into ``tready``.

At most 8 writes of each link may be outstanding, 32 in all. A link writes 16
beats in every 68 cycles, so each of its 8 writes may hold its place for
8 x 68 / 16 = 34 cycles. The place is taken when the beat is loaded, a cycle
before the AW and W handshakes, and freed two cycles after the response,
which is registered before it is counted. The port therefore stays busy only
while the interconnect returns each response within 34 - 3 = 31 cycles of its
write's handshakes.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The first estimate of the partition outline is 1,540 x 650 um (1,001,000 um2).
The bitmap is in the north-west corner (R0, pins south) and the stream state
in the south-west corner (MX, pins north), so the header check, arrival and
scanner sit in the 394 um band between the two macros that they share, next
to the west link pins. The payload buffer is in the north-east corner (R0,
pins south), with the payload path, pending ranges and register slave below
it, next to the east pins.

======================================== ===========
Item                                     um2
======================================== ===========
outline 1,540 x 650                      1,001,000
payload buffer 685.5 x 219.8             150,673
stream state 784.5 x 64.4                50,522
arrival bitmap 784.5 x 191.3             150,075
area outside macros                      649,730
cells at 53%                             344,357
======================================== ===========

That is 344,357 / 14,000 = 24.6 um2 a placed cell. The outline is corrected
once synthesis gives the real area, and utilization is held to 53% within
one point.

The height was set from the scan-swapped cell area, a growth of 1.19 for
the tree, repairs and spares measured on the routed layout, and 53%, at the
fixed width of 1,540 um. The outline is now frozen at 1,540 x 718.20 um,
with 53.15% utilization on the routed layout. The floorplan script still
derives the height from the netlist, but only as a report: it prints the
utilization expected in the frozen outline and warns when that is more than
one point from 53%, so that an ECO or a netlist change can never move the
die.

========== ====== ===========================================================
Edge       Nets   Groups
========== ====== ===========================================================
west       35     ``link_`` (32 data, valid, last, ready)
east       142    ``pkt_`` 51, ``word_`` 36, ``verdict_`` 2, ``range_`` 19,
                  ``rbus_`` 18, ``mbist_`` 4, scan 10, clock and reset 2
========== ====== ===========================================================

The 142 east nets sit at a pitch of about 5.1 um along the 718.20 um edge.
Signals use Metal1 to Metal5. The grid is the Metal1 rails, joined straight
to vertical TopMetal1 straps over the full height (10 um wide, at a 128 um
pitch), which are the partition's supply pins, and Metal5 straps over the
macros, which cross their vertical Metal4 supply pins. At least
100 um of each rail's TopMetal1 crosses the partition's width, at the same
places in all four instances.

Top outline
~~~~~~~~~~~

The partitions sit in one column along the west edge, ``u_link0`` and
``u_link1`` north of a centre band and ``u_link2`` and ``u_link3`` south of
it. A column of rows 14.4 um wide runs along the west edge, between the
``linkN_`` pins and the partitions' west pins, and holds a buffer for every
port there, with a TopMetal1 pair of its own. A strip
along the partitions' east edges carries their nets to the band. Its width
comes from the routed demand, about 120 um for 560 nets at its widest. The
band holds the range queue macros (R0, north side, pins south) and the
descriptor macros (MX, south side, pins north), with the NACK pins at its
west end and the host pins on the east edge.

The floorplan script sizes the top from its own synthesized area. The band is
as tall as a range-queue macro, a descriptor macro and the channel between
their pin edges (381.78 um), the channels between the partition pairs are
three rows (11.34 um), and the width followed from the free area that 54%
needs: 323,232 um2 of scan-swapped cells, times the growth of 1.34 measured
on the routed top, over 0.54, is 802,094 um2 outside the partitions and
macros. The core was then 1,717.44 x 3,277.26 um (die 1,736.64 x 3,307.50 um).
Once the scan chains were ordered by clock leaf, the routed cells needed
4,000 um2 less, and the core's east edge moved one gcell (7.2 um) west within
the frozen die, to 1,710.24 um. Less the west column, that leaves a strip of
155.8 um and, beside the two descriptor macros side by side, a passage of
116.9 um for the south
partitions' nets. The descriptor macros draw NWell up to their short edges,
so they stand 1.92 um apart for the kit's 1.8 um of PWell between NWells
(NW.b1), and the gap is taken from the west column's, not the passage. Link ports,
range collector and register fabric are placed in the strip beside their
partitions. The die is now frozen at 1,736.64 x 3,307.50 um. As in the
partition, the derivation from the cell area is kept as a report of the
expected utilization, with a warning at more than one point from 54%.

The top's cells come to about 11,600 x 24.6 = 285,000 um2, which at 54% needs
528,000 um2 outside the macros and partitions. With the strip and channels
used for routing alone, the band could not hold them.

=================================== ============== ==============
Area (um2)                          30 um channels 15 um channels
=================================== ============== ==============
outside macros and partitions       528,400        528,400
strip, 120 um x column height       319,200        315,600
channels, 2 x width x 1,540         92,400         46,200
band, outside its macros            116,800        166,600
band height                         313 um         343 um
cells over strip and band           65%            59%
=================================== ============== ==============

The band alone would need its cells at 285,000 / 116,800 = 244%. The top
therefore places the link ports, the range collector and the register fabric
along the strip, beside the partitions whose groups they register, and the
register port and test logic at the strip's south end next to their pins.
The descriptor lookup, host writer, range queue control and NACK builder stay
in the band. The channels carry no logic and no signals, only the TopMetal2
that crosses them, so they are narrowed to 15 um. The core is then about
1,660 x 2,970 um (4,004,000 um2 of partitions, 402,400 um2 of macros and
528,400 um2 around them). The strip carries both logic and the partitions'
nets, which the top's global route confirmed without overflow. These figures
were the plan's estimates; the frozen outline is given above. The outline follows from the synthesized top area at 54%, within
one point.

======= ======================================================================
Edge    Ports
======= ======================================================================
west    ``linkN_`` beside each partition (4 x 35), ``nack_`` at the band (37)
east    ``host_`` (205), ``core_clk``, ``core_rst_n``
south   ``cfg_`` (83), test ports (45), ``reg_clk``, ``reg_rst_n``
north   none
======= ======================================================================

Top signals use Metal1 to TopMetal1, and TopMetal2 carries power only.

Supply
~~~~~~

The chip grid feeds five taps per rail on TopMetal2, three on the north edge
and two on the south edge. TopMetal2 is the only top layer over the
partitions, so it runs east-west over everything, spreads each tap's current
and joins each partition's TopMetal1 straps to the next across the channels
and the band. The partitions' straps are the column's north-south feeders,
and the top's grid model contains them, so the top's share of the drop
includes current passing through them. On their 128 um pitch the strip gets
only one strap a rail, so it has narrow VDD straps of its own (2 um): one
16.4 um east of the partitions, clear of the gcell column beside their pin
edge, which the strip's nets fill, and one at its east end beside the pitch's
VSS strap (or a VDD and VSS pair where the pitch leaves none there). They keep
every strip cell within about 45 um of both rails on Metal1. A row reaches
each strap through a single via column of about 84 ohm, so a third narrow
strap, of VSS, runs midway between the pitch's VSS and VDD straps in the
strip (at x = 1,625.6 um) and gives every strip row a third way to VSS. The
TopMetal1 joins that carry the partitions' straps across the band reach the
band's Metal1 rails through via stacks too. Where TopMetal2 lines wider than
5 um run side by side for over 50 um they are kept 5 um apart.

The static IR budget of 2% per rail at 1.25 times full-load power is shared
between the levels, because their drops add. Drop scales with current, so
sign-off, which reads the drop at the full-load workload's own power, uses
the shares divided by 1.25.

========= ======================= ================= ==========================
Level     Share at 1.25 x load    Read at full load At 1.2 V, full load
========= ======================= ================= ==========================
top       0.8%                    0.64%             7.7 mV, taps to partition
                                                    pins
partition 1.2%                    0.96%             11.5 mV, pins to cells
total     2.0%                    1.6%              19.2 mV
========= ======================= ================= ==========================

Supply current density stays under 70% of the LEF DC limit at 1.25 times
full load. Full load is the bench run ``test=full_load``: all four links
saturated with 64-byte payloads, with gaps injected so that the scanner and
the NACK path stay busy. It is the sign-off power workload, and sign-off
reads power over the saturated window that the run reports (``load_start_ns``
to ``load_end_ns``, 26,394 to 76,328 ns), not over the whole run.

Density
~~~~~~~

TopMetal2 is the top's supply layer. The partition stops its supply at
TopMetal1 and draws no TopMetal2, so the kit's global TopMetal2 density rule
cannot hold on the partition's own GDS. The density of every layer, over the
partitions too, is therefore judged on the top's merged GDS, where the top's
TopMetal2 lines cover about 66% of each partition. The partition's own DRC
runs every other rule of the kit's deck without density.

Placed cells by class
~~~~~~~~~~~~~~~~~~~~~

The tables below count each level's final layout by class (``make
cell-classes``, from the final DEF and the synthesized netlist). Sign-off's
placed cells are the total less decap.

=================== ========= ========= ================================================
Class               Partition Top       What sets it
=================== ========= ========= ================================================
logic               7,698     10,028    synthesis, as sized by repair
flops               3,488     3,523     the RTL, as scan flops
clock gates         599       37        inferred and RTL root gates
clock tree          1,569     1,249     fanout limit of 8 at every gate's leaves
setup repair        2,844     3,843     timing-driven placement and setup repair
electrical repair   140       361       slew, capacitance and length repair
hold                678       1,808     SRAM hold times, clock skew, scan shift
port buffers        175       501       one buffer at every switching port
antenna diodes      0         984       one at each partition input and driven gate
spare cells         196       289       groups within 150 um of every cell
decap               1,751     1,998     5% of the cell area
tie cells           296       544       constant pins, resets of flops without one
total               19,434    25,165
placed (no decap)   17,683    23,167
=================== ========= ========= ================================================

The partition's clock tree is large because synthesis infers 598 clock gates
with about six registers each, and each gate's branch needs its own leaves
under the fanout limit of 8. Its setup repair class is mostly buffering that
the timing-driven placement puts on the nets over fanout 8 and on long
nets. Taking the synthesis buffers out ahead of placement was tried and gave
141 cells more, so it was not kept.

At the top, the tree delays the top's registers to the partitions' own
insertion delay (about 4 ns), and at that depth two registers on different
leaves can differ by a few hundred picoseconds. The scan chains were
stitched by location before the tree existed, so most neighbours in a chain
hung on different leaves and every such shift path took hold buffers
(1,009 of 2,722). The chains are now reordered by leaf once the tree is
built, with the same flops, ends and lengths. On the same floorplan that took
the shift paths to 428 hold buffers and the top to 22,886 placed cells, and
utilization fell below its band (52.72%), so the core's east edge moved one
gcell west within the frozen die. The final layout has 1,808 hold buffers.
They meet the SRAMs' own hold times of up to 1 ns on their data and address
pins, the output ports' zero hold budget against registers that the tree
clocks ahead of its mean, register-to-register paths (many of them from the
partitions' outputs) and the remaining shift paths. The spread of the deep
tree causes most of them, and the next step would be a shallower partition
tree, so that the top's tree needs less insertion delay.

Clocking and power
------------------

The top's ``core_clk`` tree starts in the centre band and reaches the four
partitions' clock pins, each taken as a sink with the partition's own
insertion delay, and the top's root gates. Each partition gates its logic at
its root. A small always-on part (input wake detect, register bus front,
retry timer tick and the synchronized ``mbist_en``) enables one root gate,
and synthesis infers finer gates below it. The top gates its link ports,
host writer, NACK path and register fabric the same way. ``reg_clk`` reaches
only ``cfg_port``.

Idle standard-cell power, with the links idle and the register port quiet,
must be at most 15% of full-load standard-cell power. With every root gate
closed what remains is the top's trunk to the four partitions' clock pins,
the always-on parts, ``cfg_port`` on ``reg_clk`` and leakage. The ratio is
measured by the bench runs ``test=idle`` and ``test=full_load`` at the typical
corner (``make check-idle-power``): 9.84 mW against 84.00 mW, 11.72%.

Test
----

Every flop is a mux-D scan flop. A partition has 4 chains. The top has 3
``core_clk`` chains and 1 ``reg_clk`` chain, so 20 chains reach the top's
ports. The top has 3,434 ``core_clk`` scan flops, more than three chains
of 1,000 hold, so each link port's flops (104 a chain) shift behind its
partition's four chains: ``scan_out[4N+k]`` is driven by the last of those
top flops, and a partition chain of 872 flops then holds 976. The remaining
top flops take chains 16 to 18 (590 each) and the 89 ``reg_clk`` flops
chain 19. No chain is over 1,000 flops, and none ends on a synchronizer's
first stage. The limit of 1,000 flops a chain allows 4,000 scan flops a
partition, which holds 3,488, and 3,000 ``core_clk`` flops in the top's own
three chains, which the top's 3,434 fit once 1,664 of them shift behind the
partitions' chains. The longest chain shifts in 976 x 40 ns = 39 us.

Memory BIST runs in mode mbist. The synchronized ``mbist_en`` opens every
root gate, holds ``tready`` low, stops the scanner and commits, and keeps
the functional enables low for a cycle on each side of every BIST enable
change, as the macro datasheets require. The top's controller starts the
four partitions' controllers together with its own tests, and
``mbist_done`` and ``mbist_fail`` report the result. March C- takes 10
operations a word. A partition tests its bitmap and stream-state macros in
parallel and its payload buffer through port A and then port B, 2 x 5,120 =
10,240 operations at one a cycle, and the top's macros are tested in that
time, so BIST ends 10,255 cycles (89.2 us) after it starts on the final
netlists. Macros marched one after another would have needed 21,760 cycles
at the top. The bench run ``test=mbist`` allows 50,000 cycles for
``mbist_done``. It runs BIST again with one read bit stuck in a descriptor
copy, then on port B of one partition's payload buffer and on port A of
another's, then with a coupling fault in one partition's bitmap (a write that
takes a bit of word 100 from 1 to 0 clears the same bit of word 5, which only
the descending elements read back), then with a bit stuck in a fourth
partition's stream-state macro, each of which must end with ``mbist_fail``.
It then runs without a fault twice, once straight after the stream-state
fault with no core reset between, so that only ``mbist_en`` falling clears
the march engines, and once started during the initialization sweep of a
core reset. A core reset, with its sweep, follows BIST. The bench's models
of the macros check at every change of a BIST enable that the port's
functional enable is low in the cycle before and the cycle after. Scan and
BIST must pass in simulation on the final netlist.

Protocol models
---------------

The arrival path, commit queue, gap scanner, stream restart and NACK path
were model-checked in Murphi before the RTL of ``arrival`` and
``gap_scanner`` was written. The two models are in ``model/`` and run with
``make model`` (rumur, 4 threads, five-minute limit each). The run fails
when a model reports an error, crashes or reaches the limit. They are not
part of CI.

``model/rudp_messages.m`` follows one stream on one link: the front-end, a
link that loses, duplicates and reorders packets within two slots, the
window test and commit, the gap scanner, the pending ranges with their retry
interval, NACKs that may be lost, and a software restart of stream and
front-end. A packet or NACK that the receiving side does not expect is an
error. It checks that every packet commits at most once, that the bitmap
marks exactly the committed packets of the window, that ``head`` passes only
committed packets, that no sequence is requested twice while an entry
holding it is live, and that from every state the run can still complete.

``model/rudp_pipeline.m`` is the partition pipeline, one rule firing per
``core_clk`` cycle: ``link_rx`` with word 1 lagging word 0 by idle cycles,
both reads in the cycle word 1 is held, the window and duplicate test
against the commit queue, the in-order commit queue with late verdicts and
masked commits, the scanner's read, read and write-back, the stream restart
and the arbiter. It checks that every set bit stands for a committed
sequence of the current window, that ``head`` passes only set bits, that no
packet commits twice or from before a restart, that ``highest`` never moves
back and that the register wait stays bounded.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Run time
   * - messages
     - sequences modulo 16, window 4 of 2-bit words, 5 packets a run, 2 link
       slots, 2 pending ranges, one restart
     - 3,354,078
     - 99 s
   * - pipeline
     - 2 streams, sequences modulo 16, window 4 of 2-bit words, commit queue
       2, register wait 2
     - 20,914,598
     - 148 s

The pipeline model had to be cut to finish in five minutes. Its commit queue
holds 2 entries, not 4, and the register wait bound is 2 cycles. Stream 1
only carries traffic and is never scanned or restarted, each stream takes
traffic only while ``head`` is within 2 of its start (sequence 13, so the
wrap through 0 is covered), word 1 carries ``head - 1``, ``head``,
``head + 1`` or ``head + 4``, and every verdict is good. The scanner's visit
ends at the first gap, so run reporting and pending ranges are covered by the
messages model only. A liveness check that the pipeline always drains ran
past the limit and was removed, so deadlock freedom of the pipeline is not
model-checked. The messages model commits at the header, treats a scanner
visit as one step, and lets a retry interval end at any time.

Decisions
~~~~~~~~~

The models fixed the following rules, which the RTL and the testbench follow.

* A lost packet is found only when a later packet of its stream arrives,
  because the receiver has no timer. A front-end must keep sending, or repeat
  its last packet, until the stream is complete.
* A header beyond the window raises ``highest`` without a commit, and the
  scanner reports runs up to the lower of ``highest`` and ``base + 511``.
  Without this a stream that loses the rest of its window never sends a NACK.
* An untaken pending range is dropped when ``head`` has passed its first
  sequence. A range counts as taken when the top takes its last beat, and its
  retry interval starts then. A range on offer whose first beat the top has
  not taken is withdrawn like an untaken one. A taken range stays until its retry interval ends, so the run
  that remains after a partial resend is held by it. A run that has grown
  past the end of its entry waits for that entry's retry interval.
* Before a restart software stops the front-end, disables the descriptor and
  waits until the link has delivered every packet of the stream that was
  sent. A late packet of the old run would otherwise fall in the new window
  and commit, or raise ``highest`` to a sequence that the new run never sent.
* The stream-state and bitmap macros are granted together, to one requester
  a cycle. A register operation that has waited three cycles goes ahead of
  commits, though never of a header read. Header reads come at least three
  cycles apart, so while the tables are open it waits at most four cycles,
  within the bound of 8. ``make check-arbiter-order`` proves this order on
  the arbiter's RTL.
* The window test runs in the cycle after both reads and compares the header
  with the commit queue as it stands then. No commit can write in the read
  cycle, so every commit that the read missed is still in the queue.
* The value written to ``highest`` by a commit is computed at the window
  test, from the read ``highest`` and the newest live queue entry of the same
  stream. A header beyond the window enters the queue at its ``tlast`` as an
  entry that only raises ``highest``, so ``highest`` is written in arrival
  order. It raises ``highest`` whether or not its ``tlast`` matched the
  length, since its header has passed every check.
* A restart holds both macros from its first write until its last word is
  cleared. Each of its writes cancels the stream's queue entries and the
  packet in ``link_rx`` whose word 0 has been accepted (held in the input or
  skid register, or taken) or whose reads have been started, and sets the
  scanner's drop flag if the scanner is visiting the stream. The model covers
  the packet whose reads have been started.
* A cancelled entry, and an accepted packet whose ``tlast`` is wrong, keep
  their place in the queue until their verdict arrives, because verdicts
  come in record order. They then leave without a write.

Counterexamples
~~~~~~~~~~~~~~~

Each fix above was switched off once, and the model produced the
counterexample below. Every one is a directed testbench case.

.. list-table::
   :header-rows: 1

   * - Fix switched off
     - Counterexample
     - Testbench case
   * - none (front-end stops after its last packet)
     - The last packets of a run are lost and nothing follows, so no NACK is
       ever sent.
     - ``test=loss`` keeps sending after its last loss.
   * - beyond-window raise
     - After a restart at 0, packet 0 arrives, 1 to 3 are lost and 4 is
       beyond the window, so ``highest`` stays 0 and the stream stalls.
     - ``test=loss`` loses 600 packets in a row and expects NACKs for them.
       Its lost-window case has head 1000, highest 999 and base 960, loses
       1000 to 1511, sends 1512 and expects (1000, 472) and then (1472, 41).
   * - first sequence inside an entry
     - 13 in flight, 14 lost, 15 received. The run (13, 2) is taken, 13
       arrives, and the run (14, 1) is requested again.
     - ``test=loss`` expects exactly (100, 5) and then (101, 4) only after
       the retry interval.
   * - software drain before a restart
     - 13 and 14 in flight, restart at 14, the old 14 commits into the new
       run.
     - ``test=restart`` drains the link before each restart.
   * - both reads in one cycle
     - Packet 14 waits for its verdict while the header of 13 reads the
       stream state. 14 commits in the idle cycle before word 1, so the test
       misses it and 13 writes ``highest`` back to 13.
     - ``test=ordering`` puts ``tvalid`` gaps between header words while
       commits land.
   * - cancel the packet in ``link_rx``
     - The header of 13 is read, the stream is restarted the next cycle, the
       verdict is good and ``tlast`` comes after the restart, so 13 commits
       into the new window.
     - ``test=restart`` restarts a stream during a paused 1024-byte packet,
       once after host writes of it have begun, and then expects the new
       packets 0 to 100 to commit. ``test=restart_held`` restarts a stream
       while word 0 of its next packet waits behind a ``tlast`` that the full
       commit queue holds.
   * - drop the scanner's write-back
     - The scanner reads head 13 and the word with 13 set, a restart clears
       the stream, and the scanner writes head 14 over a clear bit.
     - ``test=restart`` restarts streams while the scanner moves their head.
