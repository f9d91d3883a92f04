// ============================================================================
// gcm_context.v
// Flow key, subkey and IV memories
// ============================================================================

module gcm_context (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_enable,

  input  wire         fetch_valid,
  output wire         fetch_ready,
  input  wire [7:0]   fetch_flow,
  output reg          fetch_done,
  output reg          fetch_keyed,
  output reg          fetch_exhausted,
  output wire [95:0]  fetch_iv,

  input  wire         key_rd_en,
  input  wire [7:0]   key_rd_flow,
  output wire [127:0] key_rd_share0,
  output wire [127:0] key_rd_share1,

  input  wire         h_rd_en,
  input  wire [7:0]   h_rd_flow,
  output wire [127:0] h_rd_share0,
  output wire [127:0] h_rd_share1,

  input  wire         key_wr_valid,
  output wire         key_wr_ready,
  input  wire [7:0]   key_wr_flow,
  input  wire [127:0] key_wr_share0,
  input  wire [127:0] key_wr_share1,

  input  wire         h_wr_valid,
  output wire         h_wr_ready,
  input  wire [7:0]   h_wr_flow,
  input  wire [127:0] h_wr_share0,
  input  wire [127:0] h_wr_share1,

  input  wire         valid_set,
  input  wire         valid_clear,
  input  wire [7:0]   valid_set_flow,

  input  wire [7:0]   status_flow,
  output reg          status_flow_valid,

  input  wire         ring_req,
  input  wire         ring_write,
  input  wire [7:0]   ring_flow,
  input  wire [127:0] ring_wdata,
  output reg          ring_done,
  output wire [127:0] ring_rdata
);

  // ==========================================================================
  // Key and subkey memories
  // ==========================================================================

  // a write takes only a cycle without a read
  wire       key_write = key_wr_valid & ~key_rd_en;
  wire       key_enable = key_rd_en | key_wr_valid;
  wire [7:0] key_addr = key_rd_en ? key_rd_flow : key_wr_flow;

  assign key_wr_ready = ~key_rd_en;

  sram_256x128 u_key0_ram (
    .clk         (clk),
    .scan_enable (scan_enable),
    .enable      (key_enable),
    .write       (key_write),
    .addr        (key_addr),
    .wdata       (key_wr_share0),
    .rdata       (key_rd_share0)
  );

  sram_256x128 u_key1_ram (
    .clk         (clk),
    .scan_enable (scan_enable),
    .enable      (key_enable),
    .write       (key_write),
    .addr        (key_addr),
    .wdata       (key_wr_share1),
    .rdata       (key_rd_share1)
  );

  wire       h_write = h_wr_valid & ~h_rd_en;
  wire       h_enable = h_rd_en | h_wr_valid;
  wire [7:0] h_addr = h_rd_en ? h_rd_flow : h_wr_flow;

  assign h_wr_ready = ~h_rd_en;

  sram_256x128 u_h0_ram (
    .clk         (clk),
    .scan_enable (scan_enable),
    .enable      (h_enable),
    .write       (h_write),
    .addr        (h_addr),
    .wdata       (h_wr_share0),
    .rdata       (h_rd_share0)
  );

  sram_256x128 u_h1_ram (
    .clk         (clk),
    .scan_enable (scan_enable),
    .enable      (h_enable),
    .write       (h_write),
    .addr        (h_addr),
    .wdata       (h_wr_share1),
    .rdata       (h_rd_share1)
  );

  // ==========================================================================
  // Flow-valid bits
  // ==========================================================================

  reg  [255:0] flow_valid;
  wire         flow_valid_clk;

  clock_gate u_flow_valid_gate (
    .clk         (clk),
    .enable      (valid_set | valid_clear | rst),
    .test_enable (scan_enable),
    .gated_clk   (flow_valid_clk)
  );

  // a key load sets the flow's bit and a revoke clears it
  always @(posedge flow_valid_clk) begin
    if (rst)
      flow_valid <= 256'd0;
    else
      flow_valid[valid_set_flow] <= ~valid_clear;
  end

  always @(posedge clk) begin
    status_flow_valid <= flow_valid[status_flow];
  end

  // ==========================================================================
  // IV port sequence
  // ==========================================================================

  localparam [2:0] IV_IDLE       = 3'd0;
  localparam [2:0] IV_FETCH_READ = 3'd1;
  localparam [2:0] IV_FETCH_WAIT = 3'd2;
  localparam [2:0] IV_FETCH_DATA = 3'd3;
  localparam [2:0] IV_FETCH_BACK = 3'd4;
  localparam [2:0] IV_RING_READ  = 3'd5;
  localparam [2:0] IV_RING_WAIT  = 3'd6;
  localparam [2:0] IV_RING_WRITE = 3'd7;

  reg  [2:0]   iv_state;
  reg  [7:0]   iv_flow;
  reg          fetch_keyed_read;
  reg          ring_pending;
  reg          ring_write_held;
  wire [127:0] iv_rdata;

  // a ring request waits for a fetch in progress, and blocks a new one
  assign fetch_ready = (iv_state == IV_IDLE) & ~ring_pending;

  always @(posedge clk) begin
    if (rst) begin
      iv_state        <= IV_IDLE;
      ring_pending    <= 1'b0;
      ring_write_held <= 1'b0;
      ring_done       <= 1'b0;
      fetch_done      <= 1'b0;
    end else begin
      ring_done  <= (iv_state == IV_RING_WAIT) | (iv_state == IV_RING_WRITE);
      fetch_done <= (iv_state == IV_FETCH_DATA);

      if (ring_req) begin
        ring_pending    <= 1'b1;
        ring_write_held <= ring_write;
      end else if (iv_state == IV_RING_WRITE || iv_state == IV_RING_WAIT) begin
        ring_pending <= 1'b0;
      end

      case (iv_state)
        IV_IDLE: begin
          if (ring_pending)
            iv_state <= ring_write_held ? IV_RING_WRITE : IV_RING_READ;
          else if (fetch_valid)
            iv_state <= IV_FETCH_READ;
        end
        IV_FETCH_READ: iv_state <= IV_FETCH_WAIT;
        IV_FETCH_WAIT: iv_state <= IV_FETCH_DATA;
        IV_FETCH_DATA: iv_state <= IV_FETCH_BACK;
        IV_RING_READ:  iv_state <= IV_RING_WAIT;
        default:       iv_state <= IV_IDLE;
      endcase
    end
  end

  always @(posedge clk) begin
    if (iv_state == IV_IDLE)
      iv_flow <= ring_pending ? ring_flow : fetch_flow;
  end

  always @(posedge clk) begin
    if (iv_state == IV_FETCH_READ)
      fetch_keyed_read <= flow_valid[iv_flow];
  end

  // counter check, one cycle after the word arrives
  wire [31:0] iv_counter = iv_rdata[31:0];
  reg  [31:0] next_counter;
  wire        counter_clk;

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      ((iv_state == IV_FETCH_DATA) | rst),
    .test_enable (scan_enable),
    .gated_clk   (counter_clk)
  );

  always @(posedge counter_clk) begin
    next_counter <= iv_counter + 32'd1;
  end

  always @(posedge clk) begin
    if (rst) begin
      fetch_keyed     <= 1'b0;
      fetch_exhausted <= 1'b0;
    end else if (iv_state == IV_FETCH_DATA) begin
      fetch_keyed     <= fetch_keyed_read;
      fetch_exhausted <= &iv_counter;
    end
  end

  // the word stays in the read register through the write-back, since a write does not
  // replace it
  assign fetch_iv = iv_rdata[127:32] ^ {64'd0, iv_counter};

  wire         write_back = (iv_state == IV_FETCH_BACK) & fetch_keyed & ~fetch_exhausted;
  wire         iv_write = write_back | (iv_state == IV_RING_WRITE);
  wire         iv_enable = iv_write | (iv_state == IV_FETCH_READ) | (iv_state == IV_RING_READ);
  wire [127:0] iv_wdata = write_back ? {iv_rdata[127:32], next_counter} : ring_wdata;

  sram_256x128 u_iv_ram (
    .clk         (clk),
    .scan_enable (scan_enable),
    .enable      (iv_enable),
    .write       (iv_write),
    .addr        (iv_flow),
    .wdata       (iv_wdata),
    .rdata       (iv_rdata)
  );

  // the ring node takes the word with the done pulse
  assign ring_rdata = iv_rdata;

endmodule
