// ============================================================================
// select_register.v
// Registered copy of a select for one bank
// ============================================================================

// Each bank that a select steers gets its own instance, placed beside it, so
// the select is not one register with a buffer tree across every bank. The
// instances are separate modules, which synthesis keeps and never merges.
module select_register #(
  parameter WIDTH = 4
) (
  input  wire             clk,
  input  wire             rst,
  input  wire [WIDTH-1:0] next,
  output reg  [WIDTH-1:0] select
);

  always @(posedge clk) begin
    if (rst)
      select <= {WIDTH{1'b0}};
    else
      select <= next;
  end

endmodule
