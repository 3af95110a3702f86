// Reference model and shared types of the rudp_top testbench
`timescale 1ns/1ps

package rudp_tb_pkg;

  localparam int LINKS = 4;
  localparam int STREAMS = 64;
  localparam int WINDOW = 512;
  localparam int MAX_OUTSTANDING = 32;
  localparam int SWEEP_CYCLES = 512;
  localparam bit [15:0] DATA_MAGIC = 16'h5244;
  localparam bit [15:0] NACK_MAGIC = 16'h4E4B;

  // data header and NACK versions
  localparam bit [7:0] VERSION = 8'h01;
  localparam bit [7:0] VERSION_2 = 8'h02;
  localparam bit [7:0] NACK_VERSION = 8'h01;

  localparam int LINK_OUTSTANDING = 8;

  // pending ranges of a partition and depth of the top's range queue
  localparam int PENDING_RANGES = 16;
  localparam int RANGE_QUEUE = 512;

  // pause_after counts payload words, so -3 pauses after header word 1
  localparam int NO_PAUSE = -8;

  // Register map
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CONTROL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_HOST_ERROR = 16'h000C;
  localparam bit [15:0] REG_BUSY_SELECT = 16'h0010;
  localparam bit [15:0] REG_BUSY = 16'h0014;
  localparam bit [15:0] REG_BEATS = 16'h0020;
  localparam bit [15:0] REG_NACKS = 16'h0024;
  localparam bit [15:0] REG_RANGES_DROPPED = 16'h0028;
  localparam bit [15:0] REG_PACKETS_REJECTED = 16'h002C;
  localparam bit [15:0] REG_WRITE_ERRORS = 16'h0030;
  localparam bit [15:0] REG_DESC = 16'h0400;
  localparam bit [11:0] LREG_RETRY_TICKS = 12'h000;
  localparam bit [11:0] LREG_STATUS = 12'h004;
  localparam bit [11:0] LREG_RESTART_HEAD = 12'h008;
  localparam bit [11:0] LREG_RESTART = 12'h00C;
  localparam bit [11:0] LREG_STATE_SELECT = 12'h010;
  localparam bit [11:0] LREG_STATE_HEAD = 12'h014;
  localparam bit [11:0] LREG_STATE_HIGHEST = 12'h018;
  localparam bit [11:0] LREG_PACKETS_COMMITTED = 12'h020;
  localparam bit [11:0] LREG_HEADER_ERRORS = 12'h024;
  localparam bit [11:0] LREG_DUPLICATES = 12'h028;
  localparam bit [11:0] LREG_BEYOND_WINDOW = 12'h02C;
  localparam bit [11:0] LREG_LENGTH_ERRORS = 12'h030;
  localparam bit [11:0] LREG_REJECTED = 12'h034;
  localparam bit [11:0] LREG_RANGES_FOUND = 12'h038;
  localparam bit [11:0] LREG_RANGES_SENT = 12'h03C;
  localparam bit [11:0] LREG_RANGES_LOST = 12'h040;

  function automatic bit [15:0] link_reg(int link, bit [11:0] offset);
    return 16'(16'h1000 * (link + 1)) | 16'(offset);
  endfunction

  // Memory read fault
  // The SRAM models in tb/sram_models.sv pass each port's read data through
  // this fault. The bench names the macro by its RTL path below dut.

  typedef enum int {PORT_A, PORT_B} memory_port_e;

  string        memory_fault_place = "";
  memory_port_e memory_fault_port = PORT_A;
  bit [63:0]    memory_fault_mask = '0;
  bit [63:0]    memory_fault_level = '0;
  int           memory_fault_hits = 0;
  event         memory_fault_changed;

  function automatic void set_memory_fault(string place, memory_port_e port, int bit_index, bit level);
    memory_fault_place = place;
    memory_fault_port = port;
    memory_fault_mask = 64'd1 << bit_index;
    memory_fault_level = 64'(level) << bit_index;
    memory_fault_hits = 0;
    ->memory_fault_changed;
  endfunction

  function automatic void clear_memory_fault();
    memory_fault_place = "";
    memory_fault_mask = '0;
    memory_fault_hits = 0;
    ->memory_fault_changed;
  endfunction

  function automatic void path_levels(string path, ref string levels[$]);
    string level;
    levels.delete();
    level = "";
    for (int k = 0; k <= path.len(); k++) begin
      if (k == path.len() || path[k] == ".") begin
        levels.push_back(level);
        level = "";
      end
      else if (path[k] != "\\" && path[k] != " ") begin
        level = {level, string'(path[k])};
      end
    end
  endfunction

  // A netlist keeps the RTL path below a flattened level as one escaped
  // instance name, and sign-off's own flat netlists put "u_" in front of
  // each name, so every level of the path may carry that prefix.
  function automatic bit place_is(string instance_path, string place);
    string name[$];
    string want[$];
    int offset;
    path_levels(instance_path, name);
    path_levels(place, want);
    offset = name.size() - want.size();
    if (offset < 1 || name[offset - 1] != "dut") return 0;
    foreach (want[k])
      if (name[offset + k] != want[k] && name[offset + k] != {"u_", want[k]}) return 0;
    return 1;
  endfunction

  // A port that takes the fault counts itself, so the bench can check that
  // exactly one did.
  function automatic bit memory_fault_here(string instance_path, memory_port_e port);
    if (memory_fault_place == "" || port != memory_fault_port) return 0;
    if (!place_is(instance_path, memory_fault_place)) return 0;
    memory_fault_hits++;
    return 1;
  endfunction

  function automatic logic [63:0] faulty_read(logic [63:0] data);
    return (data & ~memory_fault_mask) | (memory_fault_level & memory_fault_mask);
  endfunction

  // Coupling fault
  // A write that takes one bit of the aggressor word from 1 to 0 clears the
  // same bit of the victim word, as a short between the two cells would. The
  // single-port models take it on their read data.

  string coupling_place = "";
  int    coupling_aggressor = 0;
  int    coupling_victim = 0;
  int    coupling_bit = 0;
  int    coupling_hits = 0;
  event  coupling_changed;

  function automatic void set_coupling_fault(string place, int aggressor, int victim, int bit_index);
    coupling_place = place;
    coupling_aggressor = aggressor;
    coupling_victim = victim;
    coupling_bit = bit_index;
    coupling_hits = 0;
    ->coupling_changed;
  endfunction

  function automatic void clear_coupling_fault();
    coupling_place = "";
    coupling_hits = 0;
    ->coupling_changed;
  endfunction

  function automatic bit coupling_here(string instance_path);
    if (coupling_place == "" || !place_is(instance_path, coupling_place)) return 0;
    coupling_hits++;
    return 1;
  endfunction

  // Macro usage rule
  // The macro datasheets want the functional enable of a port low in the
  // cycle before and in the cycle after every change of its BIST enable. The
  // models count each breach here, and the bench fails the run on any. The
  // bench turns the rule off around each core reset, which takes the BIST
  // enables low from whatever the flops powered up with.

  bit    memory_rule_on = 1'b0;
  int    memory_rule_breaches = 0;
  string memory_rule_first = "";

  function automatic void memory_rule_breach(string instance_path);
    if (!memory_rule_on) return;
    if (memory_rule_breaches == 0) memory_rule_first = $sformatf("%s at %0.1f ns", instance_path, $realtime);
    memory_rule_breaches++;
  endfunction

  typedef enum int {
    FAULT_NONE,
    FAULT_MAGIC,
    FAULT_VERSION,
    FAULT_STREAM,
    FAULT_LENGTH,
    FAULT_ALIGN,
    FAULT_CHECKSUM,
    FAULT_HEADER_TLAST,
    FAULT_EARLY_TLAST,
    FAULT_LATE_TLAST
  } fault_e;

  typedef enum int {
    OUT_HEADER_ERROR,
    OUT_DUPLICATE,
    OUT_BEYOND,
    OUT_REJECTED,
    OUT_ACCEPTED,
    OUT_AMBIGUOUS
  } outcome_e;

  typedef enum int {KIND_MUST, KIND_MAY} kind_e;

  typedef struct {
    int        link;
    int        stream;
    bit [31:0] seq;
    bit [31:0] offset;
    int        length;
    fault_e    fault;
    int        fault_arg;
    int        pause_after;
    bit        resend;
    bit [7:0]  version;
  } packet_t;

  typedef struct {
    bit [47:0]  addr;
    bit [127:0] data;
    bit [15:0]  strb;
  } beat_t;

  typedef struct {
    longint unsigned cycle;
    int              link;
    int              stream;
    bit [31:0]       first;
    int              count;
  } nack_t;

  typedef struct {
    int i;
    int j;
  } position_t;

  typedef bit [31:0] word_queue_t[$];
  typedef beat_t beat_queue_t[$];
  typedef position_t position_queue_t[$];

  // Ones'-complement checksum over 16-bit halves
  function automatic bit [15:0] ones_sum(bit [15:0] halves[$]);
    bit [31:0] sum;
    sum = 0;
    foreach (halves[k]) begin
      sum = sum + 32'(halves[k]);
      sum = (sum & 32'hFFFF) + (sum >> 16);
    end
    sum = (sum & 32'hFFFF) + (sum >> 16);
    return ~sum[15:0];
  endfunction

  function automatic bit [15:0] header_checksum(bit [31:0] w0, bit [31:0] w1, bit [31:0] w2, bit [15:0] length);
    bit [15:0] halves[$];
    halves = '{w0[31:16], w0[15:0], w1[31:16], w1[15:0], w2[31:16], w2[15:0], length};
    return ones_sum(halves);
  endfunction

  function automatic bit [15:0] nack_checksum(bit [31:0] w0, bit [31:0] w1, bit [15:0] count);
    bit [15:0] halves[$];
    halves = '{w0[31:16], w0[15:0], w1[31:16], w1[15:0], count};
    return ones_sum(halves);
  endfunction

  // Payload words carry a hash of their own destination, so a word that lands
  // anywhere else is caught at once and resends rewrite identical data.
  function automatic bit [31:0] payload_word(bit [47:0] addr);
    bit [63:0] x;
    x = {16'h0, addr} ^ 64'h9E37_79B9_7F4A_7C15;
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 31);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 29);
    return x[31:0];
  endfunction

  function automatic bit seq_before(bit [31:0] a, bit [31:0] b);
    bit [31:0] d;
    d = b - a;
    return d != 0 && d[31] == 1'b0;
  endfunction

  // Small deterministic generator, independent of the simulator's seeding
  class bench_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'hD1B5_4A32_D192_ED03;
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int n);
      if (n <= 1) return 0;
      return int'(next() % 32'(n));
    endfunction

    function int range(int lo, int hi);
      return lo + below(hi - lo + 1);
    endfunction

    function bit percent(int p);
      return below(100) < p;
    endfunction
  endclass

  // Expected host writes of one forwarded packet
  class expect_entry;
    kind_e           kind;
    packet_t         pkt;
    beat_t           beats[$];
    longint          header_cycle;
    bit              tlast_done;
    bit              commits;

    function new(kind_e kind, packet_t pkt);
      this.kind = kind;
      this.pkt = pkt;
      header_cycle = -1;
      tlast_done = 0;
      commits = 0;
    endfunction
  endclass

  // What the bench knows of one stream on one link
  class stream_track;
    bit [31:0]       head_low;
    bit [31:0]       highest;
    bit              received[bit [31:0]];
    longint unsigned done_cycle[bit [31:0]];
    packet_t         sent[bit [31:0]];
    longint unsigned failing[bit [31:0]];
    longint unsigned nack_cycle[bit [31:0]];
    longint unsigned nack_mark[bit [31:0]];
    bit              nacked[bit [31:0]];
    bit [31:0]       next_seq;
    bit              no_completion;
    stream_track     previous;
    longint unsigned restart_cycle;

    function new(bit [31:0] head);
      head_low = head;
      highest = head - 1;
      next_seq = head;
      no_completion = 0;
      previous = null;
      restart_cycle = 0;
    endfunction

    // Highest value the partition's head can have reached
    function bit [31:0] head_high();
      bit [31:0] h;
      h = head_low;
      for (int k = 0; k < 2 * WINDOW; k++) begin
        if (!received.exists(h)) break;
        h = h + 1;
      end
      return h;
    endfunction

    function bit active();
      return sent.num() > 0;
    endfunction
  endclass

  class rudp_model;
    longint unsigned cycle;
    int              errors;
    int              max_errors;
    bit              verbose;
    bench_random     rng;

    stream_track     track[LINKS][STREAMS];

    // descriptors as the partition sees them
    bit [47:0]       desc_base[STREAMS];
    bit [20:0]       desc_pages[STREAMS];
    bit              desc_enable[STREAMS];
    bit              desc_nack[STREAMS];
    longint unsigned desc_change[STREAMS];
    bit              control_nack;
    longint unsigned control_change;
    longint unsigned control_resume;
    int              retry_ticks[LINKS];

    // expected host writes, matched as a small automaton
    expect_entry     expected[LINKS][$];
    position_t       positions[LINKS][$];

    // host memory
    bit [31:0]       memory[bit [45:0]];
    expect_entry     written[$];

    // expected counters since the last core reset
    int              count_committed[LINKS];
    int              count_header[LINKS];
    int              count_duplicate[LINKS];
    int              count_beyond[LINKS];
    int              count_length[LINKS];
    int              count_rejected[LINKS];
    int              count_slack[LINKS];
    int              commit_slack[LINKS];
    int              beats_seen;
    int              nacks_seen;
    int              write_errors;
    bit              host_error_latched;
    bit [31:0]       host_error_value;

    // totals over the whole run, for the minimum-traffic checks
    int              total_beats;
    int              total_nacks;
    int              total_committed;
    int              total_packets;

    // front end
    packet_t         send_queue[LINKS][$];
    packet_t         resend_queue[LINKS][$];
    packet_t         resend_wait[$];
    longint unsigned resend_due[$];
    int              ignore_nacks[LINKS][STREAMS];
    bit              resend_first_only[LINKS][STREAMS];
    bit              front_end_resends;
    nack_t           nack_log[$];

    // timing allowances
    int              lag_cycles;
    int              stale_cycles;
    int              settle_cycles;
    longint unsigned nack_stall_cycles;

    // latency
    int              latency_max;
    int              latency_count;

    function new(bit [63:0] seed);
      cycle = 0;
      errors = 0;
      max_errors = 20;
      start_run(seed);
    endfunction

    // State of a fresh run; errors already found stay counted
    function void start_run(bit [63:0] seed);
      rng = new(seed);
      lag_cycles = 400;
      stale_cycles = 4000;
      settle_cycles = 300;
      front_end_resends = 1;
      nack_stall_cycles = 0;
      total_beats = 0;
      total_nacks = 0;
      total_committed = 0;
      total_packets = 0;
      latency_max = -1;
      latency_count = 0;
      for (int s = 0; s < STREAMS; s++) begin
        desc_base[s] = 48'h0;
        desc_pages[s] = 0;
        desc_enable[s] = 0;
        desc_nack[s] = 0;
        desc_change[s] = 0;
      end
      memory.delete();
      written.delete();
      nack_log.delete();
      core_reset();
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL [%0d] %s", cycle, message);
      if (errors >= max_errors) begin
        $fatal(1, "BENCH FAIL too many errors, stopping");
      end
    endfunction

    function void note(string message);
      $display("[%0d] %s", cycle, message);
    endfunction

    // State after a core reset and its initialization sweep
    function void core_reset();
      for (int l = 0; l < LINKS; l++) begin
        for (int s = 0; s < STREAMS; s++) begin
          track[l][s] = new(32'h0);
          ignore_nacks[l][s] = 0;
          resend_first_only[l][s] = 0;
        end
        expected[l].delete();
        positions[l].delete();
        positions[l].push_back('{0, 0});
        count_committed[l] = 0;
        count_header[l] = 0;
        count_duplicate[l] = 0;
        count_beyond[l] = 0;
        count_length[l] = 0;
        count_rejected[l] = 0;
        count_slack[l] = 0;
        commit_slack[l] = 0;
        retry_ticks[l] = 64;
        send_queue[l].delete();
        resend_queue[l].delete();
      end
      resend_wait.delete();
      resend_due.delete();
      for (int s = 0; s < STREAMS; s++) begin
        desc_enable[s] = 0;
        desc_nack[s] = 0;
        desc_change[s] = cycle;
      end
      control_nack = 1;
      control_change = cycle;
      control_resume = 0;
      beats_seen = 0;
      nacks_seen = 0;
      write_errors = 0;
      host_error_latched = 0;
      host_error_value = 0;
    endfunction

    // Descriptors

    function void set_descriptor(int stream, bit [47:0] base, int pages, bit enable, bit nack);
      desc_base[stream] = {base[47:12], 12'h0};
      desc_pages[stream] = 21'(pages);
      desc_enable[stream] = enable;
      desc_nack[stream] = nack;
      desc_change[stream] = cycle;
      if (verbose) note($sformatf("descriptor %0d base %h pages %0d enable %0d nack %0d", stream, base, pages, enable, nack));
    endfunction

    function bit [31:0] desc_low_word(int stream);
      return desc_base[stream][43:12];
    endfunction

    function bit [31:0] desc_high_word(int stream);
      return {desc_enable[stream], desc_nack[stream], 5'h0, desc_pages[stream], desc_base[stream][47:44]};
    endfunction

    function bit in_bounds(int stream, bit [31:0] offset, int length);
      longint unsigned limit;
      limit = longint'(desc_pages[stream]) * 4096;
      return longint'(offset) + longint'(length) <= limit;
    endfunction

    function int stream_of_address(bit [47:0] addr);
      for (int s = 0; s < STREAMS; s++) begin
        longint unsigned size;
        size = longint'(desc_pages[s]) * 4096;
        if (size != 0 && addr >= desc_base[s] && longint'(addr - desc_base[s]) < size) return s;
      end
      return -1;
    endfunction

    // Packets

    function packet_t make_packet(int link, int stream, bit [31:0] seq, bit [31:0] offset, int length);
      packet_t p;
      p.link = link;
      p.stream = stream;
      p.seq = seq;
      p.offset = offset;
      p.length = length;
      p.fault = FAULT_NONE;
      p.fault_arg = 0;
      p.pause_after = NO_PAUSE;
      p.resend = 0;
      p.version = VERSION;
      return p;
    endfunction

    // Words as the MAC sends them, tlast on the last
    function word_queue_t packet_words(packet_t p);
      word_queue_t words;
      bit [31:0] w0;
      bit [31:0] w2;
      bit [15:0] length;
      bit [15:0] checksum;
      int payload;
      bit [47:0] base;
      w0 = {DATA_MAGIC, header_version(p), 8'(p.stream)};
      w2 = p.offset;
      length = 16'(p.length);
      case (p.fault)
        FAULT_MAGIC: w0[31:16] = 16'h5245;
        FAULT_STREAM: w0[7:0] = 8'(p.fault_arg);
        FAULT_LENGTH: length = 16'(p.fault_arg);
        FAULT_ALIGN: w2 = p.offset | 32'(p.fault_arg);
        default: ;
      endcase
      checksum = header_checksum(w0, p.seq, w2, length);
      // a checksum fault flips the bits that fault_arg gives, or 0x0101
      if (p.fault == FAULT_CHECKSUM) checksum = checksum ^ (p.fault_arg != 0 ? 16'(p.fault_arg) : 16'h0101);
      words.delete();
      words.push_back(w0);
      words.push_back(p.seq);
      words.push_back(w2);
      words.push_back({length, checksum});
      if (p.fault == FAULT_HEADER_TLAST) return words[0:p.fault_arg];
      payload = p.length / 4;
      if (p.fault == FAULT_LENGTH) payload = (p.fault_arg >= 4 && p.fault_arg <= 64) ? p.fault_arg / 4 : 3;
      if (p.fault == FAULT_EARLY_TLAST) payload = p.fault_arg;
      if (p.fault == FAULT_LATE_TLAST) payload = p.length / 4 + p.fault_arg;
      if (payload < 1) payload = 1;
      base = (p.stream < STREAMS) ? desc_base[p.stream] : 48'h0;
      for (int i = 0; i < payload; i++) words.push_back(payload_word(base + 48'(p.offset) + 48'(4 * i)));
      return words;
    endfunction

    function beat_queue_t packet_beats(packet_t p, int word_count);
      beat_queue_t beats;
      bit [47:0] a;
      for (int i = 0; i < word_count; i++) begin
        a = desc_base[p.stream] + 48'(p.offset) + 48'(4 * i);
        if (beats.size() == 0 || beats[$].addr != {a[47:4], 4'h0}) begin
          beat_t b;
          b.addr = {a[47:4], 4'h0};
          b.data = '0;
          b.strb = '0;
          beats.push_back(b);
        end
        beats[$].data[32 * a[3:2] +: 32] = payload_word(a);
        beats[$].strb[4 * a[3:2] +: 4] = 4'hF;
      end
      return beats;
    endfunction

    // Header outcome for every head value that the partition may hold
    function outcome_e window_outcome(stream_track t, bit [31:0] s);
      bit [31:0] low;
      bit [31:0] high;
      bit seen_duplicate;
      bit seen_accept;
      bit seen_beyond;
      low = t.head_low;
      high = t.head_high();
      seen_duplicate = 0;
      seen_accept = 0;
      seen_beyond = 0;
      for (int k = 0; k <= int'(high - low); k++) begin
        bit [31:0] h;
        bit [31:0] base;
        h = low + 32'(k);
        base = h & ~32'd63;
        if ((s - h) >= 32'h8000_0000) seen_duplicate = 1;
        else if ((s - base) < 32'(WINDOW)) begin
          if (t.received.exists(s)) seen_duplicate = 1;
          else seen_accept = 1;
        end
        else seen_beyond = 1;
      end
      if (32'(seen_duplicate) + 32'(seen_accept) + 32'(seen_beyond) != 1) return OUT_AMBIGUOUS;
      if (seen_duplicate) return OUT_DUPLICATE;
      if (seen_accept) return OUT_ACCEPTED;
      return OUT_BEYOND;
    endfunction

    function bit length_fault(packet_t p);
      return p.fault inside {FAULT_EARLY_TLAST, FAULT_LATE_TLAST};
    endfunction

    // a version fault sends the version that fault_arg gives
    function bit [7:0] header_version(packet_t p);
      return p.fault == FAULT_VERSION ? 8'(p.fault_arg) : p.version;
    endfunction

    function bit header_bad(packet_t p);
      if (!(header_version(p) inside {VERSION, VERSION_2})) return 1;
      return p.fault inside {FAULT_MAGIC, FAULT_STREAM, FAULT_LENGTH, FAULT_ALIGN, FAULT_CHECKSUM, FAULT_HEADER_TLAST};
    endfunction

    // Outcome that a packet would meet if it started now
    function outcome_e predict(packet_t p);
      stream_track t;
      if (header_bad(p)) return OUT_HEADER_ERROR;
      t = track[p.link][p.stream];
      if (t.failing.exists(p.seq)) begin
        if (t.failing[p.seq] == 0 || cycle < t.failing[p.seq] + 64'(settle_cycles)) return OUT_AMBIGUOUS;
      end
      return window_outcome(t, p.seq);
    endfunction

    function void raise_highest(stream_track t, bit [31:0] s);
      if (seq_before(t.highest, s)) t.highest = s;
    endfunction

    // The sender starts a packet: classify it and queue its expected writes.
    // Returns 0 when the outcome is not yet decided by what the bench knows.
    function bit start_packet(packet_t p, output expect_entry entry, output outcome_e outcome);
      stream_track t;
      entry = null;
      outcome = predict(p);
      if (verbose) note($sformatf("link %0d stream %0d seq %h offset %h length %0d version %h fault %s: %s%s", p.link,
                                  p.stream, p.seq, p.offset, p.length, header_version(p), p.fault.name(), outcome.name(),
                                  p.resend ? " (resend)" : ""));
      if (outcome == OUT_AMBIGUOUS) return 0;
      total_packets++;
      if (outcome == OUT_HEADER_ERROR) begin
        count_header[p.link]++;
        return 1;
      end
      t = track[p.link][p.stream];
      if (!t.sent.exists(p.seq)) record_sent(t, p);
      if (outcome == OUT_DUPLICATE) begin
        count_duplicate[p.link]++;
        return 1;
      end
      // a beyond-window header raises highest whatever its length
      if (outcome == OUT_BEYOND) begin
        count_beyond[p.link]++;
        raise_highest(t, p.seq);
        return 1;
      end

      // Every accepted packet raises highest in queue order, whether it then
      // commits or not, so a dropped sequence is found missing. The model
      // raises it at the start, which only widens the NACK check.
      raise_highest(t, p.seq);
      if (length_fault(p)) count_length[p.link]++;
      if (!desc_enable[p.stream] || !in_bounds(p.stream, p.offset, p.length)) begin
        outcome = OUT_REJECTED;
        count_rejected[p.link]++;
        t.failing[p.seq] = 0;
        return 1;
      end
      if (p.fault == FAULT_EARLY_TLAST) begin
        // the word with abort is never written, the words before it are
        entry = new(KIND_MUST, p);
        entry.beats = packet_beats(p, p.fault_arg - 1);
        t.failing[p.seq] = 0;
      end
      else if (p.fault == FAULT_LATE_TLAST) begin
        entry = new(KIND_MUST, p);
        entry.beats = packet_beats(p, p.length / 4);
        t.failing[p.seq] = 0;
      end
      else begin
        entry = new(KIND_MUST, p);
        entry.commits = 1;
        entry.beats = packet_beats(p, p.length / 4);
        t.received[p.seq] = 1;
        if (t.failing.exists(p.seq)) t.failing.delete(p.seq);
        count_committed[p.link]++;
        total_committed++;
      end
      expected[p.link].push_back(entry);
      return 1;
    endfunction

    function void record_sent(stream_track t, packet_t p);
      p.fault = FAULT_NONE;
      p.fault_arg = 0;
      p.pause_after = NO_PAUSE;
      t.sent[p.seq] = p;
    endfunction

    // A packet that the front end sent and the link lost
    function void lose(packet_t p);
      stream_track t;
      t = track[p.link][p.stream];
      if (!t.sent.exists(p.seq)) record_sent(t, p);
    endfunction

    function void header_accepted(expect_entry entry);
      if (entry != null) entry.header_cycle = longint'(cycle);
    endfunction

    function void tlast_accepted(packet_t p, expect_entry entry);
      stream_track t;
      if (header_bad(p)) return;
      t = track[p.link][p.stream];
      if (entry != null) entry.tlast_done = 1;
      if (entry != null && entry.commits) t.done_cycle[p.seq] = cycle;
      if (t.failing.exists(p.seq) && t.failing[p.seq] == 0) t.failing[p.seq] = cycle;
    endfunction

    // Host writes

    function bit beat_matches(beat_t want, beat_t got, kind_e kind);
      if (want.addr != got.addr) return 0;
      if (kind == KIND_MUST && want.strb != got.strb) return 0;
      if (kind == KIND_MAY && ((got.strb & ~want.strb) != 0 || got.strb == 0)) return 0;
      for (int b = 0; b < 16; b++)
        if (got.strb[b] && got.data[8 * b +: 8] != want.data[8 * b +: 8]) return 0;
      return 1;
    endfunction

    function position_queue_t closure(int link, position_queue_t list);
      position_queue_t out;
      foreach (list[k]) begin
        position_t p;
        p = list[k];
        forever begin
          bit seen;
          seen = 0;
          foreach (out[m]) if (out[m].i == p.i && out[m].j == p.j) seen = 1;
          if (!seen) out.push_back(p);
          if (p.i >= expected[link].size()) break;
          if (p.j < expected[link][p.i].beats.size() && expected[link][p.i].kind == KIND_MUST) break;
          p.i = p.i + 1;
          p.j = 0;
        end
      end
      return out;
    endfunction

    function void host_write(int link, beat_t got, longint unsigned first_cycle);
      position_queue_t list;
      position_queue_t next;
      int low;
      beats_seen++;
      total_beats++;
      for (int b = 0; b < 16; b++)
        if (got.strb[b]) begin
          bit [45:0] index;
          index = {got.addr[47:4], 2'(b / 4)};
          memory[index][8 * (b % 4) +: 8] = got.data[8 * b +: 8];
        end
      if (link < 0 || link >= LINKS) begin
        fail($sformatf("host write with awid %0d", link));
        return;
      end
      list = closure(link, positions[link]);
      foreach (list[k]) begin
        position_t p;
        p = list[k];
        if (p.i < expected[link].size() && p.j < expected[link][p.i].beats.size()) begin
          expect_entry e;
          e = expected[link][p.i];
          if (beat_matches(e.beats[p.j], got, e.kind)) begin
            bit seen;
            if (p.j == 0 && e.kind == KIND_MUST) begin
              if (e.header_cycle < 0)
                fail($sformatf("link %0d: write to %h before the header of its packet was accepted", link, got.addr));
              else begin
                int latency;
                latency = int'(longint'(first_cycle) - e.header_cycle);
                latency_count++;
                if (latency > latency_max) latency_max = latency;
              end
            end
            seen = 0;
            foreach (next[m]) if (next[m].i == p.i && next[m].j == p.j + 1) seen = 1;
            if (!seen) next.push_back('{p.i, p.j + 1});
          end
        end
      end
      if (next.size() == 0) begin
        string want;
        want = "nothing";
        foreach (list[k])
          if (list[k].i < expected[link].size() && list[k].j < expected[link][list[k].i].beats.size()) begin
            expect_entry e;
            e = expected[link][list[k].i];
            want = $sformatf("%h/%h/%h (stream %0d seq %0d beat %0d%s)", e.beats[list[k].j].addr,
                             e.beats[list[k].j].strb, e.beats[list[k].j].data, e.pkt.stream, e.pkt.seq,
                             list[k].j, e.kind == KIND_MAY ? " optional" : "");
            break;
          end
        fail($sformatf("link %0d: unexpected host write addr %h strb %h data %h, expected %s", link,
                       got.addr, got.strb, got.data, want));
        return;
      end
      low = next[0].i;
      foreach (next[m]) if (next[m].i < low) low = next[m].i;
      for (int k = 0; k < low; k++) retire(expected[link].pop_front());
      foreach (next[m]) next[m].i = next[m].i - low;
      positions[link] = next;
      // retire a finished entry at the front
      if (positions[link].size() == 1 && expected[link].size() > 0 &&
          positions[link][0].i == 0 && positions[link][0].j == expected[link][0].beats.size()) begin
        retire(expected[link].pop_front());
        positions[link][0] = '{0, 0};
      end
    endfunction

    function void retire(expect_entry e);
      if (e.kind == KIND_MUST) written.push_back(e);
    endfunction

    // Every packet that must be written has been
    function bit link_drained(int link);
      position_queue_t list;
      list = closure(link, positions[link]);
      foreach (list[k]) if (list[k].i >= expected[link].size()) return 1;
      return 0;
    endfunction

    function void check_drained(int link);
      if (!link_drained(link)) begin
        expect_entry e;
        e = expected[link][positions[link][0].i];
        fail($sformatf("link %0d: packet stream %0d seq %0d never fully written (%0d beats expected)", link,
                       e.pkt.stream, e.pkt.seq, e.beats.size()));
      end
      foreach (expected[link][k]) if (expected[link][k].kind == KIND_MUST) retire(expected[link][k]);
      expected[link].delete();
      positions[link].delete();
      positions[link].push_back('{0, 0});
    endfunction

    // Host memory holds every written packet
    function void check_memory();
      int checked;
      checked = 0;
      foreach (written[k]) begin
        packet_t p;
        p = written[k].pkt;
        foreach (written[k].beats[b])
          for (int lane = 0; lane < 4; lane++)
            if (written[k].beats[b].strb[4 * lane]) begin
              bit [45:0] index;
              bit [47:0] a;
              a = written[k].beats[b].addr + 48'(4 * lane);
              index = a[47:2];
              if (!memory.exists(index) || memory[index] != payload_word(a)) begin
                fail($sformatf("host memory at %h wrong for stream %0d seq %0d", a, p.stream, p.seq));
                return;
              end
              checked++;
            end
      end
      note($sformatf("host memory holds all %0d words of %0d written packets", checked, written.size()));
    endfunction

    // Every packet sent on a stream has arrived
    function bit all_received(output string missing);
      for (int l = 0; l < LINKS; l++)
        for (int s = 0; s < STREAMS; s++) begin
          stream_track t;
          t = track[l][s];
          if (t.no_completion) continue;
          foreach (t.sent[q])
            if (!t.received.exists(q)) begin
              missing = $sformatf("link %0d stream %0d seq %0d", l, s, q);
              return 0;
            end
        end
      missing = "";
      return 1;
    endfunction

    // Stream restart through the link registers
    function void restart(int link, int stream, bit [31:0] head);
      stream_track t;
      if (verbose) note($sformatf("restart link %0d stream %0d at %h", link, stream, head));
      t = new(head);
      t.previous = track[link][stream];
      t.previous.previous = null;
      t.restart_cycle = cycle;
      foreach (expected[link][k]) begin
        expect_entry e;
        e = expected[link][k];
        if (e.pkt.stream == stream && e.kind == KIND_MUST && !e.tlast_done) begin
          if (e.commits) begin
            count_committed[link]--;
            total_committed--;
          end
          if (length_fault(e.pkt)) count_length[link]--;
          e.kind = KIND_MAY;
          e.commits = 0;
          count_slack[link]++;
        end
      end
      for (int k = resend_queue[link].size() - 1; k >= 0; k--)
        if (resend_queue[link][k].stream == stream) resend_queue[link].delete(k);
      for (int k = resend_wait.size() - 1; k >= 0; k--)
        if (resend_wait[k].link == link && resend_wait[k].stream == stream) begin
          resend_wait.delete(k);
          resend_due.delete(k);
        end
      track[link][stream] = t;
    endfunction

    // Before a restart that meets packets of the stream still waiting for their
    // verdict or commit: any of them may have committed already, or not.
    function void cancel_waiting(int link, int stream);
      foreach (expected[link][k]) begin
        expect_entry e;
        e = expected[link][k];
        if (e.pkt.stream == stream && e.kind == KIND_MUST) begin
          if (e.commits) begin
            count_committed[link]--;
            total_committed--;
            commit_slack[link]++;
          end
          e.kind = KIND_MAY;
          e.commits = 0;
          count_slack[link]++;
        end
      end
    endfunction

    // Before a restart that meets packets of the stream which cannot have
    // committed yet, because their verdicts wait behind a stalled host port:
    // every one of them is dropped, its tlast taken or not.
    function void restart_drops(int link, int stream);
      foreach (expected[link][k]) begin
        expect_entry e;
        e = expected[link][k];
        if (e.pkt.stream == stream && e.kind == KIND_MUST) begin
          if (e.commits) begin
            count_committed[link]--;
            total_committed--;
          end
          if (length_fault(e.pkt)) count_length[link]--;
          e.kind = KIND_MAY;
          e.commits = 0;
          count_slack[link]++;
        end
      end
    endfunction

    // Register read of a stream's head
    function void head_read(int link, int stream, bit [31:0] value);
      stream_track t;
      bit [31:0] high;
      t = track[link][stream];
      high = t.head_high();
      if ((value - t.head_low) > (high - t.head_low)) begin
        fail($sformatf("link %0d stream %0d: head %h outside %h..%h", link, stream, value, t.head_low, high));
        return;
      end
      t.head_low = value;
    endfunction

    // NACK packets

    function bit range_valid(stream_track t, bit [31:0] first, int count, output string why);
      for (int k = 0; k < count; k++) begin
        bit [31:0] q;
        q = first + 32'(k);
        if (!t.sent.exists(q)) begin
          why = $sformatf("sequence %h was never sent", q);
          return 0;
        end
        if (seq_before(t.highest, q)) begin
          why = $sformatf("sequence %h is above highest %h", q, t.highest);
          return 0;
        end
        if (t.received.exists(q) && t.done_cycle.exists(q) && cycle > t.done_cycle[q] + 64'(lag_cycles)) begin
          why = $sformatf("sequence %h was received at cycle %0d", q, t.done_cycle[q]);
          return 0;
        end
      end
      why = "";
      return 1;
    endfunction

    function void nack_received(int link, bit [31:0] w0, bit [31:0] w1, bit [31:0] w2);
      int stream;
      bit [31:0] first;
      int count;
      stream_track t;
      string why;
      longint unsigned separation;
      nack_t entry;
      nacks_seen++;
      total_nacks++;
      stream = int'(w0[7:0]);
      first = w1;
      count = int'(w2[31:16]);
      if (w0[31:16] != NACK_MAGIC) begin
        fail($sformatf("NACK word 0 %h", w0));
        return;
      end
      if (w0[15:8] != NACK_VERSION) begin
        fail($sformatf("NACK version %h, expected %h (word 0 %h)", w0[15:8], NACK_VERSION, w0));
        return;
      end
      if (w2[15:0] != nack_checksum(w0, w1, w2[31:16])) fail($sformatf("NACK checksum %h, expected %h", w2[15:0],
                                                                   nack_checksum(w0, w1, w2[31:16])));
      if (stream >= STREAMS || count < 1 || count > WINDOW) begin
        fail($sformatf("NACK stream %0d count %0d", stream, count));
        return;
      end
      entry = '{cycle, link, stream, first, count};
      nack_log.push_back(entry);
      if (verbose) note($sformatf("NACK link %0d stream %0d first %h count %0d", link, stream, first, count));
      t = track[link][stream];
      if (!range_valid(t, first, count, why)) begin
        string old_why;
        if (t.previous != null && cycle < t.restart_cycle + 64'(stale_cycles) &&
            range_valid(t.previous, first, count, old_why))
          return;
        fail($sformatf("NACK link %0d stream %0d first %h count %0d: %s", link, stream, first, count, why));
        return;
      end
      if (!(desc_enable[stream] && desc_nack[stream] && control_nack) &&
          cycle > desc_change[stream] + 64'(lag_cycles) && cycle > control_change + 64'(lag_cycles))
        fail($sformatf("NACK for stream %0d while its NACKs are disabled", stream));
      separation = 64'((retry_ticks[link] == 0 ? 255 : retry_ticks[link] - 1) * 256);
      for (int k = 0; k < count; k++) begin
        bit [31:0] q;
        q = first + 32'(k);
        // copies queued while the NACK output was off leave close together
        if (t.nack_cycle.exists(q) && cycle > control_resume + 64'(lag_cycles)) begin
          longint unsigned slack;
          slack = 64 + 2 * (nack_stall_cycles - t.nack_mark[q]);
          if (cycle - t.nack_cycle[q] + slack < separation) begin
            fail($sformatf("link %0d stream %0d seq %h NACKed again after %0d cycles (retry interval %0d ticks)",
                           link, stream, q, cycle - t.nack_cycle[q], retry_ticks[link]));
            break;
          end
        end
        t.nack_cycle[q] = cycle;
        t.nack_mark[q] = nack_stall_cycles;
        t.nacked[q] = 1;
      end
      // the run lay inside the window of the head that found it
      begin
        bit [31:0] bound;
        bound = first + 32'(count) - 32'(WINDOW);
        if (seq_before(t.head_low, bound) && seq_before(bound, first + 1)) t.head_low = bound;
      end
      if (!front_end_resends) return;
      if (ignore_nacks[link][stream] > 0) begin
        ignore_nacks[link][stream]--;
        return;
      end
      for (int k = 0; k < count; k++) begin
        packet_t p;
        p = t.sent[first + 32'(k)];
        p.resend = 1;
        p.fault = FAULT_NONE;
        p.pause_after = NO_PAUSE;
        resend_wait.push_back(p);
        resend_due.push_back(cycle + 64'(16 + rng.below(32)));
        if (resend_first_only[link][stream]) begin
          resend_first_only[link][stream] = 0;
          break;
        end
      end
    endfunction

    function void release_resends();
      for (int k = 0; k < resend_wait.size(); ) begin
        if (resend_due[k] <= cycle) begin
          resend_queue[resend_wait[k].link].push_back(resend_wait[k]);
          resend_wait.delete(k);
          resend_due.delete(k);
        end
        else k++;
      end
    endfunction

    function int nacks_for(int link, int stream);
      int n;
      n = 0;
      foreach (nack_log[k]) if (nack_log[k].link == link && nack_log[k].stream == stream) n++;
      return n;
    endfunction

    // Host error responses
    function void error_response(int link, bit [47:0] addr, bit [1:0] resp);
      write_errors++;
      if (!host_error_latched) begin
        int stream;
        stream = stream_of_address(addr);
        host_error_latched = 1;
        host_error_value = {18'h0, 6'(stream), 4'h0, 2'(link), resp};
      end
    endfunction
  endclass

endpackage
