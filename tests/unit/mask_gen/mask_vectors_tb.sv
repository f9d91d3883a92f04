// ============================================================================
// mask_vectors_tb.sv
// Mask generator against the model's vectors
// ============================================================================

`timescale 1ns/1ps

module mask_vectors_tb;

  localparam MASK_BITS   = 564;
  localparam PORT_DEPTH  = 4096;
  localparam BUS_DEPTH   = 512;
  localparam RESET_EDGES = 4;

  // clock and watchdog
  reg clk = 1'b0;

  always #5 clk = ~clk;

  initial begin
    #1000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // dut
  reg                  rst = 1'b1;
  reg                  rst_port_n = 1'b0;
  reg  [63:0]          seed_data = 64'b0;
  reg                  seed_valid = 1'b0;
  reg  [4:0]           reseed_exponent = 5'd20;
  wire                 seed_ready;
  wire                 ready;
  wire                 reseed_overdue;
  wire [MASK_BITS-1:0] masks;

  mask_gen #(.MASK_BITS(MASK_BITS)) dut (
    .clk             (clk),
    .rst             (rst),
    .rst_port_n      (rst_port_n),
    .scan_enable     (1'b0),
    .seed_data       (seed_data),
    .seed_valid      (seed_valid),
    .seed_ready      (seed_ready),
    .reseed_exponent (reseed_exponent),
    .ready           (ready),
    .reseed_overdue  (reseed_overdue),
    .masks           (masks)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  reg [79:0]  port_records [0:PORT_DEPTH-1];
  reg [591:0] bus_records  [0:BUS_DEPTH-1];
  string      port_file;
  string      bus_file;

  integer errors = 0;
  integer edges = 0;
  integer bus_next = 0;
  integer bus_checked = 0;
  integer generator_errors [0:8];
  integer n;

  task automatic report(input string message);
    errors = errors + 1;
    if (errors <= 12)
      $display("ERROR edge %0d: %s", edges, message);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  reg [79:0]  record;
  reg [575:0] expected_bus;
  reg [575:0] got_bus;

  initial begin
    if (!$value$plusargs("port=%s", port_file) || !$value$plusargs("bus=%s", bus_file)) begin
      $display("BENCH FAIL no +port= or +bus= vector file");
      $finish;
    end
    for (n = 0; n < PORT_DEPTH; n = n + 1)
      port_records[n] = {80{1'bx}};
    for (n = 0; n < BUS_DEPTH; n = n + 1)
      bus_records[n] = {592{1'bx}};
    for (n = 0; n < 9; n = n + 1)
      generator_errors[n] = 0;
    $readmemh(port_file, port_records);
    $readmemh(bus_file, bus_records);
    if (port_records[0] === {80{1'bx}} || bus_records[0] === {592{1'bx}}) begin
      $display("BENCH FAIL vector files %s and %s not read", port_file, bus_file);
      $finish;
    end

    // core reset, released just after an edge as reset_sync releases it
    repeat (RESET_EDGES) @(posedge clk);
    #1;
    rst = 1'b0;
    rst_port_n = 1'b1;

    // one record an edge: inputs before it, outputs after it
    while (port_records[edges] !== {80{1'b1}}) begin
      record = port_records[edges];
      if (^record === 1'bx) begin
        $display("BENCH FAIL port record %0d unreadable", edges);
        $finish;
      end
      @(negedge clk);
      reseed_exponent = record[76:72];
      seed_valid = record[68];
      seed_data = record[63:0];
      @(posedge clk);
      if ((seed_valid & seed_ready) !== record[67])
        report($sformatf("seed word accepted %b, model %b", seed_valid & seed_ready, record[67]));
      #1;
      if (seed_ready !== record[64])
        report($sformatf("seed_ready %b, model %b", seed_ready, record[64]));
      if (ready !== record[65])
        report($sformatf("ready %b, model %b", ready, record[65]));
      if (reseed_overdue !== record[66])
        report($sformatf("reseed_overdue %b, model %b", reseed_overdue, record[66]));

      // mask bus, each generator's slice on its own
      if (bus_records[bus_next] !== {592{1'b1}} && bus_records[bus_next][591:576] == edges) begin
        expected_bus = bus_records[bus_next][575:0];
        got_bus = {{(576 - MASK_BITS){1'b0}}, masks};
        for (n = 0; n < 9; n = n + 1)
          if (got_bus[64 * n +: 64] !== expected_bus[64 * n +: 64]) begin
            generator_errors[n] = generator_errors[n] + 1;
            if (generator_errors[n] == 1)
              report($sformatf("generator %0d slice %016h, model %016h", n, got_bus[64 * n +: 64],
                               expected_bus[64 * n +: 64]));
          end
        bus_next = bus_next + 1;
        bus_checked = bus_checked + 1;
      end
      edges = edges + 1;
    end

    // every mask record must have been reached
    if (bus_records[bus_next] !== {592{1'b1}})
      report($sformatf("mask record %0d for edge %0d never reached", bus_next, bus_records[bus_next][591:576]));
    for (n = 0; n < 9; n = n + 1)
      if (generator_errors[n] != 0)
        $display("generator %0d differs at %0d of %0d samples", n, generator_errors[n], bus_checked);
    $display("%0d edges and %0d mask bus samples against the model", edges, bus_checked);
    if (edges < 1000 || bus_checked < 100)
      report("too few vectors read");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
