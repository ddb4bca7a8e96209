diff -ru a/rtl/ackgen.sv b/rtl/ackgen.sv
--- a/rtl/ackgen.sv
+++ b/rtl/ackgen.sv
@@ -59,7 +59,6 @@
   logic [6:0] init_row;
   logic       header_idle;
   logic       ctx_write_request;
-  logic       ctx_write_taken;
   logic       load_request;
   logic       load_take;
   logic       load_done;
@@ -117,7 +116,6 @@
   logic [7:0]   header_read;
   logic [3:0]   ctx_header_read;
   logic [3:0]   ctx_write_valid;
-  logic [3:0]   ctx_write_grant;
 
   // BIST
   logic         bist_running;
@@ -202,7 +200,6 @@
     .ctx_valid         (ctx_valid),
     .ctx_done          (ctx_done),
     .ctx_write_request (ctx_write_request),
-    .ctx_write_taken   (ctx_write_taken),
     .load_request      (load_request),
     .load_taken        (load_take),
     .load_done         (load_done)
@@ -362,12 +359,11 @@
       .write_valid (ctx_write_valid[j]),
       .write_row   (ctx_qp[9:2]),
       .write_data  ({ctx_dest, ctx_remote}),
-      .write_grant (ctx_write_grant[j]),
+      .write_grant (),
       .read_data   (ctx_rd_data[34*j +: 34])
     );
   end
 
-  assign ctx_write_taken = ctx_write_grant != 4'd0;
 
   ackgen_sched u_sched (
     .clk           (clk),
@@ -397,6 +393,7 @@
     .rst_n          (core_rst_n),
     .flush_hold     (flush_hold),
     .flush          (flush),
+    .load_done      (load_done),
     .idle           (header_idle),
     .pick_valid     (pick_valid),
     .pick_qp        (pick_qp),
diff -ru a/rtl/ackgen_control.sv b/rtl/ackgen_control.sv
--- a/rtl/ackgen_control.sv
+++ b/rtl/ackgen_control.sv
@@ -1,8 +1,9 @@
 // Core sequencing: init pass, BIST start and context loads.
 // After reset the init pass writes the idle state word into every row of the eight state banks, and only then do
 // operations enter the pipeline. A BIST start closes the decision link, stops picks, waits until the header has
-// handed over any offered header, flushes the core, runs the BIST and repeats the init pass. A context load is
-// answered once its context bank write and its state load through U have both happened.
+// handed over any offered header, flushes the core, runs the BIST and repeats the init pass. A context load writes
+// its context bank in the cycle that its state load passes U, so that every header reads both from the same side
+// of the load, and it is answered then.
 module ackgen_control (
   input  logic       clk,
   input  logic       rst_n,
@@ -22,14 +23,11 @@
   input  logic       ctx_valid,
   output logic       ctx_done,
   output logic       ctx_write_request,
-  input  logic       ctx_write_taken,
   output logic       load_request,
   input  logic       load_taken,
   input  logic       load_done
 );
 
-  localparam int WAIT_LIMIT = 32;
-
   typedef enum logic [2:0] {
     INIT,
     RUN,
@@ -41,11 +39,8 @@
 
   phase_t     phase;
   phase_t     phase_next;
-  logic       written;
   logic       issued;
   logic       loaded;
-  logic [5:0] write_wait;
-  logic       write_overdue;
 
   // phase
   always_comb begin
@@ -113,33 +108,21 @@
   assign flush_hold = phase != RUN;
 
   // context load
-  assign ctx_write_request = ctx_valid & run & ~written;
+  // The header takes no pick in that cycle, so the write always has its bank.
+  assign ctx_write_request = ctx_valid & load_done;
   assign load_request = ctx_valid & run & ~issued;
-  assign ctx_done = ctx_valid & written & loaded;
+  assign ctx_done = ctx_valid & loaded;
 
   always_ff @(posedge clk) begin
     if (!rst_n || flush || ctx_done) begin
-      written <= 1'b0;
       issued <= 1'b0;
       loaded <= 1'b0;
     end else begin
-      written <= written | ctx_write_taken;
       issued <= issued | load_taken;
       loaded <= loaded | load_done;
     end
   end
 
-  // A context write yields to every header read of its bank. When it has waited 32 cycles we stop new picks until
-  // it goes, so that a steady stream of headers on one context bank cannot starve it.
-  always_ff @(posedge clk) begin
-    if (!rst_n || !ctx_write_request || ctx_write_taken) begin
-      write_wait <= 6'd0;
-    end else if (!write_overdue) begin
-      write_wait <= write_wait + 6'd1;
-    end
-  end
-
-  assign write_overdue = write_wait == 6'(WAIT_LIMIT);
-  assign sched_stop = (phase != RUN) | write_overdue;
+  assign sched_stop = phase != RUN;
 
 endmodule
diff -ru a/rtl/ackgen_header.sv b/rtl/ackgen_header.sv
--- a/rtl/ackgen_header.sv
+++ b/rtl/ackgen_header.sv
@@ -7,6 +7,7 @@
   input  logic         rst_n,
   input  logic         flush_hold,
   input  logic         flush,
+  input  logic         load_done,
   output logic         idle,
   input  logic         pick_valid,
   input  logic [9:0]   pick_qp,
@@ -350,7 +351,8 @@
     end
   end
 
-  assign pick_ready = pick_ready_q & ~flush_hold;
+  // A context load writes its context bank in its U cycle, so no pick is taken then.
+  assign pick_ready = pick_ready_q & ~flush_hold & ~load_done;
 
   // port
   assign hdr_valid = out_valid & rst_n;
diff -ru a/rtl/ackgen_ring.sv b/rtl/ackgen_ring.sv
--- a/rtl/ackgen_ring.sv
+++ b/rtl/ackgen_ring.sv
@@ -40,6 +40,7 @@
   logic        answer;
   logic        answer_error;
   logic [31:0] answer_data;
+  logic        answer_hold;
 
   ackgen_ring_node u_node (
     .ring_clk        (ring_clk),
@@ -56,7 +57,8 @@
     .request_data    (request_data),
     .answer          (answer),
     .answer_error    (answer_error),
-    .answer_data     (answer_data)
+    .answer_data     (answer_data),
+    .answer_hold     (answer_hold)
   );
 
   ackgen_ring_regs u_regs (
@@ -88,7 +90,8 @@
     .bist_done       (bist_done),
     .bist_fail       (bist_fail),
     .dec_open        (dec_open),
-    .pending_count   (pending_count)
+    .pending_count   (pending_count),
+    .answer_hold     (answer_hold)
   );
 
 endmodule
diff -ru a/rtl/ackgen_ring_node.sv b/rtl/ackgen_ring_node.sv
--- a/rtl/ackgen_ring_node.sv
+++ b/rtl/ackgen_ring_node.sv
@@ -2,7 +2,9 @@
 // buffer with their hops reduced, and a word that can't go on at once waits in a one-word input
 // register, so that ring_in_ready comes from registers alone. A request with hops 0 is held in
 // registers without reset and carried to the core over a four-phase request and answer handshake,
-// and its response takes the next free output slot ahead of passed words.
+// and its response takes the next free output slot ahead of passed words. A request that is waiting to be raised,
+// in the own handshake or in the input register, when a core reset starts is answered with error 1 by the node
+// itself.
 module ackgen_ring_node (
   input  logic        ring_clk,
   input  logic        ring_rst_n,
@@ -18,7 +20,8 @@
   output logic [31:0] request_data,
   input  logic        answer,
   input  logic        answer_error,
-  input  logic [31:0] answer_data
+  input  logic [31:0] answer_data,
+  input  logic        answer_hold
 );
 
   typedef enum logic [1:0] {
@@ -30,6 +33,12 @@
 
   own_state_t  own_state;
   logic        answer_sync;
+  logic        hold_sync;
+  logic        hold_seen;
+  logic        hold_start;
+  logic        wait_cut;
+  logic        wait_valid_next;
+  logic        own_cut;
   logic [7:0]  request_tag;
   logic        in_own;
   logic        own_ready;
@@ -61,6 +70,24 @@
     .q   (answer_sync)
   );
 
+  ackgen_sync #(
+    .WIDTH (1)
+  ) u_hold_sync (
+    .clk (ring_clk),
+    .d   (answer_hold),
+    .q   (hold_sync)
+  );
+
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      hold_seen <= 1'b1;
+    end else begin
+      hold_seen <= hold_sync;
+    end
+  end
+
+  assign hold_start = hold_sync & ~hold_seen;
+
   // input register and decode
   assign ring_in_ready = ring_rst_n & ~wait_valid;
   assign front_valid = wait_valid | ring_in_valid;
@@ -73,13 +100,23 @@
   assign take_own = take & in_own;
   assign push_pass = take & ~in_own;
 
+  assign wait_valid_next = wait_valid ? ~front_ready : ring_in_valid & ~front_ready;
+
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       wait_valid <= 1'b0;
-    end else if (wait_valid) begin
-      wait_valid <= ~front_ready;
     end else begin
-      wait_valid <= ring_in_valid & ~front_ready;
+      wait_valid <= wait_valid_next;
+    end
+  end
+
+  // A word that waits in the input register when a core reset starts, or enters it then, is marked; if it is an
+  // own request, it is cut as it leaves the register.
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      wait_cut <= 1'b0;
+    end else begin
+      wait_cut <= wait_valid_next & (wait_cut | hold_start);
     end
   end
 
@@ -97,7 +134,8 @@
     end
   end
 
-  assign response_word = {9'd0, answer_error, 1'b1, request_write, 4'd0, request_tag, request_address, answer_data};
+  assign response_word = {9'd0, answer_error | own_cut, 1'b1, request_write, 4'd0, request_tag, request_address,
+                          own_cut ? 32'd0 : answer_data};
   assign respond = (own_state == RESPOND) & ~tail_valid;
   assign push = respond | push_pass;
   assign push_word = respond ? response_word : pass_word;
@@ -140,20 +178,31 @@
   end
 
   // The request rises a ring cycle after its fields are loaded, and only once the previous answer has
-  // fallen, so an answer that the core gives after a ring reset is never taken for the next request.
+  // fallen, so an answer that the core gives after a ring reset is never taken for the next request. It rises
+  // whatever the core's reset: the core answers it with error 1 in its reset and hold. A core reset that starts
+  // while the request waits for the previous answer to fall, waits in the input register or is being taken cuts
+  // the request.
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       own_state <= IDLE;
       request <= 1'b0;
+      own_cut <= 1'b0;
     end else begin
       case (own_state)
         IDLE: begin
-          if (take_own) begin
+          if (take_own && (hold_start || (wait_valid && wait_cut))) begin
+            own_state <= RESPOND;
+            own_cut <= 1'b1;
+          end else if (take_own) begin
             own_state <= WAIT_IDLE;
+            own_cut <= 1'b0;
           end
         end
         WAIT_IDLE: begin
-          if (!answer_sync) begin
+          if (hold_start) begin
+            own_state <= RESPOND;
+            own_cut <= 1'b1;
+          end else if (!answer_sync) begin
             own_state <= WAIT_ANSWER;
             request <= 1'b1;
           end
diff -ru a/rtl/ackgen_ring_regs.sv b/rtl/ackgen_ring_regs.sv
--- a/rtl/ackgen_ring_regs.sv
+++ b/rtl/ackgen_ring_regs.sv
@@ -1,7 +1,8 @@
 // Core side of the register ring, in clk. It answers each request from the ring node once, with the
 // read data or the echoed write data, and holds the answer until the request falls. A context load
 // keeps ctx_valid up until ctx_done and is answered only if the request stayed up all that time.
-// The answer registers are kept through a core reset, and a request still unanswered then gets error 1.
+// The answer registers are kept through a core reset, and a request still unanswered then, or arriving up to
+// 32 cycles after it, gets error 1.
 module ackgen_ring_regs (
   input  logic        clk,
   input  logic        rst_n,
@@ -31,7 +32,8 @@
   input  logic        bist_done,
   input  logic [11:0] bist_fail,
   input  logic        dec_open,
-  input  logic [10:0] pending_count
+  input  logic [10:0] pending_count,
+  output logic        answer_hold
 );
 
   // register map
@@ -61,6 +63,9 @@
   logic        load_done;
   logic        request_lost;
   logic        answer_now;
+  logic        core_hold;
+  logic [4:0]  hold_count;
+  logic        bist_pending;
 
   ackgen_sync #(
     .WIDTH (1)
@@ -72,10 +77,25 @@
 
   // The request fields come straight from ring_clk registers. They are stable while request_sync is
   // high, so they are sampled only then.
-  assign accept = rst_n & request_sync & ~answer & ~loading;
+  assign accept = ~core_hold & request_sync & ~answer & ~loading;
   assign load_start = accept & request_write & (request_address == ADDR_CTX_LOAD);
   assign load_done = loading & ctx_done & ~request_lost;
 
+  // Requests are answered with error 1 until 32 cycles after a core reset. The ring node samples answer_hold in
+  // ring_clk, and the 32 cycles let it see even a reset of three clk edges.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      answer_hold <= 1'b1;
+      hold_count <= 5'd31;
+    end else if (hold_count != 5'd0) begin
+      hold_count <= hold_count - 5'd1;
+    end else begin
+      answer_hold <= 1'b0;
+    end
+  end
+
+  assign core_hold = ~rst_n | answer_hold;
+
   // read decode
   always_comb begin
     read_data = 32'd0;
@@ -98,14 +118,14 @@
       ADDR_CTX_EPSN: read_data[23:0] = ctx_epsn;
       ADDR_CTX_MSN: read_data[23:0] = ctx_msn;
       ADDR_CTX_LOAD: read_data = 32'd0;
-      ADDR_BIST_STATUS: read_data = {14'd0, bist_running, bist_done, 4'd0, bist_fail};
+      ADDR_BIST_STATUS: read_data = {14'd0, bist_running | bist_pending, bist_done & ~bist_pending, 4'd0, bist_fail};
       default: known = 1'b0;
     endcase
   end
 
   // The answer falls only with the request, in reset too, so the ring side never sees it drop in the
-  // middle of a transfer. A request still unanswered in reset is answered at once with error 1.
-  assign answer_now = ~answer & request_sync & (~rst_n | (accept & ~load_start) | load_done);
+  // middle of a transfer. A request still unanswered in reset or in the hold is answered at once with error 1.
+  assign answer_now = ~answer & request_sync & (core_hold | (accept & ~load_start) | load_done);
 
   always_ff @(posedge clk) begin
     if (!request_sync) begin
@@ -117,7 +137,7 @@
 
   // answer fields
   always_ff @(posedge clk) begin
-    if (!rst_n && request_sync && !answer) begin
+    if (core_hold && request_sync && !answer) begin
       answer_error <= 1'b1;
       answer_data <= 32'd0;
     end else if (accept) begin
@@ -160,6 +180,16 @@
     end
   end
 
+  // BIST_STATUS shows a start as running from its answer on, while the core still hands over its offered
+  // header and flushes before BIST itself begins.
+  always_ff @(posedge clk) begin
+    if (!rst_n || bist_running) begin
+      bist_pending <= 1'b0;
+    end else if (start_pulse) begin
+      bist_pending <= 1'b1;
+    end
+  end
+
   // register writes
   always_ff @(posedge clk) begin
     if (!rst_n) begin
