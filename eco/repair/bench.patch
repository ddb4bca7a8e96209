diff -ru a/tb/ackgen_tb.sv b/tb/ackgen_tb.sv
--- a/tb/ackgen_tb.sv
+++ b/tb/ackgen_tb.sv
@@ -213,6 +213,13 @@
   longint mig_headers [3][2][2];
   longint ring_release_cycle = 0;
 
+  // Checks switched on by plusargs of their own
+  bit cut_by_reset_bench = 1'b0;
+  bit context_race_bench = 1'b0;
+  bit bist_restart_bench = 1'b0;
+  bit long_reset_bench = 1'b0;
+  bit queued_cut_bench = 1'b0;
+
   // Contexts
   logic [23:0] ctx_remote [1024];
   logic [9:0]  ctx_dest [1024];
@@ -223,6 +230,18 @@
   int          qp_of_remote [logic [23:0]];
   int          context_generation = 0;
 
+  // QPs of the context races, whose headers the race itself checks
+  bit           race_qps [int];
+  logic [169:0] race_log [$];
+
+  // Ring words sent back to back, logged word by word
+  bit          ring_burst = 1'b0;
+  longint      burst_own_taken [$];
+  logic [63:0] burst_responses [$];
+  longint      burst_response_cycles [$];
+  longint      burst_pass_taken [$];
+  longint      burst_pass_left [$];
+
   // Scoreboard
   typedef struct {
     longint      index;
@@ -368,6 +387,16 @@
     qp_of_remote[remote] = qp;
   endfunction
 
+  // Context load that may or may not have taken effect
+  function automatic void model_either_context(int qp, logic [23:0] old_remote, logic [9:0] old_dest,
+                                               logic [23:0] new_remote, logic [9:0] new_dest);
+    model_set_context(qp, new_remote, new_dest);
+    ctx_remote_other[qp] = old_remote;
+    ctx_dest_other[qp] = old_dest;
+    ctx_other_valid[qp] = 1'b1;
+    qp_of_remote[old_remote] = qp;
+  endfunction
+
   function automatic void model_state_load(int qp, logic [23:0] epsn, logic [23:0] msn);
     qp_snapshot_t snapshot;
     snapshot = idle_snapshot(cycle);
@@ -640,6 +669,10 @@
       fail($sformatf("QP %0d: header where none may leave: %s", qp, header_text(word)));
       return;
     end
+    if (race_qps.exists(qp)) begin
+      race_log.push_back(word);
+      return;
+    end
 
     // Candidate states
     low = -1;
@@ -1108,6 +1141,11 @@
       ring_out_log_cycle.push_back(ring_cycle);
     end
     if (word[53] && word[47:40] < 8'h80) begin
+      if (ring_burst) begin
+        burst_responses.push_back(word);
+        burst_response_cycles.push_back(ring_cycle);
+        return;
+      end
       if (!own_pending || !own_taken || own_done || own_lost) begin
         fail($sformatf("ring response that no request of ours is waiting for: %s", ring_text(word)));
       end else if (word[47:40] != own_tag) begin
@@ -1127,6 +1165,10 @@
       return;
     end
     expected = ring_pass_expect.pop_front();
+    if (ring_burst) begin
+      burst_pass_taken.push_back(expected.in_cycle);
+      burst_pass_left.push_back(ring_cycle);
+    end
     if (word !== expected.word) begin
       fail($sformatf("passed ring word: seen %s, expected %s", ring_text(word), ring_text(expected.word)));
     end
@@ -1154,7 +1196,9 @@
       if (trace_ring) begin
         $display("TRACE ring %0d in %s%s", ring_cycle, ring_text(ring_in_fire_word), lossy ? " (lost)" : "");
       end
-      if (ring_in_fire_own) begin
+      if (ring_in_fire_own && ring_burst) begin
+        burst_own_taken.push_back(ring_cycle);
+      end else if (ring_in_fire_own) begin
         own_taken = 1'b1;
         own_taken_cycle = cycle;
         own_taken_ring_cycle = ring_cycle;
@@ -1633,6 +1677,174 @@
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
@@ -2420,6 +2632,54 @@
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
@@ -2539,6 +2799,9 @@
     send(decision_word(load_qp, 24'h00ABCD, 1'b1, KIND_LAST, 5'd0, 5'd8));
     settle("CTX_LOAD written while BIST ran");
     expect_header_count(load_qp, 1, "CTX_LOAD written while BIST ran");
+    if (bist_restart_bench) begin
+      test_bist_restart(load_qp);
+    end
   endtask
 
   // Core reset alone in mid-traffic
@@ -2778,6 +3041,601 @@
     settle("ring resets");
   endtask
 
+  // Core reset sampled low at exactly three edges, the first of them the given core edge from now
+  task automatic short_core_reset(input int delay);
+    repeat (delay - 1) @(posedge clk);
+    #(period_ns * 0.3);
+    rst_n = 1'b0;
+    repeat (3) @(posedge clk);
+    #(period_ns * 0.41);
+    rst_n = 1'b1;
+  endtask
+
+  // Short core reset after the node takes a request
+  // The pin falls so that the reset starts at the given core edge after the take, and three edges sample it low.
+  task automatic short_reset_after_take(input int delay);
+    wait (own_taken);
+    short_core_reset(delay);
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
+        model_either_context(qp, old_remote, old_dest, new_remote, new_dest);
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
+  // Ring words in a long core reset
+  localparam int LONG_RESET_CYCLES = 5000;
+  localparam int LONG_RESET_OFFER_CYCLES = 100;
+
+  // An own request has the response bound of a context load. One that waits in the input register behind
+  // another can start only once that one is answered, so its bound counts from the later of its take and that
+  // answer.
+  localparam int OWN_RESPONSE_RING_CYCLES = CONTEXT_LOAD_RING_CYCLES;
+
+  // A passed word leaves in the ring cycle after its take, or a cycle later when a response enters the output
+  // ahead of it.
+  localparam int PASS_RING_CYCLES = 2;
+
+  function automatic bit own_ring_word(logic [63:0] word);
+    return !word[53] && word[51:48] == 4'd0;
+  endfunction
+
+  function automatic logic [63:0] next_own_word(logic [7:0] address, bit write, logic [31:0] data);
+    own_tag = (own_tag + 8'd1) & 8'h7F;
+    return ring_word(data, address, own_tag, 4'd0, write, 1'b0, 1'b0);
+  endfunction
+
+  function automatic logic [63:0] next_pass_word(logic [3:0] hops);
+    logic [63:0] word;
+    word = ring_word(32'(random_below(32'h7FFFFFFF)), 8'(random_below(256)), pass_tag, hops,
+                     random_below(2) == 1, 1'b0, 1'b0);
+    word[63:55] = 9'(random_below(512));
+    pass_tag = (pass_tag == 8'hFF) ? 8'h80 : pass_tag + 8'd1;
+    return word;
+  endfunction
+
+  // Words offered back to back while the core is in reset
+  task automatic ring_burst_in_reset(input logic [63:0] words [$], input string names [$], input string label);
+    logic [63:0] own_words [$];
+    logic [63:0] expected;
+    int          pass_count;
+    longint      offer_cycle;
+    longint      deadline;
+    longint      reset_end;
+    longint      start;
+    longint      answered;
+    longint      delay;
+    longint      shortest_pass;
+    longint      longest_pass;
+    int          slow_passes;
+    int          passes_after_reset;
+    longint      first_after_reset;
+    int          stall;
+    int          longest_stall;
+    bit          after_reset;
+
+    foreach (words[i]) begin
+      if (own_ring_word(words[i])) begin
+        own_words.push_back(words[i]);
+      end
+    end
+    pass_count = words.size() - own_words.size();
+    burst_own_taken.delete();
+    burst_responses.delete();
+    burst_response_cycles.delete();
+    burst_pass_taken.delete();
+    burst_pass_left.delete();
+    ring_burst = 1'b1;
+
+    // Offer
+    @(posedge ring_clk);
+    #(RING_PERIOD_NS * 0.25);
+    offer_cycle = ring_cycle;
+    foreach (words[i]) begin
+      ring_tx.push_back('{words[i], own_ring_word(words[i])});
+    end
+
+    // Words out
+    // The wait runs past the end of the reset, so that a node that keeps the requests still drains before the
+    // next step.
+    reset_end = -1;
+    stall = 0;
+    longest_stall = 0;
+    deadline = offer_cycle + longint'(real'(LONG_RESET_CYCLES) * period_ns / RING_PERIOD_NS) + 200;
+    while (burst_responses.size() < own_words.size() || burst_pass_left.size() < pass_count) begin
+      @(negedge ring_clk);
+      #(RING_PERIOD_NS * 0.2);
+      if (rst_n && reset_end < 0) begin
+        reset_end = ring_cycle;
+      end
+      if (ring_in_valid && !ring_in_ready) begin
+        stall++;
+        if (stall > longest_stall) begin
+          longest_stall = stall;
+        end
+      end else begin
+        stall = 0;
+      end
+      if (ring_cycle > deadline) begin
+        fail($sformatf("%s: %0d of %0d responses and %0d of %0d passed words out %0d ring cycles after the offer",
+                       label, burst_responses.size(), own_words.size(), burst_pass_left.size(), pass_count,
+                       ring_cycle - offer_cycle));
+        ring_burst = 1'b0;
+        finish_run();
+      end
+    end
+    ring_burst = 1'b0;
+
+    // Own requests
+    foreach (own_words[k]) begin
+      start = burst_own_taken[k];
+      if (k > 0 && burst_response_cycles[k-1] > start) begin
+        start = burst_response_cycles[k-1];
+      end
+      answered = burst_response_cycles[k];
+      after_reset = reset_end >= 0 && answered >= reset_end;
+      expected = own_words[k];
+      expected[31:0] = 32'd0;
+      expected[53] = 1'b1;
+      expected[54] = 1'b1;
+      note($sformatf("%s: %s taken in ring cycle %0d of the burst and answered in %0d, %0d ring cycles after its take and %0d after the node could start on it",
+                     label, names[k], burst_own_taken[k] - offer_cycle, answered - offer_cycle,
+                     answered - burst_own_taken[k], answered - start));
+      if (answered - start > OWN_RESPONSE_RING_CYCLES || after_reset) begin
+        fail($sformatf("%s: %s taken in the core reset, answered %0d ring cycles after its take%s, the limit is %0d from the later of its take and the answer ahead of it: %s",
+                       label, names[k], answered - burst_own_taken[k], after_reset ? " and after the reset ended" : "",
+                       OWN_RESPONSE_RING_CYCLES, ring_text(burst_responses[k])));
+      end else if (burst_responses[k] !== expected) begin
+        fail($sformatf("%s: %s answered with %s, expected %s", label, names[k], ring_text(burst_responses[k]),
+                       ring_text(expected)));
+      end
+    end
+
+    // Passed words
+    shortest_pass = -1;
+    longest_pass = 0;
+    slow_passes = 0;
+    passes_after_reset = 0;
+    first_after_reset = -1;
+    foreach (burst_pass_left[i]) begin
+      delay = burst_pass_left[i] - burst_pass_taken[i];
+      if (shortest_pass < 0 || delay < shortest_pass) begin
+        shortest_pass = delay;
+      end
+      if (delay > longest_pass) begin
+        longest_pass = delay;
+      end
+      if (delay > PASS_RING_CYCLES) begin
+        slow_passes++;
+      end
+      if (reset_end >= 0 && burst_pass_left[i] >= reset_end) begin
+        passes_after_reset++;
+        if (first_after_reset < 0) begin
+          first_after_reset = burst_pass_left[i] - offer_cycle;
+        end
+      end
+    end
+    note($sformatf("%s: %0d passed words taken in ring cycles %0d to %0d of the burst, each out %0d to %0d ring cycles after its take, the last in ring cycle %0d; ring_in_ready low for at most %0d ring cycles with a word offered",
+                   label, pass_count, burst_pass_taken[0] - offer_cycle, burst_pass_taken[$] - offer_cycle,
+                   shortest_pass, longest_pass, burst_pass_left[$] - offer_cycle, longest_stall));
+    if (passes_after_reset > 0) begin
+      fail($sformatf("%s: %0d of %0d passed words left only after the core reset ended, the first in ring cycle %0d of the burst",
+                     label, passes_after_reset, pass_count, first_after_reset));
+    end
+    if (slow_passes > 0) begin
+      fail($sformatf("%s: %0d passed words left more than %0d ring cycles after their take, the slowest after %0d",
+                     label, slow_passes, PASS_RING_CYCLES, longest_pass));
+    end
+    if (longest_stall > OWN_RESPONSE_RING_CYCLES) begin
+      fail($sformatf("%s: ring_in_ready low for %0d ring cycles with a word offered, the limit is %0d", label,
+                     longest_stall, OWN_RESPONSE_RING_CYCLES));
+    end
+  endtask
+
+  task automatic test_long_reset();
+    logic [63:0] words [$];
+    logic [31:0] data;
+    string       label;
+
+    generator = GEN_QUEUE;
+    hdr_ready_mode = READY_ALWAYS;
+    ring_ready_mode = READY_ALWAYS;
+    wait_sent();
+
+    // Two reads, then words for the next nodes
+    label = "reads in a long core reset";
+    reg_write(REG_COALESCE, 32'd5);
+    words.push_back(next_own_word(REG_ID, 1'b0, 32'd0));
+    words.push_back(next_own_word(REG_COALESCE, 1'b0, 32'd0));
+    for (int i = 0; i < 10; i++) begin
+      words.push_back(next_pass_word(4'(1 + i % 3)));
+    end
+    fork
+      begin
+        core_reset_pulse(0.3, LONG_RESET_CYCLES);
+        check_init_time(label);
+      end
+      begin
+        wait (!rst_n);
+        wait_cycles(LONG_RESET_OFFER_CYCLES);
+        ring_burst_in_reset(words, '{"ID read", "COALESCE read"}, label);
+      end
+    join
+    reg_expect(REG_ID, ID_VALUE, label);
+    reg_expect(REG_COALESCE, 32'd8, label);
+
+    // CONTROL write and context load between words for the next nodes
+    // The reset clears the CTX registers, so a load carried out after it would give QP 0 remote QPN 0 and
+    // destination 0. QP 0 gets a context of its own first to tell the two apart.
+    label = "writes in a long core reset";
+    load_context(0, 24'h000000, 24'h000000);
+    words.delete();
+    words.push_back(next_pass_word(4'd1));
+    words.push_back(next_own_word(REG_CONTROL, 1'b1, CONTROL_READ_BITS));
+    words.push_back(next_pass_word(4'd2));
+    words.push_back(next_pass_word(4'd3));
+    words.push_back(next_own_word(REG_CTX_LOAD, 1'b1, 32'd1));
+    for (int i = 0; i < 5; i++) begin
+      words.push_back(next_pass_word(4'(1 + i % 3)));
+    end
+    fork
+      begin
+        core_reset_pulse(0.3, LONG_RESET_CYCLES);
+        check_init_time(label);
+      end
+      begin
+        wait (!rst_n);
+        wait_cycles(LONG_RESET_OFFER_CYCLES);
+        ring_burst_in_reset(words, '{"CONTROL write", "CTX_LOAD write"}, label);
+      end
+    join
+    reg_read(REG_CONTROL, data);
+    if (data != CONTROL_ENABLE) begin
+      fail($sformatf("%s: CONTROL reads 0x%08h, expected the reset value", label, data));
+      reg_write(REG_CONTROL, CONTROL_ENABLE);
+    end
+    clear_header_counts();
+    send(decision_word(0, current_epsn(0), 1'b1, KIND_ACCEPTED, 5'd0, 5'd9));
+    settle(label);
+    expect_header_count(0, 1, label);
+  endtask
+
+  // Own request queued behind another when a short core reset starts
+  // The queued request waits in the node for 48 core cycles after its take, five ring cycles in the input register
+  // and one more until it is raised. Every delay up to there is tried, then two later ones around the core's answer.
+  localparam int QUEUED_CUT_WAIT_DELAYS = 48;
+  localparam int QUEUED_CUT_LAST_DELAY = 56;
+
+  // The core answers every request with error until 32 cycles after a core reset.
+  task automatic wait_reset_hold();
+    while (cycle < core_release_cycle + 32) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // The first request is taken a ring edge ahead of the queued one, which therefore goes into the input register.
+  // A passed word offered behind them shows that the register frees again. The node starts on the queued request
+  // only once the first response has entered its output, a ring cycle before the master takes it, so a reset that
+  // starts before then finds the queued request unanswered.
+  task automatic queued_request_cut(input logic [63:0] first_word, input logic [31:0] first_data,
+                                    input logic [63:0] queued_word, input int delay, input string label,
+                                    output bit first_error, output bit queued_error, output bit must_cut);
+    logic [63:0] expected;
+    longint      first_answer_cycle;
+    longint      start;
+    longint      deadline;
+
+    burst_own_taken.delete();
+    burst_responses.delete();
+    burst_response_cycles.delete();
+    burst_pass_taken.delete();
+    burst_pass_left.delete();
+    ring_burst = 1'b1;
+    ring_tx.push_back('{first_word, 1'b1});
+    ring_tx.push_back('{queued_word, 1'b1});
+    ring_tx.push_back('{next_pass_word(4'd1), 1'b0});
+
+    // Reset after the queued take
+    wait (burst_own_taken.size() == 2);
+    fork
+      short_core_reset(delay);
+      begin
+        wait (burst_responses.size() > 0);
+        first_answer_cycle = cycle;
+      end
+    join
+
+    // Words out
+    deadline = ring_cycle + 100;
+    while (burst_responses.size() < 2 || burst_pass_left.size() < 1) begin
+      @(posedge ring_clk);
+      if (ring_cycle > deadline) begin
+        fail($sformatf("%s: %0d of 2 responses and %0d of 1 passed word out %0d ring cycles after the queued take",
+                       label, burst_responses.size(), burst_pass_left.size(), ring_cycle - burst_own_taken[1]));
+        ring_burst = 1'b0;
+        finish_run();
+      end
+    end
+    ring_burst = 1'b0;
+    if (burst_own_taken[1] != burst_own_taken[0] + 1) begin
+      fail($sformatf("%s: queued request taken %0d ring cycles after the first, expected the next", label,
+                     burst_own_taken[1] - burst_own_taken[0]));
+    end
+
+    // First request
+    first_error = burst_responses[0][54];
+    expected = first_word;
+    expected[53] = 1'b1;
+    expected[54] = first_error;
+    expected[31:0] = first_error ? 32'd0 : first_data;
+    if (burst_responses[0] !== expected) begin
+      fail($sformatf("%s: request ahead of it answered with %s, expected %s", label, ring_text(burst_responses[0]),
+                     ring_text(expected)));
+    end
+
+    // Queued request
+    queued_error = burst_responses[1][54];
+    must_cut = core_reset_cycle + longint'(RING_PERIOD_NS / period_ns) < first_answer_cycle;
+    expected = queued_word;
+    expected[53] = 1'b1;
+    expected[54] = queued_error;
+    expected[31:0] = queued_error ? 32'd0 : queued_word[31:0];
+    if (must_cut && !queued_error) begin
+      fail($sformatf("%s: answered without error %0d ring cycles after its take, though the reset started before the first response: %s",
+                     label, burst_response_cycles[1] - burst_own_taken[1], ring_text(burst_responses[1])));
+    end else if (burst_responses[1] !== expected) begin
+      fail($sformatf("%s: answered with %s, expected %s", label, ring_text(burst_responses[1]),
+                     ring_text(expected)));
+    end
+    start = (burst_response_cycles[0] > burst_own_taken[1]) ? burst_response_cycles[0] : burst_own_taken[1];
+    if (burst_response_cycles[1] - start > OWN_RESPONSE_RING_CYCLES) begin
+      fail($sformatf("%s: answered %0d ring cycles after the first response, the limit is %0d", label,
+                     burst_response_cycles[1] - start, OWN_RESPONSE_RING_CYCLES));
+    end
+
+    // Passed word
+    if (burst_pass_left[0] - burst_pass_taken[0] > PASS_RING_CYCLES) begin
+      fail($sformatf("%s: passed word left %0d ring cycles after its take, the limit is %0d", label,
+                     burst_pass_left[0] - burst_pass_taken[0], PASS_RING_CYCLES));
+    end
+  endtask
+
+  // One header from each QP of a batch of context loads, and one from QP 0
+  task automatic queued_cut_headers(ref int qps [$], input string label);
+    wait_dec_ready(1000);
+    clear_header_counts();
+    foreach (qps[i]) begin
+      send(decision_word(qps[i], current_epsn(qps[i]), 1'b1, KIND_ACCEPTED, 5'd0, 5'(i + 1)));
+    end
+    send(decision_word(0, current_epsn(0), 1'b1, KIND_ACCEPTED, 5'd0, 5'd0));
+    settle(label);
+    foreach (qps[i]) begin
+      expect_header_count(qps[i], 1, label);
+    end
+    expect_header_count(0, 1, label);
+    qps.delete();
+
+    // QP 0 gets its context back, so that a load carried out with the cleared registers fails one batch only.
+    if (header_count[0] != 1) begin
+      load_context(0, 24'h000000, 24'h000000);
+    end
+  endtask
+
+  task automatic test_queued_cut();
+    string       names [3];
+    string       first_names [3];
+    logic [7:0]  addresses [3];
+    logic [31:0] values [3];
+    logic [31:0] reset_values [2];
+    string       label;
+    logic [63:0] first_word;
+    logic [31:0] first_data;
+    logic [31:0] data;
+    bit          first_error;
+    bit          queued_error;
+    bit          must_cut;
+    int          rounds;
+    int          first_errors;
+    int          queued_errors;
+    int          must_cuts;
+    int          must_cut_errors;
+    int          qp;
+    int          loaded_qps [$];
+    logic [23:0] old_remote;
+    logic [9:0]  old_dest;
+    logic [23:0] new_remote;
+    logic [9:0]  new_dest;
+
+    names = '{"CONTROL write", "COALESCE write", "CTX_LOAD"};
+    first_names = '{"CONTROL read", "COALESCE read", "CTX_DEST write"};
+    addresses = '{REG_CONTROL, REG_COALESCE, REG_CTX_LOAD};
+    values = '{CONTROL_READ_BITS, 32'd1, 32'd1};
+    reset_values = '{CONTROL_ENABLE, 32'd8};
+    load_context(0, 24'h000000, 24'h000000);
+    generator = GEN_QUEUE;
+    hdr_ready_mode = READY_ALWAYS;
+    ring_ready_mode = READY_ALWAYS;
+    wait_sent();
+
+    for (int kind = 0; kind < 3; kind++) begin
+      rounds = 0;
+      first_errors = 0;
+      queued_errors = 0;
+      must_cuts = 0;
+      must_cut_errors = 0;
+      for (int delay = 1; delay <= QUEUED_CUT_LAST_DELAY; delay += (delay < QUEUED_CUT_WAIT_DELAYS) ? 1 : 4) begin
+        label = $sformatf("%s queued behind a %s, core reset %0d cycles after its take", names[kind],
+                          first_names[kind], delay);
+        wait_reset_hold();
+
+        // Request ahead
+        // A read ahead of a write sees what the previous round left, which is the reset value.
+        if (kind < 2) begin
+          first_word = next_own_word(addresses[kind], 1'b0, 32'd0);
+          first_data = reset_values[kind];
+        end else begin
+          qp = traffic_qps[loaded_qps.size()];
+          old_remote = ctx_remote[qp];
+          old_dest = ctx_dest[qp];
+          new_remote = remote_for(qp, context_generation + 60 + delay);
+          new_dest = dest_for(qp, context_generation + 60 + delay);
+          reg_write(REG_CTX_QP, 32'(qp));
+          reg_write(REG_CTX_REMOTE, 32'(new_remote));
+          first_word = next_own_word(REG_CTX_DEST, 1'b1, 32'(new_dest));
+          first_data = 32'(new_dest);
+        end
+
+        queued_request_cut(first_word, first_data, next_own_word(addresses[kind], 1'b1, values[kind]), delay,
+                           label, first_error, queued_error, must_cut);
+        rounds++;
+        first_errors += first_error;
+        queued_errors += queued_error;
+        must_cuts += must_cut;
+        must_cut_errors += must_cut && queued_error;
+
+        // Either context of the loaded QP, whole, and QP 0 as it was
+        if (kind == 2) begin
+          model_either_context(qp, old_remote, old_dest, new_remote, new_dest);
+          loaded_qps.push_back(qp);
+          if (loaded_qps.size() == traffic_qps.size() || delay == QUEUED_CUT_LAST_DELAY) begin
+            queued_cut_headers(loaded_qps, label);
+          end
+        end
+      end
+
+      // Last round's register
+      if (kind < 2) begin
+        wait_reset_hold();
+        reg_read(addresses[kind], data);
+        if (data != reset_values[kind]) begin
+          fail($sformatf("%s: register 0x%02h reads 0x%08h, expected the reset value 0x%08h", label, addresses[kind],
+                         data, reset_values[kind]));
+          reg_write(addresses[kind], reset_values[kind]);
+        end
+      end
+      note($sformatf("%s queued behind a %s, core reset 1 to %0d cycles after its take: %0d of %0d answered with error, %0d of the %0d with the reset before the first response, the %s with error in %0d",
+                     names[kind], first_names[kind], QUEUED_CUT_LAST_DELAY, queued_errors, rounds, must_cut_errors,
+                     must_cuts, first_names[kind], first_errors));
+    end
+  endtask
+
   // Core reset in each phase of a ring read and write
   task automatic test_reset_during_ring();
     logic [63:0] response;
@@ -2879,6 +3737,15 @@
       settle("context load across a core reset");
       expect_header_count(qp, 1, "context load across a core reset");
     end
+    if (cut_by_reset_bench) begin
+      test_cut_by_reset();
+    end
+    if (long_reset_bench) begin
+      test_long_reset();
+    end
+    if (queued_cut_bench) begin
+      test_queued_cut();
+    end
   endtask
 
   // Ring node, registers and pass-through
@@ -3783,6 +4650,11 @@
     void'($value$plusargs("trace_qp=%d", trace_qp));
     trace_ring = $test$plusargs("trace_ring");
     mig_bench = $test$plusargs("mig");
+    cut_by_reset_bench = $test$plusargs("cut_by_reset");
+    context_race_bench = $test$plusargs("context_race");
+    bist_restart_bench = $test$plusargs("bist_restart");
+    long_reset_bench = $test$plusargs("long_reset");
+    queued_cut_bench = $test$plusargs("queued_cut");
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
