diff -ru a/tb/ackgen_tb.sv b/tb/ackgen_tb.sv
--- a/tb/ackgen_tb.sv
+++ b/tb/ackgen_tb.sv
@@ -213,6 +213,11 @@
   longint mig_headers [3][2][2];
   longint ring_release_cycle = 0;
 
+  // Checks switched on by plusargs of their own
+  bit cut_by_reset_bench = 1'b0;
+  bit context_race_bench = 1'b0;
+  bit bist_restart_bench = 1'b0;
+
   // Contexts
   logic [23:0] ctx_remote [1024];
   logic [9:0]  ctx_dest [1024];
@@ -223,6 +228,10 @@
   int          qp_of_remote [logic [23:0]];
   int          context_generation = 0;
 
+  // QPs of the context races, whose headers the race itself checks
+  bit           race_qps [int];
+  logic [169:0] race_log [$];
+
   // Scoreboard
   typedef struct {
     longint      index;
@@ -640,6 +649,10 @@
       fail($sformatf("QP %0d: header where none may leave: %s", qp, header_text(word)));
       return;
     end
+    if (race_qps.exists(qp)) begin
+      race_log.push_back(word);
+      return;
+    end
 
     // Candidate states
     low = -1;
@@ -1633,6 +1646,174 @@
       fail($sformatf("uncontended latency %0d cycles, the limit is 13", worst));
     end
     drain_check("latency");
+    if (context_race_bench) begin
+      test_context_race();
+    end
+  endtask
+
+  // Context load against a decision for the same QP
+  // The two enter the update pipeline in either order, and the decision's header, if any, must carry the state and
+  // the context of one side. Each race starts from what the previous one left, so only the context registers that
+  // change are written between races.
+  int          race_generation = 0;
+  int          race_outcomes [3];
+  logic [23:0] race_epsn;
+  logic [23:0] race_msn;
+  logic [23:0] race_remote;
+  logic [9:0]  race_dest;
+
+  task automatic race_start(input int qp);
+    race_qps[qp] = 1'b1;
+    load_context(qp, 24'h3A0000 + 24'(qp), 24'h000050);
+    race_epsn = current_epsn(qp);
+    race_msn = current_msn(qp);
+    race_remote = ctx_remote[qp];
+    race_dest = ctx_dest[qp];
+    race_generation = context_generation + 1;
+  endtask
+
+  // The distance counts core edges from the ring edge at which the node takes the CTX_LOAD word to the accept.
+  task automatic context_race(input int qp, input int distance, input logic [23:0] psn_offset,
+                              input int stream_qps [$], input string label);
+    logic [23:0]  new_remote;
+    logic [9:0]   new_dest;
+    logic [23:0]  new_epsn;
+    logic [23:0]  new_msn;
+    logic [47:0]  word;
+    logic [63:0]  response;
+    bit           lost;
+    bit           mixed;
+    int           due;
+    qp_snapshot_t old_state;
+    qp_snapshot_t new_state;
+    qp_snapshot_t old_next;
+    qp_snapshot_t new_next;
+    logic [169:0] old_word;
+    logic [169:0] new_word;
+    longint       taken_cycle;
+    int           seen_distance;
+
+    // Loaded side
+    race_generation++;
+    new_remote = remote_for(qp, race_generation);
+    new_dest = dest_for(qp, race_generation);
+    new_epsn = race_epsn + 24'h40;
+    new_msn = race_msn + 24'h11;
+    reg_write(REG_CTX_REMOTE, 32'(new_remote));
+    reg_write(REG_CTX_DEST, 32'(new_dest));
+    reg_write(REG_CTX_EPSN, 32'(new_epsn));
+    reg_write(REG_CTX_MSN, 32'(new_msn));
+    qp_of_remote[new_remote] = qp;
+    word = decision_word(qp, race_epsn + psn_offset, 1'b1, KIND_ACCEPTED, 5'd0, 5'(distance));
+
+    // Header backlog
+    if (stream_qps.size() > 0) begin
+      hdr_ready_mode = READY_HOLD;
+      foreach (stream_qps[i]) begin
+        send(decision_word(stream_qps[i], current_epsn(stream_qps[i]), 1'b1, KIND_ACCEPTED, 5'd0, 5'(i)));
+      end
+      wait_sent();
+      wait_cycles(20);
+    end
+
+    // Race
+    race_log.delete();
+    own_taken = 1'b0;
+    fork
+      ring_request(REG_CTX_LOAD, 1'b1, 32'd1, response, lost);
+      begin
+        hdr_ready_mode = READY_ALWAYS;
+        wait (own_taken);
+        taken_cycle = own_taken_cycle;
+        repeat (distance - 1) @(posedge clk);
+        send(word);
+      end
+    join
+    wait_sent();
+    seen_distance = int'(last_accept_cycle - taken_cycle) + 1;
+    wait_quiet();
+    dues[qp].delete();
+    drain_check(label);
+    if (lost || response[54]) begin
+      fail($sformatf("%s: CTX_LOAD for QP %0d lost %0d, response %s", label, qp, lost, ring_text(response)));
+    end
+
+    // Both sides
+    old_state = idle_snapshot(cycle);
+    old_state.epsn = race_epsn;
+    old_state.msn = race_msn;
+    apply_decision(old_state, word, reg_coalesce, 1'b0, cycle, old_next, due);
+    old_word = header_word(race_remote, race_dest, reg_pkey, old_next.syndrome, old_next.epsn, old_next.msn,
+                           credit_new, mig_new);
+    new_state = idle_snapshot(cycle);
+    new_state.epsn = new_epsn;
+    new_state.msn = new_msn;
+    apply_decision(new_state, word, reg_coalesce, 1'b0, cycle, new_next, due);
+    new_word = header_word(new_remote, new_dest, reg_pkey, new_next.syndrome, new_next.epsn, new_next.msn,
+                           credit_new, mig_new);
+
+    mixed = race_log.size() > 1;
+    if (mixed) begin
+      fail($sformatf("%s: QP %0d sent %0d headers for one decision", label, qp, race_log.size()));
+    end
+    foreach (race_log[i]) begin
+      if (race_log[i] === old_word) begin
+        race_outcomes[0]++;
+      end else if (race_log[i] === new_word) begin
+        race_outcomes[1]++;
+      end else begin
+        mixed = 1'b1;
+        fail($sformatf("%s: QP %0d, decision accepted %0d cycles after the take: header %s, expected %s before the load or %s after it",
+                       label, qp, seen_distance, header_text(race_log[i]), header_text(old_word),
+                       header_text(new_word)));
+      end
+    end
+    if (race_log.size() == 0) begin
+      race_outcomes[2]++;
+    end
+
+    // Start of the next race
+    // A decision that went first leaves the loaded state behind, whether or not its header left.
+    if (mixed) begin
+      race_start(qp);
+    end else begin
+      if (race_log.size() == 1 && race_log[0] === new_word) begin
+        race_epsn = new_next.epsn;
+        race_msn = new_next.msn;
+      end else begin
+        race_epsn = new_epsn;
+        race_msn = new_msn;
+      end
+      race_remote = new_remote;
+      race_dest = new_dest;
+    end
+  endtask
+
+  task automatic test_context_race();
+    int no_stream [$];
+    int stream_qps [$];
+
+    // Context bank free
+    race_outcomes = '{0, 0, 0};
+    race_start(10);
+    for (int distance = 2; distance <= 12; distance++) begin
+      context_race(10, distance, 24'h0, no_stream, $sformatf("context race at %0d cycles, bank free", distance));
+    end
+    note($sformatf("context races with the bank free: %0d headers before the load, %0d after it, %0d dropped",
+                   race_outcomes[0], race_outcomes[1], race_outcomes[2]));
+
+    // Context write held back by headers that read context bank 2 every cycle
+    // The stream QPs are in state bank 6, so the headers never hold up the decision for QP 18 in state bank 2.
+    race_outcomes = '{0, 0, 0};
+    spread_qps(stream_qps, 120, 8, 38);
+    load_contexts(stream_qps, 24'h0D0000, 24'h000030);
+    race_start(18);
+    for (int distance = 10; distance <= 33; distance++) begin
+      context_race(18, distance, 24'h40, stream_qps,
+                   $sformatf("context race at %0d cycles, header stream", distance));
+    end
+    note($sformatf("context races under a header stream: %0d headers before the load, %0d after it, %0d dropped",
+                   race_outcomes[0], race_outcomes[1], race_outcomes[2]));
   endtask
 
   // Directed cases
@@ -2420,6 +2601,54 @@
     headers_forbidden = 1'b0;
   endtask
 
+  // BIST started again while a header is held at the port
+  // BIST_STATUS still shows the previous run as done, and from the answer of the start write it must show running
+  // until the new run ends, also while the start waits for the held header.
+  task automatic test_bist_restart(input int qp);
+    logic [31:0] status;
+    longint      start;
+    int          headers_before;
+
+    reg_expect(REG_BIST_STATUS, 32'h00010000, "BIST_STATUS before the restart");
+    hdr_ready_mode = READY_HOLD;
+    headers_before = header_count[qp];
+    send(decision_word(qp, current_epsn(qp), 1'b1, KIND_LAST, 5'd0, 5'd6));
+    wait_sent();
+    while (!hdr_valid) begin
+      @(negedge clk);
+    end
+    reg_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_BIST);
+    start = cycle;
+    for (int i = 0; i < 4; i++) begin
+      while (cycle < start + 100 * i) begin
+        @(posedge clk);
+      end
+      reg_read(REG_BIST_STATUS, status);
+      if (!status[BIST_RUNNING_BIT] || status[BIST_DONE_BIT]) begin
+        fail($sformatf("BIST restart with a header held: BIST_STATUS 0x%08h %0d cycles after the start, expected running and not done",
+                       status, cycle - start));
+      end
+    end
+    if (!hdr_valid) begin
+      fail("BIST restart: the header offered before the start was not held");
+    end
+
+    hdr_ready_mode = READY_ALWAYS;
+    while (hdr_offered) begin
+      @(negedge clk);
+    end
+    @(posedge clk);
+    headers_forbidden = 1'b1;
+    if (header_count[qp] != headers_before + 1) begin
+      fail("BIST restart: the held header was not taken");
+    end
+    wait_bist_done("BIST restart", start);
+    wait_dec_ready(2000);
+    headers_forbidden = 1'b0;
+    model_reset_states();
+    model_forget_contexts();
+  endtask
+
   task automatic test_bist();
     logic [31:0]  status;
     logic [169:0] held_word;
@@ -2539,6 +2768,9 @@
     send(decision_word(load_qp, 24'h00ABCD, 1'b1, KIND_LAST, 5'd0, 5'd8));
     settle("CTX_LOAD written while BIST ran");
     expect_header_count(load_qp, 1, "CTX_LOAD written while BIST ran");
+    if (bist_restart_bench) begin
+      test_bist_restart(load_qp);
+    end
   endtask
 
   // Core reset alone in mid-traffic
@@ -2778,6 +3010,144 @@
     settle("ring resets");
   endtask
 
+  // Short core reset after the node takes a request
+  // The pin falls so that the reset starts at the given core edge after the take, and three edges sample it low.
+  task automatic short_reset_after_take(input int delay);
+    wait (own_taken);
+    repeat (delay - 1) @(posedge clk);
+    #(period_ns * 0.3);
+    rst_n = 1'b0;
+    repeat (3) @(posedge clk);
+    #(period_ns * 0.41);
+    rst_n = 1'b1;
+  endtask
+
+  // Ring requests caught by a short core reset
+  task automatic test_cut_by_reset();
+    string       names [3];
+    string       label;
+    logic [7:0]  address;
+    bit          write;
+    logic [31:0] request_data;
+    logic [31:0] answer_data;
+    logic [63:0] response;
+    logic [31:0] data;
+    bit          lost;
+    bit          must_fail;
+    int          qp;
+    logic [23:0] old_remote;
+    logic [9:0]  old_dest;
+    logic [23:0] new_remote;
+    logic [9:0]  new_dest;
+    int          error_answers;
+    int          normal_answers;
+
+    names = '{"CONTROL write", "COALESCE read", "CTX_LOAD"};
+    load_context(0, 24'h000000, 24'h000000);
+    generator = GEN_QUEUE;
+    hdr_ready_mode = READY_ALWAYS;
+    error_answers = 0;
+    normal_answers = 0;
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int delay = 1; delay <= 9; delay++) begin
+        label = $sformatf("%s caught by a core reset %0d cycles after the take", names[kind], delay);
+        qp = traffic_qps[delay % traffic_qps.size()];
+        case (kind)
+          0: begin
+            address = REG_CONTROL;
+            write = 1'b1;
+            request_data = CONTROL_MIG_REQ | CONTROL_CREDIT_INVALID;
+            answer_data = request_data;
+          end
+          1: begin
+            reg_write(REG_COALESCE, 32'd5);
+            address = REG_COALESCE;
+            write = 1'b0;
+            request_data = 32'd0;
+            answer_data = 32'd5;
+          end
+          default: begin
+            old_remote = ctx_remote[qp];
+            old_dest = ctx_dest[qp];
+            new_remote = remote_for(qp, context_generation + 40 + delay);
+            new_dest = dest_for(qp, context_generation + 40 + delay);
+            reg_write(REG_CTX_QP, 32'(qp));
+            reg_write(REG_CTX_REMOTE, 32'(new_remote));
+            reg_write(REG_CTX_DEST, 32'(new_dest));
+            reg_write(REG_CTX_EPSN, 32'h100);
+            reg_write(REG_CTX_MSN, 32'h200);
+            address = REG_CTX_LOAD;
+            write = 1'b1;
+            request_data = 32'd1;
+            answer_data = request_data;
+          end
+        endcase
+
+        own_taken = 1'b0;
+        fork
+          ring_request(address, write, request_data, response, lost);
+          short_reset_after_take(delay);
+        join
+
+        // The request reaches the core one ring cycle after the take at the earliest, so a reset that starts
+        // within that ring cycle finds it unanswered.
+        must_fail = delay <= int'(RING_PERIOD_NS / period_ns);
+        if (!lost && own_done_ring_cycle - own_taken_ring_cycle > CONTEXT_LOAD_RING_CYCLES) begin
+          fail($sformatf("%s: response %0d ring cycles after the take, the limit is %0d", label,
+                         own_done_ring_cycle - own_taken_ring_cycle, CONTEXT_LOAD_RING_CYCLES));
+        end
+        if (lost) begin
+          fail($sformatf("%s: lost", label));
+        end else if (response[54]) begin
+          error_answers++;
+          if (response[31:0] != 32'd0) begin
+            fail($sformatf("%s: answered with error and data 0x%08h, expected 0", label, response[31:0]));
+          end
+        end else begin
+          normal_answers++;
+          if (must_fail) begin
+            fail($sformatf("%s: answered without error, data 0x%08h, before the core could have taken it", label,
+                           response[31:0]));
+          end else if (response[31:0] != answer_data) begin
+            fail($sformatf("%s: answered with data 0x%08h, expected 0x%08h", label, response[31:0], answer_data));
+          end
+        end
+
+        // Registers after the reset hold and the init pass
+        wait (rst_n);
+        wait_cycles(160);
+        reg_read(REG_CONTROL, data);
+        credit_write_settled(data, label);
+        if (data != CONTROL_ENABLE) begin
+          fail($sformatf("%s: CONTROL reads 0x%08h, expected the reset value", label, data));
+          reg_write(REG_CONTROL, CONTROL_ENABLE);
+        end
+        wait_dec_ready(1000);
+        if (kind == 1) begin
+          reg_expect(REG_COALESCE, 32'd8, label);
+        end
+        if (kind < 2) begin
+          continue;
+        end
+
+        // Either context of the loaded QP, whole, and QP 0 as it was
+        model_set_context(qp, new_remote, new_dest);
+        ctx_remote_other[qp] = old_remote;
+        ctx_dest_other[qp] = old_dest;
+        ctx_other_valid[qp] = 1'b1;
+        qp_of_remote[old_remote] = qp;
+        clear_header_counts();
+        send(decision_word(qp, 24'h000100, 1'b1, KIND_ACCEPTED, 5'd0, 5'd1));
+        send(decision_word(0, current_epsn(0), 1'b1, KIND_ACCEPTED, 5'd0, 5'(delay)));
+        settle(label);
+        expect_header_count(qp, 1, label);
+        expect_header_count(0, 1, label);
+      end
+    end
+    note($sformatf("ring requests caught by a short core reset: %0d answered with error, %0d answered before it",
+                   error_answers, normal_answers));
+  endtask
+
   // Core reset in each phase of a ring read and write
   task automatic test_reset_during_ring();
     logic [63:0] response;
@@ -2879,6 +3249,9 @@
       settle("context load across a core reset");
       expect_header_count(qp, 1, "context load across a core reset");
     end
+    if (cut_by_reset_bench) begin
+      test_cut_by_reset();
+    end
   endtask
 
   // Ring node, registers and pass-through
@@ -3783,6 +4156,9 @@
     void'($value$plusargs("trace_qp=%d", trace_qp));
     trace_ring = $test$plusargs("trace_ring");
     mig_bench = $test$plusargs("mig");
+    cut_by_reset_bench = $test$plusargs("cut_by_reset");
+    context_race_bench = $test$plusargs("context_race");
+    bist_restart_bench = $test$plusargs("bist_restart");
     if ($value$plusargs("period_ns=%s", period_text)) begin
       period_ns = period_text.atoreal();
     end
diff -ru a/tb/ackgen_tb_pkg.sv b/tb/ackgen_tb_pkg.sv
--- a/tb/ackgen_tb_pkg.sv
+++ b/tb/ackgen_tb_pkg.sv
@@ -39,6 +39,10 @@
   localparam int MIG_REQ_BIT = 14;
   localparam logic [31:0] MIG_REQ_CRC = 32'hCAFB7B7D;
 
+  // BIST_STATUS
+  localparam int BIST_DONE_BIT = 16;
+  localparam int BIST_RUNNING_BIT = 17;
+
   // Stuck read-data bit of the BIST fault run, planted in at most one bank of each kind (-1 for none)
   int stuck_state_bank = -1;
   int stuck_context_bank = -1;
