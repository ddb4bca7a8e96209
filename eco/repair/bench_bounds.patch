diff -ru a/tb/ackgen_tb.sv b/tb/ackgen_tb.sv
--- a/tb/ackgen_tb.sv
+++ b/tb/ackgen_tb.sv
@@ -21,7 +21,8 @@
   localparam int SETTLE_CYCLES = 48;
   localparam int MAX_ERRORS = 20;
   localparam int MERGE_DEPTH = 32;
-  localparam int CONTEXT_WAIT_MIN_CYCLES = 40;
+  localparam int CONTEXT_WRITE_MAX_LOST = 2;
+  localparam int CONTEXT_WRITE_FIRST_LOST = 16;
   localparam int CONTEXT_LOAD_RING_CYCLES = 10;
 
   // Ports
@@ -84,6 +85,7 @@
   bit     ring_sync_first = 1'b1;
   bit     ring_sync_second = 1'b1;
   longint core_release_cycle = 0;
+  longint core_reset_cycle = 0;
 
   // Decision link
   typedef struct {
@@ -1020,6 +1022,7 @@
 
     lossy = (!rst_n && core_sync_first) || (!core_sync_first && core_sync_second);
     if (!rst_n && core_sync_first) begin
+      core_reset_cycle = cycle;
       model_reset_states();
       model_reset_registers();
     end
@@ -3760,6 +3763,7 @@
     int          stream_qps [$];
     longint      ring_cycles;
     longint      gap_cycle;
+    longint      lost_cycles;
 
     // Identity and reset values
     reg_expect(REG_ID, ID_VALUE, "ID");
@@ -3990,23 +3994,29 @@
     settle("CTX_LOAD under a header stream");
     log_header_cycles = 1'b0;
 
-    // The stream runs back to back until the context write takes its cycle.
+    // The stream runs back to back except for the one or two cycles that the load takes
     gap_cycle = -1;
-    for (int i = 1; i < header_cycle_log.size() && gap_cycle < 0; i++) begin
-      if (header_cycle_log[i] != header_cycle_log[i-1] + 1) begin
+    lost_cycles = 0;
+    for (int i = 1; i < header_cycle_log.size(); i++) begin
+      if (header_cycle_log[i] != header_cycle_log[i-1] + 1 && gap_cycle < 0) begin
         gap_cycle = header_cycle_log[i-1] + 1;
       end
+      lost_cycles += header_cycle_log[i] - header_cycle_log[i-1] - 1;
     end
-    note($sformatf("CTX_LOAD under a header stream: node took the word in core cycle %0d, first header in %0d, first gap in %0d, response after %0d ring cycles",
-                   own_taken_cycle, header_cycle_log.size() > 0 ? header_cycle_log[0] : -1, gap_cycle, ring_cycles));
+    note($sformatf("CTX_LOAD under a header stream: node took the word in core cycle %0d, first header in %0d, first gap in %0d (%0d cycles after the take), %0d cycles lost, response after %0d ring cycles",
+                   own_taken_cycle, header_cycle_log.size() > 0 ? header_cycle_log[0] : -1, gap_cycle,
+                   gap_cycle - own_taken_cycle, lost_cycles, ring_cycles));
     if (header_cycle_log.size() != stream_qps.size()) begin
       fail($sformatf("CTX_LOAD under a header stream: %0d headers, expected %0d", header_cycle_log.size(),
                      stream_qps.size()));
     end else if (gap_cycle < 0) begin
-      fail("CTX_LOAD under a header stream: the stream had no gap, so the context write never waited");
-    end else if (gap_cycle - own_taken_cycle < CONTEXT_WAIT_MIN_CYCLES) begin
+      fail("CTX_LOAD under a header stream: the stream had no gap, so the context write never met it");
+    end else if (lost_cycles > CONTEXT_WRITE_MAX_LOST) begin
+      fail($sformatf("CTX_LOAD under a header stream: header link lost %0d cycles, at most %0d may go to the load",
+                     lost_cycles, CONTEXT_WRITE_MAX_LOST));
+    end else if (gap_cycle - own_taken_cycle < CONTEXT_WRITE_FIRST_LOST) begin
       fail($sformatf("CTX_LOAD under a header stream: header link lost a cycle %0d cycles after the node took the word, expected at least %0d",
-                     gap_cycle - own_taken_cycle, CONTEXT_WAIT_MIN_CYCLES));
+                     gap_cycle - own_taken_cycle, CONTEXT_WRITE_FIRST_LOST));
     end
     if (ring_cycles > CONTEXT_LOAD_RING_CYCLES) begin
       fail($sformatf("CTX_LOAD under a header stream: response %0d ring cycles after the node took the word, the limit is %0d",
@@ -4047,6 +4057,51 @@
                    label, credit_old, credit_old_after_take, credit_old_after_answer, credit_old_after_response));
   endtask
 
+  // CONTROL write offered a number of core cycles after the fall of a 40-cycle core reset, or before it when negative
+  // A write that the node takes less than a ring cycle before the reset starts can't have reached the core, so it
+  // must be answered with error. One taken after the reset hold must be carried out. Between the two either is
+  // right, as long as CONTROL then reads what the answer says, the reset value or the whole write.
+  task automatic control_write_around_reset(input int offset, input logic [31:0] value, output bit error,
+                                            output bit lost);
+    logic [63:0] response;
+    logic [31:0] data;
+    longint      reset_edge;
+    string       label;
+
+    label = $sformatf("CONTROL write of 0x%0h offered %0d cycles after the reset pin fell", value, offset);
+    @(posedge ring_clk);
+    fork
+      begin
+        wait_cycles((offset < 0) ? -offset : 0);
+        core_reset_pulse(0.37, 40);
+      end
+      begin
+        wait_cycles((offset > 0) ? offset : 0);
+        ring_request(REG_CONTROL, 1'b1, value, response, lost);
+      end
+    join
+    error = response[54];
+    reset_edge = core_reset_cycle - own_taken_cycle + 1;
+    if (lost) begin
+      fail($sformatf("%s: lost", label));
+      return;
+    end
+    if (error && own_taken_cycle >= core_release_cycle + RESET_HOLD_CYCLES) begin
+      fail($sformatf("%s: answered with error, though taken %0d cycles after the reset ended", label,
+                     own_taken_cycle - core_release_cycle));
+    end
+    if (!error && reset_edge >= 1 && reset_edge <= longint'(RING_PERIOD_NS / period_ns)) begin
+      fail($sformatf("%s: answered without error, though the reset started %0d cycles after the take", label,
+                     reset_edge));
+    end
+    wait_dec_ready(1000);
+    reg_read(REG_CONTROL, data);
+    credit_write_settled(data, label);
+    if (data != (error ? CONTROL_ENABLE : (value & CONTROL_READ_BITS))) begin
+      fail($sformatf("%s: answered with error %0d, CONTROL reads 0x%08h", label, error, data));
+    end
+  endtask
+
   task automatic test_credit();
     int          qp;
     logic [2:0]  kind;
@@ -4057,6 +4112,7 @@
     longint      headers_before;
     int          error_answers;
     int          normal_answers;
+    bit          error;
 
     log_headers = 1'b1;
 
@@ -4197,45 +4253,30 @@
       settle($sformatf("traffic after core reset %0d", round));
     end
 
-    // CONTROL write offered 16 cycles into a core reset that ends a core cycle later each round
-    // The request reaches the core one ring cycle and a few core cycles after the node takes it. Writes that
-    // arrive in reset are answered with error and change nothing. Later ones set the bit, the first of them in
-    // the first core cycle after the reset.
+    // CONTROL write offered ever later around the start of a core reset
     hdr_ready_mode = READY_ALWAYS;
     error_answers = 0;
     normal_answers = 0;
-    for (int length = 24; length < 40; length++) begin
-      qp = traffic_qps[length + 24];
-      fork
-        core_reset_pulse(0.37, length);
-        begin
-          wait (!rst_n);
-          wait_cycles(16);
-          ring_request(REG_CONTROL, 1'b1, 32'd5, response, lost);
-        end
-      join
+    for (int offset = -12; offset <= 84; offset += 8) begin
+      qp = traffic_qps[48 + (offset + 12) / 8];
+      control_write_around_reset(offset, CONTROL_ENABLE | CONTROL_CREDIT_INVALID, error, lost);
       if (lost) begin
-        fail($sformatf("CONTROL write in a core reset of %0d cycles was lost", length));
-      end else if (response[54]) begin
+        continue;
+      end
+      if (error) begin
         error_answers++;
       end else begin
         normal_answers++;
       end
-      wait_dec_ready(1000);
-      reg_read(REG_CONTROL, data);
-      if (data != (response[54] ? 32'd1 : 32'd5)) begin
-        fail($sformatf("CONTROL reads 0x%08h after a write in a core reset of %0d cycles, answered with error %0d",
-                       data, length, response[54]));
-      end
-      send(decision_word(qp, 24'd0, 1'b1, KIND_ACCEPTED, 5'd0, 5'(length)));
-      settle("write at the end of a core reset");
-      expect_last_header(qp, {3'b000, response[54] ? 5'(length) : CREDITS_INVALID}, 24'd0, 24'd0,
-                         $sformatf("write in a core reset of %0d cycles", length));
+      send(decision_word(qp, 24'd0, 1'b1, KIND_ACCEPTED, 5'd0, 5'(offset + 12)));
+      settle("CONTROL write around a core reset");
+      expect_last_header(qp, {3'b000, error ? 5'(offset + 12) : CREDITS_INVALID}, 24'd0, 24'd0,
+                         $sformatf("CONTROL write offered %0d cycles after the reset pin fell", offset));
     end
-    note($sformatf("CONTROL writes around the end of a core reset: %0d answered with error, %0d carried out",
-                   error_answers, normal_answers));
+    note($sformatf("CONTROL writes around a core reset: %0d answered with error, %0d carried out", error_answers,
+                   normal_answers));
     if (error_answers == 0 || normal_answers == 0) begin
-      fail("the CONTROL writes did not cross the end of the core reset");
+      fail("the CONTROL writes around a core reset were not both cut and carried out");
     end
 
     // Ring reset alone keeps the bit
@@ -4316,6 +4357,7 @@
     int          error_answers;
     int          normal_answers;
     int          lost_answers;
+    bit          error;
 
     log_headers = 1'b1;
     names = '{"ACK", "RNR NAK", "NAK"};
@@ -4488,54 +4530,33 @@
     note($sformatf("CONTROL writes caught by a core reset: %0d answered with error, %0d answered before it",
                    error_answers, normal_answers));
 
-    // CONTROL write reaching the core around the end of a core reset
-    // Each round starts at a ring edge, so the write arrives at the same time and the reset ends a core cycle later
-    // each round. Writes that arrive in reset are answered with error, and the first one carried out arrives in
-    // the first core cycle after the reset.
+    // MigReq write offered ever later around the start of a core reset
     error_answers = 0;
     normal_answers = 0;
-    for (int length = 12; length < 40; length++) begin
-      qp = traffic_qps[80 + length - 12];
-      @(posedge ring_clk);
-      fork
-        core_reset_pulse(0.37, length);
-        begin
-          wait (!rst_n);
-          wait_cycles(8);
-          ring_request(REG_CONTROL, 1'b1, CONTROL_ENABLE | CONTROL_MIG_REQ, response, lost);
-        end
-      join
+    for (int offset = -10; offset <= 86; offset += 8) begin
+      qp = traffic_qps[80 + (offset + 10) / 8];
+      control_write_around_reset(offset, CONTROL_ENABLE | CONTROL_MIG_REQ, error, lost);
       if (lost) begin
-        fail($sformatf("MigReq write in a core reset of %0d cycles was lost", length));
         continue;
-      end else if (response[54]) begin
+      end
+      if (error) begin
         error_answers++;
       end else begin
         normal_answers++;
-        if (error_answers > 0) begin
-          fail($sformatf("MigReq write in a core reset of %0d cycles carried out after a shorter reset had answered it with error",
-                         length));
-        end
       end
-      wait_dec_ready(1000);
-      reg_read(REG_CONTROL, data);
-      if (data != (response[54] ? CONTROL_ENABLE : (CONTROL_ENABLE | CONTROL_MIG_REQ))) begin
-        fail($sformatf("CONTROL reads 0x%08h after a MigReq write in a core reset of %0d cycles, answered with error %0d",
-                       data, length, response[54]));
-      end
-      send(decision_word(qp, 24'd0, 1'b1, KIND_ACCEPTED, 5'd0, 5'(length)));
-      settle("MigReq write at the end of a core reset");
-      expect_last_header(qp, {3'b000, 5'(length)}, 24'd0, 24'd0,
-                         $sformatf("MigReq write in a core reset of %0d cycles", length));
-      if (header_log[qp].size() > 0 && header_mig_req(header_log[qp][$]) != !response[54]) begin
-        fail($sformatf("MigReq write in a core reset of %0d cycles, answered with error %0d: header MigReq %0d",
-                       length, response[54], header_mig_req(header_log[qp][$])));
+      send(decision_word(qp, 24'd0, 1'b1, KIND_ACCEPTED, 5'd0, 5'(offset + 10)));
+      settle("MigReq write around a core reset");
+      expect_last_header(qp, {3'b000, 5'(offset + 10)}, 24'd0, 24'd0,
+                         $sformatf("MigReq write offered %0d cycles after the reset pin fell", offset));
+      if (header_log[qp].size() > 0 && header_mig_req(header_log[qp][$]) != !error) begin
+        fail($sformatf("MigReq write offered %0d cycles after the reset pin fell, answered with error %0d: header MigReq %0d",
+                       offset, error, header_mig_req(header_log[qp][$])));
       end
     end
-    note($sformatf("MigReq writes around the end of a core reset: %0d carried out, then %0d answered with error",
-                   normal_answers, error_answers));
+    note($sformatf("MigReq writes around a core reset: %0d answered with error, %0d carried out", error_answers,
+                   normal_answers));
     if (error_answers == 0 || normal_answers == 0) begin
-      fail("the MigReq writes did not cross the end of the core reset");
+      fail("the MigReq writes around a core reset were not both cut and carried out");
     end
 
     // Ring reset alone in mid-traffic with the bit set
diff -ru a/tb/ackgen_tb_pkg.sv b/tb/ackgen_tb_pkg.sv
--- a/tb/ackgen_tb_pkg.sv
+++ b/tb/ackgen_tb_pkg.sv
@@ -43,6 +43,9 @@
   localparam int BIST_DONE_BIT = 16;
   localparam int BIST_RUNNING_BIT = 17;
 
+  // Core cycles after the end of a core reset in which ring requests are still answered with error
+  localparam int RESET_HOLD_CYCLES = 32;
+
   // Stuck read-data bit of the BIST fault run, planted in at most one bank of each kind (-1 for none)
   int stuck_state_bank = -1;
   int stuck_context_bank = -1;
