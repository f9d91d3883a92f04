// ============================================================================
// aydin_gcm_tb_tests.svh
// Test sequences of the top-level testbench
// ============================================================================

    // ==========================================================================
    // Common steps
    // ==========================================================================

    static task start_run(input int in_gap, input int out_stall, input int ring_gap, input int ring_stall);
      in_gap_pct = in_gap;
      out_stall_pct = out_stall;
      ring_gap_pct = ring_gap;
      ring_stall_pct = ring_stall;
      reset_both();
      wait_cycles(4);
    endtask

    // egress beats of one packet collected by the log
    static task take_logged_packet(output out_beat_t beats [$]);
      beats = {};
      while (egress_log.size() != 0) begin
        beats.push_back(egress_log.pop_front());
        if (beats[beats.size() - 1].last) return;
      end
      fail("logged egress packet is incomplete");
    endtask

    // known answer checked on the egress beats themselves
    static task check_known_answer(input string name, input bit decrypt, input ref_bytes_t ad,
                                   input ref_bytes_t text, input logic [127:0] tag);
      out_beat_t  beats [$];
      ref_bytes_t got_ad;
      ref_bytes_t got_text;
      out_beat_t  last;
      take_logged_packet(beats);
      got_ad = {};
      got_text = {};
      foreach (beats[i]) begin
        if (beats[i].user[13:11] != 3'(ST_PASS)) fail($sformatf("%s: status %0d", name, beats[i].user[13:11]));
        for (int j = 0; j < keep_count(beats[i].keep); j++)
          if (beats[i].user[10:9] == 2'(SEG_AD)) got_ad.push_back(beats[i].data[8 * j +: 8]);
          else if (beats[i].user[10:9] == 2'(SEG_TEXT)) got_text.push_back(beats[i].data[8 * j +: 8]);
      end
      last = beats[beats.size() - 1];
      if (got_ad != ad) fail($sformatf("%s: associated data changed", name));
      if (got_text != text) fail($sformatf("%s: text differs from the known answer", name));
      if (last.user[10:9] != 2'(SEG_TAG) || last.data != (decrypt ? '0 : ref_swap(tag)))
        fail($sformatf("%s: tag beat expected %s got %s", name, decrypt ? hex128('0) : hex128(ref_swap(tag)),
                       hex128(last.data)));
      $display("known answer %s matches", name);
    endtask

    // ==========================================================================
    // kat: test cases 1 to 4 of the GCM paper, both directions
    // ==========================================================================

    static task test_kat();
      logic [127:0] key;
      logic [127:0] word1;
      logic [127:0] word2;
      logic [31:0]  counter;
      ref_bytes_t   plain;
      ref_bytes_t   cipher;
      ref_bytes_t   ad;
      logic [127:0] tag;

      start_run(20, 20, 10, 10);
      watchdog_ns = 100000.0;

      // IV 0 for the zero key, cafebabefacedbaddecaf888 for the other
      counter = 32'h0000_0007;
      word1 = {96'h0 ^ {64'b0, counter}, counter};
      counter = 32'h1234_abcd;
      word2 = {96'hcafebabefacedbaddecaf888 ^ {64'b0, counter}, counter};
      key = ref_hex128("feffe9928665731c6d6a8f9467308308");
      load_key(1, '0);
      load_key(2, key);
      iv_write(1, word1);
      iv_write(2, word2);
      wait_key_loads(20000);
      egress_log_on = 1;

      // test case 1
      send_packet(1, 1'b0, no_bytes, no_bytes, '0);
      wait_idle(20000);
      check_known_answer("test case 1 encryption", 1'b0, no_bytes, no_bytes, ref_hex128("58e2fccefa7e3061367f1d57a4e7455a"));
      iv_write(1, word1);
      send_packet(1, 1'b1, no_bytes, no_bytes, ref_hex128("58e2fccefa7e3061367f1d57a4e7455a"));
      wait_idle(20000);
      check_known_answer("test case 1 decryption", 1'b1, no_bytes, no_bytes, '0);

      // test case 2
      iv_write(1, word1);
      send_packet(1, 1'b0, no_bytes, ref_hex("00000000000000000000000000000000"), '0);
      wait_idle(20000);
      check_known_answer("test case 2 encryption", 1'b0, no_bytes, ref_hex("0388dace60b6a392f328c2b971b2fe78"),
                         ref_hex128("ab6e47d42cec13bdf53a67b21257bddf"));
      iv_write(1, word1);
      send_packet(1, 1'b1, no_bytes, ref_hex("0388dace60b6a392f328c2b971b2fe78"),
                  ref_hex128("ab6e47d42cec13bdf53a67b21257bddf"));
      wait_idle(20000);
      check_known_answer("test case 2 decryption", 1'b1, no_bytes, ref_hex("00000000000000000000000000000000"), '0);

      // test case 3
      plain = ref_hex({"d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72",
                       "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255"});
      cipher = ref_hex({"42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e",
                        "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091473f5985"});
      tag = ref_hex128("4d5c2af327cd64a62cf35abd2ba6fab4");
      send_packet(2, 1'b0, no_bytes, plain, '0);
      wait_idle(20000);
      check_known_answer("test case 3 encryption", 1'b0, no_bytes, cipher, tag);
      iv_write(2, word2);
      send_packet(2, 1'b1, no_bytes, cipher, tag);
      wait_idle(20000);
      check_known_answer("test case 3 decryption", 1'b1, no_bytes, plain, '0);

      // test case 4
      ad = ref_hex("feedfacedeadbeeffeedfacedeadbeefabaddad2");
      plain = plain[0:59];
      cipher = cipher[0:59];
      tag = ref_hex128("5bc94fbc3221a5db94fae95ae7121a47");
      iv_write(2, word2);
      send_packet(2, 1'b0, ad, plain, '0);
      wait_idle(20000);
      check_known_answer("test case 4 encryption", 1'b0, ad, cipher, tag);
      iv_write(2, word2);
      send_packet(2, 1'b1, ad, cipher, tag);
      wait_idle(20000);
      check_known_answer("test case 4 decryption", 1'b1, ad, plain, '0);

      finish_run();
    endtask

    // ==========================================================================
    // workload: back-to-back 1 KB encryption on four flows
    // ==========================================================================

    static task test_workload();
      int     flows [4] = '{5, 6, 7, 8};
      int     packets;
      longint blocks;
      longint cycles;
      real    per_block;

      start_run(0, 0, 0, 0);
      watchdog_ns = 150000.0;
      foreach (flows[i]) set_flow(flows[i], rnd128(), random_iv_word());
      wait_key_loads(20000);

      // 1,024 bytes of AD and text a packet, a few with 16 bytes of AD
      packets = 17;
      for (int i = 0; i < packets; i++)
        if (i % 4 == 1) send_encrypt(flows[i % 4], random_bytes(16), random_bytes(1008));
        else send_encrypt(flows[i % 4], no_bytes, random_bytes(1024));
      wait_idle(200000);

      // from the end of the first packet to the end of the last
      blocks = 64 * (packets - 1);
      cycles = egress_end_cycle[packets - 1] - egress_end_cycle[0];
      per_block = real'(cycles) / real'(blocks);
      $display("steady state: %0d cycles for %0d blocks of AD and text", cycles, blocks);
      $display("FIGURE cycles_per_block %0.2f", per_block);
      if (per_block > 42.0) fail($sformatf("throughput %0.2f cycles per block is over 42", per_block));
      finish_run();
    endtask

    // ==========================================================================
    // random: both directions, all lengths, back-pressure
    // ==========================================================================

    static function int random_length(input int limit);
      int n;
      case (rnd_below(10))
        0, 1: n = 0;
        2, 3: n = rnd_range(1, 16);
        4, 5: n = rnd_range(17, 64);
        6, 7: n = rnd_range(65, 200);
        8: n = 16 * rnd_range(1, 12);
        default: n = rnd_range(201, 700);
      endcase
      return n < limit ? n : limit;
    endfunction

    static task test_random();
      int           flows [6];
      logic [127:0] keys [6];
      int           k;
      int           ad_length;
      ref_bytes_t   ad;
      ref_bytes_t   plain;

      start_run(25, 30, 20, 20);
      watchdog_ns = 400000.0;
      foreach (flows[i]) begin
        flows[i] = 100 + 17 * i;
        keys[i] = rnd128();
        set_flow(flows[i], keys[i], random_iv_word());
      end
      wait_key_loads(20000);

      // maximum lengths, encryption 129 beats and decryption 130 beats
      ad = random_bytes(1);
      plain = random_bytes(2047);
      send_encrypt(flows[0], ad, plain);
      send_good_decrypt(flows[0], keys[0], ad, plain, 0);
      send_encrypt(flows[1], random_bytes(2048), no_bytes);
      send_encrypt(flows[1], no_bytes, random_bytes(2048));

      // empty segments, each direction
      send_encrypt(flows[2], no_bytes, no_bytes);
      send_good_decrypt(flows[2], keys[2], no_bytes, no_bytes, 0);
      send_encrypt(flows[3], random_bytes(33), no_bytes);
      send_good_decrypt(flows[3], keys[3], random_bytes(16), no_bytes, 0);
      send_encrypt(flows[4], no_bytes, random_bytes(47));
      send_good_decrypt(flows[4], keys[4], no_bytes, random_bytes(5), 0);

      for (int n = 0; n < 48; n++) begin
        k = rnd_below(6);
        ad_length = random_length(2048);
        ad = random_bytes(ad_length);
        plain = random_bytes(random_length(2048 - ad_length));
        if (chance(50)) send_encrypt(flows[k], ad, plain);
        else send_good_decrypt(flows[k], keys[k], ad, plain, chance(80) ? 0 : rnd_range(1, 2));
        if (in_queue.size() > 400) wait_cycles(2000);
      end
      finish_run();
    endtask

    // ==========================================================================
    // malformed: every framing fault between good packets
    // ==========================================================================

    static task good_pair(input int flow, input logic [127:0] key);
      ref_bytes_t ad;
      ref_bytes_t plain;
      ad = random_bytes(rnd_range(0, 20));
      plain = random_bytes(rnd_range(1, 40));
      send_encrypt(flow, ad, plain);
      send_good_decrypt(flow, key, ad, plain, 0);
    endtask

    static task test_malformed();
      int           flow;
      int           other;
      logic [127:0] key;
      in_beat_t     beats [$];
      in_beat_t     more [$];
      longint       start;

      start_run(20, 20, 0, 0);
      watchdog_ns = 300000.0;
      flow = 60;
      other = 61;
      key = rnd128();
      set_flow(flow, key, random_iv_word());
      set_flow(other, rnd128(), random_iv_word());
      wait_key_loads(20000);
      good_pair(flow, key);

      // no tlast past the limit: 140 full text beats
      build_packet(beats, flow, 1'b0, no_bytes, random_bytes(140 * 16), '0);
      send_beats(beats);
      good_pair(flow, key);

      // over 2,048 bytes: 1 + 2,048 bytes in 129 beats
      build_packet(beats, flow, 1'b0, random_bytes(1), random_bytes(2048), '0);
      send_beats(beats);
      good_pair(flow, key);

      // tag beat in an encryption
      build_packet(beats, flow, 1'b0, random_bytes(5), random_bytes(20), '0);
      beats[beats.size() - 1].last = 1'b0;
      beats.push_back(in_beat(rnd128(), 16'hffff, flow, 1'b0, SEG_TAG, 1'b0, 1'b1));
      send_beats(beats);
      good_pair(flow, key);

      // decryption without its tag beat
      build_packet(beats, flow, 1'b1, random_bytes(5), random_bytes(20), rnd128());
      void'(beats.pop_back());
      beats[beats.size() - 1].last = 1'b1;
      send_beats(beats);
      good_pair(flow, key);

      // tag beat not last
      build_packet(beats, flow, 1'b1, no_bytes, random_bytes(20), rnd128());
      beats[beats.size() - 1].last = 1'b0;
      beats.push_back(in_beat(rnd128(), 16'hffff, flow, 1'b1, SEG_TEXT, 1'b0, 1'b1));
      send_beats(beats);
      good_pair(flow, key);

      // tag beat not full
      build_packet(beats, flow, 1'b1, random_bytes(3), random_bytes(33), rnd128());
      beats[beats.size() - 1].keep = 16'h7fff;
      send_beats(beats);
      good_pair(flow, key);

      // tag beat as the first beat
      build_packet(beats, flow, 1'b1, no_bytes, no_bytes, rnd128());
      void'(beats.pop_front());
      beats[0].user[11] = 1'b1;
      send_beats(beats);
      good_pair(flow, key);

      // segment 11
      build_packet(beats, flow, 1'b0, random_bytes(20), random_bytes(20), '0);
      beats[1].user[10:9] = 2'b11;
      send_beats(beats);
      good_pair(flow, key);

      // empty beat without tlast in an encryption, with tlast in a decryption
      build_packet(beats, flow, 1'b0, no_bytes, no_bytes, '0);
      beats[0].last = 1'b0;
      beats.push_back(in_beat(rnd128(), 16'h00ff, flow, 1'b0, SEG_TEXT, 1'b0, 1'b1));
      send_beats(beats);
      good_pair(flow, key);
      build_packet(beats, flow, 1'b1, no_bytes, no_bytes, rnd128());
      void'(beats.pop_back());
      beats[0].last = 1'b1;
      send_beats(beats);
      good_pair(flow, key);

      // beat 129 of an encryption without tlast, at 2,048 bytes
      build_packet(beats, flow, 1'b0, random_bytes(1), random_bytes(2047), '0);
      beats[128].last = 1'b0;
      beats.push_back(in_beat(rnd128(), 16'hffff, flow, 1'b0, SEG_TEXT, 1'b0, 1'b0));
      beats.push_back(in_beat(rnd128(), 16'h0001, flow, 1'b0, SEG_TEXT, 1'b0, 1'b1));
      send_beats(beats);
      good_pair(flow, key);

      // partial beat inside the associated data, then inside the text
      build_packet(beats, flow, 1'b0, random_bytes(40), random_bytes(20), '0);
      beats[0].keep = 16'h00ff;
      send_beats(beats);
      good_pair(flow, key);
      build_packet(beats, flow, 1'b0, random_bytes(10), random_bytes(50), '0);
      beats[1].keep = 16'h0fff;
      send_beats(beats);
      good_pair(flow, key);

      // tkeep not contiguous, not from byte 0, zero inside a packet
      build_packet(beats, flow, 1'b0, random_bytes(10), random_bytes(50), '0);
      beats[2].keep = 16'hf0ff;
      send_beats(beats);
      good_pair(flow, key);
      build_packet(beats, flow, 1'b1, no_bytes, random_bytes(16), rnd128());
      beats[0].keep = 16'hfffe;
      send_beats(beats);
      good_pair(flow, key);
      build_packet(beats, flow, 1'b0, random_bytes(16), random_bytes(32), '0);
      beats[1].keep = 16'h0000;
      send_beats(beats);
      good_pair(flow, key);

      // empty marker followed by text
      build_packet(beats, flow, 1'b1, no_bytes, no_bytes, rnd128());
      beats.insert(1, in_beat(rnd128(), 16'hffff, flow, 1'b1, SEG_TEXT, 1'b0, 1'b0));
      send_beats(beats);
      good_pair(flow, key);

      // segments out of order: text then associated data
      build_packet(beats, flow, 1'b0, no_bytes, random_bytes(20), '0);
      beats[0].last = 1'b0;
      beats[1].last = 1'b0;
      beats.push_back(in_beat(rnd128(), 16'h00ff, flow, 1'b0, SEG_AD, 1'b0, 1'b1));
      send_beats(beats);
      good_pair(flow, key);

      // first-beat flag inside a packet starts the next one
      build_packet(beats, flow, 1'b0, random_bytes(30), random_bytes(30), '0);
      void'(beats.pop_back());
      send_beats(beats);
      good_pair(flow, key);

      // three packets of 100 text beats run together, 300 beats without tlast
      beats = {};
      for (int i = 0; i < 3; i++) begin
        build_packet(more, flow, 1'b0, no_bytes, random_bytes(1600), '0);
        more[0].user[11] = i == 0;
        more[more.size() - 1].last = i == 2;
        foreach (more[j]) beats.push_back(more[j]);
      end
      send_beats(beats);
      good_pair(flow, key);

      // three packets of one flow with tlast dropped on two
      build_packet(beats, flow, 1'b0, random_bytes(16), random_bytes(48), '0);
      beats[beats.size() - 1].last = 1'b0;
      for (int i = 0; i < 2; i++) begin
        build_packet(more, flow, 1'b0, random_bytes(16), random_bytes(48), '0);
        more[0].user[11] = 1'b0;
        if (i == 0) more[more.size() - 1].last = 1'b0;
        foreach (more[j]) beats.push_back(more[j]);
      end
      send_beats(beats);
      good_pair(flow, key);

      // flow and direction changing inside a packet
      build_packet(beats, flow, 1'b0, random_bytes(20), random_bytes(40), '0);
      beats[2].user[7:0] = 8'(other);
      send_beats(beats);
      good_pair(flow, key);
      build_packet(beats, flow, 1'b0, random_bytes(20), random_bytes(40), '0);
      beats[1].user[8] = 1'b1;
      send_beats(beats);
      good_pair(flow, key);

      // beats with no packet open are dropped
      build_packet(beats, flow, 1'b0, random_bytes(20), random_bytes(40), '0);
      beats[0].user[11] = 1'b0;
      send_beats(beats);
      good_pair(flow, key);

      // tag failures: a tag bit and a text bit
      send_good_decrypt(flow, key, random_bytes(12), random_bytes(70), 1);
      send_good_decrypt(flow, key, random_bytes(12), random_bytes(70), 2);
      send_good_decrypt(flow, key, no_bytes, random_bytes(1), 2);
      send_good_decrypt(flow, key, no_bytes, no_bytes, 1);
      good_pair(flow, key);
      good_pair(other, '0);

      // The received tag is read while the keystream of the packet's own text
      // reads the ingress buffer. The packets are sent 801 cycles apart, with
      // no ingress gaps, so each start moves one cycle against the block
      // cipher's rotation and meets another cycle of those reads. The last
      // four carry a wrong tag bit.
      wait_idle(40000);
      in_gap_pct = 0;
      start = cycle;
      for (int d = 0; d < 8; d++) begin
        while (cycle < start + 801 * d) @(negedge clk);
        send_good_decrypt(flow, key, random_bytes(32), random_bytes(128), d < 4 ? 0 : 1);
      end
      wait_idle(40000);
      in_gap_pct = 20;

      finish_run();
    endtask

    // ==========================================================================
    // keyload: key loads in back-to-back traffic
    // ==========================================================================

    // A load waits for the 1 KB packet of its own flow ahead of it, while the
    // 1 KB packet of another flow behind it must go on. The block cipher then
    // runs on with only the load's derivation job between the two packets, so
    // the second ends at most 42 cycles a block after the first, as in the
    // workload figure.
    static task other_flow_behind_load(input int flow, input int other);
      int     first_packet;
      int     first_end;
      longint cycles;

      wait_key_loads(20000);
      wait_idle(100000);
      first_packet = packet_next_id;
      first_end = egress_end_cycle.size();
      key_gap_pct = 0;
      send_packet(flow, 1'b0, no_bytes, random_bytes(1024), '0);
      send_packet(other, 1'b0, no_bytes, random_bytes(1024), '0);
      while (!packet_is_open) @(negedge clk);
      load_key(flow, rnd128());
      while (key_queue.size() != 0) @(negedge clk);
      if (key_accept_first_id != first_packet + 1)
        fail("bench error: the key load was not taken between the two packets");
      wait_idle(100000);
      key_gap_pct = 30;

      cycles = egress_end_cycle[first_end + 1] - egress_end_cycle[first_end];
      $display("packet of another flow behind a waiting key load ended %0d cycles after the one before it (bound %0d)",
               cycles, 42 * 64);
      if (cycles > 42 * 64)
        fail($sformatf("packet of flow %0d behind a key load of flow %0d ended %0d cycles after the one before it, over %0d",
                       other, flow, cycles, 42 * 64));
    endtask

    static task test_keyload();
      int           busy;
      int           quiet;
      int           fresh;
      logic [127:0] quiet_key;
      int           loads;

      start_run(0, 0, 0, 0);
      watchdog_ns = 600000.0;
      key_bound_check = 1;
      key_gap_pct = 30;
      busy = 70;
      quiet = 71;
      fresh = 72;
      quiet_key = rnd128();
      set_flow(busy, rnd128(), random_iv_word());
      set_flow(quiet, quiet_key, random_iv_word());
      iv_write(fresh, random_iv_word());
      wait_key_loads(20000);

      // loads on the busy flow and on others while its packets stream
      loads = 0;
      for (int n = 0; n < 60; n++) begin
        send_packet(busy, 1'b0, random_bytes(rnd_range(0, 20)), random_bytes(rnd_range(0, 160)), '0);
        if (n % 3 == 0) send_packet(quiet, 1'b0, random_bytes(rnd_range(0, 20)), random_bytes(rnd_range(0, 60)), '0);
        if (n % 7 == 3) begin
          load_key(busy, rnd128());
          loads++;
        end
        if (n == 20) load_key(fresh, rnd128());
        if (n == 30) load_key(quiet, rnd128());
        if (n % 5 == 0) send_packet(fresh, 1'b0, no_bytes, random_bytes(rnd_range(1, 40)), '0);
        wait_cycles(rnd_range(0, 60));
      end
      wait_idle(300000);

      // a load accepted on the same edge as a first beat of its flow, offered
      // without gaps so that it cannot miss every first beat
      key_gap_pct = 0;
      for (int n = 0; n < 3; n++) begin
        wait_key_loads(20000);
        pair_key_with_first = 1;
        load_key(busy, rnd128());
        send_packet(busy, 1'b0, random_bytes(4), random_bytes(30), '0);
        send_packet(busy, 1'b0, no_bytes, random_bytes(30), '0);
        send_packet(quiet, 1'b0, no_bytes, random_bytes(30), '0);
        while (key_queue.size() != 0) @(negedge clk);
        pair_key_with_first = 0;
        wait_idle(100000);
      end
      key_gap_pct = 30;
      if (same_edge_loads < 3) fail($sformatf("only %0d key loads met a first beat on the same edge", same_edge_loads));

      // a load of a flow with no packets, accepted behind ten short packets
      // of other flows, keeps the bound from its acceptance
      wait_idle(100000);
      for (int n = 0; n < 10; n++)
        send_packet(n % 2 ? busy : quiet, 1'b0, no_bytes, random_bytes(rnd_range(81, 112)), '0);
      while (in_queue.size() > 12) @(negedge clk);
      load_key(fresh, rnd128());
      wait_key_loads(20000);
      wait_idle(100000);

      other_flow_behind_load(busy, quiet);

      $display("key loads completed at worst %0d cycles after acceptance or the flow's last earlier packet (bound 1000)",
               key_wait_worst);
      finish_run();
    endtask

    // ==========================================================================
    // errors: no key, exhausted counter, counter steps, buffer turnover
    // ==========================================================================

    // a packet of exactly the given number of stored beats (AD, text and tag)
    static task send_sized(input int flow, input bit decrypt, input bit keyed, input int beats);
      int         data_beats;
      int         ad_beats;
      ref_bytes_t ad;
      ref_bytes_t text;
      data_beats = beats - decrypt;
      ad_beats = rnd_range(0, data_beats);
      ad = random_bytes(ad_beats == 0 ? 0 : 16 * (ad_beats - 1) + rnd_range(1, 16));
      text = random_bytes(data_beats == ad_beats ? 0 : 16 * (data_beats - ad_beats - 1) + rnd_range(1, 16));
      if (!keyed) send_packet(flow, decrypt, ad, text, rnd128());
      else if (decrypt) send_good_decrypt(flow, model_key[flow], ad, text, 0);
      else send_encrypt(flow, ad, text);
    endtask

    // Short packets of 2, 3, 6 or 7 stored beats pass through the 256-beat
    // ingress buffer many times over, so space that a release fails to return
    // soon stops the ingress. Key loads and IV commands of an idle flow run
    // meanwhile, to meet the key reads, subkey reads and fetches of packets.
    static task turnover(input int flow_a, input int flow_b, input int idle, input int keyless, input int count);
      int           sizes [4] = '{2, 3, 6, 7};
      int           flow;
      int           kind;
      bit           traffic_done;
      longint       limit;
      in_beat_t     beats [$];
      logic [127:0] word;
      logic [127:0] got;
      int           id;
      logic [31:0]  data;
      bit           lost;
      logic [31:0]  command;
      int           commands;
      int           loads;

      plan_iv[flow_a] = iv_word[flow_a];
      plan_iv[flow_b] = iv_word[flow_b];
      word = random_iv_word();
      iv_stage(idle, word);
      traffic_done = 0;
      commands = 0;
      loads = 0;
      fork
        begin
          for (int n = 0; n < count; n++) begin
            flow = n % 8 < 4 ? flow_a : flow_b;
            kind = n % 4;
            if (n % 16 == 7) begin
              // two AD beats stored, then a beat in segment 11
              build_packet(beats, flow, 1'b0, random_bytes(48), no_bytes, '0);
              beats[2].user[10:9] = 2'b11;
              send_beats(beats);
            end else if (kind == 0 || kind == 2) begin
              send_sized(keyless, kind == 2, 1'b0, sizes[rnd_below(4)]);
            end else begin
              send_sized(flow, kind == 3, 1'b1, sizes[rnd_below(4)]);
            end
            limit = cycle + 20000;
            while (in_queue.size() > 48) begin
              @(negedge clk);
              if (cycle > limit) fail("ingress stopped taking beats during the buffer turnover");
            end
          end
          limit = cycle + 40000;
          while (!traffic_idle()) begin
            @(negedge clk);
            if (cycle > limit)
              fail($sformatf("buffer turnover did not drain: %0d beats to send, %0d packets awaited",
                             in_queue.size(), packet_queue.size() + egress_is_open));
          end
          traffic_done = 1;
        end
        begin
          // loads at random points of the traffic
          while (!traffic_done) begin
            load_key(idle, rnd128());
            wait_key_loads(20000);
            loads++;
            wait_cycles(rnd_range(0, 120));
          end
        end
        begin
          // the staged word is written again and again, and read back now and then
          while (!traffic_done) begin
            command = commands % 8 == 7 ? 32'd1 : 32'd2;
            id = ring_send(OP_WRITE, 0, REG_IV_COMMAND, command, 1'b0, 1'b1, command);
            ring_wait(id, data, lost);
            if (lost) fail("IV command lost during the buffer turnover");
            iv_word[idle] = word;
            if (command == 32'd1) begin
              for (int i = 0; i < 4; i++) begin
                ring_read(REG_IV_DATA0 + 16'(i), data);
                got[32 * i +: 32] = data;
              end
              if (got != word)
                fail($sformatf("IV read of idle flow %0d during traffic: %s, expected %s", idle, hex128(got),
                               hex128(word)));
            end
            commands++;
          end
        end
      join
      $display("buffer turnover: %0d packets, %0d key loads and %0d IV commands of an idle flow", count, loads,
               commands);
    endtask

    // Key loads of an idle flow placed cycle by cycle around the arrival of
    // one short packet of another flow, so that the load's key and subkey
    // writes meet the packet's key and subkey reads. With use_key, a packet
    // of the idle flow follows each load.
    static task load_sweep(input int flow, input int idle, input int first, input int last, input bit use_key);
      plan_iv[flow] = iv_word[flow];
      for (int offset = first; offset <= last; offset++) begin
        fork
          begin
            if (offset > 0) wait_cycles(offset);
            load_key(idle, rnd128());
          end
          begin
            if (offset < 0) wait_cycles(-offset);
            send_sized(flow, offset % 2 != 0, 1'b1, 2);
          end
        join
        wait_key_loads(20000);
        if (use_key) send_packet(idle, 1'b0, no_bytes, random_bytes(16), '0);
        wait_idle(20000);
      end
    endtask

    static task check_iv_word(input int flow, input logic [127:0] expected);
      logic [127:0] got;
      iv_read(flow, got);
      if (got != expected) fail($sformatf("IV word of flow %0d: expected %s got %s", flow, hex128(expected), hex128(got)));
    endtask

    static task test_errors();
      int           no_key;
      int           near_end;
      int           stepping;
      int           idle;
      logic [127:0] key;
      logic [127:0] word;
      logic [31:0]  status;

      start_run(10, 20, 10, 10);
      watchdog_ns = 200000.0;
      no_key = 80;
      near_end = 81;
      stepping = 82;
      idle = 83;
      key = rnd128();
      iv_write(no_key, random_iv_word());
      word = random_iv_word();
      word[31:0] = 32'hffff_fffd;
      set_flow(near_end, key, word);
      set_flow(stepping, rnd128(), random_iv_word());
      set_flow(idle, rnd128(), random_iv_word());
      wait_key_loads(20000);

      // flow with no key
      send_packet(no_key, 1'b0, random_bytes(8), random_bytes(40), '0);
      send_packet(no_key, 1'b1, random_bytes(8), random_bytes(40), rnd128());
      send_packet(no_key, 1'b0, no_bytes, no_bytes, '0);
      send_packet(no_key, 1'b1, no_bytes, no_bytes, rnd128());
      wait_idle(20000);
      ring_write(REG_FLOW_SELECT, 32'(no_key));
      ring_read(REG_STATUS, status);
      if (status[3]) fail("STATUS shows a key on a flow that has none");
      ring_write(REG_FLOW_SELECT, 32'(near_end));
      ring_read(REG_STATUS, status);
      if (!status[3]) fail("STATUS shows no key on a keyed flow");

      // counter ...fd and ...fe pass, ...ff is exhausted and stays so
      send_encrypt(near_end, random_bytes(3), random_bytes(17));
      send_good_decrypt(near_end, key, no_bytes, random_bytes(31), 0);
      send_packet(near_end, 1'b0, random_bytes(3), random_bytes(17), '0);
      send_packet(near_end, 1'b0, no_bytes, no_bytes, '0);
      send_packet(near_end, 1'b1, no_bytes, random_bytes(16), rnd128());
      wait_idle(40000);
      word[31:0] = 32'hffff_ffff;
      check_iv_word(near_end, word);

      // counter steps once a packet
      word = plan_iv[stepping];
      for (int n = 0; n < 5; n++) send_encrypt(stepping, random_bytes(rnd_range(0, 30)), random_bytes(rnd_range(0, 50)));
      wait_idle(40000);
      word[31:0] = word[31:0] + 32'd5;
      check_iv_word(stepping, word);

      // buffer turnover on the stepping and exhausted flows and the keyless one
      turnover(stepping, near_end, idle, no_key, 320);
      wait_idle(40000);
      load_sweep(stepping, idle, -8, 40, 1'b0);

      // Packets sent 151 to 158 cycles after the load, so that a packet's
      // subkey read meets the load's subkey write. Three passes, because the
      // write falls on a four-cycle grid that the ports do not show, and a
      // packet of the loaded flow after each load checks the stored subkey.
      for (int n = 0; n < 3; n++) load_sweep(stepping, idle, -158, -151, 1'b1);

      // the keyless flow works once keyed, from its untouched IV word
      key = rnd128();
      load_key(no_key, key);
      wait_key_loads(20000);
      plan_iv[no_key] = iv_word[no_key];
      send_encrypt(no_key, random_bytes(8), random_bytes(40));
      send_good_decrypt(no_key, key, random_bytes(8), random_bytes(40), 0);
      finish_run();
    endtask

    // ==========================================================================
    // core_reset: rst_n alone in mid-traffic
    // ==========================================================================

    static int lost_before [256];

    // after a core reset: the IV word lies between the last known one and the
    // count of packets that were lost
    static task recover_iv(input int flow, input int lost);
      logic [127:0] got;
      logic [31:0]  steps;
      iv_read(flow, got);
      steps = got[31:0] - iv_word[flow][31:0];
      if (got[127:32] != iv_word[flow][127:32] || steps > 32'(lost))
        fail($sformatf("IV word of flow %0d after reset: %s, expected %s plus at most %0d", flow, hex128(got),
                       hex128(iv_word[flow]), lost));
      iv_word[flow] = got;
      iv_known[flow] = 1;
      plan_iv[flow] = got;
    endtask

    static task traffic_burst(input int flow_a, input int flow_b, input int count);
      for (int n = 0; n < count; n++) begin
        send_packet(flow_a, 1'b0, random_bytes(rnd_range(0, 20)), random_bytes(rnd_range(0, 100)), '0);
        send_packet(flow_b, 1'b0, random_bytes(rnd_range(0, 20)), random_bytes(rnd_range(0, 100)), '0);
      end
    endtask

    static task core_reset_pulse(input real length_ns);
      for (int f = 0; f < 256; f++) lost_before[f] = outstanding[f];
      rst_n = 1'b0;
      #(length_ns);
      rst_n = 1'b1;
    endtask

    // every port ready within 8 clk cycles of the release
    static task check_core_ready_after_reset();
      bit seen_ingress;
      bit seen_key;
      bit seen_seed;
      seen_ingress = 0;
      seen_key = 0;
      seen_seed = 0;
      repeat (9) begin
        @(posedge clk);
        seen_ingress |= s_axis_tready;
        seen_key |= key_ready;
        seen_seed |= seed_ready;
      end
      if (!seen_ingress || !seen_key || !seen_seed)
        fail($sformatf("ports not ready within 8 cycles of the reset (ingress %0d, key %0d, seed %0d)", seen_ingress,
                       seen_key, seen_seed));
    endtask

    // masks ready at most 64 cycles after the eighth seed word
    static task check_masks_ready(input int windows);
      logic [31:0] status;
      longint      limit;
      limit = cycle + 2000;
      while (seed_window_count.size() <= windows) begin
        @(negedge clk);
        if (cycle > limit) fail("no eight seed words taken after the reset");
      end
      wait_cycles(64);
      ring_read(REG_STATUS, status);
      if (!status[0]) fail($sformatf("STATUS %08h: masks not ready 64 cycles after the eighth seed word", status));
    endtask

    static task test_core_reset();
      int           busy_a;
      int           busy_b;
      int           idle;
      int           unkeyed;
      logic [127:0] idle_word;
      logic [127:0] unkeyed_word;
      logic [127:0] staged;
      logic [127:0] key;
      logic [31:0]  status;
      int           id;
      logic [31:0]  data;
      bit           lost;
      int           windows;

      start_run(10, 20, 0, 0);
      watchdog_ns = 400000.0;
      busy_a = 90;
      busy_b = 91;
      idle = 92;
      unkeyed = 93;
      idle_word = random_iv_word();
      unkeyed_word = random_iv_word();
      set_flow(busy_a, rnd128(), random_iv_word());
      set_flow(busy_b, rnd128(), random_iv_word());
      set_flow(idle, rnd128(), idle_word);
      iv_write(unkeyed, unkeyed_word);
      ring_write(REG_RESEED, 32'd12);
      wait_key_loads(20000);

      // a long reset: STATUS reads bit 4 alone, core operations fail at once
      staged = rnd128();
      for (int i = 0; i < 4; i++) ring_write(REG_IV_DATA0 + 16'(i), staged[32 * i +: 32]);
      traffic_burst(busy_a, busy_b, 4);
      wait_cycles(rnd_range(100, 300));
      #(rnd_range(1, 800) * 0.001);
      windows = seed_window_count.size();
      fork
        core_reset_pulse(400.0);
        begin
          #(100.0);
          flush_ingress();
          ring_check(REG_STATUS, 32'h0000_0010);
          id = ring_send(OP_READ, 0, REG_RESEED, rnd(), 1'b1, 1'b0, '0);
          ring_wait(id, data, lost);
          id = ring_send(OP_WRITE, 0, REG_RESEED, 32'd9, 1'b1, 1'b1, '0);
          ring_wait(id, data, lost);
          ring_write(REG_FLOW_SELECT, 32'(busy_a));
          id = ring_send(OP_WRITE, 0, REG_IV_COMMAND, 32'd1, 1'b1, 1'b1, '0);
          ring_wait(id, data, lost);
        end
      join
      check_core_ready_after_reset();
      check_masks_ready(windows);
      ring_read(REG_STATUS, status);
      if (status[4] || status[3]) fail($sformatf("STATUS %08h after the reset, expected no reset and no key", status));
      ring_check(REG_RESEED, 32'(RESEED_DEFAULT));
      ring_check(REG_FLOW_SELECT, 32'(busy_a));
      for (int i = 0; i < 4; i++) ring_check(REG_IV_DATA0 + 16'(i), staged[32 * i +: 32]);
      recover_iv(busy_a, lost_before[busy_a]);
      recover_iv(busy_b, lost_before[busy_b]);
      load_key(busy_a, rnd128());
      load_key(busy_b, rnd128());
      wait_key_loads(20000);

      // the shortest reset in mid-traffic, with transfers offered throughout
      windows = seed_window_count.size();
      traffic_burst(busy_a, busy_b, 6);
      wait_cycles(rnd_range(200, 500));
      #(rnd_range(1, 800) * 0.001);
      fork
        core_reset_pulse(reset_min_ns());
        begin
          #(1.0);
          flush_ingress();
          send_packet(idle, 1'b0, random_bytes(7), random_bytes(21), '0);
          load_key(busy_b, rnd128());
        end
      join
      check_core_ready_after_reset();
      check_masks_ready(windows);
      wait_idle(40000);

      // SRAM contents survive, keys do not
      check_iv_word(idle, idle_word);
      check_iv_word(unkeyed, unkeyed_word);
      recover_iv(busy_a, lost_before[busy_a]);
      recover_iv(busy_b, lost_before[busy_b]);
      send_packet(idle, 1'b1, no_bytes, random_bytes(21), rnd128());
      send_packet(busy_a, 1'b0, no_bytes, random_bytes(21), '0);
      send_encrypt(busy_b, random_bytes(5), random_bytes(50));
      wait_idle(40000);
      key = rnd128();
      load_key(idle, key);
      wait_key_loads(20000);
      send_encrypt(idle, random_bytes(7), random_bytes(21));
      send_good_decrypt(idle, key, random_bytes(7), random_bytes(21), 0);
      finish_run();
    endtask

    // ==========================================================================
    // ring_reset: ring_rst_n alone in mid-traffic
    // ==========================================================================

    static task ring_reset_pulse(input real length_ns);
      ring_rst_n = 1'b0;
      #(length_ns);
      ring_rst_n = 1'b1;
    endtask

    // ring_in_ready rises at the third ring_clk edge after ring_rst_n rises,
    // so a word offered from the release is taken at the fourth; each edge
    // is judged just after it, and the word's answer shows that it was taken
    static task check_ring_release(input int id);
      for (int count = 1; count <= 4; count++) begin
        @(posedge ring_clk);
        #(0.1);
        if (count < 3 && (ring_in_ready || ring_out_valid))
          fail($sformatf("ring_in_ready %0d, ring_out_valid %0d after ring_clk edge %0d of the release, expected low before edge 3",
                         ring_in_ready, ring_out_valid, count));
        if (count == 3 && (!ring_in_ready || ring_out_valid))
          fail($sformatf("ring_in_ready %0d, ring_out_valid %0d after the third ring_clk edge of the release, expected 1 and 0",
                         ring_in_ready, ring_out_valid));
        if (count == 4 && id >= 0 && ring_in_valid) ring_release_offered++;
      end
    endtask

    static task test_ring_reset();
      int           flow_a;
      int           flow_b;
      int           id;
      logic [31:0]  data;
      logic [31:0]  reseed;
      bit           lost;
      real          offset;

      start_run(20, 20, 10, 10);
      watchdog_ns = 300000.0;
      flow_a = 110;
      flow_b = 111;
      set_flow(flow_a, rnd128(), random_iv_word());
      set_flow(flow_b, rnd128(), random_iv_word());
      wait_key_loads(20000);

      for (int n = 0; n < 4; n++) begin
        traffic_burst(flow_a, flow_b, 5);
        reseed = 32'(rnd_range(9, 31));
        ring_write(REG_FLOW_SELECT, 32'(rnd_range(1, 255)));
        ring_write(REG_RESEED, reseed);
        for (int i = 0; i < 4; i++) ring_write(REG_IV_DATA0 + 16'(i), rnd());
        for (int i = 0; i < 6; i++) void'(ring_send(OP_READ, 0, REG_ID, rnd(), 1'b0, 1'b1, ID_VALUE));
        void'(ring_send(OP_WRITE, 3, 16'(rnd()), rnd(), 1'b0, 1'b0, '0));
        void'(ring_send(OP_READ, 0, REG_STATUS, rnd(), 1'b0, 1'b0, '0));
        // the release is kept 50 ps or more from a rising ring_clk edge
        @(negedge ring_clk);
        repeat (rnd_range(0, 8)) @(negedge ring_clk);
        offset = rnd_range(1, 4800) * 0.001;
        #(offset < 2.45 ? offset : offset + 0.1);
        ring_reset_pulse(reset_min_ns());

        // an access offered from the first ring cycle after the reset
        id = ring_send(OP_READ, 0, REG_ID, rnd(), 1'b0, 1'b1, ID_VALUE);
        check_ring_release(id);
        ring_wait(id, data, lost);
        if (lost) fail("ring access after the reset was lost");
        ring_check(REG_FLOW_SELECT, 32'd0);
        ring_check(REG_RESEED, reseed);
        for (int i = 0; i < 4; i++) ring_check(REG_IV_DATA0 + 16'(i), 32'd0);
        wait_idle(100000);
      end
      if (ring_release_offered == 0) fail("no ring word was offered at the fourth edge of a release");
      ring_write(REG_RESEED, 32'(RESEED_DEFAULT));
      finish_run();
    endtask

    // ==========================================================================
    // both_resets: together from random states, and the ring reset across an
    // IV write on its way to the core
    // ==========================================================================

    static task flush_ingress();
      in_queue = {};
      s_axis_tvalid = 1'b0;
      in_taken = 0;
    endtask

    static task flush_key_loads();
      key_queue = {};
      key_valid = 1'b0;
      key_taken = 0;
    endtask

    static task test_both_resets();
      int           flow;
      int           other;
      logic [127:0] key;
      logic [127:0] old_word;
      logic [127:0] new_word;
      logic [127:0] got;
      int           id;
      logic [31:0]  data;
      bit           lost;
      real          latency;
      int           span;
      int           landed;

      start_run(20, 20, 10, 10);
      watchdog_ns = 600000.0;
      flow = 120;
      other = 121;

      // from random states, in either order
      for (int n = 0; n < 3; n++) begin
        key = rnd128();
        set_flow(flow, key, random_iv_word());
        set_flow(other, rnd128(), random_iv_word());
        wait_key_loads(20000);
        traffic_burst(flow, other, 4);
        load_key(other, rnd128());
        for (int i = 0; i < 3; i++) void'(ring_send(OP_READ, 0, REG_ID, rnd(), 1'b0, 1'b1, ID_VALUE));
        wait_cycles(rnd_range(10, 600));
        #(rnd_range(1, 800) * 0.001);
        fork
          begin
            #(n == 1 ? rnd_range(0, 15000) * 0.001 : 0.0);
            core_reset_pulse(reset_min_ns());
          end
          begin
            #(n == 2 ? rnd_range(0, 15000) * 0.001 : 0.0);
            ring_reset_pulse(reset_min_ns());
          end
          begin
            while (rst_n) #(0.05);
            flush_ingress();
            flush_key_loads();
          end
        join
        wait_cycles(20);
        recover_iv(flow, lost_before[flow]);
        recover_iv(other, lost_before[other]);
        load_key(flow, key);
        wait_key_loads(20000);
        send_encrypt(flow, random_bytes(9), random_bytes(45));
        send_good_decrypt(flow, key, random_bytes(9), random_bytes(45), 0);
        wait_idle(40000);
      end

      // time from the command's data word to its answer
      old_word = random_iv_word();
      iv_write(flow, old_word);
      new_word = random_iv_word();
      iv_stage(flow, new_word);
      id = ring_send(OP_WRITE, 0, REG_IV_COMMAND, 32'd2, 1'b0, 1'b1, 32'd2);
      ring_wait(id, data, lost);
      latency = ring_result_time[id] - ring_sent_time[id];
      span = $rtoi(latency / ring_period_ns) + 2;
      iv_word[flow] = new_word;
      $display("IV write answered %0.1f ns after its command, ring reset placed in %0d ring cycles", latency, span + 2);

      // a ring reset in each cycle of the transfer, the first before the
      // command's data word is taken
      landed = 0;
      for (int k = -1; k <= span; k++) begin
        old_word = iv_word[flow];
        new_word = random_iv_word();
        iv_stage(flow, new_word);
        id = ring_send(OP_WRITE, 0, REG_IV_COMMAND, 32'd2, 1'b0, 1'b1, 32'd2);
        if (k < 0) begin
          while (!ring_header_sent_time.exists(id)) @(posedge ring_clk);
          #(0.1);
        end else begin
          while (!ring_sent_time.exists(id)) @(posedge ring_clk);
          repeat (k) @(posedge ring_clk);
          #(rnd_range(1, 4900) * 0.001);
        end
        ring_reset_pulse(reset_min_ns());
        check_ring_release(-1);
        wait_cycles(50);
        iv_read(flow, got);
        if (got == new_word && k >= 0) landed++;
        else if (got != old_word)
          fail($sformatf("IV word after a ring reset in cycle %0d: %s, expected old %s%s", k, hex128(got),
                         hex128(old_word), k < 0 ? "" : $sformatf(" or new %s", hex128(new_word))));
        iv_word[flow] = got;
        plan_iv[flow] = got;
        send_encrypt(flow, random_bytes(4), random_bytes(20));
        wait_idle(40000);
      end
      $display("IV write completed in %0d of %0d reset positions after its data word", landed, span + 1);
      finish_run();
    endtask

    // ==========================================================================
    // ring_iv: registers, forwarding, IV accesses racing packet fetches
    // ==========================================================================

    static task ring_expect_error(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data);
      int          id;
      logic [31:0] got;
      bit          lost;
      id = ring_send(op, 0, address, data, 1'b1, 1'b1, '0);
      ring_wait(id, got, lost);
    endtask

    static task test_ring_iv();
      int           flow;
      int           other;
      logic [127:0] key;
      logic [127:0] word;
      logic [127:0] got;
      logic [127:0] staged;
      logic [31:0]  data;
      logic [31:0]  status;
      int           id;
      bit           lost;
      logic [15:0]  unmapped [4] = '{16'h000a, 16'h000f, 16'h0100, 16'hffff};

      start_run(10, 20, 20, 0);
      watchdog_ns = 600000.0;
      ring_latency_check = 1;
      flow = 130;
      other = 131;
      key = rnd128();
      set_flow(flow, key, random_iv_word());
      set_flow(other, rnd128(), random_iv_word());
      wait_key_loads(20000);

      // registers
      ring_check(REG_ID, ID_VALUE);
      ring_write(REG_FLOW_SELECT, 32'(other));
      ring_check(REG_STATUS, 32'h0000_0009);
      ring_write(REG_FLOW_SELECT, 32'h0abc_0100 | 32'(other));
      ring_check(REG_FLOW_SELECT, 32'(other));
      ring_check(REG_RESEED, 32'(RESEED_DEFAULT));
      ring_write(REG_RESEED, 32'd13);
      ring_check(REG_RESEED, 32'd13);
      ring_write(REG_RESEED, 32'd3);
      ring_check(REG_RESEED, 32'd8);
      ring_write(REG_RESEED, 32'hffff_ffe5);
      ring_check(REG_RESEED, 32'd8);
      ring_write(REG_RESEED, 32'h0000_003f);
      ring_check(REG_RESEED, 32'd31);
      ring_write(REG_RESEED, 32'(RESEED_DEFAULT));
      for (int i = 0; i < 4; i++) begin
        staged[32 * i +: 32] = rnd();
        ring_write(REG_IV_DATA0 + 16'(i), staged[32 * i +: 32]);
      end
      for (int i = 0; i < 4; i++) ring_check(REG_IV_DATA0 + 16'(i), staged[32 * i +: 32]);

      // refused accesses, which change nothing
      ring_expect_error(OP_WRITE, REG_ID, rnd());
      ring_expect_error(OP_WRITE, REG_STATUS, rnd());
      ring_expect_error(OP_READ, REG_IV_COMMAND, rnd());
      ring_expect_error(OP_WRITE, REG_IV_COMMAND, 32'd0);
      ring_expect_error(OP_WRITE, REG_IV_COMMAND, 32'd3);
      foreach (unmapped[i]) begin
        ring_expect_error(OP_READ, unmapped[i], rnd());
        ring_expect_error(OP_WRITE, unmapped[i], rnd());
      end
      ring_check(REG_ID, ID_VALUE);
      ring_check(REG_STATUS, 32'h0000_0009);
      for (int i = 0; i < 4; i++) ring_check(REG_IV_DATA0 + 16'(i), staged[32 * i +: 32]);
      check_iv_word(other, iv_word[other]);

      // key load in progress behind a long packet of its flow
      send_encrypt(other, random_bytes(1), random_bytes(2047));
      while (!packet_is_open) @(negedge clk);
      load_key(other, rnd128());
      while (key_queue.size() != 0) @(negedge clk);
      ring_write(REG_FLOW_SELECT, 32'(other));
      ring_read(REG_STATUS, status);
      if ((status & 32'hffff_fff7) != 32'h0000_0005 || key_ready)
        fail($sformatf("STATUS %08h key_ready %0d during a key load, expected bits 2 and 0 and key_ready low", status,
                       key_ready));
      wait_key_loads(20000);
      wait_idle(40000);

      // frames for other nodes, and answers passing through
      for (int i = 0; i < 12; i++)
        void'(ring_send(i % 2 ? OP_READ : OP_WRITE, rnd_range(1, 63), 16'(rnd()), rnd(), 1'b0, 1'b0, '0));
      for (int i = 0; i < 4; i++)
        void'(ring_send(i % 2 ? OP_READ_RESP : OP_WRITE_RESP, rnd_range(0, 63), 16'(rnd()), rnd(), 1'b0, 1'b0, '0));
      void'(ring_send(OP_READ, 0, REG_ID, rnd(), 1'b0, 1'b1, ID_VALUE));
      wait_idle(40000);

      // IV writes placed around the fetch and write-back of one packet
      ring_latency_check = 0;
      ring_stall_pct = 20;
      for (int d = 0; d < 48; d++) begin
        word = random_iv_word();
        iv_stage(flow, word);
        @(negedge ring_clk);
        iv_write_started(flow, word);
        id = ring_send(OP_WRITE, 0, REG_IV_COMMAND, 32'd2, 1'b0, 1'b1, 32'd2);
        fork
          begin
            wait_cycles(d);
            send_packet(flow, 1'b0, random_bytes(d % 17), random_bytes(d % 23), '0);
          end
          begin
            ring_wait(id, data, lost);
            iv_write_done(flow, ring_result_cycle[id]);
          end
        join
        wait_idle(40000);
        check_iv_word(flow, iv_word[flow]);
      end
      $display("racing IV writes: %0d packets fetched the old word, %0d the new one", iv_outcome_old, iv_outcome_new);
      if (iv_outcome_old == 0 || iv_outcome_new == 0) fail("the IV write sweep did not reach both orders");

      // IV reads placed around fetches
      for (int d = 0; d < 24; d++) begin
        logic [127:0] previous;
        previous = iv_word[flow];
        send_packet(flow, 1'b0, no_bytes, random_bytes(d % 9), '0);
        wait_cycles(d);
        iv_read(flow, got);
        if (got != previous && got != {previous[127:32], previous[31:0] + 32'd1})
          fail($sformatf("IV read racing a fetch: %s, expected %s or one more", hex128(got), hex128(previous)));
        wait_idle(40000);
      end
      plan_iv[flow] = iv_word[flow];
      send_good_decrypt(flow, key, random_bytes(3), random_bytes(30), 0);
      finish_run();
    endtask

    // ==========================================================================
    // reseed: exponent 8, overdue reseed, engine going on
    // ==========================================================================

    // Reads are spread over a random few clk cycles each, so that a bit which
    // changes from cycle to cycle cannot pass by being sampled in step.
    static task check_overdue(input bit expected, input string when);
      logic [31:0] status;
      for (int i = 0; i < 10; i++) begin
        wait_cycles(rnd_below(12));
        ring_read(REG_STATUS, status);
        if (status[1] != expected)
          fail($sformatf("STATUS %08h %s: reseed overdue should read %0d (read %0d of 10)", status, when,
                         expected, i + 1));
      end
    endtask

    // Words are let through until the open request holds this many. The hold
    // changes between a rising edge and the driver's falling edge only.
    static task release_seed_until(input int words);
      forever begin
        @(posedge clk);
        #(period_ns / 4.0);
        if (seed_in_request && seed_window_words + int'(seed_valid && !seed_taken) >= words) begin
          seed_hold = 1;
          return;
        end
        seed_hold = 0;
      end
    endtask

    // The words of the open request are let through from the given edge on,
    // one at every edge at which seed_ready is high, until it holds this many.
    static task release_seed_at(input longint edge_cycle, input int words);
      seed_hold = 1;
      seed_answer_pct = 100;
      while (cycle < edge_cycle - 2) begin
        @(posedge clk);
        #(period_ns / 4.0);
      end
      forever begin
        @(posedge clk);
        #(period_ns / 4.0);
        if (seed_window_words + int'(seed_valid && !seed_taken) >= words) begin
          seed_hold = 1;
          return;
        end
        seed_hold = 0;
      end
    endtask

    static task wait_request(input int number, input int limit_cycles);
      longint limit;
      limit = cycle + limit_cycles;
      while (seed_rise_cycle.size() <= number) begin
        @(negedge clk);
        if (cycle > limit) fail($sformatf("seed request %0d did not start within %0d cycles", number, limit_cycles));
      end
    endtask

    // STATUS[1] from a read whose whole sampling window, from its data word
    // to its response, lies on one side of the specified edge
    static task overdue_read(input bit expected, input string when, output longint sent, output longint answered);
      int          id;
      logic [31:0] status;
      bit          lost;
      id = ring_send(OP_READ, 0, REG_STATUS, rnd(), 1'b0, 1'b0, '0);
      ring_wait(id, status, lost);
      if (lost) fail("STATUS read lost");
      sent = ring_sent_cycle[id];
      answered = ring_result_cycle[id];
      if (status[1] != expected)
        fail($sformatf("STATUS %08h %s (read sampled between cycles %0d and %0d): reseed overdue should read %0d",
                       status, when, sent, answered, expected));
    endtask

    static task test_reseed();
      int           flow;
      logic [127:0] key;
      logic [31:0]  status;
      int           first;
      longint       interval;
      int           windows;
      int           request;
      longint       rise;
      longint       eighth;
      longint       sent;
      longint       answered;
      longint       duration;
      int           id;
      logic [31:0]  data;
      bit           lost;

      // the first interval after the masks are ready asks for no words
      seed_hold = 1;
      start_run(10, 10, 0, 0);
      watchdog_ns = 200000.0;
      windows = seed_window_count.size();
      ring_write(REG_RESEED, 32'd8);
      seed_hold = 0;
      while (seed_window_count.size() == windows) @(negedge clk);
      eighth = seed_eighth_cycle;
      request = seed_rise_cycle.size();
      wait_request(request, 400);
      $display("first reseed request %0d cycles after the eighth word of the initial seeding",
               seed_rise_cycle[request] - 1 - eighth);
      if (seed_rise_cycle[request] - 1 != eighth + 20 + 256)
        fail($sformatf("first reseed request at edge %0d, expected 20 + 256 edges after the eighth word at %0d",
                       seed_rise_cycle[request] - 1, eighth));

      flow = 140;
      key = rnd128();
      set_flow(flow, key, random_iv_word());
      wait_key_loads(20000);

      ring_write(REG_RESEED, 32'd8);
      ring_check(REG_RESEED, 32'd8);
      first = seed_rise_cycle.size();
      for (int n = 0; n < 8; n++) send_encrypt(flow, random_bytes(rnd_range(0, 20)), random_bytes(rnd_range(0, 90)));
      while (seed_rise_cycle.size() < first + 7) @(negedge clk);
      for (int i = first; i < first + 6; i++) begin
        interval = seed_rise_cycle[i + 1] - seed_rise_cycle[i];
        if (interval != 256)
          fail($sformatf("seed requests at cycles %0d and %0d, expected 256 apart", seed_rise_cycle[i],
                         seed_rise_cycle[i + 1]));
      end
      wait_idle(40000);
      check_overdue(1'b0, "while reseeds are answered in time");

      // hold the seed words back
      seed_hold = 1;
      wait_cycles(600);
      ring_read(REG_STATUS, status);
      if (!status[1]) fail($sformatf("STATUS %08h does not show the reseed overdue", status));
      send_encrypt(flow, random_bytes(5), random_bytes(100));
      send_good_decrypt(flow, key, random_bytes(5), random_bytes(100), 0);
      wait_idle(40000);
      check_overdue(1'b1, "with the seed words held back");

      // Seven words are let through just after an interval starts, and STATUS
      // is read before that interval ends, so a bit cleared by any word shows.
      while ((cycle - seed_rise_cycle[first]) % 256 != 4) @(negedge clk);
      release_seed_until(7);
      wait_cycles(4);
      if (seed_window_words != 7)
        fail($sformatf("overdue request holds %0d seed words, expected 7", seed_window_words));
      ring_read(REG_STATUS, status);
      if ((cycle - seed_rise_cycle[first]) % 256 < 4)
        fail("STATUS read after seven seed words was answered past the interval end");
      if (!status[1]) fail($sformatf("STATUS %08h no longer shows the reseed overdue after seven words", status));
      check_overdue(1'b1, "after seven of the eight words");

      seed_hold = 0;
      wait_cycles(600);
      ring_read(REG_STATUS, status);
      if (status[1]) fail($sformatf("STATUS %08h still shows the reseed overdue", status));
      check_overdue(1'b0, "after the overdue reseed completed");

      // the overdue request took its eight words, and no second one was stacked
      for (int i = first; i < seed_rise_cycle.size(); i++)
        if ((seed_rise_cycle[i] - seed_rise_cycle[first]) % 256 != 0)
          fail($sformatf("seed request at cycle %0d is off the 256-cycle intervals from cycle %0d",
                         seed_rise_cycle[i], seed_rise_cycle[first]));
      // eighth word at the last edge before the interval ends: on time, and
      // the next request starts at that end
      request = seed_rise_cycle.size();
      seed_hold = 1;
      wait_request(request, 600);
      rise = seed_rise_cycle[request] - 1;
      release_seed_at(rise + 10, 6);
      release_seed_at(rise + 254, 8);
      if (seed_eighth_cycle != rise + 255)
        fail($sformatf("eighth word at edge %0d, planned %0d", seed_eighth_cycle, rise + 255));
      overdue_read(1'b0, "across the end of an interval whose reseed completed at its last edge", sent, answered);
      wait_request(request + 1, 300);
      if (seed_rise_cycle[request + 1] - 1 != rise + 256)
        fail($sformatf("request after an eighth word at the interval's last edge started at %0d, expected %0d",
                       seed_rise_cycle[request + 1] - 1, rise + 256));

      // eighth word at the edge that ends the interval: late, so no request
      // starts there
      request = request + 1;
      rise = seed_rise_cycle[request] - 1;
      release_seed_at(rise + 10, 6);
      release_seed_at(rise + 255, 8);
      if (seed_eighth_cycle != rise + 256)
        fail($sformatf("eighth word at edge %0d, planned %0d", seed_eighth_cycle, rise + 256));
      wait_request(request + 1, 600);
      if (seed_rise_cycle[request + 1] - 1 != rise + 512)
        fail($sformatf("request after an eighth word at the interval's end started at %0d, expected %0d",
                       seed_rise_cycle[request + 1] - 1, rise + 512));

      // overdue sets at the interval's end and clears at the edge after the
      // eighth word, each judged by reads just before and just after
      request = request + 1;
      rise = seed_rise_cycle[request] - 1;
      duration = cycle;
      overdue_read(1'b0, "early in a request", sent, answered);
      duration = cycle - duration;
      while (cycle < rise + 256 - duration - 16) @(negedge clk);
      overdue_read(1'b0, "before the interval end", sent, answered);
      if (answered >= rise + 256) fail("STATUS read before the interval end was answered after it");
      while (cycle < rise + 256) @(negedge clk);
      overdue_read(1'b1, "after the interval end with no word taken", sent, answered);
      release_seed_at(cycle + 2, 7);
      overdue_read(1'b1, "after seven of the eight words", sent, answered);
      if (seed_window_words != 7) fail($sformatf("overdue request holds %0d seed words, expected 7", seed_window_words));
      release_seed_at(cycle + 1, 8);
      overdue_read(1'b0, "just after the eighth word", sent, answered);
      if (sent <= seed_eighth_cycle + 1) fail("STATUS read after the eighth word was sampled too early to judge");
      wait_request(request + 1, 600);
      if (seed_rise_cycle[request + 1] - 1 != rise + 512)
        fail($sformatf("request after an overdue reseed started at %0d, expected %0d",
                       seed_rise_cycle[request + 1] - 1, rise + 512));

      // A smaller RESEED written while a reseed is pending ends an interval
      // that is already longer at once, and the pending reseed is overdue.
      release_seed_at(cycle + 1, 8);
      ring_write(REG_RESEED, 32'd10);
      request = seed_rise_cycle.size();
      wait_request(request, 1100);
      rise = seed_rise_cycle[request] - 1;
      while (cycle < rise + 400) @(negedge clk);
      id = ring_send(OP_WRITE, 0, REG_RESEED, 32'd8, 1'b0, 1'b1, 32'd8);
      ring_wait(id, data, lost);
      if (lost) fail("RESEED write lost");
      overdue_read(1'b1, "after a smaller RESEED while a reseed was pending", sent, answered);
      release_seed_at(cycle + 1, 8);
      wait_request(request + 1, 600);
      $display("RESEED write sampled between cycles %0d and %0d, next request at %0d", ring_sent_cycle[id],
               ring_result_cycle[id], seed_rise_cycle[request + 1] - 1);
      if (seed_rise_cycle[request + 1] - 1 - 256 <= ring_sent_cycle[id] ||
          seed_rise_cycle[request + 1] - 1 - 256 > ring_result_cycle[id])
        fail($sformatf("request at %0d after a RESEED of 8 written between cycles %0d and %0d, expected 256 after it",
                       seed_rise_cycle[request + 1] - 1, ring_sent_cycle[id], ring_result_cycle[id]));
      seed_hold = 0;
      seed_answer_pct = 40;
      check_overdue(1'b0, "after the pending reseed completed");

      ring_write(REG_RESEED, 32'(RESEED_DEFAULT));
      send_good_decrypt(flow, key, random_bytes(5), random_bytes(100), 0);
      finish_run();
    endtask

    // ==========================================================================
    // seeds: the same packets under two seed streams
    // ==========================================================================

    static task test_seeds();
      int           flows [3] = '{150, 151, 152};
      logic [127:0] keys [3];
      logic [127:0] words [3];
      in_beat_t     traffic [$];
      in_beat_t     beats [$];
      out_beat_t    first_pass [$];
      ref_bytes_t   ad;
      ref_bytes_t   plain;
      logic [127:0] tag;
      int           k;

      start_run(20, 20, 0, 0);
      watchdog_ns = 300000.0;
      foreach (flows[i]) begin
        keys[i] = rnd128();
        words[i] = random_iv_word();
        plan_iv[flows[i]] = words[i];
      end
      traffic = {};
      for (int n = 0; n < 16; n++) begin
        k = rnd_below(3);
        ad = random_bytes(rnd_range(0, 40));
        plain = random_bytes(rnd_range(0, 120));
        if (n % 2 == 0) begin
          void'(plan_next_iv(flows[k]));
          build_packet(beats, flows[k], 1'b0, ad, plain, '0);
        end else begin
          ref_bytes_t cipher;
          ref_gcm(keys[k], plan_next_iv(flows[k]), 1'b0, ad, plain, cipher, tag);
          build_packet(beats, flows[k], 1'b1, ad, cipher, tag);
        end
        foreach (beats[i]) traffic.push_back(beats[i]);
      end

      for (int pass = 0; pass < 2; pass++) begin
        if (pass == 1) begin
          seed_stream_state = seed_stream_state ^ 64'h5851f42d4c957f2d;
          reset_both();
        end
        foreach (flows[i]) begin
          load_key(flows[i], keys[i]);
          iv_write(flows[i], words[i]);
        end
        wait_key_loads(20000);
        egress_log = {};
        egress_log_on = 1;
        send_beats(traffic);
        wait_idle(100000);
        egress_log_on = 0;
        if (pass == 0) first_pass = egress_log;
      end
      if (egress_log.size() != first_pass.size())
        fail($sformatf("%0d egress beats under the second seed stream, %0d under the first", egress_log.size(),
                       first_pass.size()));
      foreach (first_pass[i])
        if (egress_log[i] != first_pass[i])
          fail($sformatf("egress beat %0d differs between seed streams\n  first  %s\n  second %s", i,
                         beat_text(first_pass[i]), beat_text(egress_log[i])));
      $display("%0d egress beats identical under two seed streams", first_pass.size());
      finish_run();
    endtask

    // ==========================================================================
    // Revoke steps
    // ==========================================================================

    // KEY_COMMAND write of 1, whose error bit the model judges
    static function Revoke revoke_send(input int flow);
      Revoke command;
      if (revoke_open != null) fail("bench error: a second revoke sent before the first was answered");
      command = new(flow);
      command.frame = ring_send(OP_WRITE, 0, REG_KEY_COMMAND, 32'd1, 1'b0, 1'b1, 32'd1);
      ring_expect_queue[ring_expect_queue.size() - 1].any_error = 1;
      ring_expect_queue[ring_expect_queue.size() - 1].revoke = command;
      revoke_open = command;
      revoke_window[flow] = command;
      return command;
    endfunction

    static function void revoke_expect(input Revoke command, input int expected);
      if (expected == REVOKE_EXECUTED && command.refused)
        fail($sformatf("revoke of flow %0d got the error bit", command.flow));
      if (expected == REVOKE_REFUSED && !command.refused)
        fail($sformatf("revoke of flow %0d was executed, expected the error bit", command.flow));
    endfunction

    static task revoke(input int flow, input int expected, output Revoke command);
      logic [31:0] data;
      bit          lost;
      ring_write(REG_FLOW_SELECT, 32'(flow));
      command = revoke_send(flow);
      ring_wait(command.frame, data, lost);
      if (lost) fail($sformatf("revoke of flow %0d lost", flow));
      check_ring_latency(command.frame);
      revoke_expect(command, expected);
    endtask

    // Once no load or erase is in progress, STATUS bit 3 follows the model.
    // No load of the flow may wait meanwhile.
    static task check_key_status(input int flow);
      logic [31:0] status;
      longint      limit;
      ring_write(REG_FLOW_SELECT, 32'(flow));
      limit = cycle + 20000;
      do begin
        ring_read(REG_STATUS, status);
        if (cycle > limit) fail($sformatf("STATUS %08h: bit 2 still set after 20000 cycles", status));
      end while (status[2]);
      if (status[3] != model_key_valid[flow])
        fail($sformatf("STATUS %08h with bit 2 clear: bit 3 for flow %0d should read %0d", status, flow,
                       model_key_valid[flow]));
    endtask

    // STATUS reads during an erase, counting those that fell inside it
    static task check_erase_status(input int count, output int held_reads);
      logic [31:0] status;
      held_reads = 0;
      for (int i = 0; i < count; i++) begin
        ring_read(REG_STATUS, status);
        if (key_waiting_revoke) begin
          held_reads++;
          if (!status[2]) fail($sformatf("STATUS %08h during an erase: bit 2 clear", status));
        end
      end
    endtask

    static task wait_loads_of(input int flow);
      longint limit;
      limit = cycle + 20000;
      forever begin
        bit queued;
        queued = key_valid && key_flow == 8'(flow);
        foreach (key_queue[i]) if (key_queue[i].flow == 8'(flow)) queued = 1;
        if (!queued) return;
        @(negedge clk);
        if (cycle > limit) fail($sformatf("key load of flow %0d not taken", flow));
      end
    endtask

    static task wait_long_packet_open();
      longint limit;
      limit = cycle + 20000;
      while (!packet_is_open) begin
        @(negedge clk);
        if (cycle > limit) fail("long packet not started");
      end
    endtask

    static function void send_any(input int flow, input int text_limit);
      send_packet(flow, chance(30), random_bytes(rnd_range(0, 24)), random_bytes(rnd_range(0, text_limit)), rnd128());
    endfunction

    // ==========================================================================
    // revoke: refused accesses, revokes in mid-traffic, against key loads
    // ==========================================================================

    static task test_revoke();
      int           busy;
      int           other;
      int           quiet;
      int           bare;
      int           loaded;
      int           victim;
      int           executed;
      int           held_reads;
      int           refused_count;
      int           executed_count;
      longint       sent;
      longint       offset;
      longint       nearest_refused;
      longint       first_registered;
      longint       last_registered;
      logic [31:0]  data;
      bit           lost;
      logic [31:0]  refused_values [6] = '{32'd0, 32'd2, 32'd3, 32'h0000_0101, 32'h8000_0001, 32'hffff_ffff};
      Revoke        command;
      Revoke        second;

      start_run(10, 0, 10, 0);
      watchdog_ns = 800000.0;
      key_bound_check = 1;
      ring_latency_check = 1;
      busy = 160;
      other = 161;
      quiet = 162;
      bare = 163;
      loaded = 164;
      set_flow(busy, rnd128(), random_iv_word());
      set_flow(other, rnd128(), random_iv_word());
      set_flow(quiet, rnd128(), random_iv_word());
      iv_write(bare, random_iv_word());
      iv_write(loaded, random_iv_word());
      wait_key_loads(20000);

      // refused accesses change nothing
      ring_write(REG_FLOW_SELECT, 32'(quiet));
      ring_expect_error(OP_READ, REG_KEY_COMMAND, rnd());
      foreach (refused_values[i]) ring_expect_error(OP_WRITE, REG_KEY_COMMAND, refused_values[i]);
      check_key_status(quiet);
      send_any(quiet, 60);
      wait_idle(40000);

      // a flow with no key
      revoke(bare, REVOKE_EXECUTED, command);
      check_key_status(bare);
      send_any(bare, 60);
      wait_idle(40000);

      // Revokes while packets of the flow and of others arrive, and key loads
      // that make the flow usable again. Every second revoke waits for the
      // loads before it, so it must be executed.
      executed = 0;
      for (int n = 0; n < 16; n++) begin
        victim = n % 4 == 3 ? quiet : (n % 2 ? other : busy);
        if (n % 2 == 0) wait_key_loads(20000);
        else wait_loads_of(victim);
        fork
          for (int i = 0; i < 10; i++) begin
            send_any(i % 4 == 3 ? quiet : (i % 2 ? other : busy), 120);
            wait_cycles(rnd_range(5, 30));
          end
          begin
            wait_cycles(rnd_range(0, 120));
            revoke(victim, n % 2 == 0 ? REVOKE_EXECUTED : REVOKE_EITHER, command);
            if (!command.refused) executed++;
            check_key_status(victim);
          end
        join
        if (n % 3 != 2) load_key(victim, rnd128());
      end
      wait_key_loads(20000);
      wait_idle(100000);
      $display("revokes in traffic: %0d of 16 executed; packets in their windows: %0d old key, %0d status 010",
               executed, revoke_outcome_old, revoke_outcome_none);
      if (revoke_outcome_none == 0) fail("no packet of a revoked flow arrived between a revoke and its answer");
      foreach (model_key_valid[f]) if (f == busy || f == other || f == quiet)
        if (!model_key_valid[f]) load_key(f, rnd128());
      wait_key_loads(20000);

      // a key load waits behind a long packet of its flow, and a revoke of
      // another flow meanwhile gets the error bit
      send_packet(busy, 1'b0, random_bytes(1), random_bytes(2047), '0);
      wait_long_packet_open();
      load_key(busy, rnd128());
      while (key_queue.size() != 0) @(negedge clk);
      revoke(quiet, REVOKE_REFUSED, command);
      send_any(quiet, 60);
      wait_key_loads(20000);
      wait_idle(40000);
      check_key_status(quiet);

      // an erase waits behind a long packet of its flow: a second revoke
      // gets the error bit and a key load offered meanwhile waits for it
      send_packet(busy, 1'b0, random_bytes(1), random_bytes(2047), '0);
      wait_long_packet_open();
      revoke(busy, REVOKE_EXECUTED, command);
      send_any(busy, 60);
      revoke(other, REVOKE_REFUSED, second);
      send_any(other, 60);
      check_erase_status(3, held_reads);
      if (held_reads == 0) fail("no STATUS read fell inside an erase held by a long packet");
      load_key(other, rnd128());
      send_any(busy, 60);
      wait_key_loads(20000);
      if (last_load_cycle < revoke_end_cycle)
        fail($sformatf("key load taken at edge %0d, before the erase ended at edge %0d", last_load_cycle,
                       revoke_end_cycle));
      send_any(other, 60);
      wait_idle(40000);
      check_key_status(busy);
      check_key_status(other);
      load_key(busy, rnd128());
      wait_key_loads(20000);
      send_any(busy, 100);
      send_any(busy, 100);
      wait_idle(40000);

      // A key load of another flow offered one edge later in each pass, from
      // the revoke's data word on. A load taken at or before the registering
      // edge refuses the revoke; one offered after it waits for the erase.
      refused_count = 0;
      executed_count = 0;
      nearest_refused = -1;
      first_registered = 1000;
      last_registered = -1;
      for (int d = 8; d < 32; d++) begin
        if (!model_key_valid[quiet]) begin
          load_key(quiet, rnd128());
          wait_key_loads(20000);
        end
        ring_write(REG_FLOW_SELECT, 32'(quiet));
        command = revoke_send(quiet);
        fork
          begin
            while (!ring_sent_cycle.exists(command.frame)) @(posedge clk);
            repeat (d) @(posedge clk);
            #(0.1);
            load_key(loaded, rnd128());
          end
          begin
            ring_wait(command.frame, data, lost);
            check_ring_latency(command.frame);
          end
        join
        wait_key_loads(20000);
        sent = ring_sent_cycle[command.frame];
        if (command.refused) begin
          refused_count++;
          offset = last_load_cycle - sent;
          if (last_load_cycle != key_offer_cycle)
            fail($sformatf("revoke refused, but the key load offered at edge %0d was taken at %0d", key_offer_cycle,
                           last_load_cycle));
          if (offset > nearest_refused) nearest_refused = offset;
        end else begin
          executed_count++;
          offset = command.registered - sent;
          if (key_offer_cycle <= command.registered)
            fail($sformatf("revoke registered at edge %0d with a key load offered from edge %0d", command.registered,
                           key_offer_cycle));
          if (offset < first_registered) first_registered = offset;
          if (offset > last_registered) last_registered = offset;
        end
      end
      $display("revoke against a key load: %0d refused, latest load at %0d edges after the data word; %0d executed, registered %0d to %0d edges after it",
               refused_count, nearest_refused, executed_count, first_registered, last_registered);
      if (refused_count == 0 || executed_count == 0) fail("the key load sweep did not reach both outcomes");
      if (nearest_refused < first_registered)
        fail("no key load was taken on or next to a registering edge");
      if (nearest_refused > last_registered + 1)
        fail($sformatf("revoke refused with the key load taken %0d edges after the data word, later than any registration",
                       nearest_refused));
      check_key_status(quiet);
      check_key_status(loaded);
      send_any(loaded, 60);
      send_any(quiet, 60);
      finish_run();
    endtask

    // ==========================================================================
    // revoke_stall: answers within the core operation bound before the masks,
    // behind a long packet and under egress back-pressure
    // ==========================================================================

    static task test_revoke_stall();
      int           flow;
      int           other;
      int           bare;
      int           held_reads;
      logic [31:0]  status;
      longint       limit;
      Revoke        command;

      seed_hold = 1;
      start_run(0, 0, 0, 0);
      watchdog_ns = 600000.0;
      ring_latency_check = 1;
      flow = 170;
      other = 171;
      bare = 172;
      iv_write(flow, random_iv_word());
      iv_write(other, random_iv_word());
      iv_write(bare, random_iv_word());

      // before the masks are ready: a revoke, then one against a key load
      ring_read(REG_STATUS, status);
      if (status[0]) fail($sformatf("STATUS %08h: masks ready with the seed words held back", status));
      revoke(bare, REVOKE_EXECUTED, command);
      for (int i = 0; i < 3; i++) ring_read(REG_STATUS, status);
      load_key(flow, rnd128());
      limit = cycle + 3000;
      while (key_queue.size() != 0 && cycle < limit) @(negedge clk);
      revoke(other, REVOKE_REFUSED, command);
      ring_read(REG_STATUS, status);
      if (status[0] || !status[2])
        fail($sformatf("STATUS %08h with the masks not ready and a key load waiting, expected bit 2 alone", status));
      seed_hold = 0;
      wait_key_loads(20000);
      check_key_status(flow);
      check_key_status(bare);
      check_key_status(other);
      send_any(bare, 40);
      send_any(flow, 40);
      wait_idle(40000);

      // behind a 2,047-byte packet of the flow, with a packet of another flow
      // behind it
      key_bound_check = 1;
      load_key(other, rnd128());
      wait_key_loads(20000);
      send_packet(flow, 1'b0, random_bytes(1), random_bytes(2047), '0);
      send_any(other, 200);
      wait_long_packet_open();
      revoke(flow, REVOKE_EXECUTED, command);
      check_erase_status(4, held_reads);
      if (held_reads == 0) fail("no STATUS read fell inside an erase held by a long packet");
      send_any(flow, 100);
      send_any(other, 100);
      send_any(flow, 100);
      wait_idle(40000);
      check_key_status(flow);
      $display("revoke behind a long packet: %0d STATUS reads answered during the erase", held_reads);

      // with m_axis_tready held low
      key_bound_check = 0;
      load_key(flow, rnd128());
      wait_key_loads(20000);
      out_stall_pct = 100;
      for (int i = 0; i < 10; i++) begin
        send_packet(flow, 1'b0, random_bytes(rnd_range(0, 16)), random_bytes(rnd_range(100, 400)), '0);
        send_any(other, 200);
      end
      wait_cycles(1500);
      if (!m_axis_tvalid) fail("bench error: no egress beat waits under back-pressure");
      revoke(flow, REVOKE_EXECUTED, command);
      check_erase_status(4, held_reads);
      send_any(flow, 100);
      send_any(other, 100);
      wait_cycles(300);
      out_stall_pct = 0;
      wait_idle(200000);
      check_key_status(flow);
      $display("revoke under back-pressure: %0d STATUS reads answered during the erase", held_reads);

      load_key(flow, rnd128());
      wait_key_loads(20000);
      send_any(flow, 100);
      finish_run();
    endtask

    // ==========================================================================
    // revoke_resets: each reset alone across a revoke, at its shortest
    // ==========================================================================

    static task test_revoke_resets();
      int           flow;
      int           other;
      int           bare;
      int           id;
      int           span;
      int           landed;
      logic [31:0]  data;
      logic [31:0]  status;
      bit           lost;
      real          latency;
      Revoke        command;

      start_run(10, 0, 0, 0);
      watchdog_ns = 800000.0;
      flow = 180;
      other = 181;
      bare = 182;
      set_flow(flow, rnd128(), random_iv_word());
      set_flow(other, rnd128(), random_iv_word());
      iv_write(bare, random_iv_word());
      wait_key_loads(20000);

      // in core reset a revoke gets the error bit
      ring_write(REG_FLOW_SELECT, 32'(flow));
      fork
        core_reset_pulse(600.0);
        begin
          #(50.0);
          id = ring_send(OP_WRITE, 0, REG_KEY_COMMAND, 32'd1, 1'b1, 1'b1, 32'd1);
          ring_wait(id, data, lost);
          if (rst_n) fail("revoke in core reset answered after the reset ended");
          id = ring_send(OP_READ, 0, REG_KEY_COMMAND, rnd(), 1'b1, 1'b1, '0);
          ring_wait(id, data, lost);
        end
      join
      wait_cycles(20);
      recover_iv(flow, lost_before[flow]);
      recover_iv(other, lost_before[other]);
      check_key_status(flow);

      // core reset placed across the crossing, the registration and the
      // erase, with transfers offered from the first cycle after it
      for (int k = 0; k < 8; k++) begin
        load_key(flow, rnd128());
        load_key(other, rnd128());
        wait_key_loads(20000);
        if (k % 2 == 1) begin
          send_packet(flow, 1'b0, random_bytes(1), random_bytes(2047), '0);
          wait_long_packet_open();
        end
        send_any(other, 100);
        send_any(other, 100);
        ring_write(REG_FLOW_SELECT, 32'(flow));
        command = revoke_send(flow);
        while (!ring_sent_time.exists(command.frame)) @(posedge ring_clk);
        #(k * 4.0 + rnd_range(1, 4000) * 0.001);
        fork
          core_reset_pulse(reset_min_ns());
          begin
            while (rst_n) #(0.05);
            flush_ingress();
            flush_key_loads();
            while (!rst_n) #(0.05);
            send_any(other, 60);
            load_key(other, rnd128());
            void'(ring_send(OP_READ, 0, REG_STATUS, rnd(), 1'b0, 1'b0, '0));
          end
          ring_wait(command.frame, data, lost);
        join
        wait_key_loads(20000);
        wait_idle(40000);
        $display("core reset %0d: revoke %s, registered %0s", k, command.refused ? "refused" : "answered",
                 command.registered >= 0 ? "before or after the reset" : "never");
        recover_iv(flow, lost_before[flow]);
        recover_iv(other, lost_before[other]);
        check_key_status(flow);
        check_key_status(other);
        send_any(flow, 60);
        send_any(other, 60);
        wait_idle(40000);
        revoke(bare, REVOKE_EXECUTED, command);
      end

      // time from the revoke's data word to its answer
      load_key(flow, rnd128());
      wait_key_loads(20000);
      revoke(bare, REVOKE_EXECUTED, command);
      latency = ring_result_time[command.frame] - ring_sent_time[command.frame];
      span = $rtoi(latency / ring_period_ns) + 2;

      // a ring reset in each ring cycle of the transfer, the first before the
      // data word is taken, and a ring access offered from the release
      landed = 0;
      for (int k = -1; k <= span; k++) begin
        if (!model_key_valid[flow]) begin
          load_key(flow, rnd128());
          wait_key_loads(20000);
        end
        ring_write(REG_FLOW_SELECT, 32'(flow));
        command = revoke_send(flow);
        if (k < 0) begin
          while (!ring_header_sent_time.exists(command.frame)) @(posedge ring_clk);
          #(0.1);
        end else begin
          while (!ring_sent_time.exists(command.frame)) @(posedge ring_clk);
          repeat (k) @(posedge ring_clk);
          #(rnd_range(1, 4900) * 0.001);
        end
        ring_reset_pulse(reset_min_ns());
        id = ring_send(OP_READ, 0, REG_ID, rnd(), 1'b0, 1'b1, ID_VALUE);
        check_ring_release(id);
        ring_wait(id, data, lost);
        if (lost) fail("ring access after the reset was lost");
        ring_read(REG_STATUS, status);
        wait_cycles(100);
        revoke_resolve(command);
        if (!command.refused) landed++;
        check_key_status(flow);
        send_any(flow, 60);
        wait_idle(40000);
      end
      $display("revoke answered in %0.1f ns; executed in %0d of %0d ring reset positions", latency, landed, span + 2);
      if (landed == 0 || landed == span + 2) fail("the ring reset sweep did not reach both outcomes");
      finish_run();
    endtask

    // ==========================================================================
    // status_reset: a STATUS read caught by a core reset at each clk edge
    // ==========================================================================

    // The quiet state has the flow keyed and the masks ready (0x09). The busy
    // state adds an overdue reseed and a second load of the flow held behind
    // an open 2,048-byte packet of it (0x0F). Seed words are held back from
    // here to the read's answer, so the state after the reset stays 0x00.
    static task status_state(input int flow, input bit busy, input logic [31:0] expected);
      logic [31:0] status;
      longint      limit;
      seed_hold = 0;
      if (busy) begin
        ring_write(REG_RESEED, 32'd8);
        set_flow(flow, rnd128(), random_iv_word());
      end else begin
        load_key(flow, rnd128());
      end
      wait_key_loads(20000);
      seed_hold = 1;
      ring_write(REG_FLOW_SELECT, 32'(flow));
      if (busy) begin
        limit = cycle + 3000;
        do begin
          ring_read(REG_STATUS, status);
          if (cycle > limit) fail($sformatf("STATUS %08h: reseed not overdue with the seed words held back", status));
        end while (!status[1]);
        send_packet(flow, 1'b0, random_bytes(1), random_bytes(2047), '0);
        wait_long_packet_open();
        load_key(flow, rnd128());
        wait_loads_of(flow);
      end
      ring_check(REG_STATUS, expected);
    endtask

    // rst_n falls this many clk edges after the read's data word is taken
    static task status_reset_read(input int edges, output int fell, output logic [31:0] header,
                                  output logic [31:0] data, output logic [31:0] request);
      int id;
      bit lost;
      request = rnd();
      id = ring_send(OP_READ, 0, REG_STATUS, request, 1'b0, 1'b0, '0);
      ring_expect_queue[ring_expect_queue.size() - 1].any_error = 1;

      // edges are counted just after they pass, once the monitor has seen them
      do begin
        @(posedge ring_clk);
        #(0.01);
      end while (!ring_sent_cycle.exists(id));
      while (cycle - ring_sent_cycle[id] < edges) begin
        @(posedge clk);
        #(period_ns / 4.0);
      end
      fell = int'(cycle - ring_sent_cycle[id]);
      fork
        core_reset_pulse(reset_min_ns());
        begin
          while (rst_n) #(0.05);
          flush_ingress();
        end
      join
      ring_wait(id, data, lost);
      if (lost) fail("STATUS read lost");
      header = ring_result_header[id];
    endtask

    // An answer is one whole state: the one before the reset, bit 4 alone
    // in reset, or 0x00 after it. With the error bit the data word is the
    // request's own. The busy state, whose overdue reseed takes 500 cycles
    // to set up, is swept only over the edges round the sampling edge that
    // the quiet sweep found.
    static task test_status_reset();
      int          flow;
      int          fell;
      logic [31:0] prior_state;
      logic [31:0] header;
      logic [31:0] data;
      logic [31:0] request;
      string       outcome;
      int          count_before;
      int          count_reset;
      int          count_after;
      int          count_error;
      int          first_before;
      int          low;
      int          high;

      start_run(0, 0, 0, 0);
      watchdog_ns = 600000.0;
      seed_answer_pct = 100;
      flow = 5;
      first_before = -1;
      for (int busy = 0; busy < 2; busy++) begin
        prior_state = busy ? 32'h0000_000f : 32'h0000_0009;
        count_before = 0;
        count_reset = 0;
        count_after = 0;
        count_error = 0;
        low = busy ? (first_before > 6 ? first_before - 6 : 0) : 0;
        high = busy ? first_before + 6 : 35;
        for (int edges = low; edges <= high; edges++) begin
          status_state(flow, busy, prior_state);
          status_reset_read(edges, fell, header, data, request);
          if (header[23] && data != request)
            fail($sformatf("STATUS read with the error bit, core reset %0d clk edges after its data word: data %08h, expected the request's %08h",
                           fell, data, request));
          if (header[23]) begin
            outcome = "error";
            count_error++;
          end else if (data == prior_state) begin
            outcome = "before";
            count_before++;
            if (first_before < 0) first_before = fell;
          end else if (data == 32'h0000_0010) begin
            outcome = "in reset";
            count_reset++;
          end else if (data == 32'h0000_0000) begin
            outcome = "after";
            count_after++;
          end else begin
            fail($sformatf("STATUS read, core reset %0d clk edges after its data word: %08h mixes states, expected %08h before, 00000010 in reset, 00000000 after or the error bit",
                           fell, data, prior_state));
          end
          $display("state %08h, reset %2d edges after the data word: header %08h data %08h (%s)", prior_state, fell, header,
                   data, outcome);
          wait_cycles(20);
        end
        $display("state %08h: %0d before, %0d in reset, %0d after, %0d with the error bit", prior_state, count_before,
                 count_reset, count_after, count_error);
        if (count_before == 0 || count_reset + count_error == 0)
          fail($sformatf("state %08h: the sweep did not cross the read's sampling edge", prior_state));
      end
      seed_hold = 0;
      finish_run();
    endtask

    // ==========================================================================
    // slot_order: a subkey job against a short packet's slot fill
    // ==========================================================================

    // Two long packets of the exhausted flow hold back a key load of that
    // flow, whose subkey job then reaches the issue unit within a few cycles
    // of the malformed packet behind them filling a slot. The issue unit
    // must pass the malformed packet before its slot is freed, or the
    // encryption and decryption behind it meet each other's keystream.
    // The rounds send the malformed packet from 0 to 11 cycles after the
    // second long packet ends, which moves its slot fill from one cycle
    // before the subkey job to a few cycles after it.
    static task slot_order_round(input int exhausted, input int encrypt, input int decrypt,
                                 input logic [127:0] decrypt_key, input int key_delay, input int delay);
      int       first;
      in_beat_t beats [$];

      first = packet_next_id;
      send_packet(exhausted, 1'b0, random_bytes(94), random_bytes(991), '0);
      send_packet(exhausted, 1'b0, random_bytes(1), random_bytes(247), '0);

      // key load behind both first beats
      while (packet_next_id < first + 2) @(negedge clk);
      wait_cycles(key_delay);
      load_key(exhausted, rnd128());
      while (key_queue.size() != 0) @(negedge clk);
      if (key_accept_first_id != first + 2 || !packet_is_open)
        fail("bench error: the key load was not taken inside the second long packet");

      // malformed packet, encryption, decryption
      while (packet_is_open) @(negedge clk);
      wait_cycles(delay);
      build_packet(beats, encrypt, 1'b0, random_bytes(20), no_bytes, '0);
      beats[1].keep = 16'h0f0f;
      send_beats(beats);
      send_encrypt(encrypt, random_bytes(38), random_bytes(257));
      send_good_decrypt(decrypt, decrypt_key, random_bytes(71), random_bytes(14), 0);
      wait_idle(20000);
      wait_key_loads(20000);
    endtask

    static task test_slot_order();
      int           exhausted;
      int           encrypt;
      int           decrypt;
      logic [127:0] decrypt_key;
      logic [127:0] word;
      int           rounds;
      int           status_start [8];

      start_run(0, 0, 0, 0);
      watchdog_ns = 100000.0;
      decrypt = 1;
      encrypt = 2;
      exhausted = 4;
      decrypt_key = rnd128();
      word = random_iv_word();
      word[31:0] = 32'hffffffff;
      set_flow(decrypt, decrypt_key, random_iv_word());
      set_flow(encrypt, rnd128(), random_iv_word());
      set_flow(exhausted, rnd128(), word);
      wait_key_loads(20000);

      in_gap_max = 2;
      rounds = 0;
      status_start = status_count;
      for (int delay = 0; delay < 12; delay++) begin
        slot_order_round(exhausted, encrypt, decrypt, decrypt_key, delay % 3, delay);
        rounds++;
      end
      in_gap_max = 0;

      if (status_count[ST_EXHAUSTED] - status_start[ST_EXHAUSTED] != 2 * rounds ||
          status_count[ST_MALFORMED] - status_start[ST_MALFORMED] != rounds ||
          status_count[ST_PASS] - status_start[ST_PASS] != 2 * rounds)
        fail("bench error: the rounds did not give the planned statuses");
      finish_run();
    endtask

    // ==========================================================================
    // Dispatch
    // ==========================================================================

    static task run_test(input string name);
      case (name)
        "kat":         test_kat();
        "workload":    test_workload();
        "random":      test_random();
        "malformed":   test_malformed();
        "keyload":     test_keyload();
        "errors":      test_errors();
        "core_reset":  test_core_reset();
        "ring_reset":  test_ring_reset();
        "both_resets": test_both_resets();
        "ring_iv":     test_ring_iv();
        "reseed":      test_reseed();
        "seeds":       test_seeds();
        "revoke":        test_revoke();
        "revoke_stall":  test_revoke_stall();
        "revoke_resets": test_revoke_resets();
        "status_reset":  test_status_reset();
        "slot_order":    test_slot_order();
        default:       fail($sformatf("unknown test %s", name));
      endcase
    endtask
