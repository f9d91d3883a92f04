// ============================================================================
// aydin_gcm_reset_tb.v
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module aydin_gcm_reset_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real    CLK_NS       = 0.909;
  localparam real    RING_NS      = 5.0;
  localparam real    RING_PHASE   = 1.3;
  localparam real    RESET_NS     = 16.0 * CLK_NS > 4.0 * RING_NS ? 16.0 * CLK_NS : 4.0 * RING_NS;
  localparam integer WATCH_CYCLES = 400;

  reg clk;
  reg ring_clk;
  reg rst_n;
  reg ring_rst_n;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_NS / 2.0);
      clk = ~clk;
    end
  end

  // the ring clock starts off the core clock's edges
  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_NS / 2.0);
    end
  end

  // ==========================================================================
  // Design with idle inputs
  // ==========================================================================

  wire         s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [15:0]  m_axis_tkeep;
  wire [14:0]  m_axis_tuser;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         key_ready;
  wire         seed_ready;
  wire         ring_in_ready;
  wire [31:0]  ring_out_data;
  wire         ring_out_valid;
  wire [15:0]  scan_out;

  aydin_gcm dut (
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
    .m_axis_tready  (1'b0),
    .key_share0     (128'd0),
    .key_share1     (128'd0),
    .key_flow       (8'd0),
    .key_valid      (1'b0),
    .key_ready      (key_ready),
    .seed_data      (64'd0),
    .seed_valid     (1'b0),
    .seed_ready     (seed_ready),
    .ring_in_data   (32'd0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .scan_enable    (1'b0),
    .scan_mode      (1'b0)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A netlist drives scan_out from the last flop of each chain, which no
  // reset clears, so scan_out is checked only in the RTL, where it is tied low.
  parameter integer NETLIST = 0;

  localparam integer CHECKS = NETLIST ? 9 : 10;

  reg              watching;
  reg [CHECKS-1:0] unknown;
  real             first_seen [0:CHECKS-1];
  integer          port;

  // one flag a port, set by any X or Z bit while watching
  wire [9:0] ports_unknown = {
    ^scan_out       === 1'bx,
    ^ring_out_valid === 1'bx,
    ^ring_in_ready  === 1'bx,
    ^seed_ready     === 1'bx,
    ^key_ready      === 1'bx,
    ^m_axis_tkeep   === 1'bx,
    ^m_axis_tuser   === 1'bx,
    ^m_axis_tlast   === 1'bx,
    ^m_axis_tvalid  === 1'bx,
    ^s_axis_tready  === 1'bx
  };
  wire [CHECKS-1:0] now_unknown = ports_unknown[CHECKS-1:0];

  function [8*16-1:0] port_name;
    input integer index;
    begin
      case (index)
        0:       port_name = "s_axis_tready";
        1:       port_name = "m_axis_tvalid";
        2:       port_name = "m_axis_tlast";
        3:       port_name = "m_axis_tuser";
        4:       port_name = "m_axis_tkeep";
        5:       port_name = "key_ready";
        6:       port_name = "seed_ready";
        7:       port_name = "ring_in_ready";
        8:       port_name = "ring_out_valid";
        default: port_name = "scan_out";
      endcase
    end
  endfunction

  always @(watching or clk or ring_clk or now_unknown) begin
    if (watching) begin
      for (port = 0; port < CHECKS; port = port + 1) begin
        if (now_unknown[port] && !unknown[port]) begin
          unknown[port] = 1'b1;
          first_seen[port] = $realtime;
        end
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  integer passed;
  integer failed;
  integer i;

  initial begin
    watching = 1'b0;
    unknown = {CHECKS{1'b0}};

    // both resets from power-up for their minimum length
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    watching = 1'b1;

    repeat (WATCH_CYCLES) @(posedge clk);
    watching = 1'b0;

    passed = 0;
    failed = 0;
    for (i = 0; i < CHECKS; i = i + 1) begin
      if (unknown[i]) begin
        $display("FAIL %0s unknown at %0.3f ns, %0.3f ns after release", port_name(i), first_seen[i],
                 first_seen[i] - RESET_NS);
        failed = failed + 1;
      end else begin
        $display("PASS %0s known for %0d clk cycles after release", port_name(i), WATCH_CYCLES);
        passed = passed + 1;
      end
    end
    if (NETLIST) begin
      $display("NOTE scan_out not checked in a netlist, %0s at the end", ^scan_out === 1'bx ? "unknown" : "known");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
