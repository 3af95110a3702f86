Cordonbleu-RUDP interface
=========================

This document gives everything that is seen at the ports and registers of
``rudp_top`` and at the boundary of the ``rudp_link`` partition, fully enough
to write a testbench from. Sizes and the reasons behind them are in the
Cordonbleu-RUDP specification.

Clocks and resets
-----------------

=============== ======== ==================================================
Port            Domain   Notes
=============== ======== ==================================================
``core_clk``    core     115 MHz (8.695 ns) in operation, 25 MHz in scan shift
``core_rst_n``  core     active low, asserted asynchronously
``reg_clk``     reg      20 MHz, asynchronous to ``core_clk``
``reg_rst_n``   reg      active low, asserted asynchronously
=============== ======== ==================================================

Each reset is released through a two-stage synchronizer in its own domain.
``core_rst_n`` also clears the register port's request toward the core side,
through a third synchronizer in the ``reg_clk`` domain.
``core_rst_n`` is also the AXI reset of the link, NACK and host interfaces, so
the MACs and the host interconnect must be reset with it.

Minimum reset lengths are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - What it must cover
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - two synchronizer stages and the one-cycle partition release, with margin
   * - ``reg_rst_n``
     - 32 ``reg_clk`` cycles
     - a register access that the core side has already started (at most 60
       core cycles, 522 ns)

A reset of one domain alone behaves as follows.

* ``core_rst_n`` alone clears every core register, the partitions, the link,
  NACK and host interfaces and the range queue. Writes and NACKs in progress
  are abandoned. After release each partition sweeps its tables for 512
  cycles, writing an empty window to every stream-state word (head 0, highest
  0xFFFFFFFF) and zero to every bitmap word, and the top writes a disabled
  descriptor to both descriptor copies in a sweep of 64 cycles.
  ``linkN_tready`` stays low until the partitions' sweep ends. A register
  access that was in progress in the reg domain and has not raised
  ``cfg_ack`` is performed once the core domain is out of reset, even if the
  core side had already performed it, and it completes with post-reset
  contents. A descriptor read or a ``DESC_HIGH`` write waits for the
  descriptor copies' sweep, which the top's ``STATUS`` bit 0 reports. A
  stream-state read or a ``RESTART`` waits for the partitions' sweep, about
  515 cycles after release, which each link's ``STATUS`` bit 0 reports. Both
  kinds also wait while memory BIST runs. A ``DESC_LOW`` write is staged at
  once.
* ``reg_rst_n`` alone clears the register port. The access in progress is
  abandoned and ``cfg_ack`` goes low. If the core side has already started the
  access it finishes it (a write takes effect), otherwise it drops it. An
  access that still waits for a sweep or for memory BIST has not started,
  and a table access that memory BIST catches after it has started has
  already been dropped (see Requests that meet). Either way the core side is
  idle again within the minimum ``reg_rst_n`` length, and the port starts the
  first access after the release only once it has seen the core side idle,
  so that access is served normally.
* Both together act as both of the above.

No port accepts a transfer while the logic behind it is in reset or
initializing: ``linkN_tready`` is low, ``host_awvalid``, ``host_wvalid`` and
``nack_tvalid`` are low, ``host_bready`` is low during ``core_rst_n``, and
``cfg_ack`` stays low during ``reg_rst_n``.

Top-level ports
---------------

All ``core_clk`` ports are sampled and driven on the rising edge.

========================= ===== ====== ========= ==============================
Port                      Dir   Width  Clock     Notes
========================= ===== ====== ========= ==============================
``linkN_tdata``           in    32     core_clk  N = 0..3, AXI4-Stream from MAC N
``linkN_tvalid``          in    1      core_clk
``linkN_tlast``           in    1      core_clk  on the last payload word
``linkN_tready``          out   1      core_clk
``nack_tdata``            out   32     core_clk  NACK packets to the MACs
``nack_tvalid``           out   1      core_clk
``nack_tlast``            out   1      core_clk
``nack_tdest``            out   2      core_clk  link that must send the NACK
``nack_tready``           in    1      core_clk
``host_awaddr``           out   48     core_clk  AXI4 write address
``host_awid``             out   2      core_clk  link number
``host_awvalid``          out   1      core_clk
``host_awready``          in    1      core_clk
``host_wdata``            out   128    core_clk
``host_wstrb``            out   16     core_clk
``host_wlast``            out   1      core_clk  always 1
``host_wvalid``           out   1      core_clk
``host_wready``           in    1      core_clk
``host_bid``              in    2      core_clk
``host_bresp``            in    2      core_clk
``host_bvalid``           in    1      core_clk
``host_bready``           out   1      core_clk
``cfg_req``               in    1      reg_clk   four-phase request
``cfg_we``                in    1      reg_clk   1 for a write
``cfg_addr``              in    16     reg_clk   byte address, bits 1:0 ignored
``cfg_wdata``             in    32     reg_clk
``cfg_ack``               out   1      reg_clk
``cfg_rdata``             out   32     reg_clk   valid while ``cfg_ack`` is 1
``test_mode``             in    1      static    1 in scan shift and capture
``scan_en``               in    1      core_clk  1 in scan shift
``mbist_en``              in    1      async     starts memory BIST
``scan_in``               in    20     see below
``scan_out``              out   20     see below
``mbist_done``            out   1      core_clk
``mbist_fail``            out   1      core_clk
``core_clk``              in    1
``core_rst_n``            in    1      async
``reg_clk``               in    1
``reg_rst_n``             in    1      async
========================= ===== ====== ========= ==============================

Scan chains 0 to 15 are the partitions' (chain ``4*N + k`` is chain ``k`` of
``u_linkN``), 16 to 18 are the top's ``core_clk`` chains and 19 is the top's
``reg_clk`` chain. In the RTL the scan outputs are driven low; chains are
inserted after synthesis.

``mbist_done`` rises once every macro has been tested, together with
``mbist_fail`` if any test failed; ``mbist_fail`` is never 1 while
``mbist_done`` is 0. Both hold while ``mbist_en`` stays 1, and fall on the
fifth ``core_clk`` edge after ``mbist_en`` falls (two of them in its
synchronizer) or at a core reset, so the next BIST reports its own result.
``STATUS`` bits 2 and 3 read the two outputs.

Host writes
~~~~~~~~~~~

Every host write is one 16-byte beat: ``AWLEN`` 0, ``AWSIZE`` 16 bytes,
``AWBURST`` INCR. These fields are tied by the fabric adapter and are not
ports. ``host_awaddr`` is 16-byte aligned, ``host_awid`` is the link that
received the packet, and ``host_wstrb`` enables the four bytes of each 32-bit
payload word that the beat carries. The AW and W of one write are offered in
the same cycle, and each channel stays valid until its own handshake, so
either may be accepted first. No W is sent before its AW is offered.

At most 8 writes of each link, 32 in all, may be outstanding (accepted on AW,
no response yet). Each B response decrements its link's count, and a response
that arrives for a link with none outstanding is ignored, neither counted nor
latched. To keep the port full, the interconnect must answer each write within
31 cycles of its AW and W handshakes. ``host_bready`` is 1 outside reset. The
first response with ``BRESP`` other than OKAY is latched in ``HOST_ERROR``
with its link and stream. ``HOST_ERROR`` keeps its fields after a clear until
the next error, and an error that arrives in the cycle of the clear is
latched.

Payload word ``i`` (0 based) of a packet with offset ``o`` goes to byte
address ``A = {base, 12'b0} + o + 4*i``. It lands in the beat at
``A[47:4]``, lane ``A[3:2]`` (lane 0 is ``wdata[31:0]``, strobes 3:0). Words
of one packet that fall in the same beat are written together, so a packet of
``n`` words at lane ``l`` takes ``ceil((l + n) / 4)`` beats. Beats of one
link stay in order. Beats of different links are merged round-robin, one
beat a cycle, and the host writer never leaves a cycle idle while a beat is
ready and the port can accept it.

Link input
~~~~~~~~~~

Each link carries packets of 32-bit words: a 16-byte header and the payload,
with ``tlast`` on the last payload word.

==== ========= ================================================================
Word Bits      Field
==== ========= ================================================================
0    31:16     magic, 0x5244
0    15:8      version, 0x01 or 0x02
0    7:0       stream number, below 64
1    31:0      sequence number
2    31:0      byte offset into the stream's host buffer, a multiple of 4
3    31:16     payload length in bytes, 4 to 1024, a multiple of 4
3    15:0      header checksum
==== ========= ================================================================

Versions 0x01 and 0x02 have the same layout, checksum and rules.

The checksum is the ones'-complement of the ones'-complement sum of the seven
16-bit halves that precede it (word 0 high and low, word 1 high and low, word
2 high and low, word 3 high). A header is bad when the magic, version, stream
number, length, offset alignment or checksum is wrong, or when ``tlast``
comes within the header. A bad header's packet is dropped up to its
``tlast`` and counted in ``HEADER_ERRORS``.

For a good header with stream ``st`` and sequence ``s``, let ``head`` and
``highest`` be the stream's state and ``base = head & ~63``. Arithmetic is
modulo 2^32.

================================= ==============================================
Condition, first that holds       Outcome
================================= ==============================================
``s - head >= 2^31``              old: dropped, counted in ``DUPLICATES``
``s - base < 512``, bit set       duplicate: dropped, counted in ``DUPLICATES``
``s - base < 512``, bit clear     accepted: a record goes to the top, then the
                                  commit described below
otherwise                         beyond the window: at its ``tlast``, in
                                  queue order and whatever the length,
                                  ``highest`` is raised to ``s`` if
                                  ``s - highest`` is below 2^31 and not 0;
                                  the payload is dropped; counted in
                                  ``BEYOND_WINDOW``
================================= ==============================================

A packet whose sequence equals that of an earlier accepted packet of the same
stream that has not yet committed is a duplicate too, whatever the later
verdict of the earlier one.

An accepted packet enters the four-entry commit queue, in arrival order, at
its ``tlast``. When it reaches the head of the queue and its verdict is in, it
raises ``highest`` to ``s`` where ``s - highest`` is below 2^31 and not 0. It
also commits, which sets its arrival bit, when all of the following hold:
``tlast`` came exactly on the word that the length gives, the top's verdict is
good, and the stream has not been restarted since the header was checked.
Otherwise it is dropped without a commit (``LENGTH_ERRORS`` for an early or
late ``tlast`` of an accepted packet, ``REJECTED`` for every bad verdict, so
one packet can count in both). Because ``highest`` still covers it, the
dropped sequence is found missing and requested again. The top's verdict is
good when the stream's descriptor has enable set and the whole payload lies in
the buffer, that is when offset + length, summed without wrapping, is at most
size x 4,096 bytes. A packet with a bad verdict writes nothing to the host and
counts in ``REJECTED`` and ``PACKETS_REJECTED``. A packet cancelled by a
restart changes no stream state, no bitmap bit and not ``PACKETS_COMMITTED``,
and counts in ``REJECTED`` for a bad verdict and in ``LENGTH_ERRORS`` for a
wrong ``tlast`` as any other packet. A header that is being checked when its
stream is restarted is decided on the old state and may be counted in
``DUPLICATES`` or ``BEYOND_WINDOW``, but it never commits. Words after the
length are never forwarded, and a packet whose ``tlast`` comes late has
``last`` without ``abort`` on the word that ends its length. A packet whose
``tlast`` comes early is closed toward the top by its last word with
``abort``. The top writes no part of that word, and drops a beat that would
hold only that word. Words already written to the host stay written.

``head`` means that every packet below it has passed the top's lookup and
bounds check with a good verdict (or was received before a restart), so its
payload will be written to the host buffer. Its beats can still wait in the
top's link port or host writer, behind a stalled host port, and ``head``
does not mean that the host has acknowledged the writes. The payload below a
``head`` value is known to be in memory once ``BUSY`` of the stream has read 0
after that value was read.

``linkN_tready`` is low during reset and the initialization sweep and during
memory BIST. The partition holds a payload word while the payload buffer has
no room for it, a word that ends a packet while eight packet ends wait in the
buffer, and a ``tlast`` while the four-entry commit queue is full. Its input
register takes the held word and one word more, so ``tready`` falls one word
after the word that is held. With four verdicts outstanding, for example, the
fifth packet's ``tlast`` and the sixth packet's word 0 are taken, and
``tready`` is low from the sixth packet's word 1. Once the partition has been
idle and its clock is gated, ``tready`` is low until the cycle after
``tvalid`` rises.

The eight packet ends are counted in the payload buffer alone. The ends of
words already read out toward the top (the macro's held output and the
``word_`` register) are not counted, so with ``word_ready`` low a partition
holds two more. Every waiting packet end belongs to a packet whose last word
has not reached the top, and such a packet's record waits either in the
partition, which holds at most five records (one for each commit queue entry
and one for the packet in progress, since a record leaves before its verdict
returns), or in one of the top's two link port entries. So in ``rudp_top`` at
most seven packet ends wait and the eight-end condition never arises; ``make
check-proof-payload-ends`` proves this bound on the RTL.

NACK output
~~~~~~~~~~~

Each pending range that the top takes becomes one NACK packet of three words,
with ``nack_tdest`` set to the link that found the range, held for the whole
packet, and ``tlast`` on word 2.

==== ========= ================================================================
Word Bits      Field
==== ========= ================================================================
0    31:16     magic, 0x4E4B
0    15:8      version, 0x01
0    7:0       stream number
1    31:0      first missing sequence number
2    31:16     count of missing packets, 1 to 512
2    15:0      checksum, computed as for the data header over the five halves
               before it
==== ========= ================================================================

A range is sent only while its stream's descriptor has both enable and NACK
enable set at the time the range leaves the queue. Otherwise it is dropped
and counted in ``RANGES_DROPPED``. While ``CONTROL`` bit 0 is 0, ranges wait
in the queue, and once the queue is full the links' pending ranges wait. The
retry interval of a range runs from the time the top takes it, so while
``CONTROL`` bit 0 is 0 a range that is still open can be queued again, and
its copies leave close together once NACK output resumes.

Gap scanning and pending ranges
-------------------------------

Each partition walks its 64 streams in turn. For a stream whose ``highest``
is not ``head - 1`` it moves ``head`` up past received packets, clearing each
bitmap word that ``head`` leaves, and reports every run of missing sequences
between ``head`` and the lower of ``highest`` and ``base + 511``.

A partition holds ``PENDING_RANGES`` pending ranges (stream, first sequence,
count, retry age). A run is ignored when its first sequence lies inside a
pending range of the same stream, that is ``(first - entry.first) mod 2^32 <
entry.count``. Otherwise it takes a free entry, or is lost and counted in
``RANGES_LOST`` when none is free. The partition offers untaken entries to
the top one at a time, and an entry counts as taken when the top takes its
last beat. A taken entry is freed ``RETRY_TICKS`` retry ticks (256 cycles
each) after it was taken, counted with the ``RETRY_TICKS`` value in force when
the top took it, so a gap that is still open is found and sent again. So,
after a burst loss of sequences 100 to 104 and a NACK for (100, 5), the resent
100 leaves the run (101, 4), which is already held, and no second NACK is sent
until the retry interval has passed.

An untaken entry is dropped once ``head`` has passed its first sequence, and
so is every entry of a stream that is restarted. An entry that is on offer is
withdrawn in the same way as long as the top has not taken its first beat.
Once the first beat has gone the range is sent whole. After a full pass that finds nothing to do, the scanner rests until a commit,
a restart, or an entry being allocated, dropped or expiring, so a run lost
for want of a free entry is found again after such a change. The retry tick
runs while the partition's clock is gated, and an expiring entry wakes it.

Requests that meet
------------------

=================================================== =================================================
Requests                                            Outcome
=================================================== =================================================
Header read, commit, register operation and         The stream-state and bitmap ports serve the
scanner on the stream-state or bitmap port          arrival path first (header read, then commit),
                                                    then a register operation, then the scanner. A
                                                    register operation that has waited three cycles
                                                    goes ahead of commits, never of a header read,
                                                    and waits at most 8 cycles.
Header read against a scanner update of the         Both reads start in one cycle, and the
same stream                                         scanner writes ``head`` and clears the word in
                                                    one cycle, so the header sees the state wholly
                                                    before or wholly after the update.
Commit against the scanner on the same word         The commit's write is masked to its own bit and
                                                    to ``highest``; the scanner writes only ``head``
                                                    and clears only words below the new ``head``.
Register read of a stream's state against a         The read returns ``head`` and ``highest``
commit of that stream                               either before or after the commit, as the
                                                    order above falls; software cannot tell which.
Stream restart against scanner visit                The scanner drops its write-back for a stream
                                                    restarted during its visit.
Stream restart against packets of that stream       Every packet of the stream that is being
                                                    received, waits for its verdict or waits in
                                                    the commit queue is dropped without a commit.
Two links on one descriptor copy in one cycle       The lower-numbered link is served first, the
                                                    other a cycle later.
Descriptor register write against a lookup          A lookup in the same cycle as the write sees
                                                    the old descriptor; any later lookup the new
                                                    one. Both copies are written in the same cycle.
Descriptor read, ``DESC_HIGH`` write, stream-state  An access raised while BIST runs waits until
read or ``RESTART`` against memory BIST             BIST is over. One that BIST catches after the
                                                    core side has started it is dropped within a
                                                    few cycles and acknowledged as usual, a read
                                                    with 0. A dropped ``RESTART`` may have cleared
                                                    part of the stream's bitmap. BIST leaves test
                                                    data in the tables in any case, so a core
                                                    reset must follow it.
Four links on the host port                         Round-robin over links with a beat ready.
Four links on the range queue                       Round-robin over links with a range ready. When
                                                    the queue is full, links wait.
=================================================== =================================================

Software rules
--------------

* A stream is configured by writing its descriptor with enable set. A write
  of ``DESC_LOW`` is staged with its stream number, and the next write of
  ``DESC_HIGH`` for the same stream writes all 64 bits to both copies at
  once. A ``DESC_HIGH`` write for any other stream changes only the high half
  and keeps the stored low half. Either way the ``DESC_HIGH`` write uses up
  the staged half, so a later ``DESC_HIGH`` write for the staged stream also
  keeps the stored low half. Reads return the stored descriptor, not the
  staged half, and bits 29:25 of ``DESC_HIGH`` read 0. The staged half is
  kept across a ``reg_rst_n`` alone and discarded by ``core_rst_n``.
* Before a stream is restarted, its front-end is stopped, its descriptor is
  disabled, and every packet of the stream that was sent has been delivered
  by the link. A late packet of the old run would otherwise fall in the new
  window. A packet that is still being received when the restart is written
  is dropped without a commit, including one whose word 0 waits in the
  partition's input register.
* A lost packet is found only when a later packet of its stream arrives, so a
  front-end keeps sending, or repeats its last packet, until its stream is
  complete.
* After a descriptor is disabled, software waits until ``BUSY`` reads 0 for
  that stream before it reuses the buffer. ``BUSY`` is 1 from the time a
  packet's record reaches the top until its last write response, or until it
  is discarded.
* A stream is restarted by writing the new head to ``RESTART_HEAD`` and then
  the stream number to ``RESTART``. The restart writes ``head`` and
  ``highest = head - 1`` together, clears the stream's eight bitmap words and
  drops its pending ranges. The register access completes when this is done.

Register port
-------------

An access is a four-phase handshake in the ``reg_clk`` domain. The host raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, the block
raises ``cfg_ack`` (with ``cfg_rdata`` valid for a read), the host lowers
``cfg_req``, and the block lowers ``cfg_ack``. ``cfg_rdata`` is 0 after a
write. An access to an unmapped address completes and reads 0. Reserved bits
read 0 and ignore writes.

================ ======================= ==== ====================================
Address          Name                    Type Contents
================ ======================= ==== ====================================
0x0000           ``ID``                  RO   0x52554450
0x0004           ``CONTROL``             RW   bit 0: NACK output enable (reset 1);
                                              at 0 ranges wait in the queue
0x0008           ``STATUS``              RW   bit 0 descriptor sweep done (RO);
                                              bit 1 host error (write 1 to clear);
                                              bit 2 BIST done, bit 3 BIST fail (RO)
0x000C           ``HOST_ERROR``          RO   bits 1:0 BRESP, 3:2 link,
                                              13:8 stream, of the first error
                                              (0 until then)
0x0010           ``BUSY_SELECT``         RW   bits 5:0 stream (reset 0)
0x0014           ``BUSY``                RO   bit 0: the selected stream is busy
0x0020           ``BEATS``               RO   host beats written
0x0024           ``NACKS``               RO   NACK packets sent
0x0028           ``RANGES_DROPPED``      RO   ranges dropped at the top
0x002C           ``PACKETS_REJECTED``    RO   records given a bad verdict
0x0030           ``WRITE_ERRORS``        RO   error responses
0x0400 + 8*st    ``DESC_LOW[st]``        RW   base[43:12] (staged on write)
0x0404 + 8*st    ``DESC_HIGH[st]``       RW   bits 3:0 base[47:44], 24:4 size in
                                              4 KiB pages, 30 NACK enable,
                                              31 enable; a write commits
0x1000*(N+1)     Link N registers        --   below, at offset ``addr[11:0]``
================ ======================= ==== ====================================

Counters are 32 bits, count from reset and wrap. The initialization sweep
leaves every descriptor all zeros, so every stream is disabled.

Link registers, at ``0x1000 * (N + 1)`` plus:

======== ======================= ==== ==========================================
Offset   Name                    Type Contents
======== ======================= ==== ==========================================
0x000    ``RETRY_TICKS``         RW   bits 7:0, retry interval in ticks of 256
                                      cycles (reset 64, 0 means 256)
0x004    ``STATUS``              RO   bit 0 stream-state and bitmap sweep done,
                                      bit 1 restart in progress
0x008    ``RESTART_HEAD``        RW   new head for the next restart (reset 0)
0x00C    ``RESTART``             WO   bits 5:0 stream to restart (reads 0)
0x010    ``STATE_SELECT``        RW   bits 5:0 stream (reset 0)
0x014    ``STATE_HEAD``          RO   head of the selected stream
0x018    ``STATE_HIGHEST``       RO   highest of the selected stream
0x020    ``PACKETS_COMMITTED``   RO
0x024    ``HEADER_ERRORS``       RO
0x028    ``DUPLICATES``          RO   duplicates and old packets
0x02C    ``BEYOND_WINDOW``       RO
0x030    ``LENGTH_ERRORS``       RO   early or late ``tlast``
0x034    ``REJECTED``            RO   bad verdict from the top
0x038    ``RANGES_FOUND``        RO   runs that took a pending entry
0x03C    ``RANGES_SENT``         RO   ranges taken by the top
0x040    ``RANGES_LOST``         RO   runs lost with every entry in use
======== ======================= ==== ==========================================

Partition boundary
------------------

``rudp_link`` has the following ports. Every group is registered on both
sides of the boundary, and all are in the ``core_clk`` domain.

==================== ===== ===== ==================================================
Port                 Dir   Width Notes
==================== ===== ===== ==================================================
``core_clk``         in    1
``core_rst_n``       in    1     released synchronously by the top
``link_tdata``       in    32    west edge, from ``linkN_*``
``link_tvalid``      in    1
``link_tlast``       in    1
``link_tready``      out   1
``pkt_valid``        out   1     record of an accepted packet
``pkt_ready``        in    1
``pkt_stream``       out   6
``pkt_offset``       out   32
``pkt_length``       out   11    bytes
``word_valid``       out   1     payload words, in record order
``word_ready``       in    1
``word_data``        out   32
``word_last``        out   1     last word of the packet
``word_abort``       out   1     with ``word_last``: the packet ended early
``verdict_valid``    in    1     one a record, in record order
``verdict_ok``       in    1
``range_valid``      out   1     a pending range as four 16-bit beats
``range_ready``      in    1
``range_data``       out   16    beat 0 first[15:0], 1 first[31:16],
                                 2 count, 3 stream in bits 5:0
``range_last``       out   1     on beat 3
``rbus_req_valid``   in    1     register request bytes
``rbus_req_data``    in    8
``rbus_rsp_valid``   out   1     register response bytes
``rbus_rsp_data``    out   8
``mbist_en``         in    1     synchronized by the top
``mbist_start``      in    1     level, from the top's controller
``mbist_done``       out   1
``mbist_fail``       out   1
``scan_in``          in    4
``scan_out``         out   4
``scan_en``          in    1
``test_mode``        in    1
==================== ===== ===== ==================================================

A record, a word and a range beat each transfer in a cycle in which valid and
ready are both 1. ``range_valid`` may fall before beat 0 has transferred, when
the partition withdraws the range (see Gap scanning and pending ranges), and
the top then drops its grant. From beat 0 on, ``range_valid`` stays high and
``range_data`` holds until beat 3 has transferred. A packet's record may leave before, with or after its first
word. The verdict of a record is returned by the top at most once a cycle,
in record order, and may come before the packet's last word.

A register request is a frame of bytes on consecutive cycles, one with
``rbus_req_valid`` high each cycle: byte 0 is ``{we, 3'b000, addr[11:8]}``,
byte 1 is ``addr[7:0]``, and a write adds four data bytes, least significant
first. The partition answers with four bytes of read data (zero for a write),
least significant first, on consecutive cycles with ``rbus_rsp_valid`` high,
once the access is done. A stream-state read or ``RESTART`` that memory BIST
catches is dropped and answered at once, a read with 0. The top sends no new
frame until the answer has arrived.

A memory BIST is run by ``mbist_en`` high, then ``mbist_start`` high. The
partition raises ``mbist_done`` when its three macros have been tested and
holds it, with ``mbist_fail``, until ``mbist_start`` falls.
