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


def idle_crossing(request=0, shadow=bme.LAMBDA_RESET):
    """A crossing whose node side stands still, as an idle node that has loaded its shadow with 16 at its
    reset."""
    crossing = bme.Crossing()
    crossing.req, crossing.shadow, crossing.pending_flag = request, shadow, 0
    return crossing


def run_core(core, cycles, pins_of, crossings=None, request=None):
    """Step a core alone; returns the outputs of every cycle. request sets the node's req at every edge."""
    crossings = core.crossings if crossings is None else crossings
    seen = []
    for cycle in range(cycles):
        seen.append(core.outputs())
        if request is not None:
            for crossing in crossings:
                crossing.req = request
        core.edge(pins_of(cycle), crossings)
        crossings[:] = bme.resolve(crossings)
    return seen


def fresh_core():
    core = bme.Core(5)
    for ref in range(2):
        core.window[ref] = [[0] * bme.WINDOW_WIDTH for _ in range(bme.WINDOW_ROWS)]
    core.crossings = [idle_crossing()]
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


def block_pins(beats):
    return lambda cycle: bme.CorePins(rst_n=1, blk_valid=int(cycle in beats), blk_first=beats.get(cycle, (0, 0))[0],
                                      blk_data=beats.get(cycle, (0, 0))[1])


def test_block_interval_and_latency():
    core = fresh_core()
    run_core(core, 300, lambda cycle: bme.CorePins(rst_n=int(cycle >= 2)))
    beats = {}
    for first in (0, 47, 95):
        beats[first] = (1, bme.header_beat(0, 20, 20, first))
        for row in range(8):
            beats[first + 1 + row] = (0, bme.row_beat([row] * 8))
    # last beats at 8, 55 (47 later, dropped) and 103 (95 after the first, taken)
    seen = run_core(core, 170, block_pins(beats))
    results = [cycle for cycle, outputs in enumerate(seen) if outputs["res_valid"]]
    assert results == [8 + 60, 103 + 60]
    assert all(outputs["res_data"] == 0 for outputs in seen if not outputs["res_valid"])
    assert bme.unpack_result(seen[68]["res_data"])["lambda"] == bme.LAMBDA_RESET


def test_block_whose_lambda_differs_between_power_up_values_is_refused():
    core = fresh_core()
    crossings = [idle_crossing(), idle_crossing()]
    run_core(core, 10, lambda cycle: bme.CorePins(rst_n=int(cycle >= 2)), crossings)
    assert [crossing.lam for crossing in crossings] == [bme.LAMBDA_RESET]
    # the same state but for lambda, as a crossing whose write arrived under the other acknowledge
    crossings.append(crossings[0].with_ack(crossings[0].ack))
    crossings[1].lam = 0x33
    beats = {0: (1, bme.header_beat(0, 20, 20, 0)), **{1 + row: (0, bme.row_beat([row] * 8)) for row in range(8)}}
    with pytest.raises(bme.ModelError, match="block at edge 18 takes lambda 16 or 51"):
        run_core(core, 9, block_pins(beats), crossings)


def ring_step(node, crossing, pins, ack, rst_n=1, core_running=False):
    """One node edge, with the core's acknowledge at ack since before it."""
    crossing.ack = ack
    return node.edge(pins, rst_n, [crossing], core_running)


def ring_after_reset(ack=0):
    # rst_ring_n and rst_n low at edges 0 to 2 and high from edge 3: reset edges 2 to 4, each with the core
    # held, so the node initializes; out of reset from edge 5
    node = bme.RingNode()
    crossing = bme.Crossing()
    for edge in range(5):
        ring_step(node, crossing, bme.RingPins(int(edge >= 3)), ack, int(edge >= 3))
    return node, crossing


def test_ring_hops_and_newest_pending_write():
    node, crossing = ring_after_reset()
    ring_step(node, crossing, bme.RingPins(1, 1, bme.ring_word(3, 0x42)), 0)
    assert node.outputs() == {"valid": 1, "data": bme.ring_word(2, 0x42)}
    ring_step(node, crossing, bme.RingPins(1, 1, bme.ring_word(0, 0x10)), 0)
    assert node.outputs() == {"valid": 0, "data": bme.ring_word(15, 0x10)}
    assert (crossing.req, crossing.shadow) == (1, 0x10)

    # the transfer is open, so later writes wait and the newest wins
    ring_step(node, crossing, bme.RingPins(1, 1, bme.ring_word(0, 0x20)), 1)
    ring_step(node, crossing, bme.RingPins(1, 1, bme.ring_word(0, 0x30)), 1)
    assert (crossing.pending_flag, crossing.pending) == (1, 0x30)

    # ack_sync rises and req falls; the transfer stays open while ack_sync is high, and the pending write
    # starts the next transfer at the first edge that sees it low
    ring_step(node, crossing, bme.RingPins(1), 0)
    assert crossing.req == 0
    ring_step(node, crossing, bme.RingPins(1), 0)
    assert (crossing.req, crossing.pending_flag) == (0, 1)
    ring_step(node, crossing, bme.RingPins(1), 0)
    assert (crossing.req, crossing.shadow, crossing.pending_flag) == (1, 0x30, 0)


def held_node(ack):
    # ring mode: rst_n low throughout, so every ring reset edge initializes the node
    node = bme.RingNode()
    crossing = bme.Crossing()
    for edge in range(5):
        ring_step(node, crossing, bme.RingPins(int(edge >= 3)), ack, 0)
    return node, crossing


def test_power_up_acknowledge_decides_a_write_in_ring_mode():
    # acknowledge low: the write starts at once, and req stays high while the core is held
    node, crossing = held_node(0)
    assert (crossing.req, crossing.shadow) == (0, bme.LAMBDA_RESET)
    ring_step(node, crossing, bme.RingPins(1, 1, bme.ring_word(0, 0x55)), 0, 0)
    for _ in range(4):
        ring_step(node, crossing, bme.RingPins(1), 0, 0)
    assert (crossing.req, crossing.shadow, crossing.pending_flag) == (1, 0x55, 0)

    # acknowledge high: the write waits, and the shadow keeps the 16 of the node's reset
    node, crossing = held_node(1)
    ring_step(node, crossing, bme.RingPins(1, 1, bme.ring_word(0, 0x55)), 1, 0)
    for _ in range(4):
        ring_step(node, crossing, bme.RingPins(1), 1, 0)
    assert (crossing.req, crossing.shadow, crossing.pending_flag, crossing.pending) == (0, bme.LAMBDA_RESET, 1, 0x55)

    # an acknowledge still unknown leaves the write undecided, so a run follows each value on its own
    node, crossing = held_node(None)
    with pytest.raises(bme.ModelError, match="ring edge 5: a ring write or pending write is decided on a power-up"):
        ring_step(node, crossing, bme.RingPins(1, 1, bme.ring_word(0, 0x55)), None, 0)
    assert len(bme.resolve([bme.Crossing()])) == 2


def test_ring_reset_alone_lets_the_transfer_finish():
    node, crossing = ring_after_reset()
    ring_step(node, crossing, bme.RingPins(1, 1, bme.ring_word(0, 0x41)), 0)
    ring_step(node, crossing, bme.RingPins(1, 1, bme.ring_word(0, 0x42)), 0)
    assert (crossing.req, crossing.pending_flag) == (1, 1)

    # rst_ring_n low for two cycles: reset edges 2 and 3 after it falls; the pending write goes, the
    # request and shadow stay, and the write at the first edge after the reset waits
    for rst_ring_n in (0, 0, 1, 1):
        ring_step(node, crossing, bme.RingPins(rst_ring_n), 0)
    assert (crossing.req, crossing.shadow, crossing.pending_flag, node.outputs()) == (1, 0x41, 0, {"valid": 0, "data": 0})
    ring_step(node, crossing, bme.RingPins(1, 1, bme.ring_word(0, 0x43)), 0)
    assert (crossing.req, crossing.shadow, crossing.pending, crossing.pending_flag) == (1, 0x41, 0x43, 1)

    # the core's acknowledge closes A's transfer, then B starts
    for ack in (1, 1, 0, 0):
        ring_step(node, crossing, bme.RingPins(1), ack)
    assert (crossing.req, crossing.pending_flag) == (0, 1)
    ring_step(node, crossing, bme.RingPins(1), 0)
    assert (crossing.req, crossing.shadow) == (1, 0x43)


def test_held_acknowledge_keeps_the_transfer_open_while_the_core_is_held():
    node, crossing = ring_after_reset()
    ring_step(node, crossing, bme.RingPins(1, 1, bme.ring_word(0, 0x51)), 0)
    ring_step(node, crossing, bme.RingPins(1), 1)
    ring_step(node, crossing, bme.RingPins(1), 1)

    # req falls on ack_sync as rst_n falls, and the core holds its acknowledge high through the reset, so
    # the transfer stays open: a write waits and the shadow stays still
    ring_step(node, crossing, bme.RingPins(1), 1, 0)
    assert crossing.req == 0
    ring_step(node, crossing, bme.RingPins(1), 1, 0)
    events = ring_step(node, crossing, bme.RingPins(1, 1, bme.ring_word(0, 0x52)), 1, 0)
    assert (events["core_held"], crossing.req, crossing.shadow, crossing.pending_flag) == (1, 0, 0x51, 1)
    for _ in range(3):
        ring_step(node, crossing, bme.RingPins(1), 1, 0)
    for _ in range(3):
        ring_step(node, crossing, bme.RingPins(1), 1, 1)
    assert (crossing.req, crossing.shadow, crossing.pending_flag) == (0, 0x51, 1)

    # after the reset the core drops its acknowledge, and the waiting write starts once ack_sync is low
    ring_step(node, crossing, bme.RingPins(1), 0)
    ring_step(node, crossing, bme.RingPins(1), 0)
    assert (crossing.req, crossing.pending_flag) == (0, 1)
    ring_step(node, crossing, bme.RingPins(1), 0)
    assert (crossing.req, crossing.shadow, crossing.pending_flag) == (1, 0x52, 0)


def test_request_falls_while_the_node_sees_the_core_in_reset():
    # rst_n falls with the write, and the node sees the core held from the third edge after it. The
    # acknowledge reaches ack_sync later and takes req down all the same.
    node, crossing = ring_after_reset()
    ring_step(node, crossing, bme.RingPins(1, 1, bme.ring_word(0, 0x58)), 0, 0)
    for _ in range(2):
        ring_step(node, crossing, bme.RingPins(1), 0, 0)
    for ack in (1, 1):
        events = ring_step(node, crossing, bme.RingPins(1), ack, 0)
        assert (events["core_held"], crossing.req) == (1, 1)
    events = ring_step(node, crossing, bme.RingPins(1), 1, 0)
    assert (events["core_held"], events["ack_sync"], crossing.req) == (1, 1, 0)


def test_ring_reset_with_the_core_held_initializes_the_node():
    node, crossing = ring_after_reset()
    ring_step(node, crossing, bme.RingPins(1, 1, bme.ring_word(0, 0x61)), 0)
    ring_step(node, crossing, bme.RingPins(1, 1, bme.ring_word(0, 0x62)), 0)

    # rst_n low from here: the node sees the core held from the third edge, and the ring reset edges 5 and
    # 6 initialize it
    for rst_ring_n in (1, 1, 0, 0, 1, 1):
        events = ring_step(node, crossing, bme.RingPins(rst_ring_n), 1, 0)
    assert events["init"]
    assert (crossing.req, crossing.shadow, crossing.pending_flag) == (0, bme.LAMBDA_RESET, 0)

    # the acknowledge held high by the core in reset keeps the next transfer closed
    ring_step(node, crossing, bme.RingPins(1, 1, bme.ring_word(0, 0x63)), 1, 0)
    assert (crossing.req, crossing.shadow, crossing.pending_flag, crossing.pending) == (0, bme.LAMBDA_RESET, 1, 0x63)


def test_node_refuses_to_initialize_after_the_core_left_reset():
    node, crossing = held_node(0)
    with pytest.raises(bme.ModelError, match="after the core has left its reset"):
        for _ in range(3):
            ring_step(node, crossing, bme.RingPins(0), 0, 0, core_running=True)


def core_in_reset(request, shadow, low_cycles=4):
    # rst_n low in cycles 0 to low_cycles - 1: reset edges 2 to low_cycles + 1. The acknowledge takes an
    # unknown value at edges 0 and 1, before the reset has acted, and the run follows each.
    core = fresh_core()
    crossings = [idle_crossing(request, shadow)]
    run_core(core, low_cycles + 2, lambda cycle: bme.CorePins(rst_n=int(cycle >= low_cycles)), crossings)
    return core, crossings


def states(crossings, *names):
    return sorted(tuple(getattr(crossing, name) for name in names) for crossing in crossings)


def test_bring_up_copy_at_the_first_edge_after_reset():
    # a write waits from power-up: the request synchronizer has no reset, and the core copies at edge 6,
    # its first after the reset, whatever its acknowledge
    core, crossings = core_in_reset(1, 0x5A)
    assert states(crossings, "lam", "ack") == [(bme.LAMBDA_RESET, 0), (bme.LAMBDA_RESET, 1)]
    assert all(crossing.request_sync == [1, 1] for crossing in crossings)
    run_core(core, 1, lambda cycle: bme.CorePins(rst_n=1), crossings)
    assert states(crossings, "lam", "ack", "taken") == [(0x5A, 1, 1)]
    run_core(core, 1, lambda cycle: bme.CorePins(rst_n=1), crossings)
    assert states(crossings, "lam", "taken") == [(0x5A, 1)]


def test_power_up_acknowledge_resolves_with_no_write_waiting():
    # an acknowledge that came up high copies the 16 of the node's reset at the first edge after reset,
    # and one that came up low keeps the 16 of the core's: either way lambda is 16
    core, crossings = core_in_reset(0, bme.LAMBDA_RESET)
    run_core(core, 1, lambda cycle: bme.CorePins(rst_n=1), crossings)
    assert states(crossings, "lam", "ack", "taken") == [(bme.LAMBDA_RESET, 0, 0), (bme.LAMBDA_RESET, 0, 1)]
    run_core(core, 1, lambda cycle: bme.CorePins(rst_n=1), crossings)
    assert states(crossings, "lam", "ack", "taken") == [(bme.LAMBDA_RESET, 0, 0)]

    # with an unwritten shadow the high acknowledge leaves lambda unknown, and a block would be refused
    core, crossings = core_in_reset(0, None)
    run_core(core, 1, lambda cycle: bme.CorePins(rst_n=1), crossings)
    assert sorted(crossing.lam for crossing in crossings if crossing.lam) == [bme.LAMBDA_RESET]
    assert None in [crossing.lam for crossing in crossings]


def running_core(request_pattern, shadow):
    """A core out of reset whose request follows request_pattern, one value per edge."""
    core, crossings = core_in_reset(0, bme.LAMBDA_RESET)
    run_core(core, 4, lambda cycle: bme.CorePins(rst_n=1), crossings)
    for crossing in crossings:
        crossing.shadow = shadow
    for request in request_pattern:
        run_core(core, 1, lambda cycle: bme.CorePins(rst_n=1), crossings, request)
    assert len(crossings) == 1
    return core, crossings


def test_core_reset_with_the_acknowledge_high_copies_again():
    # req rises: copy at the third edge, ack one edge later; then a reset while req is still high
    core, crossings = running_core([1, 1, 1, 1], 0x77)
    assert states(crossings, "lam", "ack", "taken") == [(0x77, 1, 1)]
    run_core(core, 6, lambda cycle: bme.CorePins(rst_n=int(cycle >= 4)), crossings, 1)
    assert states(crossings, "lam", "ack", "taken") == [(bme.LAMBDA_RESET, 1, 0)]
    run_core(core, 1, lambda cycle: bme.CorePins(rst_n=1), crossings, 1)
    assert states(crossings, "lam", "taken") == [(0x77, 1)]


def test_core_reset_after_req_fell_copies_while_the_acknowledge_holds():
    # req falls after the copy as rst_n falls. The fall is still in the request synchronizer at the first
    # reset edge, so ack holds high through the reset and the first edge after it copies the shadow, which
    # the node keeps still until ack falls.
    core, crossings = running_core([1, 1, 1, 1], 0x78)
    run_core(core, 6, lambda cycle: bme.CorePins(rst_n=int(cycle >= 4)), crossings, 0)
    assert states(crossings, "lam", "ack") == [(bme.LAMBDA_RESET, 1)]
    assert crossings[0].request_sync == [0, 0]
    run_core(core, 1, lambda cycle: bme.CorePins(rst_n=1), crossings, 0)
    assert states(crossings, "lam", "ack") == [(0x78, 0)]


def test_core_reset_after_the_acknowledge_fell_ends_with_16():
    core, crossings = running_core([1, 1, 1, 1, 0, 0, 0, 0], 0x79)
    assert states(crossings, "lam", "ack", "taken") == [(0x79, 0, 0)]
    run_core(core, 7, lambda cycle: bme.CorePins(rst_n=int(cycle >= 4)), crossings, 0)
    assert states(crossings, "lam") == [(bme.LAMBDA_RESET,)]


class Pins:
    """A stimulus of reset pins and ring writes alone, for simulate."""

    def __init__(self, release, ring_release, writes, core_low=(), ring_low=(), clock_from=0, clock_off=()):
        self.release = release
        self.ring_release = ring_release
        self.writes = writes
        self.core_low = core_low
        self.ring_low = ring_low
        self.clock_from = clock_from
        self.clock_off = clock_off

    def clock(self, n):
        return int(n >= self.clock_from and n not in self.clock_off)

    def core_inputs(self, n, outputs):
        return bme.CorePins(rst_n=int(n >= self.release and n not in self.core_low))

    def core_taken(self, n, events):
        pass

    def ring_inputs(self, m):
        rst_ring_n = int(m >= self.ring_release and m not in self.ring_low)
        if m in self.writes:
            return bme.RingPins(rst_ring_n, 1, bme.ring_word(0, self.writes[m]))
        return bme.RingPins(rst_ring_n)


def lambda_of(trace):
    return next(events["lambda"] for events in reversed(trace.core_events) if events)


# Ring edges at 6.1 ns + 10 ns * m, rst_ring_n changes 5 ns before them; rst_n changes at 0.555 ns + 0.889 ns * n
TIMELINE = bme.Timeline(400, ring_first=6100)

RESET_RULES = (
    # rst_n low in cycles 200 to 202 spans three clk edges, and in 200 to 209 with clk stopped in 201 to 207
    (dict(core_low=range(200, 203)), dict(core_low=range(200, 204)), "spans 3 clk edges, fewer than 4"),
    (dict(core_low=range(200, 210), clock_off=range(201, 208)), dict(core_low=range(200, 210), clock_off=range(201, 207)),
     "spans 3 clk edges, fewer than 4"),
    # rst_ring_n low in ring cycle 20 alone spans one ring edge
    (dict(ring_low=range(20, 21)), dict(ring_low=range(20, 22)), "spans 1 ring edges, fewer than 2"),
    # rst_n rises at 224.6 ns: rst_ring_n may fall at 261.1 ns, not 251.1 ns
    (dict(core_low=range(132, 252), ring_low=range(25, 28)), dict(core_low=range(132, 252), ring_low=range(26, 29)),
     "less than 3 ring cycles after rst_n rose at 224583 ps"),
    # rst_ring_n falls at 141.1 ns: rst_n must fall by 139.3 ns (cycle 156), and must not fall after it
    (dict(core_low=range(157, 260), ring_low=range(14, 17)), dict(core_low=range(156, 260), ring_low=range(14, 17)),
     "does not fall 2 clk cycles ahead"),
    (dict(core_low=range(165, 260), ring_low=range(14, 17)), dict(core_low=range(156, 260), ring_low=range(14, 17)),
     "does not fall 2 clk cycles ahead"),
    # rst_ring_n rises at 171.1 ns: rst_n may rise at 201.5 ns (cycle 226), not 200.6 ns
    (dict(core_low=range(132, 225), ring_low=range(14, 17)), dict(core_low=range(132, 226), ring_low=range(14, 17)),
     "does not rise 3 ring cycles after"),
)


@pytest.mark.parametrize("refused, kept, text", RESET_RULES)
def test_reset_rules(refused, kept, text):
    with pytest.raises(bme.ModelError, match=text):
        bme.simulate(Pins(70, 3, {}, **refused), TIMELINE, 5)
    bme.simulate(Pins(70, 3, {}, **kept), TIMELINE, 5)


def test_reset_rules_at_power_up():
    # rst_ring_n rises at 31.1 ns, so rst_n may rise at 61.9 ns (cycle 69) and not at 61.0 ns
    with pytest.raises(bme.ModelError, match="does not rise 3 ring cycles after rst_ring_n low from power-up"):
        bme.simulate(Pins(68, 3, {}), TIMELINE, 5)
    bme.simulate(Pins(69, 3, {}), TIMELINE, 5)


def test_bring_up_lambda_rests_on_the_power_up_acknowledge():
    # A write at ring edge 5 (62.1 ns) in ring mode, rst_n rising at 79.6 ns, and the core out of reset
    # from edge 92 (82.8 ns). A low acknowledge started the transfer at once, so edge 92 copies the write.
    # A high one held it waiting: edge 92 copies 16 and drops the acknowledge, ring edges 9 and 10 sample
    # it, ring edge 11 (112.1 ns) starts the write, and edge 128 copies it after the request synchronizer.
    # This ring phase is the slowest, so a block takes one lambda from 39 cycles after rst_n rises.
    timeline = bme.Timeline(300, ring_first=12136)
    trace = bme.simulate(Pins(90, 3, {5: 0x33}), timeline, 5)
    lambdas = [trace.core_events[edge]["lambda"] for edge in range(92, 131)]
    assert lambdas == [bme.LAMBDA_RESET] + [None] * 36 + [0x33, 0x33]
    assert len(trace.crossings) == 1


def test_write_after_overlapping_resets_waits_for_the_held_acknowledge():
    # Write 0x55 at ring edge 10 (106.1 ns); the core copies it at edge 121 and acknowledges. rst_n falls at
    # 117.9 ns, before req falls, so the acknowledge holds high through the core's reset. rst_ring_n is low
    # at ring edges 14 to 16, and the node initializes at edges 16 to 18. rst_n rises at 224.6 ns, and the
    # core's first edge after its reset is edge 254 (226.8 ns).
    def overlapping(write):
        return Pins(70, 3, {10: 0x55, **write}, core_low=range(132, 252), ring_low=range(14, 17))

    # Writes at ring edge 19, the first after the node's reset, and at 22 (226.1 ns, 0.7 ns before edge 254)
    # find the transfer open on the held acknowledge. Edge 254 copies 16 from the shadow that they left still.
    for write in ({19: 0x66}, {22: 0x66}, {19: 0x65, 22: 0x66}):
        trace = bme.simulate(overlapping(write), TIMELINE, 5)
        assert [trace.ring_events[edge]["pending"] for edge in write] == [True] * len(write)
        assert (trace.core_events[254]["copy"], trace.core_events[255]["lambda"]) == (1, bme.LAMBDA_RESET)
        assert lambda_of(trace) == 0x66


def test_cold_start_copy_of_a_changing_shadow_is_refused():
    # clk stopped from power-up and running from cycle 120 (107.7 ns), rst_n rising at 110.8 ns after four
    # edges, and a write at ring edge 10 (112.1 ns). This timeline breaks the bring-up rule that clk makes
    # three edges with rst_n low before rst_ring_n rises. An acknowledge
    # that came up low and was loaded high at edge 0 or 1, before the reset acted, is held through the reset
    # but not yet seen by the node, so the write starts, and edge 6 (113.0 ns, the first after the reset)
    # copies the shadow 0.9 ns after it changed.
    with pytest.raises(bme.ModelError, match="core edge 6 may copy a shadow that changed since its previous edge"):
        bme.simulate(Pins(124, 3, {10: 0x33}, clock_from=120), bme.Timeline(330, ring_first=12148), 5)

    # a write at ring edge 10 (108.0 ns) between edges 0 and 1 is copied only by an edge whose reset the
    # synchronizer does not yet know, and the reset that follows clears what it copied
    trace = bme.simulate(Pins(124, 3, {10: 0x33}, clock_from=120), bme.Timeline(330, ring_first=8000), 5)
    assert lambda_of(trace) == 0x33


def test_three_valued_logic():
    assert bme.logic_and(0, None) == 0 and bme.logic_and(1, None) is None
    assert bme.logic_or(1, None) == 1 and bme.logic_or(0, None) is None
    assert bme.choose(None, 16, 16) == 16 and bme.choose(None, 16, 17) is None
    assert bme.choose(1, 16, None) == 16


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
        if core.edge(pins, core.crossings)["written"]:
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
