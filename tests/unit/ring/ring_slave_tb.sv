// ============================================================================
// ring_slave_tb.sv
// Unit testbench of the ring node and its crossing
// ============================================================================

`timescale 1ps/100fs

module ring_slave_tb;

  localparam CORE_PERIOD = 909;
  localparam RING_PERIOD = 5000;

  reg clk      = 1'b0;
  reg ring_clk = 1'b0;

  real core_half = CORE_PERIOD / 2.0;

  initial begin
    #(137);
    forever #(core_half) clk = ~clk;
  end

  initial begin
    #(1291);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  reg  rst_n      = 1'b0;
  reg  ring_rst_n = 1'b0;
  wire rst;
  wire rst_port_n;
  wire ring_rst;
  wire ring_rst_port_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .rst_port_n (rst_port_n),
    .rst        (rst)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (1'b0),
    .rst_port_n (ring_rst_port_n),
    .rst        (ring_rst)
  );

  reg  [31:0]  ring_in_data   = 32'd0;
  reg          ring_in_valid  = 1'b0;
  wire         ring_in_ready;
  wire [31:0]  ring_out_data;
  wire         ring_out_valid;
  reg          ring_out_ready = 1'b0;
  wire         core_req;
  wire [1:0]   core_op;
  wire [7:0]   core_flow;
  wire [127:0] core_wdata;
  reg          core_done      = 1'b0;
  reg  [127:0] core_rdata     = 128'd0;
  reg  [7:0]   core_status    = 8'd0;
  wire [4:0]   reseed_exponent;

  ring_slave u_dut (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_rst_port_n (ring_rst_port_n),
    .clk             (clk),
    .rst             (rst),
    .scan_enable     (1'b0),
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

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  integer errors     = 0;
  integer checks     = 0;
  integer cut_errors = 0;
  integer dropped    = 0;

  // {op, flow, wdata} of every IV command sent; a command lost in a ring
  // reset may never reach the core, so requests are matched in order with skips
  reg [137:0] expect_request [$];
  integer seed   = 1;

  task fail(input [8*64-1:0] what);
    begin
      errors = errors + 1;
      if (errors < 20)
        $display("ERROR at %0t ps: %0s", $time / 10, what);
    end
  endtask

  // ==========================================================================
  // Core model
  // ==========================================================================

  reg [127:0] iv_memory [0:255];
  reg [255:0] keyed;
  reg [2:0]   status_low  = 3'b101;
  integer     core_delay  = 5;
  integer     core_ops    = 0;
  integer     core_wait   = -1;
  reg         hold_done   = 1'b0;
  time        done_time   = 0;
  reg  [1:0]  held_op;
  reg  [7:0]  held_flow;
  reg [127:0] held_wdata;

  // the flow bit comes one register after core_flow, as in the context
  always @(posedge clk) begin
    core_status <= {4'b0000, keyed[core_flow], status_low};
  end

  reg rst_seen = 1'b0;

  always @(posedge clk) begin
    rst_seen <= rst;
  end

  always @(posedge clk) begin
    if (u_dut.finish_now && u_dut.finish_drop && !rst)
      dropped = dropped + 1;
  end

  always @(posedge clk) begin
    core_done <= 1'b0;
    // a request launched at the edge where the reset rises is dropped by the core
    if (rst) begin
      core_wait = -1;
      if (core_req && rst_seen)
        fail("core request during core reset");
    end else begin
      if (core_wait >= 0) begin
        if (core_req)
          fail("second core request before done");
        if (hold_done && $time < done_time)
          core_wait = 1;
        else if (hold_done)
          hold_done = 0;
        if (core_op !== held_op || core_flow !== held_flow || core_wdata !== held_wdata)
          fail("core request fields not held");
        if (core_wait == 0) begin
          core_done <= 1'b1;
          // a revoke is refused for an odd flow, its error flag in bit 0
          if (held_op == 2'd1)
            core_rdata <= iv_memory[held_flow];
          else if (held_op == 2'd3)
            core_rdata <= {127'd0, held_flow[0]};
          else
            iv_memory[held_flow] = held_wdata;
          core_ops = core_ops + 1;
        end
        core_wait = core_wait - 1;
      end else if (core_req) begin
        while (expect_request.size() > 0 && expect_request[0] !== {core_op, core_flow, core_wdata})
          void'(expect_request.pop_front());
        if (expect_request.size() == 0)
          fail("core request matches no command");
        else
          void'(expect_request.pop_front());
        held_op    = core_op;
        held_flow  = core_flow;
        held_wdata = core_wdata;
        core_wait  = hold_done ? 1 : $urandom % (core_delay + 1);
      end
    end
  end

  // ==========================================================================
  // Register model
  // ==========================================================================

  reg [7:0]   m_flow_select = 8'd0;
  reg [31:0]  m_iv [0:3];
  reg [127:0] m_memory [0:255];
  reg [4:0]  m_reseed      = 5'd20;

  // {header, data} of the response a request frame must produce
  function [63:0] respond;
    input [31:0] header;
    input [31:0] data;
    reg [1:0]  op;
    reg [5:0]  hop;
    reg [15:0] addr;
    reg        write;
    reg        error;
    reg [31:0]  value;
    reg [127:0] memory_word;
    integer     i;
    begin
      op    = header[31:30];
      hop   = header[29:24];
      addr  = header[15:0];
      write = op[0];
      error = 1'b0;
      value = 32'd0;
      if (op[1]) begin
        respond = {header, data};
      end else if (hop != 6'd0) begin
        respond = {op, hop - 6'd1, header[23:0], data};
      end else begin
        case (addr)
          16'h0000: if (write) error = 1'b1; else value = 32'h47434d01;
          16'h0001: if (write) error = 1'b1; else value = {24'd0, 4'b0000, keyed[m_flow_select], status_low};
          16'h0002: if (write) m_flow_select = data[7:0]; else value = {24'd0, m_flow_select};
          16'h0003: if (write) m_reseed = (data[4:3] == 2'b00) ? 5'd8 : data[4:0]; else value = {27'd0, m_reseed};
          16'h0004, 16'h0005, 16'h0006, 16'h0007:
            if (write) m_iv[addr[1:0]] = data; else value = m_iv[addr[1:0]];
          16'h0008: begin
            memory_word = m_memory[m_flow_select];
            if (write && (data == 32'd1 || data == 32'd2))
              expect_request.push_back({data[1:0], m_flow_select, m_iv[3], m_iv[2], m_iv[1], m_iv[0]});
            if (!write || (data != 32'd1 && data != 32'd2))
              error = 1'b1;
            else if (data == 32'd1)
              for (i = 0; i < 4; i = i + 1)
                m_iv[i] = memory_word >> (32 * i);
            else
              m_memory[m_flow_select] = {m_iv[3], m_iv[2], m_iv[1], m_iv[0]};
          end
          16'h0009: begin
            if (write && data == 32'd1) begin
              expect_request.push_back({2'd3, m_flow_select, m_iv[3], m_iv[2], m_iv[1], m_iv[0]});
              error = m_flow_select[0];
            end else begin
              error = 1'b1;
            end
          end
          default: error = 1'b1;
        endcase
        respond = {1'b1, write, 6'd0, error, 7'd0, addr, (write | error) ? data : value};
      end
    end
  endfunction

  // ==========================================================================
  // Ring master and receiver
  // ==========================================================================

  reg [63:0] send_queue   [$];
  reg [63:0] expect_queue [$];
  reg        either_queue [$];
  integer    p_valid  = 100;
  integer    p_ready  = 100;
  integer    sending  = 0;
  reg        second   = 1'b0;
  reg [31:0] got_header;
  reg        got_half = 1'b0;
  integer    frames_in = 0;
  reg [63:0] want;
  reg [63:0] next_frame;


  // a request whose acknowledge the ring side took must not end in an error
  reg     ack_taken  = 1'b0;
  integer both_seen  = 0;

  always @(posedge ring_clk) begin
    if (u_dut.complete)
      ack_taken <= 1'b1;
    if (u_dut.ack_sync && u_dut.core_in_reset && u_dut.ring_state == 3'd3)
      both_seen = both_seen + 1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst || !ring_rst_port_n) begin
      if (ring_in_ready || ring_out_valid)
        fail("ring handshake during ring reset");
    end

    // words into the node
    if (ring_in_valid & ring_in_ready) begin
      if (second)
        void'(send_queue.pop_front());
      second = ~second;
    end
    if (!(ring_in_valid & ~ring_in_ready)) begin
      if (send_queue.size() > 0 && ($urandom % 100) < p_valid && ring_rst_n) begin
        next_frame     = send_queue[0];
        ring_in_valid <= 1'b1;
        ring_in_data  <= second ? next_frame[31:0] : next_frame[63:32];
      end else begin
        ring_in_valid <= 1'b0;
      end
    end

    // words out of the node
    if (ring_out_valid & ring_out_ready) begin
      if (!got_half) begin
        got_header = ring_out_data;
      end else begin
        checks    = checks + 1;
        frames_in = frames_in + 1;
        if (expect_queue.size() == 0) begin
          fail("frame without a request");
        end else begin
          want = expect_queue.pop_front();
          if (either_queue.pop_front() && !ack_taken) begin
            if (got_header[23] || ring_out_data === 32'h10)
              cut_errors = cut_errors + 1;
            // a core operation cut by a core reset may also end with the error bit
            if ({got_header, ring_out_data} !== want &&
                !(got_header === (want[63:32] | 32'h00800000)) &&
                !(got_header === want[63:32] && want[47:32] == 16'h0001 &&
                  ring_out_data === 32'h10))
              fail("response of a cut operation");
          end else if ({got_header, ring_out_data} !== want) begin
            fail("response frame");
            $display("  got %h %h want %h %h", got_header, ring_out_data, want[63:32], want[31:0]);
          end
        end
        ack_taken <= 1'b0;
      end
      got_half = ~got_half;
    end
    ring_out_ready <= ($urandom % 100) < p_ready;
  end

  task send_frame(input [31:0] header, input [31:0] data);
    begin
      send_queue.push_back({header, data});
      expect_queue.push_back(respond(header, data));
      either_queue.push_back(1'b0);
    end
  endtask

  function [31:0] request;
    input        write;
    input [5:0]  hop;
    input [15:0] addr;
    begin
      request = {1'b0, write, hop, 1'b0, 7'd0, addr};
    end
  endfunction

  task wait_frames(input integer limit_ns);
    integer n;
    begin
      n = 0;
      while ((send_queue.size() > 0 || expect_queue.size() > 0) && n < limit_ns) begin
        #1000;
        n = n + 1;
      end
      if (n >= limit_ns)
        fail("ring frames did not complete");
    end
  endtask

  task ring_reset(input integer cycles);
    begin
      ring_rst_n = 1'b0;
      #10;
      if (ring_in_ready || ring_out_valid)
        fail("ring handshake not cleared at once");
      repeat (cycles) @(posedge ring_clk);
      #10;
      ring_rst_n = 1'b1;
    end
  endtask

  task core_reset(input integer cycles);
    begin
      rst_n = 1'b0;
      repeat (cycles) @(posedge clk);
      #10;
      rst_n = 1'b1;
    end
  endtask

  // after a cut write command the core memory decides, so the model follows it
  task resync_memory;
    integer n;
    begin
      for (n = 0; n < 256; n = n + 1)
        m_memory[n] = iv_memory[n];
    end
  endtask

  // model of a ring reset: frames in flight are lost and ring registers clear
  task model_ring_reset;
    integer i;
    begin
      send_queue.delete();
      expect_queue.delete();
      either_queue.delete();
      second        = 1'b0;
      got_half      = 1'b0;
      ring_in_valid = 1'b0;
      m_flow_select = 8'd0;
      for (i = 0; i < 4; i = i + 1)
        m_iv[i] = 32'd0;
    end
  endtask

  // ==========================================================================
  // Directed register accesses
  // ==========================================================================

  integer    k;
  integer    i;
  integer    f;
  reg [31:0] cut_header;
  reg [31:0] cut_data;
  integer    race_taken = 0;

  task register_cases;
    begin
      // identity, status, defaults
      send_frame(request(0, 0, 16'h0000), 32'hdeadbeef);
      send_frame(request(0, 0, 16'h0001), 32'd0);
      send_frame(request(0, 0, 16'h0002), 32'd0);
      send_frame(request(0, 0, 16'h0003), 32'd0);

      // read-write registers
      send_frame(request(1, 0, 16'h0002), 32'hffffff05);
      send_frame(request(0, 0, 16'h0002), 32'd0);
      send_frame(request(0, 0, 16'h0001), 32'd0);
      send_frame(request(1, 0, 16'h0002), 32'h00000006);
      send_frame(request(0, 0, 16'h0001), 32'd0);
      for (i = 0; i < 4; i = i + 1)
        send_frame(request(1, 0, 16'h0004 + i), 32'h11111111 * (i + 1));
      for (i = 0; i < 4; i = i + 1)
        send_frame(request(0, 0, 16'h0004 + i), 32'd0);

      // reseed exponent and its floor of 8
      send_frame(request(1, 0, 16'h0003), 32'd12);
      send_frame(request(0, 0, 16'h0003), 32'd0);
      send_frame(request(1, 0, 16'h0003), 32'd3);
      send_frame(request(0, 0, 16'h0003), 32'd0);
      send_frame(request(1, 0, 16'h0003), 32'hffffffff);
      send_frame(request(0, 0, 16'h0003), 32'd0);

      // IV commands
      send_frame(request(1, 0, 16'h0008), 32'd2);
      send_frame(request(1, 0, 16'h0004), 32'd0);
      send_frame(request(1, 0, 16'h0008), 32'd1);
      for (i = 0; i < 4; i = i + 1)
        send_frame(request(0, 0, 16'h0004 + i), 32'd0);
      send_frame(request(1, 0, 16'h0002), 32'd77);
      send_frame(request(1, 0, 16'h0008), 32'd1);
      send_frame(request(0, 0, 16'h0007), 32'd0);

      // errors
      send_frame(request(1, 0, 16'h0000), 32'h12345678);
      send_frame(request(1, 0, 16'h0001), 32'h12345678);
      send_frame(request(0, 0, 16'h0008), 32'd0);
      send_frame(request(1, 0, 16'h0008), 32'd0);
      send_frame(request(1, 0, 16'h0008), 32'd3);
      send_frame(request(1, 0, 16'h0008), 32'h00010001);
      send_frame(request(0, 0, 16'h000a), 32'd0);
      send_frame(request(1, 0, 16'h000a), 32'h0badf00d);
      send_frame(request(0, 0, 16'h0104), 32'd0);

      // key command: a write of 1 goes to the core, other accesses fail here
      send_frame(request(0, 0, 16'h0009), 32'd0);
      send_frame(request(1, 0, 16'h0009), 32'h0badf00d);
      send_frame(request(1, 0, 16'h0009), 32'd2);
      send_frame(request(1, 0, 16'h0009), 32'd1);
      send_frame(request(1, 0, 16'h0002), 32'd76);
      send_frame(request(1, 0, 16'h0009), 32'd1);
      send_frame(request(0, 0, 16'hffff), 32'd0);

      // frames for other nodes and responses pass through
      send_frame(request(0, 6'd1, 16'h0000), 32'h01020304);
      send_frame(request(1, 6'd63, 16'h0002), 32'h000000aa);
      send_frame({2'b10, 6'd0, 1'b1, 7'd5, 16'h0003}, 32'h55aa55aa);
      send_frame({2'b11, 6'd9, 1'b0, 7'd0, 16'h1234}, 32'h00000001);
      send_frame(request(0, 0, 16'h0002), 32'd0);
      wait_frames(20000);
      if (reseed_exponent !== 5'd31)
        fail("reseed exponent in the core domain");
    end
  endtask

  task random_frame;
    reg [31:0] header;
    begin
      case ($urandom % 10)
        0: header = request($urandom, 0, $urandom % 12);
        1: header = request(1, 0, 16'h0008);
        2: header = request($urandom, 0, 16'h0002);
        3: header = request($urandom, 0, 16'h0004 + $urandom % 4);
        4: header = request($urandom, 0, 16'h0003);
        5: header = request($urandom, 1 + $urandom % 63, $urandom);
        6: begin
          header        = $urandom;
          header[31]    = 1'b1;
          header[22:16] = 7'd0;
        end
        default: header = request(0, 0, $urandom % 2);
      endcase
      if (header == request(1, 0, 16'h0008))
        send_frame(header, 1 + $urandom % 2);
      else if (header == request(1, 0, 16'h0009))
        send_frame(header, ($urandom % 4 == 0) ? $urandom : 32'd1);
      else if (header == request(1, 0, 16'h0002))
        send_frame(header, $urandom % 8);
      else
        send_frame(header, $urandom);
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (f = 0; f < 256; f = f + 1)
      iv_memory[f] = {$urandom, $urandom, $urandom, $urandom};
    resync_memory;
    keyed = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (i = 0; i < 4; i = i + 1)
      m_iv[i] = 32'd0;

    #(40000);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #(30000);
    if (reseed_exponent !== 5'd20)
      fail("reseed exponent reset value");
    if (ring_in_ready !== 1'b1 || ring_out_valid !== 1'b0 || core_req !== 1'b0)
      fail("control outputs after reset");

    $display("register accesses");
    register_cases;

    $display("random frames");
    for (k = 0; k < 3; k = k + 1) begin
      p_valid    = 100 - 30 * k;
      p_ready    = 100 - 30 * k;
      core_delay = 2 + 15 * k;
      for (i = 0; i < 150; i = i + 1)
        random_frame;
      wait_frames(200000);
    end
    p_valid = 100;
    p_ready = 100;

    // ring reset alone at random points of an IV command
    $display("ring reset alone");
    for (k = 0; k < 40; k = k + 1) begin
      core_delay = 30;
      send_frame(request(1, 0, 16'h0002), k);
      send_frame(request(1, 0, 16'h0004), $urandom);
      wait_frames(20000);
      core_delay = (k % 4 == 3) ? 200 : 30;
      send_frame(request(1, 0, 16'h0008), 1 + (k % 2));
      #($urandom % 80000);
      ring_reset(4);
      model_ring_reset;
      // first access right after the reset
      send_frame(request(0, 0, 16'h0002), 32'd0);
      send_frame(request(0, 0, 16'h0004), 32'd0);
      send_frame(request(0, 0, 16'h0003), 32'd0);
      core_delay = 3;
      send_frame(request(1, 0, 16'h0002), 8'd200 + k);
      send_frame(request(1, 0, 16'h0008), 32'd1);
      send_frame(request(0, 0, 16'h0005), 32'd0);
      wait_frames(20000);
      resync_memory;
    end

    // A second ring reset cuts a request while the core side still finishes
    // the operation of the first, so the request is taken just as it drops.
    $display("ring reset against a finishing operation");
    for (k = 0; k < 48; k = k + 1) begin
      send_frame(request(1, 0, 16'h0002), 8'd90);
      for (i = 0; i < 4; i = i + 1)
        send_frame(request(1, 0, 16'h0004 + i), $urandom);
      wait_frames(20000);
      hold_done = 1'b1;
      done_time = 64'hffffffffffff;
      send_frame(request(1, 0, 16'h0008), 32'd2);
      while (core_wait < 0)
        @(posedge clk);
      ring_reset(4);
      model_ring_reset;
      send_frame(request(1, 0, 16'h0002), 8'd91);
      for (i = 0; i < 4; i = i + 1)
        send_frame(request(1, 0, 16'h0004 + i), $urandom);
      send_frame(request(1, 0, 16'h0008), 32'd2);
      while (u_dut.req_q !== 1'b1)
        @(posedge ring_clk);
      @(posedge ring_clk);
      #100;
      // the request drops at the third ring edge of the reset
      done_time  = $time - 100 + 3 * RING_PERIOD - 1500 + 50 * k;
      ring_rst_n = 1'b0;
      repeat (4) @(posedge ring_clk);
      #10;
      ring_rst_n = 1'b1;
      model_ring_reset;
      send_frame(request(0, 0, 16'h0000), 32'd0);
      wait_frames(20000);
      #(20000);
      if (hold_done)
        fail("held operation never finished");
      if (iv_memory[91] !== u_dut.capture_wdata && u_dut.capture_flow == 8'd91)
        fail("late request wrote other data");
      if (u_dut.capture_flow == 8'd91)
        race_taken = race_taken + 1;
      resync_memory;
    end
    $display("  late requests taken %0d", race_taken);
    if (race_taken == 0)
      fail("no request was taken late");

    // core reset alone at random points of an operation
    $display("core reset alone");
    for (k = 0; k < 40; k = k + 1) begin
      core_delay = 30;
      send_frame(request(1, 0, 16'h0003), 32'd9 + k % 4);
      wait_frames(20000);
      cut_header = (k % 3 == 2) ? request(0, 0, 16'h0001) : request(1, 0, 16'h0008);
      cut_data   = (k % 3 == 2) ? 32'd0 : 32'd1 + (k % 3);
      send_queue.push_back({cut_header, cut_data});
      expect_queue.push_back(respond(cut_header, cut_data));
      either_queue.push_back(1'b1);
      #($urandom % 60000);
      core_reset(22);
      m_reseed = 5'd20;
      wait_frames(20000);
      resync_memory;
      // IV words after a cut read command are not known, so reload them
      for (i = 0; i < 4; i = i + 1)
        send_queue.push_back({request(1, 0, 16'h0004 + i), 32'd0});
      for (i = 0; i < 4; i = i + 1) begin
        m_iv[i] = 32'd0;
        expect_queue.push_back({1'b1, 1'b1, 6'd0, 1'b0, 7'd0, 16'h0004 + i[15:0], 32'd0});
        either_queue.push_back(1'b0);
      end
      core_delay = 3;
      send_frame(request(0, 0, 16'h0003), 32'd0);
      send_frame(request(0, 0, 16'h0002), 32'd0);
      send_frame(request(1, 0, 16'h0008), 32'd2);
      send_frame(request(1, 0, 16'h0008), 32'd1);
      send_frame(request(0, 0, 16'h0004), 32'd0);
      wait_frames(20000);
      if (reseed_exponent !== 5'd20)
        fail("reseed exponent after core reset");
    end

    // a core reset meeting the acknowledge of a finished operation
    $display("core reset against an acknowledge");
    for (k = 0; k < 48; k = k + 1) begin
      cut_header = request(1, 0, 16'h0008);
      cut_data   = 32'd1 + (k % 2);
      hold_done  = 1'b1;
      done_time  = 64'hffffffffffff;
      send_queue.push_back({cut_header, cut_data});
      expect_queue.push_back(respond(cut_header, cut_data));
      either_queue.push_back(1'b1);
      while (core_wait < 0)
        @(posedge clk);
      #($urandom % RING_PERIOD);
      done_time = $time;
      #(CORE_PERIOD * 2 + 125 * k);
      core_reset(22);
      m_reseed = 5'd20;
      wait_frames(20000);
      resync_memory;
      for (i = 0; i < 4; i = i + 1)
        send_frame(request(1, 0, 16'h0004 + i), $urandom);
      wait_frames(20000);
    end
    $display("  acknowledge and core reset met %0d times", both_seen);
    if (both_seen == 0)
      fail("acknowledge never met a core reset");

    // a core clock slower than the ring, where the acknowledge falls late
    $display("slow core clock");
    core_half  = 11500.0;
    core_delay = 3;
    for (i = 0; i < 150; i = i + 1)
      random_frame;
    wait_frames(400000);
    core_half = CORE_PERIOD / 2.0;

    // status and core operations while the core is held in reset
    $display("core held in reset");
    rst_n    = 1'b0;
    m_reseed = 5'd20;
    #(30000);
    send_queue.push_back({request(0, 0, 16'h0001), 32'd0});
    expect_queue.push_back({1'b1, 1'b0, 6'd0, 1'b0, 7'd0, 16'h0001, 32'h00000010});
    either_queue.push_back(1'b0);
    send_queue.push_back({request(1, 0, 16'h0008), 32'd1});
    expect_queue.push_back({1'b1, 1'b1, 6'd0, 1'b1, 7'd0, 16'h0008, 32'h00000001});
    either_queue.push_back(1'b0);
    send_queue.push_back({request(0, 0, 16'h0003), 32'd0});
    expect_queue.push_back({1'b1, 1'b0, 6'd0, 1'b1, 7'd0, 16'h0003, 32'h00000000});
    either_queue.push_back(1'b0);
    send_queue.push_back({request(1, 0, 16'h0003), 32'd15});
    expect_queue.push_back({1'b1, 1'b1, 6'd0, 1'b1, 7'd0, 16'h0003, 32'd15});
    either_queue.push_back(1'b0);
    send_frame(request(0, 0, 16'h0000), 32'd0);
    send_frame(request(0, 0, 16'h0002), 32'd0);
    wait_frames(20000);
    rst_n = 1'b1;
    #(30000);
    send_frame(request(0, 0, 16'h0003), 32'd0);
    send_frame(request(1, 0, 16'h0008), 32'd1);
    wait_frames(20000);

    // both resets together, in mid-traffic
    $display("both resets");
    for (k = 0; k < 10; k = k + 1) begin
      for (i = 0; i < 6; i = i + 1)
        random_frame;
      #($urandom % 50000);
      rst_n      = 1'b0;
      ring_rst_n = 1'b0;
      #(25000);
      rst_n      = 1'b1;
      ring_rst_n = 1'b1;
      model_ring_reset;
      m_reseed = 5'd20;
      send_frame(request(0, 0, 16'h0003), 32'd0);
      send_frame(request(0, 0, 16'h0004), 32'd0);
      send_frame(request(1, 0, 16'h0008), 32'd2);
      wait_frames(20000);
      resync_memory;
    end

    $display("frames %0d core operations %0d checks %0d", frames_in, core_ops, checks);
    $display("cut operations answered with error %0d, ended without acknowledge %0d", cut_errors,
             dropped);
    if (cut_errors == 0 || dropped == 0)
      fail("reset runs did not cut an operation");
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL errors %0d", errors);
    $finish;
  end

  initial begin
    #(64'd4000000000);
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
