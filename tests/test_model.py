import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.csb_model import (  # noqa: E402
    BAD_GRANT, BAD_RESPONSE, BAD_SNOOP, CANCELLED_DATA, COMP, DATA_MISMATCH, EARLY_COMPLETION,
    EVICT, GRANT_CANCELLED, GRANT_M, GRANT_NONE, GRANT_S, ILLEGAL_REQUEST, KEEP_I, KEEP_S,
    NO_COMPLETION, NO_ENTRY, RD_SHARED, RD_UNIQUE, READ_DATA, RECORD_COMPARE_MASK,
    REQUEST_WHILE_OPEN, SNOOP_DATA, SNP_INVAL, SNP_RESP, SNP_SHARED, STATE_I, STATE_M, STATE_S,
    UNEXPECTED_DATA, UNEXPECTED_MESSAGE, UPGRADE, WRITEBACK, WRITEBACK_DATA, Checker, LineState,
    Message, Record, TableFull, Tag, decode_message, decode_record, decode_tag, encode_message,
    encode_record, encode_tag, index_of, line_of, slice_of, tag_line_address, window_address,
)

WINDOW = 0x0001_2345
LINE = 5


def request(opcode, agent, txn, line=LINE):
    return Message(opcode, agent=agent, txn=txn, address=window_address(WINDOW, line))


def snoop(opcode, agent, txn, target, line=LINE):
    return Message(opcode, agent=agent, txn=txn, target=target,
                   address=window_address(WINDOW, line))


def response(agent, txn, target, result, data, line=LINE):
    return Message(SNP_RESP, agent=agent, txn=txn, target=target, result=result, data=data,
                   address=window_address(WINDOW, line))


def completion(agent, txn, grant, data, line=LINE):
    return Message(COMP, agent=agent, txn=txn, result=grant, data=data,
                   address=window_address(WINDOW, line))


def beat(kind, agent, txn, value, line=LINE, beat_number=0):
    tag = Tag(kind, beat=beat_number, agent=agent, txn=txn,
              line_address=tag_line_address(WINDOW, line))
    return tag, value


def checker(**settings):
    return Checker(window_base=WINDOW, **settings)


def feed(model, messages):
    """Check (channel, message) pairs one per cycle and return every record."""
    records = []
    for cycle, (channel, message) in enumerate(messages):
        records += model.message(channel, message, cycle)
    return records


def owned_by(agent, txn=60):
    """Checker with LINE in M at agent and no open entry."""
    model = checker()
    assert feed(model, [
        (0, request(RD_UNIQUE, agent, txn)),
        (1, completion(agent, txn, GRANT_M, 1)),
    ]) == []
    return model


def shared_by(*agents):
    model = checker()
    for agent in agents:
        assert feed(model, [
            (0, request(RD_SHARED, agent, 50 + agent)),
            (1, completion(agent, 50 + agent, GRANT_S, 1)),
        ]) == []
    return model


def kinds(records):
    return [record.kind for record in records]


# Encodings

def test_message_round_trip():
    message = Message(SNP_RESP, agent=6, target=3, txn=45, result=KEEP_S, data=1,
                      address=0xABCD_1234_5678, channel_bit=1, metadata=0x1234_5678_9ABC)
    value = encode_message(message)
    assert value & 0xF == SNP_RESP
    assert value >> 32 & ((1 << 48) - 1) == 0xABCD_1234_5678
    assert decode_message(value) == message


def test_tag_round_trip():
    tag = Tag(SNOOP_DATA, beat=1, agent=5, txn=33, line_address=0x5_A3F1)
    value = encode_tag(tag)
    assert value >> 13 == 0x5_A3F1
    assert decode_tag(value) == tag


def test_record_round_trip():
    state_record = Record(BAD_SNOOP, slice=2, line=0x3A7, agent=4, target=1, txn=63,
                          opcode=SNP_INVAL, state=STATE_S, owner=0, sharers=0x92, snoops=0x10,
                          result=1, data=1, stamp=0xDEAD_BEEF)
    data_record = Record(DATA_MISMATCH, slice=1, line=0x123, agent=2, target=7, txn=9,
                         opcode=1 << 3 | READ_DATA, expected=0x0123_4567, observed=0x89AB_CDEF,
                         stamp=77)
    for record in (state_record, data_record):
        assert decode_record(encode_record(record)) == record
    assert encode_record(data_record) >> 32 & 0xFFFF_FFFF == 0x0123_4567
    assert encode_record(state_record) >> 96 == 0xDEAD_BEEF
    assert encode_record(state_record) & RECORD_COMPARE_MASK == (
        encode_record(state_record) - (0xDEAD_BEEF << 96))


# Line hash

def test_hash_examples():
    assert (slice_of(5), index_of(5)) == (0, 1)
    assert (slice_of(0x3FF), index_of(0x3FF)) == (3, 0xFF)


def test_hash_is_one_to_one():
    places = {(slice_of(line), index_of(line)) for line in range(1024)}
    assert len(places) == 1024
    for line in range(1024):
        assert line_of(slice_of(line), index_of(line)) == line


# Legal traffic

def test_crossed_writeback_and_snoop():
    model = owned_by(2)
    records = feed(model, [
        (0, request(WRITEBACK, 2, 7)),
        (0, request(RD_SHARED, 1, 3)),
        (1, snoop(SNP_SHARED, 1, 3, target=2)),
        (1, response(1, 3, target=2, result=KEEP_I, data=1)),
    ])
    assert records == []
    assert model.line_state(LINE) == LineState(STATE_I)
    assert len(model.entries(LINE)) == 2

    assert model.message(1, completion(1, 3, GRANT_S, 1)) == []
    assert model.line_state(LINE) == LineState(STATE_S, 0, 1 << 1)

    wrong = model.message(1, completion(2, 7, GRANT_NONE, 0))
    assert kinds(wrong) == [BAD_GRANT]
    assert model.message(1, completion(2, 7, GRANT_CANCELLED, 0)) == []
    assert model.line_state(LINE) == LineState(STATE_S, 0, 1 << 1)
    assert model.entries(LINE) == []


def test_crossed_writeback_data_stays_out_of_the_shadow():
    model = checker()
    assert model.data(*beat(SNOOP_DATA, 2, 3, 0xAA)) == []
    assert model.data(*beat(CANCELLED_DATA, 2, 7, 0x55)) == []
    assert model.data(*beat(READ_DATA, 1, 3, 0xAA)) == []
    assert model.shadow_beat(LINE, 0) == 0xAA


def test_completion_before_writeback_keeps_rule_3():
    model = checker()
    records = feed(model, [
        (0, request(RD_UNIQUE, 3, 1, line=9)),
        (1, completion(3, 1, GRANT_M, 1, line=9)),
        (0, request(WRITEBACK, 3, 2, line=9)),
    ])
    assert records == []


def test_writeback_overtaking_its_completion():
    model = checker()
    records = feed(model, [
        (0, request(RD_UNIQUE, 3, 1, line=9)),
        (0, request(WRITEBACK, 3, 2, line=9)),
        (1, completion(3, 1, GRANT_M, 1, line=9)),
    ])
    assert kinds(records) == [REQUEST_WHILE_OPEN]


def test_upgrade_after_losing_the_line():
    model = shared_by(1, 2)
    records = feed(model, [
        (0, request(UPGRADE, 1, 4)),
        (0, request(RD_UNIQUE, 3, 5)),
        (1, snoop(SNP_INVAL, 3, 5, target=1)),
        (1, snoop(SNP_INVAL, 3, 5, target=2)),
        (1, response(3, 5, target=2, result=KEEP_I, data=0)),
        (1, response(3, 5, target=1, result=KEEP_I, data=0)),
        (1, completion(3, 5, GRANT_M, 1)),
        (1, snoop(SNP_INVAL, 1, 4, target=3)),
        (1, response(1, 4, target=3, result=KEEP_I, data=1)),
        (1, completion(1, 4, GRANT_M, 1)),
    ])
    assert records == []
    assert model.line_state(LINE) == LineState(STATE_M, 1, 0)


def test_evict_after_invalidating_snoop():
    model = shared_by(1, 2)
    records = feed(model, [
        (0, request(EVICT, 2, 8)),
        (0, request(RD_UNIQUE, 3, 9)),
        (1, snoop(SNP_INVAL, 3, 9, target=2)),
        (1, snoop(SNP_INVAL, 3, 9, target=1)),
        (1, response(3, 9, target=2, result=KEEP_I, data=0)),
        (1, response(3, 9, target=1, result=KEEP_I, data=0)),
        (1, completion(2, 8, GRANT_NONE, 0)),
        (1, completion(3, 9, GRANT_M, 1)),
    ])
    assert records == []
    assert model.line_state(LINE) == LineState(STATE_M, 3, 0)


def test_owner_keeps_shared_copy():
    model = owned_by(4)
    records = feed(model, [
        (0, request(RD_SHARED, 0, 1)),
        (1, snoop(SNP_SHARED, 0, 1, target=4)),
        (1, response(0, 1, target=4, result=KEEP_S, data=1)),
        (1, completion(0, 1, GRANT_S, 1)),
    ])
    assert records == []
    assert model.line_state(LINE) == LineState(STATE_S, 0, 1 << 4 | 1 << 0)


def test_former_owner_keeping_s_stays_a_sharer():
    model = owned_by(0, txn=1)
    records = feed(model, [
        (0, request(RD_SHARED, 1, 2)),
        (0, request(RD_SHARED, 2, 3)),
        (1, snoop(SNP_SHARED, 1, 2, target=0)),
        (1, snoop(SNP_SHARED, 2, 3, target=0)),
        (1, response(1, 2, target=0, result=KEEP_S, data=1)),
        (1, response(2, 3, target=0, result=KEEP_S, data=0)),
        (1, completion(1, 2, GRANT_S, 1)),
        (1, completion(2, 3, GRANT_S, 1)),
    ])
    assert records == []
    assert model.line_state(LINE) == LineState(STATE_S, 0, 0b111)
    assert kinds(model.message(0, request(RD_SHARED, 0, 5))) == [ILLEGAL_REQUEST]

    records = feed(model, [
        (0, request(EVICT, 0, 4)),
        (1, completion(0, 4, GRANT_NONE, 0)),
    ])
    assert records == []
    assert model.line_state(LINE) == LineState(STATE_S, 0, 0b110)
    assert model.message(0, request(RD_SHARED, 0, 6)) == []


def test_sharer_keeping_i_leaves_the_sharers():
    model = owned_by(0, txn=1)
    records = feed(model, [
        (0, request(RD_SHARED, 1, 2)),
        (0, request(RD_SHARED, 2, 3)),
        (1, snoop(SNP_SHARED, 1, 2, target=0)),
        (1, snoop(SNP_SHARED, 2, 3, target=0)),
        (1, response(1, 2, target=0, result=KEEP_S, data=1)),
        (1, response(2, 3, target=0, result=KEEP_I, data=0)),
    ])
    assert records == []
    assert model.line_state(LINE) == LineState(STATE_I)

    assert feed(model, [
        (1, completion(1, 2, GRANT_S, 1)),
        (1, completion(2, 3, GRANT_S, 1)),
    ]) == []
    assert model.line_state(LINE) == LineState(STATE_S, 0, 0b110)
    assert kinds(model.message(0, request(EVICT, 0, 4))) == [ILLEGAL_REQUEST]


def test_response_from_an_agent_without_the_line_changes_nothing():
    model = owned_by(0, txn=1)
    records = feed(model, [
        (0, request(RD_SHARED, 1, 2)),
        (0, request(RD_SHARED, 2, 3)),
        (1, snoop(SNP_SHARED, 1, 2, target=0)),
        (1, snoop(SNP_SHARED, 2, 3, target=0)),
        (1, response(1, 2, target=0, result=KEEP_I, data=1)),
        (1, completion(1, 2, GRANT_S, 1)),
        (1, response(2, 3, target=0, result=KEEP_S, data=0)),
    ])
    assert records == []
    assert model.line_state(LINE) == LineState(STATE_S, 0, 1 << 1)


# One case for every check

def test_unexpected_opcode():
    model = checker()
    records = model.message(0, Message(7, agent=1, address=window_address(WINDOW, LINE)))
    assert kinds(records) == [UNEXPECTED_MESSAGE]


def test_opcode_on_the_wrong_channel():
    model = checker()
    assert kinds(model.message(1, request(RD_SHARED, 1, 1))) == [UNEXPECTED_MESSAGE]
    assert kinds(model.message(0, completion(1, 1, GRANT_S, 1))) == [UNEXPECTED_MESSAGE]
    assert model.entries(LINE) == []


def test_request_while_open():
    model = checker()
    records = feed(model, [
        (0, request(RD_SHARED, 1, 1)),
        (0, request(RD_UNIQUE, 1, 2)),
    ])
    assert kinds(records) == [REQUEST_WHILE_OPEN]
    assert len(model.entries(LINE)) == 1


def test_read_by_a_holder():
    model = owned_by(2)
    records = model.message(0, request(RD_SHARED, 2, 1))
    assert kinds(records) == [ILLEGAL_REQUEST]
    assert records[0] == Record(ILLEGAL_REQUEST, slice=slice_of(LINE), line=LINE, agent=2, txn=1,
                                opcode=RD_SHARED, state=STATE_M, owner=2)
    assert model.entries(LINE) == []


def test_upgrade_by_a_non_sharer():
    model = shared_by(1)
    assert kinds(model.message(0, request(UPGRADE, 2, 1))) == [ILLEGAL_REQUEST]


def test_writeback_by_a_non_owner():
    model = shared_by(1)
    assert kinds(model.message(0, request(WRITEBACK, 1, 1))) == [ILLEGAL_REQUEST]


def test_completion_without_entry():
    model = checker()
    records = model.message(1, completion(1, 1, GRANT_S, 1))
    assert kinds(records) == [NO_ENTRY]
    assert records[0].snoops == 0


def test_completion_with_wrong_txn():
    model = checker()
    feed(model, [(0, request(RD_SHARED, 1, 1))])
    assert kinds(model.message(1, completion(1, 2, GRANT_S, 1))) == [NO_ENTRY]


def test_shared_snoop_to_a_non_owner():
    model = shared_by(2)
    feed(model, [(0, request(RD_SHARED, 1, 1))])
    assert kinds(model.message(1, snoop(SNP_SHARED, 1, 1, target=2))) == [BAD_SNOOP]


def test_invalidating_snoop_to_the_requester():
    model = shared_by(1, 2)
    feed(model, [(0, request(UPGRADE, 1, 1))])
    assert kinds(model.message(1, snoop(SNP_INVAL, 1, 1, target=1))) == [BAD_SNOOP]


def test_second_snoop_to_one_target():
    model = shared_by(2)
    records = feed(model, [
        (0, request(RD_UNIQUE, 1, 1)),
        (1, snoop(SNP_INVAL, 1, 1, target=2)),
        (1, snoop(SNP_INVAL, 1, 1, target=2)),
    ])
    assert kinds(records) == [BAD_SNOOP]
    assert records[0].snoops == 1 << 2


def test_response_with_data_from_a_sharer():
    model = shared_by(2)
    records = feed(model, [
        (0, request(RD_UNIQUE, 1, 1)),
        (1, snoop(SNP_INVAL, 1, 1, target=2)),
        (1, response(1, 1, target=2, result=KEEP_I, data=1)),
    ])
    assert kinds(records) == [BAD_RESPONSE]


def test_shared_response_to_an_invalidating_snoop():
    model = owned_by(2)
    records = feed(model, [
        (0, request(RD_UNIQUE, 1, 1)),
        (1, snoop(SNP_INVAL, 1, 1, target=2)),
        (1, response(1, 1, target=2, result=KEEP_S, data=1)),
    ])
    assert kinds(records) == [BAD_RESPONSE]


def test_completion_with_snoop_outstanding():
    model = owned_by(2)
    records = feed(model, [
        (0, request(RD_SHARED, 1, 1)),
        (1, snoop(SNP_SHARED, 1, 1, target=2)),
        (1, completion(1, 1, GRANT_S, 1)),
    ])
    assert kinds(records) == [EARLY_COMPLETION]


def test_grant_m_while_another_agent_holds():
    model = shared_by(2)
    feed(model, [(0, request(RD_UNIQUE, 1, 1))])
    assert kinds(model.message(1, completion(1, 1, GRANT_M, 1))) == [EARLY_COMPLETION]


def test_upgrade_completion_with_data():
    model = shared_by(1)
    feed(model, [(0, request(UPGRADE, 1, 1))])
    assert kinds(model.message(1, completion(1, 1, GRANT_M, 1))) == [BAD_GRANT]
    assert model.message(1, completion(1, 1, GRANT_M, 0)) == []
    assert model.line_state(LINE) == LineState(STATE_M, 1, 0)


def test_no_completion():
    model = checker(age_limit=1)
    model.message(0, request(RD_SHARED, 1, 1), cycle=10)
    assert model.advance(10 + 255) == []
    records = model.advance(10 + 256)
    assert records == [Record(NO_COMPLETION, slice=slice_of(LINE), line=LINE, agent=1, txn=1)]
    assert model.occupancy(1) == 0


def test_completion_at_the_age_limit_wins():
    model = checker(age_limit=1)
    model.message(0, request(RD_SHARED, 1, 1), cycle=0)
    assert model.message(1, completion(1, 1, GRANT_S, 1), cycle=256) == []


def test_age_limit_zero_turns_ageing_off():
    model = checker(age_limit=0)
    model.message(0, request(RD_SHARED, 1, 1), cycle=0)
    assert model.advance(1 << 30) == []


def test_age_limit_written_while_entries_are_open():
    model = checker(age_limit=0)
    model.message(0, request(RD_SHARED, 1, 1), cycle=0)
    model.message(0, request(RD_SHARED, 2, 1), cycle=100)
    model.active = False
    model.age_limit = 1
    assert model.message(0, request(RD_SHARED, 3, 1), cycle=255) == []
    records = model.message(0, request(RD_SHARED, 3, 2), cycle=256)
    assert records == [Record(NO_COMPLETION, slice=slice_of(LINE), line=LINE, agent=1, txn=1)]
    records = model.message(0, request(RD_SHARED, 3, 3), cycle=356)
    assert records == [Record(NO_COMPLETION, slice=slice_of(LINE), line=LINE, agent=2, txn=1)]
    assert model.entries(LINE) == []


def test_raising_the_age_limit_delays_retirement():
    model = checker(age_limit=1)
    model.message(0, request(RD_SHARED, 1, 1), cycle=0)
    model.active = False
    model.age_limit = 2
    assert model.message(0, request(RD_SHARED, 3, 1), cycle=256) == []
    assert model.message(0, request(RD_SHARED, 3, 2), cycle=511) == []
    assert kinds(model.message(0, request(RD_SHARED, 3, 3), cycle=512)) == [NO_COMPLETION]


def test_data_mismatch():
    model = checker()
    first = 0x1111_1111 << 96 | 0x2222_2222 << 64
    second = 0x1111_1111 << 96 | 0x2222_2223 << 64
    assert model.data(*beat(WRITEBACK_DATA, 2, 3, first)) == []
    records = model.data(*beat(READ_DATA, 1, 4, second))
    assert records == [Record(DATA_MISMATCH, slice=slice_of(LINE), line=LINE, agent=1, target=2, txn=4,
                              opcode=READ_DATA, expected=0x2222_2222, observed=0x2222_2223)]


def test_first_read_data_fills_the_shadow():
    model = checker()
    assert model.data(*beat(READ_DATA, 1, 4, 0x77, beat_number=1)) == []
    assert model.shadow_beat(LINE, 1) == 0x77
    assert model.shadow_beat(LINE, 0) is None


def test_unexpected_data():
    model = checker()
    records = model.data(*beat(6, 1, 4, 0x77, beat_number=1))
    assert records == [Record(UNEXPECTED_DATA, slice=slice_of(LINE), line=LINE, agent=1, txn=4,
                              opcode=1 << 3 | 6)]


# Window and throttle

def test_discards_outside_the_window():
    model = checker()
    outside = Message(RD_SHARED, agent=1, address=window_address(WINDOW + 1, LINE))
    assert model.message(0, outside) == []
    tag = Tag(READ_DATA, line_address=tag_line_address(WINDOW + 1, LINE))
    assert model.data(tag, 0) == []
    assert (model.msg_discarded, model.data_discarded) == (1, 1)


def test_full_table_is_a_throttle_failure():
    model = checker(pending_depth=2)
    lines = [line for line in range(64) if slice_of(line) == 0][:3]
    model.message(0, request(RD_SHARED, 1, 1, line=lines[0]))
    model.message(0, request(RD_SHARED, 1, 1, line=lines[1]))
    with pytest.raises(TableFull):
        model.message(0, request(RD_SHARED, 1, 1, line=lines[2]))


# Orders that the sender ordering contract must rule out

def test_response_overtaking_an_older_writeback():
    """A snoop response traced ahead of an older writeback of the snooped owner."""
    model = owned_by(2)
    records = feed(model, [
        (0, request(RD_SHARED, 1, 3)),
        (1, snoop(SNP_SHARED, 1, 3, target=2)),
        (1, response(1, 3, target=2, result=KEEP_I, data=1)),
        (0, request(WRITEBACK, 2, 7)),
    ])
    assert kinds(records) == [ILLEGAL_REQUEST]


def test_response_overtaking_an_older_upgrade():
    """A snoop response traced ahead of an older upgrade of the snooped sharer."""
    model = shared_by(1)
    records = feed(model, [
        (0, request(RD_UNIQUE, 0, 2)),
        (1, snoop(SNP_INVAL, 0, 2, target=1)),
        (1, response(0, 2, target=1, result=KEEP_I, data=0)),
        (0, request(UPGRADE, 1, 6)),
    ])
    assert kinds(records) == [ILLEGAL_REQUEST]


def test_request_overtaking_its_own_response():
    """An agent's new request observed before its answer to an earlier snoop."""
    model = owned_by(2)
    records = feed(model, [
        (0, request(RD_UNIQUE, 1, 3)),
        (1, snoop(SNP_INVAL, 1, 3, target=2)),
        (0, request(RD_SHARED, 2, 4)),
        (1, response(1, 3, target=2, result=KEEP_I, data=1)),
    ])
    assert kinds(records) == [ILLEGAL_REQUEST]


def test_request_holds_back_the_age_out_of_its_entry():
    model = checker(age_limit=1)
    model.message(0, request(RD_SHARED, 1, 1), cycle=0)
    records = model.message(0, request(RD_UNIQUE, 1, 2), cycle=300)
    assert kinds(records) == [REQUEST_WHILE_OPEN]
    assert kinds(model.advance(301)) == [NO_COMPLETION]
