// ============================================================================
// gcm_key_load.v
// Key-load port, revoke, staging and subkey derivation
// ============================================================================

module gcm_key_load (
  input  wire         clk,
  input  wire         rst,
  input  wire         rst_port_n,
  input  wire         scan_enable,

  input  wire [127:0] key_share0,
  input  wire [127:0] key_share1,
  input  wire [7:0]   key_flow,
  input  wire         key_valid,
  output reg          key_ready,
  output reg          load_busy,

  input  wire [8:0]   first_count,

  input  wire         revoke_req,
  input  wire [7:0]   revoke_flow,
  output reg          revoke_done,
  output wire         revoke_error,

  output wire         load_capture,
  output wire         load_pending,
  output wire [7:0]   load_flow,
  output reg  [8:0]   load_boundary,
  input  wire         load_go,

  output wire         key_wr_valid,
  input  wire         key_wr_ready,
  output wire [7:0]   key_wr_flow,
  output wire [127:0] key_wr_share0,
  output wire [127:0] key_wr_share1,

  output wire         job_valid,
  input  wire         job_taken,

  input  wire         hres_valid,
  input  wire [127:0] hres_share0,
  input  wire [127:0] hres_share1,
  input  wire [127:0] hres_share2,

  output wire         h_wr_valid,
  input  wire         h_wr_ready,
  output wire [7:0]   h_wr_flow,
  output wire [127:0] h_wr_share0,
  output wire [127:0] h_wr_share1,

  output wire         valid_set,
  output wire         valid_clear,
  output wire [7:0]   valid_set_flow
);

  localparam [2:0] LOAD_IDLE    = 3'd0;
  localparam [2:0] LOAD_CAPTURE = 3'd1;
  localparam [2:0] LOAD_WAIT    = 3'd2;
  localparam [2:0] LOAD_KEY     = 3'd3;
  localparam [2:0] LOAD_JOB     = 3'd4;
  localparam [2:0] LOAD_RESULT  = 3'd5;
  localparam [2:0] LOAD_SUBKEY  = 3'd6;
  localparam [2:0] LOAD_SET     = 3'd7;

  reg [2:0] state;
  reg       port_taken;
  reg       revoke;

  // A revoke is registered only while the unit is idle and no port load is
  // accepted at the same edge; otherwise it is answered with the error bit.
  wire port_accept   = key_valid & key_ready;
  wire unit_idle     = (state == LOAD_IDLE) & ~port_taken & ~revoke;
  wire revoke_accept = revoke_req & unit_idle & ~port_accept;

  // ==========================================================================
  // Port register
  // ==========================================================================

  // the transfer is counted from the flop's output, so an asynchronous clear takes nothing
  always @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n)
      key_ready <= 1'b0;
    else if (rst)
      key_ready <= 1'b0;
    else if (key_ready)
      key_ready <= ~key_valid & ~revoke_accept;
    else
      key_ready <= unit_idle & ~revoke_accept;
  end

  always @(posedge clk) begin
    if (rst)
      port_taken <= 1'b0;
    else
      port_taken <= key_valid & key_ready;
  end

  reg  [127:0] port_share0;
  reg  [127:0] port_share1;
  reg  [7:0]   port_flow;
  wire         port_clk;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (key_ready | rst),
    .test_enable (scan_enable),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    port_share0 <= key_share0;
    port_share1 <= key_share1;
    port_flow   <= key_flow;
  end

  // ==========================================================================
  // Load sequence
  // ==========================================================================

  always @(posedge clk) begin
    if (rst) begin
      state <= LOAD_IDLE;
    end else begin
      case (state)
        LOAD_IDLE:    if (port_taken | revoke) state <= LOAD_CAPTURE;
        LOAD_CAPTURE:                   state <= LOAD_WAIT;
        LOAD_WAIT:    if (load_go)      state <= LOAD_KEY;
        // a revoke writes the zeros of the staging registers as both the
        // key and the subkey, and derives no subkey
        LOAD_KEY:     if (key_wr_ready) state <= revoke ? LOAD_SUBKEY : LOAD_JOB;
        LOAD_JOB:     if (job_taken)    state <= LOAD_RESULT;
        LOAD_RESULT:  if (hres_valid)   state <= LOAD_SUBKEY;
        LOAD_SUBKEY:  if (h_wr_ready)   state <= LOAD_SET;
        default:                        state <= LOAD_IDLE;
      endcase
    end
  end

  // The revoke flag marks the sequence in progress from the registering
  // edge until its flow-valid bit is cleared.
  always @(posedge clk) begin
    if (rst)
      revoke <= 1'b0;
    else if (revoke_accept)
      revoke <= 1'b1;
    else if (state == LOAD_SET)
      revoke <= 1'b0;
  end

  // STATUS bit 2 follows the port flop's value from a flop of its own,
  // which only the internal reset sets, so that a status read in the
  // cycles between the port reset and the internal reset samples no
  // mix of the two
  always @(posedge clk) begin
    if (rst)
      load_busy <= 1'b1;
    else if (!load_busy)
      load_busy <= port_accept | revoke_accept;
    else
      load_busy <= ~unit_idle | revoke_accept;
  end

  // The ring is answered one edge after the request: revoke and state idle
  // together hold only in the cycle after a registering edge.
  always @(posedge clk) begin
    if (rst)
      revoke_done <= 1'b0;
    else
      revoke_done <= revoke_req;
  end

  assign revoke_error = ~(revoke & (state == LOAD_IDLE));

  // boundary taken two edges after acceptance, so it counts first beats of the same edge
  always @(posedge clk) begin
    if (state == LOAD_CAPTURE)
      load_boundary <= first_count;
  end

  // ==========================================================================
  // Staging register
  // ==========================================================================

  // holds the key shares until written, then the subkey reduced to two
  // shares; a revoke loads zeros in both shares and the revoked flow
  reg  [127:0] stage_share0;
  reg  [127:0] stage_share1;
  reg  [7:0]   stage_flow;
  wire         stage_load = (state == LOAD_IDLE) & port_taken;
  wire         subkey_load = (state == LOAD_RESULT) & hres_valid;
  wire         stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load | subkey_load | revoke_accept | rst),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    if (subkey_load) begin
      stage_share0 <= hres_share0 ^ hres_share1;
      stage_share1 <= hres_share2;
    end else if (revoke_accept) begin
      stage_share0 <= 128'd0;
      stage_share1 <= 128'd0;
    end else begin
      stage_share0 <= port_share0;
      stage_share1 <= port_share1;
    end
  end

  always @(posedge clk) begin
    if (stage_load)
      stage_flow <= port_flow;
    else if (revoke_accept)
      stage_flow <= revoke_flow;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign load_capture   = (state == LOAD_CAPTURE);
  assign load_pending   = (state != LOAD_IDLE) & (state != LOAD_CAPTURE);
  assign load_flow      = stage_flow;

  assign key_wr_valid   = (state == LOAD_KEY);
  assign key_wr_flow    = stage_flow;
  assign key_wr_share0  = stage_share0;
  assign key_wr_share1  = stage_share1;

  assign job_valid      = (state == LOAD_JOB);

  assign h_wr_valid     = (state == LOAD_SUBKEY);
  assign h_wr_flow      = stage_flow;
  assign h_wr_share0    = stage_share0;
  assign h_wr_share1    = stage_share1;

  assign valid_set      = (state == LOAD_SET) & ~revoke;
  assign valid_clear    = (state == LOAD_SET) & revoke;
  assign valid_set_flow = stage_flow;

endmodule
