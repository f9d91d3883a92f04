diff -ruN a/rtl/aydin_gcm.v b/rtl/aydin_gcm.v
--- a/rtl/aydin_gcm.v	2026-12-30 02:00:11.013690583 +0000
+++ b/rtl/aydin_gcm.v	2026-12-30 02:00:11.019067292 +0000
@@ -173,6 +173,7 @@
   wire [127:0] h_wr_share0;
   wire [127:0] h_wr_share1;
   wire         valid_set;
+  wire         valid_clear;
   wire [7:0]   valid_set_flow;
 
   wire         start_valid;
@@ -208,6 +209,18 @@
   wire         load_busy;
   wire [7:0]   core_status;
 
+  // Crossing code 011 is the revoke, which the key-load unit alone answers;
+  // the flow context unit takes only the IV codes 001 and 010.
+  wire         iv_req     = core_req & (core_op[0] ^ core_op[1]);
+  wire         revoke_req = core_req & (core_op == 2'd3);
+  wire         iv_done;
+  wire [127:0] iv_rdata;
+  wire         revoke_done;
+  wire         revoke_error;
+
+  assign core_done  = iv_done | revoke_done;
+  assign core_rdata = {iv_rdata[127:1], (core_op == 2'd3) ? revoke_error : iv_rdata[0]};
+
   // ==========================================================================
   // Masks
   // ==========================================================================
@@ -307,6 +320,10 @@
     .key_ready      (key_ready),
     .load_busy      (load_busy),
     .first_count    (first_count),
+    .revoke_req     (revoke_req),
+    .revoke_flow    (core_flow),
+    .revoke_done    (revoke_done),
+    .revoke_error   (revoke_error),
     .load_capture   (load_capture),
     .load_pending   (load_pending),
     .load_flow      (load_flow),
@@ -329,6 +346,7 @@
     .h_wr_share0    (h_wr_share0),
     .h_wr_share1    (h_wr_share1),
     .valid_set      (valid_set),
+    .valid_clear    (valid_clear),
     .valid_set_flow (valid_set_flow)
   );
 
@@ -447,15 +465,16 @@
     .h_wr_share0       (h_wr_share0),
     .h_wr_share1       (h_wr_share1),
     .valid_set         (valid_set),
+    .valid_clear       (valid_clear),
     .valid_set_flow    (valid_set_flow),
     .status_flow       (core_flow),
     .status_flow_valid (status_flow_valid),
-    .ring_req          (core_req),
+    .ring_req          (iv_req),
     .ring_write        (core_op == 2'd2),
     .ring_flow         (core_flow),
     .ring_wdata        (core_wdata),
-    .ring_done         (core_done),
-    .ring_rdata        (core_rdata)
+    .ring_done         (iv_done),
+    .ring_rdata        (iv_rdata)
   );
 
   // ==========================================================================
diff -ruN a/rtl/gcm_context.v b/rtl/gcm_context.v
--- a/rtl/gcm_context.v	2026-12-30 02:00:11.013779740 +0000
+++ b/rtl/gcm_context.v	2026-12-30 02:00:11.018222059 +0000
@@ -39,6 +39,7 @@
   input  wire [127:0] h_wr_share1,
 
   input  wire         valid_set,
+  input  wire         valid_clear,
   input  wire [7:0]   valid_set_flow,
 
   input  wire [7:0]   status_flow,
@@ -118,16 +119,17 @@
 
   clock_gate u_flow_valid_gate (
     .clk         (clk),
-    .enable      (valid_set | rst),
+    .enable      (valid_set | valid_clear | rst),
     .test_enable (scan_enable),
     .gated_clk   (flow_valid_clk)
   );
 
+  // a key load sets the flow's bit and a revoke clears it
   always @(posedge flow_valid_clk) begin
     if (rst)
       flow_valid <= 256'd0;
     else
-      flow_valid[valid_set_flow] <= 1'b1;
+      flow_valid[valid_set_flow] <= ~valid_clear;
   end
 
   always @(posedge clk) begin
diff -ruN a/rtl/gcm_key_load.v b/rtl/gcm_key_load.v
--- a/rtl/gcm_key_load.v	2026-12-30 02:00:11.014000113 +0000
+++ b/rtl/gcm_key_load.v	2026-12-30 02:00:11.018291740 +0000
@@ -1,6 +1,6 @@
 // ============================================================================
 // gcm_key_load.v
-// Key-load port, staging and subkey derivation
+// Key-load port, revoke, staging and subkey derivation
 // ============================================================================
 
 module gcm_key_load (
@@ -18,6 +18,11 @@
 
   input  wire [8:0]   first_count,
 
+  input  wire         revoke_req,
+  input  wire [7:0]   revoke_flow,
+  output reg          revoke_done,
+  output wire         revoke_error,
+
   output wire         load_capture,
   output wire         load_pending,
   output wire [7:0]   load_flow,
@@ -45,6 +50,7 @@
   output wire [127:0] h_wr_share1,
 
   output wire         valid_set,
+  output wire         valid_clear,
   output wire [7:0]   valid_set_flow
 );
 
@@ -59,6 +65,13 @@
 
   reg [2:0] state;
   reg       port_taken;
+  reg       revoke;
+
+  // A revoke is registered only while the unit is idle and no port load is
+  // accepted at the same edge; otherwise it is answered with the error bit.
+  wire port_accept   = key_valid & key_ready;
+  wire unit_idle     = (state == LOAD_IDLE) & ~port_taken & ~revoke;
+  wire revoke_accept = revoke_req & unit_idle & ~port_accept;
 
   // ==========================================================================
   // Port register
@@ -71,9 +84,9 @@
     else if (rst)
       key_ready <= 1'b0;
     else if (key_ready)
-      key_ready <= ~key_valid;
+      key_ready <= ~key_valid & ~revoke_accept;
     else
-      key_ready <= (state == LOAD_IDLE) & ~port_taken;
+      key_ready <= unit_idle & ~revoke_accept;
   end
 
   always @(posedge clk) begin
@@ -83,19 +96,6 @@
       port_taken <= key_valid & key_ready;
   end
 
-  // STATUS bit 2 follows the port flop's value from a flop of its own,
-  // which only the internal reset sets, so that a status read in the
-  // cycles between the port reset and the internal reset samples no
-  // mix of the two
-  always @(posedge clk) begin
-    if (rst)
-      load_busy <= 1'b1;
-    else if (!load_busy)
-      load_busy <= key_valid & key_ready;
-    else
-      load_busy <= (state != LOAD_IDLE) | port_taken;
-  end
-
   reg  [127:0] port_share0;
   reg  [127:0] port_share1;
   reg  [7:0]   port_flow;
@@ -123,10 +123,12 @@
       state <= LOAD_IDLE;
     end else begin
       case (state)
-        LOAD_IDLE:    if (port_taken)   state <= LOAD_CAPTURE;
+        LOAD_IDLE:    if (port_taken | revoke) state <= LOAD_CAPTURE;
         LOAD_CAPTURE:                   state <= LOAD_WAIT;
         LOAD_WAIT:    if (load_go)      state <= LOAD_KEY;
-        LOAD_KEY:     if (key_wr_ready) state <= LOAD_JOB;
+        // a revoke writes the zeros of the staging registers as both the
+        // key and the subkey, and derives no subkey
+        LOAD_KEY:     if (key_wr_ready) state <= revoke ? LOAD_SUBKEY : LOAD_JOB;
         LOAD_JOB:     if (job_taken)    state <= LOAD_RESULT;
         LOAD_RESULT:  if (hres_valid)   state <= LOAD_SUBKEY;
         LOAD_SUBKEY:  if (h_wr_ready)   state <= LOAD_SET;
@@ -135,6 +137,41 @@
     end
   end
 
+  // The revoke flag marks the sequence in progress from the registering
+  // edge until its flow-valid bit is cleared.
+  always @(posedge clk) begin
+    if (rst)
+      revoke <= 1'b0;
+    else if (revoke_accept)
+      revoke <= 1'b1;
+    else if (state == LOAD_SET)
+      revoke <= 1'b0;
+  end
+
+  // STATUS bit 2 follows the port flop's value from a flop of its own,
+  // which only the internal reset sets, so that a status read in the
+  // cycles between the port reset and the internal reset samples no
+  // mix of the two
+  always @(posedge clk) begin
+    if (rst)
+      load_busy <= 1'b1;
+    else if (!load_busy)
+      load_busy <= port_accept | revoke_accept;
+    else
+      load_busy <= ~unit_idle | revoke_accept;
+  end
+
+  // The ring is answered one edge after the request: revoke and state idle
+  // together hold only in the cycle after a registering edge.
+  always @(posedge clk) begin
+    if (rst)
+      revoke_done <= 1'b0;
+    else
+      revoke_done <= revoke_req;
+  end
+
+  assign revoke_error = ~(revoke & (state == LOAD_IDLE));
+
   // boundary taken two edges after acceptance, so it counts first beats of the same edge
   always @(posedge clk) begin
     if (state == LOAD_CAPTURE)
@@ -145,7 +182,8 @@
   // Staging register
   // ==========================================================================
 
-  // holds the key shares until written, then the subkey reduced to two shares
+  // holds the key shares until written, then the subkey reduced to two
+  // shares; a revoke loads zeros in both shares and the revoked flow
   reg  [127:0] stage_share0;
   reg  [127:0] stage_share1;
   reg  [7:0]   stage_flow;
@@ -155,7 +193,7 @@
 
   clock_gate u_stage_gate (
     .clk         (clk),
-    .enable      (stage_load | subkey_load | rst),
+    .enable      (stage_load | subkey_load | revoke_accept | rst),
     .test_enable (scan_enable),
     .gated_clk   (stage_clk)
   );
@@ -164,6 +202,9 @@
     if (subkey_load) begin
       stage_share0 <= hres_share0 ^ hres_share1;
       stage_share1 <= hres_share2;
+    end else if (revoke_accept) begin
+      stage_share0 <= 128'd0;
+      stage_share1 <= 128'd0;
     end else begin
       stage_share0 <= port_share0;
       stage_share1 <= port_share1;
@@ -173,6 +214,8 @@
   always @(posedge clk) begin
     if (stage_load)
       stage_flow <= port_flow;
+    else if (revoke_accept)
+      stage_flow <= revoke_flow;
   end
 
   // ==========================================================================
@@ -195,7 +238,8 @@
   assign h_wr_share0    = stage_share0;
   assign h_wr_share1    = stage_share1;
 
-  assign valid_set      = (state == LOAD_SET);
+  assign valid_set      = (state == LOAD_SET) & ~revoke;
+  assign valid_clear    = (state == LOAD_SET) & revoke;
   assign valid_set_flow = stage_flow;
 
 endmodule
diff -ruN a/rtl/ring_slave.v b/rtl/ring_slave.v
--- a/rtl/ring_slave.v	2026-12-30 02:00:11.014638288 +0000
+++ b/rtl/ring_slave.v	2026-12-30 02:00:11.018444155 +0000
@@ -31,6 +31,7 @@
   // crossing operations
   localparam [2:0] CROSS_IV_READ     = 3'b001;
   localparam [2:0] CROSS_IV_WRITE    = 3'b010;
+  localparam [2:0] CROSS_REVOKE      = 3'b011;
   localparam [2:0] CROSS_STATUS      = 3'b100;
   localparam [2:0] CROSS_RESEED_READ = 3'b101;
   localparam [2:0] CROSS_RESEED_SET  = 3'b110;
@@ -135,23 +136,30 @@
   wire hit_reseed  = (addr == 16'h0003);
   wire hit_iv      = (addr[15:2] == 14'd1);
   wire hit_command = (addr == 16'h0008);
+  wire hit_key     = (addr == 16'h0009);
 
   wire command_read  = (frame_data == 32'd1);
   wire command_write = (frame_data == 32'd2);
 
+  // KEY_COMMAND takes 1 (revoke), with the code of an IV read as its value
+  wire key_revoke = hit_key & is_write & command_read;
+
   wire to_core = (hit_status & ~is_write)
                | hit_reseed
-               | (hit_command & is_write & (command_read | command_write));
+               | (hit_command & is_write & (command_read | command_write))
+               | key_revoke;
 
   wire [2:0] decode_op = hit_status   ? CROSS_STATUS :
                          hit_reseed   ? (is_write ? CROSS_RESEED_SET : CROSS_RESEED_READ) :
+                         hit_key      ? CROSS_REVOKE :
                          command_read ? CROSS_IV_READ :
                                         CROSS_IV_WRITE;
 
   // unmapped, read-only or write-only, or an unknown command
-  wire local_error = ~(hit_id | hit_status | hit_flow | hit_reseed | hit_iv | hit_command)
+  wire local_error = ~(hit_id | hit_status | hit_flow | hit_reseed | hit_iv | hit_command | hit_key)
                    | ((hit_id | hit_status) & is_write)
-                   | (hit_command & ~(is_write & (command_read | command_write)));
+                   | (hit_command & ~(is_write & (command_read | command_write)))
+                   | (hit_key & ~key_revoke);
 
   wire [31:0] local_read = hit_id   ? NODE_ID :
                            hit_flow ? {24'd0, flow_select} :
@@ -245,6 +253,9 @@
       frame_header <= is_local ? reply_header : forward_header;
     else if (abort & (cross_op != CROSS_STATUS))
       frame_header[23] <= 1'b1;
+    // a revoke that the core refused: its error flag is response bit 0
+    else if (complete & (cross_op == CROSS_REVOKE))
+      frame_header[23] <= response[0];
 
     if (word & have_header)
       frame_data <= in_word;
