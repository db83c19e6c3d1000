"""Bit-exact, cycle-exact model of Battambang-ME at its ports."""

import copy
import re
from collections import deque
from dataclasses import dataclass
from pathlib import Path

LATENCY = 60
BLOCK_INTERVAL = 48
LAMBDA_RESET = 16
MAX_X = 120
MAX_Y = 56
WINDOW_WIDTH = 128
WINDOW_ROWS = 64
SEGMENT_PIXELS = 16
TABLE_WORDS = 256
PAIRING_READS = range(1, 17)
REFINE_READS = range(22, 32)
WINDOW_CHANGE = range(PAIRING_READS[-1] + 1, REFINE_READS[0])
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "bme_pkg.sv"


class ModelError(Exception):
    """The stimulus makes an output depend on a value that the specification leaves undefined."""


# Three-valued logic of the crossing flops: 0, 1, or None for a power-up value

def logic_not(value):
    return None if value is None else 1 - value


def logic_and(*values):
    if 0 in values:
        return 0
    return None if None in values else 1


def logic_or(*values):
    if 1 in values:
        return 1
    return None if None in values else 0


def choose(select, high, low):
    """A multiplexer whose output is known while both inputs agree, whatever the select."""
    if select is None:
        return high if high == low else None
    return high if select else low


def sad_columns_from_package(path=PACKAGE):
    match = re.search(r"\bSAD_COLUMNS\s*=\s*(\d+)\s*;", Path(path).read_text())
    if not match:
        raise ModelError(f"no SAD_COLUMNS in {path}")
    return check_columns(int(match[1]))


def check_columns(columns):
    if not 3 <= columns <= 7:
        raise ModelError(f"SAD_COLUMNS {columns} is outside 3 to 7")
    return columns


# Bus formats

def header_beat(block_hash, x, y, position):
    return (block_hash & 0xFFFFFFFF) | (x & 0x7F) << 32 | (y & 0x3F) << 40 | (position & 0xFFFF) << 48


def row_beat(pixels):
    return sum((pixel & 0xFF) << (8 * column) for column, pixel in enumerate(pixels))


def window_address(ref, row, segment):
    return ref << 9 | row << 3 | segment


def segment_word(pixels):
    return sum((pixel & 0xFF) << (8 * index) for index, pixel in enumerate(pixels))


def insert_operation(ref, bucket, check, x, y):
    return bucket | check << 9 | x << 25 | y << 32 | ref << 40


def clear_operation(ref):
    return ref << 40 | 1 << 41


def table_entry(check, x, y):
    return 1 << 31 | check << 15 | x << 8 | y << 2


def ring_word(hop, lam):
    return (hop & 0xF) << 8 | (lam & 0xFF)


# Result field map

RESULT_FIELDS = (
    ("position", 0, 16, False),
    ("mv0x", 16, 8, True),
    ("mv0y", 24, 7, True),
    ("mv1x", 31, 8, True),
    ("mv1y", 39, 7, True),
    ("cost", 46, 15, False),
    ("sad_bi", 61, 14, False),
    ("sad0", 75, 14, False),
    ("sad1", 89, 14, False),
    ("slot0", 103, 1, False),
    ("slot1", 104, 1, False),
    ("hits0", 105, 2, False),
    ("hits1", 107, 2, False),
    ("lambda", 109, 8, False),
    ("dxa", 117, 3, True),
    ("dya", 120, 2, True),
    ("dxb", 122, 3, True),
    ("dyb", 125, 2, True),
    ("window_change", 127, 1, False),
)


def pack_result(fields):
    word = 0
    for name, low, width, is_signed in RESULT_FIELDS:
        value = fields[name]
        lowest, highest = (-(1 << (width - 1)), (1 << (width - 1)) - 1) if is_signed else (0, (1 << width) - 1)
        if not lowest <= value <= highest:
            raise ModelError(f"result field {name} = {value} does not fit {width} bits")
        word |= (value & ((1 << width) - 1)) << low
    return word


def unpack_result(word):
    fields = {}
    for name, low, width, is_signed in RESULT_FIELDS:
        value = (word >> low) & ((1 << width) - 1)
        if is_signed and value >> (width - 1):
            value -= 1 << width
        fields[name] = value
    return fields


# Search arithmetic

def golomb_length(value):
    code = 2 * value - 1 if value > 0 else -2 * value
    return 2 * ((code + 1).bit_length() - 1) + 1


def vector_cost(lam, vectors):
    return (lam * sum(golomb_length(value) for value in vectors)) >> 2


def inside_window(x, y):
    return 0 <= x <= MAX_X and 0 <= y <= MAX_Y


def pairing_sad(rows, block):
    total = 0
    for row, block_row in zip(rows, block):
        if row is None or None in row:
            raise ModelError("pairing reads a window pixel that was never written")
        total += sum(abs(pixel - wanted) for pixel, wanted in zip(row, block_row))
    return total


def refine_phase(moving, fixed, block, centre, other, colocated, lam, columns, moving_ref):
    """Best (cost, sad_bi, dx, dy) of one phase; ties go to the lowest position index."""
    half = columns // 2
    best = None
    for index in range(3 * columns):
        dy = index // columns - 1
        dx = index % columns - half
        x = centre[0] + dx
        y = centre[1] + dy
        if not inside_window(x, y):
            continue
        sad = 0
        for row in range(8):
            moving_row = moving[row + dy + 1]
            fixed_row = fixed[row]
            block_row = block[row]
            for column in range(8):
                m = moving_row[column + dx + half]
                f = fixed_row[column]
                if m is None or f is None:
                    raise ModelError("refinement uses a window pixel that was never written")
                sad += abs(((m + f + 1) >> 1) - block_row[column])
        moved = (x - colocated[0], y - colocated[1])
        held = (other[0] - colocated[0], other[1] - colocated[1])
        vectors = moved + held if moving_ref == 0 else held + moved
        cost = sad + vector_cost(lam, vectors)
        if best is None or cost < best[0]:
            best = (cost, sad, dx, dy)
    return best


class Block:
    def __init__(self, header_edge, beat):
        self.header_edge = header_edge
        self.hash = beat & 0xFFFFFFFF
        self.colocated = (min((beat >> 32) & 0x7F, MAX_X), min((beat >> 40) & 0x3F, MAX_Y))
        self.position = (beat >> 48) & 0xFFFF
        self.rows = []
        self.candidates = None
        self.last = None
        self.lam = None
        self.pair_rows = [[[None] * 8 for _ in range(2)] for _ in range(2)]
        self.refine_rows = [[None] * 10 for _ in range(2)]
        self.best = None
        self.fields = None
        self.window_change = 0

    def pairing(self):
        self.best = []
        for ref in range(2):
            scores = [(pairing_sad(self.pair_rows[ref][slot], self.rows), slot)
                      for slot in range(len(self.candidates[ref]))]
            sad, slot = scores[0]
            if len(scores) == 2 and scores[1][0] < sad:
                sad, slot = scores[1]
            self.best.append((slot, sad, self.candidates[ref][slot]))

    def search(self, columns):
        (slot0, sad0, centre0), (slot1, sad1, centre1) = self.best
        half = columns // 2
        fixed_a = self.pair_rows[1][slot1]
        cost_a, _, dxa, dya = refine_phase(self.refine_rows[0], fixed_a, self.rows, centre0, centre1,
                                           self.colocated, self.lam, columns, 0)
        winner_a = (centre0[0] + dxa, centre0[1] + dya)
        fixed_b = [self.refine_rows[0][row + dya + 1][half + dxa:half + dxa + 8] for row in range(8)]
        cost_b, sad_b, dxb, dyb = refine_phase(self.refine_rows[1], fixed_b, self.rows, centre1, winner_a,
                                               self.colocated, self.lam, columns, 1)
        winner_b = (centre1[0] + dxb, centre1[1] + dyb)
        xc, yc = self.colocated
        self.fields = {
            "position": self.position,
            "mv0x": winner_a[0] - xc, "mv0y": winner_a[1] - yc,
            "mv1x": winner_b[0] - xc, "mv1y": winner_b[1] - yc,
            "cost": cost_b, "sad_bi": sad_b,
            "sad0": sad0, "sad1": sad1, "slot0": slot0, "slot1": slot1,
            "hits0": self.hits[0], "hits1": self.hits[1],
            "lambda": self.lam,
            "dxa": dxa, "dya": dya, "dxb": dxb, "dyb": dyb,
            "window_change": self.window_change,
            "cost_a": cost_a,
        }
        return pack_result(self.fields)


@dataclass
class CorePins:
    rst_n: int = 0
    blk_valid: int = 0
    blk_first: int = 0
    blk_data: int = 0
    pix_valid: int = 0
    pix_addr: int = 0
    pix_data: int = 0
    hash_valid: int = 0
    hash_data: int = 0


@dataclass
class RingPins:
    rst_ring_n: int = 0
    valid: int = 0
    data: int = 0


class Core:
    """The clk domain: every state change happens in edge(), with the values held before the edge."""

    def __init__(self, columns):
        self.columns = check_columns(columns)
        self.half = columns // 2
        self.reset_sync = [None, None]
        self.defined = False
        self.edge_number = -1
        self.window = [[[None] * WINDOW_WIDTH for _ in range(WINDOW_ROWS)] for _ in range(2)]
        self.table = [[[None] * TABLE_WORDS for _ in range(2)] for _ in range(2)]

    def in_reset(self):
        return self.reset_sync[1] == 0

    def running(self):
        """Out of a reset that it has taken, as the core's own synchronizer has it now."""
        return self.defined and self.reset_sync[1] == 1

    def outputs(self):
        if not self.defined:
            return None
        ready = not self.in_reset()
        return {
            "res_valid": int(self.res_valid),
            "res_data": self.res_data,
            "pix_ready": int(self.pix_ready and ready),
            "hash_ready": int(self.hash_ready and ready),
        }

    def _reset(self):
        self.defined = True
        self.open_block = None
        self.last_accepted = None
        self.in_flight = []
        self.lookup_next = None
        self.queue = deque()
        self.pix_ready = True
        self.hash_ready = False
        self.operation = {"kind": "clear", "refs": (0, 1), "pointer": 0, "earliest": self.edge_number + 1}
        self.res_valid = False
        self.res_data = 0

    def edge(self, pins, crossings):
        """crossings: the lambda crossing under each set of power-up values that the run can still tell apart."""
        self.edge_number += 1
        n = self.edge_number
        in_reset = self.in_reset()
        rst = None if self.reset_sync[1] is None else int(in_reset)
        self.reset_sync = [pins.rst_n, self.reset_sync[0]]
        events = {"edge": n, "reset": in_reset, "pix_taken": False, "hash_taken": False,
                  "accepted": None, "completed": None, "result": None, "written": None}
        if in_reset:
            self._reset()
        if in_reset or not self.defined:
            events.update(crossing_edges(crossings, rst, n))
            return events

        pix_ready = self.pix_ready
        hash_ready = self.hash_ready

        # Lookup of the header taken at the previous edge
        lookup_bank = None
        if self.lookup_next is not None:
            block = self.lookup_next
            self.lookup_next = None
            lookup_bank = (block.hash >> 8) & 1
            self._lookup(block, lookup_bank)

        # Table operation in progress
        self._table_step(n, lookup_bank)

        # New table operation
        if pins.hash_valid and hash_ready:
            events["hash_taken"] = True
            self.hash_ready = False
            self._take_operation(n, pins.hash_data)

        # Block framing
        if pins.blk_valid:
            if pins.blk_first:
                self.open_block = Block(n, pins.blk_data)
                self.lookup_next = self.open_block
            elif self.open_block is not None:
                block = self.open_block
                block.rows.append([(pins.blk_data >> (8 * column)) & 0xFF for column in range(8)])
                if len(block.rows) == 8:
                    self.open_block = None
                    block.last = n
                    events["completed"] = block
                    if self.last_accepted is None or n - self.last_accepted >= BLOCK_INTERVAL:
                        lambdas = sorted({crossing.lam for crossing in crossings}, key=str)
                        if lambdas == [None]:
                            raise ModelError(f"block at edge {n} uses a lambda that rests on a power-up value")
                        if len(lambdas) > 1:
                            raise ModelError(f"block at edge {n} takes lambda {' or '.join(map(str, lambdas))}, "
                                             "by the power-up value of the core's acknowledge")
                        self.last_accepted = n
                        block.lam = lambdas[0]
                        self.in_flight.append(block)
                        events["accepted"] = block

        # Window reads, else the queue head is written
        reading = [(block, n - block.last) for block in self.in_flight
                   if n - block.last in PAIRING_READS or n - block.last in REFINE_READS]
        if len(reading) > 1:
            raise ModelError(f"two blocks read the window at edge {n}")
        if reading:
            self._read(*reading[0])
        elif self.queue:
            address, data = self.queue.popleft()
            events["written"] = (address, data)
            ref, row, segment = address >> 9 & 1, address >> 3 & 0x3F, address & 7
            line = self.window[ref][row]
            for index in range(SEGMENT_PIXELS):
                line[SEGMENT_PIXELS * segment + index] = (data >> (8 * index)) & 0xFF

            # Window change flag of the blocks between their pairing and refinement reads
            for block in self.in_flight:
                if n - block.last in WINDOW_CHANGE:
                    block.window_change = 1
        if pins.pix_valid and pix_ready:
            events["pix_taken"] = True
            self.queue.append((pins.pix_addr & 0x3FF, pins.pix_data))
        self.pix_ready = len(self.queue) <= 1

        # Result register
        self.res_valid = False
        self.res_data = 0
        for block in list(self.in_flight):
            if n - block.last == LATENCY - 1:
                self.res_valid = True
                self.res_data = block.search(self.columns)
                self.in_flight.remove(block)
                events["result"] = block

        events.update(crossing_edges(crossings, 0, n))
        return events

    def _lookup(self, block, bank):
        word = block.hash & 0xFF
        check = block.hash >> 16
        masked = self.operation["refs"] if self.operation and self.operation["kind"] == "clear" else ()
        block.candidates = []
        block.hits = []
        for ref in range(2):
            found = []
            if ref not in masked:
                bucket = self.table[ref][bank][word]
                if bucket is None:
                    raise ModelError(f"lookup reads table word {ref}/{bank}/{word} before any clear")
                for entry in bucket:
                    x, y = (entry >> 8) & 0x7F, (entry >> 2) & 0x3F
                    if entry >> 31 and (entry >> 15) & 0xFFFF == check and inside_window(x, y):
                        found.append((x, y))
            block.hits.append(len(found))
            block.candidates.append(found if found else [block.colocated])

    def _take_operation(self, n, data):
        ref = (data >> 40) & 1
        if (data >> 41) & 1:
            self.operation = {"kind": "clear", "refs": (ref,), "pointer": 0, "earliest": n + 1}
            return
        bucket = data & 0x1FF
        self.operation = {
            "kind": "insert", "ref": ref, "bank": bucket >> 8, "word": bucket & 0xFF,
            "entry": table_entry((data >> 9) & 0xFFFF, (data >> 25) & 0x7F, (data >> 32) & 0x3F),
            "stage": "read", "earliest": n + 1, "old": None,
        }

    def _table_step(self, n, lookup_bank):
        operation = self.operation
        if operation is None or n < operation["earliest"]:
            return
        if operation["kind"] == "clear":
            if lookup_bank is not None:
                return
            for ref in operation["refs"]:
                for bank in range(2):
                    self.table[ref][bank][operation["pointer"]] = (0, 0)
            operation["pointer"] += 1
            if operation["pointer"] == TABLE_WORDS:
                self.operation = None
                self.hash_ready = True
            return
        if lookup_bank == operation["bank"]:
            return
        words = self.table[operation["ref"]][operation["bank"]]
        if operation["stage"] == "read":
            operation["old"] = words[operation["word"]]
            operation["stage"] = "write"
            operation["earliest"] = n + 2
        else:
            words[operation["word"]] = (operation["entry"], operation["old"][0])
            self.operation = None
            self.hash_ready = True

    def _read(self, block, slot):
        if slot in PAIRING_READS:
            candidate, row = divmod(slot - 1, 8)
            for ref in range(2):
                if candidate < len(block.candidates[ref]):
                    x, y = block.candidates[ref][candidate]
                    block.pair_rows[ref][candidate][row] = self.window[ref][y + row][x:x + 8]
            if slot == PAIRING_READS[-1]:
                block.pairing()
            return
        step = slot - REFINE_READS[0]
        width = self.columns + 7
        for ref in range(2):
            x, y = block.best[ref][2]
            line = self.window[ref][(y - 1 + step) % WINDOW_ROWS]
            block.refine_rows[ref][step] = [line[(x - self.half + index) % WINDOW_WIDTH] for index in range(width)]


class Crossing:
    """The lambda crossing's registers in both domains, for one set of power-up values."""

    def __init__(self):
        # Core side
        self.request_sync = [None, None]
        self.ack = None
        self.taken = None
        self.lam = None

        # Node side
        self.ack_sync = [None, None]
        self.req = None
        self.pending_flag = None
        self.shadow = None
        self.pending = None

        # The shadow has changed since the core's previous edge (None before its first)
        self.shadow_moved = None

    def state(self):
        # The pending register is read only while its flag is set, and is loaded whenever the flag is
        pending = None if self.pending_flag == 0 else self.pending
        return (tuple(self.request_sync), self.ack, self.taken, self.lam, tuple(self.ack_sync), self.req,
                self.pending_flag, self.shadow, pending, self.shadow_moved)

    def with_ack(self, ack):
        crossing = copy.copy(self)
        crossing.ack = ack
        return crossing

    def core_edge(self, rst, edge):
        """The request synchronizer and the acknowledge have no reset, and the acknowledge holds while the
        core is in reset, so they run through every edge from power-up."""
        request_sync, ack, taken, lam = self.request_sync[1], self.ack, self.taken, self.lam
        copied = logic_and(logic_not(rst), logic_not(taken), logic_or(request_sync, ack))

        # A copy while the core's reset synchronizer still holds its power-up value is overwritten by the
        # reset that follows
        if self.shadow_moved and copied != 0 and rst == 0:
            raise ModelError(f"core edge {edge} may copy a shadow that changed since its previous edge")
        self.shadow_moved = False
        self.ack = choose(rst, ack, request_sync)
        self.taken = choose(rst, 0, logic_and(logic_or(taken, copied), logic_or(request_sync, ack)))
        self.lam = choose(rst, LAMBDA_RESET, choose(copied, self.shadow, lam))
        self.request_sync = [self.req, self.request_sync[0]]
        return {"request_sync": request_sync, "ack": ack, "lambda": lam, "copy": copied}

    def ring_edge(self, ring_rst, node_init, ring_write, lam, edge):
        ack_sync = self.ack_sync[1]
        self.ack_sync = [self.ack, self.ack_sync[0]]
        events = {"request": self.req, "ack_sync": ack_sync, "write": False, "pending": False}
        if ring_rst is None:
            return events
        transfer_open = logic_or(self.req, ack_sync)
        start_write = logic_and(ring_write, logic_not(transfer_open))
        start_pending = logic_and(logic_not(ring_rst), 1 - ring_write, logic_not(transfer_open), self.pending_flag)
        start = logic_or(start_write, start_pending)
        if node_init == 0 and start is None:
            raise ModelError(f"ring edge {edge}: a ring write or pending write is decided on a power-up value")
        request = choose(node_init, 0, choose(start, 1, choose(ack_sync, 0, self.req)))
        pending_flag = choose(ring_rst, 0, choose(ring_write, transfer_open, choose(transfer_open, self.pending_flag, 0)))
        if (self.req is not None and request is None) or (self.pending_flag is not None and pending_flag is None):
            raise ModelError(f"ring edge {edge}: the end of a lambda transfer depends on a power-up value")
        shadow = choose(node_init, LAMBDA_RESET, choose(start_write, lam, choose(start_pending, self.pending,
                                                                                 self.shadow)))
        if shadow != self.shadow and self.shadow_moved is not None:
            self.shadow_moved = True
        self.shadow = shadow
        waits = logic_and(ring_write, transfer_open)
        self.pending = choose(waits, lam, self.pending)
        self.req, self.pending_flag = request, pending_flag
        events.update({"write": start_write == 1, "pending": waits == 1})
        return events


def resolve(crossings):
    """A crossing whose acknowledge holds a power-up value splits into one for each value, since the core
    keeps it through its reset. Crossings that have come to the same state merge."""
    states = {}
    for crossing in crossings:
        for choice in ([crossing] if crossing.ack is not None else [crossing.with_ack(0), crossing.with_ack(1)]):
            states.setdefault(choice.state(), choice)
    return list(states.values())


def agreed(values):
    """The value that every crossing agrees on, else None."""
    values = list(values)
    return values[0] if all(value == values[0] for value in values) else None


def crossing_edges(crossings, rst, edge):
    seen = [crossing.core_edge(rst, edge) for crossing in crossings]
    return {key: agreed(events[key] for events in seen) for key in seen[0]}


class RingNode:
    """The ring_clk domain: packet stage, and the node's view of both resets."""

    def __init__(self):
        self.reset_sync = [None, None]
        self.held_sync = [None, None]
        self.defined = False
        self.edge_number = -1

    def in_reset(self):
        return self.reset_sync[1] == 0

    def outputs(self):
        if not self.defined:
            return None
        return {"valid": self.valid_out, "data": self.data_out}

    def edge(self, pins, rst_n, crossings, core_running=False):
        """core_running: the core is out of a reset that it has taken, so the node must not initialize."""
        self.edge_number += 1
        m = self.edge_number
        ring_rst = None if self.reset_sync[1] is None else int(self.reset_sync[1] == 0)
        core_held = None if self.held_sync[1] is None else int(self.held_sync[1] == 0)
        self.reset_sync = [pins.rst_ring_n, self.reset_sync[0]]
        self.held_sync = [rst_n, self.held_sync[0]]
        node_init = logic_and(ring_rst, core_held)
        hop = (pins.data >> 8) & 0xF
        lam = pins.data & 0xFF
        ring_write = int(bool(pins.valid) and hop == 0 and not ring_rst)
        if ring_rst is not None:
            if node_init is None:
                raise ModelError(f"ring edge {m}: a ring reset is decided on a power-up value")
            if node_init and core_running:
                raise ModelError(f"ring edge {m}: the node initializes after the core has left its reset")
        seen = [crossing.ring_edge(ring_rst, node_init, ring_write, lam, m) for crossing in crossings]
        events = {key: agreed(happened[key] for happened in seen) for key in seen[0]}
        events.update({"reset": ring_rst == 1, "init": node_init == 1, "core_held": core_held})
        if ring_rst is None:
            return events

        # Packet stage
        self.defined = True
        if ring_rst:
            self.valid_out = 0
            self.data_out = 0
        else:
            self.valid_out = int(bool(pins.valid) and hop != 0)
            self.data_out = ((hop - 1) & 0xF) << 8 | lam
        return events


@dataclass
class Timeline:
    """Exact picosecond timeline of both clocks. Inputs change at each clock's falling edge."""
    core_cycles: int
    core_period: int = 889
    core_first: int = 1000
    ring_period: int = 10000
    ring_first: int = 6000

    def core_edge(self, n):
        return self.core_first + n * self.core_period

    def core_change(self, n):
        return self.core_edge(n) - (self.core_period - self.core_period // 2)

    def ring_edge(self, m):
        return self.ring_first + m * self.ring_period

    def ring_change(self, m):
        return self.ring_edge(m) - (self.ring_period - self.ring_period // 2)

    @property
    def end(self):
        return self.core_change(self.core_cycles)

    @property
    def ring_cycles(self):
        return max(0, (self.end - 1 - self.ring_first) // self.ring_period + 1)


class Trace:
    def __init__(self, timeline):
        self.timeline = timeline
        self.core_pins = []
        self.core_outputs = []
        self.core_clock = []
        self.core_events = []
        self.ring_pins = []
        self.ring_outputs = []
        self.ring_events = []
        self.crossings = []


def simulate(stimulus, timeline, columns):
    """Play a stimulus on the exact timeline. The stimulus answers core_inputs, core_taken, clock and ring_inputs."""
    core = Core(columns)
    ring = RingNode()
    crossings = resolve([Crossing()])
    trace = Trace(timeline)
    events = []
    for n in range(timeline.core_cycles):
        events.append((timeline.core_change(n), 0, n))
        if stimulus.clock(n):
            events.append((timeline.core_edge(n), 1, n))
    for m in range(timeline.ring_cycles):
        events.append((timeline.ring_change(m), 2, m))
        events.append((timeline.ring_edge(m), 3, m))
    events.sort()

    core_pins = CorePins()
    ring_pins = RingPins()
    reset_changes = set()
    ring_edges = set()
    core_edges = set()
    try:
        for time, kind, index in events:
            if kind == 0:
                trace.core_outputs.append(core.outputs())
                previous = core_pins.rst_n
                core_pins = stimulus.core_inputs(index, trace.core_outputs[-1])
                if index == 0 or core_pins.rst_n != previous:
                    reset_changes.add(time)
                trace.core_pins.append(core_pins)
                trace.core_clock.append(stimulus.clock(index))
                trace.core_events.append(None)
            elif kind == 1:
                core_edges.add(time)
                happened = core.edge(core_pins, crossings)
                crossings = resolve(crossings)
                trace.core_events[index] = happened
                stimulus.core_taken(index, happened)
            elif kind == 2:
                trace.ring_outputs.append(ring.outputs())
                ring_pins = stimulus.ring_inputs(index)
                trace.ring_pins.append(ring_pins)
            else:
                ring_edges.add(time)
                trace.ring_events.append(ring.edge(ring_pins, core_pins.rst_n, crossings, core.running()))
                crossings = resolve(crossings)
    except ModelError:
        # A stimulus that breaks a reset rule is refused for that first
        check_reset_rules(trace)
        raise
    check_reset_rules(trace)
    clash = ring_edges & (core_edges | reset_changes)
    if clash:
        raise ModelError(f"a ring edge coincides with a core edge or a reset change at {min(clash)} ps")
    trace.crossings = crossings
    return trace


# Reset rules of the interface
CORE_RESET_EDGES = 4
RING_RESET_EDGES = 2
RING_RESET_AFTER_CORE = 3
CORE_FALL_LEAD = 2
CORE_RISE_LAG = 3


def low_periods(levels):
    """(fall, rise) of each low period of a pin from its (time, level) in every cycle. fall is None for a pin
    low from power-up, and rise None for one still low at the end."""
    periods = []
    previous = 1
    fall = None
    for index, (time, level) in enumerate(levels):
        if level == previous:
            continue
        if level == 0:
            fall = None if index == 0 else time
        else:
            periods.append((fall, time))
        previous = level
    if previous == 0:
        periods.append((fall, None))
    return periods


def check_reset_rules(trace):
    timeline = trace.timeline
    core = low_periods([(timeline.core_change(n), pins.rst_n) for n, pins in enumerate(trace.core_pins)])
    ring = low_periods([(timeline.ring_change(m), pins.rst_ring_n) for m, pins in enumerate(trace.ring_pins)])
    clk_edges = [timeline.core_edge(n) for n, running in enumerate(trace.core_clock) if running]
    ring_edges = [timeline.ring_edge(m) for m in range(len(trace.ring_pins))]

    def edges_within(edges, fall, rise):
        return sum((fall is None or fall < edge) and edge < rise for edge in edges)

    def span(fall, rise):
        return f"low from {'power-up' if fall is None else f'{fall} ps'} to {rise} ps"

    for fall, rise in core:
        if rise is not None and edges_within(clk_edges, fall, rise) < CORE_RESET_EDGES:
            raise ModelError(f"rst_n {span(fall, rise)} spans {edges_within(clk_edges, fall, rise)} clk edges, "
                             f"fewer than {CORE_RESET_EDGES}")
    for fall, rise in ring:
        if rise is not None and edges_within(ring_edges, fall, rise) < RING_RESET_EDGES:
            raise ModelError(f"rst_ring_n {span(fall, rise)} spans {edges_within(ring_edges, fall, rise)} ring "
                             f"edges, fewer than {RING_RESET_EDGES}")
        if fall is None:
            continue
        rises = [core_rise for _, core_rise in core if core_rise is not None and core_rise < fall]
        if rises and fall - max(rises) < RING_RESET_AFTER_CORE * timeline.ring_period:
            raise ModelError(f"rst_ring_n falls at {fall} ps, less than {RING_RESET_AFTER_CORE} ring cycles after "
                             f"rst_n rose at {max(rises)} ps")

    # Both pins low together: rst_n falls first and rises last
    for core_fall, core_rise in core:
        for ring_fall, ring_rise in ring:
            if not ((core_fall is None or ring_rise is None or core_fall < ring_rise)
                    and (ring_fall is None or core_rise is None or ring_fall < core_rise)):
                continue
            if ring_fall is not None or core_fall is not None:
                lead = None if ring_fall is None else ring_fall - (core_fall or 0)
                if lead is None or lead < CORE_FALL_LEAD * timeline.core_period:
                    raise ModelError(f"rst_n {span(core_fall, core_rise)} does not fall {CORE_FALL_LEAD} clk "
                                     f"cycles ahead of rst_ring_n {span(ring_fall, ring_rise)}")
            if core_rise is not None and (ring_rise is None
                                          or core_rise - ring_rise < CORE_RISE_LAG * timeline.ring_period):
                raise ModelError(f"rst_n {span(core_fall, core_rise)} does not rise {CORE_RISE_LAG} ring cycles "
                                 f"after rst_ring_n {span(ring_fall, ring_rise)}")
