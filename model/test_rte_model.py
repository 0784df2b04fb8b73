"""Self-test of the armavir_rte reference model."""

import os
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rte_model as m  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def configured(slots, window=16, inflight=16, ctx=1):
    model = m.RteModel(inflight)
    entries = [0] * m.CHILDREN
    for slot in slots:
        entries[slot] = m.child_entry(window, 0x100 + slot)
    for pair in range(4):
        model.ingress(m.stage_packet(ctx, pair, entries[2 * pair + 1], entries[2 * pair]))
    model.ingress(m.ctx_write_packet(ctx, 0xABCDEF))
    model.ingress(m.enable_packet(ctx))
    return model


def lane_fields(word):
    return {"ctx": m.field_of(word, 72, 67), "seq": m.field_of(word, 66, 51), "slot": m.field_of(word, 50, 48),
            "child_seq": m.field_of(word, 47, 32), "route": m.field_of(word, 127, 101)}


def retired(model):
    return [(m.field_of(w, 58, 53), m.field_of(w, 52, 37), m.field_of(w, 61, 61)) for w in model.retired]


def test_five_children_pack_in_slot_order():
    model = configured([0, 2, 3, 6, 7])
    model.ingress(m.segment_packet(1, 0x40000001, 0x55))
    slots = [[lane_fields(w)["slot"] for w in lane] for lane in model.lanes]
    assert slots == [[0, 7], [2], [3], [6]]


def test_child_sequence_restarts_after_ctx_write():
    model = configured([4])
    for index in range(3):
        model.ingress(m.segment_packet(1, 0x40000000 + index, index))
    model.ingress(m.ctx_write_packet(1, 0x1))
    model.ingress(m.segment_packet(1, 0x40000010, 9))
    assert [lane_fields(w)["child_seq"] for w in model.lanes[0]] == [0, 1, 2, 0]


def test_duplicate_counts_once_and_one_error():
    model = configured([0, 1])
    model.ingress(m.segment_packet(1, 0x40000001, 1))
    model.ack(m.ack_word(1, 0, 0))
    model.ack(m.ack_word(1, 0, 0))
    assert retired(model) == []
    model.ack(m.ack_word(1, 0, 1))
    assert retired(model) == [(1, 0, 0)]
    assert model.ack_errors == 1


def test_childless_and_disabled_segments_retire_in_order():
    model = configured([])
    model.ingress(m.segment_packet(1, 0x40000001, 1))
    model.ingress(m.packet(m.OP_DISABLE, 1))
    model.ingress(m.segment_packet(1, 0x40000002, 2))
    assert retired(model) == [(1, 0, 0), (1, 1, 1)]


def test_child_window_holds_the_stream():
    model = configured([0], window=2)
    for index in range(3):
        model.ingress(m.segment_packet(1, 0x40000000 + index, index))
    model.ingress(m.read_packet(m.OP_STATUS_READ, 1, 0))
    assert len(model.lanes[0]) == 2 and model.responses == []
    model.ack(m.ack_word(1, 0, 0))
    assert len(model.lanes[0]) == 3 and len(model.responses) == 1


def test_flush_and_late_acks():
    model = configured([0, 1, 2])
    model.ingress(m.segment_packet(1, 0x40000001, 1))
    model.ack(m.ack_word(1, 0, 0))
    model.ingress(m.packet(m.OP_FLUSH, 1))
    assert model.config_errors == 1
    model.ingress(m.packet(m.OP_DISABLE, 1))
    model.ingress(m.packet(m.OP_FLUSH, 1))
    assert retired(model) == [(1, 0, 1)]
    # matches the stale word without completing it: one error
    model.ack(m.ack_word(1, 0, 1))
    assert model.ack_errors == 1
    # completes the word of a slot that has retired: one error
    model.ack(m.ack_word(1, 0, 2))
    assert model.ack_errors == 2
    # the bit is clear now: one error
    model.ack(m.ack_word(1, 0, 2))
    assert model.ack_errors == 3


def test_four_late_acks_of_a_flushed_segment():
    model = configured([0, 1, 2, 3])
    model.ingress(m.segment_packet(1, 0x40000001, 1))
    model.ingress(m.segment_packet(1, 0x40000002, 2))
    model.ingress(m.packet(m.OP_DISABLE, 1))
    model.ingress(m.packet(m.OP_FLUSH, 1))
    assert retired(model) == [(1, 0, 1), (1, 1, 1)]
    for child in range(4):
        model.ack(m.ack_word(1, 1, child))
    assert model.ack_errors == 4


def test_out_of_order_completion_keeps_every_tag():
    # Whether the block retires seq 0 alone or with seq 1, each record carries
    # its own segment's tag, so a cut run is checked against seq 0's tag.
    model = configured([0])
    model.ingress(m.segment_packet(1, 0x40000010, 1))
    model.ingress(m.segment_packet(1, 0x40000011, 2))
    model.ack(m.ack_word(1, 1, 0))
    assert retired(model) == []
    model.ack(m.ack_word(1, 0, 0))
    assert retired(model) == [(1, 0, 0), (1, 1, 0)]
    assert [m.field_of(w, 31, 0) for w in model.retired] == [0x40000010, 0x40000011]
    assert model.ack_errors == 0


def test_enable_load_refused_while_in_flight():
    model = configured([0])
    model.ingress(m.segment_packet(1, 0x40000001, 1))
    model.ingress(m.enable_packet(1, load=True, first=0x8000))
    model.ingress(m.read_packet(m.OP_STATUS_READ, 1, 0))
    assert model.config_errors == 1
    assert m.field_of(model.responses[-1], 15, 0) == 1


@pytest.mark.parametrize("inflight", [8, 16])
def test_context_window(inflight):
    model = configured([0], window=16, inflight=inflight)
    for index in range(20):
        model.ingress(m.segment_packet(1, 0x40000000 + index, index))
    assert len(model.lanes[0]) == inflight


def test_generated_cases_are_current(tmp_path):
    subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", str(tmp_path)], check=True,
                   capture_output=True)
    cases = os.path.join(HERE, "..", "tests", "cases")
    for name in sorted(os.listdir(tmp_path)):
        with open(tmp_path / name) as fresh, open(os.path.join(cases, name)) as committed:
            assert fresh.read() == committed.read(), f"{name} is stale; run model/gen_cases.py"
