// ============================================================================
// aydin_gcm_tb.sv
// Self-checking top-level testbench of the engine
// ============================================================================

`timescale 1ns/1ps

module aydin_gcm_tb;

  `include "gcm_ref.svh"

  // empty byte string
  ref_bytes_t no_bytes;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;

  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic [11:0]  s_axis_tuser;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  wire          s_axis_tready;

  wire  [127:0] m_axis_tdata;
  wire  [15:0]  m_axis_tkeep;
  wire  [14:0]  m_axis_tuser;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  logic         m_axis_tready;

  logic [127:0] key_share0;
  logic [127:0] key_share1;
  logic [7:0]   key_flow;
  logic         key_valid;
  wire          key_ready;

  logic [63:0]  seed_data;
  logic         seed_valid;
  wire          seed_ready;

  logic [31:0]  ring_in_data;
  logic         ring_in_valid;
  wire          ring_in_ready;
  wire  [31:0]  ring_out_data;
  wire          ring_out_valid;
  logic         ring_out_ready;

  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic         scan_enable;
  logic         scan_mode;

  aydin_gcm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .key_share0     (key_share0),
    .key_share1     (key_share1),
    .key_flow       (key_flow),
    .key_valid      (key_valid),
    .key_ready      (key_ready),
    .seed_data      (seed_data),
    .seed_valid     (seed_valid),
    .seed_ready     (seed_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode)
  );

  // ==========================================================================
  // Constants of the interface
  // ==========================================================================

  localparam int SEG_AD   = 0;
  localparam int SEG_TEXT = 1;
  localparam int SEG_TAG  = 2;

  localparam int ST_PASS      = 0;
  localparam int ST_TAG_FAIL  = 1;
  localparam int ST_NO_KEY    = 2;
  localparam int ST_EXHAUSTED = 3;
  localparam int ST_MALFORMED = 4;

  localparam logic [1:0] OP_READ       = 2'b00;
  localparam logic [1:0] OP_WRITE      = 2'b01;
  localparam logic [1:0] OP_READ_RESP  = 2'b10;
  localparam logic [1:0] OP_WRITE_RESP = 2'b11;

  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_STATUS      = 16'h0001;
  localparam logic [15:0] REG_FLOW_SELECT = 16'h0002;
  localparam logic [15:0] REG_RESEED      = 16'h0003;
  localparam logic [15:0] REG_IV_DATA0    = 16'h0004;
  localparam logic [15:0] REG_IV_COMMAND  = 16'h0008;
  localparam logic [15:0] REG_KEY_COMMAND = 16'h0009;
  localparam logic [31:0] ID_VALUE        = 32'h47434D01;

  localparam int MAX_BYTES        = 2048;
  localparam int MAX_BEATS_ENC    = 129;
  localparam int MAX_BEATS_DEC    = 130;
  localparam int SEED_WORDS       = 8;
  localparam int RESEED_DEFAULT   = 20;
  localparam real RESET_MIN_CLK   = 16.0;
  localparam real RESET_MIN_RING  = 4.0;

  localparam int REVOKE_EITHER   = 0;
  localparam int REVOKE_EXECUTED = 1;
  localparam int REVOKE_REFUSED  = 2;

  // ==========================================================================
  // Run control, random numbers, failure
  // ==========================================================================

  string        test_name;
  string        test_list;
  bit           last_test;
  real          test_start_ns;
  int unsigned  run_seed;
  longint unsigned random_state;
  longint unsigned seed_stream_state;
  longint       cycle;
  real          watchdog_ns;
  bit           finished;

  function automatic longint unsigned xorshift(inout longint unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic int unsigned rnd();
    longint unsigned v;
    v = xorshift(random_state);
    return v[63:32];
  endfunction

  function automatic int rnd_below(input int n);
    if (n <= 1) return 0;
    return int'(rnd() % n);
  endfunction

  function automatic int rnd_range(input int low, input int high);
    return low + rnd_below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return rnd_below(100) < percent;
  endfunction

  function automatic logic [127:0] rnd128();
    return {rnd(), rnd(), rnd(), rnd()};
  endfunction

  function automatic void fail(input string message);
    if (!finished) begin
      $display("BENCH FAIL test=%s time=%0.3f ns cycle=%0d: %s", test_name, $realtime, cycle, message);
      finished = 1;
      $fatal(1, "testbench check failed");
    end
  endfunction

  function automatic string hex128(input logic [127:0] v);
    return $sformatf("%032h", v);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns;
  real ring_period_ns;
  real ring_phase_ns;

  // periods and phase are set by the run at time 0
  initial begin : clock_core
    int total_ps;
    int high_ps;
    clk = 1'b0;
    #1;
    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = total_ps / 2;
    forever begin
      clk = 1'b1;
      #(high_ps * 0.001);
      clk = 1'b0;
      #((total_ps - high_ps) * 0.001);
    end
  end

  initial begin : clock_ring
    ring_clk = 1'b0;
    #1;
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  // ==========================================================================
  // Beats and port state
  // ==========================================================================

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic [14:0]  user;
    logic         last;
  } out_beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic [11:0]  user;
    logic         last;
  } in_beat_t;

  typedef struct packed {
    logic [7:0]   flow;
    logic [127:0] key;
  } key_request_t;

  in_beat_t     in_queue [$];
  bit           in_taken;
  int           in_gap_pct;
  int           in_gap_max;
  int           in_pause;
  int           out_stall_pct;
  key_request_t key_queue [$];
  bit           key_taken;
  int           key_gap_pct;
  bit           pair_key_with_first;
  int           same_edge_loads;
  bit           seed_taken;
  bit           seed_hold;
  int           seed_answer_pct;
  int           seed_words;
  int           seed_window_words;
  longint       seed_rise_cycle [$];
  int           seed_window_count [$];
  bit           seed_in_request;
  longint       seed_seventh_cycle;
  longint       seed_eighth_cycle;
  longint       key_accept_cycle;
  longint       key_reference_cycle;
  int           key_accept_first_id;
  int           key_earlier_left;
  int           key_load_flow;
  longint       key_wait_worst;
  bit           key_waiting;
  bit           key_bound_check;
  bit           out_prev_stalled;
  out_beat_t    out_prev_beat;

  // ==========================================================================
  // Model state of the engine
  // ==========================================================================

  // key assignment for packets starting now
  bit           model_key_valid [256];
  logic [127:0] model_key       [256];

  // IV word that each flow's next packet will fetch, as the sequences plan it
  logic [127:0] plan_iv         [256];

  // IV word of each flow and a ring write that may race packet fetches
  bit           iv_known        [256];
  logic [127:0] iv_word         [256];
  bit           pend_valid      [256];
  logic [127:0] pend_word       [256];
  longint       pend_done_cycle [256];
  int           outstanding     [256];

  // a revoke sent on the ring, and what the ports showed of it
  class Revoke;
    int     flow;
    int     frame;
    longint registered;
    bit     ready_at_send;
    int     loads_at_send;
    bit     answered;
    bit     refused;
    bit     load_seen;
    bit     core_reset;
    bit     no_key_seen;

    function new(input int flow_number);
      flow = flow_number;
      frame = -1;
      registered = -1;
      ready_at_send = 0;
      loads_at_send = 0;
      answered = 0;
      refused = 0;
      load_seen = 0;
      core_reset = 0;
      no_key_seen = 0;
    endfunction
  endclass

  // packets that leave through the egress, in order
  class Packet;
    int           id;
    int           flow;
    bit           decrypt;
    bit           malformed;
    bit           has_key;
    logic [127:0] key;
    bit           empty;
    bit           has_tag;
    logic [127:0] tag;
    longint       first_cycle;
    int           beats;
    int           bytes;
    int           last_segment;
    bit           last_partial;
    logic [127:0] ad_data   [$];
    logic [15:0]  ad_keep   [$];
    logic [127:0] text_data [$];
    logic [15:0]  text_keep [$];
    Revoke        revoke;

    function new();
      revoke = null;
      id = 0;
      flow = 0;
      decrypt = 0;
      malformed = 0;
      has_key = 0;
      key = '0;
      empty = 0;
      has_tag = 0;
      tag = '0;
      first_cycle = 0;
      beats = 0;
      bytes = 0;
      last_segment = 0;
      last_partial = 0;
    endfunction
  endclass

  class Candidate;
    bit           uses_iv;
    bit           from_pending;
    bit           write_back;
    logic [127:0] word;
    int           status;
    bit           revoked;
    out_beat_t    beats [$];
  endclass

  Packet        open_packet;
  bit           packet_is_open;
  bit           egress_is_open;
  Packet        packet_queue [$];
  int           packet_next_id;
  int           dropped_beats;

  Candidate     candidates [$];
  Packet        egress_packet;
  int           egress_index;
  int           egress_done_count;
  int           status_count [8];
  int           iv_outcome_old;
  int           iv_outcome_new;

  // revoke frame awaiting its answer, and each flow's open revoke window
  Revoke        revoke_open;
  Revoke        revoke_window [256];
  int           loads_accepted;
  longint       last_load_cycle;
  longint       key_offer_cycle;
  bit           key_ready_seen;
  bit           key_load_seen;
  bit           key_valid_seen;
  int           next_id_seen;
  bit           key_waiting_revoke;
  longint       revoke_end_cycle;
  int           revoke_outcome_old;
  int           revoke_outcome_none;

  // record of egress beats and packet ends
  bit           egress_log_on;
  out_beat_t    egress_log [$];
  longint       egress_end_cycle [$];

  function automatic void model_power_up();
    foreach (model_key_valid[f]) begin
      model_key_valid[f] = 0;
      model_key[f] = '0;
      iv_known[f] = 0;
      iv_word[f] = '0;
      pend_valid[f] = 0;
      pend_word[f] = '0;
      pend_done_cycle[f] = -1;
      outstanding[f] = 0;
    end
    open_packet = null;
    packet_is_open = 0;
    packet_queue = {};
    candidates = {};
    egress_packet = null;
    egress_is_open = 0;
    packet_next_id = 0;
    dropped_beats = 0;
    egress_index = 0;
    egress_done_count = 0;
    foreach (status_count[i]) status_count[i] = 0;
    iv_outcome_old = 0;
    iv_outcome_new = 0;
    foreach (revoke_window[f]) revoke_window[f] = null;
    revoke_open = null;
    loads_accepted = 0;
    last_load_cycle = -1;
    key_offer_cycle = -1;
    key_ready_seen = 0;
    key_load_seen = 0;
    key_valid_seen = 0;
    next_id_seen = 0;
    key_waiting_revoke = 0;
    revoke_end_cycle = -1;
    revoke_outcome_old = 0;
    revoke_outcome_none = 0;
    egress_log_on = 0;
    egress_log = {};
    egress_end_cycle = {};
  endfunction

  // Core reset loses every packet in flight. Their IV words may or may not have
  // been written back, so flows that had packets in flight become unknown.
  function automatic void model_core_reset();
    foreach (model_key_valid[f]) begin
      model_key_valid[f] = 0;
      if (outstanding[f] != 0 || pend_valid[f]) iv_known[f] = 0;
      pend_valid[f] = 0;
      outstanding[f] = 0;
    end
    open_packet = null;
    packet_is_open = 0;
    packet_queue = {};
    candidates = {};
    egress_packet = null;
    egress_is_open = 0;
    key_waiting = 0;
    key_waiting_revoke = 0;
    key_ready_seen = 0;
    foreach (revoke_window[f]) revoke_window[f] = null;
    if (revoke_open != null) revoke_open.core_reset = 1;
  endfunction

  // ==========================================================================
  // Beat formats
  // ==========================================================================

  // IV = base ^ counter as a 96-bit number, IV byte 0 = most significant byte
  function automatic logic [95:0] iv_of_word(input logic [127:0] word);
    return word[127:32] ^ {64'b0, word[31:0]};
  endfunction

  function automatic logic [127:0] keep_mask(input logic [15:0] keep);
    logic [127:0] m;
    for (int i = 0; i < 16; i++)
      m[8 * i +: 8] = keep[i] ? 8'hff : 8'h00;
    return m;
  endfunction

  function automatic int keep_count(input logic [15:0] keep);
    int n;
    n = 0;
    for (int i = 0; i < 16; i++)
      n += keep[i];
    return n;
  endfunction

  function automatic bit keep_contiguous(input logic [15:0] keep);
    return keep == ((17'd1 << keep_count(keep)) - 17'd1);
  endfunction

  function automatic logic [14:0] egress_user(input int flow, input bit decrypt, input int segment,
                                              input int status, input bit first);
    return {first, 3'(status), 2'(segment), decrypt, 8'(flow)};
  endfunction

  // statuses 010, 011 and 100 leave as one closing beat
  function automatic out_beat_t short_beat(input Packet p, input int status);
    out_beat_t b;
    b.data = '0;
    b.keep = 16'hffff;
    b.user = egress_user(p.flow, p.decrypt, SEG_TAG, status, 1'b1);
    b.last = 1'b1;
    return b;
  endfunction

  // ==========================================================================
  // Ingress framing model
  // ==========================================================================

  function automatic bit beat_malformed(input Packet p, input bit first_of_packet, input int flow,
                                        input bit decrypt, input int segment, input logic [15:0] keep,
                                        input bit last);
    if (!first_of_packet && (flow != p.flow || decrypt != p.decrypt)) return 1;
    if (segment == 3) return 1;
    if (!keep_contiguous(keep)) return 1;
    if (p.beats >= (p.decrypt ? MAX_BEATS_DEC : MAX_BEATS_ENC) && !last) return 1;
    if (keep == 16'h0000) begin
      if (!first_of_packet || segment != SEG_AD) return 1;
      if (!p.decrypt && !last) return 1;
    end
    if (p.empty && segment != SEG_TAG) return 1;
    if (segment == SEG_TAG) begin
      if (!p.decrypt || keep != 16'hffff || !last) return 1;
      if (first_of_packet) return 1;
    end else if (p.decrypt && last) begin
      return 1;
    end
    if (!first_of_packet) begin
      if (segment < p.last_segment) return 1;
      if (segment == p.last_segment && p.last_partial) return 1;
    end
    if (segment != SEG_TAG && p.bytes + keep_count(keep) > MAX_BYTES) return 1;
    return 0;
  endfunction

  function automatic void close_packet(input bit malformed);
    Packet p;
    p = open_packet;
    p.malformed = malformed;
    packet_queue.push_back(p);
    open_packet = null;
    packet_is_open = 0;
  endfunction

  function automatic void ingress_beat(input logic [127:0] data, input logic [15:0] keep,
                                       input logic [11:0] user, input logic last);
    int    flow;
    bit    decrypt;
    int    segment;
    bit    first;
    bit    first_of_packet;
    Packet p;

    flow = int'(user[7:0]);
    decrypt = user[8];
    segment = int'(user[10:9]);
    first = user[11];

    if (packet_is_open && first) close_packet(1);

    first_of_packet = 0;
    if (!packet_is_open) begin
      if (!first) begin
        dropped_beats++;
        return;
      end
      p = new;
      p.id = packet_next_id++;
      p.flow = flow;
      p.decrypt = decrypt;
      p.has_key = model_key_valid[flow];
      p.key = model_key[flow];
      p.revoke = revoke_window[flow];
      p.first_cycle = cycle;
      p.last_segment = SEG_AD;
      outstanding[flow]++;
      open_packet = p;
      packet_is_open = 1;
      first_of_packet = 1;
    end

    p = open_packet;
    p.beats++;
    if (beat_malformed(p, first_of_packet, flow, decrypt, segment, keep, last)) begin
      close_packet(1);
      return;
    end

    if (segment == SEG_AD && keep == 16'h0000) begin
      p.empty = 1;
    end else if (segment == SEG_AD) begin
      p.ad_data.push_back(data);
      p.ad_keep.push_back(keep);
    end else if (segment == SEG_TEXT) begin
      p.text_data.push_back(data);
      p.text_keep.push_back(keep);
    end else begin
      p.tag = data;
      p.has_tag = 1;
    end
    if (segment != SEG_TAG) p.bytes += keep_count(keep);
    p.last_segment = segment;
    p.last_partial = keep != 16'hffff;

    if (last) close_packet(0);
  endfunction

  // ==========================================================================
  // Egress expectation
  // ==========================================================================

  function automatic void beats_to_bytes(input logic [127:0] data [$], input logic [15:0] keep [$],
                                         output ref_bytes_t bytes);
    bytes = {};
    foreach (data[i])
      for (int j = 0; j < keep_count(keep[i]); j++)
        bytes.push_back(data[i][8 * j +: 8]);
  endfunction

  function automatic Candidate make_candidate(input Packet p, input bit uses_iv, input logic [127:0] word,
                                              input bit from_pending);
    Candidate   c;
    ref_bytes_t ad;
    ref_bytes_t text;
    ref_bytes_t result;
    logic [127:0] tag;
    logic [127:0] data;
    int         offset;
    out_beat_t  b;

    c = new;
    c.uses_iv = uses_iv;
    c.word = word;
    c.from_pending = from_pending;
    c.write_back = 0;
    c.revoked = 0;

    if (p.malformed) c.status = ST_MALFORMED;
    else if (!p.has_key) c.status = ST_NO_KEY;
    else if (word[31:0] == 32'hffffffff) c.status = ST_EXHAUSTED;
    else c.status = ST_PASS;

    if (c.status != ST_PASS) begin
      c.beats.push_back(short_beat(p, c.status));
      return c;
    end

    c.write_back = 1;
    beats_to_bytes(p.ad_data, p.ad_keep, ad);
    beats_to_bytes(p.text_data, p.text_keep, text);
    ref_gcm(p.key, iv_of_word(word), p.decrypt, ad, text, result, tag);
    if (p.decrypt && ref_swap(tag) != p.tag) c.status = ST_TAG_FAIL;

    if (!p.empty) begin
      foreach (p.ad_data[i]) begin
        b.data = p.ad_data[i] & keep_mask(p.ad_keep[i]);
        b.keep = p.ad_keep[i];
        b.user = egress_user(p.flow, p.decrypt, SEG_AD, c.status, c.beats.size() == 0);
        b.last = 1'b0;
        c.beats.push_back(b);
      end
      offset = 0;
      foreach (p.text_data[i]) begin
        data = '0;
        for (int j = 0; j < keep_count(p.text_keep[i]); j++)
          data[8 * j +: 8] = result[offset + j];
        offset += keep_count(p.text_keep[i]);
        b.data = c.status == ST_PASS ? data : '0;
        b.keep = p.text_keep[i];
        b.user = egress_user(p.flow, p.decrypt, SEG_TEXT, c.status, c.beats.size() == 0);
        b.last = 1'b0;
        c.beats.push_back(b);
      end
    end
    b.data = p.decrypt ? '0 : ref_swap(tag);
    b.keep = 16'hffff;
    b.user = egress_user(p.flow, p.decrypt, SEG_TAG, c.status, c.beats.size() == 0);
    b.last = 1'b1;
    c.beats.push_back(b);
    return c;
  endfunction

  // A packet of a revoked flow keeps the old key if its first beat came at
  // the registering edge or before. Where that edge was not seen, a packet
  // between the command's data word and its answer may take either, in
  // arrival order.
  function automatic void revoke_choices(input Packet p, output bit allow_old, output bit allow_none);
    Revoke command;
    command = p.revoke;
    allow_old = 1;
    allow_none = 0;
    if (command.refused) return;
    if (command.registered >= 0) begin
      allow_old = p.first_cycle <= command.registered;
      allow_none = !allow_old;
      return;
    end
    if (!ring_sent_cycle.exists(command.frame) || p.first_cycle < ring_sent_cycle[command.frame]) return;
    allow_none = 1;
    allow_old = !command.no_key_seen;
  endfunction

  // Every IV word the packet may have fetched gives one candidate. A ring write
  // still in flight may land before or after the fetch.
  function automatic void start_egress_packet();
    Packet    p;
    Candidate c;
    bit       allow_old;
    bit       allow_none;
    p = packet_queue.pop_front();
    egress_packet = p;
    egress_is_open = 1;
    egress_index = 0;
    candidates = {};
    if (p.malformed || !p.has_key) begin
      candidates.push_back(make_candidate(p, 0, '0, 0));
      return;
    end
    allow_old = 1;
    allow_none = 0;
    if (p.revoke != null) revoke_choices(p, allow_old, allow_none);
    if (allow_none) begin
      p.has_key = 0;
      c = make_candidate(p, 0, '0, 0);
      p.has_key = 1;
      c.revoked = 1;
      candidates.push_back(c);
    end
    if (!allow_old) return;
    if (pend_valid[p.flow]) begin
      candidates.push_back(make_candidate(p, 1, pend_word[p.flow], 1));
      if (iv_known[p.flow] && !(pend_done_cycle[p.flow] >= 0 && p.first_cycle > pend_done_cycle[p.flow]))
        candidates.push_back(make_candidate(p, 1, iv_word[p.flow], 0));
    end else begin
      if (!iv_known[p.flow])
        fail($sformatf("bench error: packet %0d on flow %0d whose IV word is not known", p.id, p.flow));
      candidates.push_back(make_candidate(p, 1, iv_word[p.flow], 0));
    end
  endfunction

  function automatic void finish_egress_packet(input Candidate c);
    Packet p;
    int    f;
    p = egress_packet;
    f = p.flow;
    status_count[c.status]++;
    if (p.revoke != null && p.has_key && !p.malformed) begin
      if (c.revoked) begin
        p.revoke.no_key_seen = 1;
        revoke_outcome_none++;
      end else begin
        revoke_outcome_old++;
      end
    end
    if (c.uses_iv) begin
      if (c.from_pending) begin
        pend_valid[f] = 0;
        iv_known[f] = 1;
        iv_outcome_new++;
      end else if (pend_valid[f]) begin
        iv_outcome_old++;
      end
      iv_word[f] = c.word;
      if (c.write_back) iv_word[f][31:0] = c.word[31:0] + 32'd1;
    end
    if (key_waiting && f == key_load_flow && p.id < key_accept_first_id) begin
      key_reference_cycle = cycle;
      key_earlier_left--;
    end
    outstanding[f]--;
    if (pend_valid[f] && pend_done_cycle[f] >= 0 && outstanding[f] == 0) begin
      iv_word[f] = pend_word[f];
      iv_known[f] = 1;
      pend_valid[f] = 0;
    end
    egress_end_cycle.push_back(cycle);
    egress_done_count++;
    egress_packet = null;
    egress_is_open = 0;
    candidates = {};
  endfunction

  function automatic string beat_text(input out_beat_t b);
    return $sformatf("data=%032h keep=%04h flow=%0d dir=%0d seg=%0d status=%0d first=%0d last=%0d",
                     b.data, b.keep, b.user[7:0], b.user[8], b.user[10:9], b.user[13:11], b.user[14], b.last);
  endfunction

  function automatic void egress_beat(input out_beat_t got);
    Candidate kept [$];
    if (egress_log_on) egress_log.push_back(got);
    if (!egress_is_open) begin
      if (packet_queue.size() == 0) fail($sformatf("egress beat with no packet expected: %s", beat_text(got)));
      start_egress_packet();
    end
    kept = {};
    foreach (candidates[i])
      if (egress_index < candidates[i].beats.size() && candidates[i].beats[egress_index] == got)
        kept.push_back(candidates[i]);
    if (kept.size() == 0) begin
      Candidate c;
      c = candidates[0];
      fail($sformatf("egress mismatch, packet %0d (flow %0d, %s) beat %0d\n  expected %s\n  got      %s",
                     egress_packet.id, egress_packet.flow, egress_packet.decrypt ? "decrypt" : "encrypt",
                     egress_index,
                     egress_index < c.beats.size() ? beat_text(c.beats[egress_index]) : "no further beat",
                     beat_text(got)));
    end
    candidates = kept;
    egress_index++;
    if (got.last) finish_egress_packet(candidates[0]);
  endfunction

  // ==========================================================================
  // Port drivers and monitors on clk
  // ==========================================================================

  // drivers change inputs on the falling edge only
  always @(negedge clk) begin
    bit present_beat;
    bit present_key;

    if (in_taken) begin
      void'(in_queue.pop_front());
      s_axis_tvalid = 1'b0;
      in_taken = 0;
      in_pause = rnd_below(in_gap_max + 1);
    end
    if (key_taken) begin
      void'(key_queue.pop_front());
      key_valid = 1'b0;
      key_taken = 0;
    end
    if (seed_taken) begin
      seed_valid = 1'b0;
      seed_taken = 0;
    end

    present_beat = !s_axis_tvalid && in_queue.size() != 0 && in_pause == 0 && !chance(in_gap_pct);
    if (in_pause > 0) in_pause--;
    present_key = !key_valid && key_queue.size() != 0 && !chance(key_gap_pct);
    if (pair_key_with_first && present_key) begin
      present_key = present_beat && in_queue[0].user[11] && key_ready && s_axis_tready;
      present_beat = present_key;
    end

    if (present_beat) begin
      s_axis_tdata = in_queue[0].data;
      s_axis_tkeep = in_queue[0].keep;
      s_axis_tuser = in_queue[0].user;
      s_axis_tlast = in_queue[0].last;
      s_axis_tvalid = 1'b1;
    end else if (!s_axis_tvalid) begin
      s_axis_tdata = rnd128();
      s_axis_tkeep = 16'(rnd());
      s_axis_tuser = 12'(rnd());
      s_axis_tlast = rnd() % 2;
    end

    if (present_key) begin
      key_share0 = rnd128();
      key_share1 = ref_swap(key_queue[0].key) ^ key_share0;
      key_flow = key_queue[0].flow;
      key_valid = 1'b1;
    end else if (!key_valid) begin
      key_share0 = rnd128();
      key_share1 = rnd128();
      key_flow = 8'(rnd());
    end

    if (!seed_valid && seed_ready && !seed_hold && chance(seed_answer_pct)) begin
      seed_data = {xorshift(seed_stream_state)};
      seed_valid = 1'b1;
    end else if (!seed_valid) begin
      seed_data = {rnd(), rnd()};
    end

    m_axis_tready = !chance(out_stall_pct);
  end

  // handshakes are judged on the rising edge from the values before it
  always @(posedge clk) begin
    out_beat_t got;
    cycle++;

    if (rst_n && s_axis_tvalid && s_axis_tready) begin
      in_taken = 1;
      ingress_beat(s_axis_tdata, s_axis_tkeep, s_axis_tuser, s_axis_tlast);
    end

    // a load completes when key_ready rises, even if the next load is taken
    // at once
    if (key_waiting && key_ready && cycle == key_accept_cycle + 1) begin
      fail("key_ready still high in the cycle after a key load was accepted");
    end else if (key_waiting && key_ready) begin
      longint waited;
      waited = key_earlier_left > 0 ? 0 : cycle - key_reference_cycle;
      if (waited > key_wait_worst) key_wait_worst = waited;
      if (key_bound_check && waited > 1000)
        fail($sformatf("%s of flow %0d completed %0d cycles after its acceptance or its flow's last earlier packet",
                       key_waiting_revoke ? "revoke" : "key load", key_load_flow, waited));
      if (key_waiting_revoke) revoke_end_cycle = cycle;
      key_waiting = 0;
      key_waiting_revoke = 0;
    end

    // after the ingress, so a first beat on the same edge keeps the old key
    if (rst_n && key_valid && key_ready) begin
      key_taken = 1;
      if (s_axis_tvalid && s_axis_tready && s_axis_tuser[11]) same_edge_loads++;
      model_key_valid[key_flow] = 1;
      model_key[key_flow] = ref_swap(key_share0 ^ key_share1);
      key_accept_cycle = cycle;
      key_reference_cycle = cycle;
      key_accept_first_id = packet_next_id;
      key_earlier_left = outstanding[key_flow];
      key_load_flow = key_flow;
      key_waiting = 1;
      loads_accepted++;
      last_load_cycle = cycle;
      if (revoke_window[key_flow] != null) begin
        revoke_window[key_flow].load_seen = 1;
        revoke_window[key_flow] = null;
      end
    end
    if (rst_n && key_valid && !key_valid_seen) key_offer_cycle = cycle;

    // key_ready falling without a load marks a revoke registered at the
    // edge before
    if (rst_n && key_ready_seen && !key_ready && !key_load_seen) revoke_registered();
    key_ready_seen = rst_n && key_ready;
    key_load_seen = rst_n && key_valid && key_ready;
    key_valid_seen = rst_n && key_valid && !key_taken;
    next_id_seen = packet_next_id;

    // Within a request seed_ready stays high until the edge after the
    // seventh word, is then high in every second cycle, and falls at the
    // edge that takes the eighth.
    if (rst_n && seed_in_request && seed_window_words < SEED_WORDS - 1 && !seed_ready)
      fail($sformatf("seed_ready fell after %0d words of a request", seed_window_words));
    if (rst_n && seed_in_request && seed_window_words == SEED_WORDS - 1
        && seed_ready != ((cycle - seed_seventh_cycle) % 2 == 1))
      fail($sformatf("seed_ready %0d in cycle %0d after the seventh word, expected high in odd cycles only",
                     seed_ready, cycle - seed_seventh_cycle));
    if (rst_n && seed_ready && cycle == seed_eighth_cycle + 1)
      fail("seed_ready still high in the cycle after the eighth word");

    // a request starts when seed_ready rises after the last one took its
    // eight words
    if (rst_n && seed_ready && !seed_in_request) begin
      seed_rise_cycle.push_back(cycle);
      seed_window_words = 0;
      seed_in_request = 1;
    end
    if (rst_n && seed_valid && seed_ready) begin
      seed_taken = 1;
      seed_words++;
      seed_window_words++;
      if (seed_window_words == SEED_WORDS - 1) seed_seventh_cycle = cycle;
      if (seed_window_words == SEED_WORDS) begin
        seed_window_count.push_back(seed_window_words);
        seed_eighth_cycle = cycle;
        seed_in_request = 0;
      end
    end

    if (out_prev_stalled && rst_n) begin
      got = '{m_axis_tdata, m_axis_tkeep, m_axis_tuser, m_axis_tlast};
      if (!m_axis_tvalid || got != out_prev_beat)
        fail($sformatf("egress beat changed while stalled\n  was %s\n  now %s valid=%0d",
                       beat_text(out_prev_beat), beat_text(got), m_axis_tvalid));
    end
    out_prev_stalled = rst_n && m_axis_tvalid && !m_axis_tready;
    out_prev_beat = '{m_axis_tdata, m_axis_tkeep, m_axis_tuser, m_axis_tlast};

    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      got = '{m_axis_tdata, m_axis_tkeep, m_axis_tuser, m_axis_tlast};
      egress_beat(got);
    end
  end

  // ==========================================================================
  // Ring node driver and monitor on ring_clk
  // ==========================================================================

  class RingExpect;
    int          id;
    logic [31:0] header;
    logic [31:0] data;
    bit          check_data;
    bit          any_error;
    Revoke       revoke;
  endclass

  logic [31:0]  ring_tx_queue [$];
  int           ring_tx_tag [$];
  bit           ring_tx_taken;
  int           ring_gap_pct;
  int           ring_stall_pct;
  RingExpect    ring_expect_queue [$];
  int           ring_next_id;
  bit           ring_have_header;
  logic [31:0]  ring_header_got;
  logic [31:0]  ring_result_header [int];
  logic [31:0]  ring_result_data [int];
  bit           ring_lost [int];
  real          ring_sent_time [int];
  real          ring_header_sent_time [int];
  longint       ring_sent_cycle [int];
  real          ring_result_time [int];
  longint       ring_result_cycle [int];
  bit           ring_latency_check;
  int           ring_release_offered;

  always @(negedge ring_clk) begin
    if (ring_tx_taken) begin
      void'(ring_tx_queue.pop_front());
      void'(ring_tx_tag.pop_front());
      ring_in_valid = 1'b0;
      ring_tx_taken = 0;
    end
    if (!ring_in_valid && ring_tx_queue.size() != 0 && !chance(ring_gap_pct)) begin
      ring_in_data = ring_tx_queue[0];
      ring_in_valid = 1'b1;
    end else if (!ring_in_valid) begin
      ring_in_data = rnd();
    end
    ring_out_ready = !chance(ring_stall_pct);
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_in_valid && ring_in_ready) begin
      ring_tx_taken = 1;
      if (ring_tx_tag[0] >= 0) begin
        ring_sent_time[ring_tx_tag[0]] = $realtime;
        ring_sent_cycle[ring_tx_tag[0]] = cycle;
        if (revoke_open != null && revoke_open.frame == ring_tx_tag[0]) begin
          revoke_open.ready_at_send = rst_n && key_ready_seen && key_ready;
          revoke_open.loads_at_send = loads_accepted;
        end
      end else begin
        ring_header_sent_time[-2 - ring_tx_tag[0]] = $realtime;
      end
    end
    if (ring_rst_n && ring_out_valid && ring_out_ready) begin
      if (!ring_have_header) begin
        ring_header_got = ring_out_data;
        ring_have_header = 1;
      end else begin
        RingExpect e;
        ring_have_header = 0;
        if (ring_expect_queue.size() == 0)
          fail($sformatf("ring frame with none expected: header %08h data %08h", ring_header_got, ring_out_data));
        e = ring_expect_queue.pop_front();
        if (e.any_error) e.header[23] = ring_header_got[23];
        if (ring_header_got != e.header || (e.check_data && ring_out_data != e.data))
          fail($sformatf("ring frame %0d mismatch\n  expected header %08h data %s\n  got      header %08h data %08h",
                         e.id, e.header, e.check_data ? $sformatf("%08h", e.data) : "any", ring_header_got,
                         ring_out_data));
        ring_result_header[e.id] = ring_header_got;
        ring_result_data[e.id] = ring_out_data;
        ring_result_time[e.id] = $realtime;
        ring_result_cycle[e.id] = cycle;
        if (e.revoke != null) revoke_answered(e.revoke, ring_header_got[23]);
      end
    end
  end

  // the neighbour loses its frames in flight with the node
  always @(negedge ring_rst_n) begin
    ring_tx_queue = {};
    ring_tx_tag = {};
    ring_in_valid = 1'b0;
    ring_tx_taken = 0;
    ring_have_header = 0;
    foreach (ring_expect_queue[i]) ring_lost[ring_expect_queue[i].id] = 1;
    ring_expect_queue = {};
  end

  function automatic logic [31:0] ring_header(input logic [1:0] op, input int hop, input bit error,
                                              input logic [15:0] address);
    return {op, 6'(hop), error, 7'b0, address};
  endfunction

  // one frame; its expected answer joins the queue in order
  function automatic int ring_send(input logic [1:0] op, input int hop, input logic [15:0] address,
                                   input logic [31:0] data, input bit error, input bit check_data,
                                   input logic [31:0] expect_data);
    RingExpect   e;
    int          id;
    logic [31:0] header;
    id = ring_next_id++;
    e = new;
    e.id = id;
    e.any_error = 0;
    e.revoke = null;

    // frames that pass carry noise in the error and reserved bits, and the
    // error bit of a request for this node is ignored
    header = ring_header(op, hop, 1'b0, address);
    if (op[1] || hop != 0) header[23:16] = 8'(rnd());
    else header[23] = rnd() % 2;
    ring_tx_queue.push_back(header);
    ring_tx_tag.push_back(-2 - id);
    ring_tx_queue.push_back(data);
    ring_tx_tag.push_back(id);

    if (op[1]) begin
      e.header = header;
      e.data = data;
      e.check_data = 1;
    end else if (hop != 0) begin
      e.header = {op, 6'(hop - 1), header[23:0]};
      e.data = data;
      e.check_data = 1;
    end else begin
      e.header = ring_header(op == OP_READ ? OP_READ_RESP : OP_WRITE_RESP, 0, error, address);
      e.data = op == OP_WRITE || error ? data : expect_data;
      e.check_data = op == OP_WRITE || error || check_data;
    end
    ring_expect_queue.push_back(e);
    return id;
  endfunction

  // a lone frame with ring_out_ready high is answered within 64 clk plus 16
  // ring_clk cycles of its data word
  function automatic void check_ring_latency(input int id);
    real latency;
    if (!ring_latency_check || !ring_result_time.exists(id)) return;
    latency = ring_result_time[id] - ring_sent_time[id];
    if (latency > 64.0 * period_ns + 17.0 * ring_period_ns)
      fail($sformatf("ring frame %0d answered %0.1f ns after its data word", id, latency));
  endfunction

  // a ring IV write that may race packets of the flow
  function automatic void iv_write_started(input int flow, input logic [127:0] word);
    pend_valid[flow] = 1;
    pend_word[flow] = word;
    pend_done_cycle[flow] = -1;
  endfunction

  function automatic void iv_write_done(input int flow, input longint answer_cycle);
    if (!pend_valid[flow]) return;
    pend_done_cycle[flow] = answer_cycle;
    if (outstanding[flow] == 0) begin
      iv_word[flow] = pend_word[flow];
      iv_known[flow] = 1;
      pend_valid[flow] = 0;
    end
  endfunction

  // ==========================================================================
  // Revokes
  // ==========================================================================

  // packets of the flow still in flight whose first beat came before a limit
  function automatic int count_earlier(input int flow, input int id_limit);
    int n;
    n = 0;
    if (packet_is_open && open_packet.flow == flow && open_packet.id < id_limit) n++;
    if (egress_is_open && egress_packet.flow == flow && egress_packet.id < id_limit) n++;
    foreach (packet_queue[i])
      if (packet_queue[i].flow == flow && packet_queue[i].id < id_limit) n++;
    return n;
  endfunction

  // The erase is timed like a key load, from the registering edge.
  function automatic void revoke_registered();
    Revoke  command;
    longint registered;
    command = revoke_open;
    registered = cycle - 1;
    if (command == null || command.registered >= 0)
      fail($sformatf("key_ready fell after edge %0d with no key load and no revoke to explain it", registered));
    if (!ring_sent_cycle.exists(command.frame))
      fail($sformatf("key_ready fell after edge %0d, before the revoke's data word was taken", registered));
    command.registered = registered;
    key_waiting = 1;
    key_waiting_revoke = 1;
    key_load_flow = command.flow;
    key_accept_cycle = registered;
    key_reference_cycle = registered;
    key_accept_first_id = next_id_seen;
    key_earlier_left = count_earlier(command.flow, next_id_seen);
  endfunction

  // The answer says whether the revoke was executed. A unit that was idle
  // when the data word came (key_ready high) shows an executed revoke as a
  // fall of key_ready, and refuses one only if a key load came meanwhile. A
  // core reset that meets the revoke allows either answer and clears every
  // flow-valid bit itself.
  function automatic void revoke_answered(input Revoke command, input bit error);
    command.answered = 1;
    command.refused = error;
    if (revoke_window[command.flow] == command) revoke_window[command.flow] = null;
    if (revoke_open == command) revoke_open = null;
    if (error) begin
      if (command.registered >= 0 && !command.core_reset)
        fail($sformatf("revoke of flow %0d got the error bit, but key_ready fell for it after edge %0d", command.flow,
                       command.registered));
      if (command.no_key_seen)
        fail($sformatf("revoke of flow %0d got the error bit after a packet of the flow got status 010", command.flow));
      if (command.ready_at_send && loads_accepted == command.loads_at_send && !command.core_reset)
        fail($sformatf("revoke of flow %0d got the error bit with the key-load unit idle and no key load", command.flow));
    end else begin
      if (command.registered < 0 && command.ready_at_send && !command.core_reset)
        fail($sformatf("revoke of flow %0d answered without the error bit, but key_ready did not fall for it",
                       command.flow));
      if (!command.load_seen && !command.core_reset) model_key_valid[command.flow] = 0;
    end
  endfunction

  // A revoke whose answer a ring reset lost is judged by key_ready alone.
  function automatic void revoke_resolve(input Revoke command);
    if (command.answered) return;
    if (revoke_window[command.flow] == command) revoke_window[command.flow] = null;
    if (revoke_open == command) revoke_open = null;
    command.refused = command.registered < 0;
    if (!command.refused && !command.load_seen && !command.core_reset) model_key_valid[command.flow] = 0;
  endfunction

  // ==========================================================================
  // Reset checks
  // ==========================================================================

  bit reset_check_on;

  function automatic void check_core_ports_quiet(input string where);
    if (s_axis_tready || m_axis_tvalid || key_ready || seed_ready)
      fail($sformatf("%s: handshake output high in core reset (s_axis_tready=%0d m_axis_tvalid=%0d key_ready=%0d seed_ready=%0d)",
                     where, s_axis_tready, m_axis_tvalid, key_ready, seed_ready));
  endfunction

  function automatic void check_ring_ports_quiet(input string where);
    if (ring_in_ready || ring_out_valid)
      fail($sformatf("%s: ring handshake output high in ring reset (ring_in_ready=%0d ring_out_valid=%0d)",
                     where, ring_in_ready, ring_out_valid));
  endfunction

  // Sample just after each edge. A reset that falls in the edge's own time
  // step would otherwise be judged before the port flops have cleared.
  always @(posedge clk or negedge clk) begin
    #0.001;
    if (reset_check_on && !rst_n) check_core_ports_quiet("clock edge");
  end

  always @(posedge ring_clk or negedge ring_clk) begin
    #0.001;
    if (reset_check_on && !ring_rst_n) check_ring_ports_quiet("ring clock edge");
  end

  always @(negedge rst_n) begin
    model_core_reset();
    seed_in_request = 0;
    seed_eighth_cycle = -1;
    if (reset_check_on) begin
      #0.001;
      check_core_ports_quiet("just after assertion");
    end
  end

  always @(negedge ring_rst_n)
    if (reset_check_on) begin
      #0.001;
      check_ring_ports_quiet("just after assertion");
    end

  function automatic real reset_min_ns();
    real core_ns;
    real ring_ns;
    core_ns = RESET_MIN_CLK * period_ns;
    ring_ns = RESET_MIN_RING * ring_period_ns;
    return core_ns > ring_ns ? core_ns : ring_ns;
  endfunction

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    #1;
    forever begin
      #1000;
      if ($realtime - test_start_ns > watchdog_ns)
        fail($sformatf("watchdog: test did not finish within %0.0f ns", watchdog_ns));
    end
  end

  // ==========================================================================
  // Reference self-test
  // ==========================================================================

  function automatic void self_test_reference();
    ref_bytes_t result;
    logic [127:0] tag;
    logic [127:0] key;
    logic [95:0]  iv;
    ref_bytes_t plain;
    ref_bytes_t cipher;
    ref_bytes_t ad;

    if (iv_of_word(128'h0102030405060708090a0b0c_11223344) != 96'h010203040506070818283848)
      fail("IV derivation disagrees with the interface example");
    if (ref_aes(ref_hex128("000102030405060708090a0b0c0d0e0f"), ref_hex128("00112233445566778899aabbccddeeff"))
        != ref_hex128("69c4e0d86a7b0430d8cdb78070b4c55a"))
      fail("reference AES disagrees with FIPS 197 C.1");

    // test case 2
    ref_gcm('0, '0, 1'b0, no_bytes, ref_hex("00000000000000000000000000000000"), result, tag);
    if (result != ref_hex("0388dace60b6a392f328c2b971b2fe78") || tag != ref_hex128("ab6e47d42cec13bdf53a67b21257bddf"))
      fail("reference GCM disagrees with test case 2");

    // test cases 3 and 4, both directions
    key = ref_hex128("feffe9928665731c6d6a8f9467308308");
    iv = ref_hex128("cafebabefacedbaddecaf888")[127:32];
    plain = ref_hex({"d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72",
                     "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255"});
    cipher = ref_hex({"42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e",
                      "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091473f5985"});
    ref_gcm(key, iv, 1'b0, no_bytes, plain, result, tag);
    if (result != cipher || tag != ref_hex128("4d5c2af327cd64a62cf35abd2ba6fab4"))
      fail("reference GCM disagrees with test case 3");
    ref_gcm(key, iv, 1'b1, no_bytes, cipher, result, tag);
    if (result != plain || tag != ref_hex128("4d5c2af327cd64a62cf35abd2ba6fab4"))
      fail("reference GCM decryption disagrees with test case 3");
    ad = ref_hex("feedfacedeadbeeffeedfacedeadbeefabaddad2");
    plain = plain[0:59];
    cipher = cipher[0:59];
    ref_gcm(key, iv, 1'b0, ad, plain, result, tag);
    if (result != cipher || tag != ref_hex128("5bc94fbc3221a5db94fae95ae7121a47"))
      fail("reference GCM disagrees with test case 4");
    ref_gcm(key, iv, 1'b1, ad, cipher, result, tag);
    if (result != plain || tag != ref_hex128("5bc94fbc3221a5db94fae95ae7121a47"))
      fail("reference GCM decryption disagrees with test case 4");
  endfunction

  // ==========================================================================
  // Sequences
  // ==========================================================================

  // Class methods keep the sequences out of line, so the bench compiles fast.
  class Sequences;

    static task ring_wait(input int id, output logic [31:0] data, output bit lost);
      real limit;
      limit = $realtime + 200000.0;
      while (!ring_result_data.exists(id) && !ring_lost.exists(id)) begin
        @(posedge ring_clk);
        if ($realtime > limit) fail($sformatf("ring frame %0d got no answer", id));
      end
      lost = ring_lost.exists(id);
      data = lost ? '0 : ring_result_data[id];
    endtask

    static task ring_write(input logic [15:0] address, input logic [31:0] data);
      logic [31:0] got;
      bit lost;
      int id;
      id = ring_send(OP_WRITE, 0, address, data, 1'b0, 1'b1, data);
      ring_wait(id, got, lost);
      if (lost) fail($sformatf("ring write to %04h lost", address));
      check_ring_latency(id);
    endtask

    static task ring_read(input logic [15:0] address, output logic [31:0] data);
      bit lost;
      int id;
      id = ring_send(OP_READ, 0, address, rnd(), 1'b0, 1'b0, '0);
      ring_wait(id, data, lost);
      if (lost) fail($sformatf("ring read of %04h lost", address));
      check_ring_latency(id);
    endtask

    static task ring_check(input logic [15:0] address, input logic [31:0] expected);
      logic [31:0] got;
      ring_read(address, got);
      if (got != expected)
        fail($sformatf("ring read of %04h: expected %08h got %08h", address, expected, got));
    endtask

    static task iv_stage(input int flow, input logic [127:0] word);
      ring_write(REG_FLOW_SELECT, 32'(flow));
      for (int i = 0; i < 4; i++)
        ring_write(REG_IV_DATA0 + 16'(i), word[32 * i +: 32]);
    endtask

    static task iv_write(input int flow, input logic [127:0] word);
      int          id;
      logic [31:0] data;
      bit          lost;
      iv_stage(flow, word);
      iv_write_started(flow, word);
      id = ring_send(OP_WRITE, 0, REG_IV_COMMAND, 32'd2, 1'b0, 1'b1, 32'd2);
      ring_wait(id, data, lost);
      if (lost) fail("IV write lost");
      check_ring_latency(id);
      iv_write_done(flow, ring_result_cycle[id]);
    endtask

    static task iv_read(input int flow, output logic [127:0] word);
      logic [31:0] data;
      ring_write(REG_FLOW_SELECT, 32'(flow));
      ring_write(REG_IV_COMMAND, 32'd1);
      for (int i = 0; i < 4; i++) begin
        ring_read(REG_IV_DATA0 + 16'(i), data);
        word[32 * i +: 32] = data;
      end
    endtask

    static task wait_cycles(input int n);
      repeat (n) @(negedge clk);
    endtask

    static function bit traffic_idle();
      return in_queue.size() == 0 && !s_axis_tvalid && !packet_is_open && packet_queue.size() == 0 &&
             !egress_is_open && key_queue.size() == 0 && !key_valid;
    endfunction

    static task wait_idle(input int limit_cycles);
      longint limit;
      limit = cycle + limit_cycles;
      while (!traffic_idle() || ring_tx_queue.size() != 0 || ring_expect_queue.size() != 0) begin
        @(negedge clk);
        if (cycle > limit)
          fail($sformatf("traffic did not drain: %0d beats to send, %0d packets awaited, %0d ring frames",
                         in_queue.size(), packet_queue.size() + egress_is_open, ring_expect_queue.size()));
      end
    endtask

    static task wait_key_loads(input int limit_cycles);
      longint limit;
      limit = cycle + limit_cycles;
      while (key_queue.size() != 0 || key_valid || !key_ready) begin
        @(negedge clk);
        if (cycle > limit) fail("key load did not complete");
      end
    endtask

    static task load_key(input int flow, input logic [127:0] key);
      key_request_t r;
      r.flow = 8'(flow);
      r.key = key;
      key_queue.push_back(r);
    endtask

    static function in_beat_t in_beat(input logic [127:0] data, input logic [15:0] keep, input int flow,
                                      input bit decrypt, input int segment, input bit first, input bit last);
      in_beat_t b;
      b.data = data;
      b.keep = keep;
      b.user = {first, 2'(segment), decrypt, 8'(flow)};
      b.last = last;
      return b;
    endfunction

    // bytes past tkeep carry noise
    static function void push_segment(inout in_beat_t beats [$], input ref_bytes_t bytes, input int flow,
                                      input bit decrypt, input int segment);
      logic [127:0] data;
      logic [15:0]  keep;
      int           n;
      for (int i = 0; i < bytes.size(); i += 16) begin
        data = rnd128();
        n = bytes.size() - i < 16 ? bytes.size() - i : 16;
        for (int j = 0; j < n; j++) data[8 * j +: 8] = bytes[i + j];
        keep = 16'((17'd1 << n) - 17'd1);
        beats.push_back(in_beat(data, keep, flow, decrypt, segment, beats.size() == 0, 1'b0));
      end
    endfunction

    static function void build_packet(output in_beat_t beats [$], input int flow, input bit decrypt,
                                      input ref_bytes_t ad, input ref_bytes_t text, input logic [127:0] tag);
      beats = {};
      if (ad.size() == 0 && text.size() == 0)
        beats.push_back(in_beat(rnd128(), 16'h0000, flow, decrypt, SEG_AD, 1'b1, 1'b0));
      push_segment(beats, ad, flow, decrypt, SEG_AD);
      push_segment(beats, text, flow, decrypt, SEG_TEXT);
      if (decrypt) beats.push_back(in_beat(ref_swap(tag), 16'hffff, flow, decrypt, SEG_TAG, 1'b0, 1'b0));
      beats[beats.size() - 1].last = 1'b1;
    endfunction

    static function void send_beats(input in_beat_t beats [$]);
      foreach (beats[i]) in_queue.push_back(beats[i]);
    endfunction

    static function void send_packet(input int flow, input bit decrypt, input ref_bytes_t ad,
                                     input ref_bytes_t text, input logic [127:0] tag);
      in_beat_t beats [$];
      build_packet(beats, flow, decrypt, ad, text, tag);
      send_beats(beats);
    endfunction

    static function ref_bytes_t random_bytes(input int n);
      ref_bytes_t b;
      b = {};
      repeat (n) b.push_back(8'(rnd()));
      return b;
    endfunction


    static function logic [95:0] plan_next_iv(input int flow);
      logic [95:0] iv;
      iv = iv_of_word(plan_iv[flow]);
      plan_iv[flow][31:0] = plan_iv[flow][31:0] + 32'd1;
      return iv;
    endfunction

    // a decryption packet that passes: encrypt with the IV the packet will fetch
    static function void send_good_decrypt(input int flow, input logic [127:0] key, input ref_bytes_t ad,
                                           input ref_bytes_t plain, input int corrupt);
      ref_bytes_t cipher;
      logic [127:0] tag;
      ref_gcm(key, plan_next_iv(flow), 1'b0, ad, plain, cipher, tag);
      if (corrupt == 1) begin
        int bit_index;
        bit_index = rnd_below(128);
        tag[bit_index] = ~tag[bit_index];
      end
      if (corrupt == 2 && cipher.size() != 0) begin
        int i;
        i = rnd_below(cipher.size());
        cipher[i] = cipher[i] ^ (8'h01 << rnd_below(8));
      end
      send_packet(flow, 1'b1, ad, cipher, tag);
    endfunction

    static function void send_encrypt(input int flow, input ref_bytes_t ad, input ref_bytes_t plain);
      void'(plan_next_iv(flow));
      send_packet(flow, 1'b0, ad, plain, '0);
    endfunction

    static task set_flow(input int flow, input logic [127:0] key, input logic [127:0] word);
      load_key(flow, key);
      iv_write(flow, word);
      plan_iv[flow] = word;
    endtask

    static function logic [127:0] random_iv_word();
      logic [127:0] w;
      w = rnd128();
      w[31:30] = 2'b00;
      return w;
    endfunction

    static task reset_both();
      @(negedge clk);
      #0.1;
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(reset_min_ns() + 1.0);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      reset_check_on = 1;
    endtask

    static task finish_run();
      wait_idle(400000);
      wait_cycles(300);
      if (!traffic_idle()) fail("traffic appeared after the run drained");
      if (ring_expect_queue.size() != 0) fail("ring frames still expected at the end");
      $display("statuses: pass %0d, tag mismatch %0d, no key %0d, exhausted %0d, malformed %0d; dropped beats %0d",
               status_count[ST_PASS], status_count[ST_TAG_FAIL], status_count[ST_NO_KEY],
               status_count[ST_EXHAUSTED], status_count[ST_MALFORMED], dropped_beats);
      $display("%0d egress packets, %0d cycles, %0d seed words", egress_done_count, cycle, seed_words);
      if (!last_test) begin
        $display("test %s done", test_name);
        return;
      end
      finished = 1;
      $display("BENCH PASS");
      $finish;
    endtask

    // Tests named in one run follow each other, each from its own reset.
    static task run_tests(input string list);
      string names [$];
      int    start;
      start = 0;
      for (int i = 0; i <= list.len(); i++)
        if (i == list.len() || list[i] == ",") begin
          names.push_back(list.substr(start, i - 1));
          start = i + 1;
        end
      foreach (names[i]) begin
        test_name = names[i];
        last_test = i == names.size() - 1;
        test_start_ns = $realtime;
        ring_latency_check = 0;
        key_bound_check = 0;
        key_gap_pct = 0;
        in_gap_max = 0;
        pair_key_with_first = 0;
        seed_hold = 0;
        seed_answer_pct = 40;
        egress_log_on = 0;
        egress_log = {};
        egress_end_cycle = {};
        if (i > 0) $display("test %s", test_name);
        run_test(names[i]);
      end
    endtask

    `include "aydin_gcm_tb_tests.svh"

  endclass

  // ==========================================================================
  // Run
  // ==========================================================================

  // Both resets are asserted from power-up, as the interface requires, so
  // that no monitor judges the ports before reset has acted.
  initial begin : main
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    key_valid = 1'b0;
    key_share0 = '0;
    key_share1 = '0;
    key_flow = '0;
    seed_valid = 1'b0;
    seed_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b0;
    scan_in = '0;
    scan_enable = 1'b0;
    scan_mode = 1'b0;
    cycle = 0;
    finished = 0;
    reset_check_on = 0;
    in_taken = 0;
    in_gap_pct = 0;
    in_gap_max = 0;
    in_pause = 0;
    out_stall_pct = 0;
    key_taken = 0;
    key_gap_pct = 0;
    pair_key_with_first = 0;
    same_edge_loads = 0;
    seed_taken = 0;
    seed_hold = 0;
    seed_answer_pct = 40;
    seed_words = 0;
    seed_window_words = 0;
    seed_in_request = 0;
    seed_seventh_cycle = -1;
    seed_eighth_cycle = -1;
    key_accept_cycle = 0;
    key_reference_cycle = 0;
    key_accept_first_id = 0;
    key_load_flow = 0;
    key_wait_worst = 0;
    key_waiting = 0;
    key_bound_check = 0;
    ring_latency_check = 0;
    ring_release_offered = 0;
    out_prev_stalled = 0;
    ring_tx_taken = 0;
    ring_gap_pct = 0;
    ring_stall_pct = 0;
    ring_next_id = 0;
    ring_have_header = 0;
    foreach (plan_iv[f]) plan_iv[f] = '0;
    model_power_up();

    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    ring_period_ns = 5.0;
    test_list = "kat";
    void'($value$plusargs("test=%s", test_list));
    test_name = test_list;
    test_start_ns = 0.0;
    last_test = 1;
    run_seed = 1;
    void'($value$plusargs("seed=%d", run_seed));
    random_state = 64'h9e3779b97f4a7c15 ^ {32'(run_seed), 32'(run_seed) * 32'd2654435761};
    if (random_state == 0) random_state = 1;
    seed_stream_state = 64'h2545f4914f6cdd1d ^ 64'(run_seed);
    ring_phase_ns = rnd_below(5000) * 0.001;
    watchdog_ns = 200000.0;

    self_test_reference();
    $display("test %s, seed %0d, clk %0.3f ns", test_name, run_seed, period_ns);
    Sequences::run_tests(test_list);
  end

endmodule
