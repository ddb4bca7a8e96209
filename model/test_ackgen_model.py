from dataclasses import replace
import zlib

import pytest

from ackgen_model import (
    ACCEPTED, LAST, READ, RNR, NAK, READ_LAST, READ_KINDS,
    SYNDROME_ACK, SYNDROME_RNR, SYNDROME_NONE, SYNDROME_NAK,
    AGE, BIST_DONE, BIST_STATUS, COALESCE, CONTROL, CTX_DEST, CTX_EPSN, CTX_LOAD,
    CTX_MSN, CTX_QP, CTX_REMOTE, ID, P_KEY, STATUS, SWEEP_WAIT,
    Ackgen, Context, Decision, QpState, RingWord,
    apply_decision, classify, field, header_bytes, header_crc, header_word,
    load_state, split_header, sweep_step,
)

COALESCE_LIMIT = 8
CONTEXT = Context(remote_qpn=0x00BEEF, dest=0x155)


def bitwise_crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def connected(qp=5, epsn=100, msn=7, remote=0x00BEEF, dest=0x155):
    block = Ackgen()
    for address, value in ((CTX_QP, qp), (CTX_REMOTE, remote), (CTX_DEST, dest),
                           (CTX_EPSN, epsn), (CTX_MSN, msn), (CTX_LOAD, 1)):
        assert block.write_register(address, value) == 0
    return block


def fields(word):
    header, crc, dest = split_header(word)
    return {
        "psn": int.from_bytes(header[9:12], "big"),
        "syndrome": header[12],
        "msn": int.from_bytes(header[13:16], "big"),
        "crc": crc,
        "dest": dest,
    }


# CRC

def test_crc_check_value():
    assert zlib.crc32(b"123456789") == 0xCBF43926
    assert bitwise_crc32(b"123456789") == 0xCBF43926


def test_header_crc_masks_byte_4():
    state = QpState(epsn=0x10, msn=3, syndrome=SYNDROME_ACK | 5)
    header = header_bytes(state, CONTEXT, 0xFFFF)
    masked = header[:4] + b"\xff" + header[5:]
    assert header[4] == 0
    assert header_crc(header) == bitwise_crc32(masked)
    assert header_crc(header) != zlib.crc32(header)


# decision and state words

def test_decision_word_fields():
    decision = Decision(qp=0x3A5, psn=0xABCDEF, ack_req=1, kind=RNR, code=0x15, credits=0x0A)
    word = decision.encode()
    assert field(word, 0, 10) == 0x3A5
    assert field(word, 10, 24) == 0xABCDEF
    assert field(word, 34, 1) == 1
    assert field(word, 35, 8) == decision.result == (0x15 << 3) | RNR
    assert field(word, 43, 5) == 0x0A
    assert word < 1 << 48
    assert Decision.decode(word) == decision


@pytest.mark.parametrize("psn_count", [1, 2, 32, 33, 1024])
def test_read_psn_count(psn_count):
    # The count is {code, credits} with code high, which is not the bit order of 47:38.
    word = Decision.read(qp=1, psn=0, psn_count=psn_count).encode()
    assert (field(word, 38, 5) << 5 | field(word, 43, 5)) == psn_count - 1
    assert Decision.decode(word).psn_count == psn_count


def test_state_word_fields():
    state = QpState(epsn=0x123456, msn=0x654321, syndrome=0x7F, count=0xA, age=5, nak_sent=1)
    word = state.pack()
    assert field(word, 0, 24) == 0x123456
    assert field(word, 24, 24) == 0x654321
    assert field(word, 48, 8) == 0x7F
    assert field(word, 56, 4) == 0xA
    assert field(word, 60, 3) == 5
    assert field(word, 63, 1) == 1
    assert QpState.unpack(word) == state


def test_idle_state_word():
    assert QpState().pack() == 0x0040_0000_0000_0000


# PSN classes

@pytest.mark.parametrize("psn, epsn, order", [
    (100, 100, "in order"),
    (101, 100, "ahead"),
    (100 + (1 << 23) - 1, 100, "ahead"),
    (100 + (1 << 23), 100, "duplicate"),
    (99, 100, "duplicate"),
    (0, 0xFFFFFF, "ahead"),
    (0xFFFFFF, 0, "duplicate"),
])
def test_classify(psn, epsn, order):
    assert classify(psn, epsn) == order


# decision table

BASE = QpState(epsn=100, msn=7, syndrome=SYNDROME_ACK | 3, count=2, age=1, nak_sent=0)
NAK_SENT = QpState(epsn=100, msn=7, syndrome=SYNDROME_NAK, count=0, age=0, nak_sent=1)
ALL_KINDS = (ACCEPTED, LAST, READ, RNR, NAK, READ_LAST)


def decide(state, kind, psn, ack_req=0, code=0, credits=0):
    return apply_decision(state, Decision(0, psn, ack_req, kind, code, credits), COALESCE_LIMIT)


@pytest.mark.parametrize("kind", [6, 7])
@pytest.mark.parametrize("state", [BASE, NAK_SENT])
@pytest.mark.parametrize("psn", [99, 100, 101])
def test_reserved_kinds_do_nothing(kind, state, psn):
    assert decide(state, kind, psn, ack_req=1) == (state, False)


@pytest.mark.parametrize("kind", ALL_KINDS)
def test_ahead_sends_sequence_nak(kind):
    state, due = decide(BASE, kind, 101, credits=9)
    assert due
    assert state == QpState(epsn=100, msn=7, syndrome=SYNDROME_NAK, count=0, age=0, nak_sent=1)


@pytest.mark.parametrize("kind", ALL_KINDS)
def test_ahead_while_nak_sent_does_nothing(kind):
    assert decide(NAK_SENT, kind, 101) == (NAK_SENT, False)


@pytest.mark.parametrize("kind", ALL_KINDS)
def test_duplicate_while_nak_sent_does_nothing(kind):
    assert decide(NAK_SENT, kind, 99, ack_req=1) == (NAK_SENT, False)


@pytest.mark.parametrize("kind", READ_KINDS)
def test_duplicate_read_does_nothing(kind):
    assert decide(BASE, kind, 98) == (BASE, False)


@pytest.mark.parametrize("kind", [ACCEPTED, LAST, RNR, NAK])
def test_duplicate_makes_ack_due(kind):
    state, due = decide(BASE, kind, 99, code=4, credits=0x11)
    assert due
    assert state == QpState(epsn=100, msn=7, syndrome=SYNDROME_ACK | 0x11, count=0, age=0, nak_sent=0)


@pytest.mark.parametrize("kind, msn", [(ACCEPTED, 7), (LAST, 8)])
@pytest.mark.parametrize("nak_sent", [0, 1])
def test_in_order_accept_counts(kind, msn, nak_sent):
    state, due = decide(replace(BASE, nak_sent=nak_sent), kind, 100, credits=0x1F)
    assert not due
    assert state == QpState(epsn=101, msn=msn, syndrome=SYNDROME_ACK | 0x1F, count=3, age=1, nak_sent=0)


@pytest.mark.parametrize("kind", [ACCEPTED, LAST])
def test_in_order_ack_req_makes_due(kind):
    state, due = decide(BASE, kind, 100, ack_req=1, credits=4)
    assert due
    assert (state.epsn, state.syndrome, state.count, state.age) == (101, SYNDROME_ACK | 4, 0, 0)


def test_in_order_count_reaches_limit():
    state = replace(BASE, count=COALESCE_LIMIT - 2)
    state, due = decide(state, ACCEPTED, 100)
    assert not due and state.count == COALESCE_LIMIT - 1
    state, due = decide(state, ACCEPTED, 101)
    assert due and state.count == 0 and state.age == 0


def test_in_order_count_above_limit_after_limit_lowered():
    state = replace(BASE, count=9)
    state, due = decide(state, ACCEPTED, 100)
    assert due and state.count == 0


@pytest.mark.parametrize("kind, msn", [(READ, 7), (READ_LAST, 8)])
@pytest.mark.parametrize("nak_sent", [0, 1])
def test_in_order_read(kind, msn, nak_sent):
    decision = Decision.read(qp=0, psn=100, psn_count=40, last=kind == READ_LAST)
    state, due = apply_decision(replace(BASE, nak_sent=nak_sent), decision, COALESCE_LIMIT)
    assert not due
    assert state == QpState(epsn=140, msn=msn, syndrome=SYNDROME_NONE, count=0, age=0, nak_sent=0)


def test_in_order_read_ignores_ack_req():
    decision = Decision(qp=0, psn=100, ack_req=1, kind=READ_LAST)
    assert apply_decision(BASE, decision, COALESCE_LIMIT)[1] is False


def test_in_order_read_wraps():
    state = QpState(epsn=0xFFFFFE)
    state, _ = apply_decision(state, Decision.read(0, 0xFFFFFE, 4), COALESCE_LIMIT)
    assert state.epsn == 2


@pytest.mark.parametrize("nak_sent", [0, 1])
def test_in_order_rnr(nak_sent):
    state, due = decide(replace(BASE, nak_sent=nak_sent), RNR, 100, code=0x0C, credits=3)
    assert due
    assert state == QpState(epsn=100, msn=7, syndrome=SYNDROME_RNR | 0x0C, count=0, age=0, nak_sent=1)


@pytest.mark.parametrize("nak_sent", [0, 1])
def test_in_order_nak(nak_sent):
    state, due = decide(replace(BASE, nak_sent=nak_sent), NAK, 100, code=2)
    assert due
    assert state == QpState(epsn=100, msn=7, syndrome=SYNDROME_NAK | 2, count=0, age=0, nak_sent=1)


def test_in_order_wraps_psn_and_msn():
    state = QpState(epsn=0xFFFFFF, msn=0xFFFFFF)
    state, _ = decide(state, LAST, 0xFFFFFF)
    assert (state.epsn, state.msn) == (0, 0)


# sweep

def test_sweep_ages_and_makes_due():
    state = QpState(epsn=5, syndrome=SYNDROME_ACK | 2, count=3, age=0)
    state, due = sweep_step(state, 2)
    assert not due and state.age == 1
    state, due = sweep_step(state, 2)
    assert due and (state.count, state.age, state.syndrome) == (0, 0, SYNDROME_ACK | 2)


def test_sweep_skips_idle_qp():
    state = QpState(epsn=5, syndrome=SYNDROME_NAK, nak_sent=1)
    assert sweep_step(state, 1) == (state, False)


def test_sweep_order_and_pending_count():
    block = Ackgen()
    block.write_register(COALESCE, 15)
    block.write_register(AGE, 1)
    assert block.sweep() is None
    block.decide(Decision(qp=3, psn=0))
    block.decide(Decision(qp=1, psn=0))
    assert block.read_register(STATUS)[0] >> 16 == 2
    assert [block.sweep() for _ in range(4)] == [0, 1, 2, 3]
    assert block.ready == {1, 3}
    assert block.sweep() is None


def test_sweep_wraps_after_last_qp():
    block = Ackgen()
    block.sweep_qp = 1023
    block.decide(Decision(qp=0, psn=0))
    assert block.sweep() == 1023
    assert block.sweep() == 0


# state load

def test_load_state():
    assert load_state(0x1000000 + 5, 9) == QpState(epsn=5, msn=9)


def test_context_load_through_registers():
    block = connected(qp=77, epsn=0x300, msn=0x20, remote=0xABCDEF, dest=0x3FF)
    assert block.states[77] == QpState(epsn=0x300, msn=0x20)
    assert block.contexts[77] == Context(0xABCDEF, 0x3FF)
    assert block.read_register(CTX_LOAD) == (0, 0)


# header

def test_header_byte_layout():
    state = QpState(epsn=0x123457, msn=0xABCDEF, syndrome=SYNDROME_ACK | 0x1F, count=0)
    word = header_word(state, CONTEXT, 0x8001)
    byte = [field(word, 8 * i, 8) for i in range(16)]
    assert byte[0] == 0x11
    assert byte[1] == 0x00
    assert byte[2:4] == [0x80, 0x01]
    assert byte[4] == 0x00
    assert byte[5:8] == [0x00, 0xBE, 0xEF]
    assert byte[8] == 0x00
    assert field(word, 72, 8) == 0x12
    assert field(word, 80, 8) == 0x34
    assert field(word, 88, 8) == 0x56
    assert byte[12] == 0x1F
    assert byte[13:16] == [0xAB, 0xCD, 0xEF]
    masked = bytes(byte[:4] + [0xFF] + byte[5:])
    assert field(word, 128, 32) == zlib.crc32(masked)
    assert field(word, 160, 10) == 0x155
    assert word < 1 << 170


@pytest.mark.parametrize("syndrome, psn", [
    (SYNDROME_ACK | 7, 99),
    (SYNDROME_RNR | 7, 100),
    (SYNDROME_NAK, 100),
    (SYNDROME_NAK | 3, 100),
])
def test_header_psn(syndrome, psn):
    word = header_word(QpState(epsn=100, syndrome=syndrome), CONTEXT, 0xFFFF)
    assert fields(word)["psn"] == psn


def test_ack_psn_wraps():
    word = header_word(QpState(epsn=0, syndrome=SYNDROME_ACK), CONTEXT, 0xFFFF)
    assert fields(word)["psn"] == 0xFFFFFF


def test_no_header_for_syndrome_0x40():
    assert header_word(QpState(epsn=3), CONTEXT, 0xFFFF) is None


# registers

def test_register_reset_values():
    block = Ackgen()
    expected = {ID: 0x41434B01, CONTROL: 1, COALESCE: 8, AGE: 4, SWEEP_WAIT: 64,
                P_KEY: 0xFFFF, STATUS: 1, CTX_QP: 0, CTX_REMOTE: 0, CTX_DEST: 0,
                CTX_EPSN: 0, CTX_MSN: 0, BIST_STATUS: 0}
    for address, value in expected.items():
        assert block.read_register(address) == (value, 0)


def test_register_reserved_bits_and_read_only():
    block = Ackgen()
    block.write_register(COALESCE, 0xFFFFFFFF)
    block.write_register(AGE, 0xFFFFFFFF)
    block.write_register(CTX_QP, 0xFFFFFFFF)
    block.write_register(ID, 0)
    assert block.read_register(COALESCE)[0] == 0xF
    assert block.read_register(AGE)[0] == 0x7
    assert block.read_register(CTX_QP)[0] == 0x3FF
    assert block.read_register(ID)[0] == 0x41434B01


@pytest.mark.parametrize("address", [0x07, 0x0E, 0x0F, 0x11, 0xFF])
def test_unknown_address(address):
    block = Ackgen()
    assert block.read_register(address) == (0, 1)
    assert block.write_register(address, 5) == 1


def test_control_enable_and_bist():
    block = connected()
    block.write_register(CONTROL, 0)
    assert block.read_register(STATUS)[0] & 1 == 0
    block.decide(Decision(qp=5, psn=100, ack_req=1))
    block.write_register(CONTROL, 3)
    assert block.read_register(CONTROL)[0] == 1
    assert block.read_register(BIST_STATUS)[0] == BIST_DONE
    assert block.ready == set()
    assert block.states[5] == QpState()
    block.decide(Decision(qp=5, psn=0, ack_req=1))
    with pytest.raises(ValueError):
        block.header(5)


def test_core_reset_keeps_contexts():
    block = connected()
    block.write_register(COALESCE, 2)
    block.reset()
    assert block.read_register(COALESCE)[0] == 8
    assert block.states[5] == QpState()
    assert block.contexts[5] == CONTEXT


# ring

def test_ring_word_fields():
    word = RingWord(data=0xDEADBEEF, address=0x0B, tag=0x5A, hops=9, write=1, response=0,
                    error=0, upper=0x155)
    encoded = word.encode()
    assert field(encoded, 0, 32) == 0xDEADBEEF
    assert field(encoded, 32, 8) == 0x0B
    assert field(encoded, 40, 8) == 0x5A
    assert field(encoded, 48, 4) == 9
    assert field(encoded, 52, 1) == 1
    assert field(encoded, 55, 9) == 0x155
    assert RingWord.decode(encoded) == word


def test_ring_passes_other_requests_and_responses():
    block = Ackgen()
    request = RingWord(address=ID, tag=1, hops=3, upper=7)
    assert block.ring(request) == RingWord(address=ID, tag=1, hops=2, upper=7)
    response = RingWord(data=4, address=ID, tag=2, hops=0, response=1)
    assert block.ring(response) == response


def test_ring_own_read_and_write():
    block = Ackgen()
    reply = block.ring(RingWord(address=ID, tag=0x33).encode())
    assert reply == RingWord(data=0x41434B01, address=ID, tag=0x33, response=1)
    reply = block.ring(RingWord(data=0x1234, address=P_KEY, tag=0x34, write=1))
    assert reply == RingWord(data=0x1234, address=P_KEY, tag=0x34, write=1, response=1)
    assert block.read_register(P_KEY)[0] == 0x1234
    reply = block.ring(RingWord(data=0x1234, address=0x30, tag=0x35, write=1))
    assert reply == RingWord(data=0, address=0x30, tag=0x35, write=1, response=1, error=1)


# review cases

def test_lone_ack_gives_one_header():
    block = connected()
    assert block.decide(Decision(qp=5, psn=100, ack_req=1, kind=LAST, credits=6))
    assert block.ready == {5}
    header = fields(block.header(5))
    assert (header["psn"], header["syndrome"], header["msn"]) == (100, 6, 8)
    assert header["dest"] == 0x155
    assert block.ready == set()


@pytest.mark.parametrize("kind, syndrome", [(NAK, SYNDROME_NAK | 2), (RNR, SYNDROME_RNR | 2)])
def test_nak_or_rnr_survives_next_psn(kind, syndrome):
    block = connected()
    block.decide(Decision(qp=5, psn=100, kind=kind, code=2))
    block.decide(Decision(qp=5, psn=101, ack_req=1))
    header = fields(block.header(5))
    assert (header["psn"], header["syndrome"]) == (100, syndrome)
    assert block.ready == set()


def test_read_then_send_drops_waiting_ack():
    block = connected()
    block.decide(Decision(qp=5, psn=100, ack_req=1, kind=LAST))
    block.decide(Decision.read(qp=5, psn=101, psn_count=4))
    assert block.header(5) is None
    assert block.decide(Decision(qp=5, psn=105, ack_req=1, kind=LAST))
    header = fields(block.header(5))
    assert (header["psn"], header["syndrome"], header["msn"]) == (105, 0, 10)


def test_split_read_advances_msn_once():
    block = connected()
    block.decide(Decision.read(qp=5, psn=100, psn_count=1024, last=False))
    assert block.states[5].msn == 7
    block.decide(Decision.read(qp=5, psn=1124, psn_count=6))
    assert (block.states[5].epsn, block.states[5].msn) == (1130, 8)
    assert block.ready == set()


def test_duplicate_after_nak_changes_nothing():
    block = connected()
    block.decide(Decision(qp=5, psn=102))
    nak = block.states[5]
    assert not block.decide(Decision(qp=5, psn=99, ack_req=1))
    assert block.states[5] == nak
    header = fields(block.header(5))
    assert (header["psn"], header["syndrome"]) == (100, SYNDROME_NAK)


def test_nak_ahead_of_expected_sent_once():
    block = connected()
    assert block.decide(Decision(qp=5, psn=102))
    header = fields(block.header(5))
    assert (header["psn"], header["syndrome"], header["msn"]) == (100, SYNDROME_NAK, 7)
    assert not block.decide(Decision(qp=5, psn=103))
    assert block.ready == set()
    block.decide(Decision(qp=5, psn=100, kind=LAST, ack_req=1))
    assert block.states[5].nak_sent == 0
    header = fields(block.header(5))
    assert (header["psn"], header["syndrome"], header["msn"]) == (100, SYNDROME_ACK, 8)
