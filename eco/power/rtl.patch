diff -ru a/rtl/ackgen.sv b/rtl/ackgen.sv
--- a/rtl/ackgen.sv
+++ b/rtl/ackgen.sv
@@ -159,6 +159,7 @@
     .ring_out_data  (ring_out_data),
     .clk            (clk),
     .rst_n          (core_rst_n),
+    .scan_en        (scan_en),
     .cfg_enable     (cfg_enable),
     .cfg_credit_invalid (cfg_credit_invalid),
     .cfg_mig_req    (cfg_mig_req),
@@ -421,6 +422,7 @@
   ackgen_mbist u_mbist (
     .clk         (clk),
     .rst_n       (core_rst_n),
+    .scan_en     (scan_en),
     .start       (mbist_start),
     .running     (bist_running),
     .done        (bist_done),
diff -ru a/rtl/ackgen_mbist.sv b/rtl/ackgen_mbist.sv
--- a/rtl/ackgen_mbist.sv
+++ b/rtl/ackgen_mbist.sv
@@ -5,6 +5,7 @@
 module ackgen_mbist (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
   input  logic         start,
   output logic         running,
   output logic         done,
@@ -49,6 +50,8 @@
   logic [135:0] ctx_data;
   logic [7:0]  state_mismatch;
   logic [3:0]  ctx_mismatch;
+  logic        state_capture_clk;
+  logic        ctx_capture_clk;
 
   // Elements 0 to 5 are w0, r0 w1, r1 w0, r0 w1 (down), r1 w0 (down) and r0. Element 0 only writes
   // and element 5 only reads, so each takes one cycle an address and the others take two.
@@ -148,10 +151,29 @@
     expect_value <= expect_read;
   end
 
-  always_ff @(posedge clk) begin
+  // The capture registers load only in a BIST read, so each set takes its clock from a gate that opens with
+  // its load condition; in functional traffic they see no clock edge.
+  ackgen_clock_gate u_state_capture_gate (
+    .clk         (clk),
+    .enable      (state_check_read),
+    .test_enable (scan_en),
+    .gclk        (state_capture_clk)
+  );
+
+  ackgen_clock_gate u_ctx_capture_gate (
+    .clk         (clk),
+    .enable      (ctx_check_read),
+    .test_enable (scan_en),
+    .gclk        (ctx_capture_clk)
+  );
+
+  always_ff @(posedge state_capture_clk) begin
     if (state_check_read) begin
       state_data <= state_rdata;
     end
+  end
+
+  always_ff @(posedge ctx_capture_clk) begin
     if (ctx_check_read) begin
       ctx_data <= ctx_rdata;
     end
diff -ru a/rtl/ackgen_ring.sv b/rtl/ackgen_ring.sv
--- a/rtl/ackgen_ring.sv
+++ b/rtl/ackgen_ring.sv
@@ -10,6 +10,7 @@
   output logic [63:0] ring_out_data,
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   output logic        cfg_enable,
   output logic        cfg_credit_invalid,
   output logic        cfg_mig_req,
@@ -64,6 +65,7 @@
   ackgen_ring_regs u_regs (
     .clk             (clk),
     .rst_n           (rst_n),
+    .scan_en         (scan_en),
     .request         (request),
     .request_address (request_address),
     .request_write   (request_write),
diff -ru a/rtl/ackgen_ring_regs.sv b/rtl/ackgen_ring_regs.sv
--- a/rtl/ackgen_ring_regs.sv
+++ b/rtl/ackgen_ring_regs.sv
@@ -6,6 +6,7 @@
 module ackgen_ring_regs (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        request,
   input  logic [7:0]  request_address,
   input  logic        request_write,
@@ -66,6 +67,7 @@
   logic        core_hold;
   logic [4:0]  hold_count;
   logic        bist_pending;
+  logic        core_clk;
 
   ackgen_sync #(
     .WIDTH (1)
@@ -135,8 +137,18 @@
     end
   end
 
+  // The answer fields load on every accepted request and in a core reset or its hold; the threshold, CONTROL and
+  // context registers load on an accepted write and in a core reset. One gate opens with either condition,
+  // which lies wholly in clk, and each register's own logic still chooses what it loads.
+  ackgen_clock_gate u_core_gate (
+    .clk         (clk),
+    .enable      (accept | core_hold),
+    .test_enable (scan_en),
+    .gclk        (core_clk)
+  );
+
   // answer fields
-  always_ff @(posedge clk) begin
+  always_ff @(posedge core_clk) begin
     if (core_hold && request_sync && !answer) begin
       answer_error <= 1'b1;
       answer_data <= 32'd0;
@@ -191,7 +203,7 @@
   end
 
   // register writes
-  always_ff @(posedge clk) begin
+  always_ff @(posedge core_clk) begin
     if (!rst_n) begin
       cfg_enable <= 1'b1;
       cfg_credit_invalid <= 1'b0;
