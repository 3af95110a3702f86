Release 1.1, bench: the reference model takes data headers of version 0x01 and 0x02 as good and
every other version as bad (the Cordonbleu-RUDP interface, section Link input), and checks the NACK
version, 0x01, on its own. A version fault sends the version that its argument gives, so the errors
and random runs now send version 0x00 where they sent 0x02. The run +test=version2 mixes both
versions in sustained traffic on all four links, refills a version 1 gap with a version 2 resend,
and checks that versions 0x00, 0x03, 0x81 and 0xFF are dropped, unwritten and counted in
HEADER_ERRORS of their own link. The run +test=errors,version2 runs test_errors and then
test_version2 in one simulation, with both domains, the bench and the model reset in between, each
part keeping its own checks, and passes only if both pass; it takes the place of +test=errors in the
sign-off list, which allows twelve runs at most. A failed run ends with $error or $fatal, so the
simulator exits non-zero; passing runs print as before. The patch applies with patch -p1 to a copy
of tb/, and tb/ stays as release 1.0.

diff -ru a/tb/rudp_tb_pkg.sv b/tb/rudp_tb_pkg.sv
--- a/tb/rudp_tb_pkg.sv
+++ b/tb/rudp_tb_pkg.sv
@@ -10,7 +10,12 @@
   localparam int SWEEP_CYCLES = 512;
   localparam bit [15:0] DATA_MAGIC = 16'h5244;
   localparam bit [15:0] NACK_MAGIC = 16'h4E4B;
+
+  // data header and NACK versions
   localparam bit [7:0] VERSION = 8'h01;
+  localparam bit [7:0] VERSION_2 = 8'h02;
+  localparam bit [7:0] NACK_VERSION = 8'h01;
+
   localparam int LINK_OUTSTANDING = 8;
 
   // pause_after counts payload words, so -3 pauses after header word 1
@@ -207,6 +212,7 @@
     int        fault_arg;
     int        pause_after;
     bit        resend;
+    bit [7:0]  version;
   } packet_t;
 
   typedef struct {
@@ -433,10 +439,15 @@
     int              latency_count;
 
     function new(bit [63:0] seed);
-      rng = new(seed);
       cycle = 0;
       errors = 0;
       max_errors = 20;
+      start_run(seed);
+    endfunction
+
+    // State of a fresh run; errors already found stay counted
+    function void start_run(bit [63:0] seed);
+      rng = new(seed);
       lag_cycles = 400;
       stale_cycles = 4000;
       settle_cycles = 300;
@@ -455,6 +466,9 @@
         desc_nack[s] = 0;
         desc_change[s] = 0;
       end
+      memory.delete();
+      written.delete();
+      nack_log.delete();
       core_reset();
     endfunction
 
@@ -462,8 +476,7 @@
       errors++;
       $display("BENCH FAIL [%0d] %s", cycle, message);
       if (errors >= max_errors) begin
-        $display("BENCH FAIL too many errors, stopping");
-        $finish;
+        $fatal(1, "BENCH FAIL too many errors, stopping");
       end
     endfunction
 
@@ -558,6 +571,7 @@
       p.fault_arg = 0;
       p.pause_after = NO_PAUSE;
       p.resend = 0;
+      p.version = VERSION;
       return p;
     endfunction
 
@@ -570,12 +584,11 @@
       bit [15:0] checksum;
       int payload;
       bit [47:0] base;
-      w0 = {DATA_MAGIC, VERSION, 8'(p.stream)};
+      w0 = {DATA_MAGIC, header_version(p), 8'(p.stream)};
       w2 = p.offset;
       length = 16'(p.length);
       case (p.fault)
         FAULT_MAGIC: w0[31:16] = 16'h5245;
-        FAULT_VERSION: w0[15:8] = 8'h02;
         FAULT_STREAM: w0[7:0] = 8'(p.fault_arg);
         FAULT_LENGTH: length = 16'(p.fault_arg);
         FAULT_ALIGN: w2 = p.offset | 32'(p.fault_arg);
@@ -652,9 +665,14 @@
       return p.fault inside {FAULT_EARLY_TLAST, FAULT_LATE_TLAST};
     endfunction
 
+    // a version fault sends the version that fault_arg gives
+    function bit [7:0] header_version(packet_t p);
+      return p.fault == FAULT_VERSION ? 8'(p.fault_arg) : p.version;
+    endfunction
+
     function bit header_bad(packet_t p);
-      return p.fault inside {FAULT_MAGIC, FAULT_VERSION, FAULT_STREAM, FAULT_LENGTH, FAULT_ALIGN,
-                             FAULT_CHECKSUM, FAULT_HEADER_TLAST};
+      if (!(header_version(p) inside {VERSION, VERSION_2})) return 1;
+      return p.fault inside {FAULT_MAGIC, FAULT_STREAM, FAULT_LENGTH, FAULT_ALIGN, FAULT_CHECKSUM, FAULT_HEADER_TLAST};
     endfunction
 
     // Outcome that a packet would meet if it started now
@@ -678,8 +696,9 @@
       stream_track t;
       entry = null;
       outcome = predict(p);
-      if (verbose) note($sformatf("link %0d stream %0d seq %h offset %h length %0d fault %s: %s%s", p.link, p.stream,
-                                  p.seq, p.offset, p.length, p.fault.name(), outcome.name(), p.resend ? " (resend)" : ""));
+      if (verbose) note($sformatf("link %0d stream %0d seq %h offset %h length %0d version %h fault %s: %s%s", p.link,
+                                  p.stream, p.seq, p.offset, p.length, header_version(p), p.fault.name(), outcome.name(),
+                                  p.resend ? " (resend)" : ""));
       if (outcome == OUT_AMBIGUOUS) return 0;
       total_packets++;
       if (outcome == OUT_HEADER_ERROR) begin
@@ -1027,10 +1046,14 @@
       stream = int'(w0[7:0]);
       first = w1;
       count = int'(w2[31:16]);
-      if (w0[31:16] != NACK_MAGIC || w0[15:8] != VERSION) begin
+      if (w0[31:16] != NACK_MAGIC) begin
         fail($sformatf("NACK word 0 %h", w0));
         return;
       end
+      if (w0[15:8] != NACK_VERSION) begin
+        fail($sformatf("NACK version %h, expected %h (word 0 %h)", w0[15:8], NACK_VERSION, w0));
+        return;
+      end
       if (w2[15:0] != nack_checksum(w0, w1, w2[31:16])) fail($sformatf("NACK checksum %h, expected %h", w2[15:0],
                                                                    nack_checksum(w0, w1, w2[31:16])));
       if (stream >= STREAMS || count < 1 || count > WINDOW) begin
diff -ru a/tb/rudp_top_tb.sv b/tb/rudp_top_tb.sv
--- a/tb/rudp_top_tb.sv
+++ b/tb/rudp_top_tb.sv
@@ -667,16 +667,8 @@
 
   // One bench cycle: judge the edge, then drive the next one
 
-  initial begin
-    bit [63:0] seed64;
-    if (!$value$plusargs("seed=%d", seed)) seed = 1;
-    seed64 = 64'(seed);
-    model = new(seed64);
-    cycle = 0;
-    since_release = 0;
-    reset_edges = 0;
-    core_reset_acted = 0;
-    mbist_edges = 0;
+  // Senders, host slave, NACK sink and generators as a run starts them
+  function automatic void bench_defaults();
     w_handshakes = 0;
     aw_stall_percent = 0;
     w_stall_percent = 0;
@@ -684,6 +676,7 @@
     b_hold = 0;
     b_release = 0;
     error_stream = -1;
+    error_plan.delete();
     watch_stream = -1;
     watch_closed = 0;
     nack_ready_percent = 100;
@@ -694,16 +687,45 @@
       mac_release[l] = 0;
       mac_done[l] = 0;
       mac_ambiguous[l] = 0;
+      mac_start_cycle[l].delete();
+      mac_start_beats[l].delete();
       gap_percent[l] = 0;
       header_gap_percent[l] = 0;
       gap_max[l] = 1;
-      link_tvalid[l] = 0;
-      link_tlast[l] = 0;
-      link_tdata[l] = '0;
       for (int s = 0; s < STREAMS; s++) begin
         sync_request[l][s] = 0;
         last_lost[l][s] = 0;
       end
+      gen_on[l] = 0;
+      gen_streams[l].delete();
+      gen_limit[l] = -1;
+      gen_count[l] = 0;
+      gen_next[l] = 0;
+      gen_min_length[l] = 64;
+      gen_max_length[l] = 64;
+      gen_loss_percent[l] = 0;
+      gen_burst_max[l] = 1;
+      gen_random_lane[l] = 0;
+      gen_fault_percent[l] = 0;
+      gen_duplicate_percent[l] = 0;
+    end
+  endfunction
+
+  initial begin
+    bit [63:0] seed64;
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    seed64 = 64'(seed);
+    model = new(seed64);
+    cycle = 0;
+    since_release = 0;
+    reset_edges = 0;
+    core_reset_acted = 0;
+    mbist_edges = 0;
+    bench_defaults();
+    for (int l = 0; l < LINKS; l++) begin
+      link_tvalid[l] = 0;
+      link_tlast[l] = 0;
+      link_tdata[l] = '0;
     end
     nack_tready = 0;
     host_awready = 0;
@@ -1001,17 +1023,6 @@
 
   for (genvar g = 0; g < LINKS; g++) begin : g_generator
     initial begin
-      gen_on[g] = 0;
-      gen_limit[g] = -1;
-      gen_count[g] = 0;
-      gen_next[g] = 0;
-      gen_min_length[g] = 64;
-      gen_max_length[g] = 64;
-      gen_loss_percent[g] = 0;
-      gen_burst_max[g] = 1;
-      gen_random_lane[g] = 0;
-      gen_fault_percent[g] = 0;
-      gen_duplicate_percent[g] = 0;
       forever begin
         @(posedge core_clk);
         if (model == null || !gen_on[g] || !core_rst_n || gen_streams[g].size() == 0) continue;
@@ -1289,6 +1300,11 @@
     scan_in = '0;
     core_resets = 0;
     #1;
+    reset_both();
+  endtask
+
+  // Both domains through reset together, then the initialization sweep
+  task automatic reset_both();
     core_rst_n = 0;
     reg_rst_n = 0;
     #(REG_PERIOD_NS * real'(REG_RESET_MIN + 4));
@@ -1298,6 +1314,35 @@
     wait_sweep();
   endtask
 
+  // A later run in the same simulation starts from the state of a fresh one.
+  // Bench and model are reset while both domains are held, so no sender or
+  // slave step sees a half-reset bench.
+  task automatic start_next_run();
+    @(posedge core_clk);
+    #(core_period_ns / 3.0);
+    core_rst_n = 0;
+    reg_rst_n = 0;
+    core_resets++;
+    cfg_req = 0;
+    cfg_we = 0;
+    cfg_addr = 0;
+    cfg_wdata = 0;
+    test_mode = 0;
+    scan_en = 0;
+    mbist_en = 0;
+    scan_in = '0;
+    model.start_run(64'(seed));
+    clear_memory_fault();
+    clear_coupling_fault();
+    bench_defaults();
+    required_beats = 0;
+    required_nacks = 0;
+    required_committed = 0;
+    bist_seen = 0;
+    reg_accesses = 0;
+    reset_both();
+  endtask
+
   task automatic configure_streams(input int first, input int last, input bit nack);
     for (int s = first; s <= last; s++) write_descriptor(s, stream_base(s), 16, 1, nack);
   endtask
diff -ru a/tb/rudp_top_tests.svh b/tb/rudp_top_tests.svh
--- a/tb/rudp_top_tests.svh
+++ b/tb/rudp_top_tests.svh
@@ -1730,10 +1730,224 @@
     required_committed = 300;
   endtask
 
+  // Version 2: data headers of versions 1 and 2 mixed in traffic, a gap of
+  // version 1 refilled by a version 2 resend, and every other version dropped
+
+  localparam int VERSION_RETRY = 8;
+
+  // plan_offset stays below byte 15600 of each link's 16 KiB
+  localparam int UNUSED_OFFSET = 15616;
+
+  function automatic bit [7:0] bad_version(int k);
+    bit [7:0] versions[$];
+    versions = '{8'h00, 8'h03, 8'h81, 8'hFF};
+    return versions[k % versions.size()];
+  endfunction
+
+  function automatic void send_version(int link, int stream, int length, int lane, bit [7:0] version);
+    packet_t p;
+    p = next_packet(link, stream, length, lane);
+    p.version = version;
+    send(p);
+  endfunction
+
+  // A packet aimed at bytes that no good packet writes, on the next sequence
+  // of its stream without using it up
+  function automatic packet_t packet_to_drop(int link, int stream);
+    return model.make_packet(link, stream, model.track[link][stream].next_seq, 32'(link * 16384 + UNUSED_OFFSET), 64);
+  endfunction
+
+  function automatic bit payload_written(packet_t p);
+    for (int i = 0; i < p.length / 4; i++) begin
+      bit [47:0] a;
+      a = model.desc_base[p.stream] + 48'(p.offset) + 48'(4 * i);
+      if (model.memory.exists(a[47:2])) return 1;
+    end
+    return 0;
+  endfunction
+
+  task automatic read_header_errors(output bit [31:0] counts [LINKS]);
+    for (int l = 0; l < LINKS; l++) reg_read(link_reg(l, LREG_HEADER_ERRORS), counts[l]);
+  endtask
+
+  task automatic expect_header_errors(input bit [31:0] start [LINKS], input int added [LINKS], input string what);
+    bit [31:0] now [LINKS];
+    read_header_errors(now);
+    for (int l = 0; l < LINKS; l++)
+      if (now[l] - start[l] != 32'(added[l]))
+        model.fail($sformatf("%s: link %0d HEADER_ERRORS went from %0d to %0d, expected %0d more", what, l, start[l],
+                             now[l], added[l]));
+  endtask
+
+  task automatic test_version2();
+    bit [31:0] start [LINKS];
+    int added [LINKS];
+    int version_1_count [LINKS];
+    int version_2_count [LINKS];
+    packet_t dropped [$];
+    bit [31:0] lost [LINKS];
+    bit [31:0] found [LINKS];
+    bit [31:0] taken [LINKS];
+    int n;
+    configure_streams(0, 11, 1);
+    set_all_retry(2);
+
+    // mixed versions in sustained traffic
+    read_header_errors(start);
+    mac_gaps(5, 20, 3);
+    w_stall_percent = 20;
+    for (int l = 0; l < LINKS; l++) begin
+      added[l] = 0;
+      version_1_count[l] = 0;
+      version_2_count[l] = 0;
+    end
+    for (int k = 0; k < 60; k++)
+      for (int l = 0; l < LINKS; l++) begin
+        int stream;
+        packet_t p;
+        stream = 2 * l + k % 2;
+
+        // every unsupported version on each link
+        if (k % 15 == 9) begin
+          p = packet_to_drop(l, stream);
+          p.fault = FAULT_VERSION;
+          p.fault_arg = int'(bad_version(k / 15 + l));
+          send(p);
+          dropped.push_back(p);
+          added[l]++;
+        end
+
+        // version 1 alone at first, then both; a lost packet is resent in its own version
+        p = next_packet(l, stream, 4 * model.rng.range(1, 64), model.rng.below(4));
+        if (k >= 6 && model.rng.percent(50)) p.version = VERSION_2;
+        if (p.version == VERSION_2) version_2_count[l]++;
+        else version_1_count[l]++;
+        if (k % 16 == 11 + l) lose(p);
+        else send(p);
+      end
+    wait_complete(60000, "version2 mixed traffic");
+    mac_gaps(0, 0, 1);
+    w_stall_percent = 0;
+    expect_header_errors(start, added, "mixed versions");
+    for (int l = 0; l < LINKS; l++)
+      if (version_1_count[l] < 10 || version_2_count[l] < 10)
+        model.fail($sformatf("version2: link %0d sent %0d headers of version 1 and %0d of version 2", l,
+                             version_1_count[l], version_2_count[l]));
+
+    // Version 2 resend of a loss in version 1 traffic. The front end ignores
+    // the request, so only the version 2 copy can close the gap.
+    set_all_retry(VERSION_RETRY);
+    for (int l = 0; l < LINKS; l++) begin
+      reg_read(link_reg(l, LREG_RANGES_FOUND), found[l]);
+      reg_read(link_reg(l, LREG_RANGES_SENT), taken[l]);
+    end
+    for (int l = 0; l < LINKS; l++) begin
+      model.ignore_nacks[l][8 + l] = 1;
+      for (int k = 0; k < 10; k++)
+        if (k == 5) begin
+          lost[l] = model.track[l][8 + l].next_seq;
+          lose(next_packet(l, 8 + l, 64, l));
+        end
+        else send_version(l, 8 + l, 64, l, VERSION);
+    end
+
+    // one request for each gap
+    for (int l = 0; l < LINKS; l++) begin
+      n = 0;
+      while (model.nacks_for(l, 8 + l) == 0 && n < 8000) begin
+        @(posedge core_clk);
+        n++;
+      end
+    end
+    for (int l = 0; l < LINKS; l++) begin
+      nack_t request;
+      packet_t p;
+      if (model.nacks_for(l, 8 + l) != 1) begin
+        model.fail($sformatf("version2: link %0d stream %0d NACKed %0d times for one loss", l, 8 + l,
+                             model.nacks_for(l, 8 + l)));
+        continue;
+      end
+      foreach (model.nack_log[k])
+        if (model.nack_log[k].link == l && model.nack_log[k].stream == 8 + l) request = model.nack_log[k];
+      if (request.first != lost[l] || request.count != 1)
+        model.fail($sformatf("version2: link %0d NACK (%0d, %0d), expected (%0d, 1)", l, request.first, request.count,
+                             lost[l]));
+      p = model.track[l][8 + l].sent[lost[l]];
+      p.version = VERSION_2;
+      p.resend = 1;
+      send(p);
+    end
+    wait_complete(20000, "version2 resend");
+    for (int l = 0; l < LINKS; l++) check_stream(l, 8 + l);
+
+    // no request after the retry interval
+    wait_cycles((VERSION_RETRY + 4) * TICK_CYCLES);
+    for (int l = 0; l < LINKS; l++) begin
+      if (model.nacks_for(l, 8 + l) != 1)
+        model.fail($sformatf("version2: link %0d stream %0d NACKed %0d times after its version 2 resend", l, 8 + l,
+                             model.nacks_for(l, 8 + l)));
+      reg_expect(link_reg(l, LREG_RANGES_FOUND), found[l] + 1, 32'hFFFF_FFFF, "RANGES_FOUND for a version 2 resend");
+      reg_expect(link_reg(l, LREG_RANGES_SENT), taken[l] + 1, 32'hFFFF_FFFF, "RANGES_SENT for a version 2 resend");
+    end
+
+    // each unsupported version alone
+    for (int i = 0; i < LINKS; i++) begin
+      packet_t p;
+      for (int l = 0; l < LINKS; l++) added[l] = l == i ? 1 : 0;
+      read_header_errors(start);
+      send_version(i, 2 * i, 32, 0, VERSION);
+      p = packet_to_drop(i, 2 * i);
+      p.fault = FAULT_VERSION;
+      p.fault_arg = int'(bad_version(i));
+      send(p);
+      dropped.push_back(p);
+      send_version(i, 2 * i, 32, 1, VERSION_2);
+      wait_until_sent(i, 4000);
+      wait_quiet(4000, "version2 unsupported version");
+      expect_header_errors(start, added, $sformatf("version %h alone on link %0d", bad_version(i), i));
+
+      // version 2 with a wrong checksum
+      read_header_errors(start);
+      p = packet_to_drop(i, 2 * i + 1);
+      p.version = VERSION_2;
+      p.fault = FAULT_CHECKSUM;
+      send(p);
+      dropped.push_back(p);
+      send_version(i, 2 * i + 1, 32, 2, VERSION_2);
+      wait_until_sent(i, 4000);
+      wait_quiet(4000, "version2 checksum");
+      expect_header_errors(start, added, $sformatf("version 2 with a wrong checksum on link %0d", i));
+    end
+
+    // dropped payloads never written
+    foreach (dropped[k])
+      if (payload_written(dropped[k]))
+        model.fail($sformatf("version2: link %0d stream %0d payload of a dropped header (version %h, %s) was written",
+                             dropped[k].link, dropped[k].stream, model.header_version(dropped[k]),
+                             dropped[k].fault.name()));
+    model.note($sformatf("version2: %0d dropped headers, none written", dropped.size()));
+    required_beats = 1500;
+    required_nacks = 16;
+    required_committed = 4 * (60 + 10 + 3);
+  endtask
+
+  // Closing checks of one run against its own requirements
+  task automatic finish_run(input string name);
+    final_checks(name);
+    require(model.total_beats >= required_beats, $sformatf("%0d host beats of %0d", model.total_beats, required_beats));
+    require(model.total_nacks >= required_nacks, $sformatf("%0d NACKs of %0d", model.total_nacks, required_nacks));
+    require(model.total_committed >= required_committed,
+            $sformatf("%0d packets committed of %0d", model.total_committed, required_committed));
+    model.note($sformatf("%s: %0d packets, %0d committed, %0d beats, %0d NACKs, %0d register accesses", name,
+                         model.total_packets, model.total_committed, model.total_beats, model.total_nacks,
+                         reg_accesses));
+  endtask
+
   // Run selection
 
   initial begin : main
     int watchdog_cycles;
+    string run_name;
     if (!$value$plusargs("test=%s", test_name)) test_name = "random";
     required_beats = 0;
     required_nacks = 0;
@@ -1746,12 +1960,12 @@
     fork
       begin
         #(core_period_ns * real'(watchdog_cycles));
-        $display("BENCH FAIL watchdog: %s still running after %0d cycles", test_name, watchdog_cycles);
-        $finish;
+        $fatal(1, "BENCH FAIL watchdog: %s still running after %0d cycles", test_name, watchdog_cycles);
       end
     join_none
     #0.5;
     model.verbose = $test$plusargs("verbose");
+    run_name = test_name;
     start_bench();
     case (test_name)
       "throughput": test_throughput();
@@ -1766,17 +1980,21 @@
       "mbist": test_mbist();
       "idle": test_idle();
       "random": test_random();
+      "version2": test_version2();
+
+      // Sign-off takes twelve runs at most, so errors and version2 share one
+      // simulation; each keeps its own checks and requirements.
+      "errors,version2": begin
+        test_errors();
+        finish_run("errors");
+        start_next_run();
+        run_name = "version2";
+        test_version2();
+      end
       default: model.fail($sformatf("unknown test %s", test_name));
     endcase
-    final_checks(test_name);
-    require(model.total_beats >= required_beats, $sformatf("%0d host beats of %0d", model.total_beats, required_beats));
-    require(model.total_nacks >= required_nacks, $sformatf("%0d NACKs of %0d", model.total_nacks, required_nacks));
-    require(model.total_committed >= required_committed,
-            $sformatf("%0d packets committed of %0d", model.total_committed, required_committed));
-    model.note($sformatf("%s: %0d packets, %0d committed, %0d beats, %0d NACKs, %0d register accesses", test_name,
-                         model.total_packets, model.total_committed, model.total_beats, model.total_nacks,
-                         reg_accesses));
+    finish_run(run_name);
     if (model.errors == 0) $display("BENCH PASS");
-    else $display("BENCH FAIL %0d errors", model.errors);
+    else $error("BENCH FAIL %0d errors", model.errors);
     $finish;
   end
