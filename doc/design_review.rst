Cordonbleu-RUDP design review
=============================

The plan was reviewed against the requirements by working concrete cases
through it. Each row below is a fault that a case showed, the change that
fixed it and the test or run that must cover it. R1 to R15 come from the
review of the first plan and S1 to S4 from the review of the fixed plan, whose
cases a second reading of the plan raised again. S1 to S3 now have directed
bench cases. S5 onwards were found by the bench, by sign-off runs or by
tracing a bench run. T1 to T5 come from the review of the first full pass
of both levels through sign-off. U1 is the change of release 1.1, V1 to V5
are the faults repaired in release 1.2, and W1 to W3 those of release 1.3.
Bench runs are named by their plusarg (``+test=NAME``). The status column
says whether the covering test exists and has passed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 18 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Stream 9 has head 1000. The MAC idles a cycle between header words 0
       and 1, and in that cycle the scanner moves head to 1024 and clears
       word 7. The state read saw head 1000 and the bitmap read sees the
       cleared word, so a resend of 1000 sets the bit that now stands for
       1512, and the real 1512 is later dropped as a duplicate.
     - serious
     - ``link_rx`` starts both reads in one cycle once word 1 is held, and
       the scanner writes head and clears the word in one cycle.
     - pipeline model with word 1 late; ``test=ordering`` with ``tvalid``
       gaps between header words
     - pipeline model passes; ``test=ordering`` passed on the RTL (commit
       7b2797f) and on the partition's synthesized and final netlists
       from random and all-ones starts
   * - R2
     - Short packets alternate between streams 3 and 4. Packet A waits for
       its verdict at edge 8 while packet B ends at edge 6, and packet C of
       stream 3 reads its state before A's commit. A single pending-commit
       register loses a commit or pairs it with the wrong verdict.
     - serious
     - Four-entry in-order commit queue with a verdict per entry, every
       entry compared with a new header and the newest match bypassed,
       ``tlast`` held only while the queue is full.
     - pipeline model; ``test=ordering``
     - pipeline model passes; ``test=ordering`` passed on the RTL (commit
       7b2797f) and on the partition's synthesized and final netlists
       from random and all-ones starts
   * - R3
     - From an all-ones start every descriptor reads as enabled and every
       packet as a duplicate. Restarting stream 9 from head 4133 to 0 leaves
       bits 0 to 36 set and highest at 4132, so those packets are dropped
       without a NACK.
     - serious
     - Initialization sweep after every core reset with ``tready`` low until
       it ends. A restart operation writes head and highest together, clears
       the stream's eight bitmap words and drops its ranges, with the
       descriptor disabled.
     - ``test=resets`` on the netlist from all-ones and random starts;
       ``test=restart``
     - ``test=resets`` and ``test=restart`` passed on the RTL (commit
       7b2797f) and on the partition's synthesized and final netlists
       from random and all-ones starts
   * - R4
     - The scanner reads stream 9 at cycle t, a register write sets head 5000
       at t+2, and the scanner writes head 1088 at t+3 from its old read.
       Every later packet falls beyond the window. Without an arbiter slot a
       register access can also wait without bound and leave a stale
       acknowledge after ``reg_rst_n``.
     - serious
     - Arbiter order arrival, register operation, scanner, with the register
       wait bounded at 8 cycles. The scanner drops its write-back for a
       stream restarted during its visit. The ``reg_rst_n`` minimum length
       covers the bounded access.
     - pipeline model with a restart; ``test=resets``; ``test=restart``
     - pipeline model passes; ``test=resets`` and ``test=restart`` passed
       on the RTL (commit 7b2797f) and on the partition's synthesized and
       final netlists from random and all-ones starts
   * - R5
     - Packets 100 to 104 are lost and NACK (100, 5) is taken. After 100 is
       resent the scanner finds (101, 4), which matches no entry's first
       sequence, and a second NACK goes out. A burst of n losses costs up to
       n NACKs.
     - serious
     - A run is held when its first sequence lies inside an entry of the same
       stream. Untaken entries that head passes are dropped.
     - message model; ``test=loss``, one NACK per lost range per retry
       interval
     - message model passes; ``test=loss`` passed on the RTL (commit
       7b2797f) and on the partition's synthesized and final netlists
       from random and all-ones starts
   * - R6
     - A 48-bit base, a 33-bit size and two flags do not fit a 64-bit
       descriptor. With base 0x1000_0004 every beat lands one word low.
     - serious
     - Base aligned to 4 KiB, size in 4 KiB pages (21 bits), beats packed in
       the top by ``offset[3:2]``.
     - ``test=random`` with offsets at every lane; ``test=errors`` with
       packets ending at a buffer's last byte
     - ``test=ordering`` and ``test=errors`` passed on the RTL (commit
       7b2797f) and on the partition's synthesized and final netlists
       from random and all-ones starts
   * - R7
     - With the links idle each root gate is closed and ``mbist_en`` wakes
       nothing, so ``mbist_done`` never rises. The scanner may also touch a
       macro next to a BIST enable change.
     - serious
     - The synchronized ``mbist_en`` opens every root gate, holds ``tready``
       low, stops the scanner and commits, and keeps functional enables low
       for a cycle on each side of a BIST enable change. A core reset
       follows BIST.
     - ``test=mbist`` from idle, on RTL and the final netlist
     - ``test=mbist`` passed on the RTL (commit 7b2797f) and on the
       partition's synthesized and final netlists from random and
       all-ones starts
   * - R8
     - ``core_rst_n`` falls after an AW is accepted and before its W. The
       slave pairs the next data with the old address, old responses drive
       the outstanding count below zero, and a NACK packet is left without
       ``tlast``.
     - serious
     - ``core_rst_n`` is the AXI reset of the host, link and NACK
       interfaces, so the MACs and interconnect reset with it. The response
       count never goes below zero.
     - ``test=resets``, ``core_rst_n`` alone in mid-traffic with the bus
       models reset and a transfer in the first cycle after
     - ``test=resets`` passed on the RTL (commit 7b2797f) and on the
       partition's synthesized and final netlists from random and
       all-ones starts
   * - R9
     - The first top outline of 5.51 mm2, less 4.00 mm2 of partitions and
       0.40 mm2 of macros, leaves 1.11 mm2 for 0.29 mm2 of cells, 26%.
     - serious
     - The outline follows from the synthesized top area at 54%. The band is
       only as tall as its macros and rows, and the strip is sized by
       routing demand.
     - utilization script at the first placement and on the final layout
     - passed: 53.90% on the final top of run 24 (54 +/- 1), 52.83% on
       the partition of run 24 (53 +/- 1)
   * - R10
     - About 344 nets a partition put 688 nets north of the band and about
       800 south of it, against 670 vertical tracks in a 150 um strip.
     - serious
     - A narrow partition interface of about 140 nets (words packed in the
       top, a byte-wide register bus, ranges in 16-bit beats). Register and
       test logic at the strip's south end.
     - top global route, overflow and congestion map
     - passed: the top's global route has no overflow in the strip
   * - R11
     - TopMetal2 is horizontal and the only top layer over the partitions.
       TopMetal1 in the strip alone drops about 17.5 mV (1.46%) at the
       centre against a share of 0.64%.
     - serious
     - The partitions' TopMetal1 straps (at least 100 um a rail, full
       height, aligned in all four) feed the column north-south. The top's
       TopMetal2 joins them, and the top's grid model includes them.
     - sign-off IR at both levels; IR script summing both levels at 1.25
       times full load; current-density script
     - passed in run 24: partition 0.062%, top 0.480% (VSS, VDD 0.415%)
       against its 0.64% share, with narrow strip straps added (run 11);
       summed at 1.25 times the load 0.171%, within the 2% of the
       requirements
   * - R12
     - The latency count skipped the payload buffer's read register.
     - minor
     - Words leave the partition from that register and are packed in the
       top. The count is 10 cycles.
     - ``test=latency`` and its goal of 12 cycles
     - ``test=latency`` passes, 10 cycles against 12
   * - R13
     - Commits do not wait for the host write, and an error response leaves
       its packet marked received.
     - minor
     - Head is defined as handed to the host port. The first error response
       is latched with its link and stream.
     - ``test=errors`` with injected error responses
     - ``test=errors`` passed on the RTL (commit 7b2797f) and on the
       partition's synthesized and final netlists from random and
       all-ones starts
   * - R14
     - A packet that ends early had no end mark toward the top.
     - minor
     - ``word_`` carries ``last`` and ``abort``.
     - ``test=errors`` with an early ``tlast``
     - ``test=errors`` passed on the RTL (commit 7b2797f) and on the
       partition's synthesized and final netlists from random and
       all-ones starts
   * - R15
     - A descriptor written as two 32-bit halves can be used half updated.
     - minor
     - The low half is staged, and both copies are written with the high
       half.
     - ``test=registers``
     - ``test=registers`` passed on the RTL (commit 7b2797f) and on the
       partition's synthesized and final netlists from random and
       all-ones starts
   * - S1
     - Head 1000, highest 999, base 960. Packets 1000 to 1511 are lost.
       1512 is beyond the window and dropped, highest stays at 999, and the
       scanner sees no gap. The stream stops with no NACK.
     - serious
     - A good header beyond the window raises highest without a commit. The
       scanner stops at the lower of highest and base + 511.
     - message model; ``test=loss``, whose lost-window case restarts a
       stream at 992, loses 1000 to 1511 and expects the NACKs (1000, 472)
       and (1472, 41)
     - message model passes; ``test=loss`` passed on the RTL (commit
       6e83aeb); the lost-window case failed as it should on a copy of
       the RTL without the raise
   * - S2
     - A packet gets its good verdict at edge 8, then the MAC pauses and its
       ``tlast`` comes at edge 256. Meanwhile the stream is restarted and its
       bitmap cleared. The commit then sets bit 100 and highest 100 in the
       new window, so the new packet 100 is dropped as a duplicate and lost.
     - serious
     - A restart cancels every commit of that stream that is being received,
       waiting for its verdict or queued.
     - pipeline model; ``test=restart``, whose directed case holds a
       1,024-byte packet 100 after host writes of it have begun, restarts
       the stream at 0 and then sends 0 to 100 again
     - pipeline model passes; ``test=restart`` passed on the RTL (commit
       6e83aeb); the directed case failed as it should on a copy of the
       RTL without the restart cancel
   * - S3
     - Lookups are done and the host port stalls. Software disables the
       descriptor and reuses the pages, and up to 128 beats then land in
       memory that belongs to something else.
     - serious
     - A ``BUSY`` flag per stream from descriptor lookup to the last write
       response or discard. Software waits for it to read 0 after disabling
       a descriptor before reusing the buffer.
     - ``test=registers``, whose directed case disables a stream while
       the host port is stalled with two looked-up records of it waiting,
       and fails on any write of that stream after ``BUSY`` reads 0
     - ``test=registers`` passed on the RTL (commit 6e83aeb); the directed
       case failed as it should on copies of the RTL with ``BUSY`` tied
       low or built from one of its two terms
   * - S4
     - At the partition's 24.6 um2 a cell, 11,600 top cells need about
       285,000 um2, and 54% allows 528,000 um2 outside macros and
       partitions. A 120 um strip takes 319,000 and the channels 92,000,
       leaving 117,000 in the band.
     - serious
     - The strip is planned as logic area (link ports, range collector,
       register fabric) and the channels are narrowed. The outline follows
       from the synthesized area.
     - utilization script at the top's placement
     - passed: 53.90% on the final top of run 24, with link ports, range
       collector and register fabric in a 155.8 um strip beside 14.4 um of
       port buffer rows along the west edge
   * - S5
     - A packet paused after header word 0 while its stream is restarted
       reads the restarted state and commits into the new window, where a
       restart must drop every packet still being received. Found by
       ``test=restart``.
     - serious
     - The restart is remembered from word 0 until the header reads and
       cancels the packet there (commit 7b2797f).
     - ``test=restart``
     - passed on the RTL and on the partition's netlists
   * - S6
     - With the links idle, a taken pending range expires in a retry tick
       but the partition's root gate closes again in the next cycle, so the
       scanner never looks for the still-open run and the lost packet is not
       requested again until a register access wakes the partition. Found
       by ``test=loss``.
     - serious
     - An expiring entry keeps the partition awake until the scanner has
       made its pass (commit bcd5086).
     - ``test=loss``
     - passed on the RTL and on the partition's netlists
   * - S7
     - At 24 pending ranges a partition holds 3,944 flops, 12 under the
       4,000 that four chains of 1,000 allow, and places 16,903 cells
       against the planned 14,000.
     - minor
     - ``PENDING_RANGES`` is 16, the low end of the accepted range: four
       chains of 870 or 871 flops and 17,337 placed cells.
     - the project's scan check and the sign-off size check
     - passed
   * - S8
     - The top has about 3,350 ``core_clk`` flops, so three chains hold
       about 1,115 each, over the limit of 1,000.
     - serious
     - Each link port's 416 flops shift behind its partition's four chains
       (870 or 871 + 104 a chain); chains 16 to 18 hold 589 each.
     - the project's scan check and scan shift simulation on the final
       netlist
     - passed: 20 chains shifted through on the final netlists of run 24,
       longest 975
   * - S9
     - The tree builder put the SRAM clock pins on a tree of their own, 1.0
       to 1.35 ns ahead of the partition's registers, which eats the SRAM
       read paths' setup margin and breaks the port-register skew bound.
     - serious
     - The SRAM clock pins come off the net before the tree is built and go
       onto the nearest register leaf of their own gate afterwards.
     - sign-off clocks and slack of ``rudp_link``
     - passed: SRAMs within 0.055 ns of the register mean, port skew
       0.074 ns
   * - S10
     - The two descriptor SRAMs abut to keep the passage beside them wide.
       Near their south corners their NWells are then 1.56 um apart, and
       the kit asks 1.8 um of PWell between NWells (NW.b1). Found by the
       top's sign-off DRC in run 13.
     - serious
     - The west copy stands 1.92 um (four sites) from the other, in the west
       column's gap, so the passage keeps its width. The strip's west VDD
       strap moved out of the gcell column beside the partitions' pin edge,
       which a trial with the gap had left one track short.
     - sign-off DRC of ``rudp_top`` (wells deck)
     - passed: 0 markers in run 14 and in run 24
   * - S11
     - With the host port stalled, stream 47 read head 3 while only packet 0
       was offered to the host and the beats of 1 and 2 still waited in the
       link port. Head moves once a good verdict lets a packet commit, and
       the Cordonbleu-RUDP interface's "handed to the host port" (section
       Link input) could be read as written out. Found by tracing
       ``test=errors``.
     - minor
     - The Cordonbleu-RUDP interface, section Link input, defines head as
       passed with a good verdict, its payload still on the way to memory,
       and gives ``BUSY`` reading 0 after a head read as the sign that the
       payload below it is in memory. The design is unchanged.
     - ``test=registers`` for ``BUSY``
     - document change only; no test reads head during a host stall
   * - T1
     - Both levels stay above their planned size with ``PENDING_RANGES`` at
       its minimum: a partition synthesizes 12,304 cells and places 17,337
       (+24% over the plan's 14,000), and the top synthesizes 14,273 and
       places 23,564 of its own (+103% over 11,600). No table showed where
       the cells went.
     - minor
     - ``make cell-classes`` counts each level's placed cells by class. The
       top's scan chains, stitched by location before the tree, had
       neighbours on different clock leaves, and 1,009 hold buffers sat on
       those shift paths. The chains are now reordered by leaf after the
       tree (same flops, ends and lengths), which took the top to 22,886
       placed cells on the same floorplan. Utilization then fell below its
       band in the frozen die, so the core's east edge moved one gcell
       west. The final top places 23,040 cells with 1,772 hold buffers (385
       on shift paths). The other classes follow from the function, the
       SRAMs' hold times, the fanout limit and the tree's depth. The
       Cordonbleu-RUDP specification, section Levels and names, now gives
       the measured sizes.
     - the cell-class tables in the Cordonbleu-RUDP specification, section
       Placed cells by class; sign-off size and placed cells; scan flush on
       the final netlist
     - done: run record 22
   * - T2
     - The top's layout picture at 500 pixels shows only the TopMetal2
       supply lines, so the partitions, band, strip and macros cannot be
       told apart.
     - minor
     - Both pictures are drawn without the supply, with every partition and
       SRAM outlined and named and the port groups marked along the edges,
       about 1,000 pixels on the long side and under 300 KB.
     - ``make picture-top``, ``make picture-link``
     - done: 10 KB and 7 KB
   * - T3
     - ``flow/rudp_top/grid.tcl`` described the first TopMetal2 grid (10 um
       pairs 10 um apart) where ``flow/rudp_top/setup.tcl`` gives 14 um
       lines 5 um apart on a 42 um pitch.
     - minor
     - The comment gives the setup's values. Rebuilt by content at 8
       threads, with the frozen outlines and the locked taps, every stage's
       DEF of both levels is byte for byte the one before.
     - the stage DEFs before and after
     - done: run record 22
   * - T4
     - The top's DRC needs more memory than the machine's 47 GB, and the
       swap file that carried it is not part of the repository, so a run
       could fail hours in.
     - serious
     - ``make signoff`` checks memory and swap together before it starts
       (16 GB for the partition's run; 24 GB for the top's once the
       partition has passed, 72 GB otherwise) and stops with
       a message naming the shortfall. The README gives the memory, swap
       and time that each run needs.
     - ``make check-memory-rudp_top``, seen to fail with a need of 1,000 GB
     - done: run record 22
   * - T5
     - The top's worst setup path, +0.106 ns at sign-off, runs from
       ``host_awready`` and ``host_wready`` to the link ports' descriptor
       registers. Where its delay goes was not known.
     - minor
     - Read in the layout: of the 2.6 ns inside the block, the port buffer
       takes 0.16 ns, the handshake decode and its fanout to the four link
       ports' registers 1.9 ns, two cells that hold repair put on the path
       0.57 ns, and wire about 0.02 ns. Placement does not make it long, so
       neither the placement nor the frozen RTL changed. The ECO now aims
       0.3 ns past zero, since sign-off read another path 0.17 ns slower
       than the flow's extraction.
     - sign-off slack of ``rudp_top``
     - done: run record 22; in run 24 a host input is again the worst path,
       at +0.180 ns
   * - U1
     - From release 1.1 a data header of version 0x02 must be accepted like
       one of version 0x01; release 1.0 drops its packet and counts it in
       ``HEADER_ERRORS``. The change must cost metal masks only.
     - serious
     - ``link_rx`` accepts both versions. Release 1.1 made the change on
       release 1.0's partition with one spare mux and inverter
       (``eco/release_1_1_link.tcl``), and release 1.2 is laid out with it.
     - ``test=errors,version2`` (both versions mixed on all four links, a
       version 1 gap refilled by a version 2 resend, versions 0x00, 0x03,
       0x81 and 0xFF counted); sign-off's ``frozen``, ``equiv`` and ``rtl``
       on the ECO netlist; the mask-layer list of each level
     - done: fails on release 1.0's RTL and final netlist, passes on release
       1.1's and 1.2's RTL and final netlists; run records 26 and 27
   * - V1
     - A restart does not cancel a packet whose word 0 waits in ``link_rx``'s
       main or skid register behind a ``tlast`` that the full commit queue
       holds. The packet reads the restarted state and commits into the new
       window, and the new run's packet of that sequence is dropped as a
       duplicate.
     - serious
     - The restart is kept with the held word (``main_cancel``,
       ``skid_cancel``), also in the cycle the word is accepted or taken, and
       cancels the packet when word 0 is taken.
     - ``test=restart_held``
     - done: fails on the RTL before the repair, passes after it; run record 27
   * - V2
     - A pending range counts as taken, and starts its retry interval, when it
       is first offered. While the top's range queue is full, ranges leave
       after ``head`` has passed them, ``RANGES_FOUND`` exceeds the entry
       count and runs are offered again within their retry interval. An
       untaken range was dropped only once ``head`` passed its last sequence.
     - serious
     - An entry is taken when the top takes its last beat, with the
       ``RETRY_TICKS`` value of that cycle. An offer whose beat 0 has not gone
       is withdrawn when ``head`` passes its first sequence or its stream is
       restarted, and the range collector drops its grant then.
     - ``test=ranges_held``
     - done: fails on the RTL before the repair, passes after it; run record 27
   * - V3
     - Across a reset of one domain the register port takes an old
       acknowledge for a new access, a ``RESTART`` or stream-state read cut by
       ``reg_rst_n`` during the sweep or BIST completes later, and an
       acknowledge caught by ``core_rst_n`` completes a write that the reset
       undid.
     - serious
     - Link table accesses wait unstarted in the fabric until the partitions'
       sweep and BIST are over and are dropped if the request falls. The
       fabric holds its acknowledge high while it finishes a cut access, the
       port's acknowledge synchronizer resets to 1, and either reset clears
       the port's request.
     - ``test=reset_cut``
     - done: fails on the RTL before the repair, passes after it; run record 27
   * - V4
     - Sign-off power, IR, current density and the hand-off's tap currents are
       read over the whole ``test=full_load`` run, with its reset, sweep,
       set-up and drain, not over the saturated window.
     - serious
     - The limits read power between ``FIGURE load_start_ns`` and
       ``FIGURE load_end_ns``.
     - sign-off ``power`` and ``ir`` at both levels, ``make check-ir-sum``,
       ``make check-current-density``, the tap list
     - done: run record 27
   * - V5
     - The four-state reset check judges only 200 cycles after release, while
       the partitions' sweep holds ``linkN_tready`` low for about 515.
     - minor
     - The check judges 1,000 ``core_clk`` cycles after release.
     - ``make check-xprop-rtl``, ``make check-xprop-netlist``
     - done: run record 27
   * - W1
     - A table access that memory BIST catches after the fabric has started
       it waits in the partition's link registers or in the fabric's
       descriptor state until ``mbist_en`` falls, so after ``reg_rst_n``
       during BIST the core side is not idle and the next access waits for
       the end of BIST.
     - serious
     - The descriptor table refuses a request that it has not issued while
       BIST blocks it, the link registers leave a table operation on
       ``bist_busy``, and the fabric acknowledges the dropped access, a read
       with 0.
     - ``test=bist_cut``
     - done: fails on the RTL before the repair, passes after it; run record 28
   * - W2
     - Spare groups beside a link pin zone of the top's west rows are
       legalized up to 121 um from their points, leaving west-row cells
       155 um from a group (limit 150).
     - minor
     - The west groups go on legal sites at their points and stay locked
       through the placement stage.
     - ``make check-spares LEVEL=rudp_top``
     - done: 147.7 um; run record 28
   * - W3
     - Nets fed from a tie cell through buffer chains have no slew in the
       flow's timer, so the ECO never judges them, while sign-off reads
       1.046 ns against 1 ns on one of them.
     - serious
     - Both ECO stages judge those drivers by the delay calculator and size
       a driver over 70% of the limit to 4.
     - sign-off ``electrical`` at both levels
     - done: run record 28
