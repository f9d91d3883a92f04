// ============================================================================
// aes_key_schedule.v
// On-the-fly masked round keys for four slots
// ============================================================================

module aes_key_schedule #(
  parameter KEY_LANES      = 1,
  parameter SBOX_MASK_BITS = 36
) (
  input  wire                                clk,
  input  wire                                rst,
  input  wire                                scan_enable,

  input  wire [KEY_LANES*16-1:0]             issue_select,
  input  wire [KEY_LANES-1:0]                issue_valid,
  input  wire [KEY_LANES*16-1:0]             return_select,
  input  wire [7:0]                          rcon,

  input  wire [3:0]                          round_next,
  output wire [127:0]                        round_key0,
  output wire [127:0]                        round_key1,
  output wire [127:0]                        round_key2,

  input  wire [3:0]                          slot_write,
  input  wire                                write_load,
  input  wire [127:0]                        load_key0,
  input  wire [127:0]                        load_key1,
  input  wire [127:0]                        load_mask,
  output wire [127:0]                        key_share0,
  output wire [127:0]                        key_share1,
  output wire [127:0]                        key_share2,

  input  wire [KEY_LANES*SBOX_MASK_BITS-1:0] mask
);

  // ==========================================================================
  // Key lanes
  // ==========================================================================

  wire [KEY_LANES*8-1:0] lane_in0;
  wire [KEY_LANES*8-1:0] lane_in1;
  wire [KEY_LANES*8-1:0] lane_in2;
  wire [KEY_LANES*8-1:0] lane_out0;
  wire [KEY_LANES*8-1:0] lane_out1;
  wire [KEY_LANES*8-1:0] lane_out2;
  wire [KEY_LANES-1:0]   lane_valid;

  genvar lane;
  generate
    for (lane = 0; lane < KEY_LANES; lane = lane + 1) begin : key_lane
      aes_sbox_masked u_sbox (
        .clk         (clk),
        .rst         (rst),
        .scan_enable (scan_enable),
        .in_valid    (issue_valid[lane]),
        .in_share0   (lane_in0[8*lane +: 8]),
        .in_share1   (lane_in1[8*lane +: 8]),
        .in_share2   (lane_in2[8*lane +: 8]),
        .mask        (mask[SBOX_MASK_BITS*lane +: 36]),
        .out_valid   (lane_valid[lane]),
        .out_share0  (lane_out0[8*lane +: 8]),
        .out_share1  (lane_out1[8*lane +: 8]),
        .out_share2  (lane_out2[8*lane +: 8])
      );
    end
  endgenerate

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  wire [KEY_LANES*16-1:0] write_select;
  wire [15:0]             first_clk;
  wire [3:0]              rest_clk;

  genvar position;
  generate
    for (lane = 0; lane < KEY_LANES; lane = lane + 1) begin : returned
      assign write_select[16*lane +: 16] = return_select[16*lane +: 16] & {16{lane_valid[lane]}};
    end

    for (position = 0; position < 16; position = position + 1) begin : first_gate
      wire [KEY_LANES-1:0] hits;

      for (lane = 0; lane < KEY_LANES; lane = lane + 1) begin : entry
        assign hits[lane] = write_select[16*lane + position];
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write[position / 4] | (|hits) | rst),
        .test_enable (scan_enable),
        .gated_clk   (first_clk[position])
      );
    end

    for (position = 0; position < 4; position = position + 1) begin : rest_gate
      clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write[position] | rst),
        .test_enable (scan_enable),
        .gated_clk   (rest_clk[position])
      );
    end
  endgenerate

  // ==========================================================================
  // Shares
  // ==========================================================================

  // one copy of the round select beside each share bank
  wire [3:0] key_select0;
  wire [3:0] key_select1;
  wire [3:0] key_select2;

  select_register u_key_select0 (
    .clk    (clk),
    .rst    (rst),
    .next   (round_next),
    .select (key_select0)
  );

  select_register u_key_select1 (
    .clk    (clk),
    .rst    (rst),
    .next   (round_next),
    .select (key_select1)
  );

  select_register u_key_select2 (
    .clk    (clk),
    .rst    (rst),
    .next   (round_next),
    .select (key_select2)
  );

  aes_key_share #(.KEY_LANES (KEY_LANES)) u_share0 (
    .first_clk    (first_clk),
    .rest_clk     (rest_clk),
    .issue_select (issue_select),
    .lane_in      (lane_in0),
    .lane_out     (lane_out0),
    .write_select (write_select),
    .rcon         (rcon),
    .round_select (key_select0),
    .round_key    (round_key0),
    .slot_write   (slot_write),
    .write_load   (write_load),
    .load_first   (load_key0),
    .load_second  (load_mask),
    .load_key     (key_share0)
  );

  aes_key_share #(.KEY_LANES (KEY_LANES)) u_share1 (
    .first_clk    (first_clk),
    .rest_clk     (rest_clk),
    .issue_select (issue_select),
    .lane_in      (lane_in1),
    .lane_out     (lane_out1),
    .write_select (write_select),
    .rcon         (8'h00),
    .round_select (key_select1),
    .round_key    (round_key1),
    .slot_write   (slot_write),
    .write_load   (write_load),
    .load_first   (load_key1),
    .load_second  (128'h0),
    .load_key     (key_share1)
  );

  aes_key_share #(.KEY_LANES (KEY_LANES)) u_share2 (
    .first_clk    (first_clk),
    .rest_clk     (rest_clk),
    .issue_select (issue_select),
    .lane_in      (lane_in2),
    .lane_out     (lane_out2),
    .write_select (write_select),
    .rcon         (8'h00),
    .round_select (key_select2),
    .round_key    (round_key2),
    .slot_write   (slot_write),
    .write_load   (write_load),
    .load_first   (load_mask),
    .load_second  (128'h0),
    .load_key     (key_share2)
  );

endmodule
