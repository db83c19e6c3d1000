#!/usr/bin/env python3
"""Writes the stimulus and expected outputs of every bench run into tests/cases/."""

import argparse
import random
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bme_model as bme  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
RING_RESET_RELEASE = 3

# Both resets are low from power-up, and rst_n rises three ring cycles after
# rst_ring_n (62.8 ns against 31 ns)
RESET_RELEASE = 70
CORE_PERIOD = 889
RING_PERIOD = 10000
CORE_FIRST = 1000

# Gate-level and mutant checks repeat every run many times, so each run stays short
CYCLE_LIMIT = 10000


class Item:
    def __init__(self, data, address, not_before):
        self.data = data
        self.address = address
        self.not_before = not_before
        self.taken = None
        self.written = None


class Source:
    """A loader bus source: it holds valid and data until the beat is taken."""

    def __init__(self):
        self.waiting = deque()
        self.current = None
        self.refill = None
        self.items = []

    def push(self, data, address=0, not_before=0):
        item = Item(data, address, not_before)
        self.waiting.append(item)
        self.items.append(item)
        return item

    def present(self, n):
        if self.current is None:
            if not self.waiting and self.refill:
                self.refill(n)
            if self.waiting and self.waiting[0].not_before <= n:
                self.current = self.waiting.popleft()
        return self.current

    def taken(self, edge):
        self.current.taken = edge
        self.current = None


def smooth_image(rng):
    coarse = [[rng.randrange(256) for _ in range(17)] for _ in range(9)]
    image = []
    for y in range(bme.WINDOW_ROWS):
        row = []
        for x in range(bme.WINDOW_WIDTH):
            cell_y, fine_y = divmod(y, 8)
            cell_x, fine_x = divmod(x, 8)
            top = coarse[cell_y][cell_x] * (8 - fine_x) + coarse[cell_y][cell_x + 1] * fine_x
            bottom = coarse[cell_y + 1][cell_x] * (8 - fine_x) + coarse[cell_y + 1][cell_x + 1] * fine_x
            value = (top * (8 - fine_y) + bottom * fine_y + 32) // 64 + rng.randint(-6, 6)
            row.append(min(255, max(0, value)))
        image.append(row)
    return image


class Stimulus:
    def __init__(self, name, seed, columns, description):
        self.name = name
        self.seed = seed
        self.columns = columns
        self.half = columns // 2
        self.description = description
        self.random = random.Random(seed)
        self.idle_random = random.Random(seed + 1000)
        self.beats = {}
        self.rst_n = {0: 0, RESET_RELEASE: 1}
        self.clock_schedule = {0: 1}
        self.rst_ring_n = {0: 0, RING_RESET_RELEASE: 1}
        self.packets = {}
        self.pix = Source()
        self.hash = Source()
        self.hooks = {}
        self.image = [smooth_image(self.random), smooth_image(self.random)]
        self.used_buckets = set()
        self.steady = None
        self.pins = bme.CorePins()
        self.checks = []
        self.result_checks = []
        self.results = {}
        self.write_edges = set()
        self.outcomes = []
        self.cycles = 0

    # Schedules

    @staticmethod
    def level(schedule, n):
        return schedule[max(key for key in schedule if key <= n)]

    def clock(self, n):
        return self.level(self.clock_schedule, n)

    def at(self, cycle, action):
        self.hooks.setdefault(cycle, []).append(action)

    def core_inputs(self, n, outputs):
        for action in self.hooks.pop(n, []):
            action(n)
        pins = bme.CorePins(**vars(self.pins))
        pins.rst_n = self.level(self.rst_n, n)
        beat = self.beats.get(n)
        pins.blk_valid = int(beat is not None)
        if beat is not None:
            pins.blk_first, pins.blk_data = beat
        item = self.pix.present(n)
        pins.pix_valid = int(item is not None)
        if item is not None:
            pins.pix_addr, pins.pix_data = item.address, item.data
        item = self.hash.present(n)
        pins.hash_valid = int(item is not None)
        if item is not None:
            pins.hash_data = item.data
        self.pins = pins
        return pins

    def core_taken(self, n, events):
        if events["pix_taken"]:
            self.pix.taken(n)
        if events["hash_taken"]:
            self.hash.taken(n)

    def ring_inputs(self, m):
        packet = self.packets.get(m)
        if packet is None:
            packet = (0, self.idle_random.randrange(1 << 12))
        return bme.RingPins(self.level(self.rst_ring_n, m), *packet)

    # Window and table

    def write_segment(self, ref, row, segment, pixels=None, not_before=0):
        if pixels is None:
            pixels = self.image[ref][row][16 * segment:16 * segment + 16]
        self.image[ref][row][16 * segment:16 * segment + 16] = list(pixels)
        return self.pix.push(bme.segment_word(pixels), bme.window_address(ref, row, segment), not_before)

    def fill_window(self, not_before=0):
        for ref in range(2):
            for row in range(bme.WINDOW_ROWS):
                for segment in range(8):
                    self.write_segment(ref, row, segment, not_before=not_before)

    def insert(self, ref, bucket, check, x, y, not_before=0):
        return self.hash.push(bme.insert_operation(ref, bucket, check, x, y), 0, not_before)

    def clear(self, ref, not_before=0):
        return self.hash.push(bme.clear_operation(ref), 0, not_before)

    def fresh_bucket(self):
        while True:
            bucket = self.random.randrange(512)
            if bucket not in self.used_buckets:
                self.used_buckets.add(bucket)
                return bucket

    def block_hash(self, bucket, check):
        return check << 16 | self.random.randrange(128) << 9 | bucket

    def position(self):
        return (self.random.randint(0, bme.MAX_X), self.random.randint(0, bme.MAX_Y))

    def offset(self):
        return (self.random.randint(-self.half, self.columns - 1 - self.half), self.random.randint(-1, 1))

    # Blocks

    def patch(self, ref, position):
        x, y = position
        return [self.image[ref][y + row][x:x + 8] for row in range(8)]

    def compose(self, first, second, noise=3):
        rows0 = self.patch(0, first)
        rows1 = self.patch(1, second)
        return [[min(255, max(0, ((a + b + 1) >> 1) + self.random.randint(-noise, noise)))
                 for a, b in zip(row0, row1)] for row0, row1 in zip(rows0, rows1)]

    def near(self, position):
        dx, dy = self.offset()
        x = min(bme.MAX_X, max(0, position[0] + dx))
        y = min(bme.MAX_Y, max(0, position[1] + dy))
        return (x, y)

    def send_block(self, header, block_hash, colocated, pixels, position=None, gaps=None):
        """Header at cycle header, then the eight rows, with idle cycles gaps[i] before row i."""
        if position is None:
            position = self.random.randrange(1 << 16)
        gaps = gaps or [0] * 8
        cycle = header
        beats = [(1, bme.header_beat(block_hash, colocated[0], colocated[1], position))]
        beats += [(0, bme.row_beat(row)) for row in pixels]
        cycles = []
        for index, beat in enumerate(beats):
            if index:
                cycle += 1 + gaps[index - 1]
            if cycle in self.beats:
                raise bme.ModelError(f"{self.name}: two beats at cycle {cycle}")
            self.beats[cycle] = beat
            cycles.append(cycle)
        return cycles[-1]

    def hit_block(self, last, hits0, hits1, gaps=None, colocated=None, insert_from=0):
        """Insert matching entries from cycle insert_from on and send a block that ends at cycle last."""
        bucket = self.fresh_bucket()
        check = self.random.randrange(1 << 16)
        if colocated is None:
            colocated = self.position()
        truth = []
        for ref, hits in ((0, hits0), (1, hits1)):
            places = [self.position() for _ in range(hits)]
            for place in places:
                self.insert(ref, bucket, check, *place, not_before=insert_from)
            truth.append(self.near(self.random.choice(places) if places else colocated))
        block_hash = self.block_hash(bucket, check)

        def send(_):
            pixels = self.compose(*truth)
            self.send_block(last - 8 - sum(gaps or []), block_hash, colocated, pixels, gaps=gaps)
        self.at(last - 12 - sum(gaps or []), send)
        return bucket, check

    def ring_write(self, ring_cycle, lam, hop=0):
        self.packets[ring_cycle] = (1, bme.ring_word(hop, lam))

    def expect(self, condition, text):
        self.checks.append((condition, text))

    def expect_result(self, last, condition, text):
        """condition(fields) must hold for the result of the block whose last beat is at cycle last."""
        self.result_checks.append((last, condition, text))


# Designed searches

def offset_of(index, columns):
    return (index % columns - columns // 2, index // columns - 1)


def shifted(position, offset):
    return (position[0] + offset[0], position[1] + offset[1])


def add_texture(image, rng, rows, xs, low, high):
    for row in rows:
        for x in xs:
            image[row][x] = rng.randint(low, high)


def patch_of(image, position):
    x, y = position
    return [image[y + row][x:x + 8] for row in range(8)]


def moving_rows(image, centre, columns):
    x, y = centre
    left = x - columns // 2
    return [image[y - 1 + step][left:left + columns + 7] for step in range(10)]


def phase_scores(moving, fixed, block, centre, other, colocated, lam, columns, moving_ref):
    """Cost, sad_bi and lane inputs of every position of one phase (None outside the window), and the winner."""
    half = columns // 2
    scores = []
    for index in range(3 * columns):
        dx, dy = offset_of(index, columns)
        x, y = centre[0] + dx, centre[1] + dy
        if not bme.inside_window(x, y):
            scores.append(None)
            continue
        lanes = [[moving[row + dy + 1][column + dx + half] for column in range(8)] for row in range(8)]
        average = [[(lanes[row][column] + fixed[row][column] + 1) >> 1 for column in range(8)] for row in range(8)]
        sad = sum(abs(average[row][column] - block[row][column]) for row in range(8) for column in range(8))
        moved = (x - colocated[0], y - colocated[1])
        held = (other[0] - colocated[0], other[1] - colocated[1])
        vectors = moved + held if moving_ref == 0 else held + moved
        scores.append({"cost": sad + bme.vector_cost(lam, vectors), "sad": sad, "moving": lanes, "average": average})
    inside = [index for index, score in enumerate(scores) if score]
    winner = min(inside, key=lambda index: (scores[index]["cost"], index))

    # The model must agree, or the design rests on a wrong score
    cost, sad, dx, dy = bme.refine_phase(moving, fixed, block, centre, other, colocated, lam, columns, moving_ref)
    if (cost, sad, dx, dy) != (scores[winner]["cost"], scores[winner]["sad"], *offset_of(winner, columns)):
        raise bme.ModelError("designed phase scores disagree with the model")
    return scores, winner


class SearchPlan:
    """The search of one block on a known window, as the specification defines it."""

    def __init__(self, image, candidates, colocated, block, lam, columns):
        self.best = []
        for ref in range(2):
            sads = [sum(abs(pixel - wanted) for line, block_row in zip(patch_of(image[ref], place), block)
                        for pixel, wanted in zip(line, block_row)) for place in candidates[ref]]
            slot = 1 if len(sads) == 2 and sads[1] < sads[0] else 0
            self.best.append((slot, candidates[ref][slot]))
        centre0, centre1 = self.best[0][1], self.best[1][1]
        self.scores_a, self.winner_a = phase_scores(
            moving_rows(image[0], centre0, columns), patch_of(image[1], centre1),
            block, centre0, centre1, colocated, lam, columns, 0)
        held = shifted(centre0, offset_of(self.winner_a, columns))
        self.scores_b, self.winner_b = phase_scores(
            moving_rows(image[1], centre1, columns), patch_of(image[0], held),
            block, centre1, held, colocated, lam, columns, 1)


def large_lanes(score, block):
    """Every pixel column has a lane of at least 128 in some row, so bit 7 of every lane is used."""
    return all(any(abs(score["average"][row][column] - block[row][column]) >= 128 for row in range(8))
               for column in range(8))


class Designer:
    """Draws blocks on a textured part of both windows whose search ends where it is told to.

    Both references hold independent random texture in the same rows, dark on the left half and bright on
    the right, so a misaligned position nearly always scores far worse than the aligned one. A draw whose
    search ends elsewhere is dropped and drawn again."""

    DARK = (16, 100)
    BRIGHT = (155, 240)

    def __init__(self, stimulus, seed, rows):
        self.stimulus = stimulus
        self.random = random.Random(seed)
        self.columns = stimulus.columns
        self.half = stimulus.half
        self.rows = rows
        for ref in range(2):
            add_texture(stimulus.image[ref], self.random, rows, range(0, 64), *self.DARK)
            add_texture(stimulus.image[ref], self.random, rows, range(64, 128), *self.BRIGHT)

    def fits(self, centre, dark):
        """The ten moving rows around centre lie inside the texture of one brightness."""
        x, y = centre
        low, high = (0, 63) if dark else (64, 127)
        left = x - self.half
        return (low <= left and left + self.columns + 6 <= high and x <= bme.MAX_X
                and self.rows[0] <= y - 1 and y + 8 <= self.rows[-1])

    def place(self, dark):
        while True:
            position = (self.random.randint(0, bme.MAX_X), self.random.randint(self.rows[0] + 1, self.rows[-1] - 8))
            if self.fits(position, dark):
                return position

    def draw(self, offset_a, offset_b, dark, two_hits, spikes, colocated_spread):
        """One attempt: both truths at one position, candidates placed so that the targets are the offsets."""
        stimulus = self.stimulus
        truth = self.place(dark)
        centres = (shifted(truth, (-offset_a[0], -offset_a[1])), shifted(truth, (-offset_b[0], -offset_b[1])))
        if not all(self.fits(centre, dark) for centre in centres):
            return None
        candidates = []
        for ref in range(2):
            if two_hits[ref]:
                other = self.place(dark)
                candidates.append([centres[ref], other] if self.random.random() < 0.5 else [other, centres[ref]])
            else:
                candidates.append([centres[ref]])
        colocated = (min(bme.MAX_X, max(0, truth[0] + self.random.randint(-colocated_spread, colocated_spread))),
                     min(bme.MAX_Y, max(0, truth[1] + self.random.randint(-colocated_spread, colocated_spread))))
        rows0 = patch_of(stimulus.image[0], truth)
        rows1 = patch_of(stimulus.image[1], truth)
        block = [[min(255, max(0, ((a + b + 1) >> 1) + self.random.randint(-2, 2))) for a, b in zip(row0, row1)]
                 for row0, row1 in zip(rows0, rows1)]

        # Spikes far from any prediction, in every column
        spiked = set()
        for column in range(8):
            for row in self.random.sample(range(8), spikes):
                block[row][column] = 255 if dark else 0
                spiked.add((row, column))
        return {"candidates": candidates, "centres": centres, "colocated": colocated, "block": block,
                "spiked": spiked}

    def contrast(self, index_a, index_b, lam, dark, two_hits=(False, False)):
        """A block whose phase A and phase B winners are the given indices, each with a lane of 128 or more
        in every pixel column."""
        columns = self.columns
        for _ in range(2000):
            design = self.draw(offset_of(index_a, columns), offset_of(index_b, columns), dark, two_hits, 2, 1)
            if design is None:
                continue
            plan = SearchPlan(self.stimulus.image, design["candidates"], design["colocated"], design["block"], lam,
                              columns)
            if ([place for _, place in plan.best] != list(design["centres"])
                    or (plan.winner_a, plan.winner_b) != (index_a, index_b)):
                continue
            if not (large_lanes(plan.scores_a[index_a], design["block"])
                    and large_lanes(plan.scores_b[index_b], design["block"])):
                continue
            return design, plan
        raise bme.ModelError(f"{self.stimulus.name}: no contrast block found for indices {index_a} and {index_b}")

    def tie(self, phase, index_x, lam, dark):
        """A block whose phase ('a' or 'b') has exactly equal least costs at index_x and one other position, with
        different moving pixels in every lane of the two."""
        columns = self.columns
        others = [index for index in range(3 * columns) if index != index_x]
        for _ in range(4000):
            if phase == "a":
                index_a, index_b = index_x, self.random.randrange(3 * columns)
            else:
                index_a, index_b = self.random.randrange(3 * columns), index_x
            design = self.draw(offset_of(index_a, columns), offset_of(index_b, columns), dark, (False, False), 1, 2)
            if design is None:
                continue
            block = design["block"]
            plan = SearchPlan(self.stimulus.image, design["candidates"], design["colocated"], block, lam, columns)
            if (plan.winner_a, plan.winner_b) != (index_a, index_b):
                continue
            scores = plan.scores_a if phase == "a" else plan.scores_b
            index_y = self.random.choice(others)
            low, high = scores[index_x], scores[index_y]
            if high is None:
                continue
            if any(low["moving"][row][column] == high["moving"][row][column]
                   for row in range(8) for column in range(8)):
                continue
            gap = high["cost"] - low["cost"]
            if gap <= 0 or gap % 2:
                continue

            # Move block pixels from X's prediction towards Y's. Each step inside the span between the two
            # predictions takes 2 off the gap, so the parity of the gap decides whether a tie can be reached.
            spans = []
            for row in range(8):
                for column in range(8):
                    if (row, column) in design["spiked"]:
                        continue
                    near, far = low["average"][row][column], high["average"][row][column]
                    if near == far:
                        continue
                    step = 1 if far > near else -1
                    if (block[row][column] - near) * step < 0:
                        block[row][column] = near
                    room = (far - block[row][column]) * step
                    if room > 0:
                        spans.append((row, column, step, room))
            steps = gap // 2
            total = sum(room for *_, room in spans)
            if total < steps:
                continue
            need = steps
            for row, column, step, room in spans:
                move = min(room, (room * steps + total - 1) // total, need)
                block[row][column] += step * move
                need -= move

            plan = SearchPlan(self.stimulus.image, design["candidates"], design["colocated"], block, lam, columns)
            scores = plan.scores_a if phase == "a" else plan.scores_b
            winner = plan.winner_a if phase == "a" else plan.winner_b
            if phase == "b" and plan.winner_a != index_a:
                continue
            if scores[index_x]["cost"] != scores[index_y]["cost"] or winner != min(index_x, index_y):
                continue
            return design, plan, index_y
        raise bme.ModelError(f"{self.stimulus.name}: no phase {phase} tie found at index {index_x}")

    def send(self, last, design, lam):
        """Inserts the candidates (slot 0 last, since an insert takes way 0) and sends the block."""
        stimulus = self.stimulus
        bucket = stimulus.fresh_bucket()
        check = self.random.randrange(1 << 16)
        for ref in range(2):
            for place in reversed(design["candidates"][ref]):
                stimulus.insert(ref, bucket, check, *place)
        stimulus.send_block(last - 8, stimulus.block_hash(bucket, check), design["colocated"], design["block"])


# Timing of the crossing groups

def first_ring_offset(stimulus):
    return 6000 + stimulus.seed % 97


def planned_timeline(stimulus):
    """The run's timeline before its ring offset is chosen, which moves the ring edges by a few ps at most."""
    return bme.Timeline(0, CORE_PERIOD, CORE_FIRST, RING_PERIOD, first_ring_offset(stimulus))


def ring_cycle_after(timeline, time):
    return max(0, -(-(time + 1 - timeline.ring_first) // timeline.ring_period))


def cycle_changing_from(timeline, time):
    return -(-(time - timeline.core_change(0)) // timeline.core_period)


def cycle_with_edge_from(timeline, time):
    return -(-(time - timeline.core_first) // timeline.core_period)


def core_state_at(trace, time):
    """The core's crossing values at a time, as its first edge after it sees them."""
    return next(events for cycle, events in enumerate(trace.core_events)
                if events and trace.timeline.core_edge(cycle) > time)


def request_at(trace, time):
    """req as the ring node holds it between its edges."""
    timeline = trace.timeline
    return trace.ring_events[(time - timeline.ring_first) // timeline.ring_period + 1]["request"]


def held_through_reset(trace, cycle):
    """The core's request synchronizer or acknowledge is high at the first reset edge of a reset whose rst_n
    falls in cycle."""
    first = next(events for events in trace.core_events[cycle:] if events and events["reset"])
    return bool(first["request_sync"] or first["ack"])


def lambda_reset_sweep(stimulus, after, low_cycles, first_lambda, send):
    """Core resets across a lambda transfer. A ring write to a closed transfer, then rst_n falling at one clk
    cycle from 5 ns to 40 ns after the ring edge that took it, low for low_cycles, and a block from the first
    cycle after the reset, after the result of the one before. The block carries the write when the core's
    request synchronizer or acknowledge was high at its first reset edge, so always when rst_n fell while
    req was high, and 16 when the core had already dropped its acknowledge. Returns the last block's last
    beat."""
    plan = planned_timeline(stimulus)
    sweep = []
    free = after
    ready = after
    for step in range(40):
        delay = 5000 + step * CORE_PERIOD
        ring_cycle = ring_cycle_after(plan, max(plan.core_edge(ready), plan.core_change(free) - delay))
        lam = first_lambda + step
        stimulus.ring_write(ring_cycle, lam)
        low = cycle_changing_from(plan, plan.ring_edge(ring_cycle) + delay)
        stimulus.rst_n[low] = 0
        stimulus.rst_n[low + low_cycles] = 1
        last = low + low_cycles + 2 + 8
        send(last)
        sweep.append(low)

        def delay_of(ring_cycle=ring_cycle, low=low):
            timeline = stimulus.trace.timeline
            return timeline.core_change(low) - timeline.ring_edge(ring_cycle)

        stimulus.expect(lambda ring_cycle=ring_cycle: stimulus.trace.ring_events[ring_cycle]["write"],
                        f"write {lam} at ring cycle {ring_cycle} starts a transfer")
        stimulus.expect(lambda delay_of=delay_of: 4500 <= delay_of() <= 41000,
                        f"rst_n falls 5 ns to 40 ns after write {lam}")
        stimulus.expect(lambda low=low: held_through_reset(stimulus.trace, low)
                        or not request_at(stimulus.trace, stimulus.trace.timeline.core_change(low)),
                        f"a reset falling while req is high finds request or acknowledge held, cycle {low}")
        stimulus.expect_result(last, lambda fields, lam=lam, low=low: fields["lambda"] == (
            lam if held_through_reset(stimulus.trace, low) else bme.LAMBDA_RESET),
            f"write {lam} kept through a reset that finds request or acknowledge held, else 16")

        # The transfer closes within five ring cycles after the reset, so the next write finds it closed
        free = last + bme.LATENCY
        ready = low + low_cycles + 70

    def kept():
        return [held_through_reset(stimulus.trace, low) for low in sweep]

    stimulus.expect(lambda: kept()[0] and not kept()[-1] and kept() == sorted(kept(), reverse=True),
                    f"{low_cycles}-cycle resets keep the write up to one delay and give 16 from there on")
    return last


def write_into_held_transfer(stimulus, after, send, lam_a, lam_b):
    """Write A, then rst_n falling 15 ns later for 100 cycles, so that req falls while the core holds its
    acknowledge of A through the reset, and write B while the node sees the core in reset. The held
    acknowledge keeps the transfer open, so B waits: a block from the first cycle after the reset carries A,
    a later one B. Returns the last block's last beat."""
    plan = planned_timeline(stimulus)
    ring_a = ring_cycle_after(plan, plan.core_edge(after))
    ring_b = ring_a + 6
    stimulus.ring_write(ring_a, lam_a)
    stimulus.ring_write(ring_b, lam_b)
    low = cycle_changing_from(plan, plan.ring_edge(ring_a) + 15000)
    stimulus.rst_n[low] = 0
    stimulus.rst_n[low + 100] = 1

    def waits_on_acknowledge():
        events = stimulus.trace.ring_events[ring_b]
        return (events["core_held"], events["ack_sync"], events["request"], events["pending"]) == (1, 1, 0, True)
    stimulus.expect(waits_on_acknowledge, f"write {lam_b} waits on the held acknowledge while the node sees the "
                    "core in reset")
    last = low + 100 + 2 + 8
    send(last)
    stimulus.expect_result(last, lambda fields: fields["lambda"] == lam_a,
                           f"the first block after the reset carries {lam_a}")
    last += 48
    send(last)
    stimulus.expect_result(last, lambda fields: fields["lambda"] == lam_b, f"then the waiting write {lam_b}")
    return last


def write_after_held_transfer(stimulus, after, send, lam_a, lam_b):
    """Write A, then rst_n falling 5 ns later for 100 cycles, once the core has acknowledged A and before the
    node has seen the acknowledge, so that req falls on the held acknowledge while the node sees the core in
    reset. Write B at the second ring edge at which the node sees the core out of reset. The core's first
    edge after the reset drops the acknowledge, the transfer has closed by then, and B starts at once. A
    block right after B has crossed carries B, where a node that held req high until it saw the core out
    of reset would still keep B waiting. Returns the block's last beat."""
    plan = planned_timeline(stimulus)
    ring_a = ring_cycle_after(plan, plan.core_edge(after))
    stimulus.ring_write(ring_a, lam_a)
    low = cycle_changing_from(plan, plan.ring_edge(ring_a) + 5000)
    stimulus.rst_n[low] = 0
    stimulus.rst_n[low + 100] = 1
    ring_b = ring_cycle_after(plan, plan.core_change(low + 100)) + 3
    stimulus.ring_write(ring_b, lam_b)
    last = cycle_with_edge_from(plan, plan.ring_edge(ring_b)) + 4
    send(last)

    def events(edge):
        return stimulus.trace.ring_events[edge]
    stimulus.expect(lambda: events(ring_a)["write"], f"write A ({lam_a}) starts a transfer")
    stimulus.expect(lambda: any(events(edge)["core_held"] == 1 and events(edge)["request"] == 1
                                and events(edge)["ack_sync"] == 1 for edge in range(ring_a, ring_b)),
                    f"req of A ({lam_a}) meets the acknowledge while the node sees the core in reset")
    stimulus.expect(lambda: core_state_at(stimulus.trace, stimulus.trace.timeline.core_change(low))["ack"] == 1
                    and held_through_reset(stimulus.trace, low), f"the acknowledge of A ({lam_a}) holds through the reset")
    stimulus.expect(lambda: (events(ring_b - 2)["core_held"], events(ring_b - 1)["core_held"]) == (1, 0),
                    f"write B ({lam_b}) at the second ring edge that sees the core out of reset")
    stimulus.expect(lambda: events(ring_b)["write"], f"write B ({lam_b}) finds the transfer closed")
    stimulus.expect(lambda: stimulus.trace.timeline.core_edge(last) < stimulus.trace.timeline.ring_edge(ring_b + 2),
                    f"the block ends within two ring cycles of write B ({lam_b})")
    stimulus.expect_result(last, lambda fields: fields["lambda"] == lam_b, f"the block carries B ({lam_b})")
    return last


SLOW_CYCLES = 45


def ring_reset_with_slow_clock(stimulus, after, send, resets, phase, first_lambda, stopped=False):
    """Ring resets alone while clk runs at one edge in SLOW_CYCLES (40 ns), or stops phase ps after a write
    A. For each entry of resets, A, rst_ring_n low for two ring cycles from that many ring cycles after it,
    a write B in the first ring cycle after the reset, and a block at the full clock once B has crossed. B
    must wait until A's transfer closes and then reach the core. Returns the last block's last beat."""
    plan = planned_timeline(stimulus)
    orders = []

    def lambda_at(cycle):
        return core_state_at(stimulus.trace, stimulus.trace.timeline.core_edge(cycle) - 1)["lambda"]
    for index, start in enumerate(resets):
        ring_a = ring_cycle_after(plan, plan.core_edge(after) + 100000)
        ring_b = ring_a + start + 4
        lam_a, lam_b = first_lambda + 2 * index, first_lambda + 1 + 2 * index
        stimulus.ring_write(ring_a, lam_a)
        stimulus.rst_ring_n[ring_a + start] = 0
        stimulus.rst_ring_n[ring_a + start + 2] = 1
        stimulus.ring_write(ring_b, lam_b)
        first = cycle_with_edge_from(plan, plan.ring_edge(ring_a) + phase)
        resume = cycle_with_edge_from(plan, plan.ring_edge(ring_b) + (120000 if stopped else 340000))

        # The clock slows down after the edge that clears the block result before
        if stopped:
            stimulus.clock_schedule[first] = 0
        else:
            stimulus.clock_schedule[after + 1] = 0
            for pulse in range(first - SLOW_CYCLES * ((first - after - 2) // SLOW_CYCLES), resume, SLOW_CYCLES):
                stimulus.clock_schedule[pulse] = 1
                stimulus.clock_schedule[pulse + 1] = 0
        stimulus.clock_schedule[resume] = 1

        # Once clk runs again, a stopped core still has to drop its acknowledge before B can start
        last = resume + (80 if stopped else 18)
        send(last)
        stimulus.expect(lambda ring_a=ring_a: stimulus.trace.ring_events[ring_a]["write"],
                        f"write A ({lam_a}) starts a transfer")
        stimulus.expect(lambda ring_b=ring_b: stimulus.trace.ring_events[ring_b]["pending"],
                        f"write B ({lam_b}) waits for A's transfer")
        stimulus.expect_result(last, lambda fields, lam_b=lam_b: fields["lambda"] == lam_b,
                               f"write B ({lam_b}) after a ring reset reaches the core")
        if stopped:
            stimulus.expect(lambda first=first, lam_a=lam_a: lambda_at(first) == lam_a,
                            f"the core has copied A ({lam_a}) when clk stops")
        else:
            stimulus.expect(lambda resume=resume, lam_b=lam_b: lambda_at(resume) == lam_b,
                            f"B ({lam_b}) crosses while clk runs at one edge in {SLOW_CYCLES} cycles")

        def seen_not_copied(reset_edge=ring_a + start + 2, lam_a=lam_a):
            state = core_state_at(stimulus.trace, stimulus.trace.timeline.ring_edge(reset_edge))
            return state["request_sync"] == 1 and state["lambda"] != lam_a

        orders.append(seen_not_copied)
        after = last + bme.LATENCY
    if not stopped:
        stimulus.expect(lambda: any(order() for order in orders),
                        "a ring reset after the core has seen A's request and before it has copied A")
    return last


# Runs

def case_workload(columns):
    stimulus = Stimulus("workload", 11, columns,
                        "Blocks every 48 cycles with both loader buses busy, hits in neither, one or both references.")
    stimulus.fill_window()
    stimulus.ring_write(8, 37)
    categories = [(0, 0), (1, 0), (0, 1), (1, 1), (2, 1), (1, 2), (2, 2), (0, 2), (2, 0)]
    first = 1250
    count = 140
    for index in range(count):
        hits0, hits1 = categories[index % len(categories)]
        stimulus.hit_block(first + 48 * index, hits0, hits1)
    stimulus.steady = (first + bme.LATENCY, first + 48 * (count - 1) + bme.LATENCY)

    def busy_pixels(n):
        ref, row, segment = stimulus.random.randrange(2), stimulus.random.randrange(64), stimulus.random.randrange(8)
        pixels = [min(255, max(0, pixel + stimulus.random.randint(-2, 2)))
                  for pixel in stimulus.image[ref][row][16 * segment:16 * segment + 16]]
        stimulus.write_segment(ref, row, segment, pixels)

    def busy_table(n):
        bucket = stimulus.random.randrange(512)
        while bucket in stimulus.used_buckets:
            bucket = stimulus.random.randrange(512)
        stimulus.insert(stimulus.random.randrange(2), bucket, stimulus.random.randrange(1 << 16),
                    stimulus.random.randrange(128), stimulus.random.randrange(64))

    def start_busy(n):
        stimulus.pix.refill = busy_pixels
        stimulus.hash.refill = busy_table
    stimulus.at(first - 400, start_busy)
    stimulus.cycles = first + 48 * (count - 1) + bme.LATENCY + 20
    return stimulus


def case_traffic(columns):
    stimulus = Stimulus("traffic", 22, columns,
                        "Random blocks, gaps, intervals, inserts, clears, window writes and lambda writes.")
    stimulus.fill_window()
    last = 1200
    ring_cycle = 20
    stimulus.ring_write(6, stimulus.random.randrange(256))
    while last < 8000:
        hits0 = stimulus.random.choice((0, 1, 1, 2))
        hits1 = stimulus.random.choice((0, 1, 1, 2))
        gaps = [stimulus.random.choice((0, 0, 0, 1, 2, 5)) for _ in range(8)] if stimulus.random.random() < 0.4 else None
        stimulus.hit_block(last, hits0, hits1, gaps=gaps, insert_from=last - 300)
        if stimulus.random.random() < 0.1:
            stimulus.clear(stimulus.random.randrange(2), not_before=last + 10)
        for _ in range(stimulus.random.randrange(12)):
            ref, row, segment = stimulus.random.randrange(2), stimulus.random.randrange(64), stimulus.random.randrange(8)
            stimulus.write_segment(ref, row, segment, not_before=last - 40)
        if stimulus.random.random() < 0.3:
            lam = stimulus.random.choice((0, 1, 2, 5, 16, 100, 255, stimulus.random.randrange(256)))
            stimulus.ring_write(ring_cycle, lam, hop=stimulus.random.choice((0, 0, 0, 1, 7)))
        ring_cycle = max(ring_cycle + 3, (last + 60) * CORE_PERIOD // RING_PERIOD)
        last += stimulus.random.choice((48, 48, 49, 50, 55, 64, 90, 150))
    stimulus.cycles = last + bme.LATENCY + 40
    return stimulus


def case_ties(columns):
    stimulus = Stimulus("ties", 33, columns,
                        "Flat areas, lambda 0 and symmetric vectors, so that costs and pairing SADs tie, and exact "
                        "ties between textured positions whose lanes all differ.")
    for ref in range(2):
        for row in range(16, 48):
            for x in range(32, 96):
                stimulus.image[ref][row][x] = 90 + 10 * ref
        for row in range(0, 12):
            for x in range(0, 40):
                stimulus.image[ref][row][x] = 200
    designer = Designer(stimulus, 3301, range(49, 63))
    stimulus.fill_window()
    stimulus.ring_write(6, 0)
    last = 1250
    schedule = []
    for index in range(40):
        kind = index % 5
        bucket = stimulus.fresh_bucket()
        check = stimulus.random.randrange(1 << 16)
        if kind == 0:
            places = [(stimulus.random.randint(36, 80), stimulus.random.randint(18, 36))] * 2
        elif kind == 1:
            places = [(stimulus.random.randint(36, 80), stimulus.random.randint(18, 36)) for _ in range(2)]
        elif kind == 2:
            places = [(stimulus.random.randint(2, 28), stimulus.random.randint(1, 3))]
        elif kind == 3:
            places = []
        else:
            places = [(60, 30), (61, 30)]
        for ref in range(2):
            for place in places:
                stimulus.insert(ref, bucket, check, *place)
        colocated = (stimulus.random.randint(40, 80), stimulus.random.randint(20, 36)) if kind != 2 else (12, 2)
        level = 95 if kind != 2 else 200
        pixels = [[level + (row + column) % 2 * stimulus.random.randint(0, 1) for column in range(8)] for row in range(8)]
        schedule.append((last, stimulus.block_hash(bucket, check), colocated, pixels))
        last += 48 if index % 3 else 61
        if index == 20:
            stimulus.ring_write(last * CORE_PERIOD // RING_PERIOD, 4)
        if index == 30:
            stimulus.ring_write(last * CORE_PERIOD // RING_PERIOD, 255)
    for end, block_hash, colocated, pixels in schedule:
        stimulus.send_block(end - 8, block_hash, colocated, pixels)

    # Exact ties between two textured positions whose lanes all differ, at every offset of each phase. A
    # change to any lane of either position breaks the tie one way or the other.
    lam = 6
    stimulus.ring_write((CORE_FIRST + last * CORE_PERIOD) // RING_PERIOD, lam)
    last += 60
    for phase in ("b", "a"):
        for index_x in range(3 * columns):
            design, plan, index_y = designer.tie(phase, index_x, lam, index_x % 2 == 0)
            designer.send(last, design, lam)
            winner_a, winner_b = plan.winner_a, plan.winner_b
            if phase == "a":
                winner_a = min(index_x, index_y)
            else:
                winner_b = min(index_x, index_y)
            wanted = (*offset_of(winner_a, columns), *offset_of(winner_b, columns), plan.scores_b[winner_b]["cost"])
            stimulus.expect_result(last, lambda fields, wanted=wanted: (
                fields["dxa"], fields["dya"], fields["dxb"], fields["dyb"], fields["cost"]) == wanted,
                f"phase {phase} tie between indices {index_x} and {index_y}")
            last += 48
    stimulus.cycles = last + bme.LATENCY + 20
    return stimulus


def case_edges(columns):
    stimulus = Stimulus("edges", 44, columns,
                        "Positions at x 0 and 120, y 0 and 56, segment boundaries, clamped headers, extreme costs, "
                        "and high-contrast blocks that win at every offset in both phases.")
    for row in range(48, 64):
        for x in range(0, 16):
            stimulus.image[0][row][x] = 0
            stimulus.image[1][row][x] = 0
    designer = Designer(stimulus, 4401, range(12, 26))
    stimulus.fill_window()
    stimulus.ring_write(5, 255)
    half = stimulus.half
    right = bme.MAX_X - (columns - 1 - half)
    xs = [0, 1, half, half + 1, right, right + 1, bme.MAX_X - 1, bme.MAX_X, 7, 8, 9, 15, 16, 17, 31, 32, 47, 48,
          55, 56, 63, 64, 79, 80, 95, 96, 104, 111, 112, 113]
    ys = [0, 1, 55, 56, 0, 56, 28]
    last = 1250
    for index, x in enumerate(xs):
        y = ys[index % len(ys)]
        other = (bme.MAX_X - x, bme.MAX_Y - y)
        bucket = stimulus.fresh_bucket()
        check = stimulus.random.randrange(1 << 16)
        stimulus.insert(0, bucket, check, x, y)
        stimulus.insert(1, bucket, check, *other)
        if index % 3 == 0:
            stimulus.insert(1, bucket, check, x, y)
        colocated = [(x, y), (127, 63), other, (0, 0), (120, 56)][index % 5]
        pixels = stimulus.compose(stimulus.near((x, y)), stimulus.near(other))
        stimulus.send_block(last - 8, stimulus.block_hash(bucket, check), colocated, pixels)
        last += 48
    # entries outside the window and foreign checks never match
    bucket = stimulus.fresh_bucket()
    check = 0x1234
    stimulus.insert(0, bucket, check, 121, 10)
    stimulus.insert(0, bucket, check, 10, 57)
    stimulus.insert(1, bucket, check, 127, 63)
    stimulus.insert(1, bucket, check ^ 1, 50, 20)
    stimulus.send_block(last - 8, stimulus.block_hash(bucket, check), (125, 60), stimulus.compose((120, 56), (120, 56)))
    last += 48
    stimulus.insert(0, bucket, check, 3, 50)
    stimulus.send_block(last - 8, stimulus.block_hash(bucket, check), (0, 0), stimulus.compose((3, 50), (120, 56)))
    last += 48
    # largest SADs and vectors at lambda 255
    bucket = stimulus.fresh_bucket()
    stimulus.insert(0, bucket, 0xBEEF, 0, 56)
    stimulus.insert(1, bucket, 0xBEEF, 0, 56)
    stimulus.send_block(last - 8, stimulus.block_hash(bucket, 0xBEEF), (120, 0), [[255] * 8 for _ in range(8)])
    last += 48
    stimulus.send_block(last - 8, stimulus.block_hash(stimulus.fresh_bucket(), 7), (0, 56), [[255] * 8 for _ in range(8)])
    last += 48

    # Every offset wins once in each phase, on dark texture with bright spikes and the reverse. The spikes
    # keep a lane of each winner at 128 or more, so a lost top bit in any lane changes the result.
    positions = 3 * columns
    for dark in (True, False):
        order = list(range(positions))
        designer.random.shuffle(order)
        for index_a, index_b in enumerate(order):
            design, plan = designer.contrast(index_a, index_b, 255, dark, (index_a % 3 == 1, index_a % 3 == 2))
            designer.send(last, design, 255)
            wanted = (*offset_of(index_a, columns), *offset_of(index_b, columns), plan.scores_b[index_b]["cost"])
            stimulus.expect_result(last, lambda fields, wanted=wanted: (
                fields["dxa"], fields["dya"], fields["dxb"], fields["dyb"], fields["cost"]) == wanted,
                f"contrast block wins at indices {index_a} and {index_b}")
            last += 48
    stimulus.cycles = last + bme.LATENCY
    return stimulus


def case_table(columns):
    stimulus = Stimulus("table", 55, columns,
                        "Inserts to one bucket, inserts racing lookups on one bank, clears against lookups and inserts.")
    stimulus.fill_window()
    stimulus.ring_write(5, 20)

    def block(header, block_hash, colocated=None):
        pixels = stimulus.compose(stimulus.position(), stimulus.position(), noise=40)
        return stimulus.send_block(header, block_hash, colocated or stimulus.position(), pixels)

    def taken_at(item, edge):
        stimulus.expect(lambda: item.taken == edge, f"table operation taken at edge {edge}, not {item.taken}")

    # three inserts to one bucket: the oldest is lost
    bucket = 0x1C8
    stimulus.used_buckets.add(bucket)
    for check, x, y in ((0x1111, 10, 10), (0x2222, 20, 20), (0x3333, 30, 30)):
        stimulus.insert(0, bucket, check, x, y)
    stimulus.insert(1, bucket, 0x2222, 40, 40)
    stimulus.insert(1, bucket, 0x2222, 41, 41)
    header = 1292
    for check in (0x1111, 0x2222, 0x3333):
        block(header, stimulus.block_hash(bucket, check))
        header += 48

    # an insert taken at edge a against a header at a + delay, same bank and then the other bank
    for delay, bank_flip in ((0, 0), (1, 0), (2, 0), (3, 0), (4, 0), (1, 0x100), (2, 0x100)):
        bucket = stimulus.fresh_bucket()
        stimulus.used_buckets.add(bucket ^ 0x100)
        check = stimulus.random.randrange(1 << 16)
        stimulus.insert(1, bucket, check, 50, 20)
        start = header + 20
        taken_at(stimulus.insert(0, bucket, check, 60, 21, not_before=start), start)
        block(start + delay, stimulus.block_hash(bucket ^ bank_flip, check))
        block(start + 60, stimulus.block_hash(bucket ^ bank_flip, check))
        header = start + 120

    # headers on every edge hold an insert back; the last block completes
    bucket = stimulus.fresh_bucket()
    check = stimulus.random.randrange(1 << 16)
    start = header + 20
    taken_at(stimulus.insert(0, bucket, check, 80, 40, not_before=start), start)
    for step in range(6):
        stimulus.beats[start + step] = (1, bme.header_beat(stimulus.block_hash(bucket ^ (step + 1), step), 5, 5, step))
    block(start + 6, stimulus.block_hash(bucket, check))
    block(start + 70, stimulus.block_hash(bucket, check))
    header = start + 130

    # a clear of ref0 with lookups right behind it in low and high bucket words, and an insert queued behind
    for bucket in (0x000, 0x1FF, 0x0FF, 0x100):
        stimulus.used_buckets.add(bucket)
        stimulus.insert(0, bucket, 0xABCD, 11, 12)
        stimulus.insert(1, bucket, 0xABCD, 13, 14)
    start = header + 60
    taken_at(stimulus.clear(0, not_before=start), start)
    stimulus.insert(0, 0x1FF, 0x5678, 100, 50, not_before=start)
    block(start, stimulus.block_hash(0x000, 0xABCD))
    for step in range(6):
        stimulus.beats[start + 42 + step] = (1, bme.header_beat(stimulus.block_hash(0x1FF - step, 0xABCD), 9, 9, step))
    block(start + 48, stimulus.block_hash(0x1FF, 0xABCD))
    block(start + 100, stimulus.block_hash(0x0FF, 0xABCD))
    block(start + 160, stimulus.block_hash(0x100, 0xABCD))
    block(start + 220, stimulus.block_hash(0x1FF, 0xABCD))
    block(start + 330, stimulus.block_hash(0x000, 0xABCD))
    block(start + 380, stimulus.block_hash(0x1FF, 0xABCD))
    block(start + 430, stimulus.block_hash(0x1FF, 0x5678))
    header = start + 480

    # a clear waits for an insert in progress; a header at the clear's edge still sees the table
    bucket = stimulus.fresh_bucket()
    late = stimulus.fresh_bucket()
    stimulus.insert(1, late, 0x4242, 90, 45)
    start = header + 20
    taken_at(stimulus.insert(1, bucket, 0x4545, 92, 44, not_before=start), start)
    taken_at(stimulus.clear(1, not_before=start + 1), start + 4)
    taken_at(stimulus.insert(1, late, 0x4343, 91, 46, not_before=start + 1), start + 4 + 257)
    block(start + 3, stimulus.block_hash(bucket, 0x4545))
    block(start + 300, stimulus.block_hash(bucket, 0x4545))
    block(start + 350, stimulus.block_hash(late, 0x4343))
    block(start + 400, stimulus.block_hash(late, 0x4242))
    stimulus.cycles = start + 400 + 8 + bme.LATENCY + 10
    return stimulus


def case_drops(columns):
    stimulus = Stimulus("drops", 66, columns,
                        "Short intervals, blocks cut short by a header, stray rows and idle gaps between beats.")
    stimulus.fill_window()
    stimulus.ring_write(5, 9)
    bucket = stimulus.fresh_bucket()
    stimulus.insert(0, bucket, 0x0F0F, 40, 30)
    stimulus.insert(1, bucket, 0x0F0F, 44, 26)
    block_hash = stimulus.block_hash(bucket, 0x0F0F)

    def block(last, accepted, colocated=(40, 30), rows=8, gaps=None):
        pixels = stimulus.compose(stimulus.near((40, 30)), stimulus.near((44, 26)))[:rows]
        header = last - rows - sum(gaps or [])
        end = stimulus.send_block(header, block_hash, colocated, pixels, gaps=gaps)
        if rows == 8:
            stimulus.outcomes.append((end, accepted))
        return end

    def stray(first, count):
        for cycle in range(first, first + count):
            stimulus.beats[cycle] = (0, bme.row_beat([stimulus.random.randrange(256) for _ in range(8)]))

    # intervals: 40 dropped, 49 from the accepted block taken, 48 taken, 47 dropped
    last = 1200
    block(last, True)
    block(last + 40, False)
    last = block(last + 49, True)
    last = block(last + 48, True)
    block(last + 47, False)
    last = block(last + 96, True)

    # idle cycles between beats
    last = block(last + 60, True, gaps=[3, 0, 2, 0, 1, 0, 4, 12])

    # a header after five rows drops the open block
    header = last + 40
    stimulus.send_block(header, block_hash, (41, 30), stimulus.compose((40, 30), (44, 26))[:5])
    last = block(header + 6 + 8, True, colocated=(42, 31))

    # stray rows after a completed block and with no header at all
    stray(last + 1, 3)
    stray(last + 20, 8)
    last = block(last + 60, True)

    # a header in the slot of the eighth row, then a block with gaps
    header = last + 40
    stimulus.send_block(header, block_hash, (43, 30), stimulus.compose((40, 30), (44, 26))[:7])
    last = block(header + 8 + 8 + 20, True, gaps=[0, 5, 0, 0, 6, 0, 0, 9])

    # two headers back to back
    header = last + 40
    stimulus.beats[header] = (1, bme.header_beat(block_hash ^ 0x100, 2, 2, 0xFFFF))
    last = block(header + 9, True, colocated=(44, 27))

    # header bits and row data moving with blk_valid low
    for cycle in range(last + 2, last + 30):
        stimulus.at(cycle, lambda n: setattr(stimulus.pins, "blk_first", n % 2))
        stimulus.at(cycle, lambda n: setattr(stimulus.pins, "blk_data", stimulus.random.randrange(1 << 64)))
    last = block(last + 48, True)
    block(last + 47, False)
    block(last + 47 + 48, True)
    last = block(last + 47 + 48 + 48, True)
    stimulus.cycles = last + bme.LATENCY + 10
    return stimulus


def case_ring(columns):
    stimulus = Stimulus("ring", 77, columns,
                        "Ring packets at every hop count, back-to-back writes to one node and lambda changes between blocks.")
    stimulus.fill_window()
    for hop in range(16):
        stimulus.packets[10 + 2 * hop] = (1, bme.ring_word(hop, 0x30 + hop))
        stimulus.packets[11 + 2 * hop] = (0, bme.ring_word(hop, 0xC0 + hop))
    bucket = stimulus.fresh_bucket()
    stimulus.insert(0, bucket, 0x7777, 30, 20)
    stimulus.insert(1, bucket, 0x7777, 33, 22)
    block_hash = stimulus.block_hash(bucket, 0x7777)
    last = 1250

    def send(last):
        stimulus.send_block(last - 8, block_hash, (20, 10), stimulus.compose(stimulus.near((30, 20)), stimulus.near((33, 22))))

    # one write per block, then a burst into one node
    for index in range(8):
        send(last)
        ring_cycle = (CORE_FIRST + (last + 10) * CORE_PERIOD) // RING_PERIOD
        lam = stimulus.random.randrange(256)
        stimulus.ring_write(ring_cycle, lam)
        last += 48 + 48
    for burst in range(3):
        send(last)
        ring_cycle = (CORE_FIRST + (last + 5) * CORE_PERIOD) // RING_PERIOD
        for step in range(4):
            stimulus.ring_write(ring_cycle + step * (burst + 1), stimulus.random.randrange(256))
        stimulus.packets[ring_cycle + 1 + 4 * (burst + 1)] = (1, bme.ring_word(3, 0x55))
        last += 48 * 3
        send(last)
        last += 48
    # a write lands at every phase of the crossing relative to a block's last beat
    for index in range(24):
        send(last)
        ring_cycle = (CORE_FIRST + (last - 30 + index) * CORE_PERIOD) // RING_PERIOD
        stimulus.ring_write(ring_cycle, index * 10 + 3)
        last += 48 + index % 3
    stimulus.cycles = last + bme.LATENCY + 10
    return stimulus


def case_core_reset(columns):
    stimulus = Stimulus("core_reset", 88, columns,
                        "Core resets in mid-traffic with both loader buses valid, then a header in the first cycle after, "
                        "and four-cycle resets falling from 5 ns to 40 ns after a ring write.")
    stimulus.fill_window()
    stimulus.ring_write(5, 70)
    bucket = 0x0A5
    stimulus.used_buckets.add(bucket)
    stimulus.insert(0, bucket, 0x1357, 25, 25)
    stimulus.insert(1, bucket, 0x1357, 26, 27)
    block_hash = stimulus.block_hash(bucket, 0x1357)

    def send(last, colocated=(24, 24)):
        return stimulus.send_block(last - 8, block_hash, colocated,
                               stimulus.compose(stimulus.near((25, 25)), stimulus.near((26, 27))))

    last = 1250
    send(last)
    send(last + 48)
    send(last + 96)
    # reset while one block is in refinement, one in pairing and loader beats are queued
    reset_at = last + 96 + 20
    stimulus.rst_n[reset_at] = 0
    stimulus.rst_n[reset_at + 6] = 1
    for index in range(12):
        stimulus.write_segment(index % 2, 25 + index // 2, 1 + index % 3, not_before=last + 96 + 3)
    for index in range(3):
        stimulus.insert(index % 2, stimulus.fresh_bucket(), 0x1111 * index, 5, 5, not_before=reset_at - 2)
    first_free = reset_at + 6 + 2
    stimulus.send_block(first_free, block_hash, (24, 24), stimulus.compose((25, 25), (26, 27)))
    # after the clear: hits again and the lambda is 16
    stimulus.insert(0, bucket, 0x1357, 25, 25, not_before=first_free)
    stimulus.insert(1, bucket, 0x1357, 26, 27, not_before=first_free)
    last = first_free + 8 + 300
    send(last)
    send(last + 48)
    # a reset that ends just before a result is driven, and one in the slot of a result
    last += 96
    send(last)
    stimulus.rst_n[last + 56] = 0
    stimulus.rst_n[last + 61] = 1
    last += 300
    stimulus.insert(0, bucket, 0x1357, 25, 25, not_before=last - 250)
    stimulus.insert(1, bucket, 0x1357, 26, 27, not_before=last - 250)
    send(last)
    stimulus.rst_n[last + 58] = 0
    stimulus.rst_n[last + 62] = 1
    last += 350
    stimulus.insert(0, bucket, 0x1357, 25, 25, not_before=last - 250)
    send(last)
    # a short reset in the middle of a table insert and a window write burst
    last += 48
    for index in range(6):
        stimulus.write_segment(1, 40 + index, 3, not_before=last - 4)
    stimulus.insert(1, bucket, 0x2468, 70, 30, not_before=last + 2)
    stimulus.rst_n[last + 3] = 0
    stimulus.rst_n[last + 7] = 1
    last += 330
    send(last)

    # four-cycle resets from 5 ns to 40 ns after a write
    last = lambda_reset_sweep(stimulus, last + bme.LATENCY, 4, 100, send)
    stimulus.cycles = last + bme.LATENCY + 10
    return stimulus


def case_ring_reset(columns):
    stimulus = Stimulus("ring_reset", 99, columns,
                        "Ring resets in mid transfer and with packets in the stage, and packets in the first cycle after, "
                        "also with clk at one edge in 40 ns and with clk stopped.")
    stimulus.fill_window()
    bucket = stimulus.fresh_bucket()
    stimulus.insert(0, bucket, 0x9999, 60, 30)
    stimulus.insert(1, bucket, 0x9999, 64, 33)
    block_hash = stimulus.block_hash(bucket, 0x9999)

    def send(last):
        stimulus.send_block(last - 8, block_hash, (60, 30), stimulus.compose(stimulus.near((60, 30)), stimulus.near((64, 33))))

    # lambda 44 crosses, then a ring reset with packets in the stage: the core keeps 44
    stimulus.ring_write(8, 44)
    for ring_cycle in range(20, 26):
        stimulus.packets[ring_cycle] = (1, bme.ring_word(ring_cycle % 4 + 1, ring_cycle))
    stimulus.rst_ring_n[24] = 0
    stimulus.rst_ring_n[27] = 1
    stimulus.packets[29] = (1, bme.ring_word(2, 0xA1))
    stimulus.ring_write(30, 45)
    stimulus.ring_write(31, 46)
    last = 1250
    send(last)
    # ring reset right after a write: the core has seen the request and still copies the shadow
    ring_cycle = (CORE_FIRST + last * CORE_PERIOD) // RING_PERIOD + 5
    stimulus.ring_write(ring_cycle, 51)
    stimulus.ring_write(ring_cycle + 1, 52)
    stimulus.rst_ring_n[ring_cycle] = 0
    stimulus.rst_ring_n[ring_cycle + 3] = 1
    stimulus.ring_write(ring_cycle + 5, 53)
    send(last + 95)
    last += 200
    send(last)
    # a core reset holds a transfer open; a ring reset then drops it and the pending write
    core_low = last + 80
    stimulus.rst_n[core_low] = 0
    stimulus.rst_n[core_low + 200] = 1
    ring_cycle = (CORE_FIRST + (core_low + 20) * CORE_PERIOD) // RING_PERIOD
    stimulus.ring_write(ring_cycle, 61)
    stimulus.ring_write(ring_cycle + 3, 62)
    stimulus.rst_ring_n[ring_cycle + 6] = 0
    stimulus.rst_ring_n[ring_cycle + 9] = 1
    stimulus.ring_write(ring_cycle + 9, 63, hop=1)
    stimulus.insert(0, bucket, 0x9999, 60, 30, not_before=core_low + 200)
    stimulus.insert(1, bucket, 0x9999, 64, 33, not_before=core_low + 200)
    last = core_low + 200 + 300
    send(last)
    stimulus.ring_write((CORE_FIRST + (last + 5) * CORE_PERIOD) // RING_PERIOD, 64)
    last += 80
    send(last)
    # A ring reset while the acknowledge is on its way back. The write after the reset waits for the open
    # transfer, so each write before it must find the one before closed.
    for lag in (2, 3, 4):
        ring_cycle = (CORE_FIRST + (last + 10) * CORE_PERIOD) // RING_PERIOD
        stimulus.ring_write(ring_cycle, 70 + lag)
        stimulus.rst_ring_n[ring_cycle + lag - 2] = 0
        stimulus.rst_ring_n[ring_cycle + lag + 1] = 1
        stimulus.ring_write(ring_cycle + lag + 3, 80 + lag)
        stimulus.expect(lambda ring_cycle=ring_cycle: stimulus.trace.ring_events[ring_cycle]["write"],
                        f"write {70 + lag} starts a transfer")
        last += 160
        send(last)

    # Overlapping resets with the core's acknowledge held high, and clk stopped from the cycle in which rst_n
    # rises. The held acknowledge keeps the transfer open after the node's reset, so write 91 in the first
    # ring cycle after it waits, and 92 within three ring cycles of rst_n rising takes its place. They wait
    # until the core has had its first edge after the reset, copied 16 and dropped the acknowledge.
    plan = planned_timeline(stimulus)
    ring_cycle = ring_cycle_after(plan, plan.core_edge(last + bme.LATENCY))
    stimulus.ring_write(ring_cycle, 90)
    core_low = cycle_changing_from(plan, plan.ring_edge(ring_cycle) + 12000)
    stimulus.rst_n[core_low] = 0
    stimulus.rst_ring_n[ring_cycle + 5] = 0
    stimulus.rst_ring_n[ring_cycle + 8] = 1
    seen_high = ring_cycle + 12
    core_high = cycle_changing_from(plan, plan.ring_edge(seen_high) - 1100)
    stimulus.rst_n[core_high] = 1
    stimulus.clock_schedule[core_high] = 0
    stimulus.insert(0, bucket, 0x9999, 60, 30, not_before=core_high)
    stimulus.insert(1, bucket, 0x9999, 64, 33, not_before=core_high)
    first_after = ring_cycle + 10
    stimulus.ring_write(first_after, 91)
    waiting = seen_high + 2
    stimulus.ring_write(waiting, 92)
    resume = cycle_with_edge_from(plan, plan.ring_edge(waiting) + 25000)
    stimulus.clock_schedule[resume] = 1

    def held_open(edge, held):
        events = stimulus.trace.ring_events[edge]
        return (events["ack_sync"], events["core_held"], events["request"], events["pending"]) == (1, held, 0, True)
    stimulus.expect(lambda: stimulus.trace.ring_events[first_after - 1]["init"],
                    "the node initializes up to the ring cycle before write 91")
    stimulus.expect(lambda: held_open(first_after, 1), "write 91 waits for the acknowledge held through "
                    "overlapping resets while the node sees the core in reset")
    stimulus.expect(lambda: held_open(waiting, 0), "write 92 waits once the node sees the core out of reset")

    def waits_while_stopped():
        timeline = stimulus.trace.timeline
        events = stimulus.trace.ring_events
        stopped = range(waiting + 1, ring_cycle_after(timeline, timeline.core_edge(resume)))
        return len(stopped) >= 2 and all((events[m]["request"], events[m]["ack_sync"]) == (0, 1) for m in stopped)
    stimulus.expect(waits_while_stopped, "write 92 waits while clk is stopped")
    last = resume + 12
    send(last)
    stimulus.expect_result(last, lambda fields: fields["lambda"] == bme.LAMBDA_RESET,
                           "lambda 16 from the first edge after the reset until the waiting write crosses")
    last += 48
    send(last)
    stimulus.expect_result(last, lambda fields: fields["lambda"] == 92, "then the newest waiting write")

    # clk at 40 ns, then stopped, against the ring clock
    last = ring_reset_with_slow_clock(stimulus, last + bme.LATENCY, send, (1, 3, 5, 7, 9, 11), 3000, 200)
    last = ring_reset_with_slow_clock(stimulus, last + bme.LATENCY, send, (0, 2, 4), 8000, 220, stopped=True)
    stimulus.cycles = last + bme.LATENCY + 10
    return stimulus


def case_long_reset(columns):
    stimulus = Stimulus("long_reset", 111, columns,
                        "Two ring writes during a long core reset, writes into an open transfer, twenty-cycle "
                        "resets falling from 5 ns to 40 ns after a ring write, a write waiting for an "
                        "acknowledge held through a core reset, and one just after that transfer closes.")
    stimulus.fill_window()
    bucket = stimulus.fresh_bucket()
    stimulus.insert(0, bucket, 0x2020, 80, 12)
    stimulus.insert(1, bucket, 0x2020, 82, 10)
    block_hash = stimulus.block_hash(bucket, 0x2020)

    def send(last):
        stimulus.send_block(last - 8, block_hash, (80, 12), stimulus.compose(stimulus.near((80, 12)), stimulus.near((82, 10))))

    stimulus.ring_write(8, 30)
    last = 1250
    send(last)
    core_low = last + 70
    stimulus.rst_n[core_low] = 0
    stimulus.rst_n[core_low + 250] = 1
    ring_cycle = (CORE_FIRST + (core_low + 10) * CORE_PERIOD) // RING_PERIOD
    stimulus.ring_write(ring_cycle, 101)
    stimulus.ring_write(ring_cycle + 8, 102)
    stimulus.ring_write(ring_cycle + 9, 103, hop=1)
    stimulus.insert(0, bucket, 0x2020, 80, 12, not_before=core_low + 250)
    stimulus.insert(1, bucket, 0x2020, 82, 10, not_before=core_low + 250)
    first_free = core_low + 250 + 2
    stimulus.send_block(first_free, block_hash, (80, 12), stimulus.compose((80, 12), (82, 10)))
    last = first_free + 8 + 48
    send(last)
    last += 300
    send(last)
    # the same with the core released between the two writes
    core_low = last + 70
    stimulus.rst_n[core_low] = 0
    stimulus.rst_n[core_low + 40] = 1
    ring_cycle = (CORE_FIRST + (core_low + 5) * CORE_PERIOD) // RING_PERIOD
    stimulus.ring_write(ring_cycle, 111)
    stimulus.ring_write(ring_cycle + 4, 112)
    stimulus.ring_write(ring_cycle + 5, 113)
    stimulus.insert(0, bucket, 0x2020, 80, 12, not_before=core_low + 40)
    stimulus.insert(1, bucket, 0x2020, 82, 10, not_before=core_low + 40)
    last = core_low + 40 + 300
    for _ in range(3):
        send(last)
        last += 48

    # twenty-cycle resets from 5 ns to 40 ns after a write
    last = lambda_reset_sweep(stimulus, last - 48 + bme.LATENCY, 20, 150, send)

    # a write into a transfer held open through a core reset, and one just after it closes
    last = write_into_held_transfer(stimulus, last + bme.LATENCY, send, 201, 202)
    last = write_after_held_transfer(stimulus, last + bme.LATENCY, send, 203, 204)
    stimulus.cycles = last + bme.LATENCY + 10
    return stimulus


def case_cold_start(columns):
    stimulus = Stimulus("cold_start", 122, columns,
                        "Lambda written in ring mode before clk runs; clk then starts with rst_n low for four cycles.")
    start = 120
    stimulus.clock_schedule = {0: 0, start: 1}
    stimulus.rst_n = {0: 0, start + 4: 1}
    stimulus.ring_write(6, 123)
    stimulus.fill_window()
    bucket = stimulus.fresh_bucket()
    stimulus.insert(0, bucket, 0x3131, 15, 40)
    stimulus.insert(1, bucket, 0x3131, 17, 43)
    block_hash = stimulus.block_hash(bucket, 0x3131)
    last = start + 1250
    for index in range(3):
        stimulus.send_block(last - 8, block_hash, (16, 41), stimulus.compose(stimulus.near((15, 40)), stimulus.near((17, 43))))
        last += 48
    stimulus.ring_write((CORE_FIRST + last * CORE_PERIOD) // RING_PERIOD, 124)
    last += 48
    stimulus.send_block(last - 8, block_hash, (16, 41), stimulus.compose(stimulus.near((15, 40)), stimulus.near((17, 43))))
    stimulus.cycles = last + bme.LATENCY + 10
    return stimulus


def case_window_race(columns):
    stimulus = Stimulus("window_race", 133, columns,
                        "Window writes racing a block's reads: rows written between the pairing and refinement reads, "
                        "then writes at and around slots 17 to 21, at the full block rate, behind a full loader queue, "
                        "against table operations, in the would-be gap of a dropped block and across core resets, "
                        "and the window-change flag they set.")
    stimulus.fill_window()
    stimulus.ring_write(5, 12)
    last = 1250
    for index in range(36):
        bucket = stimulus.fresh_bucket()
        check = stimulus.random.randrange(1 << 16)
        place0 = (stimulus.random.randint(8, 110), stimulus.random.randint(2, 54))
        place1 = (stimulus.random.randint(8, 110), stimulus.random.randint(2, 54))
        stimulus.insert(0, bucket, check, *place0)
        stimulus.insert(1, bucket, check, *place1)
        stimulus.send_block(last - 8, stimulus.block_hash(bucket, check), place0,
                        stimulus.compose(stimulus.near(place0), stimulus.near(place1)))
        mode = index % 6
        rows = []
        for ref, place in ((0, place0), (1, place1)):
            for row in range(place[1] - 1, place[1] + 9):
                for segment in {max(0, place[0] - 3) // 16, min(127, place[0] + 10) // 16}:
                    rows.append((ref, row % 64, segment))
        stimulus.random.shuffle(rows)
        if mode == 0:
            first, count = last - 3, 12
        elif mode == 1:
            first, count = last + 1, 8
        elif mode == 2:
            first, count = last + 16, 6
        elif mode == 3:
            first, count = last + 20, 3
        elif mode == 4:
            first, count = last + 21, 2
        else:
            first, count = last - 1, 40
        for ref, row, segment in rows[:count]:
            pixels = [stimulus.random.randrange(256) for _ in range(16)]
            stimulus.write_segment(ref, row, segment, pixels, not_before=first)
        last += 48 if mode != 5 else 96

    # Reference 1 rows rewritten at slots 17 to 21, after the pairing reads took phase A's fixed side and
    # before the refinement reads. Phase B's centre then no longer scores phase A's winner cost. Noise in
    # the rewritten rows always leaves phase B above phase A. When the block is made from the rewritten
    # rows instead, phase B mostly ends below.
    last += 150
    better = []
    for index in range(16):
        bucket = stimulus.fresh_bucket()
        check = stimulus.random.randrange(1 << 16)
        place0 = (stimulus.random.randint(8, 110), stimulus.random.randint(2, 50))
        place1 = (stimulus.random.randint(8, 110), stimulus.random.randint(2, 50))
        stimulus.insert(0, bucket, check, *place0, not_before=last - 200)
        stimulus.insert(1, bucket, check, *place1, not_before=last - 200)
        segment = (place1[0] + 4) // 16
        worse = index % 2 == 0
        if worse:
            pixels = stimulus.compose(place0, place1, noise=1)
        for row in range(place1[1] + 1, place1[1] + 6):
            if worse:
                written = [stimulus.random.randrange(256) for _ in range(16)]
            else:
                written = [(pixel + 97) % 256 for pixel in stimulus.image[1][row][16 * segment:16 * segment + 16]]
            stimulus.write_segment(1, row, segment, written, not_before=last + 15)
        if not worse:
            pixels = stimulus.compose(place0, place1, noise=1)
        stimulus.send_block(last - 8, stimulus.block_hash(bucket, check), place0, pixels)
        if worse:
            stimulus.expect_result(last, lambda fields: fields["cost"] > fields["cost_a"],
                                   "noise in reference 1 rows leaves phase B above phase A")
        else:
            better.append(last)
        last += 48
    stimulus.expect(lambda: 2 * sum(stimulus.results[end]["cost"] < stimulus.results[end]["cost_a"]
                                    for end in better) >= len(better),
                    "rewritten reference 1 rows move phase B below phase A in at least half of the blocks")
    return window_change_groups(stimulus, last + 150)


# The flag's groups share window_race's run, since the bench takes at most
# twelve runs.
def window_change_groups(stimulus, last):
    bucket = stimulus.fresh_bucket()
    stimulus.insert(0, bucket, 0x5A5A, 30, 10)
    stimulus.insert(1, bucket, 0x5A5A, 33, 12)
    block_hash = stimulus.block_hash(bucket, 0x5A5A)

    # Slots are written out rather than taken from the model, so that a change of the model's schedule
    # fails the checks below instead of moving the writes with it
    first, last_slot = 17, 21

    def send(last, flag, writes, header=None, colocated=(31, 11), pixels=None):
        """A block ending at edge last whose writes from edge last to its result are exactly writes."""
        if pixels is None:
            pixels = stimulus.compose(stimulus.near((30, 10)), stimulus.near((33, 12)))
        stimulus.send_block(last - 8 if header is None else header, block_hash, colocated, pixels)
        stimulus.outcomes.append((last, True))
        wanted = set(writes)
        stimulus.expect(lambda: {edge for edge in stimulus.write_edges if last <= edge < last + bme.LATENCY} == wanted,
                        f"block ending at edge {last}: pixel writes at edges {sorted(wanted)}")
        stimulus.expect_result(last, lambda fields: fields["window_change"] == flag, f"window change flag {flag}")

    def write(edge, not_before=None):
        """A segment written at edge, offered one edge before unless told otherwise."""
        ref, row, segment = stimulus.random.randrange(2), stimulus.random.randrange(32, 64), stimulus.random.randrange(8)
        pixels = [stimulus.random.randrange(256) for _ in range(16)]
        item = stimulus.write_segment(ref, row, segment, pixels, not_before=edge - 1 if not_before is None else not_before)
        stimulus.expect(lambda: item.written == edge, f"pixel write at edge {edge}")
        return item

    # One write at each boundary, then one at every edge of the window
    for offsets in ((first,), (last_slot,), tuple(range(first, last_slot + 1))):
        for offset in offsets:
            write(last + offset)
        send(last, 1, [last + offset for offset in offsets])
        last += 120

    # Nearest free edges outside: L itself, L - 1, and L + 32 after the refinement reads
    for offset in (0, -1, 32):
        write(last + offset)
        send(last, 0, [last + offset] if offset >= 0 else [])
        last += 120

    # Two entries offered at slots 22 and 23 wait out the refinement reads and drain at L + 32 and L + 33
    write(last + 32, not_before=last + 22)
    write(last + 33, not_before=last + 23)
    send(last, 0, [last + 32, last + 33])
    last += 120

    # Full rate. Blocks 48 apart take the two slot counters in turn, so this pattern has a flagged block
    # before and after an unflagged one on each counter. Unflagged blocks get a write at their own L, with
    # the previous block at slot 48, and one at slot 40.
    pattern = (1, 0, 0, 1, 0, 1, 1, 0, 1)
    inside = iter((18, 19, 20, 17, 21))
    for index, flag in enumerate(pattern):
        if flag:
            writes = [last + next(inside)]
        else:
            writes = [last, last + 40] if index else [last + 40]
        for edge in writes:
            write(edge)
        send(last, flag, writes + ([last + 48] if index + 1 < len(pattern) and not pattern[index + 1] else []))
        last += 48
    last += 72

    # Full queue: two entries taken at L + 10 and L + 11 drop the ready, and the slot 17 write lets a third
    # and fourth in, so all four drain at L + 17 to L + 20
    held = [write(last + slot, not_before=last + 10) for slot in range(first, first + 4)]
    stimulus.expect(lambda last=last: [item.taken for item in held] == [last + 10, last + 11, last + 18, last + 19],
                    "full loader queue taken at L + 10, L + 11, L + 18 and L + 19")
    stimulus.expect(lambda last=last: all(stimulus.trace.core_outputs[cycle]["pix_ready"] == 0
                                          for cycle in range(last + 12, last + first + 1)),
                    "win_pix_ready low from L + 12 to L + 17")
    send(last, 1, [last + slot for slot in range(first, first + 4)])
    last += 120

    # Table insert reading at L + 17 and writing at L + 19, then a clear writing its words from L + 17
    def taken_at(item, edge):
        stimulus.expect(lambda: item.taken == edge, f"table operation taken at edge {edge}")

    taken_at(stimulus.insert(1, stimulus.fresh_bucket(), 0x1234, 50, 20, not_before=last + 16), last + 16)
    send(last, 0, [])
    last += 120
    taken_at(stimulus.clear(0, not_before=last + 16), last + 16)
    send(last, 0, [])
    last += bme.TABLE_WORDS + 80

    # Write in the would-be gap of a block that the accept rule drops. The block ending at A + 20 starts no
    # slot counter, so the write at A + 40 (its slot 20, A's slot 40) flags neither A nor the block at A + 48.
    accepted = last
    stray = write(accepted + 40)
    send(accepted, 0, [accepted + 40])
    refused = accepted + 20
    stimulus.send_block(refused - 8, block_hash, (31, 11), stimulus.compose((30, 10), (33, 12)))
    stimulus.outcomes.append((refused, False))
    stimulus.expect(lambda: stray.written - refused in range(first, last_slot + 1),
                    "write at a slot from 17 to 21 of the dropped block")
    last = accepted + 48
    send(last, 0, [])
    last += 120

    # Core reset between a flagged write and its result, in refinement, then a block in the first cycle after.
    # The result never comes, and the next block must not inherit the flag.
    dropped = last
    write(dropped + 18)
    stimulus.outcomes.append((dropped, True))
    stimulus.expect(lambda: dropped not in stimulus.results, "no result from a block dropped by a core reset")
    core_low = dropped + 30
    stimulus.rst_n[core_low] = 0
    stimulus.rst_n[core_low + 5] = 1
    stimulus.send_block(dropped - 8, block_hash, (31, 11), stimulus.compose((30, 10), (33, 12)))
    header = core_low + 5 + 2
    last = header + 8
    send(last, 0, [], header=header)
    last += 150

    # Core reset whose first edge is the one that would write the queue head. The segment taken at L + 16,
    # during the last pairing read, is dropped at L + 17. The block after the reset pairs at its colocated
    # position, since the table is being cleared, and must read the old row there.
    cut = last
    stimulus.outcomes.append((cut, True))
    stimulus.expect(lambda: cut not in stimulus.results, "no result from a block dropped at slot 17")
    stimulus.send_block(cut - 8, block_hash, (31, 11), stimulus.compose((30, 10), (33, 12)))
    core_low = cut + 15
    stimulus.rst_n[core_low] = 0
    stimulus.rst_n[core_low + 4] = 1
    stimulus.expect(lambda: [stimulus.trace.core_events[edge]["reset"] for edge in (cut + 16, cut + 17)] == [False, True],
                    "first reset edge at L + 17")

    # Lost segment, in row 3 of the next block's reference 0 rows. The reset drops the write, so the image
    # gets the old pixels back.
    colocated = (66, 20)
    row, segment, start = colocated[1] + 3, colocated[0] // 16, colocated[0] % 16
    pixels = stimulus.compose(colocated, colocated)
    old = stimulus.image[0][row][16 * segment:16 * segment + 16]
    new = [(pixel + 97) % 256 for pixel in old]
    lost = stimulus.write_segment(0, row, segment, new, not_before=cut + 16)
    stimulus.image[0][row][16 * segment:16 * segment + 16] = old
    stimulus.expect(lambda: (lost.taken, lost.written) == (cut + 16, None), "segment taken at L + 16 and never written")

    def row_sad(line):
        return sum(abs(pixel - wanted) for pixel, wanted in zip(line[start:start + 8], pixels[3]))

    stimulus.expect(lambda: row_sad(old) != row_sad(new), "the lost segment would change the pairing SAD of reference 0")
    header = core_low + 4 + 2
    last = header + 8
    send(last, 0, [], header=header, colocated=colocated, pixels=pixels)
    stimulus.expect_result(last, lambda fields: (fields["hits0"], fields["hits1"]) == (0, 0), "no hits while the table clears")
    last += 150

    # The same with the reset edges from L + 58, so the result register is never loaded. The first block after
    # has a write of its own and the one after it none.
    late = last
    write(late + 21)
    stimulus.outcomes.append((late, True))
    stimulus.expect(lambda: late not in stimulus.results, "no result from a block dropped at slot 58")
    stimulus.send_block(late - 8, block_hash, (31, 11), stimulus.compose((30, 10), (33, 12)))
    core_low = late + 56
    stimulus.rst_n[core_low] = 0
    stimulus.rst_n[core_low + 4] = 1
    header = core_low + 4 + 2
    last = header + 8
    write(last + 20)
    send(last, 1, [last + 20], header=header)
    last += 48
    send(last, 0, [])
    stimulus.cycles = last + bme.LATENCY + 10
    return stimulus


CASES_BY_NAME = {
    "workload": case_workload,
    "traffic": case_traffic,
    "ties": case_ties,
    "edges": case_edges,
    "table": case_table,
    "drops": case_drops,
    "ring": case_ring,
    "core_reset": case_core_reset,
    "ring_reset": case_ring_reset,
    "long_reset": case_long_reset,
    "cold_start": case_cold_start,
    "window_race": case_window_race,
}


# Timeline and files

def choose_ring_offset(stimulus, core_cycles):
    """First ring offset from 6 ns on at which no ring edge meets a core edge or an rst_n change."""
    probe = bme.Timeline(core_cycles, CORE_PERIOD, CORE_FIRST, RING_PERIOD, 6000)
    busy = {probe.core_edge(n) for n in range(core_cycles) if stimulus.clock(n)}
    busy |= {probe.core_change(n) for n in stimulus.rst_n}
    for offset in range(first_ring_offset(stimulus), 16000):
        timeline = bme.Timeline(core_cycles, CORE_PERIOD, CORE_FIRST, RING_PERIOD, offset)
        if all(timeline.ring_edge(m) not in busy for m in range(timeline.ring_cycles)):
            return timeline
    raise bme.ModelError(f"{stimulus.name}: no ring offset avoids the core edges")


def header(stimulus, kind):
    return [f"# {stimulus.name}.{kind}: generated by model/gen_cases.py from model/bme_model.py; do not edit",
            f"# SAD_COLUMNS {stimulus.columns}, seed {stimulus.seed}. {stimulus.description}"]


def core_lines(stimulus, trace):
    """Lines of NAME.core, in cycle order, each written when its values change.

    t cycles period first_edge ring_period ring_first_edge ring_cycles (ps, decimal)
    c n on, r n rst_n, b n valid first data, p n valid addr data, h n valid data (inputs from cycle n on)
    j n judged, y n win_pix_ready win_hash_ready (expected from cycle n on)
    v n res_data (res_valid expected in cycle n only), l n (edge n is the last beat of a block with a result)
    s from to (cycles of the sustained part, for the block interval)
    """
    timeline = trace.timeline
    lines = header(stimulus, "core")
    lines.append(f"t {timeline.core_cycles} {timeline.core_period} {timeline.core_first} "
                 f"{timeline.ring_period} {timeline.ring_first} {timeline.ring_cycles}")
    previous = {}

    def changed(key, value):
        if previous.get(key) == value:
            return False
        previous[key] = value
        return True

    for n, pins in enumerate(trace.core_pins):
        if changed("clock", trace.core_clock[n]):
            lines.append(f"c {n} {trace.core_clock[n]}")
        if stimulus.steady and n == stimulus.steady[0]:
            lines.append(f"s {stimulus.steady[0]} {stimulus.steady[1]}")
        if changed("rst_n", pins.rst_n):
            lines.append(f"r {n} {pins.rst_n}")
        if changed("blk", (pins.blk_valid, pins.blk_first, pins.blk_data)) or pins.blk_valid:
            lines.append(f"b {n} {pins.blk_valid} {pins.blk_first} {pins.blk_data:x}")
        if changed("pix", (pins.pix_valid, pins.pix_addr, pins.pix_data)):
            lines.append(f"p {n} {pins.pix_valid} {pins.pix_addr:x} {pins.pix_data:x}")
        if changed("hash", (pins.hash_valid, pins.hash_data)):
            lines.append(f"h {n} {pins.hash_valid} {pins.hash_data:x}")
        outputs = trace.core_outputs[n]
        if changed("judged", outputs is not None):
            lines.append(f"j {n} {int(outputs is not None)}")
        if outputs is not None:
            if changed("ready", (outputs["pix_ready"], outputs["hash_ready"])):
                lines.append(f"y {n} {outputs['pix_ready']} {outputs['hash_ready']}")
            if outputs["res_valid"]:
                lines.append(f"v {n} {outputs['res_data']:x}")
            elif outputs["res_data"]:
                raise bme.ModelError("res_data is not zero without res_valid")
        happened = trace.core_events[n]
        if happened and happened["accepted"] is not None and happened["accepted"].fields is not None:
            lines.append(f"l {n}")
    return lines


def ring_lines(stimulus, trace):
    """Lines of NAME.ring: r m rst_ring_n, i m valid data, j m judged, o m valid data (expected), from ring cycle m on."""
    lines = header(stimulus, "ring")
    previous = {}
    for m, pins in enumerate(trace.ring_pins):
        if previous.get("rst") != pins.rst_ring_n:
            previous["rst"] = pins.rst_ring_n
            lines.append(f"r {m} {pins.rst_ring_n}")
        if previous.get("in") != (pins.valid, pins.data):
            previous["in"] = (pins.valid, pins.data)
            lines.append(f"i {m} {pins.valid} {pins.data:x}")
        outputs = trace.ring_outputs[m]
        if previous.get("judged") != (outputs is not None):
            previous["judged"] = outputs is not None
            lines.append(f"j {m} {int(outputs is not None)}")
        if outputs is not None and previous.get("out") != (outputs["valid"], outputs["data"]):
            previous["out"] = (outputs["valid"], outputs["data"])
            lines.append(f"o {m} {outputs['valid']} {outputs['data']:x}")
    return lines


def dump(trace, folder, name):
    """Expected outputs of every cycle, one hex line each, for comparing with a waveform."""
    folder.mkdir(parents=True, exist_ok=True)
    timeline = trace.timeline
    (folder / f"{name}.param").write_text(f"{timeline.core_period} {timeline.core_first} "
                                          f"{timeline.ring_period} {timeline.ring_first}\n")
    with open(folder / f"{name}.core.hex", "w") as out:
        for outputs in trace.core_outputs:
            if outputs is None:
                out.write("0" * 33 + "\n")
            else:
                flags = 8 | outputs["res_valid"] << 2 | outputs["pix_ready"] << 1 | outputs["hash_ready"]
                out.write(f"{flags:x}{outputs['res_data']:032x}\n")
    with open(folder / f"{name}.ring.hex", "w") as out:
        for outputs in trace.ring_outputs:
            value = 0 if outputs is None else 1 << 13 | outputs["valid"] << 12 | outputs["data"]
            out.write(f"{value:04x}\n")


def summary(stimulus, trace):
    results = [happened["result"].fields for happened in trace.core_events if happened and happened["result"]]
    hits = {}
    for fields in results:
        key = f"{fields['hits0']}{fields['hits1']}"
        hits[key] = hits.get(key, 0) + 1
    offsets = {(fields["dxa"], fields["dya"]) for fields in results} | {(fields["dxb"], fields["dyb"]) for fields in results}
    lambdas = sorted({fields["lambda"] for fields in results})
    slots = sum(fields["slot0"] + fields["slot1"] for fields in results)
    flags = sum(fields["window_change"] for fields in results)
    return (f"{len(results)} results, hits {dict(sorted(hits.items()))}, {len(offsets)} offsets, "
            f"slot 1 won {slots} times, window change {flags}, "
            f"lambdas {lambdas[:12]}{'...' if len(lambdas) > 12 else ''}")


def match_writes(stimulus, trace):
    """Edge at which each loader beat reached its SRAM, following the queue through the model's trace."""
    taken = {item.taken: item for item in stimulus.pix.items if item.taken is not None}
    queue = deque()
    for cycle, happened in enumerate(trace.core_events):
        if not happened:
            continue
        if happened["reset"]:
            queue.clear()
            continue
        if happened["written"]:
            item = queue.popleft()
            if (item.address, item.data) != happened["written"]:
                raise bme.ModelError(f"{stimulus.name}: edge {cycle} writes a beat out of order")
            item.written = cycle
            stimulus.write_edges.add(cycle)
        if happened["pix_taken"]:
            queue.append(taken[cycle])


def build(name, columns, out, dump_folder=None):
    stimulus = CASES_BY_NAME[name](columns)
    if stimulus.cycles >= CYCLE_LIMIT:
        raise bme.ModelError(f"{name}: {stimulus.cycles} core cycles, the limit is {CYCLE_LIMIT}")
    timeline = choose_ring_offset(stimulus, stimulus.cycles)
    trace = bme.simulate(stimulus, timeline, columns)
    # Blocks count their edges, which lag the cycles wherever clk stops
    cycle_of_edge = {happened["edge"]: cycle for cycle, happened in enumerate(trace.core_events) if happened}
    stimulus.results = {cycle_of_edge[happened["result"].last]: happened["result"].fields
                        for happened in trace.core_events if happened and happened["result"]}
    stimulus.trace = trace
    match_writes(stimulus, trace)
    for condition, text in stimulus.checks:
        if not condition():
            raise bme.ModelError(f"{name}: the run did not do what it is for: {text}")
    for last, condition, text in stimulus.result_checks:
        if last not in stimulus.results or not condition(stimulus.results[last]):
            raise bme.ModelError(f"{name}: the run did not do what it is for: {text} (block ending at cycle {last})")
    for cycle, accepted in stimulus.outcomes:
        happened = trace.core_events[cycle]
        if not happened or happened["completed"] is None or (happened["accepted"] is not None) != accepted:
            raise bme.ModelError(f"{name}: the block ending at cycle {cycle} was not {'taken' if accepted else 'dropped'}")
    out.mkdir(parents=True, exist_ok=True)
    core = core_lines(stimulus, trace)
    ring = ring_lines(stimulus, trace)
    (out / f"{name}.core").write_text("\n".join(core) + "\n")
    (out / f"{name}.ring").write_text("\n".join(ring) + "\n")
    if dump_folder:
        dump(trace, Path(dump_folder), name)
    return stimulus, trace


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--columns", type=int, help="SAD_COLUMNS (default: from rtl/bme_pkg.sv)")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--dump", type=Path, help="also write the expected outputs of every cycle here")
    arguments = parser.parse_args()
    columns = bme.check_columns(arguments.columns) if arguments.columns else bme.sad_columns_from_package()
    for name in arguments.names or CASES_BY_NAME:
        stimulus, trace = build(name, columns, arguments.out, arguments.dump)
        size = sum((arguments.out / f"{name}.{kind}").stat().st_size for kind in ("core", "ring"))
        print(f"{name}: {trace.timeline.core_cycles} cycles, {size // 1024} KiB, {summary(stimulus, trace)}")


if __name__ == "__main__":
    main()
