// ============================================================================
// ring_slave.v
// Register ring node with crossing to the core clock
// ============================================================================

module ring_slave (
  input  wire         ring_clk,
  input  wire         ring_rst,
  input  wire         ring_rst_port_n,
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_enable,

  input  wire [31:0]  ring_in_data,
  input  wire         ring_in_valid,
  output wire         ring_in_ready,
  output wire [31:0]  ring_out_data,
  output wire         ring_out_valid,
  input  wire         ring_out_ready,

  output wire         core_req,
  output wire [1:0]   core_op,
  output wire [7:0]   core_flow,
  output wire [127:0] core_wdata,
  input  wire         core_done,
  input  wire [127:0] core_rdata,
  input  wire [7:0]   core_status,
  output wire [4:0]   reseed_exponent
);

  // crossing operations
  localparam [2:0] CROSS_IV_READ     = 3'b001;
  localparam [2:0] CROSS_IV_WRITE    = 3'b010;
  localparam [2:0] CROSS_REVOKE      = 3'b011;
  localparam [2:0] CROSS_STATUS      = 3'b100;
  localparam [2:0] CROSS_RESEED_READ = 3'b101;
  localparam [2:0] CROSS_RESEED_SET  = 3'b110;

  localparam [31:0] NODE_ID = 32'h47434d01;

  // ==========================================================================
  // Ring port stage
  // ==========================================================================

  reg        in_ready_q;
  reg        in_valid_raw;
  reg        in_taken;
  reg [31:0] in_word;
  wire       in_ready_next;

  always @(posedge ring_clk or negedge ring_rst_port_n) begin
    if (!ring_rst_port_n)
      in_ready_q <= 1'b0;
    else
      in_ready_q <= in_ready_next;
  end

  assign ring_in_ready = in_ready_q;

  always @(posedge ring_clk) begin
    in_valid_raw <= ring_in_valid;
    in_taken     <= in_ready_q;
  end

  wire in_clk;

  clock_gate u_in_gate (
    .clk         (ring_clk),
    .enable      (in_ready_q | ring_rst),
    .test_enable (scan_enable),
    .gated_clk   (in_clk)
  );

  always @(posedge in_clk) begin
    in_word <= ring_in_data;
  end

  wire word = in_valid_raw & in_taken;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  reg  req_q;
  reg  ack_q;
  wire req_sync;
  wire ack_sync;
  wire core_in_reset;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_sync)
  );

  sync_2ff u_ack_sync (
    .clk (ring_clk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  sync_2ff u_reset_sync (
    .clk (ring_clk),
    .d   (rst),
    .q   (core_in_reset)
  );

  // ==========================================================================
  // Frame decode
  // ==========================================================================

  localparam [2:0] RING_RECEIVE = 3'd0;
  localparam [2:0] RING_DECODE  = 3'd1;
  localparam [2:0] RING_WAIT    = 3'd2;
  localparam [2:0] RING_REQUEST = 3'd3;
  localparam [2:0] RING_SEND    = 3'd4;

  reg  [2:0]  ring_state;
  reg         have_header;
  reg  [31:0] frame_header;
  reg  [31:0] frame_data;
  reg  [2:0]  cross_op;
  reg  [7:0]  flow_select;
  wire [127:0] iv_data;
  wire [127:0] response;

  wire [1:0]  op       = frame_header[31:30];
  wire [5:0]  hop      = frame_header[29:24];
  wire [15:0] addr     = frame_header[15:0];
  wire        is_write = op[0];
  wire        is_local = ~op[1] & (hop == 6'd0);

  wire hit_id      = (addr == 16'h0000);
  wire hit_status  = (addr == 16'h0001);
  wire hit_flow    = (addr == 16'h0002);
  wire hit_reseed  = (addr == 16'h0003);
  wire hit_iv      = (addr[15:2] == 14'd1);
  wire hit_command = (addr == 16'h0008);
  wire hit_key     = (addr == 16'h0009);

  wire command_read  = (frame_data == 32'd1);
  wire command_write = (frame_data == 32'd2);

  // KEY_COMMAND takes 1 (revoke), with the code of an IV read as its value
  wire key_revoke = hit_key & is_write & command_read;

  wire to_core = (hit_status & ~is_write)
               | hit_reseed
               | (hit_command & is_write & (command_read | command_write))
               | key_revoke;

  wire [2:0] decode_op = hit_status   ? CROSS_STATUS :
                         hit_reseed   ? (is_write ? CROSS_RESEED_SET : CROSS_RESEED_READ) :
                         hit_key      ? CROSS_REVOKE :
                         command_read ? CROSS_IV_READ :
                                        CROSS_IV_WRITE;

  // unmapped, read-only or write-only, or an unknown command
  wire local_error = ~(hit_id | hit_status | hit_flow | hit_reseed | hit_iv | hit_command | hit_key)
                   | ((hit_id | hit_status) & is_write)
                   | (hit_command & ~(is_write & (command_read | command_write)))
                   | (hit_key & ~key_revoke);

  wire [31:0] local_read = hit_id   ? NODE_ID :
                           hit_flow ? {24'd0, flow_select} :
                           hit_iv   ? iv_data[addr[1:0]*32 +: 32] :
                                      32'd0;

  wire [31:0] reply_header   = {1'b1, is_write, 6'd0, local_error, 7'd0, addr};
  wire [31:0] forward_header = {op, hop - {5'd0, ~op[1]}, frame_header[23:0]};

  // ==========================================================================
  // Ring sequencing
  // ==========================================================================

  reg         out_valid_q;
  reg         out_second;
  reg  [31:0] out_word;

  wire decode    = (ring_state == RING_DECODE);
  wire do_write  = decode & is_local & ~to_core & is_write & ~local_error;
  wire abort     = core_in_reset & ~ack_sync
                 & ((ring_state == RING_WAIT) | (ring_state == RING_REQUEST));
  wire complete  = (ring_state == RING_REQUEST) & ack_sync;
  wire iv_fill   = complete & (cross_op == CROSS_IV_READ);
  wire out_take  = out_valid_q & ring_out_ready;
  wire send_done = out_take & out_second;

  // the frame is held while its words are stored and until it has been sent
  assign in_ready_next = ~ring_rst
                       & (ring_state == RING_RECEIVE)
                       & ({1'b0, have_header} + {1'b0, word} + {1'b0, in_ready_q} <= 2'd1);

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_state  <= RING_RECEIVE;
      have_header <= 1'b0;
      req_q       <= 1'b0;
      out_second  <= 1'b0;
    end else begin
      case (ring_state)
        RING_RECEIVE: begin
          if (word) begin
            have_header <= ~have_header;
            if (have_header)
              ring_state <= RING_DECODE;
          end
        end
        RING_DECODE: begin
          if (is_local & to_core)
            ring_state <= RING_WAIT;
          else
            ring_state <= RING_SEND;
        end
        RING_WAIT: begin
          if (abort) begin
            ring_state <= RING_SEND;
          end else if (~ack_sync) begin
            req_q      <= 1'b1;
            ring_state <= RING_REQUEST;
          end
        end
        RING_REQUEST: begin
          if (complete | abort) begin
            req_q      <= 1'b0;
            ring_state <= RING_SEND;
          end
        end
        default: begin
          if (out_take)
            out_second <= ~out_second;
          if (send_done)
            ring_state <= RING_RECEIVE;
        end
      endcase
    end
  end

  // frame registers
  wire frame_clk;

  clock_gate u_frame_gate (
    .clk         (ring_clk),
    .enable      ((ring_state != RING_SEND) | ring_rst),
    .test_enable (scan_enable),
    .gated_clk   (frame_clk)
  );

  always @(posedge frame_clk) begin
    if (word & ~have_header)
      frame_header <= in_word;
    else if (decode)
      frame_header <= is_local ? reply_header : forward_header;
    else if (abort & (cross_op != CROSS_STATUS))
      frame_header[23] <= 1'b1;
    // a revoke that the core refused: its error flag is response bit 0
    else if (complete & (cross_op == CROSS_REVOKE))
      frame_header[23] <= response[0];

    if (word & have_header)
      frame_data <= in_word;
    else if (decode & is_local & ~is_write & ~to_core & ~local_error)
      frame_data <= local_read;
    else if (complete & ((cross_op == CROSS_STATUS) | (cross_op == CROSS_RESEED_READ)))
      frame_data <= {24'd0, response[7:0]};
    // status of a core in reset; a refused access keeps the request's data word
    else if (abort & (cross_op == CROSS_STATUS))
      frame_data <= 32'h00000010;

    if (decode)
      cross_op <= decode_op;
  end

  // output word
  always @(posedge ring_clk or negedge ring_rst_port_n) begin
    if (!ring_rst_port_n)
      out_valid_q <= 1'b0;
    else
      out_valid_q <= ~ring_rst
                   & (ring_state == RING_SEND)
                   & ~send_done
                   & (out_valid_q | ~out_second);
  end

  wire out_clk;

  clock_gate u_out_gate (
    .clk         (ring_clk),
    .enable      (((ring_state == RING_SEND) & (~out_valid_q | out_take)) | ring_rst),
    .test_enable (scan_enable),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    out_word <= out_valid_q ? frame_data : frame_header;
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_word;

  // ==========================================================================
  // Ring registers
  // ==========================================================================

  // Held data is cleared one cycle after the request drops, so a capture in
  // the core domain that races a ring reset still sees stable values.
  wire held_clear = ring_rst & ~req_q;

  always @(posedge ring_clk) begin
    if (held_clear)
      flow_select <= 8'd0;
    else if (do_write & hit_flow)
      flow_select <= frame_data[7:0];
  end

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_iv
      localparam [1:0] INDEX = w;

      reg  [31:0] value;
      wire        word_clk;
      wire        word_write = do_write & hit_iv & (addr[1:0] == INDEX);

      clock_gate u_word_gate (
        .clk         (ring_clk),
        .enable      (word_write | iv_fill | held_clear),
        .test_enable (scan_enable),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk) begin
        if (held_clear)
          value <= 32'd0;
        else if (iv_fill)
          value <= response[32*w +: 32];
        else
          value <= frame_data;
      end

      assign iv_data[32*w +: 32] = value;
    end
  endgenerate

  // ==========================================================================
  // Core side
  // ==========================================================================

  localparam [1:0] CORE_IDLE   = 2'd0;
  localparam [1:0] CORE_START  = 2'd1;
  localparam [1:0] CORE_ACCESS = 2'd2;
  localparam [1:0] CORE_WAIT   = 2'd3;

  reg  [1:0]   core_state;
  reg          core_req_q;
  reg          aborted;
  reg  [4:0]   reseed_q;
  reg  [2:0]   capture_op;
  reg  [7:0]   capture_flow;
  reg  [127:0] capture_wdata;
  reg  [4:0]   capture_reseed;
  reg  [127:8] response_high;
  reg  [7:0]   response_low;

  wire accept = (core_state == CORE_IDLE) & req_sync;

  // Status is sampled two edges after core_flow changes, which covers one
  // register in the flow lookup behind core_status.
  wire status_sample = (core_state == CORE_ACCESS) & (capture_op == CROSS_STATUS);
  wire finish_now    = ((core_state == CORE_START) & capture_op[2] & (capture_op != CROSS_STATUS))
                     | ((core_state == CORE_ACCESS) & ~capture_op[2] & core_done)
                     | status_sample;

  // An operation ends without an acknowledge when the request dropped during
  // it (ring reset), because a new request may already be waiting.
  wire finish_drop = aborted | ~req_sync;

  always @(posedge clk) begin
    if (rst) begin
      core_state <= CORE_IDLE;
      ack_q      <= 1'b0;
      core_req_q <= 1'b0;
      aborted    <= 1'b0;
    end else begin
      core_req_q <= 1'b0;
      if (~req_sync)
        aborted <= 1'b1;
      if (finish_now) begin
        ack_q      <= ~finish_drop;
        core_state <= finish_drop ? CORE_IDLE : CORE_WAIT;
      end else begin
        case (core_state)
          CORE_IDLE: begin
            aborted <= 1'b0;
            if (req_sync)
              core_state <= CORE_START;
          end
          CORE_START: begin
            core_req_q <= ~capture_op[2];
            core_state <= CORE_ACCESS;
          end
          CORE_WAIT: begin
            if (~req_sync) begin
              ack_q      <= 1'b0;
              core_state <= CORE_IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // request fields, captured once the request is seen
  wire capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    capture_op     <= cross_op;
    capture_flow   <= flow_select;
    capture_wdata  <= iv_data;
    capture_reseed <= frame_data[4:0];
  end

  // reseed exponent
  wire reseed_set = (core_state == CORE_START) & (capture_op == CROSS_RESEED_SET);

  always @(posedge clk) begin
    if (rst)
      reseed_q <= 5'd20;
    else if (reseed_set)
      reseed_q <= (capture_reseed[4:3] == 2'b00) ? 5'd8 : capture_reseed;
  end

  // Response, held until the next operation ends. Its gate leaves out rst,
  // because the ring side may still be reading it when a core reset starts.
  wire core_take = (core_state == CORE_ACCESS) & ~capture_op[2] & core_done;
  wire response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (core_take),
    .test_enable (scan_enable),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk) begin
    response_high <= core_rdata[127:8];
  end

  always @(posedge clk) begin
    if (core_take)
      response_low <= core_rdata[7:0];
    else if ((core_state == CORE_START) & (capture_op == CROSS_RESEED_READ))
      response_low <= {3'd0, reseed_q};
    else if (status_sample)
      response_low <= core_status;
  end

  assign response = {response_high, response_low};

  assign core_req        = core_req_q;
  assign core_op         = capture_op[1:0];
  assign core_flow       = capture_flow;
  assign core_wdata      = capture_wdata;
  assign reseed_exponent = reseed_q;

endmodule
