// ============================================================================
// aes_masked.v
// Masked AES-128 datapath with four block slots
// ============================================================================

module aes_masked #(
  parameter LANES          = 4,
  parameter SBOX_MASK_BITS = 36
) (
  input  wire                                    clk,
  input  wire                                    rst,
  input  wire                                    scan_enable,

  input  wire                                    start_valid,
  output wire                                    start_ready,
  input  wire [1:0]                              start_job,
  input  wire [7:0]                              start_tag,
  input  wire [127:0]                            start_block,
  input  wire [127:0]                            start_key0,
  input  wire [127:0]                            start_key1,

  output reg                                     done_valid,
  output reg  [1:0]                              done_job,
  output reg  [7:0]                              done_tag,
  output reg  [127:0]                            done_share0,
  output reg  [127:0]                            done_share1,
  output reg  [127:0]                            done_share2,

  input  wire [LANES*SBOX_MASK_BITS-1:0]         mask_lane,
  input  wire [((LANES+3)/4)*SBOX_MASK_BITS-1:0] mask_key,
  input  wire [63:0]                             mask_reshare
);

  localparam KEY_LANES = (LANES + 3) / 4;

  // pipeline depth of aes_sbox_masked
  localparam LATENCY = 5;

  // a lane meets only the positions congruent to its index modulo the largest
  // power of two dividing LANES, so its selects need REACH bits
  localparam ALIGN      = LANES & (~LANES + 1);
  localparam ALIGN_BITS = (ALIGN >= 2 ? 1 : 0) + (ALIGN >= 4 ? 1 : 0) + (ALIGN >= 8 ? 1 : 0) + (ALIGN >= 16 ? 1 : 0) + (ALIGN >= 32 ? 1 : 0);
  localparam REACH      = 64 / ALIGN;

  // stream distances modulo 64 positions
  localparam integer RETURN_DISTANCE = 64 - ((LATENCY - 1) * LANES) % 64;
  localparam integer ROUND_DISTANCE  = 64 - (LATENCY * LANES) % 64;

  localparam [5:0] ISSUE_STEP    = LANES[5:0];
  localparam [5:0] RETURN_OFFSET = RETURN_DISTANCE[5:0];
  localparam [5:0] ROUND_OFFSET  = ROUND_DISTANCE[5:0];

  localparam [7:0] RCON_FIRST = 8'h01;
  localparam [7:0] RCON_LAST  = 8'h36;

  function [7:0] xtime;
    input [7:0] value;
    begin
      xtime = {value[6:0], 1'b0} ^ ({8{value[7]}} & 8'h1b);
    end
  endfunction

  // slot state
  reg [3:0]  busy;
  reg [31:0] rcon;
  reg [7:0]  slot_job;
  reg [31:0] slot_tag;

  // round point decisions, registered a cycle ahead
  reg [3:0]  round_select;
  reg        round_final;
  reg [3:0]  round_write;
  reg [3:0]  load_write;
  reg [3:0]  slot_write;
  reg        write_load;

  genvar lane;
  genvar slot;
  genvar position;

  // ==========================================================================
  // Rotation
  // ==========================================================================

  // window is the first stream position issued in this cycle; the decodes
  // below are registered, so they are formed from the next cycle's windows
  reg [5:0] window;

  always @(posedge clk) begin
    if (rst)
      window <= 6'd0;
    else
      window <= window + ISSUE_STEP;
  end

  wire [5:0] issue_window  = window + ISSUE_STEP;
  wire [5:0] return_window = window + RETURN_OFFSET;
  wire [5:0] round_window  = window + ROUND_OFFSET;

  // ==========================================================================
  // Data lane decodes
  // ==========================================================================

  reg [LANES*REACH-1:0] issue_select;
  reg [LANES*4-1:0]     issue_slot;
  reg [LANES*REACH-1:0] return_select;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_decode
      localparam [5:0] OFFSET = lane;

      wire [5:0] issue_position  = issue_window + OFFSET;
      wire [5:0] return_position = return_window + OFFSET;

      always @(posedge clk) begin
        if (rst) begin
          issue_select[REACH*lane +: REACH]  <= {REACH{1'b0}};
          issue_slot[4*lane +: 4]            <= 4'd0;
          return_select[REACH*lane +: REACH] <= {REACH{1'b0}};
        end else begin
          issue_select[REACH*lane +: REACH]  <= {{(REACH-1){1'b0}}, 1'b1} << (issue_position >> ALIGN_BITS);
          issue_slot[4*lane +: 4]            <= 4'd1 << issue_position[5:4];
          return_select[REACH*lane +: REACH] <= {{(REACH-1){1'b0}}, 1'b1} << (return_position >> ALIGN_BITS);
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Key lane decodes
  // ==========================================================================

  // key lane k takes the k-th position of the window that starts a column,
  // that is key byte j alongside data byte 4j
  reg [KEY_LANES*16-1:0] key_issue_select;
  reg [KEY_LANES*4-1:0]  key_issue_slot;
  reg [KEY_LANES*16-1:0] key_return_select;

  wire [3:0] issue_column  = issue_window[5:2] + {3'b000, |issue_window[1:0]};
  wire [3:0] return_column = return_window[5:2] + {3'b000, |return_window[1:0]};

  generate
    for (lane = 0; lane < KEY_LANES; lane = lane + 1) begin : key_decode
      localparam [3:0] COLUMN = lane;

      wire [5:0] issue_position  = {issue_column + COLUMN, 2'b00};
      wire [5:0] return_position = {return_column + COLUMN, 2'b00};
      wire [5:0] issue_distance  = issue_position - issue_window;
      wire [5:0] return_distance = return_position - return_window;
      wire       issue_hit       = issue_distance < ISSUE_STEP;
      wire       return_hit      = return_distance < ISSUE_STEP;

      always @(posedge clk) begin
        if (rst) begin
          key_issue_select[16*lane +: 16]  <= 16'd0;
          key_issue_slot[4*lane +: 4]      <= 4'd0;
          key_return_select[16*lane +: 16] <= 16'd0;
        end else begin
          key_issue_select[16*lane +: 16]  <= {16{issue_hit}} & (16'd1 << issue_position[5:2]);
          key_issue_slot[4*lane +: 4]      <= {4{issue_hit}} & (4'd1 << issue_position[5:4]);
          key_return_select[16*lane +: 16] <= {16{return_hit}} & (16'd1 << return_position[5:2]);
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Lane valid and write selects
  // ==========================================================================

  wire [LANES-1:0]       issue_valid;
  wire [LANES-1:0]       lane_valid;
  wire [LANES*REACH-1:0] write_select;
  wire [KEY_LANES-1:0]   key_issue_valid;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_valids
      assign issue_valid[lane] = |(issue_slot[4*lane +: 4] & busy);
      assign write_select[REACH*lane +: REACH] = return_select[REACH*lane +: REACH] & {REACH{lane_valid[lane]}};
    end

    for (lane = 0; lane < KEY_LANES; lane = lane + 1) begin : key_valids
      assign key_issue_valid[lane] = |(key_issue_slot[4*lane +: 4] & busy);
    end
  endgenerate

  // Rcon of the slot whose key byte 0 returns
  wire [3:0] key_first;
  wire [7:0] rcon_return;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : key_first_return
      wire [KEY_LANES-1:0] hits;

      for (lane = 0; lane < KEY_LANES; lane = lane + 1) begin : entry
        assign hits[lane] = key_return_select[16*lane + 4*slot];
      end

      assign key_first[slot] = |hits;
    end
  endgenerate

  assign rcon_return = ({8{key_first[0]}} & rcon[7:0])
                     | ({8{key_first[1]}} & rcon[15:8])
                     | ({8{key_first[2]}} & rcon[23:16])
                     | ({8{key_first[3]}} & rcon[31:24]);

  // ==========================================================================
  // Start buffer
  // ==========================================================================

  reg         start_full;
  reg [127:0] buffer_block;
  reg [127:0] buffer_key0;
  reg [127:0] buffer_key1;
  reg [1:0]   buffer_job;
  reg [7:0]   buffer_tag;

  wire start_take = start_valid & ~start_full;
  wire start_full_next = start_take | (start_full & ~write_load);
  wire start_clk;

  assign start_ready = ~start_full;

  always @(posedge clk) begin
    if (rst)
      start_full <= 1'b0;
    else
      start_full <= start_full_next;
  end

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_take | rst),
    .test_enable (scan_enable),
    .gated_clk   (start_clk)
  );

  always @(posedge start_clk) begin
    buffer_block <= start_block;
    buffer_key0  <= start_key0;
    buffer_key1  <= start_key1;
    buffer_job   <= start_job;
    buffer_tag   <= start_tag;
  end

  // ==========================================================================
  // Re-share buffer
  // ==========================================================================

  // two refill cycles after each load, fewer than the 16 / LANES cycles
  // between the round points of two slots
  reg [127:0] reshare;
  reg [1:0]   reshare_count;

  wire       reshare_full = reshare_count == 2'd2;
  wire [1:0] reshare_count_next = write_load   ? 2'd1
                                : reshare_full ? 2'd2
                                : reshare_count + 2'd1;
  wire       reshare_clk;

  always @(posedge clk) begin
    if (rst)
      reshare_count <= 2'd0;
    else
      reshare_count <= reshare_count_next;
  end

  clock_gate u_reshare_gate (
    .clk         (clk),
    .enable      (write_load | ~reshare_full | rst),
    .test_enable (scan_enable),
    .gated_clk   (reshare_clk)
  );

  always @(posedge reshare_clk)
    reshare <= {reshare[63:0], mask_reshare};

  // ==========================================================================
  // Round decode
  // ==========================================================================

  // a slot's round layer runs in the cycle after its byte 15 returns
  wire [3:0] round_hit;
  wire [3:0] rcon_last;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : round_decode
      localparam [5:0] LAST = 16 * slot + 15;

      wire [5:0] distance = LAST - round_window;

      assign round_hit[slot] = distance < ISSUE_STEP;
      assign rcon_last[slot] = rcon[8*slot +: 8] == RCON_LAST;
    end
  endgenerate

  // the slot decisions are taken a cycle ahead from the next values of the
  // buffers, so the round point starts from registers; a slot's own busy and
  // rcon change only at its own round point
  wire       load_ready_next = start_full_next & (reshare_count_next == 2'd2);
  wire [3:0] round_write_next = round_hit & busy & ~rcon_last;
  wire [3:0] load_write_next = round_hit & (~busy | rcon_last) & {4{load_ready_next}};

  always @(posedge clk) begin
    if (rst) begin
      round_select <= 4'd0;
      round_final  <= 1'b0;
      round_write  <= 4'd0;
      load_write   <= 4'd0;
      slot_write   <= 4'd0;
      write_load   <= 1'b0;
    end else begin
      round_select <= round_hit;
      round_final  <= |(round_hit & busy & rcon_last);
      round_write  <= round_write_next;
      load_write   <= load_write_next;
      slot_write   <= round_write_next | load_write_next;
      write_load   <= |load_write_next;
    end
  end

  // ==========================================================================
  // Slot control
  // ==========================================================================

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : control
      always @(posedge clk) begin
        if (rst)
          busy[slot] <= 1'b0;
        else if (load_write[slot])
          busy[slot] <= 1'b1;
        else if (round_select[slot] & round_final)
          busy[slot] <= 1'b0;
      end

      always @(posedge clk) begin
        if (load_write[slot]) begin
          rcon[8*slot +: 8]     <= RCON_FIRST;
          slot_job[2*slot +: 2] <= buffer_job;
          slot_tag[8*slot +: 8] <= buffer_tag;
        end else if (round_write[slot]) begin
          rcon[8*slot +: 8]     <= xtime(rcon[8*slot +: 8]);
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Key schedule
  // ==========================================================================

  wire [127:0] round_key0;
  wire [127:0] round_key1;
  wire [127:0] round_key2;
  wire [127:0] key_share0;
  wire [127:0] key_share1;
  wire [127:0] key_share2;

  aes_key_schedule #(
    .KEY_LANES      (KEY_LANES),
    .SBOX_MASK_BITS (SBOX_MASK_BITS)
  ) u_key_schedule (
    .clk           (clk),
    .rst           (rst),
    .scan_enable   (scan_enable),
    .issue_select  (key_issue_select),
    .issue_valid   (key_issue_valid),
    .return_select (key_return_select),
    .rcon          (rcon_return),
    .round_next    (round_hit),
    .round_key0    (round_key0),
    .round_key1    (round_key1),
    .round_key2    (round_key2),
    .slot_write    (slot_write),
    .write_load    (write_load),
    .load_key0     (buffer_key0),
    .load_key1     (buffer_key1),
    .load_mask     (reshare),
    .key_share0    (key_share0),
    .key_share1    (key_share1),
    .key_share2    (key_share2),
    .mask          (mask_key)
  );

  // ==========================================================================
  // Data lanes
  // ==========================================================================

  wire [LANES*8-1:0] lane_in0;
  wire [LANES*8-1:0] lane_in1;
  wire [LANES*8-1:0] lane_in2;
  wire [LANES*8-1:0] lane_out0;
  wire [LANES*8-1:0] lane_out1;
  wire [LANES*8-1:0] lane_out2;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : data_lane
      aes_sbox_masked u_sbox (
        .clk         (clk),
        .rst         (rst),
        .scan_enable (scan_enable),
        .in_valid    (issue_valid[lane]),
        .in_share0   (lane_in0[8*lane +: 8]),
        .in_share1   (lane_in1[8*lane +: 8]),
        .in_share2   (lane_in2[8*lane +: 8]),
        .mask        (mask_lane[SBOX_MASK_BITS*lane +: 36]),
        .out_valid   (lane_valid[lane]),
        .out_share0  (lane_out0[8*lane +: 8]),
        .out_share1  (lane_out1[8*lane +: 8]),
        .out_share2  (lane_out2[8*lane +: 8])
      );
    end
  endgenerate

  // ==========================================================================
  // State shares
  // ==========================================================================

  // each state byte has its own clock gate, shared by its three shares
  wire [63:0] byte_clk;

  generate
    for (position = 0; position < 64; position = position + 1) begin : byte_gate
      localparam FIRST = position % ALIGN;

      wire [LANES-1:0] hits;

      for (lane = 0; lane < LANES; lane = lane + 1) begin : entry
        if (lane % ALIGN == FIRST) begin : reach
          assign hits[lane] = write_select[REACH*lane + position / ALIGN];
        end else begin : apart
          assign hits[lane] = 1'b0;
        end
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write[position / 16] | (|hits) | rst),
        .test_enable (scan_enable),
        .gated_clk   (byte_clk[position])
      );
    end
  endgenerate

  wire [127:0] round_result0;
  wire [127:0] round_result1;
  wire [127:0] round_result2;

  // one copy of the round select beside each share bank
  wire [3:0] share_select0;
  wire [3:0] share_select1;
  wire [3:0] share_select2;

  select_register u_share_select0 (
    .clk    (clk),
    .rst    (rst),
    .next   (round_hit),
    .select (share_select0)
  );

  select_register u_share_select1 (
    .clk    (clk),
    .rst    (rst),
    .next   (round_hit),
    .select (share_select1)
  );

  select_register u_share_select2 (
    .clk    (clk),
    .rst    (rst),
    .next   (round_hit),
    .select (share_select2)
  );

  aes_state_share #(
    .LANES (LANES),
    .ALIGN (ALIGN)
  ) u_share0 (
    .byte_clk     (byte_clk),
    .issue_select (issue_select),
    .lane_in      (lane_in0),
    .lane_out     (lane_out0),
    .write_select (write_select),
    .round_select (share_select0),
    .round_final  (round_final),
    .round_key    (round_key0),
    .round_result (round_result0),
    .slot_write   (slot_write),
    .write_load   (write_load),
    .load_key     (key_share0),
    .load_block   (buffer_block)
  );

  aes_state_share #(
    .LANES (LANES),
    .ALIGN (ALIGN)
  ) u_share1 (
    .byte_clk     (byte_clk),
    .issue_select (issue_select),
    .lane_in      (lane_in1),
    .lane_out     (lane_out1),
    .write_select (write_select),
    .round_select (share_select1),
    .round_final  (round_final),
    .round_key    (round_key1),
    .round_result (round_result1),
    .slot_write   (slot_write),
    .write_load   (write_load),
    .load_key     (key_share1),
    .load_block   (128'h0)
  );

  aes_state_share #(
    .LANES (LANES),
    .ALIGN (ALIGN)
  ) u_share2 (
    .byte_clk     (byte_clk),
    .issue_select (issue_select),
    .lane_in      (lane_in2),
    .lane_out     (lane_out2),
    .write_select (write_select),
    .round_select (share_select2),
    .round_final  (round_final),
    .round_key    (round_key2),
    .round_result (round_result2),
    .slot_write   (slot_write),
    .write_load   (write_load),
    .load_key     (key_share2),
    .load_block   (128'h0)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  wire done_clk;

  clock_gate u_done_gate (
    .clk         (clk),
    .enable      (round_final | rst),
    .test_enable (scan_enable),
    .gated_clk   (done_clk)
  );

  always @(posedge clk) begin
    if (rst)
      done_valid <= 1'b0;
    else
      done_valid <= round_final;
  end

  always @(posedge done_clk) begin
    done_job    <= ({2{round_select[0]}} & slot_job[1:0])
                 | ({2{round_select[1]}} & slot_job[3:2])
                 | ({2{round_select[2]}} & slot_job[5:4])
                 | ({2{round_select[3]}} & slot_job[7:6]);
    done_tag    <= ({8{round_select[0]}} & slot_tag[7:0])
                 | ({8{round_select[1]}} & slot_tag[15:8])
                 | ({8{round_select[2]}} & slot_tag[23:16])
                 | ({8{round_select[3]}} & slot_tag[31:24]);
    done_share0 <= round_result0;
    done_share1 <= round_result1;
    done_share2 <= round_result2;
  end

endmodule
