// ============================================================================
// gcm_sequencer.v
// Packet sequencer for two packets in flight
// ============================================================================

module gcm_sequencer (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_enable,
  input  wire         enable,

  // ingress descriptors and buffer
  input  wire         desc_valid,
  output wire         desc_ready,
  input  wire [7:0]   desc_flow,
  input  wire         desc_decrypt,
  input  wire         desc_malformed,
  input  wire [11:0]  desc_ad_bytes,
  input  wire [11:0]  desc_text_bytes,
  input  wire [7:0]   desc_base,
  input  wire [8:0]   desc_beats,
  input  wire [8:0]   desc_seq,
  output reg          ing_rd_en,
  output reg  [7:0]   ing_rd_addr,
  input  wire [127:0] ing_rd_data,
  output wire         release_valid,
  output wire [8:0]   release_beats,

  // egress buffer
  input  wire [8:0]   free_beats,
  output wire         alloc_valid,
  output wire [8:0]   alloc_beats,
  input  wire [7:0]   alloc_base,
  output reg          eg_wr_en,
  output wire [7:0]   eg_wr_addr,
  output reg  [127:0] eg_wr_data,
  output reg          eg_rd_en,
  output wire [7:0]   eg_rd_addr,
  input  wire [127:0] eg_rd_data,
  output wire         commit_valid,
  input  wire         commit_ready,
  output wire [7:0]   commit_flow,
  output wire         commit_decrypt,
  output wire [2:0]   commit_status,
  output wire [11:0]  commit_ad_bytes,
  output wire [11:0]  commit_text_bytes,
  output wire         commit_short,

  // flow context
  output wire         fetch_valid,
  input  wire         fetch_ready,
  output wire [7:0]   fetch_flow,
  input  wire         fetch_done,
  input  wire         fetch_keyed,
  input  wire         fetch_exhausted,
  input  wire [95:0]  fetch_iv,
  output wire         key_rd_en,
  output wire [7:0]   key_rd_flow,
  output wire         h_rd_en,
  output wire [7:0]   h_rd_flow,

  // key load
  input  wire         load_pending,
  input  wire [7:0]   load_flow,
  input  wire [8:0]   load_boundary,
  input  wire         load_held,
  output reg          load_go,
  input  wire         job_valid,
  output wire         job_taken,
  output wire         hres_valid,

  // block cipher
  output wire         start_valid,
  input  wire         start_ready,
  output wire [1:0]   start_job,
  output wire [7:0]   start_tag,
  output wire [127:0] start_block,
  input  wire         done_valid,
  input  wire [1:0]   done_job,
  input  wire [7:0]   done_tag,
  input  wire [127:0] done_share0,
  input  wire [127:0] done_share1,
  input  wire [127:0] done_share2,

  // hash
  output wire         h_valid,
  input  wire         h_ready,
  output wire         blk_valid,
  input  wire         blk_ready,
  output wire [127:0] blk_data,
  output wire         blk_last,
  output wire [127:0] ej0_share0,
  output wire [127:0] ej0_share1,
  output wire [127:0] ej0_share2,
  input  wire         tag_valid,
  input  wire [127:0] tag
);

  localparam [1:0] JOB_SUBKEY = 2'd2;

  // seq a is older than boundary b when b - a lies in 1..256 (modulo 512)
  function seq_older;
    input [8:0] a;
    input [8:0] b;
    reg   [8:0] distance;
    begin
      distance = b - a;
      seq_older = (distance != 9'd0) & ((distance[8] == 1'b0) | (distance[7:0] == 8'd0));
    end
  endfunction

  // packet table
  wire [1:0]   slot_valid;
  wire [1:0]   slot_fill;
  wire [1:0]   slot_free;
  wire [1:0]   slot_short;
  wire [5:0]   slot_status;
  wire [15:0]  slot_flow;
  wire [1:0]   slot_decrypt;
  wire [17:0]  slot_seq;
  wire [23:0]  slot_ad_bytes;
  wire [23:0]  slot_text_bytes;
  wire [15:0]  slot_ad_beats;
  wire [15:0]  slot_text_beats;
  wire [15:0]  slot_ing_base;
  wire [15:0]  slot_ing_text;
  wire [15:0]  slot_eg_base;
  wire [15:0]  slot_eg_text;
  wire [17:0]  slot_release;
  wire [191:0] slot_iv;

  wire         front_before_load;
  wire [1:0]   issue_done;
  wire [1:0]   subkey_done;

  wire         cipher_ing_req;
  wire [7:0]   cipher_ing_addr;
  wire         cipher_ing_return;
  wire         ks_write;
  wire [7:0]   ks_addr;
  wire [127:0] ks_data;
  wire [15:0]  text_written;
  wire [1:0]   text_fetched;
  wire [1:0]   ej0_valid;
  wire         hash_pointer;

  wire         hash_ing_req;
  wire [7:0]   hash_ing_addr;
  wire         hash_ing_grant;
  wire         hash_ing_return;
  wire         hash_eg_req;
  wire         hash_eg_write;
  wire [7:0]   hash_eg_addr;
  wire [127:0] hash_eg_wdata;
  wire         hash_eg_grant;
  wire         hash_eg_return;

  // ==========================================================================
  // Units
  // ==========================================================================

  gcm_seq_admit u_admit (
    .clk               (clk),
    .rst               (rst),
    .scan_enable       (scan_enable),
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
    .load_pending      (load_pending),
    .load_flow         (load_flow),
    .load_boundary     (load_boundary),
    .front_before_load (front_before_load),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_flow        (fetch_flow),
    .fetch_done        (fetch_done),
    .fetch_keyed       (fetch_keyed),
    .fetch_exhausted   (fetch_exhausted),
    .fetch_iv          (fetch_iv),
    .free_beats        (free_beats),
    .alloc_valid       (alloc_valid),
    .alloc_beats       (alloc_beats),
    .alloc_base        (alloc_base),
    .slot_free         (slot_free),
    .slot_valid        (slot_valid),
    .slot_fill         (slot_fill),
    .slot_short        (slot_short),
    .slot_status       (slot_status),
    .slot_flow         (slot_flow),
    .slot_decrypt      (slot_decrypt),
    .slot_seq          (slot_seq),
    .slot_ad_bytes     (slot_ad_bytes),
    .slot_text_bytes   (slot_text_bytes),
    .slot_ad_beats     (slot_ad_beats),
    .slot_text_beats   (slot_text_beats),
    .slot_ing_base     (slot_ing_base),
    .slot_ing_text     (slot_ing_text),
    .slot_eg_base      (slot_eg_base),
    .slot_eg_text      (slot_eg_text),
    .slot_release      (slot_release),
    .slot_iv           (slot_iv)
  );

  gcm_seq_issue u_issue (
    .clk             (clk),
    .rst             (rst),
    .enable          (enable),
    .slot_valid      (slot_valid),
    .slot_fill       (slot_fill),
    .slot_short      (slot_short),
    .slot_flow       (slot_flow),
    .slot_text_beats (slot_text_beats),
    .slot_iv         (slot_iv),
    .issue_done      (issue_done),
    .job_valid       (job_valid),
    .load_flow       (load_flow),
    .job_taken       (job_taken),
    .key_rd_en       (key_rd_en),
    .key_rd_flow     (key_rd_flow),
    .start_valid     (start_valid),
    .start_ready     (start_ready),
    .start_job       (start_job),
    .start_tag       (start_tag),
    .start_block     (start_block)
  );

  gcm_seq_cipher u_cipher (
    .clk             (clk),
    .rst             (rst),
    .scan_enable     (scan_enable),
    .slot_valid      (slot_valid),
    .slot_fill       (slot_fill),
    .slot_short      (slot_short),
    .slot_text_beats (slot_text_beats),
    .slot_text_tail  ({slot_text_bytes[15:12], slot_text_bytes[3:0]}),
    .slot_ing_text   (slot_ing_text),
    .slot_eg_text    (slot_eg_text),
    .done_valid      (done_valid),
    .done_job        (done_job),
    .done_tag        (done_tag),
    .done_share0     (done_share0),
    .done_share1     (done_share1),
    .done_share2     (done_share2),
    .ing_req         (cipher_ing_req),
    .ing_addr        (cipher_ing_addr),
    .ing_return      (cipher_ing_return),
    .ing_data        (ing_rd_data),
    .ks_write        (ks_write),
    .ks_addr         (ks_addr),
    .ks_data         (ks_data),
    .text_written    (text_written),
    .text_fetched    (text_fetched),
    .ej0_valid       (ej0_valid),
    .ej0_select      (hash_pointer),
    .ej0_share0      (ej0_share0),
    .ej0_share1      (ej0_share1),
    .ej0_share2      (ej0_share2)
  );

  gcm_seq_hash u_hash (
    .clk               (clk),
    .rst               (rst),
    .scan_enable       (scan_enable),
    .slot_valid        (slot_valid),
    .slot_fill         (slot_fill),
    .slot_short        (slot_short),
    .slot_status       (slot_status),
    .slot_flow         (slot_flow),
    .slot_decrypt      (slot_decrypt),
    .slot_ad_bytes     (slot_ad_bytes),
    .slot_text_bytes   (slot_text_bytes),
    .slot_ad_beats     (slot_ad_beats),
    .slot_text_beats   (slot_text_beats),
    .slot_ing_base     (slot_ing_base),
    .slot_ing_text     (slot_ing_text),
    .slot_eg_base      (slot_eg_base),
    .slot_eg_text      (slot_eg_text),
    .slot_release      (slot_release),
    .text_written      (text_written),
    .slot_passed       (issue_done & text_fetched),
    .ej0_valid         (ej0_valid),
    .pointer           (hash_pointer),
    .slot_free         (slot_free),
    .subkey_done       (subkey_done),
    .h_rd_en           (h_rd_en),
    .h_rd_flow         (h_rd_flow),
    .h_valid           (h_valid),
    .h_ready           (h_ready),
    .blk_valid         (blk_valid),
    .blk_ready         (blk_ready),
    .blk_data          (blk_data),
    .blk_last          (blk_last),
    .tag_valid         (tag_valid),
    .tag               (tag),
    .ing_req           (hash_ing_req),
    .ing_addr          (hash_ing_addr),
    .ing_grant         (hash_ing_grant),
    .ing_return        (hash_ing_return),
    .ing_data          (ing_rd_data),
    .eg_req            (hash_eg_req),
    .eg_write          (hash_eg_write),
    .eg_addr           (hash_eg_addr),
    .eg_wdata          (hash_eg_wdata),
    .eg_grant          (hash_eg_grant),
    .eg_return         (hash_eg_return),
    .eg_data           (eg_rd_data),
    .commit_valid      (commit_valid),
    .commit_ready      (commit_ready),
    .commit_flow       (commit_flow),
    .commit_decrypt    (commit_decrypt),
    .commit_status     (commit_status),
    .commit_ad_bytes   (commit_ad_bytes),
    .commit_text_bytes (commit_text_bytes),
    .commit_short      (commit_short),
    .release_valid     (release_valid),
    .release_beats     (release_beats)
  );

  assign hres_valid = done_valid & (done_job == JOB_SUBKEY);

  // ==========================================================================
  // Ingress buffer reads
  // ==========================================================================

  // text for the keystream comes first, since its results cannot wait
  reg ing_for_hash;
  reg ing_first;
  reg ing_first_hash;
  reg ing_second;
  reg ing_second_hash;

  assign hash_ing_grant = hash_ing_req & ~cipher_ing_req;

  always @(posedge clk) begin
    if (rst) begin
      ing_rd_en  <= 1'b0;
      ing_first  <= 1'b0;
      ing_second <= 1'b0;
    end else begin
      ing_rd_en  <= cipher_ing_req | hash_ing_req;
      ing_first  <= ing_rd_en;
      ing_second <= ing_first;
    end
  end

  always @(posedge clk) begin
    ing_rd_addr     <= cipher_ing_req ? cipher_ing_addr : hash_ing_addr;
    ing_for_hash    <= ~cipher_ing_req;
    ing_first_hash  <= ing_for_hash;
    ing_second_hash <= ing_first_hash;
  end

  assign cipher_ing_return = ing_second & ~ing_second_hash;
  assign hash_ing_return   = ing_second & ing_second_hash;

  // ==========================================================================
  // Egress buffer port
  // ==========================================================================

  // keystream writes are fixed three cycles after their result and always win
  reg  [7:0] eg_addr;
  reg        eg_first;
  reg        eg_second;
  wire       eg_data_clk;

  assign hash_eg_grant = hash_eg_req & ~ks_write;

  always @(posedge clk) begin
    if (rst) begin
      eg_wr_en  <= 1'b0;
      eg_rd_en  <= 1'b0;
      eg_first  <= 1'b0;
      eg_second <= 1'b0;
    end else begin
      eg_wr_en  <= ks_write | (hash_eg_grant & hash_eg_write);
      eg_rd_en  <= hash_eg_grant & ~hash_eg_write;
      eg_first  <= eg_rd_en;
      eg_second <= eg_first;
    end
  end

  always @(posedge clk) begin
    eg_addr <= ks_write ? ks_addr : hash_eg_addr;
  end

  clock_gate u_eg_data_gate (
    .clk         (clk),
    .enable      (ks_write | (hash_eg_grant & hash_eg_write) | rst),
    .test_enable (scan_enable),
    .gated_clk   (eg_data_clk)
  );

  // last register of the keystream chain
  always @(posedge eg_data_clk) begin
    eg_wr_data <= ks_write ? ks_data : hash_eg_wdata;
  end

  assign eg_wr_addr     = eg_addr;
  assign eg_rd_addr     = eg_addr;
  assign hash_eg_return = eg_second;

  // ==========================================================================
  // Key-load ordering
  // ==========================================================================

  // The load goes ahead once every packet of its flow before the boundary has
  // made its last key read and its subkey read. The ingress reports the ones
  // it still holds a cycle late, which overlaps the cycle a descriptor moves
  // into the table.
  wire [1:0] slot_holds_load;
  reg        go_sent;

  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : hold
      assign slot_holds_load[s] = slot_valid[s] & ~slot_short[s] &
                                  (slot_flow[8*s+7:8*s] == load_flow) &
                                  seq_older(slot_seq[9*s+8:9*s], load_boundary) &
                                  ~(issue_done[s] & subkey_done[s]);
    end
  endgenerate

  wire go_condition = load_pending & ~go_sent & ~load_held & ~front_before_load &
                      ~(|slot_holds_load);

  always @(posedge clk) begin
    if (rst) begin
      load_go <= 1'b0;
      go_sent <= 1'b0;
    end else begin
      load_go <= go_condition;
      go_sent <= load_pending & (go_sent | go_condition);
    end
  end

endmodule
