// ============================================================================
// aydin_gcm.v
// Masked AES-128-GCM engine top
// ============================================================================

module aydin_gcm #(
  parameter LANES = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,

  input  wire [127:0] s_axis_tdata,
  input  wire [15:0]  s_axis_tkeep,
  input  wire [11:0]  s_axis_tuser,
  input  wire         s_axis_tvalid,
  input  wire         s_axis_tlast,
  output wire         s_axis_tready,

  output wire [127:0] m_axis_tdata,
  output wire [15:0]  m_axis_tkeep,
  output wire [14:0]  m_axis_tuser,
  output wire         m_axis_tvalid,
  output wire         m_axis_tlast,
  input  wire         m_axis_tready,

  input  wire [127:0] key_share0,
  input  wire [127:0] key_share1,
  input  wire [7:0]   key_flow,
  input  wire         key_valid,
  output wire         key_ready,

  input  wire [63:0]  seed_data,
  input  wire         seed_valid,
  output wire         seed_ready,

  input  wire [31:0]  ring_in_data,
  input  wire         ring_in_valid,
  output wire         ring_in_ready,
  output wire [31:0]  ring_out_data,
  output wire         ring_out_valid,
  input  wire         ring_out_ready,

  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,
  input  wire         scan_enable,
  input  wire         scan_mode
);

  // ==========================================================================
  // Mask bus
  // ==========================================================================

  localparam SBOX_MASK_BITS = 36;
  localparam KEY_LANES      = (LANES + 3) / 4;
  localparam LANE_BITS      = LANES * SBOX_MASK_BITS;
  localparam KEY_BITS       = KEY_LANES * SBOX_MASK_BITS;
  localparam MASK_BITS      = LANE_BITS + KEY_BITS + 256 + 64 + 64;

  localparam KEY_FIRST          = LANE_BITS;
  localparam REFRESH_FIRST      = KEY_FIRST + KEY_BITS;
  localparam AES_RESHARE_FIRST  = REFRESH_FIRST + 256;
  localparam HASH_RESHARE_FIRST = AES_RESHARE_FIRST + 64;

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire rst;
  wire rst_port_n;
  wire ring_rst;
  wire ring_rst_port_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_port_n (rst_port_n),
    .rst        (rst)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_port_n (ring_rst_port_n),
    .rst        (ring_rst)
  );

  // ==========================================================================
  // Nets
  // ==========================================================================

  wire [MASK_BITS-1:0] masks;
  wire                 masks_ready;
  wire                 reseed_overdue;
  wire [4:0]           reseed_exponent;

  wire [8:0]   first_count;
  wire         desc_valid;
  wire         desc_ready;
  wire [7:0]   desc_flow;
  wire         desc_decrypt;
  wire         desc_malformed;
  wire [11:0]  desc_ad_bytes;
  wire [11:0]  desc_text_bytes;
  wire [7:0]   desc_base;
  wire [8:0]   desc_beats;
  wire [8:0]   desc_seq;
  wire         ing_rd_en;
  wire [7:0]   ing_rd_addr;
  wire [127:0] ing_rd_data;
  wire         release_valid;
  wire [8:0]   release_beats;

  wire [8:0]   free_beats;
  wire         alloc_valid;
  wire [8:0]   alloc_beats;
  wire [7:0]   alloc_base;
  wire         eg_wr_en;
  wire [7:0]   eg_wr_addr;
  wire [127:0] eg_wr_data;
  wire         eg_rd_en;
  wire [7:0]   eg_rd_addr;
  wire [127:0] eg_rd_data;
  wire         commit_valid;
  wire         commit_ready;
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
  wire         status_flow_valid;

  wire         load_capture;
  wire         load_pending;
  wire [7:0]   load_flow;
  wire [8:0]   load_boundary;
  wire         load_held;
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

  wire         core_req;
  wire [1:0]   core_op;
  wire [7:0]   core_flow;
  wire [127:0] core_wdata;
  wire         core_done;
  wire [127:0] core_rdata;
  wire         load_busy;
  wire [7:0]   core_status;

  // Crossing code 011 is the revoke, which the key-load unit alone answers;
  // the flow context unit takes only the IV codes 001 and 010.
  wire         iv_req     = core_req & (core_op[0] ^ core_op[1]);
  wire         revoke_req = core_req & (core_op == 2'd3);
  wire         iv_done;
  wire [127:0] iv_rdata;
  wire         revoke_done;
  wire         revoke_error;

  assign core_done  = iv_done | revoke_done;
  assign core_rdata = {iv_rdata[127:1], (core_op == 2'd3) ? revoke_error : iv_rdata[0]};

  // ==========================================================================
  // Masks
  // ==========================================================================

  mask_gen #(
    .MASK_BITS (MASK_BITS)
  ) u_mask_gen (
    .clk             (clk),
    .rst             (rst),
    .rst_port_n      (rst_port_n),
    .scan_enable     (scan_enable),
    .seed_data       (seed_data),
    .seed_valid      (seed_valid),
    .seed_ready      (seed_ready),
    .reseed_exponent (reseed_exponent),
    .ready           (masks_ready),
    .reseed_overdue  (reseed_overdue),
    .masks           (masks)
  );

  // ==========================================================================
  // Packet band
  // ==========================================================================

  gcm_ingress u_ingress (
    .clk             (clk),
    .rst             (rst),
    .rst_port_n      (rst_port_n),
    .scan_enable     (scan_enable),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .first_count     (first_count),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_flow       (desc_flow),
    .desc_decrypt    (desc_decrypt),
    .desc_malformed  (desc_malformed),
    .desc_ad_bytes   (desc_ad_bytes),
    .desc_text_bytes (desc_text_bytes),
    .desc_base       (desc_base),
    .desc_beats      (desc_beats),
    .desc_seq        (desc_seq),
    .rd_en           (ing_rd_en),
    .rd_addr         (ing_rd_addr),
    .rd_data         (ing_rd_data),
    .release_valid   (release_valid),
    .release_beats   (release_beats),
    .load_capture    (load_capture),
    .load_flow       (load_flow),
    .load_held       (load_held)
  );

  gcm_egress u_egress (
    .clk               (clk),
    .rst               (rst),
    .rst_port_n        (rst_port_n),
    .scan_enable       (scan_enable),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tready     (m_axis_tready),
    .free_beats        (free_beats),
    .alloc_valid       (alloc_valid),
    .alloc_beats       (alloc_beats),
    .alloc_base        (alloc_base),
    .wr_en             (eg_wr_en),
    .wr_addr           (eg_wr_addr),
    .wr_data           (eg_wr_data),
    .rd_en             (eg_rd_en),
    .rd_addr           (eg_rd_addr),
    .rd_data           (eg_rd_data),
    .commit_valid      (commit_valid),
    .commit_ready      (commit_ready),
    .commit_flow       (commit_flow),
    .commit_decrypt    (commit_decrypt),
    .commit_status     (commit_status),
    .commit_ad_bytes   (commit_ad_bytes),
    .commit_text_bytes (commit_text_bytes),
    .commit_short      (commit_short)
  );

  gcm_key_load u_key_load (
    .clk            (clk),
    .rst            (rst),
    .rst_port_n     (rst_port_n),
    .scan_enable    (scan_enable),
    .key_share0     (key_share0),
    .key_share1     (key_share1),
    .key_flow       (key_flow),
    .key_valid      (key_valid),
    .key_ready      (key_ready),
    .load_busy      (load_busy),
    .first_count    (first_count),
    .revoke_req     (revoke_req),
    .revoke_flow    (core_flow),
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

  gcm_sequencer u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .scan_enable       (scan_enable),
    .enable            (masks_ready),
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

  // ==========================================================================
  // Flow context
  // ==========================================================================

  gcm_context u_context (
    .clk               (clk),
    .rst               (rst),
    .scan_enable       (scan_enable),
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
    .status_flow       (core_flow),
    .status_flow_valid (status_flow_valid),
    .ring_req          (iv_req),
    .ring_write        (core_op == 2'd2),
    .ring_flow         (core_flow),
    .ring_wdata        (core_wdata),
    .ring_done         (iv_done),
    .ring_rdata        (iv_rdata)
  );

  // ==========================================================================
  // Compute band
  // ==========================================================================

  aes_masked #(
    .LANES          (LANES),
    .SBOX_MASK_BITS (SBOX_MASK_BITS)
  ) u_aes (
    .clk          (clk),
    .rst          (rst),
    .scan_enable  (scan_enable),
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
    .mask_lane    (masks[LANE_BITS-1:0]),
    .mask_key     (masks[KEY_FIRST +: KEY_BITS]),
    .mask_reshare (masks[AES_RESHARE_FIRST +: 64])
  );

  ghash_masked u_ghash (
    .clk          (clk),
    .rst          (rst),
    .scan_enable  (scan_enable),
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
    .mask_refresh (masks[REFRESH_FIRST +: 256]),
    .mask_reshare (masks[HASH_RESHARE_FIRST +: 64])
  );

  // ==========================================================================
  // Ring node
  // ==========================================================================

  assign core_status = {4'd0, status_flow_valid, load_busy, reseed_overdue, masks_ready};

  ring_slave u_ring (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_rst_port_n (ring_rst_port_n),
    .clk             (clk),
    .rst             (rst),
    .scan_enable     (scan_enable),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .core_req        (core_req),
    .core_op         (core_op),
    .core_flow       (core_flow),
    .core_wdata      (core_wdata),
    .core_done       (core_done),
    .core_rdata      (core_rdata),
    .core_status     (core_status),
    .reseed_exponent (reseed_exponent)
  );

endmodule
