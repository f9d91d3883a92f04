// ============================================================================
// scan_latch.v
// Mask register ahead of a lockup latch, for the share check's own test
// ============================================================================

(* blackbox *)
module DFFHQNx1_ASAP7_75t_L (input CLK, input D, output QN);
endmodule

(* blackbox *)
module SDFHx1_ASAP7_75t_L (input CLK, input D, input SE, input SI, output QN);
endmodule

(* blackbox *)
module DLLx1_ASAP7_75t_R (input CLK, input D, output Q);
endmodule

(* blackbox *)
module BUFx2_ASAP7_75t_R (input A, output Y);
endmodule

module scan_latch #(
  parameter FUNCTIONAL = 0
) (
  input  wire clk,
  input  wire other_clk,
  input  wire seed,
  input  wire data,
  input  wire share0,
  input  wire share1,
  input  wire scan_enable,
  output wire hash_out,
  output wire ring_out,
  output wire extra_out,
  output wire share0_out,
  output wire share1_out
);

  wire mask_n;
  wire held;
  wire held_buffered;
  wire ring_n;
  wire hash_n;
  wire extra_n;

  // two shares of a value, each in its own register
  DFFHQNx1_ASAP7_75t_L value_share0 (.CLK (clk), .D (share0), .QN (share0_out));
  DFFHQNx1_ASAP7_75t_L value_share1 (.CLK (clk), .D (share1), .QN (share1_out));

  // the mask bit reaches its one consumer and, through the chain, a lockup latch
  DFFHQNx1_ASAP7_75t_L stream_q (.CLK (clk), .D (seed), .QN (mask_n));
  SDFHx1_ASAP7_75t_L hash_q (.CLK (clk), .D (mask_n), .SE (scan_enable), .SI (data), .QN (hash_n));
  DLLx1_ASAP7_75t_R scan_lockup_0_1 (.CLK (clk), .D (mask_n), .Q (held));
  BUFx2_ASAP7_75t_R lockup_buffer (.A (held), .Y (held_buffered));
  SDFHx1_ASAP7_75t_L ring_q (.CLK (other_clk), .D (data), .SE (scan_enable), .SI (held_buffered), .QN (ring_n));

  // with FUNCTIONAL set, the latch also feeds a flop's data input
  generate
    if (FUNCTIONAL) begin : functional
      DFFHQNx1_ASAP7_75t_L extra_q (.CLK (other_clk), .D (held_buffered), .QN (extra_n));
    end else begin : none
      assign extra_n = 1'b0;
    end
  endgenerate

  assign hash_out  = hash_n;
  assign ring_out  = ring_n;
  assign extra_out = extra_n;

endmodule
