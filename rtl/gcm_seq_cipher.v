// ============================================================================
// gcm_seq_cipher.v
// Keystream XOR, text prefetch and tag-mask store
// ============================================================================

module gcm_seq_cipher (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_enable,

  input  wire [1:0]   slot_valid,
  input  wire [1:0]   slot_fill,
  input  wire [1:0]   slot_short,
  input  wire [15:0]  slot_text_beats,
  input  wire [7:0]   slot_text_tail,
  input  wire [15:0]  slot_ing_text,
  input  wire [15:0]  slot_eg_text,

  input  wire         done_valid,
  input  wire [1:0]   done_job,
  input  wire [7:0]   done_tag,
  input  wire [127:0] done_share0,
  input  wire [127:0] done_share1,
  input  wire [127:0] done_share2,

  output wire         ing_req,
  output wire [7:0]   ing_addr,
  input  wire         ing_return,
  input  wire [127:0] ing_data,

  output wire         ks_write,
  output wire [7:0]   ks_addr,
  output wire [127:0] ks_data,
  output wire [15:0]  text_written,
  output wire [1:0]   text_fetched,

  output reg  [1:0]   ej0_valid,
  input  wire         ej0_select,
  output wire [127:0] ej0_share0,
  output wire [127:0] ej0_share1,
  output wire [127:0] ej0_share2
);

  localparam [1:0] JOB_KEYSTREAM = 2'd0;
  localparam [1:0] JOB_TAG_MASK  = 2'd1;

  wire keystream_result = done_valid & (done_job == JOB_KEYSTREAM);
  wire tag_mask_result = done_valid & (done_job == JOB_TAG_MASK);

  // ==========================================================================
  // Text prefetch
  // ==========================================================================

  // text beats are read in the order the keystream blocks were issued, into a two-entry
  // queue, so that each result finds its beat waiting
  reg        fetch_pointer;
  reg  [7:0] fetch_index;
  reg  [1:0] fetch_done;
  reg  [1:0] reserved;
  reg        write_pointer;
  reg        read_pointer;

  wire [7:0] fetch_text_beats = fetch_pointer ? slot_text_beats[15:8] : slot_text_beats[7:0];
  wire [7:0] fetch_base = fetch_pointer ? slot_ing_text[15:8] : slot_ing_text[7:0];
  wire       fetch_waiting = (fetch_pointer ? slot_valid[1] : slot_valid[0]) &
                             ~(fetch_pointer ? fetch_done[1] : fetch_done[0]);
  wire       fetch_none = (fetch_pointer ? slot_short[1] : slot_short[0]) |
                          (fetch_text_beats == 8'd0);
  wire       fetch_last = (fetch_index + 8'd1 == fetch_text_beats);

  assign ing_req      = fetch_waiting & ~fetch_none & (reserved != 2'd2);
  assign ing_addr     = fetch_base + fetch_index;
  assign text_fetched = fetch_done;

  always @(posedge clk) begin
    if (rst) begin
      fetch_pointer <= 1'b0;
      fetch_index   <= 8'd0;
      fetch_done    <= 2'b00;
      reserved      <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      fetch_done <= fetch_done & ~slot_fill;

      if (fetch_waiting && fetch_none) begin
        fetch_done[fetch_pointer] <= 1'b1;
        fetch_pointer             <= ~fetch_pointer;
      end else if (ing_req && fetch_last) begin
        fetch_done[fetch_pointer] <= 1'b1;
        fetch_pointer             <= ~fetch_pointer;
        fetch_index               <= 8'd0;
      end else if (ing_req) begin
        fetch_index <= fetch_index + 8'd1;
      end

      if (ing_req && !keystream_result)
        reserved <= reserved + 2'd1;
      else if (!ing_req && keystream_result)
        reserved <= reserved - 2'd1;

      if (ing_return)
        write_pointer <= ~write_pointer;
      if (keystream_result)
        read_pointer <= ~read_pointer;
    end
  end

  reg  [127:0] text0;
  reg  [127:0] text1;
  wire         text0_clk;
  wire         text1_clk;

  clock_gate u_text0_gate (
    .clk         (clk),
    .enable      ((ing_return & ~write_pointer) | rst),
    .test_enable (scan_enable),
    .gated_clk   (text0_clk)
  );

  clock_gate u_text1_gate (
    .clk         (clk),
    .enable      ((ing_return & write_pointer) | rst),
    .test_enable (scan_enable),
    .gated_clk   (text1_clk)
  );

  always @(posedge text0_clk) begin
    text0 <= ing_data;
  end

  always @(posedge text1_clk) begin
    text1 <= ing_data;
  end

  // ==========================================================================
  // Keystream XOR chain
  // ==========================================================================

  // one share a cycle, so only the public result ever combines all three
  reg  [127:0] xor_first;
  reg  [127:0] xor_second;
  reg  [127:0] share1_held;
  reg  [127:0] share2_held;
  reg          first_valid;
  reg          second_valid;
  reg          first_slot;
  reg          second_slot;
  reg  [6:0]   first_index;
  reg  [7:0]   second_addr;
  reg  [15:0]  second_keep;
  wire         first_clk;
  wire         second_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (keystream_result | rst),
    .test_enable (scan_enable),
    .gated_clk   (first_clk)
  );

  always @(posedge first_clk) begin
    xor_first   <= (read_pointer ? text1 : text0) ^ done_share0;
    share1_held <= done_share1;
    share2_held <= done_share2;
  end

  always @(posedge clk) begin
    if (rst) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= keystream_result;
      second_valid <= first_valid;
    end
  end

  always @(posedge clk) begin
    if (keystream_result) begin
      first_slot  <= done_tag[7];
      first_index <= done_tag[6:0];
    end
  end

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid | rst),
    .test_enable (scan_enable),
    .gated_clk   (second_clk)
  );

  always @(posedge second_clk) begin
    xor_second <= xor_first ^ share1_held;
  end

  // bytes past the text length in the last beat are cleared
  wire [7:0] first_text_beats = first_slot ? slot_text_beats[15:8] : slot_text_beats[7:0];
  wire [3:0] first_tail = first_slot ? slot_text_tail[7:4] : slot_text_tail[3:0];
  wire [7:0] first_eg_text = first_slot ? slot_eg_text[15:8] : slot_eg_text[7:0];
  wire       first_partial = ({1'b0, first_index} + 8'd1 == first_text_beats) &
                             (first_tail != 4'd0);

  integer k;

  always @(posedge second_clk) begin
    second_slot <= first_slot;
    second_addr <= first_eg_text + {1'b0, first_index};
    for (k = 0; k < 16; k = k + 1)
      second_keep[k] <= ~first_partial | (k < first_tail);
  end

  wire [127:0] keep_mask;

  genvar b;
  generate
    for (b = 0; b < 16; b = b + 1) begin : keep_byte
      assign keep_mask[8*b+7:8*b] = {8{second_keep[b]}};
    end
  endgenerate

  assign ks_write = second_valid;
  assign ks_addr  = second_addr;
  assign ks_data  = (xor_second ^ share2_held) & keep_mask;

  reg [7:0] written0;
  reg [7:0] written1;

  always @(posedge clk) begin
    if (rst || slot_fill[0])
      written0 <= 8'd0;
    else if (second_valid && !second_slot)
      written0 <= written0 + 8'd1;
  end

  always @(posedge clk) begin
    if (rst || slot_fill[1])
      written1 <= 8'd0;
    else if (second_valid && second_slot)
      written1 <= written1 + 8'd1;
  end

  assign text_written = {written1, written0};

  // ==========================================================================
  // Tag mask store
  // ==========================================================================

  reg  [127:0] ej0_slot0_share0;
  reg  [127:0] ej0_slot0_share1;
  reg  [127:0] ej0_slot0_share2;
  reg  [127:0] ej0_slot1_share0;
  reg  [127:0] ej0_slot1_share1;
  reg  [127:0] ej0_slot1_share2;
  wire         ej0_slot0_clk;
  wire         ej0_slot1_clk;

  clock_gate u_ej0_slot0_gate (
    .clk         (clk),
    .enable      ((tag_mask_result & ~done_tag[7]) | rst),
    .test_enable (scan_enable),
    .gated_clk   (ej0_slot0_clk)
  );

  clock_gate u_ej0_slot1_gate (
    .clk         (clk),
    .enable      ((tag_mask_result & done_tag[7]) | rst),
    .test_enable (scan_enable),
    .gated_clk   (ej0_slot1_clk)
  );

  always @(posedge ej0_slot0_clk) begin
    ej0_slot0_share0 <= done_share0;
    ej0_slot0_share1 <= done_share1;
    ej0_slot0_share2 <= done_share2;
  end

  always @(posedge ej0_slot1_clk) begin
    ej0_slot1_share0 <= done_share0;
    ej0_slot1_share1 <= done_share1;
    ej0_slot1_share2 <= done_share2;
  end

  always @(posedge clk) begin
    if (rst)
      ej0_valid <= 2'b00;
    else
      ej0_valid <= (ej0_valid & ~slot_fill) |
                   {tag_mask_result & done_tag[7], tag_mask_result & ~done_tag[7]};
  end

  assign ej0_share0 = ej0_select ? ej0_slot1_share0 : ej0_slot0_share0;
  assign ej0_share1 = ej0_select ? ej0_slot1_share1 : ej0_slot0_share1;
  assign ej0_share2 = ej0_select ? ej0_slot1_share2 : ej0_slot0_share2;

endmodule
