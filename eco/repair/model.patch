diff -ru a/model/ackgen_model.py b/model/ackgen_model.py
--- a/model/ackgen_model.py
+++ b/model/ackgen_model.py
@@ -286,6 +286,9 @@
 BIST_DONE = 1 << 16
 BIST_RUNNING = 1 << 17
 
+# core cycles after rst_n rises in which the core still answers ring requests with error
+RESET_HOLD_CYCLES = 32
+
 
 @dataclass(frozen=True)
 class RingWord:
@@ -342,13 +345,21 @@
         self.contexts = [Context() for _ in range(QP_COUNT)]
         self.bist_status = 0
         self.reset()
+        # A new model stands for the block long after its first reset.
+        self.hold = 0
 
     # core reset
     def reset(self):
+        """Core reset, with the reset hold started again, so overlapping resets count as one."""
         self.registers = {address: value for address, (value, _) in WRITABLE.items()}
         self.states = [IDLE_STATE] * QP_COUNT
         self.ready = set()
         self.sweep_qp = 0
+        self.hold = RESET_HOLD_CYCLES
+
+    def advance(self, cycles):
+        """Let core cycles pass after the end of a reset."""
+        self.hold = max(0, self.hold - cycles)
 
     @property
     def enabled(self):
@@ -363,6 +374,10 @@
         return int(bool(self.registers[CONTROL] & CONTROL_MIG_REQ))
 
     @property
+    def bist_running(self):
+        return bool(self.bist_status & BIST_RUNNING)
+
+    @property
     def pending_count(self):
         return sum(1 for state in self.states if state.count)
 
@@ -402,12 +417,20 @@
         return header_word(self.states[qp], self.contexts[qp], self.registers[P_KEY], self.credit_invalid,
                            self.mig_req)
 
-    def bist(self, fail=0):
+    # BIST_STATUS reads running and not done from the answer of the start write until the run ends.
+    def start_bist(self):
         self.ready.clear()
+        self.bist_status = BIST_RUNNING
+
+    def end_bist(self, fail=0):
         self.states = [IDLE_STATE] * QP_COUNT
         self.contexts = [None] * QP_COUNT
         self.bist_status = BIST_DONE | (fail & 0xFFF)
 
+    def bist(self, fail=0):
+        self.start_bist()
+        self.end_bist(fail)
+
     # register access
     def read_register(self, address):
         if address not in ADDRESSES:
@@ -425,8 +448,8 @@
     def write_register(self, address, data):
         if address not in ADDRESSES:
             return 1
-        if address == CONTROL and data & CONTROL_BIST:
-            self.bist()
+        if address == CONTROL and data & CONTROL_BIST and not self.bist_running:
+            self.start_bist()
         if address in WRITABLE:
             self.registers[address] = data & WRITABLE[address][1]
         if address == CTX_LOAD:
@@ -439,8 +462,21 @@
             word = RingWord.decode(word)
         if not word.is_own():
             return pass_on(word)
+        if self.hold:
+            return ring_response(word, 0, 1)
         if word.write:
             error = self.write_register(word.address, word.data)
             return ring_response(word, 0 if error else word.data, error)
         data, error = self.read_register(word.address)
         return ring_response(word, data, error)
+
+    def ring_cut_by_reset(self, word):
+        """Answer an own request that a core reset caught before the core answered it, and apply the reset.
+
+        The request has no effect: a CONTROL write leaves the reset value and a CTX_LOAD leaves every context as it
+        was, because a core reset keeps the contexts.
+        """
+        if isinstance(word, int):
+            word = RingWord.decode(word)
+        self.reset()
+        return ring_response(word, 0, 1)
diff -ru a/model/test_ackgen_model.py b/model/test_ackgen_model.py
--- a/model/test_ackgen_model.py
+++ b/model/test_ackgen_model.py
@@ -6,8 +6,8 @@
 from ackgen_model import (
     ACCEPTED, LAST, READ, RNR, NAK, READ_LAST, READ_KINDS,
     SYNDROME_ACK, SYNDROME_RNR, SYNDROME_NONE, SYNDROME_NAK, CREDITS_INVALID, MIG_REQ,
-    AGE, BIST_DONE, BIST_STATUS, COALESCE, CONTROL, CTX_DEST, CTX_EPSN, CTX_LOAD,
-    CTX_MSN, CTX_QP, CTX_REMOTE, ID, P_KEY, STATUS, SWEEP_WAIT,
+    AGE, BIST_DONE, BIST_RUNNING, BIST_STATUS, COALESCE, CONTROL, CTX_DEST, CTX_EPSN, CTX_LOAD,
+    CTX_MSN, CTX_QP, CTX_REMOTE, ID, P_KEY, RESET_HOLD_CYCLES, STATUS, SWEEP_WAIT,
     Ackgen, Context, Decision, QpState, RingWord,
     apply_decision, classify, field, header_bytes, header_crc, header_word,
     load_state, split_header, sweep_step,
@@ -359,8 +359,10 @@
     block.decide(Decision(qp=5, psn=100, ack_req=1))
     block.write_register(CONTROL, 3)
     assert block.read_register(CONTROL)[0] == 1
-    assert block.read_register(BIST_STATUS)[0] == BIST_DONE
+    assert block.read_register(BIST_STATUS)[0] == BIST_RUNNING
     assert block.ready == set()
+    block.end_bist()
+    assert block.read_register(BIST_STATUS)[0] == BIST_DONE
     assert block.states[5] == QpState()
     block.decide(Decision(qp=5, psn=0, ack_req=1))
     with pytest.raises(ValueError):
@@ -642,4 +644,104 @@
     block.write_register(CONTROL, before)
     block.write_register(CONTROL, start)
     assert block.read_register(CONTROL) == (read, 0)
-    assert block.read_register(BIST_STATUS)[0] == BIST_DONE
+    assert block.read_register(BIST_STATUS)[0] == BIST_RUNNING
+
+
+# BIST_STATUS between start and end
+
+def test_bist_restart_reads_running_until_the_end():
+    block = connected()
+    block.write_register(CONTROL, 3)
+    block.end_bist(fail=0x104)
+    assert block.read_register(BIST_STATUS) == (BIST_DONE | 0x104, 0)
+    block.write_register(CONTROL, 3)
+    assert block.read_register(BIST_STATUS) == (BIST_RUNNING, 0)
+    block.end_bist()
+    assert block.read_register(BIST_STATUS) == (BIST_DONE, 0)
+
+
+def test_bist_start_while_running_writes_control_only():
+    block = connected()
+    block.write_register(CONTROL, 3)
+    block.write_register(CONTROL, 0xB)
+    assert block.read_register(CONTROL) == (0x9, 0)
+    assert block.read_register(BIST_STATUS) == (BIST_RUNNING, 0)
+    block.end_bist()
+    assert block.read_register(BIST_STATUS) == (BIST_DONE, 0)
+
+
+# ring requests and core resets
+
+OTHER_CONTEXT = Context(remote_qpn=0x00CAFE, dest=0x0AA)
+
+
+def two_loaded_qps():
+    block = connected(qp=5)
+    for address, value in ((CTX_QP, 0), (CTX_REMOTE, OTHER_CONTEXT.remote_qpn),
+                           (CTX_DEST, OTHER_CONTEXT.dest), (CTX_LOAD, 1)):
+        assert block.write_register(address, value) == 0
+    return block
+
+
+def test_control_write_cut_by_reset():
+    block = two_loaded_qps()
+    request = RingWord(data=0xC, address=CONTROL, tag=0x11, write=1)
+    reply = block.ring_cut_by_reset(request)
+    assert reply == RingWord(data=0, address=CONTROL, tag=0x11, write=1, response=1, error=1)
+    assert block.read_register(CONTROL) == (1, 0)
+
+
+def test_read_cut_by_reset():
+    block = two_loaded_qps()
+    block.write_register(COALESCE, 5)
+    reply = block.ring_cut_by_reset(RingWord(address=COALESCE, tag=0x12))
+    assert reply == RingWord(data=0, address=COALESCE, tag=0x12, response=1, error=1)
+
+
+def test_context_load_cut_by_reset():
+    block = two_loaded_qps()
+    for address, value in ((CTX_QP, 5), (CTX_REMOTE, 0x123456), (CTX_DEST, 0x77), (CTX_EPSN, 0x100),
+                           (CTX_MSN, 0x200)):
+        block.write_register(address, value)
+    reply = block.ring_cut_by_reset(RingWord(data=1, address=CTX_LOAD, tag=0x13, write=1))
+    assert reply.error == 1 and reply.data == 0
+    assert block.contexts[5] == CONTEXT
+    assert block.contexts[0] == OTHER_CONTEXT
+    assert block.states[5] == QpState()
+    assert block.read_register(CTX_QP) == (0, 0)
+
+
+@pytest.mark.parametrize("request_word", [
+    RingWord(data=0xC, address=CONTROL, tag=0x21, write=1),
+    RingWord(address=COALESCE, tag=0x22),
+    RingWord(data=1, address=CTX_LOAD, tag=0x23, write=1),
+])
+def test_reset_hold_answers_with_error(request_word):
+    block = two_loaded_qps()
+    block.reset()
+    block.advance(RESET_HOLD_CYCLES - 1)
+    reply = block.ring(request_word)
+    assert (reply.response, reply.error, reply.data) == (1, 1, 0)
+    assert block.read_register(CONTROL) == (1, 0)
+    assert block.contexts[0] == OTHER_CONTEXT
+    block.advance(1)
+    reply = block.ring(request_word)
+    assert (reply.response, reply.error) == (1, 0)
+
+
+def test_overlapping_resets_count_as_one():
+    block = Ackgen()
+    block.reset()
+    block.advance(20)
+    block.reset()
+    block.advance(RESET_HOLD_CYCLES - 1)
+    assert block.ring(RingWord(address=ID, tag=0x31)).error == 1
+    block.advance(1)
+    assert block.ring(RingWord(address=ID, tag=0x32)) == RingWord(data=0x41434B03, address=ID, tag=0x32, response=1)
+
+
+def test_ring_passes_words_during_the_hold():
+    block = Ackgen()
+    block.reset()
+    request = RingWord(address=ID, tag=0x41, hops=2)
+    assert block.ring(request) == RingWord(address=ID, tag=0x41, hops=1)
