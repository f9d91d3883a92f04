// ============================================================================
// seq_tb.sv
// Sequencer, context and key-load bench
// ============================================================================

// The ingress and egress buffers are behavioural models of their contracts.
// The block cipher and hash are the stand-ins, or the real units with
// random masks when REAL_UNITS is defined.
`timescale 1ns/1ps

module seq_tb;

  parameter  LANES          = 4;
  localparam SBOX_MASK_BITS = 36;
  localparam KEY_LANES      = (LANES + 3) / 4;
  localparam RECORDS        = 1 << 16;

  real block_cycles = (160.0 / LANES > 32.0) ? 160.0 / LANES : 32.0;

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg enable = 1'b0;

  always #0.5 clk = ~clk;

  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  integer errors = 0;
  integer workload = 0;
  integer timed_first = -1;
  integer timed_groups = 0;
  reg     timed_hold = 1'b0;
  integer seed = 1;

  task fail(input string message);
    begin
      errors = errors + 1;
      $display("ERROR cycle %0d: %0s", cycle, message);
    end
  endtask

  // ==========================================================================
  // Design
  // ==========================================================================

  wire         desc_valid;
  wire         desc_ready;
  reg  [7:0]   desc_flow;
  reg          desc_decrypt;
  reg          desc_malformed;
  reg  [11:0]  desc_ad_bytes;
  reg  [11:0]  desc_text_bytes;
  reg  [7:0]   desc_base;
  reg  [8:0]   desc_beats;
  reg  [8:0]   desc_seq;
  wire         ing_rd_en;
  wire [7:0]   ing_rd_addr;
  reg  [127:0] ing_rd_data;
  wire         release_valid;
  wire [8:0]   release_beats;

  reg  [8:0]   free_beats;
  wire         alloc_valid;
  wire [8:0]   alloc_beats;
  reg  [7:0]   alloc_base;
  wire         eg_wr_en;
  wire [7:0]   eg_wr_addr;
  wire [127:0] eg_wr_data;
  wire         eg_rd_en;
  wire [7:0]   eg_rd_addr;
  reg  [127:0] eg_rd_data;
  wire         commit_valid;
  reg          commit_ready;
  wire [7:0]   commit_flow;
  wire         commit_decrypt;
  wire [2:0]   commit_status;
  wire [11:0]  commit_ad_bytes;
  wire [11:0]  commit_text_bytes;
  wire         commit_short;

  wire         fetch_valid;
  wire         fetch_ready;
  wire [7:0]   fetch_flow;
  wire         fetch_done;
  wire         fetch_keyed;
  wire         fetch_exhausted;
  wire [95:0]  fetch_iv;
  wire         key_rd_en;
  wire [7:0]   key_rd_flow;
  wire [127:0] key_rd_share0;
  wire [127:0] key_rd_share1;
  wire         h_rd_en;
  wire [7:0]   h_rd_flow;
  wire [127:0] h_rd_share0;
  wire [127:0] h_rd_share1;

  wire         load_capture;
  wire         load_pending;
  wire [7:0]   load_flow;
  wire [8:0]   load_boundary;
  reg          load_held;
  wire         load_go;
  wire         job_valid;
  wire         job_taken;
  wire         hres_valid;
  wire         key_wr_valid;
  wire         key_wr_ready;
  wire [7:0]   key_wr_flow;
  wire [127:0] key_wr_share0;
  wire [127:0] key_wr_share1;
  wire         h_wr_valid;
  wire         h_wr_ready;
  wire [7:0]   h_wr_flow;
  wire [127:0] h_wr_share0;
  wire [127:0] h_wr_share1;
  wire         valid_set;
  wire         valid_clear;
  wire [7:0]   valid_set_flow;
  wire         revoke_done;
  wire         revoke_error;

  wire         start_valid;
  wire         start_ready;
  wire [1:0]   start_job;
  wire [7:0]   start_tag;
  wire [127:0] start_block;
  wire         done_valid;
  wire [1:0]   done_job;
  wire [7:0]   done_tag;
  wire [127:0] done_share0;
  wire [127:0] done_share1;
  wire [127:0] done_share2;

  wire         h_valid;
  wire         h_ready;
  wire         blk_valid;
  wire         blk_ready;
  wire [127:0] blk_data;
  wire         blk_last;
  wire [127:0] ej0_share0;
  wire [127:0] ej0_share1;
  wire [127:0] ej0_share2;
  wire         tag_valid;
  wire [127:0] tag;

  reg  [127:0] key_share0;
  reg  [127:0] key_share1;
  reg  [7:0]   key_flow;
  reg          key_valid;
  wire         key_ready;
  reg  [8:0]   first_count;

  reg          ring_req;
  reg          ring_write;
  reg  [7:0]   ring_flow;
  reg  [127:0] ring_wdata;
  wire         ring_done;
  wire [127:0] ring_rdata;
  wire         status_flow_valid;

  gcm_sequencer u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .scan_enable       (1'b0),
    .enable            (enable),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_flow         (desc_flow),
    .desc_decrypt      (desc_decrypt),
    .desc_malformed    (desc_malformed),
    .desc_ad_bytes     (desc_ad_bytes),
    .desc_text_bytes   (desc_text_bytes),
    .desc_base         (desc_base),
    .desc_beats        (desc_beats),
    .desc_seq          (desc_seq),
    .ing_rd_en         (ing_rd_en),
    .ing_rd_addr       (ing_rd_addr),
    .ing_rd_data       (ing_rd_data),
    .release_valid     (release_valid),
    .release_beats     (release_beats),
    .free_beats        (free_beats),
    .alloc_valid       (alloc_valid),
    .alloc_beats       (alloc_beats),
    .alloc_base        (alloc_base),
    .eg_wr_en          (eg_wr_en),
    .eg_wr_addr        (eg_wr_addr),
    .eg_wr_data        (eg_wr_data),
    .eg_rd_en          (eg_rd_en),
    .eg_rd_addr        (eg_rd_addr),
    .eg_rd_data        (eg_rd_data),
    .commit_valid      (commit_valid),
    .commit_ready      (commit_ready),
    .commit_flow       (commit_flow),
    .commit_decrypt    (commit_decrypt),
    .commit_status     (commit_status),
    .commit_ad_bytes   (commit_ad_bytes),
    .commit_text_bytes (commit_text_bytes),
    .commit_short      (commit_short),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_flow        (fetch_flow),
    .fetch_done        (fetch_done),
    .fetch_keyed       (fetch_keyed),
    .fetch_exhausted   (fetch_exhausted),
    .fetch_iv          (fetch_iv),
    .key_rd_en         (key_rd_en),
    .key_rd_flow       (key_rd_flow),
    .h_rd_en           (h_rd_en),
    .h_rd_flow         (h_rd_flow),
    .load_pending      (load_pending),
    .load_flow         (load_flow),
    .load_boundary     (load_boundary),
    .load_held         (load_held),
    .load_go           (load_go),
    .job_valid         (job_valid),
    .job_taken         (job_taken),
    .hres_valid        (hres_valid),
    .start_valid       (start_valid),
    .start_ready       (start_ready),
    .start_job         (start_job),
    .start_tag         (start_tag),
    .start_block       (start_block),
    .done_valid        (done_valid),
    .done_job          (done_job),
    .done_tag          (done_tag),
    .done_share0       (done_share0),
    .done_share1       (done_share1),
    .done_share2       (done_share2),
    .h_valid           (h_valid),
    .h_ready           (h_ready),
    .blk_valid         (blk_valid),
    .blk_ready         (blk_ready),
    .blk_data          (blk_data),
    .blk_last          (blk_last),
    .ej0_share0        (ej0_share0),
    .ej0_share1        (ej0_share1),
    .ej0_share2        (ej0_share2),
    .tag_valid         (tag_valid),
    .tag               (tag)
  );

  gcm_context u_context (
    .clk               (clk),
    .rst               (rst),
    .scan_enable       (1'b0),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_flow        (fetch_flow),
    .fetch_done        (fetch_done),
    .fetch_keyed       (fetch_keyed),
    .fetch_exhausted   (fetch_exhausted),
    .fetch_iv          (fetch_iv),
    .key_rd_en         (key_rd_en),
    .key_rd_flow       (key_rd_flow),
    .key_rd_share0     (key_rd_share0),
    .key_rd_share1     (key_rd_share1),
    .h_rd_en           (h_rd_en),
    .h_rd_flow         (h_rd_flow),
    .h_rd_share0       (h_rd_share0),
    .h_rd_share1       (h_rd_share1),
    .key_wr_valid      (key_wr_valid),
    .key_wr_ready      (key_wr_ready),
    .key_wr_flow       (key_wr_flow),
    .key_wr_share0     (key_wr_share0),
    .key_wr_share1     (key_wr_share1),
    .h_wr_valid        (h_wr_valid),
    .h_wr_ready        (h_wr_ready),
    .h_wr_flow         (h_wr_flow),
    .h_wr_share0       (h_wr_share0),
    .h_wr_share1       (h_wr_share1),
    .valid_set         (valid_set),
    .valid_clear       (valid_clear),
    .valid_set_flow    (valid_set_flow),
    .status_flow       (8'd1),
    .status_flow_valid (status_flow_valid),
    .ring_req          (ring_req),
    .ring_write        (ring_write),
    .ring_flow         (ring_flow),
    .ring_wdata        (ring_wdata),
    .ring_done         (ring_done),
    .ring_rdata        (ring_rdata)
  );

  gcm_key_load u_key_load (
    .clk            (clk),
    .rst            (rst),
    .rst_port_n     (~rst),
    .scan_enable    (1'b0),
    .key_share0     (key_share0),
    .key_share1     (key_share1),
    .key_flow       (key_flow),
    .key_valid      (key_valid),
    .key_ready      (key_ready),
    .first_count    (first_count),
    .revoke_req     (1'b0),
    .revoke_flow    (8'd0),
    .revoke_done    (revoke_done),
    .revoke_error   (revoke_error),
    .load_capture   (load_capture),
    .load_pending   (load_pending),
    .load_flow      (load_flow),
    .load_boundary  (load_boundary),
    .load_go        (load_go),
    .key_wr_valid   (key_wr_valid),
    .key_wr_ready   (key_wr_ready),
    .key_wr_flow    (key_wr_flow),
    .key_wr_share0  (key_wr_share0),
    .key_wr_share1  (key_wr_share1),
    .job_valid      (job_valid),
    .job_taken      (job_taken),
    .hres_valid     (hres_valid),
    .hres_share0    (done_share0),
    .hres_share1    (done_share1),
    .hres_share2    (done_share2),
    .h_wr_valid     (h_wr_valid),
    .h_wr_ready     (h_wr_ready),
    .h_wr_flow      (h_wr_flow),
    .h_wr_share0    (h_wr_share0),
    .h_wr_share1    (h_wr_share1),
    .valid_set      (valid_set),
    .valid_clear    (valid_clear),
    .valid_set_flow (valid_set_flow)
  );

`ifdef REAL_UNITS
  reg [LANES*SBOX_MASK_BITS-1:0]     mask_lane;
  reg [KEY_LANES*SBOX_MASK_BITS-1:0] mask_key;
  reg [255:0]                        mask_refresh;
  reg [63:0]                         mask_aes_reshare;
  reg [63:0]                         mask_hash_reshare;
  integer m;

  always @(posedge clk) begin
    for (m = 0; m < LANES*SBOX_MASK_BITS; m = m + 1) mask_lane[m] <= $random;
    for (m = 0; m < KEY_LANES*SBOX_MASK_BITS; m = m + 1) mask_key[m] <= $random;
    mask_refresh      <= {$random, $random, $random, $random, $random, $random, $random, $random};
    mask_aes_reshare  <= {$random, $random};
    mask_hash_reshare <= {$random, $random};
  end

  aes_masked #(.LANES(LANES), .SBOX_MASK_BITS(SBOX_MASK_BITS)) u_aes (
`else
  wire [LANES*SBOX_MASK_BITS-1:0]     mask_lane = 0;
  wire [KEY_LANES*SBOX_MASK_BITS-1:0] mask_key = 0;
  wire [255:0]                        mask_refresh = 0;
  wire [63:0]                         mask_aes_reshare = 0;
  wire [63:0]                         mask_hash_reshare = 0;

  aes_behaviour #(.LANES(LANES), .SBOX_MASK_BITS(SBOX_MASK_BITS)) u_aes (
`endif
    .clk          (clk),
    .rst          (rst),
    .scan_enable  (1'b0),
    .start_valid  (start_valid),
    .start_ready  (start_ready),
    .start_job    (start_job),
    .start_tag    (start_tag),
    .start_block  (start_block),
    .start_key0   (key_rd_share0),
    .start_key1   (key_rd_share1),
    .done_valid   (done_valid),
    .done_job     (done_job),
    .done_tag     (done_tag),
    .done_share0  (done_share0),
    .done_share1  (done_share1),
    .done_share2  (done_share2),
    .mask_lane    (mask_lane),
    .mask_key     (mask_key),
    .mask_reshare (mask_aes_reshare)
  );

`ifdef REAL_UNITS
  ghash_masked u_ghash (
`else
  ghash_behaviour u_ghash (
`endif
    .clk          (clk),
    .rst          (rst),
    .scan_enable  (1'b0),
    .h_valid      (h_valid),
    .h_ready      (h_ready),
    .h_share0     (h_rd_share0),
    .h_share1     (h_rd_share1),
    .blk_valid    (blk_valid),
    .blk_ready    (blk_ready),
    .blk_data     (blk_data),
    .blk_last     (blk_last),
    .ej0_share0   (ej0_share0),
    .ej0_share1   (ej0_share1),
    .ej0_share2   (ej0_share2),
    .tag_valid    (tag_valid),
    .tag          (tag),
    .mask_refresh (mask_refresh),
    .mask_reshare (mask_hash_reshare)
  );

  // ==========================================================================
  // Records
  // ==========================================================================

  reg [143:0] records [0:RECORDS-1];

  // expected packets in commit order
  reg [127:0] expect_fields [0:1023];
  reg [7:0]   expect_flow [0:1023];
  integer     expect_first [0:1023];
  integer     expect_group [0:1023];
  reg [127:0] expect_beats [0:65535];
  integer     expect_count = 0;
  integer     expect_beat_count = 0;
  integer     committed = 0;

  // ==========================================================================
  // Ingress buffer model
  // ==========================================================================

  reg  [127:0] ing_mem [0:255];
  integer      ing_head = 0;
  integer      ing_tail = 0;
  integer      ing_used = 0;
  integer      release_queue [0:1023];
  integer      release_in = 0;
  integer      release_out = 0;
  reg  [7:0]   ing_addr_held;

  always @(posedge clk) begin
    if (ing_rd_en) begin
      ing_addr_held <= ing_rd_addr;
      if (((ing_rd_addr - ing_head) & 255) >= ing_used)
        fail("ingress read outside stored beats");
    end
    ing_rd_data <= ing_mem[ing_addr_held];
    if (release_valid) begin
      if (release_out == release_in || release_queue[release_out] != release_beats)
        fail("release count differs from the oldest packet");
      release_out <= release_out + 1;
      ing_head <= (ing_head + release_beats) & 255;
      ing_used <= ing_used - release_beats;
    end
  end

  // descriptors, presented in order once their packet has arrived
  reg  [63:0] desc_queue [0:1023];
  integer     desc_time [0:1023];
  integer     desc_in = 0;
  integer     desc_out = 0;

  assign desc_valid = (desc_out < desc_in) && (cycle >= desc_time[desc_out]);

  always @(*) begin
    {desc_flow, desc_decrypt, desc_malformed, desc_ad_bytes, desc_text_bytes, desc_base,
     desc_beats, desc_seq} = desc_queue[desc_out][61:0];
  end

  always @(posedge clk) begin
    if (desc_valid && desc_ready)
      desc_out <= desc_out + 1;
  end

  // packets of the loading flow before the boundary not yet taken, a cycle late
  integer held_index;
  reg     held_any;
  reg [8:0] held_distance;

  always @(posedge clk) begin
    held_any = 1'b0;
    for (held_index = desc_out; held_index < desc_in; held_index = held_index + 1) begin
      held_distance = load_boundary - desc_queue[held_index][8:0];
      if (desc_queue[held_index][59:52] == load_flow && held_distance != 0 &&
          (!held_distance[8] || held_distance[7:0] == 0))
        held_any = 1'b1;
    end
    load_held <= load_capture | held_any;
  end

  // ==========================================================================
  // Egress buffer model
  // ==========================================================================

  reg  [127:0] eg_mem [0:255];
  reg  [255:0] eg_written;
  integer      eg_tail = 0;
  integer      eg_used = 0;
  integer      alloc_queue_base [0:1023];
  integer      alloc_queue_beats [0:1023];
  integer      alloc_in = 0;
  integer      alloc_out = 0;
  reg  [7:0]   eg_addr_held;
  integer      drain_beats = 0;
  integer      drain_time = 0;
  integer      i;

  always @(posedge clk) begin
    free_beats <= 256 - eg_used;
    alloc_base <= eg_tail;
    commit_ready <= (workload || timed_hold) ? 1'b1 : ($random(seed) & 3) != 0;
    if (eg_wr_en && eg_rd_en)
      fail("egress write and read in one cycle");
    if (alloc_valid) begin
      if (alloc_beats > 256 - eg_used)
        fail("allocation beyond free space");
      alloc_queue_base[alloc_in] <= eg_tail;
      alloc_queue_beats[alloc_in] <= alloc_beats;
      alloc_in <= alloc_in + 1;
      for (i = 0; i < alloc_beats; i = i + 1)
        eg_written[(eg_tail + i) & 255] <= 1'b0;
      eg_tail <= (eg_tail + alloc_beats) & 255;
      eg_used = eg_used + alloc_beats;
    end
    if (eg_wr_en) begin
      eg_mem[eg_wr_addr] <= eg_wr_data;
      eg_written[eg_wr_addr] <= 1'b1;
    end
    if (eg_rd_en) begin
      eg_addr_held <= eg_rd_addr;
      if (!eg_written[eg_rd_addr])
        fail("egress read of a beat not written");
    end
    eg_rd_data <= eg_mem[eg_addr_held];
    if (drain_beats != 0 && cycle >= drain_time) begin
      eg_used = eg_used - drain_beats;
      drain_beats = 0;
    end
  end

  // commit check
  reg [127:0] fields;
  integer     beats;
  integer     base;
  integer     differ;
  string      group_note;
  integer     first_commit = -1;
  integer     last_commit = 0;
  integer     steady_start = 0;
  integer     steady_blocks = 0;
  integer     total_blocks = 0;
  integer     first_start = 0;

  always @(posedge clk) begin
    if (commit_valid && commit_ready) begin
      if (committed >= expect_count) begin
        fail("commit with no packet expected");
      end else begin
        fields = expect_fields[committed];
        beats = fields[46:38];
        if (commit_flow != expect_flow[committed] || commit_decrypt != fields[0] ||
            commit_status != fields[37:35] || commit_short != (beats == 0) ||
            commit_ad_bytes != fields[13:2] || commit_text_bytes != fields[25:14]) begin
          $display("packet %0d: flow %0d dir %0d status %0d short %0d ad %0d text %0d",
                   committed, commit_flow, commit_decrypt, commit_status, commit_short,
                   commit_ad_bytes, commit_text_bytes);
          $display("  expected flow %0d dir %0d status %0d ad %0d text %0d",
                   expect_flow[committed], fields[0], fields[37:35], fields[13:2],
                   fields[25:14]);
          fail("commit fields differ");
        end
        if (beats != 0) begin
          if (alloc_out >= alloc_in || alloc_queue_beats[alloc_out] != beats) begin
            fail("allocation differs from the packet");
          end else begin
            base = alloc_queue_base[alloc_out];
            differ = 0;
            for (i = 0; i < beats; i = i + 1) begin
              if (!eg_written[(base + i) & 255])
                fail("beat not written before commit");
              if (eg_mem[(base + i) & 255] !== expect_beats[expect_first[committed] + i]) begin
                $display("packet %0d beat %0d: %h expected %h", committed, i,
                         eg_mem[(base + i) & 255], expect_beats[expect_first[committed] + i]);
                differ = differ + 1;
              end
            end
            group_note = (expect_group[committed] < 0) ? "" :
                         $sformatf(" (slot case group %0d)", expect_group[committed]);
            if (differ != 0)
              fail($sformatf("packet %0d%0s, %0d of %0d egress beats differ", committed,
                             group_note, differ, beats));
          end
          alloc_out <= alloc_out + 1;
          drain_beats = drain_beats + beats;
          drain_time = cycle + (workload ? beats : ($random(seed) & 63));
        end
        if (committed == timed_first)
          timed_hold = 1'b0;
        if (first_commit < 0)
          first_commit = cycle;
        if (committed == 1)
          steady_start = cycle;
        if (committed >= 2)
          steady_blocks = steady_blocks + (fields[25:14] + 15) / 16;
        total_blocks = total_blocks + (fields[25:14] + 15) / 16;
        last_commit = cycle;
      end
      committed <= committed + 1;
    end
  end

  // key-load trace, with +trace
  always @(posedge clk) begin
    if ($test$plusargs("trace")) begin
      if (key_valid && key_ready)
        $display("trace %0d: key load accepted, flow %0d, first count %0d", cycle, key_flow,
                 first_count);
      if (load_go)
        $display("trace %0d: load go, boundary %0d, next descriptor %0d", cycle, load_boundary,
                 desc_out);
      if (valid_set)
        $display("trace %0d: valid set, flow %0d", cycle, valid_set_flow);
      if (key_rd_en)
        $display("trace %0d: key read flow %0d", cycle, key_rd_flow);
      if (desc_valid && desc_ready)
        $display("trace %0d: descriptor seq %0d flow %0d", cycle, desc_seq, desc_flow);
    end
  end

  // ==========================================================================
  // Slot case alignment
  // ==========================================================================

  // Offset of the subkey job's first cycle from the short packet's slot fill,
  // for each group of the slot case. The fill is taken from the table inside
  // the sequencer, since no port shows it. The egress takes the short
  // packet's commit at once, the earliest its slot can be freed.
  integer     timed_time = 0;
  integer     timed_count = 0;
  integer     key_time = 0;
  reg         key_timed = 1'b0;
  reg         timed_armed = 1'b0;
  integer     fill_cycle = -1;
  integer     job_cycle = -1;
  reg         fill_slot;
  reg  [2:0]  fill_status;
  integer     offset;
  reg  [16:0] align_seen [0:15];
  reg  [16:0] align_bits;
  integer     align_index;
  integer     align_offset;
  string      align_list;

  wire [1:0] short_fill = u_sequencer.slot_fill & u_sequencer.slot_short;

  initial begin
    for (align_index = 0; align_index < 16; align_index = align_index + 1)
      align_seen[align_index] = 17'd0;
  end

  always @(posedge clk) begin
    if (timed_armed) begin
      if (fill_cycle < 0 && short_fill != 2'b00) begin
        fill_cycle  = cycle;
        fill_slot   = short_fill[1];
        fill_status = short_fill[1] ? u_sequencer.slot_status[5:3] : u_sequencer.slot_status[2:0];
      end
      if (job_cycle < 0 && job_valid)
        job_cycle = cycle;
      if (fill_cycle >= 0 && job_cycle >= 0) begin
        offset = job_cycle - fill_cycle;
        $display("align group %0d: short packet %0d status %b in slot %0d filled at cycle %0d, job_valid from cycle %0d, offset %0d",
                 timed_groups - 1, timed_first, fill_status, fill_slot, fill_cycle, job_cycle,
                 offset);
        if (offset >= -8 && offset <= 8)
          align_seen[{fill_slot, fill_status}][offset + 8] = 1'b1;
        timed_armed = 1'b0;
      end
    end
  end

  // every short kind in both slots with the job from two cycles before to two after the fill
  task check_alignment;
    integer slot;
    integer kind;
    begin
      for (slot = 0; slot < 2; slot = slot + 1) begin
        for (kind = 2; kind <= 4; kind = kind + 1) begin
          align_bits = align_seen[slot * 8 + kind];
          align_list = "";
          for (align_offset = -8; align_offset <= 8; align_offset = align_offset + 1)
            if (align_bits[align_offset + 8])
              align_list = {align_list, $sformatf(" %0d", align_offset)};
          $display("ALIGN slot %0d status %b offsets%0s", slot, kind[2:0], align_list);
          if (align_bits[10:6] != 5'b11111)
            fail("slot case misses an offset from -2 to 2");
        end
      end
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task key_port(input [7:0] flow, input [127:0] share0, input [127:0] share1);
    begin
      @(negedge clk);
      while (!key_ready) @(negedge clk);
      key_flow   = flow;
      key_share0 = share0;
      key_share1 = share1;
      key_valid  = 1'b1;
      @(posedge clk);
      @(negedge clk);
      key_valid  = 1'b0;
      key_share0 = {$random, $random, $random, $random};
    end
  endtask

  task iv_write(input [7:0] flow, input [127:0] word);
    begin
      @(negedge clk);
      ring_flow  = flow;
      ring_write = 1'b1;
      ring_wdata = word;
      ring_req   = 1'b1;
      @(negedge clk);
      ring_req = 1'b0;
      while (!ring_done) @(negedge clk);
      ring_write = 1'b0;
      ring_req   = 1'b1;
      @(negedge clk);
      ring_req = 1'b0;
      while (!ring_done) @(negedge clk);
      if (ring_rdata !== word)
        fail("IV word read back differs");
    end
  endtask

  integer r;
  integer n;
  integer stored;
  integer outs;
  integer gap;
  reg [143:0] record;
  reg [127:0] packet_fields;
  reg [127:0] share0_held;
  reg [8*64-1:0] case_file;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($test$plusargs("workload"))
      workload = 1;
    if (!$value$plusargs("cases=%s", case_file))
      case_file = workload ? "seq_workload.hex" : "seq_mixed.hex";
    $readmemh(case_file, records);
    key_valid   = 1'b0;
    ring_req    = 1'b0;
    ring_write  = 1'b0;
    first_count = 9'd0;
    eg_written  = 256'd0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (30) @(posedge clk);
    @(negedge clk);
    enable = 1'b1;

    r = 0;
    while (records[r][143:136] != 8'hff) begin
      record = records[r];
      case (record[143:136])
        8'h01, 8'h04: begin
          share0_held = record[127:0];
          r = r + 1;
        end
        8'h02: begin
          key_port(record[135:128], share0_held, record[127:0]);
          @(negedge clk);
          while (!key_ready) @(negedge clk);
          r = r + 1;
        end
        8'h05: begin
          // accepted while the count is that of the next packet, then held for the boundary
          if (key_timed) begin
            while (cycle < key_time) @(negedge clk);
            key_timed = 1'b0;
          end
          key_port(record[135:128], share0_held, record[127:0]);
          repeat (3) @(negedge clk);
          r = r + 1;
        end
        8'h03: begin
          iv_write(record[135:128], record[127:0]);
          r = r + 1;
        end
        8'h07: begin
          if (timed_armed)
            fail("slot case group without a short fill or a subkey job");
          timed_time   = cycle + record[15:0];
          key_time     = timed_time + $signed(record[31:16]);
          key_timed    = 1'b1;
          timed_count  = 3;
          timed_first  = expect_count;
          timed_hold   = 1'b1;
          timed_groups = timed_groups + 1;
          fill_cycle   = -1;
          job_cycle    = -1;
          timed_armed  = 1'b1;
          r = r + 1;
        end
        8'h06: begin
          while (committed < expect_count) @(negedge clk);
          repeat (20) @(negedge clk);
          r = r + 1;
        end
        8'h10: begin
          packet_fields = record[127:0];
          stored = packet_fields[34:26];
          outs = packet_fields[46:38];
          expect_fields[expect_count] = packet_fields;
          expect_flow[expect_count] = record[135:128];
          expect_first[expect_count] = expect_beat_count;
          expect_group[expect_count] = (timed_count > 0) ? timed_groups - 1 : -1;
          for (n = 0; n < outs; n = n + 1)
            expect_beats[expect_beat_count + n] = records[r + 1 + stored + n][127:0];
          expect_beat_count = expect_beat_count + outs;
          expect_count = expect_count + 1;

          // store the packet once it fits
          @(negedge clk);
          while (ing_used + stored > 256 || desc_in - desc_out > 200) @(negedge clk);
          for (n = 0; n < stored; n = n + 1)
            ing_mem[(ing_tail + n) & 255] = records[r + 1 + n][127:0];
          release_queue[release_in] = stored;
          release_in = release_in + 1;
          desc_queue[desc_in] = {2'b00, record[135:128], packet_fields[0], packet_fields[1], packet_fields[13:2],
                                 packet_fields[25:14], ing_tail[7:0], stored[8:0], first_count};
          gap = workload ? stored : stored + ($random(seed) & 15);
          desc_time[desc_in] = (timed_count > 0) ? timed_time : cycle + gap;
          desc_in = desc_in + 1;
          if (desc_in == 1)
            first_start = cycle;
          ing_tail = (ing_tail + stored) & 255;
          ing_used = ing_used + stored;
          first_count = first_count + 9'd1;
          if (timed_count > 0)
            timed_count = timed_count - 1;
          else if (!workload)
            repeat ($random(seed) & 3) @(negedge clk);
          r = r + 1 + stored + outs;
        end
        default: begin
          fail("unknown record");
          r = r + 1;
        end
      endcase
    end

    while (committed < expect_count) @(posedge clk);
    repeat (50) @(posedge clk);
    if (ing_used != 0)
      fail("ingress beats left after the last release");
    if (timed_armed)
      fail("slot case group without a short fill or a subkey job");
    if (timed_groups != 0)
      check_alignment;
    if (workload) begin
      $display("FIGURE cycles_per_block %0.2f (all %0d packets, from first start)",
               (last_commit - first_start) * 1.0 / total_blocks, expect_count);
      $display("FIGURE cycles_per_block %0.2f (steady, packets 3 to %0d, commit to commit)",
               (last_commit - steady_start) * 1.0 / steady_blocks, expect_count);
      // within 5 % of 160 / LANES cycles a block, but not under the hash's 32
      if ((last_commit - steady_start) * 1.0 / steady_blocks > 1.05 * block_cycles)
        fail("workload more than 5 % above the block rate");
    end
    if (errors == 0)
      $display("TEST PASS %0d packets, %0d cycles", expect_count, cycle);
    else
      $display("TEST FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(4000000);
    $display("TEST FAIL watchdog, %0d of %0d packets committed", committed, expect_count);
    $finish;
  end

endmodule
