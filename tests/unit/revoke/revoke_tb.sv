// ============================================================================
// revoke_tb.sv
// Erased shares and untouched neighbours after a revoke
// ============================================================================

`timescale 1ns/1ps

module revoke_tb;

  reg clk        = 1'b0;
  reg ring_clk   = 1'b0;
  reg rst_n      = 1'b0;
  reg ring_rst_n = 1'b0;

  always #0.4545 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  reg  [127:0] key_share0    = 128'd0;
  reg  [127:0] key_share1    = 128'd0;
  reg  [7:0]   key_flow      = 8'd0;
  reg          key_valid     = 1'b0;
  wire         key_ready;
  reg  [63:0]  seed_data     = 64'd1;
  wire         seed_ready;
  reg  [31:0]  ring_in_data  = 32'd0;
  reg          ring_in_valid = 1'b0;
  wire         ring_in_ready;
  wire [31:0]  ring_out_data;
  wire         ring_out_valid;
  wire         s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [15:0]  m_axis_tkeep;
  wire [14:0]  m_axis_tuser;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire [15:0]  scan_out;

  aydin_gcm u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (128'd0),
    .s_axis_tkeep   (16'd0),
    .s_axis_tuser   (12'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b1),
    .key_share0     (key_share0),
    .key_share1     (key_share1),
    .key_flow       (key_flow),
    .key_valid      (key_valid),
    .key_ready      (key_ready),
    .seed_data      (seed_data),
    .seed_valid     (1'b1),
    .seed_ready     (seed_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .scan_enable    (1'b0),
    .scan_mode      (1'b0)
  );

  integer errors = 0;
  integer checks = 0;
  integer seed   = 1;

  always @(posedge clk) begin
    if (seed_ready)
      seed_data <= {$random(seed), $random(seed)};
  end

  task fail(input [8*80-1:0] what);
    begin
      errors = errors + 1;
      $display("BENCH FAIL at %0t: %0s", $time, what);
    end
  endtask

  // ==========================================================================
  // Ports
  // ==========================================================================

  task load_key(input [7:0] flow);
    begin
      @(negedge clk);
      key_share0 = {$random(seed), $random(seed), $random(seed), $random(seed)};
      key_share1 = {$random(seed), $random(seed), $random(seed), $random(seed)};
      key_flow   = flow;
      key_valid  = 1'b1;
      @(posedge clk);
      while (!key_ready) @(posedge clk);
      @(negedge clk);
      key_valid = 1'b0;
      while (!key_ready) @(posedge clk);
    end
  endtask

  reg [31:0] answer_header;
  reg [31:0] answer_data;

  task ring_word(input [31:0] word);
    begin
      @(negedge ring_clk);
      ring_in_data  = word;
      ring_in_valid = 1'b1;
      @(posedge ring_clk);
      while (!ring_in_ready) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
    end
  endtask

  task ring_write(input [15:0] address, input [31:0] data);
    begin
      fork
        begin
          ring_word({2'b01, 6'd0, 8'd0, address});
          ring_word(data);
        end
        begin
          @(posedge ring_clk);
          while (!ring_out_valid) @(posedge ring_clk);
          answer_header = ring_out_data;
          @(posedge ring_clk);
          while (!ring_out_valid) @(posedge ring_clk);
          answer_data = ring_out_data;
        end
      join
    end
  endtask

  task revoke(input [7:0] flow);
    begin
      ring_write(16'h0002, {24'd0, flow});
      ring_write(16'h0009, 32'd1);
      if (answer_header !== {2'b11, 6'd0, 1'b0, 7'd0, 16'h0009} || answer_data !== 32'd1)
        fail("revoke answered with the error bit or a wrong frame");
      while (!key_ready) @(posedge clk);
    end
  endtask

  // ==========================================================================
  // Memory words
  // ==========================================================================

  reg [127:0] saved [0:4][0:255];

  function [127:0] word(input integer memory, input [7:0] flow);
    begin
      case (memory)
        0:       word = u_dut.u_context.u_key0_ram.u_macro.mem[flow];
        1:       word = u_dut.u_context.u_key1_ram.u_macro.mem[flow];
        2:       word = u_dut.u_context.u_h0_ram.u_macro.mem[flow];
        3:       word = u_dut.u_context.u_h1_ram.u_macro.mem[flow];
        default: word = u_dut.u_context.u_iv_ram.u_macro.mem[flow];
      endcase
    end
  endfunction

  task snapshot;
    integer m;
    integer f;
    begin
      for (m = 0; m < 5; m = m + 1)
        for (f = 0; f < 256; f = f + 1)
          saved[m][f] = word(m, f);
    end
  endtask

  // the revoked flow's four share words are zero, every other word as before
  task check_erased(input [7:0] flow);
    integer m;
    integer f;
    begin
      for (m = 0; m < 5; m = m + 1)
        for (f = 0; f < 256; f = f + 1) begin
          checks = checks + 1;
          if (f == flow && m < 4) begin
            if (word(m, f) !== 128'd0) begin
              fail("share word of the revoked flow not erased");
              $display("  memory %0d flow %0d: %h", m, f, word(m, f));
            end
          end else if (word(m, f) !== saved[m][f]) begin
            fail("word of another flow or the IV word changed");
            $display("  memory %0d flow %0d: %h, was %h", m, f, word(m, f), saved[m][f]);
          end
        end
      checks = checks + 1;
      if (u_dut.u_key_load.stage_share0 !== 128'd0 || u_dut.u_key_load.stage_share1 !== 128'd0)
        fail("staging registers keep share values after the revoke");
      if (u_dut.u_context.flow_valid[flow] !== 1'b0)
        fail("flow-valid bit of the revoked flow still set");
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer n;
  reg [7:0] flows [0:5];

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    flows[0] = 8'd40;
    flows[1] = 8'd41;
    flows[2] = 8'd42;
    flows[3] = 8'd254;
    flows[4] = 8'd255;
    flows[5] = 8'd0;

    #(50);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #(300);

    // keys of both neighbours, the subkey of a neighbour left in staging
    for (n = 0; n < 6; n = n + 1)
      load_key(flows[n]);
    load_key(8'd42);
    if (u_dut.u_key_load.stage_share0 === 128'd0 && u_dut.u_key_load.stage_share1 === 128'd0)
      fail("staging registers hold no subkey shares after a key load");
    for (n = 0; n < 6; n = n + 1)
      if (u_dut.u_context.flow_valid[flows[n]] !== 1'b1)
        fail("key load set no flow-valid bit");

    // a flow between two keyed ones
    snapshot;
    if (word(0, 41) === 128'd0 || word(2, 41) === 128'd0)
      fail("bench error: key or subkey word of flow 41 is zero before the revoke");
    revoke(8'd41);
    check_erased(8'd41);

    // the last flow, beside flow 0
    snapshot;
    revoke(8'd255);
    check_erased(8'd255);

    // a flow with no key
    snapshot;
    revoke(8'd100);
    check_erased(8'd100);

    for (n = 0; n < 6; n = n + 1)
      if (u_dut.u_context.flow_valid[flows[n]] !== (flows[n] != 8'd41 && flows[n] != 8'd255))
        fail("flow-valid bits wrong after the revokes");

    $display("%0d words checked after 3 revokes", checks);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(200000);
    fail("watchdog");
    $finish;
  end

endmodule
