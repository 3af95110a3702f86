// Self-checking testbench of rudp_top
`timescale 1ns/1ps

module rudp_top_tb;
  import rudp_tb_pkg::*;

  // Inputs change this long after the clock edge and outputs are sampled on
  // the falling edge, so zero-delay netlists with clock buffers see no races.
  localparam real DRIVE_NS = 1.0;
  localparam real REG_PERIOD_NS = 50.0;
  localparam int REG_TIMEOUT = 600;
  localparam int CORE_RESET_MIN = 16;
  localparam int REG_RESET_MIN = 32;

  real core_period_ns;
  string test_name;
  int seed;

  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;

  logic [31:0]  link_tdata [LINKS];
  logic         link_tvalid [LINKS];
  logic         link_tlast [LINKS];
  logic         link_tready [LINKS];
  logic [31:0]  nack_tdata;
  logic         nack_tvalid;
  logic         nack_tlast;
  logic [1:0]   nack_tdest;
  logic         nack_tready;
  logic [47:0]  host_awaddr;
  logic [1:0]   host_awid;
  logic         host_awvalid;
  logic         host_awready;
  logic [127:0] host_wdata;
  logic [15:0]  host_wstrb;
  logic         host_wlast;
  logic         host_wvalid;
  logic         host_wready;
  logic [1:0]   host_bid;
  logic [1:0]   host_bresp;
  logic         host_bvalid;
  logic         host_bready;
  logic         cfg_req;
  logic         cfg_we;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         test_mode;
  logic         scan_en;
  logic         mbist_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  rudp_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .link0_tdata  (link_tdata[0]),
    .link0_tvalid (link_tvalid[0]),
    .link0_tlast  (link_tlast[0]),
    .link0_tready (link_tready[0]),
    .link1_tdata  (link_tdata[1]),
    .link1_tvalid (link_tvalid[1]),
    .link1_tlast  (link_tlast[1]),
    .link1_tready (link_tready[1]),
    .link2_tdata  (link_tdata[2]),
    .link2_tvalid (link_tvalid[2]),
    .link2_tlast  (link_tlast[2]),
    .link2_tready (link_tready[2]),
    .link3_tdata  (link_tdata[3]),
    .link3_tvalid (link_tvalid[3]),
    .link3_tlast  (link_tlast[3]),
    .link3_tready (link_tready[3]),
    .nack_tdata   (nack_tdata),
    .nack_tvalid  (nack_tvalid),
    .nack_tlast   (nack_tlast),
    .nack_tdest   (nack_tdest),
    .nack_tready  (nack_tready),
    .host_awaddr  (host_awaddr),
    .host_awid    (host_awid),
    .host_awvalid (host_awvalid),
    .host_awready (host_awready),
    .host_wdata   (host_wdata),
    .host_wstrb   (host_wstrb),
    .host_wlast   (host_wlast),
    .host_wvalid  (host_wvalid),
    .host_wready  (host_wready),
    .host_bid     (host_bid),
    .host_bresp   (host_bresp),
    .host_bvalid  (host_bvalid),
    .host_bready  (host_bready),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .mbist_en     (mbist_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  rudp_model model;

  // Clocks

  // the halves are whole picoseconds that add up to the period exactly
  initial begin
    longint period_ps;
    real low_ns;
    real high_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 8.695;
    period_ps = longint'(core_period_ns * 1000.0);
    low_ns = real'(period_ps / 2) / 1000.0;
    high_ns = real'(period_ps - period_ps / 2) / 1000.0;
    core_clk = 1'b0;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // reg_clk starts at an odd phase and never lines up with core_clk
  initial begin
    reg_clk = 1'b0;
    #3.3;
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Sampled outputs

  logic         s_core_rst_n;
  logic         s_tready [LINKS];
  logic [31:0]  s_nack_tdata;
  logic         s_nack_tvalid;
  logic         s_nack_tlast;
  logic [1:0]   s_nack_tdest;
  logic [47:0]  s_awaddr;
  logic [1:0]   s_awid;
  logic         s_awvalid;
  logic [127:0] s_wdata;
  logic [15:0]  s_wstrb;
  logic         s_wlast;
  logic         s_wvalid;
  logic         s_bready;
  logic         s_mbist_done;
  logic         s_mbist_fail;
  logic         s_cfg_ack;
  logic [31:0]  s_cfg_rdata;

  always @(negedge core_clk) begin
    s_core_rst_n = core_rst_n;
    if (!core_rst_n) memory_rule_on = 0;
    for (int l = 0; l < LINKS; l++) s_tready[l] = link_tready[l];
    s_nack_tdata = nack_tdata;
    s_nack_tvalid = nack_tvalid;
    s_nack_tlast = nack_tlast;
    s_nack_tdest = nack_tdest;
    s_awaddr = host_awaddr;
    s_awid = host_awid;
    s_awvalid = host_awvalid;
    s_wdata = host_wdata;
    s_wstrb = host_wstrb;
    s_wlast = host_wlast;
    s_wvalid = host_wvalid;
    s_bready = host_bready;
    s_mbist_done = mbist_done;
    s_mbist_fail = mbist_fail;
  end

  // Bench state

  longint unsigned cycle;
  longint unsigned reg_cycle;
  int              since_release;
  int              reset_edges;
  bit              core_reset_acted;
  int              reg_reset_edges;
  int              mbist_edges;
  int              core_resets;

  // MAC senders
  packet_t      mac_packet [LINKS];
  expect_entry  mac_entry [LINKS];
  word_queue_t  mac_words [LINKS];
  int           mac_index [LINKS];
  bit           mac_active [LINKS];
  int           mac_gap [LINKS];
  bit           mac_paused [LINKS];
  bit           mac_release [LINKS];
  bit           mac_hold [LINKS];
  int           mac_wait [LINKS];
  int           mac_ambiguous [LINKS];
  int           gap_percent [LINKS];
  int           header_gap_percent [LINKS];
  int           gap_max [LINKS];
  int           mac_done [LINKS];
  longint unsigned mac_start_cycle [LINKS][$];
  longint unsigned mac_start_beats [LINKS][$];
  logic [31:0]  n_tdata [LINKS];
  logic         n_tvalid [LINKS];
  logic         n_tlast [LINKS];
  bit           sync_request [LINKS][STREAMS];

  // host slave
  typedef struct {
    bit [47:0] addr;
    int        id;
  } aw_t;
  typedef struct {
    bit [127:0]      data;
    bit [15:0]       strb;
    longint unsigned first;
  } w_t;
  typedef struct {
    int              id;
    bit [1:0]        resp;
    bit [47:0]       addr;
    longint unsigned due;
    bit              spurious;
  } b_t;
  aw_t             aw_queue [$];
  w_t              w_queue [$];
  b_t              b_queue [$];
  bit              aw_pending;
  bit              w_pending;
  bit [47:0]       aw_hold_addr;
  bit [1:0]        aw_hold_id;
  bit [127:0]      w_hold_data;
  bit [15:0]       w_hold_strb;
  longint unsigned w_first;
  int              aw_offered;
  int              w_offered;
  int              aw_accepted;
  int              b_done;
  int              link_accepted [LINKS];
  int              link_done [LINKS];
  int              link_peak [LINKS];
  longint unsigned w_handshakes;
  int              aw_stall_percent;
  int              w_stall_percent;
  int              b_delay_max;
  bit              b_hold;
  int              b_release;
  int              error_stream;
  int              error_stream_writes;
  bit [1:0]        error_plan [int];
  int              watch_stream;
  int              watch_offers;
  int              watch_writes;
  int              watch_responses;
  longint unsigned watch_last_response;
  bit              watch_closed;
  logic            n_awready;
  logic            n_wready;
  logic            n_bvalid;
  logic [1:0]      n_bid;
  logic [1:0]      n_bresp;

  // NACK sink
  bit [31:0]       nack_words [$];
  bit [1:0]        nack_dest;
  bit              nack_pending;
  bit [31:0]       nack_hold_data;
  bit              nack_hold_last;
  bit [1:0]        nack_hold_dest;
  int              nack_ready_percent;
  logic            n_nack_tready;

  // register master
  longint unsigned reg_request_cycle;
  int              reg_accesses;

  // traffic generators
  bit              gen_on [LINKS];
  int              gen_streams [LINKS][$];
  int              gen_min_length [LINKS];
  int              gen_max_length [LINKS];
  int              gen_loss_percent [LINKS];
  int              gen_burst_max [LINKS];
  bit              gen_random_lane [LINKS];
  int              gen_fault_percent [LINKS];
  int              gen_duplicate_percent [LINKS];
  int              gen_limit [LINKS];
  int              gen_count [LINKS];
  int              gen_next [LINKS];
  bit              last_lost [LINKS][STREAMS];

  // run requirements
  int              required_beats;
  int              required_nacks;
  int              required_committed;
  bit              bist_seen;

  // Small utility functions

  function automatic bit [47:0] stream_base(int stream);
    return {4'(stream % 16), 44'h0} | (48'(stream) << 20);
  endfunction

  function automatic bit [31:0] plan_offset(int link, bit [31:0] seq, int lane);
    int slot;
    slot = int'(seq % 15);
    return 32'(link * 16384 + slot * 1040 + lane * 4);
  endfunction

  function automatic packet_t next_packet(int link, int stream, int length, int lane);
    stream_track t;
    packet_t p;
    t = model.track[link][stream];
    p = model.make_packet(link, stream, t.next_seq, plan_offset(link, t.next_seq, lane), length);
    t.next_seq = t.next_seq + 1;
    return p;
  endfunction

  function automatic void send(packet_t p);
    model.send_queue[p.link].push_back(p);
    if (p.stream < STREAMS) last_lost[p.link][p.stream] = p.fault inside {FAULT_EARLY_TLAST, FAULT_LATE_TLAST};
  endfunction

  function automatic void lose(packet_t p);
    model.lose(p);
    last_lost[p.link][p.stream] = 1;
  endfunction

  function automatic void send_new(int link, int stream, int length, int lane);
    send(next_packet(link, stream, length, lane));
  endfunction

  // MAC sender

  function automatic void mac_reset(int l);
    mac_active[l] = 0;
    mac_gap[l] = 0;
    mac_paused[l] = 0;
    mac_wait[l] = 0;
    mac_entry[l] = null;
    n_tvalid[l] = 0;
    n_tlast[l] = 0;
    n_tdata[l] = '0;
  endfunction

  function automatic void mac_start(int l);
    packet_t p;
    bit from_resend;
    bit ok;
    expect_entry entry;
    outcome_e outcome;
    if (model.resend_queue[l].size() > 0) begin
      p = model.resend_queue[l].pop_front();
      from_resend = 1;
    end
    else if (model.send_queue[l].size() > 0) begin
      p = model.send_queue[l].pop_front();
      from_resend = 0;
    end
    else return;
    ok = model.start_packet(p, entry, outcome);
    if (!ok) begin
      if (from_resend) model.resend_queue[l].push_front(p);
      else model.send_queue[l].push_front(p);
      sync_request[l][p.stream] = 1;
      mac_wait[l] = 64;
      mac_ambiguous[l]++;
      if (mac_ambiguous[l] > 60)
        model.fail($sformatf("link %0d stream %0d: head never advanced far enough to decide seq %h", l, p.stream, p.seq));
      return;
    end
    mac_ambiguous[l] = 0;
    mac_packet[l] = p;
    mac_entry[l] = entry;
    mac_words[l] = model.packet_words(p);
    mac_index[l] = 0;
    mac_active[l] = 1;
  endfunction

  function automatic void step_mac(int l);
    bit accepted;
    if (!core_rst_n) begin
      mac_reset(l);
      return;
    end
    accepted = link_tvalid[l] && s_tready[l] && s_core_rst_n;
    if (accepted && mac_active[l]) begin
      int index;
      index = mac_index[l];
      if (index == 0) begin
        mac_start_cycle[l].push_back(cycle);
        mac_start_beats[l].push_back(w_handshakes);
      end
      if (index == 3) model.header_accepted(mac_entry[l]);
      if (index == mac_words[l].size() - 1) begin
        model.tlast_accepted(mac_packet[l], mac_entry[l]);
        mac_active[l] = 0;
        mac_done[l]++;
      end
      else begin
        mac_index[l] = index + 1;
        if (mac_packet[l].pause_after != NO_PAUSE && index - 4 == mac_packet[l].pause_after) begin
          mac_paused[l] = 1;
          mac_release[l] = 0;
        end
        if (model.rng.percent(index < 3 ? header_gap_percent[l] : gap_percent[l]))
          mac_gap[l] = model.rng.range(1, gap_max[l]);
      end
    end
    if (mac_paused[l] && mac_release[l]) mac_paused[l] = 0;
    if (mac_wait[l] > 0) mac_wait[l]--;
    if (!mac_active[l] && !mac_hold[l] && mac_wait[l] == 0) mac_start(l);

    if (link_tvalid[l] && !accepted) begin
      n_tvalid[l] = 1;
    end
    else if (mac_active[l] && !mac_paused[l] && mac_gap[l] == 0) begin
      n_tvalid[l] = 1;
      n_tdata[l] = mac_words[l][mac_index[l]];
      n_tlast[l] = mac_index[l] == mac_words[l].size() - 1;
    end
    else begin
      n_tvalid[l] = 0;
      n_tlast[l] = 0;
      if (mac_gap[l] > 0) mac_gap[l]--;
    end
  endfunction

  // Host AXI4 write slave

  function automatic void host_reset();
    aw_queue.delete();
    w_queue.delete();
    b_queue.delete();
    aw_pending = 0;
    w_pending = 0;
    aw_offered = 0;
    w_offered = 0;
    aw_accepted = 0;
    b_done = 0;
    for (int l = 0; l < LINKS; l++) begin
      link_accepted[l] = 0;
      link_done[l] = 0;
      link_peak[l] = 0;
    end
    error_stream_writes = 0;
    n_awready = 0;
    n_wready = 0;
    n_bvalid = 0;
    n_bid = 0;
    n_bresp = 0;
  endfunction

  function automatic void step_host();
    if (!core_rst_n) begin
      host_reset();
      return;
    end
    if (!s_core_rst_n) return;

    // write address
    if (s_awvalid) begin
      if (!aw_pending) begin
        aw_offered++;
        aw_pending = 1;
        aw_hold_addr = s_awaddr;
        aw_hold_id = s_awid;
        if (watch_stream >= 0 && model.stream_of_address(s_awaddr) == watch_stream) begin
          watch_offers++;
          if (watch_closed)
            model.fail($sformatf("host write %h of stream %0d after BUSY read 0", s_awaddr, watch_stream));
        end
      end
      else if (s_awaddr != aw_hold_addr || s_awid != aw_hold_id)
        model.fail($sformatf("AW changed while waiting: %h/%0d to %h/%0d", aw_hold_addr, aw_hold_id, s_awaddr, s_awid));
      if (s_awaddr[3:0] != 0) model.fail($sformatf("host_awaddr %h not 16-byte aligned", s_awaddr));
      if (host_awready) begin
        aw_queue.push_back('{s_awaddr, int'(s_awid)});
        aw_pending = 0;
        if (watch_stream >= 0 && model.stream_of_address(s_awaddr) == watch_stream) watch_writes++;
        aw_accepted++;
        link_accepted[s_awid]++;
        if (link_accepted[s_awid] - link_done[s_awid] > link_peak[s_awid])
          link_peak[s_awid] = link_accepted[s_awid] - link_done[s_awid];
        if (link_accepted[s_awid] - link_done[s_awid] > LINK_OUTSTANDING)
          model.fail($sformatf("link %0d: %0d host writes outstanding", s_awid,
                               link_accepted[s_awid] - link_done[s_awid]));
      end
    end
    else if (aw_pending) model.fail("host_awvalid dropped before its handshake");

    // write data
    if (s_wvalid) begin
      if (!w_pending) begin
        w_offered++;
        w_pending = 1;
        w_first = cycle;
        w_hold_data = s_wdata;
        w_hold_strb = s_wstrb;
      end
      else if (s_wdata != w_hold_data || s_wstrb != w_hold_strb) model.fail("W changed while waiting");
      if (s_wlast !== 1'b1) model.fail("host_wlast low on a beat");
      if (host_wready) begin
        w_queue.push_back('{s_wdata, s_wstrb, w_first});
        w_pending = 0;
        w_handshakes++;
      end
    end
    else if (w_pending) model.fail("host_wvalid dropped before its handshake");
    if (w_offered > aw_offered) model.fail("W offered before its AW");

    // pair address and data
    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      aw_t a;
      w_t w;
      beat_t beat;
      bit [1:0] resp;
      a = aw_queue.pop_front();
      w = w_queue.pop_front();
      beat.addr = a.addr;
      beat.data = w.data;
      beat.strb = w.strb;
      model.host_write(a.id, beat, w.first);
      resp = 2'b00;
      if (error_stream >= 0 && model.stream_of_address(a.addr) == error_stream) begin
        error_stream_writes++;
        if (error_plan.exists(error_stream_writes)) resp = error_plan[error_stream_writes];
      end
      b_queue.push_back('{a.id, resp, a.addr, cycle + 64'(model.rng.range(1, b_delay_max + 1)), 1'b0});
    end

    // write response
    if (host_bvalid && s_bready) begin
      b_t b;
      b = b_queue.pop_front();
      if (b_hold && b_release > 0) b_release--;
      if (!b.spurious) begin
        b_done++;
        link_done[b.id]++;
        if (watch_stream >= 0 && model.stream_of_address(b.addr) == watch_stream) begin
          watch_responses++;
          watch_last_response = cycle;
        end
        if (b.resp != 2'b00) model.error_response(b.id, b.addr, b.resp);
      end
    end
    if (aw_accepted - b_done > MAX_OUTSTANDING)
      model.fail($sformatf("%0d host writes outstanding", aw_accepted - b_done));

    n_awready = !model.rng.percent(aw_stall_percent);
    n_wready = !model.rng.percent(w_stall_percent);
    if (host_bvalid && !s_bready) n_bvalid = 1;
    else if (b_queue.size() > 0 && b_queue[0].due <= cycle && (!b_hold || b_release > 0)) begin
      n_bvalid = 1;
      n_bid = 2'(b_queue[0].id);
      n_bresp = b_queue[0].resp;
    end
    else n_bvalid = 0;
  endfunction

  // Host writes of one stream, counted from now on
  function automatic void watch_host_writes(int stream);
    watch_stream = stream;
    watch_offers = 0;
    watch_writes = 0;
    watch_responses = 0;
    watch_last_response = cycle;
    watch_closed = 0;
  endfunction

  // A response for a link with no write outstanding, which the block must ignore
  function automatic void spurious_response(int link, bit [1:0] resp);
    if (link_accepted[link] != link_done[link]) model.fail($sformatf("link %0d has writes outstanding", link));
    b_queue.push_back('{link, resp, 48'h0, cycle, 1'b1});
  endfunction

  // NACK sink

  function automatic void step_nack();
    if (!core_rst_n) begin
      nack_words.delete();
      nack_pending = 0;
      n_nack_tready = 0;
      return;
    end
    if (!s_core_rst_n) return;
    if (s_nack_tvalid) begin
      if (nack_pending && (s_nack_tdata != nack_hold_data || s_nack_tlast != nack_hold_last ||
                           s_nack_tdest != nack_hold_dest))
        model.fail("NACK stream changed while waiting");
      nack_pending = 1;
      nack_hold_data = s_nack_tdata;
      nack_hold_last = s_nack_tlast;
      nack_hold_dest = s_nack_tdest;
      if (nack_tready) begin
        nack_pending = 0;
        if (nack_words.size() == 0) nack_dest = s_nack_tdest;
        else if (s_nack_tdest != nack_dest) model.fail("nack_tdest changed inside a packet");
        nack_words.push_back(s_nack_tdata);
        if (s_nack_tlast) begin
          if (nack_words.size() != 3) model.fail($sformatf("NACK packet of %0d words", nack_words.size()));
          else model.nack_received(int'(nack_dest), nack_words[0], nack_words[1], nack_words[2]);
          nack_words.delete();
        end
        else if (nack_words.size() == 3) begin
          model.fail("NACK packet without tlast on word 2");
          nack_words.delete();
        end
      end
      else model.nack_stall_cycles++;
    end
    else if (nack_pending) model.fail("nack_tvalid dropped before its handshake");
    n_nack_tready = model.rng.percent(nack_ready_percent);
  endfunction

  // Port rules around resets, the sweep and memory BIST

  function automatic void step_monitor();
    if (!s_core_rst_n) begin
      since_release = 0;
      reset_edges++;
      if (reset_edges >= 2) core_reset_acted = 1;
    end
    else begin
      since_release++;
      reset_edges = 0;
    end
    if (mbist_en) mbist_edges++;
    else mbist_edges = 0;
    if (!core_reset_acted) return;

    if (!s_core_rst_n && reset_edges >= 2) begin
      for (int l = 0; l < LINKS; l++) if (s_tready[l] !== 1'b0) model.fail($sformatf("link%0d_tready high in reset", l));
      if (s_awvalid !== 1'b0 || s_wvalid !== 1'b0) model.fail("host valid high in reset");
      if (s_nack_tvalid !== 1'b0) model.fail("nack_tvalid high in reset");
      if (s_bready !== 1'b0) model.fail("host_bready high in reset");
    end
    if (s_core_rst_n && since_release <= SWEEP_CYCLES) begin
      for (int l = 0; l < LINKS; l++)
        if (s_tready[l] !== 1'b0) model.fail($sformatf("link%0d_tready high %0d cycles after reset", l, since_release));
      if (s_awvalid !== 1'b0 || s_wvalid !== 1'b0 || s_nack_tvalid !== 1'b0)
        model.fail($sformatf("output valid %0d cycles after reset", since_release));
    end
    if (s_core_rst_n && since_release > SWEEP_CYCLES) begin
      for (int l = 0; l < LINKS; l++) if ($isunknown(s_tready[l])) model.fail($sformatf("link%0d_tready unknown", l));
      if ($isunknown({s_awvalid, s_wvalid, s_nack_tvalid, s_bready, s_mbist_done}))
        model.fail("control output unknown after reset");
    end
    if (s_core_rst_n && since_release > SWEEP_CYCLES + 200 && !bist_seen && s_bready !== 1'b1)
      model.fail("host_bready low outside reset");
    if (mbist_edges > 8)
      for (int l = 0; l < LINKS; l++) if (s_tready[l] !== 1'b0) model.fail($sformatf("link%0d_tready high in BIST", l));
  endfunction

  // One bench cycle: judge the edge, then drive the next one

  // Senders, host slave, NACK sink and generators as a run starts them
  function automatic void bench_defaults();
    w_handshakes = 0;
    aw_stall_percent = 0;
    w_stall_percent = 0;
    b_delay_max = 2;
    b_hold = 0;
    b_release = 0;
    error_stream = -1;
    error_plan.delete();
    watch_stream = -1;
    watch_closed = 0;
    nack_ready_percent = 100;
    host_reset();
    for (int l = 0; l < LINKS; l++) begin
      mac_reset(l);
      mac_hold[l] = 0;
      mac_release[l] = 0;
      mac_done[l] = 0;
      mac_ambiguous[l] = 0;
      mac_start_cycle[l].delete();
      mac_start_beats[l].delete();
      gap_percent[l] = 0;
      header_gap_percent[l] = 0;
      gap_max[l] = 1;
      for (int s = 0; s < STREAMS; s++) begin
        sync_request[l][s] = 0;
        last_lost[l][s] = 0;
      end
      gen_on[l] = 0;
      gen_streams[l].delete();
      gen_limit[l] = -1;
      gen_count[l] = 0;
      gen_next[l] = 0;
      gen_min_length[l] = 64;
      gen_max_length[l] = 64;
      gen_loss_percent[l] = 0;
      gen_burst_max[l] = 1;
      gen_random_lane[l] = 0;
      gen_fault_percent[l] = 0;
      gen_duplicate_percent[l] = 0;
    end
  endfunction

  initial begin
    bit [63:0] seed64;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed64 = 64'(seed);
    model = new(seed64);
    cycle = 0;
    since_release = 0;
    reset_edges = 0;
    core_reset_acted = 0;
    mbist_edges = 0;
    bench_defaults();
    for (int l = 0; l < LINKS; l++) begin
      link_tvalid[l] = 0;
      link_tlast[l] = 0;
      link_tdata[l] = '0;
    end
    nack_tready = 0;
    host_awready = 0;
    host_wready = 0;
    host_bvalid = 0;
    host_bid = 0;
    host_bresp = 0;
    forever begin
      @(posedge core_clk);
      cycle++;
      model.cycle = cycle;
      step_monitor();
      memory_rule_on = core_reset_acted && s_core_rst_n && since_release > 4;
      for (int l = 0; l < LINKS; l++) step_mac(l);
      step_host();
      step_nack();
      model.release_resends();
      #(DRIVE_NS);
      for (int l = 0; l < LINKS; l++) begin
        link_tvalid[l] = n_tvalid[l];
        link_tdata[l] = n_tdata[l];
        link_tlast[l] = n_tlast[l];
      end
      host_awready = n_awready;
      host_wready = n_wready;
      host_bvalid = n_bvalid;
      host_bid = n_bid;
      host_bresp = n_bresp;
      nack_tready = n_nack_tready;
    end
  end

  // Register port

  always @(posedge reg_clk) begin
    reg_cycle++;
    if (!reg_rst_n) reg_reset_edges++;
    else reg_reset_edges = 0;
  end

  always @(negedge reg_clk) begin
    s_cfg_ack = cfg_ack;
    s_cfg_rdata = cfg_rdata;
    if (reg_reset_edges >= 1 && model != null && s_cfg_ack !== 1'b0) model.fail("cfg_ack high during reg_rst_n");
  end

  // One process performs every access in order; callers queue requests, and
  // requests queued together run back to back.
  typedef struct {
    bit        we;
    bit [15:0] addr;
    bit [31:0] wdata;
    int        ticket;
  } reg_request_t;

  reg_request_t    reg_requests [$];
  bit [31:0]       reg_result [int];
  bit              reg_completed [int];
  int              reg_tickets;
  bit              reg_server_busy;

  function automatic int reg_queue(bit we, bit [15:0] addr, bit [31:0] wdata);
    reg_tickets++;
    reg_requests.push_back('{we, addr, wdata, reg_tickets});
    return reg_tickets;
  endfunction

  task automatic reg_wait(input int ticket, output bit [31:0] data, output bit done);
    while (!reg_completed.exists(ticket)) @(posedge reg_clk);
    data = reg_result[ticket];
    done = reg_completed[ticket];
    reg_result.delete(ticket);
    reg_completed.delete(ticket);
  endtask

  initial begin : register_server
    reg_tickets = 0;
    reg_server_busy = 0;
    forever begin
      reg_request_t r;
      bit [31:0] rdata;
      bit abandoned;
      int n;
      @(posedge reg_clk);
      if (reg_requests.size() == 0 || !reg_rst_n) continue;
      r = reg_requests.pop_front();
      reg_server_busy = 1;
      #(DRIVE_NS);
      rdata = '0;
      abandoned = 0;
      cfg_we = r.we;
      cfg_addr = r.addr;
      cfg_wdata = r.wdata;
      cfg_req = 1;
      reg_request_cycle = reg_cycle;
      reg_accesses++;
      n = 0;
      forever begin
        @(posedge reg_clk);
        n++;
        if (!reg_rst_n) begin
          abandoned = 1;
          break;
        end
        if (s_cfg_ack === 1'b1) break;
        if (n > REG_TIMEOUT) begin
          model.fail($sformatf("no cfg_ack for %s of %h", r.we ? "write" : "read", r.addr));
          abandoned = 1;
          break;
        end
      end
      if (!abandoned) begin
        rdata = s_cfg_rdata;
        if (r.we && rdata != 0) model.fail($sformatf("cfg_rdata %h after a write", rdata));
      end
      #(DRIVE_NS);
      cfg_req = 0;
      n = 0;
      while (!abandoned) begin
        @(posedge reg_clk);
        n++;
        if (!reg_rst_n) abandoned = 1;
        else if (s_cfg_ack === 1'b0) break;
        else if (n > REG_TIMEOUT) begin
          model.fail($sformatf("cfg_ack stuck high after access to %h", r.addr));
          abandoned = 1;
        end
      end
      reg_result[r.ticket] = rdata;
      reg_completed[r.ticket] = !abandoned;
      reg_server_busy = 0;
    end
  end

  task automatic reg_write(input bit [15:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    bit done;
    reg_wait(reg_queue(1, addr, data), unused, done);
  endtask

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] data);
    bit done;
    reg_wait(reg_queue(0, addr, 32'h0), data, done);
  endtask

  task automatic reg_expect(input bit [15:0] addr, input bit [31:0] want, input bit [31:0] mask, input string what);
    bit [31:0] got;
    reg_read(addr, got);
    if ((got & mask) != (want & mask)) model.fail($sformatf("%s (%h) reads %h, expected %h", what, addr, got & mask, want & mask));
  endtask

  task automatic read_state(input int link, input int stream, output bit [31:0] head, output bit [31:0] highest,
                            output bit done);
    int t0;
    int t1;
    int t2;
    bit [31:0] unused;
    bit d0;
    bit d1;
    bit d2;
    t0 = reg_queue(1, link_reg(link, LREG_STATE_SELECT), 32'(stream));
    t1 = reg_queue(0, link_reg(link, LREG_STATE_HEAD), 32'h0);
    t2 = reg_queue(0, link_reg(link, LREG_STATE_HIGHEST), 32'h0);
    reg_wait(t0, unused, d0);
    reg_wait(t1, head, d1);
    reg_wait(t2, highest, d2);
    done = d0 && d1 && d2;
  endtask

  task automatic write_descriptor(input int stream, input bit [47:0] base, input int pages, input bit enable,
                                  input bit nack);
    bit [31:0] high;
    high = {enable, nack, 5'h0, 21'(pages), base[47:44]};
    model.desc_change[stream] = cycle;
    reg_write(REG_DESC + 16'(8 * stream), base[43:12]);
    reg_write(REG_DESC + 16'(8 * stream + 4), high);
    model.set_descriptor(stream, base, pages, enable, nack);
  endtask

  task automatic set_retry_ticks(input int link, input int ticks);
    reg_write(link_reg(link, LREG_RETRY_TICKS), 32'(ticks));
    model.retry_ticks[link] = ticks;
  endtask

  task automatic set_control(input bit nack_enable);
    model.control_change = cycle;
    reg_write(REG_CONTROL, {31'h0, nack_enable});
    if (nack_enable && !model.control_nack) model.control_resume = cycle;
    model.control_nack = nack_enable;
    model.control_change = cycle;
    if (model.verbose) model.note($sformatf("CONTROL NACK enable %0d", nack_enable));
  endtask

  task automatic restart_stream(input int link, input int stream, input bit [31:0] head);
    reg_write(link_reg(link, LREG_RESTART_HEAD), head);
    reg_write(link_reg(link, LREG_RESTART), 32'(stream));
    model.restart(link, stream, head);
  endtask

  // Heads that the bench cannot bound well enough are read back
  initial begin
    forever begin
      @(posedge core_clk);
      if (model == null || !core_rst_n || !reg_rst_n) continue;
      for (int l = 0; l < LINKS; l++)
        for (int s = 0; s < STREAMS; s++)
          if (sync_request[l][s]) begin
            bit [31:0] head;
            bit [31:0] highest;
            bit done;
            longint unsigned resets;
            sync_request[l][s] = 0;
            resets = 64'(core_resets);
            read_state(l, s, head, highest, done);
            if (done && resets == 64'(core_resets)) model.head_read(l, s, head);
          end
    end
  end

  // Traffic generators

  function automatic void generate_one(int l);
    int stream;
    int length;
    int lane;
    packet_t p;
    stream_track t;
    stream = gen_streams[l][gen_next[l] % gen_streams[l].size()];
    gen_next[l]++;
    length = 4 * model.rng.range(gen_min_length[l] / 4, gen_max_length[l] / 4);
    lane = gen_random_lane[l] ? model.rng.below(4) : 0;
    t = model.track[l][stream];

    // a repeat of a packet already received
    if (model.rng.percent(gen_duplicate_percent[l]) && t.received.num() > 0) begin
      bit [31:0] q;
      q = t.next_seq - 1 - 32'(model.rng.below(8));
      if (t.received.exists(q) && t.sent.exists(q)) begin
        p = t.sent[q];
        send(p);
        last_lost[l][stream] = 0;
        return;
      end
    end

    // a faulty packet
    if (model.rng.percent(gen_fault_percent[l])) begin
      int kind;
      kind = model.rng.below(9);
      p = model.make_packet(l, stream, t.next_seq, plan_offset(l, t.next_seq, lane), length);
      case (kind)
        0: p.fault = FAULT_MAGIC;
        1: p.fault = FAULT_VERSION;
        2: begin
          p.fault = FAULT_STREAM;
          p.fault_arg = model.rng.range(64, 255);
        end
        3: begin
          p.fault = FAULT_LENGTH;
          p.fault_arg = model.rng.percent(50) ? 0 : 1028 + 4 * model.rng.below(8);
        end
        4: begin
          p.fault = FAULT_ALIGN;
          p.fault_arg = model.rng.range(1, 3);
        end
        5: p.fault = FAULT_CHECKSUM;
        6: begin
          p.fault = FAULT_HEADER_TLAST;
          p.fault_arg = model.rng.below(4);
        end
        7: begin
          if (length < 8) length = 8;
          p = next_packet(l, stream, length, lane);
          p.fault = FAULT_EARLY_TLAST;
          p.fault_arg = model.rng.range(1, length / 4 - 1);
        end
        default: begin
          p = next_packet(l, stream, length, lane);
          p.fault = FAULT_LATE_TLAST;
          p.fault_arg = model.rng.range(1, 3);
        end
      endcase
      send(p);
      return;
    end

    // lost packets, then one that arrives
    if (model.rng.percent(gen_loss_percent[l])) begin
      int burst;
      burst = model.rng.range(1, gen_burst_max[l]);
      for (int k = 0; k < burst; k++) lose(next_packet(l, stream, length, lane));
    end
    send_new(l, stream, length, lane);
  endfunction

  for (genvar g = 0; g < LINKS; g++) begin : g_generator
    initial begin
      forever begin
        @(posedge core_clk);
        if (model == null || !gen_on[g] || !core_rst_n || gen_streams[g].size() == 0) continue;
        if (gen_limit[g] >= 0 && gen_count[g] >= gen_limit[g]) continue;
        if (model.send_queue[g].size() < 2) begin
          generate_one(g);
          gen_count[g]++;
        end
      end
    end
  end

  // Send a closing packet on every stream whose last packet was lost, so the
  // loss lies below highest and is requested.
  function automatic void close_streams();
    for (int l = 0; l < LINKS; l++)
      for (int s = 0; s < STREAMS; s++)
        if (last_lost[l][s]) send_new(l, s, 16, 0);
  endfunction

  function automatic void generators_off();
    for (int l = 0; l < LINKS; l++) gen_on[l] = 0;
  endfunction

  // Waiting

  function automatic bit bench_busy();
    for (int l = 0; l < LINKS; l++) begin
      if (model.send_queue[l].size() > 0 || model.resend_queue[l].size() > 0) return 1;
      if (mac_active[l] || !model.link_drained(l)) return 1;
    end
    if (model.resend_wait.size() > 0) return 1;
    if (aw_queue.size() > 0 || w_queue.size() > 0 || b_queue.size() > 0) return 1;
    if (s_awvalid || s_wvalid || s_nack_tvalid || nack_words.size() > 0) return 1;
    return 0;
  endfunction

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic do_wait_quiet(input int timeout, input string what);
    int quiet;
    int n;
    quiet = 0;
    n = 0;
    while (quiet < 200) begin
      @(posedge core_clk);
      n++;
      if (bench_busy()) quiet = 0;
      else quiet++;
      if (n > timeout) begin
        model.fail($sformatf("%s: traffic did not drain in %0d cycles", what, timeout));
        break;
      end
    end
    for (int l = 0; l < LINKS; l++) model.check_drained(l);
  endtask

  // Wait until every packet sent has arrived, requests and resends included
  task automatic do_wait_complete(input int timeout, input string what);
    int n;
    string missing;
    close_streams();
    n = 0;
    forever begin
      wait_cycles(64);
      n += 64;
      if (model.all_received(missing) && !bench_busy()) break;
      if (n > timeout) begin
        model.fail($sformatf("%s: %s never arrived", what, missing));
        break;
      end
    end
    do_wait_quiet(timeout, what);
  endtask

  task automatic wait_sweep();
    int n;
    n = 0;
    while (!(s_tready[0] && s_tready[1] && s_tready[2] && s_tready[3])) begin
      @(posedge core_clk);
      n++;
      if (n > 4 * SWEEP_CYCLES) begin
        model.fail("link tready not high after the initialization sweep");
        break;
      end
    end
  endtask

  // Resets

  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    #(core_period_ns / 3.0);
    core_rst_n = 0;
    core_resets++;
    model.core_reset();
    #(core_period_ns * real'(cycles));
    core_rst_n = 1;
  endtask

  task automatic reg_reset_pulse(input int cycles);
    #(REG_PERIOD_NS / 3.0);
    reg_rst_n = 0;
    #(REG_PERIOD_NS * real'(cycles));
    reg_rst_n = 1;
  endtask

  // Checks of the counters, heads and host memory

  task automatic check_counters(input string when);
    bit [31:0] value;
    int sent_total;
    int sent_later;
    int rejected_total;
    int slack_total;
    bit [31:0] nacks;
    bit [31:0] dropped;
    sent_total = 0;
    rejected_total = 0;
    slack_total = 0;
    for (int l = 0; l < LINKS; l++) begin
      bit [31:0] found;
      bit [31:0] ranges_sent;
      reg_read(link_reg(l, LREG_PACKETS_COMMITTED), value);
      if (value < 32'(model.count_committed[l]) || value > 32'(model.count_committed[l] + model.commit_slack[l]))
        model.fail($sformatf("%s: link %0d PACKETS_COMMITTED %0d, expected %0d", when, l, value, model.count_committed[l]));
      reg_read(link_reg(l, LREG_HEADER_ERRORS), value);
      if (value != 32'(model.count_header[l]))
        model.fail($sformatf("%s: link %0d HEADER_ERRORS %0d, expected %0d", when, l, value, model.count_header[l]));
      reg_read(link_reg(l, LREG_DUPLICATES), value);
      if (value < 32'(model.count_duplicate[l]) || value > 32'(model.count_duplicate[l] + model.count_slack[l]))
        model.fail($sformatf("%s: link %0d DUPLICATES %0d, expected %0d", when, l, value, model.count_duplicate[l]));
      reg_read(link_reg(l, LREG_BEYOND_WINDOW), value);
      if (value != 32'(model.count_beyond[l]))
        model.fail($sformatf("%s: link %0d BEYOND_WINDOW %0d, expected %0d", when, l, value, model.count_beyond[l]));
      reg_read(link_reg(l, LREG_LENGTH_ERRORS), value);
      if (value < 32'(model.count_length[l]) || value > 32'(model.count_length[l] + model.count_slack[l]))
        model.fail($sformatf("%s: link %0d LENGTH_ERRORS %0d, expected %0d", when, l, value, model.count_length[l]));
      reg_read(link_reg(l, LREG_REJECTED), value);
      if (value < 32'(model.count_rejected[l]) || value > 32'(model.count_rejected[l] + model.count_slack[l]))
        model.fail($sformatf("%s: link %0d REJECTED %0d, expected %0d", when, l, value, model.count_rejected[l]));
      rejected_total += int'(value);
      slack_total += model.count_slack[l];
      reg_read(link_reg(l, LREG_RANGES_SENT), ranges_sent);
      reg_read(link_reg(l, LREG_RANGES_FOUND), found);
      if (found < ranges_sent) model.fail($sformatf("%s: link %0d RANGES_FOUND %0d below RANGES_SENT %0d", when, l,
                                                    found, ranges_sent));
      sent_total += int'(ranges_sent);
    end
    reg_read(REG_BEATS, value);
    if (value != 32'(model.beats_seen)) model.fail($sformatf("%s: BEATS %0d, expected %0d", when, value, model.beats_seen));
    reg_read(REG_NACKS, nacks);
    if (nacks != 32'(model.nacks_seen)) model.fail($sformatf("%s: NACKS %0d, expected %0d", when, nacks, model.nacks_seen));
    reg_read(REG_RANGES_DROPPED, dropped);

    // a range taken between these reads may be counted once more
    sent_later = 0;
    for (int l = 0; l < LINKS; l++) begin
      reg_read(link_reg(l, LREG_RANGES_SENT), value);
      sent_later += int'(value);
    end
    if (32'(sent_total) > nacks + dropped || nacks + dropped > 32'(sent_later))
      model.fail($sformatf("%s: ranges taken %0d to %0d, but NACKS %0d and RANGES_DROPPED %0d", when, sent_total,
                           sent_later, nacks, dropped));
    reg_read(REG_PACKETS_REJECTED, value);
    if (value != 32'(rejected_total))
      model.fail($sformatf("%s: PACKETS_REJECTED %0d, links count %0d", when, value, rejected_total));
    reg_read(REG_WRITE_ERRORS, value);
    if (value != 32'(model.write_errors))
      model.fail($sformatf("%s: WRITE_ERRORS %0d, expected %0d", when, value, model.write_errors));
    reg_expect(REG_STATUS, {30'h0, model.host_error_latched, 1'b1}, 32'h3, "STATUS");
    if (model.host_error_latched) reg_expect(REG_HOST_ERROR, model.host_error_value, 32'h3F0F, "HOST_ERROR");
    model.note($sformatf("%s: counters match (%0d beats, %0d NACKs, %0d ranges dropped)", when, model.beats_seen,
                         nacks, dropped));
  endtask

  // After every packet of the stream arrived, head settles at highest + 1
  task automatic do_check_stream(input int link, input int stream);
    stream_track t;
    bit [31:0] head;
    bit [31:0] highest;
    bit done;
    t = model.track[link][stream];
    for (int attempt = 0; attempt < 12; attempt++) begin
      read_state(link, stream, head, highest, done);
      if (t.no_completion || head == t.highest + 1) break;
      wait_cycles(400);
    end
    if (highest != t.highest)
      model.fail($sformatf("link %0d stream %0d: highest %h, expected %h", link, stream, highest, t.highest));
    if (!t.no_completion && head != t.highest + 1)
      model.fail($sformatf("link %0d stream %0d: head %h, expected %h", link, stream, head, t.highest + 1));
    if (t.no_completion) model.head_read(link, stream, head);
  endtask

  task automatic check_streams(input int most_per_link);
    for (int l = 0; l < LINKS; l++) begin
      int n;
      n = 0;
      for (int s = 0; s < STREAMS && n < most_per_link; s++)
        if (model.track[l][s].active()) begin
          do_check_stream(l, s);
          n++;
        end
    end
  endtask

  // Long waits and checks run in one service process, so that each call
  // site stays small after the simulator inlines the tasks.
  typedef enum int {SERVICE_NONE, SERVICE_QUIET, SERVICE_COMPLETE, SERVICE_STREAM} service_e;

  service_e service_command;
  int       service_first;
  int       service_second;
  string    service_what;

  task automatic run_service(input service_e command, input int first, input int second, input string what);
    while (service_command != SERVICE_NONE) @(posedge core_clk);
    service_first = first;
    service_second = second;
    service_what = what;
    service_command = command;
    while (service_command != SERVICE_NONE) @(posedge core_clk);
  endtask

  task automatic wait_quiet(input int timeout, input string what);
    run_service(SERVICE_QUIET, timeout, 0, what);
  endtask

  task automatic wait_complete(input int timeout, input string what);
    run_service(SERVICE_COMPLETE, timeout, 0, what);
  endtask

  task automatic check_stream(input int link, input int stream);
    run_service(SERVICE_STREAM, link, stream, "");
  endtask

  initial begin : service
    service_command = SERVICE_NONE;
    forever begin
      @(posedge core_clk);
      case (service_command)
        SERVICE_QUIET: do_wait_quiet(service_first, service_what);
        SERVICE_COMPLETE: do_wait_complete(service_first, service_what);
        SERVICE_STREAM: do_check_stream(service_first, service_second);
        default: ;
      endcase
      service_command = SERVICE_NONE;
    end
  end

  task automatic final_checks(input string when);
    check_counters(when);
    check_streams(2);
    model.check_memory();
    if (memory_rule_breaches != 0)
      model.fail($sformatf("%0d switches of a macro's BIST_EN with its functional enable high, first at %s",
                           memory_rule_breaches, memory_rule_first));
  endtask

  // Bring-up shared by every run

  task automatic start_bench();
    core_rst_n = 1;
    reg_rst_n = 1;
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    test_mode = 0;
    scan_en = 0;
    mbist_en = 0;
    scan_in = '0;
    core_resets = 0;
    #1;
    reset_both();
  endtask

  // Both domains through reset together, then the initialization sweep
  task automatic reset_both();
    core_rst_n = 0;
    reg_rst_n = 0;
    #(REG_PERIOD_NS * real'(REG_RESET_MIN + 4));
    core_rst_n = 1;
    #(REG_PERIOD_NS / 2.0);
    reg_rst_n = 1;
    wait_sweep();
  endtask

  // A later run in the same simulation starts from the state of a fresh one.
  // Bench and model are reset while both domains are held, so no sender or
  // slave step sees a half-reset bench.
  task automatic start_next_run();
    @(posedge core_clk);
    #(core_period_ns / 3.0);
    core_rst_n = 0;
    reg_rst_n = 0;
    core_resets++;
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    test_mode = 0;
    scan_en = 0;
    mbist_en = 0;
    scan_in = '0;
    model.start_run(64'(seed));
    clear_memory_fault();
    clear_coupling_fault();
    bench_defaults();
    required_beats = 0;
    required_nacks = 0;
    required_committed = 0;
    bist_seen = 0;
    reg_accesses = 0;
    reset_both();
  endtask

  task automatic configure_streams(input int first, input int last, input bit nack);
    for (int s = first; s <= last; s++) write_descriptor(s, stream_base(s), 16, 1, nack);
  endtask

  task automatic set_all_retry(input int ticks);
    for (int l = 0; l < LINKS; l++) set_retry_ticks(l, ticks);
  endtask

  function automatic void mac_gaps(int percent, int header_percent, int most);
    for (int l = 0; l < LINKS; l++) begin
      gap_percent[l] = percent;
      header_gap_percent[l] = header_percent;
      gap_max[l] = most;
    end
  endfunction

  function automatic void generator(int l, int first_stream, int streams, int min_length, int max_length,
                                    int loss, int burst);
    gen_streams[l].delete();
    for (int s = 0; s < streams; s++) gen_streams[l].push_back(first_stream + s);
    gen_min_length[l] = min_length;
    gen_max_length[l] = max_length;
    gen_loss_percent[l] = loss;
    gen_burst_max[l] = burst;
    gen_random_lane[l] = 0;
    gen_fault_percent[l] = 0;
    gen_duplicate_percent[l] = 0;
    gen_limit[l] = -1;
    gen_count[l] = 0;
  endfunction

  `include "rudp_top_tests.svh"

endmodule
