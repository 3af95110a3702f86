// Runs of the rudp_top testbench, selected by +test=NAME

  task automatic require(input bit condition, input string what);
    if (!condition) model.fail($sformatf("run did not reach its traffic: %s", what));
  endtask

  task automatic wait_until_sent(input int link, input int timeout);
    int n;
    n = 0;
    while (model.send_queue[link].size() > 0 || mac_active[link]) begin
      @(posedge core_clk);
      n++;
      if (n > timeout) begin
        model.fail($sformatf("link %0d: sender stuck", link));
        break;
      end
    end
  endtask

  function automatic bit stream_settled(int link, int stream);
    stream_track t;
    t = model.track[link][stream];
    foreach (t.sent[q]) if (!t.received.exists(q)) return 0;
    foreach (model.send_queue[link][k]) if (model.send_queue[link][k].stream == stream) return 0;
    foreach (model.resend_queue[link][k]) if (model.resend_queue[link][k].stream == stream) return 0;
    foreach (model.resend_wait[k])
      if (model.resend_wait[k].link == link && model.resend_wait[k].stream == stream) return 0;
    if (mac_active[link] && mac_packet[link].stream == stream) return 0;
    return 1;
  endfunction

  // Every packet of the stream arrived; its commits follow within the wait
  task automatic wait_stream_received(input int link, input int stream, input int timeout);
    int n;
    n = 0;
    while (!stream_settled(link, stream)) begin
      wait_cycles(16);
      n += 16;
      if (n > timeout) begin
        model.fail($sformatf("link %0d stream %0d: packets never arrived", link, stream));
        break;
      end
    end
    wait_cycles(100);
  endtask

  task automatic expect_state(input int link, input int stream, input bit [31:0] head, input bit [31:0] highest,
                              input string what);
    bit [31:0] got_head;
    bit [31:0] got_highest;
    bit done;
    read_state(link, stream, got_head, got_highest, done);
    if (!done || got_head != head || got_highest != highest)
      model.fail($sformatf("%s: link %0d stream %0d head %h highest %h, expected %h %h", what, link, stream, got_head,
                           got_highest, head, highest));
  endtask

  // Throughput: back-to-back 272-byte packets on all links, host always ready

  task automatic test_throughput();
    int first;
    int last;
    longint unsigned cycles;
    longint unsigned beats;
    real busy;
    int n;
    configure_streams(0, 7, 1);
    for (int l = 0; l < LINKS; l++)
      for (int k = 0; k < 44; k++) send_new(l, 2 * l + k % 2, 256, 0);

    // the window spans 32 packets of link 0, from its sixth on
    first = 6;
    last = first + 32;
    n = 0;
    while (mac_start_cycle[0].size() <= last) begin
      @(posedge core_clk);
      n++;
      if (n > 20000) break;
    end
    if (mac_start_cycle[0].size() <= last) model.fail("throughput: link 0 never reached the end of the window");
    else begin
      for (int l = 1; l < LINKS; l++)
        if (mac_start_cycle[l].size() < first || model.send_queue[l].size() == 0 && !mac_active[l])
          model.fail($sformatf("throughput: link %0d was not busy over the whole window", l));
      cycles = mac_start_cycle[0][last] - mac_start_cycle[0][first];
      beats = mac_start_beats[0][last] - mac_start_beats[0][first];
      busy = 100.0 * real'(beats) / real'(cycles);
      model.note($sformatf("throughput: %0d beats in %0d cycles", beats, cycles));
      $display("FIGURE host_busy_pct %0.2f", busy);
      if (busy < 94.0) model.fail($sformatf("host port busy %0.2f%%, below 94.0%%", busy));
    end
    wait_complete(20000, "throughput");
    required_beats = 4 * 44 * 16;
    required_committed = 4 * 44;
  endtask

  // Latency: one packet at a time, every lane and many lengths

  task automatic test_latency();
    int lengths[$];
    lengths = '{4, 8, 12, 16, 20, 32, 64, 256, 1024};
    configure_streams(0, 7, 1);
    for (int l = 0; l < LINKS; l++)
      foreach (lengths[k]) begin
        send_new(l, 2 * l + k % 2, lengths[k], (k + l) % 4);
        wait_until_sent(l, 2000);
        wait_quiet(2000, "latency");
        wait_cycles(24);
      end
    $display("FIGURE latency_max_cycles %0d", model.latency_max);
    model.note($sformatf("latency measured on %0d packets", model.latency_count));
    if (model.latency_count < 4 * lengths.size()) model.fail("latency: too few packets measured");
    if (model.latency_max > 12) model.fail($sformatf("latency %0d cycles, above 12", model.latency_max));
    required_beats = 4 * (1 + 1 + 1 + 1 + 2 + 2 + 4 + 16 + 64);
    required_committed = 4 * lengths.size();
  endtask

  // Full load: 64-byte payloads on every link, losses keep the scanner and NACKs busy

  task automatic test_full_load();
    configure_streams(0, 15, 1);
    set_all_retry(2);
    for (int l = 0; l < LINKS; l++) begin
      generator(l, 4 * l, 4, 64, 64, 4, 3);
      model.ignore_nacks[l][4 * l] = 2;
    end
    for (int l = 0; l < LINKS; l++) gen_on[l] = 1;
    wait_cycles(600);
    $display("FIGURE load_start_ns %0d", longint'($realtime));
    for (int k = 0; k < 6; k++) begin
      bit [31:0] value;
      wait_cycles(900);
      reg_read(link_reg(k % LINKS, LREG_RANGES_FOUND), value);
    end
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    generators_off();
    wait_complete(60000, "full_load");
    required_beats = 4 * 250 * 4;
    required_nacks = 40;
    required_committed = 4 * 250;
  endtask

  // Ordering: header-word gaps against the scanner, short packets on shared
  // descriptor copies, and every offset alignment up to a buffer's last byte

  task automatic test_ordering();
    int lengths[$];
    configure_streams(0, 23, 1);
    set_all_retry(2);

    // gaps between header words while resends meet the scanner
    mac_gaps(10, 60, 3);
    for (int l = 0; l < LINKS; l++) begin
      generator(l, 8, 4, 4, 64, 8, 3);
      gen_limit[l] = 70;
      gen_on[l] = 1;
    end
    wait_cycles(200);
    while (gen_count[0] < 70 || gen_count[1] < 70 || gen_count[2] < 70 || gen_count[3] < 70) wait_cycles(50);
    generators_off();
    wait_complete(40000, "ordering header gaps");
    mac_gaps(0, 0, 1);

    // back-to-back 4-byte packets, alternating streams, two links per descriptor copy
    w_stall_percent = 30;
    for (int k = 0; k < 160; k++)
      for (int l = 0; l < LINKS; l++) send_new(l, (l < 2 ? 3 : 5) + k % 2, 4, k % 4);
    wait_complete(40000, "ordering short packets");
    w_stall_percent = 0;

    // every alignment, and packets that end on the last byte of a one-page buffer
    write_descriptor(20, stream_base(20) | 48'hF000_0000_0000, 1, 1, 1);
    lengths = '{4, 8, 12, 16, 20, 24, 28, 32, 36, 44, 60, 64, 68};
    foreach (lengths[k])
      for (int lane = 0; lane < 4; lane++) begin
        int l;
        stream_track t;
        l = (k + lane) % LINKS;
        t = model.track[l][20];
        send(model.make_packet(l, 20, t.next_seq, 32'(80 * k + 4 * lane), lengths[k]));
        t.next_seq = t.next_seq + 1;
      end
    lengths = '{4, 8, 12, 16, 20, 64, 1024, 1020, 1016};
    foreach (lengths[k]) begin
      int l;
      stream_track t;
      l = k % LINKS;
      t = model.track[l][20];
      send(model.make_packet(l, 20, t.next_seq, 32'(4096 - lengths[k]), lengths[k]));
      t.next_seq = t.next_seq + 1;
    end
    wait_complete(40000, "ordering alignment");
    required_beats = 4 * 160 + 4 * 70 * 2;
    required_committed = 4 * 160 + 4 * 70 + 13 * 4 + 9;
  endtask

  // Restart: stream restarts in mid-traffic and against the scanner

  // A packet of the stream is held after a header word, the stream restarted
  // two below it and enabled again, and the packet then finished.
  task automatic restart_held_header(input int stream, input int pause);
    packet_t held;
    int n;
    wait_stream_received(0, stream, 20000);
    held = next_packet(0, stream, 64, 0);
    held.pause_after = pause;
    send(held);
    n = 0;
    while (!mac_paused[0] && n < 20000) begin
      @(posedge core_clk);
      n++;
    end
    if (!mac_paused[0]) model.fail("restart: held header never started");
    wait_cycles(20);
    write_descriptor(stream, stream_base(stream), 16, 0, model.desc_nack[stream]);
    restart_stream(0, stream, held.seq - 2);
    write_descriptor(stream, stream_base(stream), 16, 1, model.desc_nack[stream]);
    mac_release[0] = 1;
    n = 0;
    while (mac_active[0] && mac_packet[0].stream == stream && n < 20000) begin
      @(posedge core_clk);
      n++;
    end
    wait_cycles(200);
  endtask

  // Packet 100 of 1024 bytes gets its good verdict, then pauses for hundreds
  // of cycles before its tlast while the stream is disabled and restarted at
  // 0. It must not commit into the new window, so a new packet 100 is
  // accepted and not dropped as a duplicate.
  task automatic restart_after_verdict();
    packet_t paused;
    bit [31:0] committed;
    bit [31:0] duplicates;
    bit [31:0] rejected;
    bit [31:0] length_errors;
    int n;
    write_descriptor(37, stream_base(37), 16, 1, 1);
    for (int k = 0; k < 100; k++) send_new(2, 37, 4, 0);
    wait_stream_received(2, 37, 20000);
    wait_quiet(4000, "restart after a verdict");
    check_stream(2, 37);
    reg_read(link_reg(2, LREG_PACKETS_COMMITTED), committed);
    reg_read(link_reg(2, LREG_DUPLICATES), duplicates);
    reg_read(link_reg(2, LREG_REJECTED), rejected);
    reg_read(link_reg(2, LREG_LENGTH_ERRORS), length_errors);

    watch_host_writes(37);
    paused = next_packet(2, 37, 1024, 0);
    paused.pause_after = 32;
    send(paused);
    n = 0;
    while (!mac_paused[2] && n < 4000) begin
      @(posedge core_clk);
      n++;
    end
    wait_cycles(100);
    write_descriptor(37, stream_base(37), 16, 0, 1);
    restart_stream(2, 37, 32'd0);

    // the verdict was in and the tlast not yet sent when the restart completed
    if (!(mac_active[2] && mac_paused[2] && mac_packet[2].stream == 37 && mac_packet[2].seq == 100))
      model.fail("restart: packet 100 was not held before its tlast across the restart");
    if (watch_writes == 0)
      model.fail("restart: no host write of packet 100 before the restart, so its verdict was not in");
    model.note($sformatf("restart: %0d host writes of packet 100 before the restart", watch_writes));
    watch_stream = -1;

    mac_release[2] = 1;
    n = 0;
    while (mac_active[2] && n < 4000) begin
      @(posedge core_clk);
      n++;
    end
    wait_cycles(200);
    expect_state(2, 37, 32'd0, 32'hFFFF_FFFF, "restart at 0 after the held packet's tlast");
    reg_expect(link_reg(2, LREG_PACKETS_COMMITTED), committed, 32'hFFFF_FFFF,
               "PACKETS_COMMITTED after a packet approved before the restart");
    reg_expect(link_reg(2, LREG_REJECTED), rejected, 32'hFFFF_FFFF,
               "REJECTED after a packet approved before the restart");
    reg_expect(link_reg(2, LREG_LENGTH_ERRORS), length_errors, 32'hFFFF_FFFF,
               "LENGTH_ERRORS after a packet approved before the restart");

    // the new run up to 100 is accepted whole
    write_descriptor(37, stream_base(37), 16, 1, 1);
    for (int k = 0; k <= 100; k++) send_new(2, 37, 4, 0);
    wait_stream_received(2, 37, 20000);
    check_stream(2, 37);
    expect_state(2, 37, 32'd101, 32'd100, "new run 0 to 100 after the restart");
    reg_expect(link_reg(2, LREG_PACKETS_COMMITTED), committed + 101, 32'hFFFF_FFFF,
               "PACKETS_COMMITTED after the new run");
    reg_expect(link_reg(2, LREG_DUPLICATES), duplicates, 32'hFFFF_FFFF, "DUPLICATES after the new run");
  endtask

  task automatic test_restart();
    packet_t long_packet;
    bit [31:0] committed;
    int n;
    configure_streams(12, 15, 1);
    write_descriptor(30, stream_base(30), 16, 1, 1);
    write_descriptor(31, stream_base(31), 16, 1, 1);
    write_descriptor(32, stream_base(32), 16, 1, 0);
    set_all_retry(2);
    for (int l = 0; l < LINKS; l++) begin
      generator(l, 12, 4, 16, 64, 5, 2);
      gen_on[l] = 1;
    end

    // restart between packets
    for (int k = 0; k < 40; k++) begin
      if (k > 0 && k < 39 && model.rng.percent(5)) lose(next_packet(1, 30, 32, 0));
      send_new(1, 30, 32, 0);
    end
    wait_stream_received(1, 30, 20000);
    wait_cycles(100);
    write_descriptor(30, stream_base(30), 16, 0, 1);
    restart_stream(1, 30, 32'h1234_0000);
    expect_state(1, 30, 32'h1234_0000, 32'h1233_FFFF, "after restart");
    wait_cycles(1500);
    expect_state(1, 30, 32'h1234_0000, 32'h1233_FFFF, "restart held against the scanner");
    write_descriptor(30, stream_base(30), 16, 1, 1);
    for (int k = 0; k < 40; k++) begin
      if (k > 0 && k < 39 && model.rng.percent(8)) lose(next_packet(1, 30, 32, 0));
      send_new(1, 30, 32, 0);
    end

    // restart while a long packet of the stream is still arriving
    for (int k = 0; k < 10; k++) send_new(2, 31, 16, 0);
    wait_stream_received(2, 31, 20000);
    wait_cycles(100);
    long_packet = next_packet(2, 31, 1024, 0);
    long_packet.pause_after = 16;
    send(long_packet);
    n = 0;
    while (!mac_paused[2] && n < 20000) begin
      @(posedge core_clk);
      n++;
    end
    if (!mac_paused[2]) model.fail("restart: long packet never started");
    wait_cycles(100);
    write_descriptor(31, stream_base(31), 16, 0, 1);
    restart_stream(2, 31, 32'd5);
    mac_release[2] = 1;
    n = 0;
    while (mac_active[2] && mac_packet[2].stream == 31 && n < 20000) begin
      @(posedge core_clk);
      n++;
    end
    wait_cycles(200);
    expect_state(2, 31, 32'd5, 32'd4, "restart during a long packet");

    // the dropped commit must not have marked its sequence in the new window
    write_descriptor(31, stream_base(31), 16, 1, 1);
    for (int k = 0; k < 16; k++) send_new(2, 31, 16, 0);

    // restart while packets of the stream wait for their verdicts behind a
    // stalled host port, with the other traffic paused so that no commit of
    // another stream is held up for longer than the NACK check allows
    generators_off();
    for (int l = 0; l < LINKS; l++) wait_until_sent(l, 4000);
    wait_cycles(400);
    write_descriptor(35, stream_base(35), 16, 1, 1);
    for (int k = 0; k < 4; k++) send_new(1, 35, 16, 0);
    wait_stream_received(1, 35, 20000);
    aw_stall_percent = 100;
    w_stall_percent = 100;
    for (int k = 0; k < 6; k++) send_new(1, 35, 4, 0);
    wait_cycles(300);
    for (int k = model.send_queue[1].size() - 1; k >= 0; k--)
      if (model.send_queue[1][k].stream == 35) model.send_queue[1].delete(k);
    write_descriptor(35, stream_base(35), 16, 0, 1);
    model.cancel_waiting(1, 35);
    restart_stream(1, 35, 32'd50);
    expect_state(1, 35, 32'd50, 32'd49, "restart with packets waiting in the commit queue");
    aw_stall_percent = 0;
    w_stall_percent = 0;
    wait_cycles(200);
    expect_state(1, 35, 32'd50, 32'd49, "restart with packets waiting in the commit queue, later");
    write_descriptor(35, stream_base(35), 16, 1, 1);
    for (int k = 0; k < 6; k++) send_new(1, 35, 16, 0);
    for (int l = 0; l < LINKS; l++) gen_on[l] = 1;

    // restart while header word 1 is held, so its reads have been issued, with
    // the descriptor enabled again before the packet goes on
    write_descriptor(33, stream_base(33), 16, 1, 1);
    for (int k = 0; k < 4; k++) send_new(0, 33, 16, 0);
    restart_held_header(33, -3);
    expect_state(0, 33, 32'd2, 32'd1, "restart while a header is checked");
    for (int k = 0; k < 4; k++) send_new(0, 33, 16, 0);

    // restarts while the scanner is moving the head of that stream
    for (int iteration = 0; iteration < 6; iteration++) begin
      bit [31:0] head;
      stream_track t;
      t = model.track[3][32];
      head = t.next_seq;
      for (int block = 0; block < 4; block++) begin
        for (int k = 1; k < 8; k++)
          send(model.make_packet(3, 32, head + 32'(8 * block + k), plan_offset(3, head + 32'(8 * block + k), 0), 16));
        send(model.make_packet(3, 32, head + 32'(8 * block), plan_offset(3, head + 32'(8 * block), 0), 16));
      end
      t.next_seq = head + 32;
      n = 0;
      while (!stream_settled(3, 32) && n < 20000) begin
        @(posedge core_clk);
        n++;
      end
      if (n >= 20000) model.fail("restart: stream 32 never settled");
      wait_cycles(16 + 50 * iteration);
      write_descriptor(32, stream_base(32), 16, 0, 0);
      head = 32'h0100_0000 * 32'(iteration + 1) + 32'(iteration * 37);
      restart_stream(3, 32, head);
      expect_state(3, 32, head, head - 1, "restart against the scanner");
      write_descriptor(32, stream_base(32), 16, 1, 0);
      wait_cycles(800);
      expect_state(3, 32, head, head - 1, "restart against the scanner, later");
    end
    for (int k = 0; k < 20; k++) send_new(3, 32, 16, 0);

    // restarts while the scanner walks a run of 499 missing packets, which
    // takes it across eight bitmap words on every pass; traffic on the other
    // streams of the link keeps it passing, and the first requests are ignored
    write_descriptor(36, stream_base(36), 16, 1, 1);
    for (int iteration = 0; iteration < 16; iteration++) begin
      bit [31:0] head;
      stream_track t;
      t = model.track[3][36];
      head = t.next_seq;
      model.ignore_nacks[3][36] = 1000;
      send_new(3, 36, 16, 0);
      for (int k = 1; k < 500; k++) lose(next_packet(3, 36, 16, 0));
      send_new(3, 36, 16, 0);
      n = 0;
      while (!(t.received.exists(head) && t.received.exists(head + 500)) && n < 20000) begin
        @(posedge core_clk);
        n++;
      end
      if (n >= 20000) model.fail("restart: stream 36 never received its two packets");
      wait_cycles(300 + 37 * iteration);
      write_descriptor(36, stream_base(36), 16, 0, 1);
      head = 32'h0200_0000 * 32'(iteration + 1);
      restart_stream(3, 36, head);
      expect_state(3, 36, head, head - 1, "restart while the scanner walks the stream");
      write_descriptor(36, stream_base(36), 16, 1, 1);
      wait_cycles(400);
      expect_state(3, 36, head, head - 1, "restart while the scanner walks the stream, later");
    end
    model.ignore_nacks[3][36] = 0;
    for (int k = 0; k < 4; k++) send_new(3, 36, 16, 0);

    generators_off();
    wait_complete(60000, "restart");

    // restart with only header word 0 accepted, and no other traffic on the
    // link, so that the commit counter shows whether the packet committed
    write_descriptor(34, stream_base(34), 16, 1, 0);
    for (int k = 0; k < 4; k++) send_new(0, 34, 16, 0);
    wait_complete(20000, "restart");
    reg_read(link_reg(0, LREG_PACKETS_COMMITTED), committed);
    restart_held_header(34, -4);
    wait_cycles(200);
    reg_expect(link_reg(0, LREG_PACKETS_COMMITTED), committed, 32'hFFFF_FFFF,
               "PACKETS_COMMITTED after a restart while header word 0 was held");
    model.track[0][34].no_completion = 1;
    restart_after_verdict();
    check_stream(1, 30);
    check_stream(2, 31);
    check_stream(3, 32);
    required_beats = 2000;
    required_nacks = 10;
    required_committed = 400;
  endtask

  // Restart with word 0 held: stream 34 of link 0 is restarted while the
  // host port is stalled, the commit queue is full, the tlast of HEAD + 3
  // waits for an entry and word 0 of HEAD + 4 has been taken. Both packets
  // must be dropped without a commit (Cordonbleu-RUDP interface, Link input
  // and Requests that meet), so the new run's HEAD + 3 and HEAD + 4 are
  // accepted and written.

  localparam bit [31:0] HELD_HEAD = 32'h0000_7100;

  function automatic bit held_at_word_1(bit [31:0] seq);
    return mac_active[0] && mac_packet[0].stream == 34 && mac_packet[0].seq == seq && mac_index[0] == 1;
  endfunction

  task automatic test_restart_held();
    bit [31:0] committed;
    bit [31:0] duplicates;
    bit [31:0] busy;
    bit held;
    int n;
    restart_stream(0, 2, 32'd0);
    restart_stream(0, 34, HELD_HEAD);
    write_descriptor(2, stream_base(2), 1024, 1, 1);
    write_descriptor(34, stream_base(34), 64, 1, 1);
    reg_read(link_reg(0, LREG_PACKETS_COMMITTED), committed);
    reg_read(link_reg(0, LREG_DUPLICATES), duplicates);

    // six long packets fill the records and the commit queue behind the stall
    aw_stall_percent = 100;
    w_stall_percent = 100;
    for (int k = 0; k < 6; k++) send(model.make_packet(0, 2, 32'(k), 32'(1024 * k), 256));
    model.track[0][2].next_seq = 6;
    send(model.make_packet(0, 34, HELD_HEAD + 3, 32'h300, 16));
    send(model.make_packet(0, 34, HELD_HEAD + 4, 32'h400, 16));
    n = 0;
    while (!held_at_word_1(HELD_HEAD + 4) && n < 4000) begin
      @(posedge core_clk);
      n++;
    end
    held = held_at_word_1(HELD_HEAD + 4);
    for (n = 0; n < 800 && held; n++) begin
      @(posedge core_clk);
      held = held_at_word_1(HELD_HEAD + 4) && s_tready[0] === 1'b0;
    end
    require(held, "word 0 of the second packet of stream 34 taken and link0_tready low for 800 cycles");

    // software restart as the interface's rules give it
    write_descriptor(34, stream_base(34), 64, 0, 1);
    reg_write(REG_BUSY_SELECT, 32'd34);
    reg_read(REG_BUSY, busy);
    require(busy[0] == 1'b0, "BUSY of stream 34 reads 0 with its packets held in link 0");
    model.restart_drops(0, 34);
    restart_stream(0, 34, HELD_HEAD);
    write_descriptor(34, stream_base(34), 64, 1, 1);

    aw_stall_percent = 0;
    w_stall_percent = 0;
    wait_until_sent(0, 4000);
    wait_quiet(4000, "restart_held");
    wait_cycles(200);
    expect_state(0, 34, HELD_HEAD, HELD_HEAD - 1, "restart with word 0 of a packet held in link 0");
    reg_expect(link_reg(0, LREG_PACKETS_COMMITTED), committed + 6, 32'hFFFF_FFFF,
               "PACKETS_COMMITTED after a restart with word 0 of a packet held in link 0");

    // the new run, its first three packets lost and requested
    for (int k = 0; k < 3; k++) lose(model.make_packet(0, 34, HELD_HEAD + 32'(k), 32'(256 * k), 16));
    send(model.make_packet(0, 34, HELD_HEAD + 3, 32'h300, 16));
    send(model.make_packet(0, 34, HELD_HEAD + 4, 32'h400, 16));
    model.track[0][34].next_seq = HELD_HEAD + 5;
    wait_complete(20000, "restart_held");
    expect_state(0, 34, HELD_HEAD + 5, HELD_HEAD + 4, "new run after a restart with word 0 of a packet held");
    reg_expect(link_reg(0, LREG_DUPLICATES), duplicates, 32'hFFFF_FFFF,
               "DUPLICATES after a restart with word 0 of a packet held");
    required_beats = 6 * 16 + 5;
    required_nacks = 1;
    required_committed = 6 + 5;
  endtask

  // Loss: burst loss and partial refill, a window-sized burst, wraparound, retry

  localparam int RETRY_LONG = 100;
  localparam int TICK_CYCLES = 256;

  // With NACK output held, every pending entry is taken and more runs are
  // open than any partition can hold. The runs that find no entry are lost,
  // and after that pass nothing changes, so the scanner must rest and the
  // lost count must stay put.
  task automatic loss_scanner_rest();
    bit [31:0] found_before [LINKS];
    bit [31:0] lost_before [LINKS];
    bit [31:0] found [LINKS];
    bit [31:0] lost [LINKS];
    bit [31:0] value;
    configure_streams(8, 63, 1);
    wait_cycles(5000);
    set_all_retry(RETRY_LONG);
    for (int l = 0; l < LINKS; l++) begin
      reg_read(link_reg(l, LREG_RANGES_FOUND), found_before[l]);
      reg_read(link_reg(l, LREG_RANGES_LOST), lost_before[l]);
    end
    set_control(0);
    for (int l = 0; l < LINKS; l++)
      for (int k = 0; k <= 2 * 33; k++) begin
        if (k % 2 == 1) lose(next_packet(l, 56 + l, 4, 0));
        else send_new(l, 56 + l, 4, 0);
      end
    for (int l = 0; l < LINKS; l++) wait_until_sent(l, 4000);
    wait_cycles(1500);
    for (int l = 0; l < LINKS; l++) begin
      reg_read(link_reg(l, LREG_RANGES_FOUND), found[l]);
      reg_read(link_reg(l, LREG_RANGES_LOST), lost[l]);
      if (found[l] == found_before[l] || lost[l] == lost_before[l])
        model.fail($sformatf("loss: link %0d found %0d and lost %0d of 33 runs", l, found[l] - found_before[l],
                             lost[l] - lost_before[l]));
    end
    wait_cycles(3000);
    for (int l = 0; l < LINKS; l++) begin
      reg_read(link_reg(l, LREG_RANGES_LOST), value);
      if (value != lost[l])
        model.fail($sformatf("loss: link %0d RANGES_LOST went from %0d to %0d with nothing changing", l, lost[l], value));
      reg_read(link_reg(l, LREG_RANGES_FOUND), value);
      if (value != found[l])
        model.fail($sformatf("loss: link %0d RANGES_FOUND went from %0d to %0d with nothing changing", l, found[l],
                             value));
    end
    model.note($sformatf("loss: scanner at rest with %0d runs lost on link 0", lost[0] - lost_before[0]));
    set_control(1);
    wait_complete(150000, "loss scanner rest");
  endtask

  // Gaps opened one after another, six retry ticks apart, fill every pending
  // entry of each link. The front end ignores each first NACK, so each range
  // must be sent again one retry interval after its own first NACK.
  task automatic loss_retry_timing();
    int spacing;
    longint unsigned longest;
    longint unsigned shortest;
    spacing = 6 * TICK_CYCLES;
    longest = 0;
    shortest = 64'(2 * RETRY_LONG * TICK_CYCLES);
    for (int k = 0; k < 16; k++) begin
      for (int l = 0; l < LINKS; l++) begin
        model.ignore_nacks[l][16 * l + k] = 1;
        lose(next_packet(l, 16 * l + k, 4, 0));
        send_new(l, 16 * l + k, 4, 0);
      end
      wait_cycles(spacing);
    end
    wait_complete(150000, "loss retry timing");
    for (int l = 0; l < LINKS; l++)
      for (int k = 0; k < 16; k++) begin
        longint unsigned times[$];
        foreach (model.nack_log[n])
          if (model.nack_log[n].link == l && model.nack_log[n].stream == 16 * l + k)
            times.push_back(model.nack_log[n].cycle);
        if (times.size() < 2) model.fail($sformatf("loss: link %0d stream %0d NACKed %0d times, expected twice", l,
                                                   16 * l + k, times.size()));
        else begin
          longint unsigned interval;
          interval = times[times.size() - 1] - times[times.size() - 2];
          // the retry lower bound is the model's; this allows three ticks for the rescan
          if (interval > 64'((RETRY_LONG + 3) * TICK_CYCLES))
            model.fail($sformatf("loss: link %0d stream %0d NACKed again after %0d cycles, retry interval %0d ticks", l,
                                 16 * l + k, interval, RETRY_LONG));
          if (interval > longest) longest = interval;
          if (interval < shortest) shortest = interval;
        end
      end
    model.note($sformatf("loss: retry intervals %0d to %0d cycles for %0d ticks", shortest, longest, RETRY_LONG));
  endtask

  // Head 1000, highest 999 and base 960, then 1000 to 1511 lost and 1512
  // beyond the window. Only the raise of highest by 1512 lets the scanner
  // find the run, so the first request must start at 1000 and stop at
  // base + 511. The second takes the rest up to 1512, whose payload was
  // dropped beyond the window.
  task automatic loss_whole_window();
    nack_t requests[$];
    bit [31:0] beyond_before;
    bit [31:0] beyond_after;
    longint unsigned start;
    int done_before;
    int n;
    write_descriptor(6, stream_base(6), 16, 0, 1);
    restart_stream(1, 6, 32'd992);
    write_descriptor(6, stream_base(6), 16, 1, 1);
    for (int k = 0; k < 8; k++) send_new(1, 6, 4, 0);
    wait_stream_received(1, 6, 20000);
    check_stream(1, 6);
    expect_state(1, 6, 32'd1000, 32'd999, "loss: stream before the lost window");

    // the burst and the packet beyond the window
    reg_read(link_reg(1, LREG_BEYOND_WINDOW), beyond_before);
    start = cycle;
    for (int k = 0; k < WINDOW; k++) lose(next_packet(1, 6, 4, 0));
    done_before = mac_done[1];
    send_new(1, 6, 4, 0);
    n = 0;
    while (mac_done[1] == done_before && n < 4000) begin
      @(posedge core_clk);
      n++;
    end
    reg_read(link_reg(1, LREG_BEYOND_WINDOW), beyond_after);
    if (beyond_after != beyond_before + 1)
      model.fail($sformatf("loss: BEYOND_WINDOW went from %0d to %0d on packet 1512", beyond_before, beyond_after));
    wait_complete(60000, "loss of a whole window");

    foreach (model.nack_log[k])
      if (model.nack_log[k].link == 1 && model.nack_log[k].stream == 6 && model.nack_log[k].cycle > start)
        requests.push_back(model.nack_log[k]);
    if (requests.size() < 2) model.fail($sformatf("loss: %0d NACKs for a lost window, expected two", requests.size()));
    else begin
      if (requests[0].first != 1000 || requests[0].count != 472)
        model.fail($sformatf("loss: first NACK after the lost window (%0d, %0d), expected (1000, 472)",
                             requests[0].first, requests[0].count));
      if (requests[1].first != 1472 || requests[1].count != 41)
        model.fail($sformatf("loss: second NACK after the lost window (%0d, %0d), expected (1472, 41)",
                             requests[1].first, requests[1].count));
    end
    check_stream(1, 6);
    expect_state(1, 6, 32'd1513, 32'd1512, "loss: stream after the lost window was resent");
  endtask

  // Every other packet lost on all four links at once, so that runs are
  // found faster than the top takes them. Each run must take a pending entry
  // exactly once and be requested exactly once, so RANGES_FOUND rises by the
  // number of runs.
  task automatic loss_runs_found_once();
    localparam int RUNS = 12;
    bit [31:0] found_before [LINKS];
    bit [31:0] found;
    int stream;
    set_all_retry(16);
    for (int l = 0; l < LINKS; l++) begin
      stream = 16 * ((l + 1) % LINKS) + 11;
      write_descriptor(stream, stream_base(stream), 16, 1, 1);
      reg_read(link_reg(l, LREG_RANGES_FOUND), found_before[l]);
    end
    for (int l = 0; l < LINKS; l++) begin
      stream = 16 * ((l + 1) % LINKS) + 11;
      for (int k = 0; k <= 2 * RUNS; k++) begin
        if (k % 2 == 1) lose(next_packet(l, stream, 4, 0));
        else send_new(l, stream, 4, 0);
      end
    end
    wait_complete(60000, "loss runs found once");
    for (int l = 0; l < LINKS; l++) begin
      int requests;
      stream = 16 * ((l + 1) % LINKS) + 11;
      reg_read(link_reg(l, LREG_RANGES_FOUND), found);
      if (found - found_before[l] != RUNS)
        model.fail($sformatf("loss: link %0d found %0d runs for %0d single losses", l, found - found_before[l], RUNS));
      requests = 0;
      foreach (model.nack_log[k])
        if (model.nack_log[k].link == l && model.nack_log[k].stream == stream) begin
          if (model.nack_log[k].count != 1 || model.nack_log[k].first % 2 != 1)
            model.fail($sformatf("loss: link %0d NACK (%0d, %0d) for single losses", l, model.nack_log[k].first,
                                 model.nack_log[k].count));
          requests++;
        end
      if (requests != RUNS)
        model.fail($sformatf("loss: link %0d sent %0d NACKs for %0d single losses", l, requests, RUNS));
      check_stream(l, stream);
    end
  endtask

  // With NACK output held and a retry interval of one tick, open runs are
  // queued again until the range queue is full, and the links' entries then
  // wait untaken. Each run is held by its own entry, so RANGES_FOUND must
  // stay put, also while packets without gaps keep the scanner passing.
  task automatic loss_queue_full();
    bit [31:0] sent [LINKS];
    bit [31:0] found [LINKS];
    int total;
    int last_total;
    int stream;
    int lag;
    bit full;

    // let every taken entry of the earlier cases expire
    wait_cycles(16 * TICK_CYCLES + 200);
    set_all_retry(1);
    set_control(0);
    for (int l = 0; l < LINKS; l++) begin
      stream = 16 * ((l + 1) % LINKS) + 12;
      write_descriptor(stream, stream_base(stream), 16, 1, 1);
      for (int k = 0; k <= 32; k++) begin
        if (k % 2 == 1) lose(next_packet(l, stream, 4, 0));
        else send_new(l, stream, 4, 0);
      end
    end

    // the queue is full once the links stop handing over ranges
    full = 0;
    last_total = -1;
    for (int k = 0; k < 40 && !full; k++) begin
      wait_cycles(2 * TICK_CYCLES);
      total = 0;
      for (int l = 0; l < LINKS; l++) begin
        reg_read(link_reg(l, LREG_RANGES_SENT), sent[l]);
        total += int'(sent[l]);
      end
      full = total == last_total;
      last_total = total;
    end
    if (!full) model.fail("loss: the range queue never filled with NACK output held");
    wait_cycles(4 * TICK_CYCLES);
    for (int l = 0; l < LINKS; l++) reg_read(link_reg(l, LREG_RANGES_FOUND), found[l]);
    wait_cycles(4 * TICK_CYCLES);
    for (int l = 0; l < LINKS; l++) begin
      stream = 16 * ((l + 1) % LINKS) + 12;
      reg_expect(link_reg(l, LREG_RANGES_FOUND), found[l], 32'hFFFF_FFFF, "RANGES_FOUND with the range queue full");
      for (int k = 0; k < 8; k++) send_new(l, stream, 4, 0);
    end
    for (int l = 0; l < LINKS; l++) wait_until_sent(l, 4000);
    wait_cycles(2 * TICK_CYCLES);
    for (int l = 0; l < LINKS; l++) begin
      reg_expect(link_reg(l, LREG_RANGES_FOUND), found[l], 32'hFFFF_FFFF,
                 "RANGES_FOUND with the range queue full after packets without gaps");
      reg_expect(link_reg(l, LREG_RANGES_SENT), sent[l], 32'hFFFF_FFFF, "RANGES_SENT with the range queue full");
    end
    model.note($sformatf("loss: range queue full after %0d ranges taken", last_total));

    // every queued copy leaves at once when NACK output resumes
    lag = model.lag_cycles;
    model.lag_cycles = 4000;
    set_control(1);
    wait_complete(60000, "loss with the range queue full");
    model.lag_cycles = lag;
  endtask

  task automatic test_loss();
    nack_t first_nacks[$];
    configure_streams(0, 7, 1);
    set_all_retry(3);
    set_retry_ticks(1, 16);
    write_descriptor(3, stream_base(3), 16, 0, 1);
    restart_stream(2, 3, 32'hFFFF_FF00);
    write_descriptor(3, stream_base(3), 16, 1, 1);

    // a burst of five, refilled from its first packet only
    model.resend_first_only[0][1] = 1;
    for (int k = 0; k <= 120; k++) begin
      if (k >= 100 && k <= 104) lose(next_packet(0, 1, 16, 0));
      else send_new(0, 1, 16, 0);
    end

    // 600 lost in a row, then packets beyond the window
    for (int k = 0; k < 630; k++) begin
      if (k >= 20 && k < 620) lose(next_packet(1, 2, 4, 0));
      else send_new(1, 2, 4, 0);
    end

    // across sequence wraparound
    for (int k = 0; k < 512; k++) begin
      bit [31:0] q;
      q = 32'hFFFF_FF00 + 32'(k);
      if (k < 511 && (q >= 32'hFFFF_FFFD || q <= 32'h2 || model.rng.percent(4))) lose(next_packet(2, 3, 4, k % 4));
      else send_new(2, 3, 4, k % 4);
    end

    // the first request is ignored, so the retry interval must send it again
    model.ignore_nacks[3][4] = 1;
    for (int k = 0; k < 50; k++) begin
      if (k >= 10 && k <= 14) lose(next_packet(3, 4, 16, 0));
      else send_new(3, 4, 16, 0);
    end

    // runs that end on a word boundary, one of them followed by a run that
    // reaches the end of the next word; the first requests are ignored, so
    // the scanner meets these runs many times
    for (int l = 0; l < LINKS; l++) begin
      model.ignore_nacks[l][5] = 3;
      for (int k = 0; k <= 160; k++) begin
        if (k inside {62, 63, [120:127], 150}) lose(next_packet(l, 5, 4, 0));
        else send_new(l, 5, 4, 0);
      end
    end

    wait_complete(250000, "loss");

    for (int l = 0; l < LINKS; l++) begin
      int runs_seen;
      runs_seen = 0;
      foreach (model.nack_log[k])
        if (model.nack_log[k].link == l && model.nack_log[k].stream == 5) begin
          nack_t n;
          n = model.nack_log[k];
          if (!(n.first == 62 && n.count == 2 || n.first == 120 && n.count == 8 || n.first == 150 && n.count == 1))
            model.fail($sformatf("loss: link %0d NACK (%0d, %0d) for runs (62, 2), (120, 8) and (150, 1)", l, n.first,
                                 n.count));
          runs_seen++;
        end
      if (runs_seen < 6) model.fail($sformatf("loss: link %0d sent %0d NACKs for three runs each sent twice", l,
                                              runs_seen));
    end

    foreach (model.nack_log[k])
      if (model.nack_log[k].link == 0 && model.nack_log[k].stream == 1) first_nacks.push_back(model.nack_log[k]);
    if (first_nacks.size() < 2) model.fail("loss: the partly refilled burst was not requested twice");
    else begin
      if (first_nacks[0].first != 100 || first_nacks[0].count != 5)
        model.fail($sformatf("loss: first NACK (%0d, %0d), expected (100, 5)", first_nacks[0].first, first_nacks[0].count));
      if (first_nacks[1].first != 101 || first_nacks[1].count != 4)
        model.fail($sformatf("loss: second NACK (%0d, %0d), expected (101, 4)", first_nacks[1].first, first_nacks[1].count));
      if (first_nacks[1].cycle - first_nacks[0].cycle > 64'(3 * 256 + 3000))
        model.fail("loss: the refilled burst waited far beyond the retry interval");
    end
    if (model.nacks_for(1, 2) < 2) model.fail("loss: the 600-packet burst was not requested window by window");
    if (model.nacks_for(3, 4) < 2) model.fail("loss: the ignored request was never sent again");
    check_stream(0, 1);
    check_stream(1, 2);
    check_stream(2, 3);
    check_stream(3, 4);
    loss_whole_window();
    loss_runs_found_once();
    loss_queue_full();
    loss_scanner_rest();
    loss_retry_timing();
    required_beats = 121 + 630 + 512 + 50 + 521;
    required_nacks = 10;
    required_committed = 121 + 630 + 512 + 50 + 521;
  endtask

  // Ranges held: NACK output off and the range queue filled by links 2 and
  // 3, so the ranges that links 0 and 1 offer wait untaken. The run (7, 1)
  // of link 0 stream 2 is passed by head and must never be sent. On stream 3
  // head passes only the first sequence of the run (7, 3), which must be
  // dropped all the same, and the rest is found again as (8, 2). Link 1
  // holds more open runs than it has entries, and with nothing taken no
  // entry may be freed, so RANGES_FOUND stays within PENDING_RANGES
  // (Cordonbleu-RUDP interface, NACK output and Gap scanning and pending
  // ranges).

  localparam int HELD_RETRY = 2;

  task automatic test_ranges_held();
    bit [31:0] found [LINKS];
    bit [31:0] taken [LINKS];
    bit [31:0] value;
    bit [31:0] head;
    bit [31:0] highest;
    bit done;
    int total;
    int last_total;
    bit full;
    int lag;
    int n;
    int partial_nacks;
    configure_streams(0, 19, 1);
    configure_streams(42, 43, 1);
    set_all_retry(HELD_RETRY);
    set_retry_ticks(2, 1);
    set_retry_ticks(3, 1);
    set_control(0);

    // 16 open runs on each of links 2 and 3, queued again every tick
    for (int l = 2; l < LINKS; l++)
      for (int k = 0; k <= 32; k++) begin
        if (k % 2 == 1) lose(next_packet(l, 40 + l, 4, 0));
        else send_new(l, 40 + l, 4, 0);
      end
    full = 0;
    last_total = -1;
    for (int k = 0; k < 40 && !full; k++) begin
      wait_cycles(2 * TICK_CYCLES);
      total = 0;
      for (int l = 2; l < LINKS; l++) begin
        reg_read(link_reg(l, LREG_RANGES_SENT), value);
        total += int'(value);
      end
      full = total == last_total;
      last_total = total;
    end
    require(full && total >= RANGE_QUEUE, $sformatf("range queue full with NACK output off (%0d ranges taken)", total));
    for (int l = 0; l < 2; l++) begin
      reg_read(link_reg(l, LREG_RANGES_FOUND), found[l]);
      reg_read(link_reg(l, LREG_RANGES_SENT), taken[l]);
    end

    // link 0: stream 2 without 7; link 1: streams 0 to 19 with 0, 2 and 4
    for (int k = 0; k < 20; k++) begin
      if (k == 7) lose(next_packet(0, 2, 8, 0));
      else send_new(0, 2, 8, 0);
    end
    for (int s = 0; s < 20; s++)
      for (int k = 0; k < 5; k++) begin
        if (k % 2 == 1) lose(next_packet(1, s, 8, 0));
        else send_new(1, s, 8, 0);
      end
    wait_until_sent(0, 4000);
    n = 0;
    value = found[0];
    while (value == found[0] && n < 20) begin
      wait_cycles(100);
      reg_read(link_reg(0, LREG_RANGES_FOUND), value);
      n++;
    end
    require(value == found[0] + 1, "link 0 found the run (7, 1)");
    reg_expect(link_reg(0, LREG_RANGES_SENT), taken[0], 32'hFFFF_FFFF, "RANGES_SENT of link 0 with the range queue full");

    // 7 arrives and head passes the untaken entry
    send(model.track[0][2].sent[7]);
    wait_until_sent(0, 4000);
    for (int attempt = 0; attempt < 12; attempt++) begin
      read_state(0, 2, head, highest, done);
      if (head == 20) break;
      wait_cycles(200);
    end
    expect_state(0, 2, 32'd20, 32'd19, "link 0 stream 2 after 7 arrived");

    // link 0: stream 3 without 7 to 9, then 7 alone
    for (int k = 0; k < 20; k++) begin
      if (k inside {[7:9]}) lose(next_packet(0, 3, 8, 0));
      else send_new(0, 3, 8, 0);
    end
    wait_until_sent(0, 4000);
    n = 0;
    value = found[0] + 1;
    while (value == found[0] + 1 && n < 20) begin
      wait_cycles(100);
      reg_read(link_reg(0, LREG_RANGES_FOUND), value);
      n++;
    end
    require(value == found[0] + 2, "link 0 found the run (7, 3)");
    reg_expect(link_reg(0, LREG_RANGES_SENT), taken[0], 32'hFFFF_FFFF,
               "RANGES_SENT of link 0 with the run (7, 3) on offer");
    send(model.track[0][3].sent[7]);
    wait_until_sent(0, 4000);
    for (int attempt = 0; attempt < 12; attempt++) begin
      read_state(0, 3, head, highest, done);
      if (head == 8) break;
      wait_cycles(200);
    end
    expect_state(0, 3, 32'd8, 32'd19, "link 0 stream 3 after 7 arrived");

    // head inside the run: (7, 3) dropped, (8, 2) found
    n = 0;
    while (value == found[0] + 2 && n < 20) begin
      wait_cycles(100);
      reg_read(link_reg(0, LREG_RANGES_FOUND), value);
      n++;
    end
    if (value != found[0] + 3)
      model.fail($sformatf("ranges_held: link 0 RANGES_FOUND rose by %0d after head passed 7 of (7, 3), expected 3",
                           value - found[0]));
    reg_expect(link_reg(0, LREG_RANGES_SENT), taken[0], 32'hFFFF_FFFF,
               "RANGES_SENT of link 0 after head passed 7 of (7, 3)");

    // nothing taken from link 1 for several retry intervals
    wait_until_sent(1, 4000);
    wait_cycles(3 * HELD_RETRY * TICK_CYCLES);
    reg_read(link_reg(1, LREG_RANGES_SENT), value);
    require(value == taken[1], "link 1 offers its ranges with the range queue full");
    reg_read(link_reg(1, LREG_RANGES_FOUND), value);
    if (value - found[1] > PENDING_RANGES)
      model.fail($sformatf("ranges_held: link 1 RANGES_FOUND rose by %0d with %0d entries and none taken",
                           value - found[1], PENDING_RANGES));

    // every queued copy leaves once NACK output resumes
    lag = model.lag_cycles;
    model.lag_cycles = 4000;
    set_control(1);
    wait_complete(60000, "ranges_held");
    model.lag_cycles = lag;
    if (model.nacks_for(0, 2) != 0)
      model.fail($sformatf("ranges_held: link 0 sent %0d NACKs for stream 2 after head passed its untaken range",
                           model.nacks_for(0, 2)));

    // stream 3: only (8, 2) may be requested, and each request is one range sent
    partial_nacks = 0;
    foreach (model.nack_log[k])
      if (model.nack_log[k].link == 0 && model.nack_log[k].stream == 3) begin
        nack_t request;
        request = model.nack_log[k];
        if (request.first == 7)
          model.fail($sformatf("ranges_held: link 0 stream 3 NACK (%0d, %0d) after head passed 7", request.first,
                               request.count));
        else if (partial_nacks == 0 && !(request.first == 8 && request.count == 2))
          model.fail($sformatf("ranges_held: link 0 stream 3 first NACK (%0d, %0d), expected (8, 2)", request.first,
                               request.count));
        partial_nacks++;
      end
    if (partial_nacks == 0) model.fail("ranges_held: link 0 stream 3 never requested (8, 2)");
    expect_state(0, 3, 32'd20, 32'd19, "link 0 stream 3 after 8 and 9 were resent");
    reg_expect(link_reg(0, LREG_RANGES_SENT), taken[0] + 32'(partial_nacks), 32'hFFFF_FFFF,
               "RANGES_SENT of link 0 against its NACKs");
    // Every (8, 2) entry was taken, but for a last one that head may have
    // passed before the top took it.
    reg_read(link_reg(0, LREG_RANGES_FOUND), value);
    if (value - found[0] < 32'(2 + partial_nacks) || value - found[0] > 32'(3 + partial_nacks))
      model.fail($sformatf("ranges_held: link 0 RANGES_FOUND rose by %0d for %0d ranges sent and 2 or 3 dropped",
                           value - found[0], partial_nacks));
    model.note($sformatf("ranges_held: link 0 found %0d ranges, sent %0d", value - found[0], partial_nacks));
    required_beats = 40 + 100 + 66;
    required_nacks = 41;
    required_committed = 40 + 100 + 66;
  endtask

  // Errors: bad headers, early and late tlast, disabled streams, bounds, error responses

  // An aligned offset that gives the header checksum 0x0000
  function automatic bit [31:0] zero_checksum_offset(int stream, bit [31:0] seq, int length);
    bit [31:0] w0;
    w0 = {DATA_MAGIC, VERSION, 8'(stream)};
    for (int high = 0; high < 64; high++) begin
      bit [15:0] halves[$];
      bit [31:0] offset;
      halves = '{w0[31:16], w0[15:0], seq[31:16], seq[15:0], 16'(high), 16'(length)};
      offset = {16'(high), ones_sum(halves)};
      if (offset[1:0] == 2'b00 && header_checksum(w0, seq, offset, 16'(length)) == 16'h0000) return offset;
    end
    model.fail("errors: no aligned offset gives a zero header checksum");
    return 32'h0;
  endfunction

  task automatic test_errors();
    fault_e faults[$];
    int arguments[$];
    stream_track t;
    packet_t p;
    bit [31:0] head;
    bit [31:0] highest;
    bit done;
    configure_streams(40, 41, 1);
    write_descriptor(44, stream_base(44), 16, 1, 1);
    write_descriptor(45, stream_base(45), 16, 1, 0);
    write_descriptor(43, stream_base(43), 1, 1, 0);
    set_all_retry(2);

    // malformed headers on link 0, each followed by a good packet
    faults = '{FAULT_MAGIC, FAULT_VERSION, FAULT_STREAM, FAULT_STREAM, FAULT_LENGTH, FAULT_LENGTH, FAULT_LENGTH,
               FAULT_LENGTH, FAULT_ALIGN, FAULT_CHECKSUM, FAULT_HEADER_TLAST, FAULT_HEADER_TLAST, FAULT_HEADER_TLAST};
    arguments = '{0, 0, 64, 200, 0, 1028, 6, 2, 2, 0, 1, 3, 0};
    foreach (faults[k]) begin
      send_new(0, 40, 32, k % 4);
      t = model.track[0][40];
      p = model.make_packet(0, 40, t.next_seq, plan_offset(0, t.next_seq, 0), 32);
      p.fault = faults[k];
      p.fault_arg = arguments[k];
      send(p);
    end

    // checksums one bit off in every place, and 0xFFFF where the right one
    // is its ones' complement twin 0x0000
    for (int b = 0; b <= 16; b++) begin
      send_new(0, 40, 32, b % 4);
      t = model.track[0][40];
      if (b < 16) begin
        p = model.make_packet(0, 40, t.next_seq, plan_offset(0, t.next_seq, 0), 32);
        p.fault_arg = 1 << b;
      end
      else begin
        p = model.make_packet(0, 40, t.next_seq, zero_checksum_offset(40, t.next_seq, 32), 32);
        p.fault_arg = 16'hFFFF;
      end
      p.fault = FAULT_CHECKSUM;
      send(p);
    end
    send_new(0, 40, 32, 0);

    // early and late tlast on link 1
    for (int k = 0; k < 5; k++) send_new(1, 41, 64, 0);
    p = next_packet(1, 41, 64, 0);
    p.fault = FAULT_EARLY_TLAST;
    p.fault_arg = 6;
    send(p);
    send_new(1, 41, 64, 0);
    send_new(1, 41, 64, 0);
    p = next_packet(1, 41, 16, 1);
    p.fault = FAULT_LATE_TLAST;
    p.fault_arg = 3;
    send(p);
    p = next_packet(1, 41, 64, 2);
    p.fault = FAULT_EARLY_TLAST;
    p.fault_arg = 1;
    send(p);
    for (int k = 0; k < 10; k++) send_new(1, 41, 64, 3);

    // disabled stream and buffer bounds on link 2
    for (int k = 0; k < 3; k++) send_new(2, 42, 16, 0);
    p = next_packet(2, 42, 32, 0);
    p.fault = FAULT_EARLY_TLAST;
    p.fault_arg = 3;
    send(p);
    p = next_packet(2, 42, 16, 0);
    p.fault = FAULT_LATE_TLAST;
    p.fault_arg = 2;
    send(p);
    model.track[2][42].no_completion = 1;
    send(model.make_packet(2, 43, 0, 32'd4088, 16));
    send(model.make_packet(2, 43, 1, 32'd4080, 16));
    send(model.make_packet(2, 43, 2, 32'd4096, 4));
    send(model.make_packet(2, 43, 3, 32'd3072, 1024));
    model.track[2][43].no_completion = 1;

    // error responses on link 3
    error_stream = 44;
    error_plan[3] = 2'b10;
    error_plan[7] = 2'b11;
    for (int k = 0; k < 12; k++) send_new(3, 44, 32, 0);

    // duplicate, old and beyond the window on link 0
    for (int k = 0; k < 10; k++) send_new(0, 45, 16, 0);
    model.track[0][45].no_completion = 1;
    wait_stream_received(0, 45, 20000);
    send(model.track[0][45].sent[5]);
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_state(0, 45, head, highest, done);
      if (done) model.head_read(0, 45, head);
      if (head == 10) break;
      wait_cycles(200);
    end
    if (head != 10) model.fail($sformatf("errors: head of stream 45 stays at %0d", head));
    send(model.track[0][45].sent[3]);
    send(model.make_packet(0, 45, 610, plan_offset(0, 610, 0), 16));

    wait_complete(60000, "errors");
    check_stream(0, 45);
    check_stream(2, 43);
    if (model.count_header[0] != 30 || model.count_length[1] != 3 || model.count_rejected[2] != 8 ||
        model.count_length[2] != 2 ||
        model.write_errors != 2 || model.count_beyond[0] != 1 || model.count_duplicate[0] < 2)
      model.fail($sformatf("errors: planned errors not produced (header %0d, length %0d and %0d, rejected %0d, responses %0d, beyond %0d, duplicates %0d)",
                           model.count_header[0], model.count_length[1], model.count_length[2], model.count_rejected[2],
                           model.write_errors, model.count_beyond[0], model.count_duplicate[0]));

    // host error latch clears on a write of one
    reg_expect(REG_HOST_ERROR, model.host_error_value, 32'h3F0F, "HOST_ERROR");
    reg_expect(REG_STATUS, 32'h3, 32'h3, "STATUS with a host error");
    reg_write(REG_STATUS, 32'h2);
    model.host_error_latched = 0;
    reg_expect(REG_STATUS, 32'h1, 32'h3, "STATUS after clearing the host error");
    reg_expect(REG_HOST_ERROR, model.host_error_value, 32'h3F0F, "HOST_ERROR kept after the clear");

    // a response for a link with nothing outstanding is neither counted nor latched
    spurious_response(2, 2'b10);
    wait_cycles(50);
    reg_expect(REG_WRITE_ERRORS, 32'(model.write_errors), 32'hFFFF_FFFF, "WRITE_ERRORS after a stray response");
    reg_expect(REG_STATUS, 32'h1, 32'h3, "STATUS after a stray response");

    // the next error is latched with its own link and stream
    error_plan[error_stream_writes + 1] = 2'b11;
    send_new(0, 44, 16, 0);
    wait_complete(20000, "errors");
    reg_expect(REG_STATUS, 32'h3, 32'h3, "STATUS after a second host error");
    reg_expect(REG_HOST_ERROR, model.host_error_value, 32'h3F0F, "HOST_ERROR after a second host error");

    // A stalled host port holds back the verdicts of link 0 while packets of
    // stream 46 with bad and good verdicts wait in the commit queue between
    // headers beyond the window, which have no record and take no verdict.
    // Each verdict must reach its own packet: 0, 1, 3 and 5 commit, 2 and 4
    // overrun the one-page buffer, and 700 and 701 only raise highest.
    write_descriptor(46, stream_base(46), 1, 1, 0);
    model.track[0][46].no_completion = 1;
    aw_stall_percent = 100;
    w_stall_percent = 100;
    send(model.make_packet(0, 46, 0, 32'd0, 16));
    send(model.make_packet(0, 46, 1, 32'd64, 16));
    send(model.make_packet(0, 46, 2, 32'd4092, 16));
    send(model.make_packet(0, 46, 700, 32'd0, 4));
    send(model.make_packet(0, 46, 3, 32'd192, 16));
    send(model.make_packet(0, 46, 701, 32'd0, 4));
    send(model.make_packet(0, 46, 4, 32'd4088, 16));
    send(model.make_packet(0, 46, 5, 32'd320, 16));
    wait_cycles(400);
    aw_stall_percent = 0;
    w_stall_percent = 0;
    wait_until_sent(0, 4000);
    wait_quiet(4000, "errors");
    wait_cycles(400);
    expect_state(0, 46, 32'd2, 32'd701, "verdicts past commit entries beyond the window");

    // 2 sent again inside the buffer lets head pass 3 and stop at the rejected 4
    send(model.make_packet(0, 46, 2, 32'd128, 16));
    wait_until_sent(0, 4000);
    wait_quiet(4000, "errors");
    wait_cycles(400);
    expect_state(0, 46, 32'd4, 32'd701, "head after 2 was sent again");

    // the stall again, with a header beyond the window right behind the packet that waits
    aw_stall_percent = 100;
    w_stall_percent = 100;
    for (int k = 6; k < 10; k++) send(model.make_packet(0, 46, k, 32'(64 * k), 16));
    send(model.make_packet(0, 46, 702, 32'd0, 4));
    wait_cycles(400);
    aw_stall_percent = 0;
    w_stall_percent = 0;
    wait_until_sent(0, 4000);
    wait_quiet(4000, "errors");
    wait_cycles(400);
    expect_state(0, 46, 32'd4, 32'd702, "a header beyond the window behind packets that wait for verdicts");

    // An accepted packet third in a full commit queue, between two headers
    // beyond the window, while the stall holds the verdict of the head. The
    // host path lets three records of link 0 through before the stall holds a
    // verdict, so 0 to 2 of stream 47 commit and 3 waits with 700, 4 and 701
    // behind it. 4 overruns the one-page buffer, so only 3 commits after the
    // stall and head stops at 4.
    write_descriptor(47, stream_base(47), 1, 1, 0);
    model.track[0][47].no_completion = 1;
    aw_stall_percent = 100;
    w_stall_percent = 100;
    for (int k = 0; k < 4; k++) send(model.make_packet(0, 47, k, 32'(64 * k), 16));
    send(model.make_packet(0, 47, 700, 32'd0, 4));
    send(model.make_packet(0, 47, 4, 32'd4092, 16));
    send(model.make_packet(0, 47, 701, 32'd0, 4));
    wait_until_sent(0, 4000);
    wait_cycles(100);
    read_state(0, 47, head, highest, done);
    require(done && highest == 32'd2, "stream 47 with 3 waiting for its verdict at the head of a full queue");
    aw_stall_percent = 0;
    w_stall_percent = 0;
    wait_quiet(4000, "errors");
    wait_cycles(400);
    expect_state(0, 47, 32'd4, 32'd701, "an accepted packet third in the queue between headers beyond the window");

    // 4 sent again inside the buffer, then 5, each with its own verdict
    send(model.make_packet(0, 47, 4, 32'd256, 16));
    send(model.make_packet(0, 47, 5, 32'd320, 16));
    wait_until_sent(0, 4000);
    wait_quiet(4000, "errors");
    wait_cycles(400);
    expect_state(0, 47, 32'd6, 32'd701, "head after 4 was sent again");

    // Seven packet ends wait in the payload buffer of link 0 behind a stalled
    // host port, the most that its record places allow. The link port holds
    // two records and the partition five, and every waiting end keeps its
    // record in one of them. 0 and 1 are long enough to keep their last words
    // in the buffer, 2 to 5 fill the commit queue, and 6 runs three words past
    // its length, so its end enters the buffer while its tlast waits for a
    // commit entry with the link otherwise idle.
    write_descriptor(48, stream_base(48), 16, 1, 0);
    model.track[0][48].no_completion = 1;
    aw_stall_percent = 100;
    w_stall_percent = 100;
    for (int k = 0; k < 2; k++) send(model.make_packet(0, 48, k, 32'(1024 * k), 256));
    for (int k = 2; k < 6; k++) send(model.make_packet(0, 48, k, 32'(1024 * k), 16));
    p = model.make_packet(0, 48, 6, 32'd6144, 16);
    p.fault = FAULT_LATE_TLAST;
    p.fault_arg = 3;
    send(p);
    wait_until_sent(0, 4000);
    wait_cycles(100);
    read_state(0, 48, head, highest, done);
    require(done && highest == 32'd1, "stream 48 with 2 to 5 waiting for their verdicts in a full commit queue");
    aw_stall_percent = 0;
    w_stall_percent = 0;
    wait_quiet(4000, "errors");
    wait_cycles(400);
    expect_state(0, 48, 32'd6, 32'd6, "seven packet ends behind a stalled host port");
    required_beats = 100;
    required_nacks = 2;
    required_committed = 50;
  endtask

  // A write of stream 54 holds the host port, which accepts neither AW nor W,
  // while a 1024-byte packet and a second one of stream 55 are looked up on
  // link 0, and the descriptor of 55 is then disabled. BUSY of 55 must read 1
  // until the last response of their 68 writes and 0 after it, and no write of
  // the stream may follow a read of 0. Responses are let through four at a
  // time, so BUSY is read while writes are due and while only responses are.
  task automatic registers_busy_stalled();
    bit [31:0] rejected;
    bit [31:0] value;
    int expected_writes;
    int answered;
    int early_ones;
    int late_ones;
    int n;
    longint unsigned asked;
    bit cleared;
    write_descriptor(55, stream_base(55), 16, 1, 1);
    reg_write(REG_BUSY_SELECT, 32'd55);
    reg_read(REG_PACKETS_REJECTED, rejected);
    expected_writes = 1024 / 16 + 64 / 16;
    watch_host_writes(55);
    aw_stall_percent = 100;
    w_stall_percent = 100;
    send_new(1, 54, 16, 0);
    n = 0;
    while (!s_awvalid && n < 2000) begin
      @(posedge core_clk);
      n++;
    end
    send_new(0, 55, 1024, 0);
    send_new(0, 55, 64, 0);
    wait_until_sent(0, 4000);
    wait_cycles(50);
    if (!(s_awvalid && s_wvalid && model.stream_of_address(s_awaddr) == 54) || watch_offers != 0)
      model.fail("registers: the host port was not held by stream 54 with stream 55 waiting");
    write_descriptor(55, stream_base(55), 16, 0, 1);
    reg_expect(REG_BUSY, 32'h1, 32'h1, "BUSY after a disable with AW and W stalled");
    wait_cycles(200);
    reg_expect(REG_BUSY, 32'h1, 32'h1, "BUSY while AW and W stay stalled");
    if (watch_offers != 0) model.fail("registers: a write of stream 55 was offered while AW was stalled");

    // drain with responses held, four let through after each read
    b_hold = 1;
    b_release = 0;
    aw_stall_percent = 0;
    w_stall_percent = 0;
    early_ones = 0;
    late_ones = 0;
    cleared = 0;
    for (int k = 0; k < 100 && !cleared; k++) begin
      asked = cycle;
      answered = watch_responses;
      reg_read(REG_BUSY, value);
      if (value[0]) begin
        if (answered < expected_writes && watch_writes < expected_writes) early_ones++;
        else if (answered < expected_writes) late_ones++;
        else if (asked > watch_last_response + 64)
          model.fail($sformatf("registers: BUSY of stream 55 still 1 %0d cycles after its last write response",
                               asked - watch_last_response));
      end
      else begin
        if (watch_writes != expected_writes || watch_responses != expected_writes)
          model.fail($sformatf("registers: BUSY of stream 55 read 0 with %0d of %0d writes accepted and %0d answered",
                               watch_writes, expected_writes, watch_responses));
        watch_closed = 1;
        cleared = 1;
      end
      b_release = 4;
    end
    b_hold = 0;
    if (!cleared) model.fail("registers: BUSY of stream 55 never read 0 after its writes");
    if (early_ones < 2 || late_ones < 1)
      model.fail($sformatf("registers: BUSY read 1 only %0d times with writes due and %0d with responses due",
                           early_ones, late_ones));
    model.note($sformatf("registers: BUSY read 1 %0d times with writes due and %0d with only responses due",
                         early_ones, late_ones));
    wait_quiet(4000, "registers");
    wait_cycles(1000);
    watch_stream = -1;

    // the second record had its verdict before the disable
    reg_expect(REG_PACKETS_REJECTED, rejected, 32'hFFFF_FFFF, "PACKETS_REJECTED after a disable behind a stall");
  endtask

  // Registers: every register, descriptor halves, BUSY, NACK enable

  task automatic test_registers();
    bit [31:0] value;
    bit [47:0] first_base;
    bit [47:0] second_base;
    bit [15:0] unmapped [$];

    reg_expect(REG_ID, 32'h5255_4450, 32'hFFFF_FFFF, "ID");
    reg_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL after reset");
    reg_expect(REG_STATUS, 32'h1, 32'hF, "STATUS after reset");
    reg_expect(REG_BEATS, 0, 32'hFFFF_FFFF, "BEATS after reset");
    reg_expect(REG_NACKS, 0, 32'hFFFF_FFFF, "NACKS after reset");
    reg_expect(REG_RANGES_DROPPED, 0, 32'hFFFF_FFFF, "RANGES_DROPPED after reset");
    reg_expect(REG_PACKETS_REJECTED, 0, 32'hFFFF_FFFF, "PACKETS_REJECTED after reset");
    reg_expect(REG_WRITE_ERRORS, 0, 32'hFFFF_FFFF, "WRITE_ERRORS after reset");
    for (int l = 0; l < LINKS; l++) begin
      reg_expect(link_reg(l, LREG_RETRY_TICKS), 32'd64, 32'hFF, "RETRY_TICKS after reset");
      reg_expect(link_reg(l, LREG_STATUS), 32'h1, 32'h3, "link STATUS after reset");
      for (bit [11:0] offset = LREG_PACKETS_COMMITTED; offset <= LREG_RANGES_LOST; offset += 4)
        reg_expect(link_reg(l, offset), 0, 32'hFFFF_FFFF, "link counter after reset");
      expect_state(l, 0, 32'h0, 32'hFFFF_FFFF, "stream state after the sweep");
      expect_state(l, 63, 32'h0, 32'hFFFF_FFFF, "stream state after the sweep");
    end
    reg_expect(REG_DESC + 16'(8 * 17 + 4), 32'h0, 32'h8000_0000, "descriptor enable after the sweep");
    reg_expect(REG_DESC + 16'(8 * 63 + 4), 32'h0, 32'h8000_0000, "descriptor enable after the sweep");

    // read and write registers
    set_control(0);
    reg_expect(REG_CONTROL, 32'h0, 32'h1, "CONTROL");
    set_control(1);
    reg_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL");
    reg_write(REG_BUSY_SELECT, 32'h2A);
    reg_expect(REG_BUSY_SELECT, 32'h2A, 32'h3F, "BUSY_SELECT");
    reg_expect(REG_BUSY, 32'h0, 32'h1, "BUSY of an idle stream");
    for (int l = 0; l < LINKS; l++) begin
      reg_write(link_reg(l, LREG_RETRY_TICKS), 32'h5A + 32'(l));
      reg_expect(link_reg(l, LREG_RETRY_TICKS), 32'h5A + 32'(l), 32'hFF, "RETRY_TICKS");
      reg_write(link_reg(l, LREG_RESTART_HEAD), 32'hDEAD_BEE0 + 32'(l));
      reg_expect(link_reg(l, LREG_RESTART_HEAD), 32'hDEAD_BEE0 + 32'(l), 32'hFFFF_FFFF, "RESTART_HEAD");
      reg_write(link_reg(l, LREG_STATE_SELECT), 32'h15 + 32'(l));
      reg_expect(link_reg(l, LREG_STATE_SELECT), 32'h15 + 32'(l), 32'h3F, "STATE_SELECT");
      set_retry_ticks(l, 2);
    end
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'h5255_4450, 32'hFFFF_FFFF, "ID after a write");
    unmapped = '{16'h0034, 16'h0100, 16'h03FC, 16'h0600, 16'h0FFC, 16'h1044, 16'h1800, 16'h4FFC, 16'h5000, 16'h8000,
                 16'hFFFC};
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], 32'hFFFF_FFFF);
      reg_expect(unmapped[k], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end

    // a descriptor is used only once both halves are written
    first_base = 48'h7_1234_5000;
    second_base = 48'hC_0042_0000;
    write_descriptor(50, first_base, 16, 1, 1);
    reg_expect(REG_DESC + 16'(8 * 50), first_base[43:12], 32'hFFFF_FFFF, "DESC_LOW");
    reg_expect(REG_DESC + 16'(8 * 50 + 4), model.desc_high_word(50), 32'hC1FF_FFFF, "DESC_HIGH");
    send_new(0, 50, 64, 1);
    wait_until_sent(0, 2000);
    wait_quiet(4000, "registers");
    reg_write(REG_DESC + 16'(8 * 50), second_base[43:12]);
    send_new(1, 50, 64, 2);
    wait_until_sent(1, 2000);
    wait_quiet(4000, "registers");
    reg_write(REG_DESC + 16'(8 * 50 + 4), {1'b1, 1'b1, 5'h0, 21'd16, second_base[47:44]});
    model.set_descriptor(50, second_base, 16, 1, 1);
    send_new(2, 50, 64, 3);
    send_new(3, 50, 64, 0);
    wait_until_sent(2, 2000);
    wait_until_sent(3, 2000);
    wait_quiet(4000, "registers");
    reg_expect(REG_DESC + 16'(8 * 50), second_base[43:12], 32'hFFFF_FFFF, "DESC_LOW after the high half");
    reg_expect(REG_DESC + 16'(8 * 50 + 4), model.desc_high_word(50), 32'hC1FF_FFFF, "DESC_HIGH after the high half");

    // a staged low half reads as the stored one, and a high half for another
    // stream keeps that stream's low half; bits 29:25 read 0
    write_descriptor(49, stream_base(49), 16, 1, 1);
    write_descriptor(48, stream_base(48), 16, 1, 1);
    reg_write(REG_DESC + 16'(8 * 49), 32'h000A_BCDE);
    reg_expect(REG_DESC + 16'(8 * 48), stream_base(48) >> 12, 32'hFFFF_FFFF, "DESC_LOW of another stream");
    reg_write(REG_DESC + 16'(8 * 48 + 4), {1'b1, 1'b1, 5'h1F, 21'd8, stream_base(48)[47:44]});
    model.set_descriptor(48, stream_base(48), 8, 1, 1);
    reg_expect(REG_DESC + 16'(8 * 48), stream_base(48) >> 12, 32'hFFFF_FFFF, "DESC_LOW kept by another stream's high half");
    reg_expect(REG_DESC + 16'(8 * 48 + 4), model.desc_high_word(48), 32'hFFFF_FFFF, "DESC_HIGH with bits 29:25 written");

    // that high half used up the staged one, so a high half for 49 keeps its stored low half
    reg_write(REG_DESC + 16'(8 * 49 + 4), {1'b1, 1'b1, 5'h0, 21'd4, stream_base(49)[47:44]});
    model.set_descriptor(49, stream_base(49), 4, 1, 1);
    reg_expect(REG_DESC + 16'(8 * 49), stream_base(49) >> 12, 32'hFFFF_FFFF, "DESC_LOW after its staged half was used up");
    reg_expect(REG_DESC + 16'(8 * 49 + 4), model.desc_high_word(49), 32'hFFFF_FFFF, "DESC_HIGH after its staged half was used up");
    send_new(0, 48, 64, 1);
    wait_until_sent(0, 2000);
    wait_quiet(4000, "registers");

    // BUSY from the record reaching the top, while the packet is still arriving
    begin
      packet_t long_packet;
      int n;
      write_descriptor(54, stream_base(54), 16, 1, 1);
      long_packet = next_packet(2, 54, 256, 0);
      long_packet.pause_after = 8;
      send(long_packet);
      n = 0;
      while (!mac_paused[2] && n < 4000) begin
        @(posedge core_clk);
        n++;
      end
      if (!mac_paused[2]) model.fail("registers: long packet never started");
      wait_cycles(40);
      reg_write(REG_BUSY_SELECT, 32'd54);
      reg_expect(REG_BUSY, 32'h1, 32'h1, "BUSY while a packet arrives");
      mac_release[2] = 1;
      wait_until_sent(2, 2000);
      wait_quiet(4000, "registers");
      while (b_queue.size() > 0) wait_cycles(4);
      wait_cycles(20);
      reg_expect(REG_BUSY, 32'h0, 32'h1, "BUSY after the packet's last response");
    end

    // BUSY stays set after a disable until the last write response
    write_descriptor(51, stream_base(51), 16, 1, 1);
    b_hold = 1;
    for (int k = 0; k < 3; k++) send_new(0, 51, 64, 0);
    wait_until_sent(0, 2000);
    for (int n = 0; n < 100 && link_accepted[0] - link_done[0] < LINK_OUTSTANDING; n++) wait_cycles(8);
    wait_cycles(100);
    model.note($sformatf("registers: %0d writes of link 0 outstanding while responses are held", link_peak[0]));
    reg_write(REG_BUSY_SELECT, 32'd51);
    reg_expect(REG_BUSY, 32'h1, 32'h1, "BUSY with responses outstanding");
    write_descriptor(51, stream_base(51), 16, 0, 1);
    reg_expect(REG_BUSY, 32'h1, 32'h1, "BUSY after a disable with responses outstanding");
    wait_cycles(300);
    reg_expect(REG_BUSY, 32'h1, 32'h1, "BUSY while responses are held");
    b_hold = 0;
    wait_quiet(4000, "registers");
    while (b_queue.size() > 0) wait_cycles(4);
    wait_cycles(20);
    reg_expect(REG_BUSY, 32'h0, 32'h1, "BUSY after the last response");
    reg_write(REG_BUSY_SELECT, 32'd52);
    reg_expect(REG_BUSY, 32'h0, 32'h1, "BUSY of an idle stream");
    registers_busy_stalled();

    // BUSY of each stream exactly, with eight one-beat writes of eight streams
    // outstanding on a link and the responses let through one at a time
    for (int l = 0; l < LINKS; l++) begin
      int n;
      configure_streams(8 * l, 8 * l + 7, 1);
      b_hold = 1;
      b_release = 0;
      for (int k = 0; k < LINK_OUTSTANDING; k++) send_new(l, 8 * l + k, 16, 0);
      wait_until_sent(l, 2000);
      n = 0;
      while (link_accepted[l] - link_done[l] < LINK_OUTSTANDING && n < 4000) begin
        @(posedge core_clk);
        n++;
      end
      if (link_accepted[l] - link_done[l] != LINK_OUTSTANDING)
        model.fail($sformatf("registers: link %0d has %0d writes outstanding, expected %0d", l,
                             link_accepted[l] - link_done[l], LINK_OUTSTANDING));
      for (int k = 0; k < LINK_OUTSTANDING; k++) begin
        reg_write(REG_BUSY_SELECT, 32'(8 * l + k));
        reg_expect(REG_BUSY, 32'h1, 32'h1, $sformatf("BUSY of stream %0d with its write outstanding", 8 * l + k));
      end
      for (int k = 0; k < LINK_OUTSTANDING; k++) begin
        int done_before;
        done_before = link_done[l];
        b_release = 1;
        n = 0;
        while (link_done[l] == done_before && n < 400) begin
          @(posedge core_clk);
          n++;
        end
        wait_cycles(4);
        reg_write(REG_BUSY_SELECT, 32'(8 * l + k));
        reg_expect(REG_BUSY, 32'h0, 32'h1, $sformatf("BUSY of stream %0d after its response", 8 * l + k));
        if (k + 1 < LINK_OUTSTANDING) begin
          reg_write(REG_BUSY_SELECT, 32'(8 * l + k + 1));
          reg_expect(REG_BUSY, 32'h1, 32'h1, $sformatf("BUSY of stream %0d before its response", 8 * l + k + 1));
        end
      end
      b_hold = 0;
      wait_quiet(4000, "registers");
    end

    // no NACK leaves while the NACK output is disabled
    // RETRY_TICKS 0 is 256 ticks, so the range is taken once and waits in the queue
    write_descriptor(53, stream_base(53), 16, 1, 1);
    set_retry_ticks(1, 0);
    reg_expect(link_reg(1, LREG_RETRY_TICKS), 32'h0, 32'hFF, "RETRY_TICKS 0");
    set_control(0);
    for (int k = 0; k < 10; k++) begin
      if (k == 3) lose(next_packet(1, 53, 16, 0));
      else send_new(1, 53, 16, 0);
    end
    wait_cycles(3000);
    if (model.nacks_for(1, 53) != 0) model.fail("registers: NACK sent while CONTROL disables NACKs");
    reg_expect(link_reg(1, LREG_RANGES_SENT), 32'h1, 32'hFFFF_FFFF, "RANGES_SENT while the NACK output is held");
    reg_expect(REG_RANGES_DROPPED, 32'h0, 32'hFFFF_FFFF, "RANGES_DROPPED while the NACK output is held");
    reg_expect(REG_NACKS, 32'(model.nacks_seen), 32'hFFFF_FFFF, "NACKS while the NACK output is held");
    set_control(1);
    wait_complete(20000, "registers");
    if (model.nacks_for(1, 53) != 1)
      model.fail($sformatf("registers: the held range gave %0d NACKs, expected 1", model.nacks_for(1, 53)));
    reg_expect(REG_STATUS, 32'h1, 32'h3, "STATUS at the end");
    required_beats = 20;
    required_nacks = 1;
    required_committed = 13;
  endtask

  // Resets: each alone in mid-traffic at its minimum length, both together,
  // reg_rst_n in every cycle of an access, and transfers right after each

  task automatic traffic_on();
    configure_streams(0, 7, 1);
    set_all_retry(2);
    for (int l = 0; l < LINKS; l++) begin
      generator(l, 2 * l, 2, 16, 128, 3, 2);
      gen_on[l] = 1;
    end
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit [31:0] old_select;
    bit done;
    int access_cycles;
    longint unsigned start;
    bit [31:0] in_progress;

    w_stall_percent = 20;
    b_delay_max = 20;
    traffic_on();
    wait_cycles(1500);

    // core reset alone, with a register read waiting on the core side
    in_progress = 32'hFFFF_FFFF;
    fork
      begin
        bit [31:0] got;
        reg_read(REG_DESC + 16'(8 * 3 + 4), got);
        in_progress = got;
      end
    join_none
    while (!cfg_req) @(posedge core_clk);
    wait_cycles(3);
    generators_off();
    core_reset_pulse(CORE_RESET_MIN);
    send(model.make_packet(0, 60, 0, 0, 16));
    model.track[0][60].no_completion = 1;
    reg_expect(REG_ID, 32'h5255_4450, 32'hFFFF_FFFF, "ID read as the core reset ends");
    wait_sweep();
    while (in_progress == 32'hFFFF_FFFF && since_release < 4 * SWEEP_CYCLES) wait_cycles(8);
    if (in_progress[31] !== 1'b0) model.fail($sformatf("read across a core reset returned %h, not the swept descriptor",
                                                       in_progress));
    wait_quiet(4000, "core reset");
    if (model.count_rejected[0] != 1) model.fail("the first packet after the core reset was not judged");
    check_counters("after core reset");
    traffic_on();
    wait_cycles(1500);

    // reg_rst_n alone, during an access, then an access in the first cycle after
    fork
      begin
        bit [31:0] got;
        reg_read(link_reg(1, LREG_PACKETS_COMMITTED), got);
      end
    join_none
    while (!cfg_req) @(posedge core_clk);
    repeat (2) @(posedge reg_clk);
    reg_reset_pulse(REG_RESET_MIN);
    reg_expect(REG_ID, 32'h5255_4450, 32'hFFFF_FFFF, "ID in the first access after reg_rst_n");
    wait_cycles(1000);

    // reg_rst_n in each cycle of a register access
    reg_read(REG_BUSY_SELECT, old_select);
    start = reg_cycle;
    reg_write(REG_BUSY_SELECT, 32'h11);
    access_cycles = int'(reg_cycle - start);
    old_select = 32'h11;
    for (int k = 0; k <= access_cycles + 1; k++) begin
      bit [31:0] next;
      next = 32'(k + 1) & 32'h3F;
      fork
        reg_write(REG_BUSY_SELECT, next);
      join_none
      while (!cfg_req) @(posedge reg_clk);
      repeat (k) @(posedge reg_clk);
      reg_reset_pulse(REG_RESET_MIN);
      reg_read(REG_BUSY_SELECT, value);
      if (value[5:0] != old_select[5:0] && value[5:0] != next[5:0])
        model.fail($sformatf("reg_rst_n at cycle %0d of a write left BUSY_SELECT %h (was %h, write %h)", k, value,
                             old_select, next));
      old_select = value;
    end
    model.note($sformatf("reg_rst_n applied in each of %0d cycles of an access", access_cycles + 2));

    // both resets together
    wait_cycles(500);
    generators_off();
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 0;
    reg_rst_n = 0;
    core_resets++;
    model.core_reset();
    fork
      begin
        #(core_period_ns * real'(CORE_RESET_MIN));
        core_rst_n = 1;
        send(model.make_packet(1, 61, 0, 0, 16));
        model.track[1][61].no_completion = 1;
      end
      begin
        #(REG_PERIOD_NS * real'(REG_RESET_MIN));
        reg_rst_n = 1;
      end
    join
    reg_expect(REG_ID, 32'h5255_4450, 32'hFFFF_FFFF, "ID in the first access after both resets");
    wait_sweep();
    wait_quiet(4000, "both resets");
    if (model.count_rejected[1] != 1) model.fail("the first packet after both resets was not judged");
    traffic_on();
    wait_cycles(1500);
    generators_off();
    wait_complete(60000, "resets");
    required_beats = 200;
    required_committed = 50;
  endtask

  // Reset cut: a register access cut by a reset of one domain (Cordonbleu-RUDP
  // interface, Clocks and resets; Cordonbleu-RUDP integration notes, Resets)

  // RESTART of stream 11 raised while the partitions sweep, then cut by
  // reg_rst_n. It has not started, so it is dropped, and the two writes
  // raised in the first reg_clk cycle after the release are served as
  // written.
  task automatic reset_cut_restart(input int link, input int delay);
    int cut;
    int head_ticket;
    int restart_ticket;
    bit [31:0] unused;
    bit done;
    core_reset_pulse(CORE_RESET_MIN);
    reg_write(link_reg(link, LREG_RESTART_HEAD), 32'h5501);
    cut = reg_queue(1, link_reg(link, LREG_RESTART), 32'd11);
    while (!(cfg_req && cfg_addr == link_reg(link, LREG_RESTART))) @(posedge core_clk);
    wait_cycles(delay);
    require(s_tready[link] === 1'b0 && since_release < SWEEP_CYCLES,
            $sformatf("reg_rst_n %0d cycles into RESTART, before the sweep ends", delay));
    fork
      reg_reset_pulse(REG_RESET_MIN);
    join_none
    wait (reg_rst_n === 1'b0);
    head_ticket = reg_queue(1, link_reg(link, LREG_RESTART_HEAD), 32'h6601);
    restart_ticket = reg_queue(1, link_reg(link, LREG_RESTART), 32'd31);
    reg_wait(cut, unused, done);
    reg_wait(head_ticket, unused, done);
    reg_wait(restart_ticket, unused, done);
    model.restart(link, 31, 32'h6601);
    reg_expect(link_reg(link, LREG_RESTART_HEAD), 32'h6601, 32'hFFFF_FFFF,
               $sformatf("RESTART_HEAD written after reg_rst_n cut RESTART %0d cycles in", delay));
    expect_state(link, 31, 32'h6601, 32'h6600,
                 $sformatf("stream restarted after reg_rst_n cut RESTART %0d cycles in", delay));
    expect_state(link, 11, 32'h0, 32'hFFFF_FFFF,
                 $sformatf("stream whose RESTART reg_rst_n cut %0d cycles in, during the sweep", delay));
  endtask

  // The same with a STATE_HEAD read cut, and RETRY_TICKS and CONTROL
  // written first after the release, in either order
  task automatic reset_cut_read(input int link, input int delay, input bit control_first);
    int cut;
    int tickets[2];
    bit [31:0] unused;
    bit done;
    core_reset_pulse(CORE_RESET_MIN);
    reg_write(link_reg(link, LREG_STATE_SELECT), 32'd5);
    cut = reg_queue(0, link_reg(link, LREG_STATE_HEAD), 32'h0);
    while (!(cfg_req && cfg_addr == link_reg(link, LREG_STATE_HEAD))) @(posedge core_clk);
    wait_cycles(delay);
    require(s_tready[link] === 1'b0 && since_release < SWEEP_CYCLES,
            $sformatf("reg_rst_n %0d cycles into STATE_HEAD, before the sweep ends", delay));
    fork
      reg_reset_pulse(REG_RESET_MIN);
    join_none
    wait (reg_rst_n === 1'b0);
    if (control_first) begin
      tickets[0] = reg_queue(1, REG_CONTROL, 32'h0);
      tickets[1] = reg_queue(1, link_reg(link, LREG_RETRY_TICKS), 32'h37);
    end
    else begin
      tickets[0] = reg_queue(1, link_reg(link, LREG_RETRY_TICKS), 32'h37);
      tickets[1] = reg_queue(1, REG_CONTROL, 32'h0);
    end
    reg_wait(cut, unused, done);
    foreach (tickets[k]) reg_wait(tickets[k], unused, done);
    model.retry_ticks[link] = 32'h37;
    model.control_nack = 0;
    model.control_change = cycle;
    reg_expect(link_reg(link, LREG_RETRY_TICKS), 32'h37, 32'hFF,
               $sformatf("RETRY_TICKS written after reg_rst_n cut a STATE_HEAD read %0d cycles in", delay));
    reg_expect(REG_CONTROL, 32'h0, 32'h1,
               $sformatf("CONTROL written after reg_rst_n cut a STATE_HEAD read %0d cycles in", delay));
    set_control(1);
  endtask

  // core_rst_n in each cycle of a CONTROL write of 0 before its cfg_ack
  // rises. The access is in progress in the reg domain, so it is performed
  // once the core is out of reset and CONTROL reads 0, not its reset value.
  task automatic reset_cut_core();
    int judged;
    bit acknowledged;
    judged = 0;
    acknowledged = 0;
    for (int offset = 0; offset < 60 && !acknowledged; offset++) begin
      int ticket;
      bit [31:0] unused;
      bit done;
      ticket = reg_queue(1, REG_CONTROL, 32'h0);
      while (!cfg_req) @(posedge core_clk);
      repeat (offset + 1) @(posedge core_clk);
      #(core_period_ns / 3.0);
      acknowledged = cfg_ack !== 1'b0;
      if (!acknowledged) begin
        core_rst_n = 0;
        core_resets++;
        model.core_reset();
        #(core_period_ns * real'(CORE_RESET_MIN));
        core_rst_n = 1;
      end
      reg_wait(ticket, unused, done);
      model.control_nack = 0;
      model.control_change = cycle;
      if (!acknowledged) begin
        judged++;
        reg_expect(REG_CONTROL, 32'h0, 32'h1, $sformatf("CONTROL after core_rst_n %0d cycles into its write", offset));
      end
      set_control(1);
    end
    require(acknowledged && judged >= 10, $sformatf("core_rst_n in %0d cycles of a write before its cfg_ack", judged));
    model.note($sformatf("reset_cut: core_rst_n applied in each of %0d cycles of a CONTROL write", judged));
  endtask

  task automatic test_reset_cut();
    int delays[$];
    delays = '{20, 90, 160, 230, 300};
    foreach (delays[k]) reset_cut_restart(k % LINKS, delays[k]);
    for (int k = 0; k < 4; k++) reset_cut_read((k + 1) % LINKS, 20 + 90 * k, k % 2 == 1);
    reset_cut_core();

    // traffic on every link once the sweep is over
    while (since_release < SWEEP_CYCLES + 16) @(posedge core_clk);
    configure_streams(0, 7, 1);
    for (int l = 0; l < LINKS; l++)
      for (int k = 0; k < 8; k++) send_new(l, 2 * l, 64, 0);
    wait_complete(20000, "reset_cut");
    required_beats = 4 * 8 * 4;
    required_committed = 4 * 8;
  endtask

  // Memory BIST from idle, again with a read fault in one macro at a time,
  // then clean without and then after a core reset, and traffic

  // March C- makes ten accesses a word, and the two ports of a 512-word
  // two-port macro share one array, so their runs cannot overlap
  localparam int BIST_CYCLES_MIN = 2 * 10 * 512 - 20;
  localparam int BIST_CYCLES_MAX = 50000;
  localparam int BIST_CLEAR_CYCLES = 6;

  task automatic wait_bist_done(input string what, output int n);
    n = 0;
    while (s_mbist_done !== 1'b1 && n < BIST_CYCLES_MAX) begin
      @(posedge core_clk);
      n++;
      if (s_mbist_fail !== 1'b0 && s_mbist_done !== 1'b1) begin
        model.fail($sformatf("%s: mbist_fail set before mbist_done", what));
        break;
      end
    end
    if (s_mbist_done !== 1'b1) model.fail($sformatf("%s: mbist_done never rose", what));
    else model.note($sformatf("%s: memory BIST done after %0d cycles", what, n));
    if (n < BIST_CYCLES_MIN) model.fail($sformatf("%s: memory BIST done after %0d cycles, too few for March C-", what, n));
  endtask

  task automatic check_bist_result(input bit fail, input string what);
    bit [31:0] status;
    if (s_mbist_done !== 1'b1 || s_mbist_fail !== fail)
      model.fail($sformatf("%s: mbist_done %b mbist_fail %b, expected 1 %b", what, s_mbist_done, s_mbist_fail, fail));
    wait_cycles(50);
    if (s_mbist_done !== 1'b1 || s_mbist_fail !== fail) model.fail($sformatf("%s: BIST result not held", what));
    reg_read(REG_STATUS, status);
    if (status[3:2] != {fail, 1'b1})
      model.fail($sformatf("%s: STATUS BIST bits %b, expected done and %s", what, status[3:2], fail ? "fail" : "no fail"));
  endtask

  // The result falls on the fifth edge after mbist_en, two of them in its
  // synchronizer, so the sample before the sixth edge must be clear
  task automatic stop_bist(input string what);
    @(posedge core_clk);
    #(DRIVE_NS);
    mbist_en = 0;
    repeat (BIST_CLEAR_CYCLES) @(posedge core_clk);
    if (s_mbist_done !== 1'b0 || s_mbist_fail !== 1'b0)
      model.fail($sformatf("%s: BIST result still set %0d cycles after mbist_en fell", what, BIST_CLEAR_CYCLES));
  endtask

  // A stuck bit on one read port of one macro, seen by every read of the
  // march; the fail must come with done, after the whole march
  task automatic bist_with_fault(input string place, input memory_port_e port, input int bit_index, input bit level);
    int n;
    string what;
    what = $sformatf("%s port %s bit %0d stuck at %0d", place, port == PORT_A ? "A" : "B", bit_index, level);
    set_memory_fault(place, port, bit_index, level);
    wait_cycles(1);
    if (memory_fault_hits != 1) model.fail($sformatf("%s: the fault reached %0d macro ports", what, memory_fault_hits));
    #(core_period_ns * 0.37);
    mbist_en = 1;
    wait_bist_done(what, n);
    check_bist_result(1, what);
    clear_memory_fault();
    stop_bist(what);
    wait_cycles(20);
  endtask

  // A coupling fault between two words of one macro, which only the reads
  // of the descending elements find when the victim lies below the aggressor
  task automatic bist_with_coupling(input string place, input int aggressor, input int victim, input int bit_index);
    int n;
    string what;
    what = $sformatf("%s bit %0d of word %0d cleared by a falling write to word %0d", place, bit_index, victim, aggressor);
    set_coupling_fault(place, aggressor, victim, bit_index);
    wait_cycles(1);
    if (coupling_hits != 1) model.fail($sformatf("%s: the fault reached %0d macros", what, coupling_hits));
    #(core_period_ns * 0.37);
    mbist_en = 1;
    wait_bist_done(what, n);
    check_bist_result(1, what);
    clear_coupling_fault();
    stop_bist(what);
    wait_cycles(20);
  endtask

  task automatic test_mbist();
    int n;
    wait_cycles(300);
    if (s_mbist_done !== 1'b0 || s_mbist_fail !== 1'b0) model.fail("mbist_done or mbist_fail set before BIST");

    // a short pulse, and a BIST stopped part way, before the full run
    bist_seen = 1;
    #(core_period_ns * 0.37);
    mbist_en = 1;
    #(core_period_ns * 1.5);
    mbist_en = 0;
    wait_cycles(40);
    mbist_en = 1;
    wait_cycles(3000);
    mbist_en = 0;
    wait_cycles(40);
    if (s_mbist_done !== 1'b0) model.fail("mbist_done set after a stopped BIST");

    // clean run
    #(core_period_ns * 0.37);
    mbist_en = 1;
    wait_bist_done("clean", n);
    check_bist_result(0, "clean");
    stop_bist("clean");
    wait_cycles(20);

    // one faulty macro a run, with bits stuck at 1 and at 0. A payload buffer
    // takes its fault on one port alone, since a fault that both ports read
    // would fail the run whatever the other port's march did.
    bist_with_fault("u_descriptors.g_copy[0].u_ram.u_macro", PORT_A, 45, 1'b1);
    bist_with_fault("u_link1.u_payload.u_macro", PORT_B, 17, 1'b0);
    bist_with_fault("u_link2.u_payload.u_macro", PORT_A, 6, 1'b1);
    bist_with_coupling("u_link0.u_bitmap.u_macro", 100, 5, 9);

    // A stream-state fault, then a clean run with no core reset between them.
    // Only mbist_en falling clears the march engines here, so a fail left over
    // from the faulty run would show in the clean one.
    bist_with_fault("u_link3.u_state.u_macro", PORT_A, 52, 1'b0);
    #(core_period_ns * 0.37);
    mbist_en = 1;
    wait_bist_done("clean without a core reset", n);
    check_bist_result(0, "clean without a core reset");
    stop_bist("clean without a core reset");
    wait_cycles(20);

    // clean again once the faults are released, entered during the
    // initialization sweep after a core reset, with a packet offered while it
    // runs
    core_reset_pulse(CORE_RESET_MIN);
    wait_cycles(8);
    #(core_period_ns * 0.37);
    mbist_en = 1;
    wait_cycles(20);
    send(model.make_packet(0, 0, 0, 0, 16));
    wait_bist_done("clean after faults", n);
    check_bist_result(0, "clean after faults");
    mbist_en = 0;
    wait_cycles(20);

    core_reset_pulse(CORE_RESET_MIN);
    bist_seen = 0;
    wait_sweep();
    configure_streams(0, 7, 1);
    set_all_retry(2);
    for (int l = 0; l < LINKS; l++)
      for (int k = 0; k < 12; k++) begin
        if (k == 5) lose(next_packet(l, 2 * l, 64, 0));
        else send_new(l, 2 * l, 64, l);
      end
    wait_complete(30000, "mbist");
    required_beats = 4 * 11 * 4;
    required_nacks = 4;
    required_committed = 4 * 12;
  endtask

  // BIST cut: a table access caught by memory BIST once the core side has
  // started it, with and without reg_rst_n during BIST (Cordonbleu-RUDP
  // interface, Clocks and resets, Requests that meet and Register port)

  typedef enum int {CUT_RESTART, CUT_STATE_HEAD, CUT_DESC_HIGH, CUT_DESC_READ} cut_access_e;

  // A started access takes at most 60 core cycles (522 ns) at the core side,
  // and its acknowledge then crosses back through a two-stage synchronizer and
  // the cfg_ack register. After a reg_rst_n release the port first waits for
  // its own reset synchronizer and for the fabric's acknowledge to be seen
  // low, two reg_clk cycles each, and an ID read is a short access. Either
  // fits in 16 reg_clk cycles (800 ns, 92 core cycles), while an access held
  // until mbist_en falls comes thousands of cycles late.
  localparam real CUT_ACK_NS = 16.0 * REG_PERIOD_NS;
  localparam int CUT_WATCH_CYCLES = 2000;
  localparam int CUT_HOLD_CYCLES = 3000;

  // cfg_req is taken at the next reg_clk edge and crosses two synchronizer
  // stages, and mbist_en crosses two of its own. With the phases below the
  // fabric has started the access when mbist_en follows cfg_req by 7 core
  // cycles (early) or 6 (late), and a cycle sooner BIST finds it waiting.
  localparam int CUT_STARTED_EARLY = 7;
  localparam int CUT_STARTED_LATE = 6;

  localparam int CUT_STREAM = 5;
  localparam int CUT_DESC_STREAM = 9;
  localparam bit [31:0] CUT_HEAD = 32'h0000_4C21;
  localparam bit [47:0] CUT_DESC_BASE = 48'h0000_1234_5000;

  int cut_state_dropped;
  int cut_desc_dropped;
  realtime cut_core_edge;

  always @(posedge core_clk) cut_core_edge = $realtime;

  // Which core_clk edge first sees the request depends on where the reg_clk
  // edge that raises cfg_req falls in the core_clk cycle. Each round picks
  // that phase, with the next core_clk edge 2.5 to 4.5 ns (early) or 7.5 to
  // 9 ns (late) after it, so that its offsets mean the same in every run.
  task automatic cut_align(input bit late);
    realtime rise;
    realtime next_core;
    real phase;
    forever begin
      @(posedge reg_clk);
      #(DRIVE_NS);
      rise = $realtime - DRIVE_NS + REG_PERIOD_NS;
      next_core = cut_core_edge;
      while (next_core <= rise + DRIVE_NS) next_core += core_period_ns;
      phase = next_core - rise;
      if (late ? (phase > 7.5 && phase < 9.0) : (phase > 2.5 && phase < 4.5)) break;
    end
  endtask

  // Core cycles until the sampled cfg_ack is high, -1 if not within limit
  task automatic cycles_to_ack(input int limit, output int n);
    n = 0;
    while (s_cfg_ack !== 1'b1 && n < limit) begin
      @(posedge core_clk);
      n++;
    end
    if (s_cfg_ack !== 1'b1) n = -1;
  endtask

  // ID read raised in the first reg_clk cycle after a reg_rst_n release,
  // checked against the bound
  task automatic cut_id_read(input string what, output int n);
    int ticket;
    bit [31:0] id;
    bit done;
    fork
      reg_reset_pulse(REG_RESET_MIN);
    join_none
    wait (reg_rst_n === 1'b0);
    ticket = reg_queue(0, REG_ID, 32'h0);
    @(posedge reg_rst_n);
    cycles_to_ack(CUT_WATCH_CYCLES, n);
    reg_wait(ticket, id, done);
    if (n < 0 || n > int'(CUT_ACK_NS / core_period_ns))
      model.fail($sformatf("%s: ID read after reg_rst_n acknowledged %s", what,
                           n < 0 ? $sformatf("not within %0d cycles", CUT_WATCH_CYCLES)
                                 : $sformatf("%0d cycles after the release", n)));
    if (!done || id != 32'h5255_4450) model.fail($sformatf("%s: ID read after reg_rst_n returned %h", what, id));
  endtask

  task automatic bist_cut_round(input cut_access_e kind, input int link, input int offset, input bit late,
                                input int cut);
    string what;
    bit we;
    bit [15:0] addr;
    bit [31:0] wdata;
    bit [31:0] served;
    bit [31:0] got;
    bit done;
    int ticket;
    int bound;
    int ack;
    int id_ack;
    int bist_cycles;
    longint unsigned bist_start;

    bound = int'(CUT_ACK_NS / core_period_ns);
    we = 0;
    wdata = 32'h0;
    served = 32'h0;
    case (kind)
      CUT_RESTART: begin
        we = 1;
        addr = link_reg(link, LREG_RESTART);
        wdata = 32'(CUT_STREAM);
        what = $sformatf("link %0d RESTART", link);
      end
      CUT_STATE_HEAD: begin
        addr = link_reg(link, LREG_STATE_HEAD);
        served = CUT_HEAD;
        what = $sformatf("link %0d STATE_HEAD", link);
      end
      CUT_DESC_HIGH: begin
        we = 1;
        addr = REG_DESC + 16'(8 * CUT_DESC_STREAM + 4);
        wdata = {1'b0, 1'b1, 5'h0, 21'd40, 4'h0};
        what = "DESC_HIGH write";
      end
      default: begin
        addr = REG_DESC + 16'(8 * CUT_DESC_STREAM);
        served = CUT_DESC_BASE[43:12];
        what = "DESC_LOW read";
      end
    endcase
    what = $sformatf("%s, mbist_en %0d cycles after cfg_req", what, offset);
    what = {what, late ? string'(" (late phase)") : string'(" (early phase)")};
    if (cut >= 0) what = $sformatf("%s, reg_rst_n %0d cycles into BIST", what, cut);

    // sweeps over, known contents for a read
    core_reset_pulse(CORE_RESET_MIN);
    wait_sweep();
    reg_expect(REG_STATUS, 32'h1, 32'h1, $sformatf("%s: descriptor sweep before BIST", what));
    for (int l = 0; l < LINKS; l++)
      reg_expect(link_reg(l, LREG_STATUS), 32'h1, 32'h1, $sformatf("%s: link %0d sweep before BIST", what, l));
    if (kind == CUT_STATE_HEAD) begin
      restart_stream(link, CUT_STREAM, CUT_HEAD);
      reg_write(link_reg(link, LREG_STATE_SELECT), 32'(CUT_STREAM));
    end
    if (kind == CUT_DESC_READ) write_descriptor(CUT_DESC_STREAM, CUT_DESC_BASE, 40, 0, 1);
    wait_cycles(20);

    // access, then BIST behind it
    cut_align(late);
    ticket = reg_queue(we, addr, wdata);
    while (!(cfg_req && cfg_addr == addr)) @(posedge core_clk);
    repeat (offset) @(posedge core_clk);
    #(DRIVE_NS);
    mbist_en = 1;
    bist_start = cycle;
    id_ack = -1;
    fork
      wait_bist_done(what, bist_cycles);
      begin
        cycles_to_ack(cut >= 0 ? cut : CUT_WATCH_CYCLES, ack);
        if (cut >= 0) begin
          while (cycle - bist_start < 64'(cut)) @(posedge core_clk);
          cut_id_read(what, id_ack);
        end
        reg_wait(ticket, got, done);
      end
    join

    // A started access is dropped and answered, one that BIST meets before
    // the fabric takes it waits, and here reg_rst_n drops it.
    if (offset >= (late ? CUT_STARTED_LATE : CUT_STARTED_EARLY)) begin
      if (ack < 0 || ack > bound)
        model.fail($sformatf("%s: access acknowledged %s", what,
                             ack < 0 ? $sformatf("not within %0d cycles of mbist_en", cut >= 0 ? cut : CUT_WATCH_CYCLES)
                                     : $sformatf("%0d cycles after mbist_en rose, over %0d", ack, bound)));
    end
    else if (ack >= 0) model.fail($sformatf("%s: access acknowledged %0d cycles into BIST", what, ack));
    if (done && !we && got != 32'h0 && got != served)
      model.fail($sformatf("%s: read %h, expected %h or 0", what, got, served));
    if (done && kind == CUT_STATE_HEAD && got == 32'h0) cut_state_dropped++;
    if (done && kind == CUT_DESC_READ && got == 32'h0) cut_desc_dropped++;

    check_bist_result(0, what);
    wait_cycles(CUT_HOLD_CYCLES);
    stop_bist(what);
    model.note($sformatf("bist_cut: %s: access ack %0d, ID ack %0d cycles (bound %0d), read %h", what, ack, id_ack,
                         bound, got));
  endtask

  task automatic test_bist_cut();
    int reference;
    bist_seen = 1;
    cut_state_dropped = 0;
    cut_desc_dropped = 0;
    cut_id_read("no access, no BIST", reference);
    model.note($sformatf("bist_cut: ID read %0d cycles after a reg_rst_n release with the port idle", reference));

    // reg_rst_n while BIST runs
    bist_cut_round(CUT_RESTART, 0, 10, 0, 100);
    bist_cut_round(CUT_RESTART, 0, 13, 1, 1700);
    bist_cut_round(CUT_RESTART, 0, 16, 0, 3000);
    bist_cut_round(CUT_STATE_HEAD, 1, 13, 1, 400);
    bist_cut_round(CUT_DESC_HIGH, 0, 11, 0, 600);
    bist_cut_round(CUT_DESC_READ, 0, 14, 1, 1300);

    // The shorter accesses are over by ten cycles, so BIST catches them
    // only just after the fabric has started them.
    bist_cut_round(CUT_STATE_HEAD, 2, 7, 0, 2200);
    bist_cut_round(CUT_STATE_HEAD, 3, 6, 1, 900);
    bist_cut_round(CUT_DESC_HIGH, 0, 7, 0, 1100);
    bist_cut_round(CUT_DESC_HIGH, 0, 6, 1, 150);
    bist_cut_round(CUT_DESC_READ, 0, 7, 0, 2600);
    bist_cut_round(CUT_DESC_READ, 0, 6, 1, 700);

    // BIST alone
    bist_cut_round(CUT_RESTART, 0, 12, 0, -1);
    bist_cut_round(CUT_STATE_HEAD, 2, 8, 1, -1);
    bist_cut_round(CUT_DESC_HIGH, 0, 6, 1, -1);
    bist_cut_round(CUT_DESC_READ, 0, 7, 0, -1);

    // BIST ahead of the fabric
    bist_cut_round(CUT_RESTART, 0, 3, 0, 500);
    bist_cut_round(CUT_DESC_READ, 0, 6, 0, 300);
    require(cut_state_dropped > 0 && cut_desc_dropped > 0,
            $sformatf("%0d STATE_HEAD and %0d descriptor reads dropped by BIST", cut_state_dropped, cut_desc_dropped));
    model.note($sformatf("bist_cut: %0d STATE_HEAD and %0d descriptor reads dropped by BIST", cut_state_dropped,
                         cut_desc_dropped));

    core_reset_pulse(CORE_RESET_MIN);
    bist_seen = 0;
    wait_sweep();
    configure_streams(0, 7, 1);
    for (int l = 0; l < LINKS; l++)
      for (int k = 0; k < 8; k++) send_new(l, 2 * l, 64, 0);
    wait_complete(20000, "bist_cut");
    required_beats = 4 * 8 * 4;
    required_committed = 4 * 8;
  endtask

  // Idle: a short burst, then links and register port quiet

  localparam int RETRY_ASLEEP = 8;

  // Link 0 finds one lost packet and the front end ignores the NACK. With no
  // traffic and no register access the partition then sleeps, and only its
  // taken range ages. The retry tick at which the range expires must wake the
  // partition, so that the gap is sent again one retry interval later.
  task automatic idle_range_expiry();
    longint unsigned first;
    int n;
    set_retry_ticks(0, RETRY_ASLEEP);
    model.ignore_nacks[0][0] = 1;
    send_new(0, 0, 16, 0);
    lose(next_packet(0, 0, 16, 0));
    send_new(0, 0, 16, 0);
    n = 0;
    while (model.nacks_for(0, 0) == 0 && n < 4000) begin
      @(posedge core_clk);
      n++;
    end
    if (model.nacks_for(0, 0) == 0) model.fail("idle: the lost packet was never requested");
    first = cycle;
    while (model.nacks_for(0, 0) < 2 && cycle - first < 64'((RETRY_ASLEEP + 3) * 256)) @(posedge core_clk);
    if (model.nacks_for(0, 0) < 2)
      model.fail($sformatf("idle: no second request %0d cycles after the first, with a retry interval of %0d ticks",
                           cycle - first, RETRY_ASLEEP));
    wait_complete(20000, "idle");
  endtask

  task automatic test_idle();
    configure_streams(0, 7, 1);
    set_all_retry(2);
    for (int l = 0; l < LINKS; l++)
      for (int k = 0; k < 12; k++) begin
        if (k == 4) lose(next_packet(l, 2 * l + 1, 64, 0));
        else send_new(l, 2 * l + 1, 64, 0);
      end
    wait_complete(30000, "idle");
    wait_cycles(200);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    for (int k = 0; k < 4000; k++) begin
      @(posedge core_clk);
      if (s_awvalid || s_wvalid || s_nack_tvalid) begin
        model.fail("idle: output activity while links are quiet");
        break;
      end
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    idle_range_expiry();
    required_beats = 4 * 12 * 4;
    required_nacks = 4;
    required_committed = 4 * 12;
  endtask

  // Random mix of everything with random stalls

  task automatic test_random();
    configure_streams(0, 15, 1);
    for (int l = 0; l < LINKS; l++) set_retry_ticks(l, model.rng.range(2, 4));
    mac_gaps(10, 20, 4);
    aw_stall_percent = 25;
    w_stall_percent = 25;
    b_delay_max = 30;
    nack_ready_percent = 70;
    model.lag_cycles = 3000;
    model.settle_cycles = 1000;
    error_stream = 7;
    error_plan[5] = 2'b10;
    for (int l = 0; l < LINKS; l++) begin
      generator(l, 0, 16, 4, 256, 3, 4);
      gen_random_lane[l] = 1;
      gen_fault_percent[l] = 2;
      gen_duplicate_percent[l] = 2;
      gen_on[l] = 1;
    end
    for (int k = 0; k < 8; k++) begin
      bit [31:0] value;
      int l;
      wait_cycles(model.rng.range(500, 1200));
      l = model.rng.below(LINKS);
      reg_read(link_reg(l, LREG_PACKETS_COMMITTED), value);
      if (k == 4) begin
        write_descriptor(9, stream_base(9), 16, 1, 1);
        reg_write(REG_DESC + 16'(8 * 10), stream_base(10) >> 12);
        reg_write(REG_DESC + 16'(8 * 10 + 4), model.desc_high_word(10));
      end
    end
    generators_off();
    wait_complete(150000, "random");
    required_beats = 1000;
    required_nacks = 10;
    required_committed = 300;
  endtask

  // Version 2: data headers of versions 1 and 2 mixed in traffic, a gap of
  // version 1 refilled by a version 2 resend, and every other version dropped

  localparam int VERSION_RETRY = 8;

  // plan_offset stays below byte 15600 of each link's 16 KiB
  localparam int UNUSED_OFFSET = 15616;

  function automatic bit [7:0] bad_version(int k);
    bit [7:0] versions[$];
    versions = '{8'h00, 8'h03, 8'h81, 8'hFF};
    return versions[k % versions.size()];
  endfunction

  function automatic void send_version(int link, int stream, int length, int lane, bit [7:0] version);
    packet_t p;
    p = next_packet(link, stream, length, lane);
    p.version = version;
    send(p);
  endfunction

  // A packet aimed at bytes that no good packet writes, on the next sequence
  // of its stream without using it up
  function automatic packet_t packet_to_drop(int link, int stream);
    return model.make_packet(link, stream, model.track[link][stream].next_seq, 32'(link * 16384 + UNUSED_OFFSET), 64);
  endfunction

  function automatic bit payload_written(packet_t p);
    for (int i = 0; i < p.length / 4; i++) begin
      bit [47:0] a;
      a = model.desc_base[p.stream] + 48'(p.offset) + 48'(4 * i);
      if (model.memory.exists(a[47:2])) return 1;
    end
    return 0;
  endfunction

  task automatic read_header_errors(output bit [31:0] counts [LINKS]);
    for (int l = 0; l < LINKS; l++) reg_read(link_reg(l, LREG_HEADER_ERRORS), counts[l]);
  endtask

  task automatic expect_header_errors(input bit [31:0] start [LINKS], input int added [LINKS], input string what);
    bit [31:0] now [LINKS];
    read_header_errors(now);
    for (int l = 0; l < LINKS; l++)
      if (now[l] - start[l] != 32'(added[l]))
        model.fail($sformatf("%s: link %0d HEADER_ERRORS went from %0d to %0d, expected %0d more", what, l, start[l],
                             now[l], added[l]));
  endtask

  task automatic test_version2();
    bit [31:0] start [LINKS];
    int added [LINKS];
    int version_1_count [LINKS];
    int version_2_count [LINKS];
    packet_t dropped [$];
    bit [31:0] lost [LINKS];
    bit [31:0] found [LINKS];
    bit [31:0] taken [LINKS];
    int n;
    configure_streams(0, 11, 1);
    set_all_retry(2);

    // mixed versions in sustained traffic
    read_header_errors(start);
    mac_gaps(5, 20, 3);
    w_stall_percent = 20;
    for (int l = 0; l < LINKS; l++) begin
      added[l] = 0;
      version_1_count[l] = 0;
      version_2_count[l] = 0;
    end
    for (int k = 0; k < 60; k++)
      for (int l = 0; l < LINKS; l++) begin
        int stream;
        packet_t p;
        stream = 2 * l + k % 2;

        // every unsupported version on each link
        if (k % 15 == 9) begin
          p = packet_to_drop(l, stream);
          p.fault = FAULT_VERSION;
          p.fault_arg = int'(bad_version(k / 15 + l));
          send(p);
          dropped.push_back(p);
          added[l]++;
        end

        // version 1 alone at first, then both; a lost packet is resent in its own version
        p = next_packet(l, stream, 4 * model.rng.range(1, 64), model.rng.below(4));
        if (k >= 6 && model.rng.percent(50)) p.version = VERSION_2;
        if (p.version == VERSION_2) version_2_count[l]++;
        else version_1_count[l]++;
        if (k % 16 == 11 + l) lose(p);
        else send(p);
      end
    wait_complete(60000, "version2 mixed traffic");
    mac_gaps(0, 0, 1);
    w_stall_percent = 0;
    expect_header_errors(start, added, "mixed versions");
    for (int l = 0; l < LINKS; l++)
      if (version_1_count[l] < 10 || version_2_count[l] < 10)
        model.fail($sformatf("version2: link %0d sent %0d headers of version 1 and %0d of version 2", l,
                             version_1_count[l], version_2_count[l]));

    // Version 2 resend of a loss in version 1 traffic. The front end ignores
    // the request, so only the version 2 copy can close the gap.
    set_all_retry(VERSION_RETRY);
    for (int l = 0; l < LINKS; l++) begin
      reg_read(link_reg(l, LREG_RANGES_FOUND), found[l]);
      reg_read(link_reg(l, LREG_RANGES_SENT), taken[l]);
    end
    for (int l = 0; l < LINKS; l++) begin
      model.ignore_nacks[l][8 + l] = 1;
      for (int k = 0; k < 10; k++)
        if (k == 5) begin
          lost[l] = model.track[l][8 + l].next_seq;
          lose(next_packet(l, 8 + l, 64, l));
        end
        else send_version(l, 8 + l, 64, l, VERSION);
    end

    // one request for each gap
    for (int l = 0; l < LINKS; l++) begin
      n = 0;
      while (model.nacks_for(l, 8 + l) == 0 && n < 8000) begin
        @(posedge core_clk);
        n++;
      end
    end
    for (int l = 0; l < LINKS; l++) begin
      nack_t request;
      packet_t p;
      if (model.nacks_for(l, 8 + l) != 1) begin
        model.fail($sformatf("version2: link %0d stream %0d NACKed %0d times for one loss", l, 8 + l,
                             model.nacks_for(l, 8 + l)));
        continue;
      end
      foreach (model.nack_log[k])
        if (model.nack_log[k].link == l && model.nack_log[k].stream == 8 + l) request = model.nack_log[k];
      if (request.first != lost[l] || request.count != 1)
        model.fail($sformatf("version2: link %0d NACK (%0d, %0d), expected (%0d, 1)", l, request.first, request.count,
                             lost[l]));
      p = model.track[l][8 + l].sent[lost[l]];
      p.version = VERSION_2;
      p.resend = 1;
      send(p);
    end
    wait_complete(20000, "version2 resend");
    for (int l = 0; l < LINKS; l++) check_stream(l, 8 + l);

    // no request after the retry interval
    wait_cycles((VERSION_RETRY + 4) * TICK_CYCLES);
    for (int l = 0; l < LINKS; l++) begin
      if (model.nacks_for(l, 8 + l) != 1)
        model.fail($sformatf("version2: link %0d stream %0d NACKed %0d times after its version 2 resend", l, 8 + l,
                             model.nacks_for(l, 8 + l)));
      reg_expect(link_reg(l, LREG_RANGES_FOUND), found[l] + 1, 32'hFFFF_FFFF, "RANGES_FOUND for a version 2 resend");
      reg_expect(link_reg(l, LREG_RANGES_SENT), taken[l] + 1, 32'hFFFF_FFFF, "RANGES_SENT for a version 2 resend");
    end

    // each unsupported version alone
    for (int i = 0; i < LINKS; i++) begin
      packet_t p;
      for (int l = 0; l < LINKS; l++) added[l] = l == i ? 1 : 0;
      read_header_errors(start);
      send_version(i, 2 * i, 32, 0, VERSION);
      p = packet_to_drop(i, 2 * i);
      p.fault = FAULT_VERSION;
      p.fault_arg = int'(bad_version(i));
      send(p);
      dropped.push_back(p);
      send_version(i, 2 * i, 32, 1, VERSION_2);
      wait_until_sent(i, 4000);
      wait_quiet(4000, "version2 unsupported version");
      expect_header_errors(start, added, $sformatf("version %h alone on link %0d", bad_version(i), i));

      // version 2 with a wrong checksum
      read_header_errors(start);
      p = packet_to_drop(i, 2 * i + 1);
      p.version = VERSION_2;
      p.fault = FAULT_CHECKSUM;
      send(p);
      dropped.push_back(p);
      send_version(i, 2 * i + 1, 32, 2, VERSION_2);
      wait_until_sent(i, 4000);
      wait_quiet(4000, "version2 checksum");
      expect_header_errors(start, added, $sformatf("version 2 with a wrong checksum on link %0d", i));
    end

    // dropped payloads never written
    foreach (dropped[k])
      if (payload_written(dropped[k]))
        model.fail($sformatf("version2: link %0d stream %0d payload of a dropped header (version %h, %s) was written",
                             dropped[k].link, dropped[k].stream, model.header_version(dropped[k]),
                             dropped[k].fault.name()));
    model.note($sformatf("version2: %0d dropped headers, none written", dropped.size()));
    required_beats = 1500;
    required_nacks = 16;
    required_committed = 4 * (60 + 10 + 3);
  endtask

  // Closing checks of one run against its own requirements
  task automatic finish_run(input string name);
    final_checks(name);
    require(model.total_beats >= required_beats, $sformatf("%0d host beats of %0d", model.total_beats, required_beats));
    require(model.total_nacks >= required_nacks, $sformatf("%0d NACKs of %0d", model.total_nacks, required_nacks));
    require(model.total_committed >= required_committed,
            $sformatf("%0d packets committed of %0d", model.total_committed, required_committed));
    model.note($sformatf("%s: %0d packets, %0d committed, %0d beats, %0d NACKs, %0d register accesses", name,
                         model.total_packets, model.total_committed, model.total_beats, model.total_nacks,
                         reg_accesses));
  endtask

  // Run selection

  task automatic run_test(input string name);
    case (name)
      "throughput": test_throughput();
      "latency": test_latency();
      "full_load": test_full_load();
      "ordering": test_ordering();
      "restart": test_restart();
      "restart_held": test_restart_held();
      "loss": test_loss();
      "ranges_held": test_ranges_held();
      "errors": test_errors();
      "registers": test_registers();
      "resets": test_resets();
      "reset_cut": test_reset_cut();
      "mbist": test_mbist();
      "bist_cut": test_bist_cut();
      "idle": test_idle();
      "random": test_random();
      "version2": test_version2();
      default: model.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : main
    int watchdog_cycles;
    string run_name;
    string run_names[$];
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    required_beats = 0;
    required_nacks = 0;
    required_committed = 0;
    bist_seen = 0;
    reg_reset_edges = 0;
    reg_accesses = 0;
    reg_cycle = 0;
    watchdog_cycles = (test_name == "mbist") ? 700000 : 500000;
    fork
      begin
        #(core_period_ns * real'(watchdog_cycles));
        $fatal(1, "BENCH FAIL watchdog: %s still running after %0d cycles", test_name, watchdog_cycles);
      end
    join_none
    #0.5;
    model.verbose = $test$plusargs("verbose");

    // Sign-off takes twelve runs at most, so one run may name several tests
    // (+test=errors,version2). Each starts from a reset of both domains and
    // keeps its own checks and requirements.
    run_name = "";
    foreach (test_name[k])
      if (test_name[k] == ",") begin
        run_names.push_back(run_name);
        run_name = "";
      end
      else run_name = {run_name, string'(test_name[k])};
    run_names.push_back(run_name);

    start_bench();
    foreach (run_names[k]) begin
      if (k > 0) start_next_run();
      run_test(run_names[k]);
      finish_run(run_names[k]);
    end
    if (model.errors == 0) $display("BENCH PASS");
    else $error("BENCH FAIL %0d errors", model.errors);
    $finish;
  end
