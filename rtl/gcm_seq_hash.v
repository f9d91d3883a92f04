// ============================================================================
// gcm_seq_hash.v
// Hash feed, tag finish and packet commit
// ============================================================================

module gcm_seq_hash (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_enable,

  input  wire [1:0]   slot_valid,
  input  wire [1:0]   slot_fill,
  input  wire [1:0]   slot_short,
  input  wire [5:0]   slot_status,
  input  wire [15:0]  slot_flow,
  input  wire [1:0]   slot_decrypt,
  input  wire [23:0]  slot_ad_bytes,
  input  wire [23:0]  slot_text_bytes,
  input  wire [15:0]  slot_ad_beats,
  input  wire [15:0]  slot_text_beats,
  input  wire [15:0]  slot_ing_base,
  input  wire [15:0]  slot_ing_text,
  input  wire [15:0]  slot_eg_base,
  input  wire [15:0]  slot_eg_text,
  input  wire [17:0]  slot_release,
  input  wire [15:0]  text_written,
  input  wire [1:0]   slot_passed,
  input  wire [1:0]   ej0_valid,
  output reg          pointer,
  output wire [1:0]   slot_free,
  output reg  [1:0]   subkey_done,

  output reg          h_rd_en,
  output wire [7:0]   h_rd_flow,
  output reg          h_valid,
  input  wire         h_ready,

  output wire         blk_valid,
  input  wire         blk_ready,
  output wire [127:0] blk_data,
  output wire         blk_last,
  input  wire         tag_valid,
  input  wire [127:0] tag,

  output wire         ing_req,
  output wire [7:0]   ing_addr,
  input  wire         ing_grant,
  input  wire         ing_return,
  input  wire [127:0] ing_data,

  output wire         eg_req,
  output wire         eg_write,
  output wire [7:0]   eg_addr,
  output wire [127:0] eg_wdata,
  input  wire         eg_grant,
  input  wire         eg_return,
  input  wire [127:0] eg_data,

  output wire         commit_valid,
  input  wire         commit_ready,
  output wire [7:0]   commit_flow,
  output wire         commit_decrypt,
  output wire [2:0]   commit_status,
  output wire [11:0]  commit_ad_bytes,
  output wire [11:0]  commit_text_bytes,
  output wire         commit_short,

  output wire         release_valid,
  output wire [8:0]   release_beats
);

  localparam [3:0] HASH_IDLE         = 4'd0;
  localparam [3:0] HASH_SUBKEY       = 4'd1;
  localparam [3:0] HASH_SUBKEY_READ  = 4'd2;
  localparam [3:0] HASH_SUBKEY_WAIT  = 4'd3;
  localparam [3:0] HASH_SUBKEY_GIVE  = 4'd4;
  localparam [3:0] HASH_BEAT_READ    = 4'd5;
  localparam [3:0] HASH_BEAT_WAIT    = 4'd6;
  localparam [3:0] HASH_BEAT_HOLD    = 4'd7;
  localparam [3:0] HASH_LENGTHS      = 4'd8;
  localparam [3:0] HASH_LENGTHS_HOLD = 4'd9;
  localparam [3:0] HASH_TAG_READ     = 4'd10;
  localparam [3:0] HASH_TAG_FETCH    = 4'd11;
  localparam [3:0] HASH_TAG_WAIT     = 4'd12;
  localparam [3:0] HASH_TAG_WRITE    = 4'd13;
  localparam [3:0] HASH_COMMIT       = 4'd14;
  localparam [3:0] HASH_RELEASE      = 4'd15;

  reg  [3:0]   state;
  reg          text_phase;
  reg  [7:0]   beat;
  reg  [3:0]   keep_count;
  reg          copied;
  reg          hashed;
  reg          tag_seen;
  reg          tag_settle;
  reg          mismatch;
  reg  [127:0] data;

  // ==========================================================================
  // Packet fields
  // ==========================================================================

  wire        short      = pointer ? slot_short[1] : slot_short[0];
  wire [2:0]  status     = pointer ? slot_status[5:3] : slot_status[2:0];
  wire [7:0]  flow       = pointer ? slot_flow[15:8] : slot_flow[7:0];
  wire        decrypt    = pointer ? slot_decrypt[1] : slot_decrypt[0];
  wire [11:0] ad_bytes   = pointer ? slot_ad_bytes[23:12] : slot_ad_bytes[11:0];
  wire [11:0] text_bytes = pointer ? slot_text_bytes[23:12] : slot_text_bytes[11:0];
  wire [7:0]  ad_beats   = pointer ? slot_ad_beats[15:8] : slot_ad_beats[7:0];
  wire [7:0]  text_beats = pointer ? slot_text_beats[15:8] : slot_text_beats[7:0];
  wire [7:0]  ing_base   = pointer ? slot_ing_base[15:8] : slot_ing_base[7:0];
  wire [7:0]  ing_text   = pointer ? slot_ing_text[15:8] : slot_ing_text[7:0];
  wire [7:0]  eg_base    = pointer ? slot_eg_base[15:8] : slot_eg_base[7:0];
  wire [7:0]  eg_text    = pointer ? slot_eg_text[15:8] : slot_eg_text[7:0];
  wire [8:0]  releasing  = pointer ? slot_release[17:9] : slot_release[8:0];
  wire [7:0]  written    = pointer ? text_written[15:8] : text_written[7:0];
  wire        mask_ready = pointer ? ej0_valid[1] : ej0_valid[0];
  wire        packet     = pointer ? slot_valid[1] : slot_valid[0];
  wire        passed     = pointer ? slot_passed[1] : slot_passed[0];

  wire        phase_last = text_phase ? (beat + 8'd1 == text_beats) : (beat + 8'd1 == ad_beats);
  wire [3:0]  phase_tail = text_phase ? text_bytes[3:0] : ad_bytes[3:0];
  wire        all_written = (written == text_beats);

  // ==========================================================================
  // Buffer requests
  // ==========================================================================

  // encryption hashes the ciphertext once it is back in the egress buffer
  wire beat_from_egress = text_phase & ~decrypt;
  wire beat_read = (state == HASH_BEAT_READ);
  wire beat_copy = (state == HASH_BEAT_HOLD) & ~copied;
  wire tag_write = (state == HASH_TAG_WRITE) & all_written;

  assign ing_req  = (beat_read & ~beat_from_egress) | (state == HASH_TAG_READ);
  assign ing_addr = (state == HASH_TAG_READ) ? ing_text + text_beats :
                    text_phase ? ing_text + beat : ing_base + beat;

  assign eg_req   = (beat_read & beat_from_egress & (written > beat)) | beat_copy | tag_write;
  assign eg_write = ~beat_read;
  assign eg_addr  = (state == HASH_TAG_WRITE) ? eg_text + text_beats :
                    text_phase ? eg_text + beat : eg_base + beat;

  // decryption closes with a zero beat; its data register holds the tag difference
  assign eg_wdata = data & {128{~(decrypt & (state == HASH_TAG_WRITE))}};

  wire beat_requested = (ing_req & ing_grant) | (eg_req & eg_grant & beat_read);
  wire beat_copied = copied | (beat_copy & eg_grant);
  wire beat_hashed = hashed | (blk_valid & blk_ready);

  // ==========================================================================
  // Hash sequence
  // ==========================================================================

  always @(posedge clk) begin
    if (rst) begin
      state       <= HASH_IDLE;
      pointer     <= 1'b0;
      text_phase  <= 1'b0;
      beat        <= 8'd0;
      copied      <= 1'b0;
      hashed      <= 1'b0;
      tag_seen    <= 1'b0;
      tag_settle  <= 1'b0;
      mismatch    <= 1'b0;
      h_rd_en     <= 1'b0;
      h_valid     <= 1'b0;
      subkey_done <= 2'b00;
    end else begin
      subkey_done <= subkey_done & ~slot_fill;
      tag_settle  <= tag_write & eg_grant;

      if (tag_valid)
        tag_seen <= 1'b1;

      case (state)
        HASH_IDLE: begin
          text_phase <= 1'b0;
          beat       <= 8'd0;
          tag_seen   <= 1'b0;
          mismatch   <= 1'b0;
          if (packet)
            state <= short ? HASH_COMMIT : HASH_SUBKEY;
        end

        HASH_SUBKEY: begin
          if (h_ready) begin
            h_rd_en <= 1'b1;
            state   <= HASH_SUBKEY_READ;
          end
        end

        HASH_SUBKEY_READ: begin
          h_rd_en <= 1'b0;
          state   <= HASH_SUBKEY_WAIT;
        end

        HASH_SUBKEY_WAIT: begin
          h_valid <= 1'b1;
          state   <= HASH_SUBKEY_GIVE;
        end

        HASH_SUBKEY_GIVE: begin
          h_valid              <= 1'b0;
          subkey_done[pointer] <= 1'b1;
          if (ad_beats != 8'd0) begin
            state <= HASH_BEAT_READ;
          end else if (text_beats != 8'd0) begin
            text_phase <= 1'b1;
            state      <= HASH_BEAT_READ;
          end else begin
            state <= HASH_LENGTHS;
          end
        end

        HASH_BEAT_READ: begin
          if (beat_requested)
            state <= HASH_BEAT_WAIT;
        end

        HASH_BEAT_WAIT: begin
          if (ing_return || eg_return) begin
            copied <= text_phase;
            hashed <= 1'b0;
            state  <= HASH_BEAT_HOLD;
          end
        end

        HASH_BEAT_HOLD: begin
          copied <= beat_copied;
          hashed <= beat_hashed;
          if (beat_copied && beat_hashed) begin
            if (!phase_last) begin
              beat  <= beat + 8'd1;
              state <= HASH_BEAT_READ;
            end else if (!text_phase && text_beats != 8'd0) begin
              beat       <= 8'd0;
              text_phase <= 1'b1;
              state      <= HASH_BEAT_READ;
            end else begin
              state <= HASH_LENGTHS;
            end
          end
        end

        HASH_LENGTHS: begin
          if (mask_ready)
            state <= HASH_LENGTHS_HOLD;
        end

        HASH_LENGTHS_HOLD: begin
          if (blk_ready)
            state <= decrypt ? HASH_TAG_READ : HASH_TAG_WAIT;
        end

        HASH_TAG_READ: begin
          if (ing_grant)
            state <= HASH_TAG_FETCH;
        end

        HASH_TAG_FETCH: begin
          if (ing_return)
            state <= HASH_TAG_WAIT;
        end

        HASH_TAG_WAIT: begin
          if (tag_seen)
            state <= HASH_TAG_WRITE;
        end

        HASH_TAG_WRITE: begin
          mismatch <= decrypt & (|data);
          if (tag_write && eg_grant)
            state <= HASH_COMMIT;
        end

        HASH_COMMIT: begin
          if (commit_valid && commit_ready)
            state <= HASH_RELEASE;
        end

        default: begin
          pointer <= ~pointer;
          state   <= HASH_IDLE;
        end
      endcase
    end
  end

  // bytes past the segment length in its last beat are cleared
  always @(posedge clk) begin
    if (beat_read)
      keep_count <= (phase_last && !beat_from_egress) ? phase_tail : 4'd0;
    else if (state == HASH_TAG_READ)
      keep_count <= 4'd0;
  end

  // ==========================================================================
  // Block register
  // ==========================================================================

  // lengths block: bit lengths of AD and text, each a 64-bit big-endian number
  wire [127:0] lengths_block = {{text_bytes[4:0], 3'd0}, {1'b0, text_bytes[11:5]}, 48'd0,
                                {ad_bytes[4:0], 3'd0}, {1'b0, ad_bytes[11:5]}, 48'd0};

  wire [127:0] keep_mask;

  genvar b;
  generate
    for (b = 0; b < 16; b = b + 1) begin : keep_byte
      assign keep_mask[8*b+7:8*b] = {8{(keep_count == 4'd0) | (b < keep_count)}};
    end
  endgenerate

  wire buffer_return = ing_return | eg_return;
  wire data_from_buffer = (state == HASH_BEAT_WAIT || state == HASH_TAG_FETCH) & buffer_return;
  wire data_lengths = (state == HASH_LENGTHS) & mask_ready;
  wire data_tag = (state == HASH_TAG_WAIT) & tag_seen;
  wire data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_from_buffer | data_lengths | data_tag | rst),
    .test_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    if (data_lengths)
      data <= lengths_block;
    else if (data_tag)
      data <= decrypt ? (tag ^ data) : tag;
    else
      data <= (ing_return ? ing_data : eg_data) & keep_mask;
  end

  assign blk_valid = ((state == HASH_BEAT_HOLD) & ~hashed) | (state == HASH_LENGTHS_HOLD);
  assign blk_data  = data;
  assign blk_last  = (state == HASH_LENGTHS_HOLD);

  assign h_rd_flow = flow;

  // ==========================================================================
  // Commit and release
  // ==========================================================================

  // The tag beat reaches the buffer one cycle before the commit. A short
  // packet reaches the commit at once, so the commit also waits until the
  // issue unit and the text prefetch have passed the slot: a slot freed
  // under either of them would let it skip the next packet.
  assign commit_valid      = (state == HASH_COMMIT) & ~tag_settle & passed;
  assign commit_flow       = flow;
  assign commit_decrypt    = decrypt;
  assign commit_status     = short ? status : {2'b00, mismatch};
  assign commit_ad_bytes   = ad_bytes;
  assign commit_text_bytes = text_bytes;
  assign commit_short      = short;

  assign release_valid = (state == HASH_RELEASE);
  assign release_beats = releasing;

  assign slot_free = (state == HASH_RELEASE) ? (pointer ? 2'b10 : 2'b01) : 2'b00;

endmodule
