"""Hand-worked checks of the reference model."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import bme_model as bme  # noqa: E402


def test_golomb_lengths():
    lengths = {0: 1, 1: 3, -1: 3, 2: 5, -2: 5, 3: 5, -3: 5, 4: 7, -56: 13, 120: 15, -120: 15}
    for value, length in lengths.items():
        assert bme.golomb_length(value) == length


def test_vector_cost():
    # 3 + 3 + 1 + 5 = 12 bits, 16 * 12 / 4 = 48
    assert bme.vector_cost(16, (1, -1, 0, 2)) == 48
    # 15 + 13 + 15 + 13 = 56 bits, 255 * 56 = 14280, >> 2 = 3570
    assert bme.vector_cost(255, (120, 56, -120, -56)) == 3570
    # 5 * 5 = 25, >> 2 drops the remainder
    assert bme.vector_cost(5, (0, 0, 0, 2)) == 10


def test_result_field_map():
    fields = {name: 0 for name, *_ in bme.RESULT_FIELDS}
    fields.update({"position": 0xBEEF, "mv0x": -1, "mv1y": -56, "lambda": 16, "dxa": -3, "dyb": 1, "cost": 20145})
    word = bme.pack_result(fields)
    assert word & 0xFFFF == 0xBEEF
    assert (word >> 16) & 0xFF == 0xFF
    assert (word >> 39) & 0x7F == 128 - 56
    assert (word >> 46) & 0x7FFF == 20145
    assert (word >> 109) & 0xFF == 16
    assert (word >> 117) & 0x7 == 0b101
    assert (word >> 125) & 0x3 == 1
    assert word >> 127 == 0
    assert bme.unpack_result(word) == fields
    with pytest.raises(bme.ModelError):
        bme.pack_result(dict(fields, sad_bi=1 << 14))


def flat_rows(value, width, rows=10):
    return [[value] * width for _ in range(rows)]


def test_refine_phase_finds_the_exact_average():
    # columns 3: offsets dx -1..1, dy -1..1. Block 10, fixed 20. A moving pixel of 0 averages to
    # (0 + 20 + 1) >> 1 = 10, an exact match; 40 averages to 30, 20 off, 1280 over 64 pixels.
    moving = flat_rows(40, 10)
    for row in range(1, 9):
        moving[row][2:10] = [0] * 8
    block = [[10] * 8 for _ in range(8)]
    fixed = [[20] * 8 for _ in range(8)]
    best = bme.refine_phase(moving, fixed, block, (50, 30), (50, 30), (50, 30), 0, 3, 0)
    assert best == (0, 0, 1, 0)
    # lambda 255: (1, 0) costs 0 + 255 * (3 + 1 + 1 + 1) / 4 = 382, (0, 0) costs 1280 + 255
    best = bme.refine_phase(moving, fixed, block, (50, 30), (50, 30), (50, 30), 255, 3, 0)
    assert best == (382, 0, 1, 0)


def test_refine_phase_ties_and_window_edge():
    moving = flat_rows(0, 10)
    block = [[0] * 8 for _ in range(8)]
    fixed = [[0] * 8 for _ in range(8)]
    # every SAD is 0 and lambda is 0: index 0 (dx -1, dy -1) wins
    assert bme.refine_phase(moving, fixed, block, (50, 30), (50, 30), (50, 30), 0, 3, 0)[2:] == (-1, -1)
    # at x 0, y 0 the offsets -1 leave the window: index 4 (dx 0, dy 0) wins
    assert bme.refine_phase(moving, fixed, block, (0, 0), (0, 0), (0, 0), 0, 3, 0)[2:] == (0, 0)
    # at x 120 with five columns, dx -2 still fits
    assert bme.refine_phase(flat_rows(0, 12), fixed, block, (120, 56), (0, 0), (0, 0), 0, 5, 1)[2:] == (-2, -1)


def test_pairing_tie_goes_to_slot_zero():
    block = bme.Block(0, bme.header_beat(0, 10, 10, 0))
    block.rows = [[5] * 8 for _ in range(8)]
    block.candidates = [[(1, 1), (2, 2)], [(3, 3)]]
    block.pair_rows = [[[[7] * 8] * 8, [[3] * 8] * 8], [[[5] * 8] * 8, [None] * 8]]
    block.pairing()
    assert block.best[0] == (0, 128, (1, 1))
    assert block.best[1] == (0, 0, (3, 3))


def run_core(core, cycles, pins_of):
    """Step a core alone, with no ring activity; returns the outputs of every cycle."""
    seen = []
    for cycle in range(cycles):
        seen.append(core.outputs())
        core.edge(pins_of(cycle), 0, None)
    return seen


def fresh_core():
    core = bme.Core(5)
    for ref in range(2):
        core.window[ref] = [[0] * bme.WINDOW_WIDTH for _ in range(bme.WINDOW_ROWS)]
    return core


def test_reset_synchronizer_and_first_write():
    # rst_n low in cycles 0 to 3: reset edges 2 to 5, first write taken at edge 6
    core = fresh_core()
    seen = run_core(core, 8, lambda cycle: bme.CorePins(rst_n=int(cycle >= 4), pix_valid=1))
    assert seen[2] is None
    assert [outputs["pix_ready"] for outputs in seen[3:8]] == [0, 0, 0, 1, 1]
    assert len(core.queue) == 1


def test_table_clear_then_insert_against_a_lookup():
    core = fresh_core()
    run_core(core, 6, lambda cycle: bme.CorePins(rst_n=int(cycle >= 2)))
    # last reset edge 3, clear writes at edges 4 to 259, ready in cycle 260
    seen = run_core(core, 254, lambda cycle: bme.CorePins(rst_n=1))
    assert seen[-1]["hash_ready"] == 0
    assert core.outputs()["hash_ready"] == 1
    # insert taken at edge a = 260 with a header at a: lookup at a + 1, read at a + 2, write at a + 4,
    # so ready again in cycle a + 5 (a + 4 without the lookup)
    operation = bme.insert_operation(0, 0x105, 0x1234, 7, 8)
    header = bme.header_beat(0x1234_0105, 0, 0, 0)
    seen = run_core(core, 8, lambda cycle: bme.CorePins(
        rst_n=1, hash_valid=int(cycle == 0), hash_data=operation, blk_valid=int(cycle == 0), blk_first=1,
        blk_data=header))
    assert [outputs["hash_ready"] for outputs in seen] == [1, 0, 0, 0, 0, 1, 1, 1]
    assert core.table[0][1][5] == (bme.table_entry(0x1234, 7, 8), 0)
    assert core.open_block.hits == [0, 0]


def test_block_interval_and_latency():
    core = fresh_core()
    run_core(core, 300, lambda cycle: bme.CorePins(rst_n=int(cycle >= 2)))
    beats = {}
    for first in (0, 47, 95):
        beats[first] = (1, bme.header_beat(0, 20, 20, first))
        for row in range(8):
            beats[first + 1 + row] = (0, bme.row_beat([row] * 8))
    # last beats at 8, 55 (47 later, dropped) and 103 (95 after the first, taken)
    seen = run_core(core, 170, lambda cycle: bme.CorePins(
        rst_n=1, blk_valid=int(cycle in beats), blk_first=beats.get(cycle, (0, 0))[0],
        blk_data=beats.get(cycle, (0, 0))[1]))
    results = [cycle for cycle, outputs in enumerate(seen) if outputs["res_valid"]]
    assert results == [8 + 60, 103 + 60]
    assert all(outputs["res_data"] == 0 for outputs in seen if not outputs["res_valid"])
    assert bme.unpack_result(seen[68]["res_data"])["lambda"] == bme.LAMBDA_RESET


def ring_after_reset():
    # rst_ring_n low at edges 0 to 2 and high from edge 3: reset edges 2 to 4
    node = bme.RingNode()
    for edge in range(5):
        node.edge(bme.RingPins(int(edge >= 3)), 0, 1)
    return node


def test_ring_hops_and_newest_pending_write():
    node = ring_after_reset()
    node.edge(bme.RingPins(1, 1, bme.ring_word(3, 0x42)), 0, 1)
    assert node.outputs() == {"valid": 1, "data": bme.ring_word(2, 0x42)}
    node.edge(bme.RingPins(1, 1, bme.ring_word(0, 0x10)), 0, 1)
    assert node.outputs() == {"valid": 0, "data": bme.ring_word(15, 0x10)}
    assert (node.req, node.shadow) == (1, 0x10)
    # the transfer is open, so later writes wait and the newest wins
    node.edge(bme.RingPins(1, 1, bme.ring_word(0, 0x20)), 1, 1)
    node.edge(bme.RingPins(1, 1, bme.ring_word(0, 0x30)), 1, 1)
    assert (node.pending_flag, node.pending) == (1, 0x30)
    # ack_sync rises, req falls, the acknowledge drops, and the pending write starts the next transfer
    node.edge(bme.RingPins(1), 0, 1)
    assert node.req == 0
    node.edge(bme.RingPins(1), 0, 1)
    node.edge(bme.RingPins(1), 0, 1)
    assert (node.req, node.shadow, node.pending_flag) == (1, 0x30, 0)


def test_acknowledge_is_masked_while_rst_n_is_low():
    node = ring_after_reset()
    node.edge(bme.RingPins(1, 1, bme.ring_word(0, 0x55)), 0, 0)
    for _ in range(4):
        node.edge(bme.RingPins(1), 1, 0)
    assert node.req == 1


def block_beats(last, position):
    beats = {last - 8: (1, bme.header_beat(0, 20, 20, position))}
    for row in range(8):
        beats[last - 7 + row] = (0, bme.row_beat([row] * 8))
    return beats


def run_with_writes(cycles, beats, offered, low=()):
    """rst_n low in cycles 0, 1 and low; one pixel beat offered in each cycle of offered. Returns the
    outputs of every cycle and the edges that wrote a segment."""
    core = fresh_core()
    seen = []
    written = []
    for cycle in range(cycles):
        seen.append(core.outputs())
        beat = beats.get(cycle, (0, 0))
        pins = bme.CorePins(rst_n=int(cycle >= 2 and cycle not in low), blk_valid=int(cycle in beats),
                            blk_first=beat[0], blk_data=beat[1], pix_valid=int(cycle in offered),
                            pix_addr=bme.window_address(1, 30, 2), pix_data=cycle)
        if core.edge(pins, 0, None)["written"]:
            written.append(cycle)
    return seen, written


def window_change_of(offset):
    # block ending at edge 40, one segment offered at 40 + offset - 1 and written at 40 + offset
    last = 40
    seen, written = run_with_writes(last + 62, block_beats(last, 1), {last + offset - 1})
    assert written == [last + offset]
    assert seen[last + 60]["res_valid"] == 1
    return seen[last + 60]["res_data"] >> 127


def test_window_change_at_slots_17_and_21():
    assert window_change_of(17) == 1
    assert window_change_of(21) == 1


def test_no_window_change_at_the_nearest_free_edges_outside():
    # slots 1 to 16 and 22 to 31 are reads, so L and L + 32 are the nearest edges that write
    assert window_change_of(0) == 0
    assert window_change_of(32) == 0


def test_core_reset_drops_a_flagged_block():
    # write at L + 18, rst_n low in cycles L + 25 to L + 28, a second block from the first edge after
    last = 40
    after = last + 31 + 8
    beats = {**block_beats(last, 1), **block_beats(after, 2)}
    seen, written = run_with_writes(after + 62, beats, {last + 17}, low=set(range(last + 25, last + 29)))
    assert written == [last + 18]
    assert not any(outputs["res_valid"] for outputs in seen[3:after + 60])
    assert seen[after + 60]["res_valid"] == 1
    fields = bme.unpack_result(seen[after + 60]["res_data"])
    assert (fields["position"], fields["window_change"]) == (2, 0)
