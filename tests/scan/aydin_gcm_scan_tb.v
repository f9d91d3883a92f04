// ============================================================================
// aydin_gcm_scan_tb.v
// Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module aydin_gcm_scan_tb;

  parameter integer SPECIFIED_CHAINS = 16;
  parameter integer EXTRA_SHIFTS     = 96;

  localparam real SHIFT_NS = 10.0;

  // ring_clk edges follow those of clk by +ring_skew_ns, which must stay
  // within 4.5 ns. A lockup latch covers up to half a period of skew, so a
  // run at either sign proves the latch on that side of the ring flops.
  real    ring_skew_ns;
  integer seed;

  `include "scan_chains.vh"

  localparam integer SHIFTS = MAX_LENGTH + EXTRA_SHIFTS;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  reg clk;
  reg ring_clk;

  // shift s has its clk edge at 10 s - 5 ns
  initial begin
    clk = 1'b0;
    #(SHIFT_NS / 2.0);
    forever begin
      clk = 1'b1;
      #(SHIFT_NS / 2.0);
      clk = 1'b0;
      #(SHIFT_NS / 2.0);
    end
  end

  initial begin
    ring_clk = 1'b0;
    if (!$value$plusargs("ring_skew_ns=%f", ring_skew_ns)) ring_skew_ns = 0.0;
    #(SHIFT_NS / 2.0 + ring_skew_ns);
    forever begin
      ring_clk = 1'b1;
      #(SHIFT_NS / 2.0);
      ring_clk = 1'b0;
      #(SHIFT_NS / 2.0);
    end
  end

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  reg  [15:0] scan_in;
  wire [15:0] scan_out;

  aydin_gcm dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .s_axis_tdata   (128'd0),
    .s_axis_tkeep   (16'd0),
    .s_axis_tuser   (12'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tkeep   (),
    .m_axis_tuser   (),
    .m_axis_tvalid  (),
    .m_axis_tlast   (),
    .m_axis_tready  (1'b0),
    .key_share0     (128'd0),
    .key_share1     (128'd0),
    .key_flow       (8'd0),
    .key_valid      (1'b0),
    .key_ready      (),
    .seed_data      (64'd0),
    .seed_valid     (1'b0),
    .seed_ready     (),
    .ring_in_data   (32'd0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (),
    .ring_out_data  (),
    .ring_out_valid (),
    .ring_out_ready (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_enable    (1'b1),
    .scan_mode      (1'b1)
  );

  // ==========================================================================
  // Expected chain contents
  // ==========================================================================

  // entered[c][s] is the bit on scan_in[c] at shift s, and observed[c][s]
  // the bit on scan_out[c] after it. After shift s the flop at position p
  // holds entered[c][s-p], so its QN carries that bit inverted when p is
  // even, and a chain of L flops gives entered[c][s-L+1] at scan_out.
  reg [SHIFTS:1]       entered  [0:CHAINS-1];
  reg [SHIFTS:1]       observed [0:CHAINS-1];
  reg [MAX_LENGTH-1:0] history  [0:CHAINS-1];
  reg [MAX_LENGTH-1:0] even_positions;

  reg [MAX_LENGTH-1:0] wrong_cells [0:CHAINS-1];
  integer              port_misses [0:CHAINS-1];
  integer              first_shift [0:CHAINS-1];
  integer              first_cell;

  reg [MAX_LENGTH-1:0] cells;
  reg [MAX_LENGTH-1:0] expected;
  reg [MAX_LENGTH-1:0] wrong;

  integer chain;
  integer shift;
  integer position;

  // ==========================================================================
  // Observed length
  // ==========================================================================

  // The shortest chain length and inversion that explain every bit seen at
  // scan_out from that length on, or 0 when none does.
  integer found_length;
  reg     found_inverted;

  task find_length;
    input integer chain;
    integer length;
    integer s;
    integer inverted;
    reg     fits;
    begin
      found_length = 0;
      found_inverted = 1'b0;
      for (length = 1; length <= SHIFTS - EXTRA_SHIFTS / 2 && found_length == 0; length = length + 1) begin
        for (inverted = 0; inverted < 2 && found_length == 0; inverted = inverted + 1) begin
          fits = 1'b1;
          for (s = length; s <= SHIFTS && fits; s = s + 1) begin
            if (observed[chain][s] !== (entered[chain][s-length+1] ^ inverted[0])) begin
              fits = 1'b0;
            end
          end
          if (fits) begin
            found_length = length;
            found_inverted = inverted[0];
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  integer passed;
  integer failed;
  integer shortest;
  integer longest;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (position = 0; position < MAX_LENGTH; position = position + 1) begin
      even_positions[position] = position % 2 == 0;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (shift = 1; shift <= SHIFTS; shift = shift + 1) begin
        entered[chain][shift] = $random(seed);
      end
      observed[chain] = {SHIFTS{1'bx}};
      history[chain] = {MAX_LENGTH{1'bx}};
      wrong_cells[chain] = 0;
      port_misses[chain] = 0;
      first_shift[chain] = 0;
    end

    // Unlisted scan_in pins carry zero.
    scan_in = 16'd0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      scan_in[chain] = entered[chain][1];
    end

    // Each shift is sampled 0.5 ns before the next clk edge and after both
    // clocks' edges, and the next bit is then applied.
    for (shift = 1; shift <= SHIFTS; shift = shift + 1) begin
      #(shift * SHIFT_NS - 0.5 - $realtime);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        observed[chain][shift] = scan_out[chain];
        history[chain] = {history[chain][MAX_LENGTH-2:0], entered[chain][shift]};

        if (shift >= chain_length(chain)) begin
          if (scan_out[chain] !== (history[chain][chain_length(chain)-1] ^ chain_inverted(chain))) begin
            port_misses[chain] = port_misses[chain] + 1;
          end
          cells = cell_out[chain*MAX_LENGTH +: MAX_LENGTH];
          expected = history[chain] ^ even_positions;
          wrong = 0;
          for (position = 0; position < chain_length(chain); position = position + 1) begin
            wrong[position] = cells[position] !== expected[position];
          end
          if (wrong != 0 && wrong_cells[chain] == 0) begin
            first_shift[chain] = shift;
          end
          wrong_cells[chain] = wrong_cells[chain] | wrong;
        end

        if (shift < SHIFTS) begin
          scan_in[chain] = entered[chain][shift+1];
        end
      end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    passed = 0;
    failed = 0;

    if (CHAINS == SPECIFIED_CHAINS) begin
      $display("PASS chain count: %0d", CHAINS);
      passed = passed + 1;
    end else begin
      $display("FAIL chain count: %0d, specified %0d", CHAINS, SPECIFIED_CHAINS);
      failed = failed + 1;
    end

    shortest = MAX_LENGTH;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_length(chain) < shortest) shortest = chain_length(chain);
      if (chain_length(chain) > longest) longest = chain_length(chain);
    end
    if (longest - shortest <= 1) begin
      $display("PASS balance: chains of %0d to %0d flops", shortest, longest);
      passed = passed + 1;
    end else begin
      $display("FAIL balance: chains of %0d to %0d flops, more than one apart", shortest, longest);
      failed = failed + 1;
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      first_cell = -1;
      for (position = chain_length(chain) - 1; position >= 0; position = position - 1) begin
        if (wrong_cells[chain][position]) begin
          first_cell = position;
        end
      end
      if (port_misses[chain] == 0 && first_cell < 0) begin
        $display("PASS chain %0d: scan_out after exactly %0d shifts, %0s, every cell in list order",
                 chain, chain_length(chain), chain_inverted(chain) ? "inverted" : "not inverted");
        passed = passed + 1;
      end else begin
        find_length(chain);
        if (port_misses[chain] == 0) begin
          $display("FAIL chain %0d: scan_out as listed, but the cell at position %0d differs, first at shift %0d",
                   chain, first_cell, first_shift[chain]);
        end else if (found_length > 0) begin
          $display("FAIL chain %0d: listed %0d flops %0s, scan_out arrives after %0d shifts, %0s",
                   chain, chain_length(chain), chain_inverted(chain) ? "inverted" : "not inverted",
                   found_length, found_inverted ? "inverted" : "not inverted");
        end else begin
          $display("FAIL chain %0d: listed %0d flops %0s, scan_out matches no chain length (%0d of %0d shifts wrong)",
                   chain, chain_length(chain), chain_inverted(chain) ? "inverted" : "not inverted",
                   port_misses[chain], SHIFTS - chain_length(chain) + 1);
        end
        if (port_misses[chain] != 0 && first_cell >= 0) begin
          $display("FAIL chain %0d: first wrong cell at position %0d", chain, first_cell);
        end
        failed = failed + 1;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
