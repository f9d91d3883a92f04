diff -ruN a/tb/aydin_gcm_tb.sv b/tb/aydin_gcm_tb.sv
--- a/tb/aydin_gcm_tb.sv	2026-12-29 03:51:51.044665230 +0000
+++ b/tb/aydin_gcm_tb.sv	2026-12-29 04:25:30.099504316 +0000
@@ -119,6 +119,7 @@
   localparam logic [15:0] REG_RESEED      = 16'h0003;
   localparam logic [15:0] REG_IV_DATA0    = 16'h0004;
   localparam logic [15:0] REG_IV_COMMAND  = 16'h0008;
+  localparam logic [15:0] REG_KEY_COMMAND = 16'h0009;
   localparam logic [31:0] ID_VALUE        = 32'h47434D01;
 
   localparam int MAX_BYTES        = 2048;
@@ -129,11 +130,18 @@
   localparam real RESET_MIN_CLK   = 16.0;
   localparam real RESET_MIN_RING  = 4.0;
 
+  localparam int REVOKE_EITHER   = 0;
+  localparam int REVOKE_EXECUTED = 1;
+  localparam int REVOKE_REFUSED  = 2;
+
   // ==========================================================================
   // Run control, random numbers, failure
   // ==========================================================================
 
   string        test_name;
+  string        test_list;
+  bit           last_test;
+  real          test_start_ns;
   int unsigned  run_seed;
   longint unsigned random_state;
   longint unsigned seed_stream_state;
@@ -291,6 +299,33 @@
   longint       pend_done_cycle [256];
   int           outstanding     [256];
 
+  // a revoke sent on the ring, and what the ports showed of it
+  class Revoke;
+    int     flow;
+    int     frame;
+    longint registered;
+    bit     ready_at_send;
+    int     loads_at_send;
+    bit     answered;
+    bit     refused;
+    bit     load_seen;
+    bit     core_reset;
+    bit     no_key_seen;
+
+    function new(input int flow_number);
+      flow = flow_number;
+      frame = -1;
+      registered = -1;
+      ready_at_send = 0;
+      loads_at_send = 0;
+      answered = 0;
+      refused = 0;
+      load_seen = 0;
+      core_reset = 0;
+      no_key_seen = 0;
+    endfunction
+  endclass
+
   // packets that leave through the egress, in order
   class Packet;
     int           id;
@@ -311,8 +346,10 @@
     logic [15:0]  ad_keep   [$];
     logic [127:0] text_data [$];
     logic [15:0]  text_keep [$];
+    Revoke        revoke;
 
     function new();
+      revoke = null;
       id = 0;
       flow = 0;
       decrypt = 0;
@@ -336,6 +373,7 @@
     bit           write_back;
     logic [127:0] word;
     int           status;
+    bit           revoked;
     out_beat_t    beats [$];
   endclass
 
@@ -354,6 +392,21 @@
   int           iv_outcome_old;
   int           iv_outcome_new;
 
+  // revoke frame awaiting its answer, and each flow's open revoke window
+  Revoke        revoke_open;
+  Revoke        revoke_window [256];
+  int           loads_accepted;
+  longint       last_load_cycle;
+  longint       key_offer_cycle;
+  bit           key_ready_seen;
+  bit           key_load_seen;
+  bit           key_valid_seen;
+  int           next_id_seen;
+  bit           key_waiting_revoke;
+  longint       revoke_end_cycle;
+  int           revoke_outcome_old;
+  int           revoke_outcome_none;
+
   // record of egress beats and packet ends
   bit           egress_log_on;
   out_beat_t    egress_log [$];
@@ -383,6 +436,19 @@
     foreach (status_count[i]) status_count[i] = 0;
     iv_outcome_old = 0;
     iv_outcome_new = 0;
+    foreach (revoke_window[f]) revoke_window[f] = null;
+    revoke_open = null;
+    loads_accepted = 0;
+    last_load_cycle = -1;
+    key_offer_cycle = -1;
+    key_ready_seen = 0;
+    key_load_seen = 0;
+    key_valid_seen = 0;
+    next_id_seen = 0;
+    key_waiting_revoke = 0;
+    revoke_end_cycle = -1;
+    revoke_outcome_old = 0;
+    revoke_outcome_none = 0;
     egress_log_on = 0;
     egress_log = {};
     egress_end_cycle = {};
@@ -404,6 +470,10 @@
     egress_packet = null;
     egress_is_open = 0;
     key_waiting = 0;
+    key_waiting_revoke = 0;
+    key_ready_seen = 0;
+    foreach (revoke_window[f]) revoke_window[f] = null;
+    if (revoke_open != null) revoke_open.core_reset = 1;
   endfunction
 
   // ==========================================================================
@@ -516,6 +586,7 @@
       p.decrypt = decrypt;
       p.has_key = model_key_valid[flow];
       p.key = model_key[flow];
+      p.revoke = revoke_window[flow];
       p.first_cycle = cycle;
       p.last_segment = SEG_AD;
       outstanding[flow]++;
@@ -578,6 +649,7 @@
     c.word = word;
     c.from_pending = from_pending;
     c.write_back = 0;
+    c.revoked = 0;
 
     if (p.malformed) c.status = ST_MALFORMED;
     else if (!p.has_key) c.status = ST_NO_KEY;
@@ -624,10 +696,33 @@
     return c;
   endfunction
 
+  // A packet of a revoked flow keeps the old key if its first beat came at
+  // the registering edge or before. Where that edge was not seen, a packet
+  // between the command's data word and its answer may take either, in
+  // arrival order.
+  function automatic void revoke_choices(input Packet p, output bit allow_old, output bit allow_none);
+    Revoke command;
+    command = p.revoke;
+    allow_old = 1;
+    allow_none = 0;
+    if (command.refused) return;
+    if (command.registered >= 0) begin
+      allow_old = p.first_cycle <= command.registered;
+      allow_none = !allow_old;
+      return;
+    end
+    if (!ring_sent_cycle.exists(command.frame) || p.first_cycle < ring_sent_cycle[command.frame]) return;
+    allow_none = 1;
+    allow_old = !command.no_key_seen;
+  endfunction
+
   // Every IV word the packet may have fetched gives one candidate. A ring write
   // still in flight may land before or after the fetch.
   function automatic void start_egress_packet();
-    Packet p;
+    Packet    p;
+    Candidate c;
+    bit       allow_old;
+    bit       allow_none;
     p = packet_queue.pop_front();
     egress_packet = p;
     egress_is_open = 1;
@@ -637,6 +732,17 @@
       candidates.push_back(make_candidate(p, 0, '0, 0));
       return;
     end
+    allow_old = 1;
+    allow_none = 0;
+    if (p.revoke != null) revoke_choices(p, allow_old, allow_none);
+    if (allow_none) begin
+      p.has_key = 0;
+      c = make_candidate(p, 0, '0, 0);
+      p.has_key = 1;
+      c.revoked = 1;
+      candidates.push_back(c);
+    end
+    if (!allow_old) return;
     if (pend_valid[p.flow]) begin
       candidates.push_back(make_candidate(p, 1, pend_word[p.flow], 1));
       if (iv_known[p.flow] && !(pend_done_cycle[p.flow] >= 0 && p.first_cycle > pend_done_cycle[p.flow]))
@@ -654,6 +760,14 @@
     p = egress_packet;
     f = p.flow;
     status_count[c.status]++;
+    if (p.revoke != null && p.has_key && !p.malformed) begin
+      if (c.revoked) begin
+        p.revoke.no_key_seen = 1;
+        revoke_outcome_none++;
+      end else begin
+        revoke_outcome_old++;
+      end
+    end
     if (c.uses_iv) begin
       if (c.from_pending) begin
         pend_valid[f] = 0;
@@ -796,9 +910,11 @@
       waited = key_earlier_left > 0 ? 0 : cycle - key_reference_cycle;
       if (waited > key_wait_worst) key_wait_worst = waited;
       if (key_bound_check && waited > 1000)
-        fail($sformatf("key load of flow %0d completed %0d cycles after its acceptance or its flow's last earlier packet",
-                       key_load_flow, waited));
+        fail($sformatf("%s of flow %0d completed %0d cycles after its acceptance or its flow's last earlier packet",
+                       key_waiting_revoke ? "revoke" : "key load", key_load_flow, waited));
+      if (key_waiting_revoke) revoke_end_cycle = cycle;
       key_waiting = 0;
+      key_waiting_revoke = 0;
     end
 
     // after the ingress, so a first beat on the same edge keeps the old key
@@ -813,7 +929,22 @@
       key_earlier_left = outstanding[key_flow];
       key_load_flow = key_flow;
       key_waiting = 1;
+      loads_accepted++;
+      last_load_cycle = cycle;
+      if (revoke_window[key_flow] != null) begin
+        revoke_window[key_flow].load_seen = 1;
+        revoke_window[key_flow] = null;
+      end
     end
+    if (rst_n && key_valid && !key_valid_seen) key_offer_cycle = cycle;
+
+    // key_ready falling without a load marks a revoke registered at the
+    // edge before
+    if (rst_n && key_ready_seen && !key_ready && !key_load_seen) revoke_registered();
+    key_ready_seen = rst_n && key_ready;
+    key_load_seen = rst_n && key_valid && key_ready;
+    key_valid_seen = rst_n && key_valid && !key_taken;
+    next_id_seen = packet_next_id;
 
     // Within a request seed_ready stays high until the edge after the
     // seventh word, is then high in every second cycle, and falls at the
@@ -870,6 +1001,8 @@
     logic [31:0] header;
     logic [31:0] data;
     bit          check_data;
+    bit          any_error;
+    Revoke       revoke;
   endclass
 
   logic [31:0]  ring_tx_queue [$];
@@ -914,6 +1047,10 @@
       if (ring_tx_tag[0] >= 0) begin
         ring_sent_time[ring_tx_tag[0]] = $realtime;
         ring_sent_cycle[ring_tx_tag[0]] = cycle;
+        if (revoke_open != null && revoke_open.frame == ring_tx_tag[0]) begin
+          revoke_open.ready_at_send = rst_n && key_ready_seen && key_ready;
+          revoke_open.loads_at_send = loads_accepted;
+        end
       end else begin
         ring_header_sent_time[-2 - ring_tx_tag[0]] = $realtime;
       end
@@ -928,6 +1065,7 @@
         if (ring_expect_queue.size() == 0)
           fail($sformatf("ring frame with none expected: header %08h data %08h", ring_header_got, ring_out_data));
         e = ring_expect_queue.pop_front();
+        if (e.any_error) e.header[23] = ring_header_got[23];
         if (ring_header_got != e.header || (e.check_data && ring_out_data != e.data))
           fail($sformatf("ring frame %0d mismatch\n  expected header %08h data %s\n  got      header %08h data %08h",
                          e.id, e.header, e.check_data ? $sformatf("%08h", e.data) : "any", ring_header_got,
@@ -936,6 +1074,7 @@
         ring_result_data[e.id] = ring_out_data;
         ring_result_time[e.id] = $realtime;
         ring_result_cycle[e.id] = cycle;
+        if (e.revoke != null) revoke_answered(e.revoke, ring_header_got[23]);
       end
     end
   end
@@ -966,6 +1105,8 @@
     id = ring_next_id++;
     e = new;
     e.id = id;
+    e.any_error = 0;
+    e.revoke = null;
 
     // frames that pass carry noise in the error and reserved bits, and the
     // error bit of a request for this node is ignored
@@ -1022,6 +1163,74 @@
   endfunction
 
   // ==========================================================================
+  // Revokes
+  // ==========================================================================
+
+  // packets of the flow still in flight whose first beat came before a limit
+  function automatic int count_earlier(input int flow, input int id_limit);
+    int n;
+    n = 0;
+    if (packet_is_open && open_packet.flow == flow && open_packet.id < id_limit) n++;
+    if (egress_is_open && egress_packet.flow == flow && egress_packet.id < id_limit) n++;
+    foreach (packet_queue[i])
+      if (packet_queue[i].flow == flow && packet_queue[i].id < id_limit) n++;
+    return n;
+  endfunction
+
+  // The erase is timed like a key load, from the registering edge.
+  function automatic void revoke_registered();
+    Revoke  command;
+    longint registered;
+    command = revoke_open;
+    registered = cycle - 1;
+    if (command == null || command.registered >= 0)
+      fail($sformatf("key_ready fell after edge %0d with no key load and no revoke to explain it", registered));
+    if (!ring_sent_cycle.exists(command.frame))
+      fail($sformatf("key_ready fell after edge %0d, before the revoke's data word was taken", registered));
+    command.registered = registered;
+    key_waiting = 1;
+    key_waiting_revoke = 1;
+    key_load_flow = command.flow;
+    key_accept_cycle = registered;
+    key_reference_cycle = registered;
+    key_accept_first_id = next_id_seen;
+    key_earlier_left = count_earlier(command.flow, next_id_seen);
+  endfunction
+
+  // The answer says whether the revoke was executed. A unit that was idle
+  // when the data word came (key_ready high) shows an executed revoke as a
+  // fall of key_ready, and refuses one only if a key load came meanwhile.
+  function automatic void revoke_answered(input Revoke command, input bit error);
+    command.answered = 1;
+    command.refused = error;
+    if (revoke_window[command.flow] == command) revoke_window[command.flow] = null;
+    if (revoke_open == command) revoke_open = null;
+    if (error) begin
+      if (command.registered >= 0)
+        fail($sformatf("revoke of flow %0d got the error bit, but key_ready fell for it after edge %0d", command.flow,
+                       command.registered));
+      if (command.no_key_seen)
+        fail($sformatf("revoke of flow %0d got the error bit after a packet of the flow got status 010", command.flow));
+      if (command.ready_at_send && loads_accepted == command.loads_at_send && !command.core_reset)
+        fail($sformatf("revoke of flow %0d got the error bit with the key-load unit idle and no key load", command.flow));
+    end else begin
+      if (command.registered < 0 && command.ready_at_send && !command.core_reset)
+        fail($sformatf("revoke of flow %0d answered without the error bit, but key_ready did not fall for it",
+                       command.flow));
+      if (!command.load_seen && !command.core_reset) model_key_valid[command.flow] = 0;
+    end
+  endfunction
+
+  // A revoke whose answer a ring reset lost is judged by key_ready alone.
+  function automatic void revoke_resolve(input Revoke command);
+    if (command.answered) return;
+    if (revoke_window[command.flow] == command) revoke_window[command.flow] = null;
+    if (revoke_open == command) revoke_open = null;
+    command.refused = command.registered < 0;
+    if (!command.refused && !command.load_seen && !command.core_reset) model_key_valid[command.flow] = 0;
+  endfunction
+
+  // ==========================================================================
   // Reset checks
   // ==========================================================================
 
@@ -1077,7 +1286,7 @@
     #1;
     forever begin
       #1000;
-      if ($realtime > watchdog_ns)
+      if ($realtime - test_start_ns > watchdog_ns)
         fail($sformatf("watchdog: test did not finish within %0.0f ns", watchdog_ns));
     end
   end
@@ -1358,11 +1567,43 @@
                status_count[ST_PASS], status_count[ST_TAG_FAIL], status_count[ST_NO_KEY],
                status_count[ST_EXHAUSTED], status_count[ST_MALFORMED], dropped_beats);
       $display("%0d egress packets, %0d cycles, %0d seed words", egress_done_count, cycle, seed_words);
+      if (!last_test) begin
+        $display("test %s done", test_name);
+        return;
+      end
       finished = 1;
       $display("BENCH PASS");
       $finish;
     endtask
 
+    // Tests named in one run follow each other, each from its own reset.
+    static task run_tests(input string list);
+      string names [$];
+      int    start;
+      start = 0;
+      for (int i = 0; i <= list.len(); i++)
+        if (i == list.len() || list[i] == ",") begin
+          names.push_back(list.substr(start, i - 1));
+          start = i + 1;
+        end
+      foreach (names[i]) begin
+        test_name = names[i];
+        last_test = i == names.size() - 1;
+        test_start_ns = $realtime;
+        ring_latency_check = 0;
+        key_bound_check = 0;
+        key_gap_pct = 0;
+        pair_key_with_first = 0;
+        seed_hold = 0;
+        seed_answer_pct = 40;
+        egress_log_on = 0;
+        egress_log = {};
+        egress_end_cycle = {};
+        if (i > 0) $display("test %s", test_name);
+        run_test(names[i]);
+      end
+    endtask
+
     `include "aydin_gcm_tb_tests.svh"
 
   endclass
@@ -1433,8 +1674,11 @@
     period_ns = 0.909;
     void'($value$plusargs("period_ns=%f", period_ns));
     ring_period_ns = 5.0;
-    test_name = "kat";
-    void'($value$plusargs("test=%s", test_name));
+    test_list = "kat";
+    void'($value$plusargs("test=%s", test_list));
+    test_name = test_list;
+    test_start_ns = 0.0;
+    last_test = 1;
     run_seed = 1;
     void'($value$plusargs("seed=%d", run_seed));
     random_state = 64'h9e3779b97f4a7c15 ^ {32'(run_seed), 32'(run_seed) * 32'd2654435761};
@@ -1445,7 +1689,7 @@
 
     self_test_reference();
     $display("test %s, seed %0d, clk %0.3f ns", test_name, run_seed, period_ns);
-    Sequences::run_test(test_name);
+    Sequences::run_tests(test_list);
   end
 
 endmodule
diff -ruN a/tb/aydin_gcm_tb_tests.svh b/tb/aydin_gcm_tb_tests.svh
--- a/tb/aydin_gcm_tb_tests.svh	2026-12-29 03:51:51.044777941 +0000
+++ b/tb/aydin_gcm_tb_tests.svh	2026-12-29 04:25:30.098844822 +0000
@@ -1142,7 +1142,7 @@
       logic [31:0]  status;
       int           id;
       bit           lost;
-      logic [15:0]  unmapped [4] = '{16'h0009, 16'h000f, 16'h0100, 16'hffff};
+      logic [15:0]  unmapped [4] = '{16'h000a, 16'h000f, 16'h0100, 16'hffff};
 
       start_run(10, 20, 20, 0);
       watchdog_ns = 600000.0;
@@ -1565,6 +1565,504 @@
     endtask
 
     // ==========================================================================
+    // Revoke steps
+    // ==========================================================================
+
+    // KEY_COMMAND write of 1, whose error bit the model judges
+    static function Revoke revoke_send(input int flow);
+      Revoke command;
+      if (revoke_open != null) fail("bench error: a second revoke sent before the first was answered");
+      command = new(flow);
+      command.frame = ring_send(OP_WRITE, 0, REG_KEY_COMMAND, 32'd1, 1'b0, 1'b1, 32'd1);
+      ring_expect_queue[ring_expect_queue.size() - 1].any_error = 1;
+      ring_expect_queue[ring_expect_queue.size() - 1].revoke = command;
+      revoke_open = command;
+      revoke_window[flow] = command;
+      return command;
+    endfunction
+
+    static function void revoke_expect(input Revoke command, input int expected);
+      if (expected == REVOKE_EXECUTED && command.refused)
+        fail($sformatf("revoke of flow %0d got the error bit", command.flow));
+      if (expected == REVOKE_REFUSED && !command.refused)
+        fail($sformatf("revoke of flow %0d was executed, expected the error bit", command.flow));
+    endfunction
+
+    static task revoke(input int flow, input int expected, output Revoke command);
+      logic [31:0] data;
+      bit          lost;
+      ring_write(REG_FLOW_SELECT, 32'(flow));
+      command = revoke_send(flow);
+      ring_wait(command.frame, data, lost);
+      if (lost) fail($sformatf("revoke of flow %0d lost", flow));
+      check_ring_latency(command.frame);
+      revoke_expect(command, expected);
+    endtask
+
+    // Once no load or erase is in progress, STATUS bit 3 follows the model.
+    // No load of the flow may wait meanwhile.
+    static task check_key_status(input int flow);
+      logic [31:0] status;
+      longint      limit;
+      ring_write(REG_FLOW_SELECT, 32'(flow));
+      limit = cycle + 20000;
+      do begin
+        ring_read(REG_STATUS, status);
+        if (cycle > limit) fail($sformatf("STATUS %08h: bit 2 still set after 20000 cycles", status));
+      end while (status[2]);
+      if (status[3] != model_key_valid[flow])
+        fail($sformatf("STATUS %08h with bit 2 clear: bit 3 for flow %0d should read %0d", status, flow,
+                       model_key_valid[flow]));
+    endtask
+
+    // STATUS reads during an erase, counting those that fell inside it
+    static task check_erase_status(input int count, output int held_reads);
+      logic [31:0] status;
+      held_reads = 0;
+      for (int i = 0; i < count; i++) begin
+        ring_read(REG_STATUS, status);
+        if (key_waiting_revoke) begin
+          held_reads++;
+          if (!status[2]) fail($sformatf("STATUS %08h during an erase: bit 2 clear", status));
+        end
+      end
+    endtask
+
+    static task wait_loads_of(input int flow);
+      longint limit;
+      limit = cycle + 20000;
+      forever begin
+        bit queued;
+        queued = key_valid && key_flow == 8'(flow);
+        foreach (key_queue[i]) if (key_queue[i].flow == 8'(flow)) queued = 1;
+        if (!queued) return;
+        @(negedge clk);
+        if (cycle > limit) fail($sformatf("key load of flow %0d not taken", flow));
+      end
+    endtask
+
+    static task wait_long_packet_open();
+      longint limit;
+      limit = cycle + 20000;
+      while (!packet_is_open) begin
+        @(negedge clk);
+        if (cycle > limit) fail("long packet not started");
+      end
+    endtask
+
+    static function void send_any(input int flow, input int text_limit);
+      send_packet(flow, chance(30), random_bytes(rnd_range(0, 24)), random_bytes(rnd_range(0, text_limit)), rnd128());
+    endfunction
+
+    // ==========================================================================
+    // revoke: refused accesses, revokes in mid-traffic, against key loads
+    // ==========================================================================
+
+    static task test_revoke();
+      int           busy;
+      int           other;
+      int           quiet;
+      int           bare;
+      int           loaded;
+      int           victim;
+      int           executed;
+      int           held_reads;
+      int           refused_count;
+      int           executed_count;
+      longint       sent;
+      longint       offset;
+      longint       nearest_refused;
+      longint       first_registered;
+      longint       last_registered;
+      logic [31:0]  data;
+      bit           lost;
+      logic [31:0]  refused_values [6] = '{32'd0, 32'd2, 32'd3, 32'h0000_0101, 32'h8000_0001, 32'hffff_ffff};
+      Revoke        command;
+      Revoke        second;
+
+      start_run(10, 0, 10, 0);
+      watchdog_ns = 800000.0;
+      key_bound_check = 1;
+      ring_latency_check = 1;
+      busy = 160;
+      other = 161;
+      quiet = 162;
+      bare = 163;
+      loaded = 164;
+      set_flow(busy, rnd128(), random_iv_word());
+      set_flow(other, rnd128(), random_iv_word());
+      set_flow(quiet, rnd128(), random_iv_word());
+      iv_write(bare, random_iv_word());
+      iv_write(loaded, random_iv_word());
+      wait_key_loads(20000);
+
+      // refused accesses change nothing
+      ring_write(REG_FLOW_SELECT, 32'(quiet));
+      ring_expect_error(OP_READ, REG_KEY_COMMAND, rnd());
+      foreach (refused_values[i]) ring_expect_error(OP_WRITE, REG_KEY_COMMAND, refused_values[i]);
+      check_key_status(quiet);
+      send_any(quiet, 60);
+      wait_idle(40000);
+
+      // a flow with no key
+      revoke(bare, REVOKE_EXECUTED, command);
+      check_key_status(bare);
+      send_any(bare, 60);
+      wait_idle(40000);
+
+      // Revokes while packets of the flow and of others arrive, and key loads
+      // that make the flow usable again. Every second revoke waits for the
+      // loads before it, so it must be executed.
+      executed = 0;
+      for (int n = 0; n < 16; n++) begin
+        victim = n % 4 == 3 ? quiet : (n % 2 ? other : busy);
+        if (n % 2 == 0) wait_key_loads(20000);
+        else wait_loads_of(victim);
+        fork
+          for (int i = 0; i < 10; i++) begin
+            send_any(i % 4 == 3 ? quiet : (i % 2 ? other : busy), 120);
+            wait_cycles(rnd_range(5, 30));
+          end
+          begin
+            wait_cycles(rnd_range(0, 120));
+            revoke(victim, n % 2 == 0 ? REVOKE_EXECUTED : REVOKE_EITHER, command);
+            if (!command.refused) executed++;
+            check_key_status(victim);
+          end
+        join
+        if (n % 3 != 2) load_key(victim, rnd128());
+      end
+      wait_key_loads(20000);
+      wait_idle(100000);
+      $display("revokes in traffic: %0d of 16 executed; packets in their windows: %0d old key, %0d status 010",
+               executed, revoke_outcome_old, revoke_outcome_none);
+      if (revoke_outcome_none == 0) fail("no packet of a revoked flow arrived between a revoke and its answer");
+      foreach (model_key_valid[f]) if (f == busy || f == other || f == quiet)
+        if (!model_key_valid[f]) load_key(f, rnd128());
+      wait_key_loads(20000);
+
+      // a key load waits behind a long packet of its flow, and a revoke of
+      // another flow meanwhile gets the error bit
+      send_packet(busy, 1'b0, random_bytes(1), random_bytes(2047), '0);
+      wait_long_packet_open();
+      load_key(busy, rnd128());
+      while (key_queue.size() != 0) @(negedge clk);
+      revoke(quiet, REVOKE_REFUSED, command);
+      send_any(quiet, 60);
+      wait_key_loads(20000);
+      wait_idle(40000);
+      check_key_status(quiet);
+
+      // an erase waits behind a long packet of its flow: a second revoke
+      // gets the error bit and a key load offered meanwhile waits for it
+      send_packet(busy, 1'b0, random_bytes(1), random_bytes(2047), '0);
+      wait_long_packet_open();
+      revoke(busy, REVOKE_EXECUTED, command);
+      send_any(busy, 60);
+      revoke(other, REVOKE_REFUSED, second);
+      send_any(other, 60);
+      check_erase_status(3, held_reads);
+      if (held_reads == 0) fail("no STATUS read fell inside an erase held by a long packet");
+      load_key(other, rnd128());
+      send_any(busy, 60);
+      wait_key_loads(20000);
+      if (last_load_cycle < revoke_end_cycle)
+        fail($sformatf("key load taken at edge %0d, before the erase ended at edge %0d", last_load_cycle,
+                       revoke_end_cycle));
+      send_any(other, 60);
+      wait_idle(40000);
+      check_key_status(busy);
+      check_key_status(other);
+      load_key(busy, rnd128());
+      wait_key_loads(20000);
+      send_any(busy, 100);
+      send_any(busy, 100);
+      wait_idle(40000);
+
+      // A key load of another flow offered one edge later in each pass, from
+      // the revoke's data word on. A load taken at or before the registering
+      // edge refuses the revoke; one offered after it waits for the erase.
+      refused_count = 0;
+      executed_count = 0;
+      nearest_refused = -1;
+      first_registered = 1000;
+      last_registered = -1;
+      for (int d = 8; d < 32; d++) begin
+        if (!model_key_valid[quiet]) begin
+          load_key(quiet, rnd128());
+          wait_key_loads(20000);
+        end
+        ring_write(REG_FLOW_SELECT, 32'(quiet));
+        command = revoke_send(quiet);
+        fork
+          begin
+            while (!ring_sent_cycle.exists(command.frame)) @(posedge clk);
+            repeat (d) @(posedge clk);
+            #(0.1);
+            load_key(loaded, rnd128());
+          end
+          begin
+            ring_wait(command.frame, data, lost);
+            check_ring_latency(command.frame);
+          end
+        join
+        wait_key_loads(20000);
+        sent = ring_sent_cycle[command.frame];
+        if (command.refused) begin
+          refused_count++;
+          offset = last_load_cycle - sent;
+          if (last_load_cycle != key_offer_cycle)
+            fail($sformatf("revoke refused, but the key load offered at edge %0d was taken at %0d", key_offer_cycle,
+                           last_load_cycle));
+          if (offset > nearest_refused) nearest_refused = offset;
+        end else begin
+          executed_count++;
+          offset = command.registered - sent;
+          if (key_offer_cycle <= command.registered)
+            fail($sformatf("revoke registered at edge %0d with a key load offered from edge %0d", command.registered,
+                           key_offer_cycle));
+          if (offset < first_registered) first_registered = offset;
+          if (offset > last_registered) last_registered = offset;
+        end
+      end
+      $display("revoke against a key load: %0d refused, latest load at %0d edges after the data word; %0d executed, registered %0d to %0d edges after it",
+               refused_count, nearest_refused, executed_count, first_registered, last_registered);
+      if (refused_count == 0 || executed_count == 0) fail("the key load sweep did not reach both outcomes");
+      if (nearest_refused < first_registered)
+        fail("no key load was taken on or next to a registering edge");
+      if (nearest_refused > last_registered + 1)
+        fail($sformatf("revoke refused with the key load taken %0d edges after the data word, later than any registration",
+                       nearest_refused));
+      check_key_status(quiet);
+      check_key_status(loaded);
+      send_any(loaded, 60);
+      send_any(quiet, 60);
+      finish_run();
+    endtask
+
+    // ==========================================================================
+    // revoke_stall: answers within the core operation bound before the masks,
+    // behind a long packet and under egress back-pressure
+    // ==========================================================================
+
+    static task test_revoke_stall();
+      int           flow;
+      int           other;
+      int           bare;
+      int           held_reads;
+      logic [31:0]  status;
+      longint       limit;
+      Revoke        command;
+
+      seed_hold = 1;
+      start_run(0, 0, 0, 0);
+      watchdog_ns = 600000.0;
+      ring_latency_check = 1;
+      flow = 170;
+      other = 171;
+      bare = 172;
+      iv_write(flow, random_iv_word());
+      iv_write(other, random_iv_word());
+      iv_write(bare, random_iv_word());
+
+      // before the masks are ready: a revoke, then one against a key load
+      ring_read(REG_STATUS, status);
+      if (status[0]) fail($sformatf("STATUS %08h: masks ready with the seed words held back", status));
+      revoke(bare, REVOKE_EXECUTED, command);
+      for (int i = 0; i < 3; i++) ring_read(REG_STATUS, status);
+      load_key(flow, rnd128());
+      limit = cycle + 3000;
+      while (key_queue.size() != 0 && cycle < limit) @(negedge clk);
+      revoke(other, REVOKE_REFUSED, command);
+      ring_read(REG_STATUS, status);
+      if (status[0] || !status[2])
+        fail($sformatf("STATUS %08h with the masks not ready and a key load waiting, expected bit 2 alone", status));
+      seed_hold = 0;
+      wait_key_loads(20000);
+      check_key_status(flow);
+      check_key_status(bare);
+      check_key_status(other);
+      send_any(bare, 40);
+      send_any(flow, 40);
+      wait_idle(40000);
+
+      // behind a 2,047-byte packet of the flow, with a packet of another flow
+      // behind it
+      key_bound_check = 1;
+      load_key(other, rnd128());
+      wait_key_loads(20000);
+      send_packet(flow, 1'b0, random_bytes(1), random_bytes(2047), '0);
+      send_any(other, 200);
+      wait_long_packet_open();
+      revoke(flow, REVOKE_EXECUTED, command);
+      check_erase_status(4, held_reads);
+      if (held_reads == 0) fail("no STATUS read fell inside an erase held by a long packet");
+      send_any(flow, 100);
+      send_any(other, 100);
+      send_any(flow, 100);
+      wait_idle(40000);
+      check_key_status(flow);
+      $display("revoke behind a long packet: %0d STATUS reads answered during the erase", held_reads);
+
+      // with m_axis_tready held low
+      key_bound_check = 0;
+      load_key(flow, rnd128());
+      wait_key_loads(20000);
+      out_stall_pct = 100;
+      for (int i = 0; i < 10; i++) begin
+        send_packet(flow, 1'b0, random_bytes(rnd_range(0, 16)), random_bytes(rnd_range(100, 400)), '0);
+        send_any(other, 200);
+      end
+      wait_cycles(1500);
+      if (!m_axis_tvalid) fail("bench error: no egress beat waits under back-pressure");
+      revoke(flow, REVOKE_EXECUTED, command);
+      check_erase_status(4, held_reads);
+      send_any(flow, 100);
+      send_any(other, 100);
+      wait_cycles(300);
+      out_stall_pct = 0;
+      wait_idle(200000);
+      check_key_status(flow);
+      $display("revoke under back-pressure: %0d STATUS reads answered during the erase", held_reads);
+
+      load_key(flow, rnd128());
+      wait_key_loads(20000);
+      send_any(flow, 100);
+      finish_run();
+    endtask
+
+    // ==========================================================================
+    // revoke_resets: each reset alone across a revoke, at its shortest
+    // ==========================================================================
+
+    static task test_revoke_resets();
+      int           flow;
+      int           other;
+      int           bare;
+      int           id;
+      int           span;
+      int           landed;
+      logic [31:0]  data;
+      logic [31:0]  status;
+      bit           lost;
+      real          latency;
+      Revoke        command;
+
+      start_run(10, 0, 0, 0);
+      watchdog_ns = 800000.0;
+      flow = 180;
+      other = 181;
+      bare = 182;
+      set_flow(flow, rnd128(), random_iv_word());
+      set_flow(other, rnd128(), random_iv_word());
+      iv_write(bare, random_iv_word());
+      wait_key_loads(20000);
+
+      // in core reset a revoke gets the error bit
+      ring_write(REG_FLOW_SELECT, 32'(flow));
+      fork
+        core_reset_pulse(600.0);
+        begin
+          #(50.0);
+          id = ring_send(OP_WRITE, 0, REG_KEY_COMMAND, 32'd1, 1'b1, 1'b1, 32'd1);
+          ring_wait(id, data, lost);
+          if (rst_n) fail("revoke in core reset answered after the reset ended");
+          id = ring_send(OP_READ, 0, REG_KEY_COMMAND, rnd(), 1'b1, 1'b1, '0);
+          ring_wait(id, data, lost);
+        end
+      join
+      wait_cycles(20);
+      recover_iv(flow, lost_before[flow]);
+      recover_iv(other, lost_before[other]);
+      check_key_status(flow);
+
+      // core reset placed across the crossing, the registration and the
+      // erase, with transfers offered from the first cycle after it
+      for (int k = 0; k < 8; k++) begin
+        load_key(flow, rnd128());
+        load_key(other, rnd128());
+        wait_key_loads(20000);
+        if (k % 2 == 1) begin
+          send_packet(flow, 1'b0, random_bytes(1), random_bytes(2047), '0);
+          wait_long_packet_open();
+        end
+        send_any(other, 100);
+        send_any(other, 100);
+        ring_write(REG_FLOW_SELECT, 32'(flow));
+        command = revoke_send(flow);
+        while (!ring_sent_time.exists(command.frame)) @(posedge ring_clk);
+        #(k * 4.0 + rnd_range(1, 4000) * 0.001);
+        fork
+          core_reset_pulse(reset_min_ns());
+          begin
+            while (rst_n) #(0.05);
+            flush_ingress();
+            flush_key_loads();
+            while (!rst_n) #(0.05);
+            send_any(other, 60);
+            load_key(other, rnd128());
+            void'(ring_send(OP_READ, 0, REG_STATUS, rnd(), 1'b0, 1'b0, '0));
+          end
+          ring_wait(command.frame, data, lost);
+        join
+        wait_key_loads(20000);
+        wait_idle(40000);
+        $display("core reset %0d: revoke %s, registered %0s", k, command.refused ? "refused" : "answered",
+                 command.registered >= 0 ? "before or after the reset" : "never");
+        recover_iv(flow, lost_before[flow]);
+        recover_iv(other, lost_before[other]);
+        check_key_status(flow);
+        check_key_status(other);
+        send_any(flow, 60);
+        send_any(other, 60);
+        wait_idle(40000);
+        revoke(bare, REVOKE_EXECUTED, command);
+      end
+
+      // time from the revoke's data word to its answer
+      load_key(flow, rnd128());
+      wait_key_loads(20000);
+      revoke(bare, REVOKE_EXECUTED, command);
+      latency = ring_result_time[command.frame] - ring_sent_time[command.frame];
+      span = $rtoi(latency / ring_period_ns) + 2;
+
+      // a ring reset in each ring cycle of the transfer, the first before the
+      // data word is taken, and a ring access offered from the release
+      landed = 0;
+      for (int k = -1; k <= span; k++) begin
+        if (!model_key_valid[flow]) begin
+          load_key(flow, rnd128());
+          wait_key_loads(20000);
+        end
+        ring_write(REG_FLOW_SELECT, 32'(flow));
+        command = revoke_send(flow);
+        if (k < 0) begin
+          while (!ring_header_sent_time.exists(command.frame)) @(posedge ring_clk);
+          #(0.1);
+        end else begin
+          while (!ring_sent_time.exists(command.frame)) @(posedge ring_clk);
+          repeat (k) @(posedge ring_clk);
+          #(rnd_range(1, 4900) * 0.001);
+        end
+        ring_reset_pulse(reset_min_ns());
+        id = ring_send(OP_READ, 0, REG_ID, rnd(), 1'b0, 1'b1, ID_VALUE);
+        check_ring_release(id);
+        ring_wait(id, data, lost);
+        if (lost) fail("ring access after the reset was lost");
+        ring_read(REG_STATUS, status);
+        wait_cycles(100);
+        revoke_resolve(command);
+        if (!command.refused) landed++;
+        check_key_status(flow);
+        send_any(flow, 60);
+        wait_idle(40000);
+      end
+      $display("revoke answered in %0.1f ns; executed in %0d of %0d ring reset positions", latency, landed, span + 2);
+      if (landed == 0 || landed == span + 2) fail("the ring reset sweep did not reach both outcomes");
+      finish_run();
+    endtask
+
+    // ==========================================================================
     // Dispatch
     // ==========================================================================
 
@@ -1582,6 +2080,9 @@
         "ring_iv":     test_ring_iv();
         "reseed":      test_reseed();
         "seeds":       test_seeds();
+        "revoke":        test_revoke();
+        "revoke_stall":  test_revoke_stall();
+        "revoke_resets": test_revoke_resets();
         default:       fail($sformatf("unknown test %s", name));
       endcase
     endtask
