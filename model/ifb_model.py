# Yellowtail-IFB reference model

from collections import namedtuple

import numpy as np

FRACTION_BITS = 13
ONE = 1 << FRACTION_BITS
BUNCHES = 2048
GAIN_SETS = 32
KICKERS = 8
PLANE_KICKERS = 4
STATES = 6
BPMS = 16
PLANES = 2

KICK_LATENCY = {32: 25, 16: 35}
LIMIT_EDGE = {32: 12, 16: 16}

ACCEPT_SPACING = 55
REALIGN_SPACING = 52
START_SPACING = 64
HANDBACK_WINDOW = 70

DROP_CODES = {"outside": 1, "early": 2, "framing": 3, "range": 4, "index": 5}

REGISTERS = {
    0x8000: "IDENT",
    0x8001: "STATUS",
    0x8002: "CLEAR",
    0x8003: "EXPECTED",
    0x8004: "ACCEPTED",
    0x8005: "DROPPED",
    0x8006: "KICKSETS",
}

ROW_FK = 0
ROW_K = 4
ROW_AB = 10
ROW_F = 14
ROWS_PER_SET = 16


class ModelError(Exception):
    pass


# Arithmetic

def round13(x):
    return (x + (1 << (FRACTION_BITS - 1))) >> FRACTION_BITS


def sat16(v):
    return max(-32768, min(32767, v))


def clip14(v):
    return max(-8192, min(8191, v))


def wrap(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def wrap40(v):
    return wrap(v, 40)


def field(v, bits):
    if not -(1 << (bits - 1)) <= v < (1 << (bits - 1)):
        raise ValueError(f"{v} does not fit in {bits} signed bits")
    return v & ((1 << bits) - 1)


def quantize(values):
    scaled = np.floor(np.asarray(values, dtype=float) * ONE + 0.5)
    if scaled.min(initial=0) < -32768 or scaled.max(initial=0) > 32767:
        raise ValueError("coefficient outside -4.0 to +3.99988")
    return scaled.astype(np.int64)


def control_word(gain_set, enables=0xFF, spare=0):
    return (spare & 7) << 13 | (enables & 0xFF) << 5 | (gain_set & 0x1F)


def control_gain_set(control):
    return control & 0x1F


def control_enables(control):
    return (control >> 5) & 0xFF


# Gain row layouts

def ab_position(output, term):
    position = 10 * output + term
    return divmod(position, 32)


def ab_term(half, slot):
    position = 32 * half + slot
    if position >= 60:
        return None
    return divmod(position, 10)


def f_slot(kick, state):
    return 6 * kick + state


# Constrained gain records

def pattern_lists(pattern):
    free = [j for j in range(PLANE_KICKERS) if not pattern >> j & 1]
    saturated = [j for j in range(PLANE_KICKERS) if pattern >> j & 1]
    return free, saturated


def pattern_row_count(pattern):
    free, _ = pattern_lists(pattern)
    if len(free) in (0, PLANE_KICKERS):
        return 0
    return 2 if len(free) == 1 else len(free)


def record_served(pattern, row):
    free, _ = pattern_lists(pattern)
    return free[0] if len(free) == 1 else free[row]


def record_saturated_index(pattern, row, slot):
    free, saturated = pattern_lists(pattern)
    j = 2 * row + slot - 6 if len(free) == 1 else slot - 6
    return j if j < len(saturated) else None


def pattern_record(pattern, G, H):
    free, saturated = pattern_lists(pattern)
    rows = [[0] * 8 for _ in range(3)]
    if pattern_row_count(pattern) == 0:
        return rows
    G = [[int(v) for v in row] for row in G]
    H = [[int(v) for v in row] for row in H]
    if len(G) != len(free) or any(len(row) != STATES for row in G):
        raise ValueError(f"G of pattern {pattern} must be {len(free)} x 6")
    if len(H) != len(free) or any(len(row) != len(saturated) for row in H):
        raise ValueError(f"H of pattern {pattern} must be {len(free)} x {len(saturated)}")

    # Place the state gains of each served kicker
    for row in range(len(free)):
        rows[row][:STATES] = G[row]

    # Place the saturated-kicker gains
    for row in range(pattern_row_count(pattern)):
        served = free.index(record_served(pattern, row))
        for slot in (6, 7):
            j = record_saturated_index(pattern, row, slot)
            if j is not None:
                rows[row][slot] = H[served][j]
    return rows


def record_matrices(pattern, rows):
    free, saturated = pattern_lists(pattern)
    G = [[0] * STATES for _ in free]
    H = [[0] * len(saturated) for _ in free]
    for row in range(pattern_row_count(pattern)):
        served = free.index(record_served(pattern, row))
        if len(free) != 1 or row == 0:
            G[served] = list(rows[row][:STATES])
        for slot in (6, 7):
            j = record_saturated_index(pattern, row, slot)
            if j is not None:
                H[served][j] = rows[row][slot]
    return G, H


# Register port addresses

def gain_address(memory, row, half):
    return memory << 10 | row << 1 | half


def ff_address(memory, word, half):
    return 0x2000 | memory << 10 | word << 1 | half


def cons_address(memory, word, half):
    return 0x4000 | memory << 9 | word << 1 | half


def decode_address(address):
    if not 0 <= address <= 0xFFFF:
        raise ValueError(f"address {address:#x} outside 16 bits")
    half = address & 1
    if address < 0x2000:
        return ("gain", address >> 10 & 7, address >> 1 & 0x1FF, half)
    if address < 0x4000:
        return ("ff", address >> 10 & 7, address >> 1 & 0x1FF, half)
    if address < 0x4800:
        return ("cons", address >> 9 & 3, address >> 1 & 0xFF, half)
    if address in REGISTERS:
        return ("register", REGISTERS[address], None, None)
    return ("unused", None, None, None)


def ident(lanes=32):
    return 0x5954 << 16 | 1 << 8 | lanes


# Table images

class Tables:
    def __init__(self):
        self.gain = [[0] * 512 for _ in range(8)]
        self.ff = [[0] * 512 for _ in range(8)]
        self.cons = [[0] * 256 for _ in range(4)]
        self._rows = {}

    # Access gain slots
    def gain_slot(self, row, slot):
        memory, m = divmod(slot, 4)
        return wrap(self.gain[memory][row] >> 16 * m, 16)

    def set_gain_slot(self, row, slot, value):
        memory, m = divmod(slot, 4)
        word = self.gain[memory][row] & ~(0xFFFF << 16 * m)
        self.gain[memory][row] = word | field(int(value), 16) << 16 * m
        self._rows.pop(row // ROWS_PER_SET, None)

    def gain_rows(self, gain_set):
        if gain_set not in self._rows:
            base = ROWS_PER_SET * gain_set
            self._rows[gain_set] = [[self.gain_slot(base + r, i) for i in range(32)]
                                    for r in range(ROWS_PER_SET)]
        return self._rows[gain_set]

    # Build a gain set from matrices
    def set_gain_set(self, gain_set, plane, A=None, B=None, K=None, F=None, FK=None):
        base = ROWS_PER_SET * gain_set
        lane = 16 * plane
        if FK is not None:
            for r in range(PLANE_KICKERS):
                for i in range(BPMS):
                    self.set_gain_slot(base + ROW_FK + r, lane + i, FK[r][i])
        if K is not None:
            for j in range(STATES):
                for i in range(BPMS):
                    self.set_gain_slot(base + ROW_K + j, lane + i, K[j][i])

        # Keep the stored A or B, which share their rows
        if A is not None or B is not None:
            held = self.gain_set_matrices(gain_set, plane)
            A = A if A is not None else held["A"]
            B = B if B is not None else held["B"]
            for half in range(2):
                for slot in range(32):
                    term = ab_term(half, slot)
                    value = 0
                    if term is not None:
                        j, t = term
                        value = A[j][t] if t < STATES else B[j][t - STATES]
                    self.set_gain_slot(base + ROW_AB + 2 * plane + half, slot, value)
        if F is not None:
            for slot in range(32):
                value = F[slot // 6][slot % 6] if slot < 24 else 0
                self.set_gain_slot(base + ROW_F + plane, slot, value)

    def gain_set_matrices(self, gain_set, plane):
        rows = self.gain_rows(gain_set)
        lane = 16 * plane
        A = [[0] * STATES for _ in range(STATES)]
        B = [[0] * PLANE_KICKERS for _ in range(STATES)]
        for half in range(2):
            for slot in range(32):
                term = ab_term(half, slot)
                if term is not None:
                    j, t = term
                    value = rows[ROW_AB + 2 * plane + half][slot]
                    if t < STATES:
                        A[j][t] = value
                    else:
                        B[j][t - STATES] = value
        return {
            "A": A,
            "B": B,
            "K": [rows[ROW_K + j][lane:lane + BPMS] for j in range(STATES)],
            "F": [rows[ROW_F + plane][6 * k:6 * k + 6] for k in range(PLANE_KICKERS)],
            "FK": [rows[ROW_FK + r][lane:lane + BPMS] for r in range(PLANE_KICKERS)],
        }

    # Access feedforward and control words
    def set_bunch(self, bunch, feedforward, control):
        word, m = divmod(bunch, 4)
        for k in range(KICKERS):
            value = field(int(feedforward[k]), 14) | (control >> 2 * k & 3) << 14
            old = self.ff[k][word] & ~(0xFFFF << 16 * m)
            self.ff[k][word] = old | value << 16 * m

    def bunch_field(self, bunch, kicker):
        word, m = divmod(bunch, 4)
        return self.ff[kicker][word] >> 16 * m & 0xFFFF

    def feedforward(self, bunch):
        return [wrap(self.bunch_field(bunch, k), 14) for k in range(KICKERS)]

    def control(self, bunch):
        return sum((self.bunch_field(bunch, k) >> 14) << 2 * k for k in range(KICKERS))

    # Access constrained records
    def set_cons_slot(self, plane, word, slot, value):
        q, m = divmod(slot, 4)
        memory = 2 * plane + q
        old = self.cons[memory][word] & ~(0xFFFF << 16 * m)
        self.cons[memory][word] = old | field(int(value), 16) << 16 * m

    def cons_slot(self, plane, word, slot):
        q, m = divmod(slot, 4)
        return wrap(self.cons[2 * plane + q][word] >> 16 * m, 16)

    def set_pattern(self, plane, pattern, G, H):
        for row, values in enumerate(pattern_record(pattern, G, H)):
            for slot, value in enumerate(values):
                self.set_cons_slot(plane, 4 * pattern + row, slot, value)

    def pattern_rows(self, plane, pattern):
        return [[self.cons_slot(plane, 4 * pattern + row, slot) for slot in range(8)]
                for row in range(3)]

    def pattern_matrices(self, plane, pattern):
        return record_matrices(pattern, self.pattern_rows(plane, pattern))

    # Model the register port
    def _image(self, kind):
        return {"gain": self.gain, "ff": self.ff, "cons": self.cons}[kind]

    def write(self, address, data):
        kind, memory, word, half = decode_address(address)
        if kind not in ("gain", "ff", "cons"):
            return False
        image = self._image(kind)
        shift = 32 * half
        old = image[memory][word] & ~(0xFFFFFFFF << shift)
        image[memory][word] = old | (data & 0xFFFFFFFF) << shift
        if kind == "gain":
            self._rows.pop(word // ROWS_PER_SET, None)
        return True

    def read(self, address):
        kind, memory, word, half = decode_address(address)
        if kind not in ("gain", "ff", "cons"):
            return 0
        return self._image(kind)[memory][word] >> 32 * half & 0xFFFFFFFF

    def port_writes(self, skip_zero=False):
        writes = []
        images = (("gain", gain_address), ("ff", ff_address), ("cons", cons_address))
        for kind, encode in images:
            for memory, words in enumerate(self._image(kind)):
                for word, value in enumerate(words):
                    if skip_zero and value == 0:
                        continue
                    writes.append((encode(memory, word, 0), value & 0xFFFFFFFF))
                    writes.append((encode(memory, word, 1), value >> 32))
        return writes


# Datapath

def predict(rows, states, kicks):
    a = []
    b = []
    for plane in range(PLANES):
        sums = [0] * STATES

        # Accumulate the A B rows
        for half in range(2):
            row = rows[ROW_AB + 2 * plane + half]
            for slot in range(32):
                term = ab_term(half, slot)
                if term is None:
                    continue
                j, t = term
                operand = states[plane][t] if t < STATES else kicks[4 * plane + t - STATES]
                sums[j] += row[slot] * operand
        sums = [wrap40(v) for v in sums]

        # Apply F to the rounded prediction
        operands = [sat16(round13(v)) for v in sums]
        row = rows[ROW_F + plane]
        b.append([wrap40(sum(row[f_slot(k, t)] * operands[t] for t in range(STATES)))
                  for k in range(PLANE_KICKERS)])
        a.append(sums)
    return a, b


def measure(rows, a, b, z, feedforward):
    kicks = []
    states = []
    for plane in range(PLANES):
        lane = 16 * plane
        operands = z[plane]

        # Sum the kick rows
        for r in range(PLANE_KICKERS):
            row = rows[ROW_FK + r]
            total = sum(row[lane + i] * operands[i] for i in range(BPMS))
            kicks.append(feedforward[4 * plane + r] + round13(wrap40(b[plane][r] + total)))

        # Sum the state rows
        plane_states = []
        for j in range(STATES):
            row = rows[ROW_K + j]
            total = sum(row[lane + i] * operands[i] for i in range(BPMS))
            plane_states.append(sat16(round13(wrap40(a[plane][j] + total))))
        states.append(plane_states)
    return kicks, states


def plane_pattern(kicks, limit, enables):
    pattern = 0
    for j in range(PLANE_KICKERS):
        if not -8192 <= kicks[j] <= 8191 or limit >> j & 1 or not enables >> j & 1:
            pattern |= 1 << j
    return pattern


def allocate_plane(kicks, limit, enables, feedforward, states, read_record):
    pattern = plane_pattern(kicks, limit, enables)
    held = [clip14(kicks[j]) if enables >> j & 1 else 0 for j in range(PLANE_KICKERS)]
    if pattern in (0, 15):
        return held, pattern

    # Read only the rows that the pattern uses
    free, saturated = pattern_lists(pattern)
    records = read_record(pattern)
    d = [held[j] - feedforward[j] for j in saturated]
    sums = {j: 0 for j in free}
    for row in range(pattern_row_count(pattern)):
        values = records[row]
        total = sum(values[t] * states[t] for t in range(STATES))
        for slot in (6, 7):
            j = record_saturated_index(pattern, row, slot)
            total += values[slot] * (d[j] if j is not None else 0)
        sums[record_served(pattern, row)] += total

    # Recompute the free kicks
    applied = list(held)
    for j in free:
        applied[j] = clip14(feedforward[j] + round13(wrap40(sums[j])))
    return applied, pattern


def allocate(tables, kicks, limit, enables, feedforward, states):
    applied = []
    patterns = []
    for plane in range(PLANES):
        lanes = slice(4 * plane, 4 * plane + 4)
        plane_applied, pattern = allocate_plane(
            kicks[lanes], limit >> 4 * plane & 15, enables >> 4 * plane & 15,
            feedforward[lanes], states[plane],
            lambda pattern, plane=plane: tables.pattern_rows(plane, pattern))
        applied.extend(plane_applied)
        patterns.append(pattern)
    return applied, patterns


# Beats and framing

Beat = namedtuple("Beat", "cycle valid index data")
Arrival = namedtuple("Arrival", "edge kind index x y")
KickSet = namedtuple("KickSet", "bunch kicks edge cycle")
Drop = namedtuple("Drop", "edge kind index cause")
Accepted = namedtuple("Accepted", "edge bunch gain_set states kicks patterns")
Prediction = namedtuple("Prediction", "edge bunch gain_set a b reason")


def bunch_beats(cycle, index, x, y):
    return [Beat(cycle, True, index, tuple(x)), Beat(cycle + 1, True, index, tuple(y))]


def bunch_cycle(first_cycle, position):
    return first_cycle + 111 * position // 2


def train_beats(readings, first_cycle):
    beats = []
    for position, (index, x, y) in enumerate(readings):
        beats += bunch_beats(bunch_cycle(first_cycle, position), index, x, y)
    return beats


def pack_readings(readings):
    return sum(field(int(v), 16) << 16 * i for i, v in enumerate(readings))


def unpack_readings(data):
    return tuple(wrap(data >> 16 * i, 16) for i in range(BPMS))


def pack_kicks(kicks):
    return sum(field(int(v), 14) << 14 * k for k, v in enumerate(kicks))


def unpack_kicks(data):
    return tuple(wrap(data >> 14 * k, 14) for k in range(KICKERS))


def frame_beats(beats):
    valid = sorted((beat for beat in beats if beat.valid), key=lambda beat: beat.cycle)
    if any(not 0 <= beat.index < 4096 for beat in valid):
        raise ValueError("bunch index outside 12 bits")
    cycles = [beat.cycle for beat in valid]
    if len(set(cycles)) != len(cycles):
        raise ModelError("two beats in one cycle")

    arrivals = []
    pending = None
    for beat in valid:
        if pending is not None and beat.cycle == pending.cycle + 1 and beat.index == pending.index:
            arrivals.append(Arrival(beat.cycle, "bunch", beat.index, pending.data, beat.data))
            pending = None
            continue
        if pending is not None:
            arrivals.append(Arrival(pending.cycle + 1, "lone", pending.index, pending.data, None))
        pending = beat
    if pending is not None:
        arrivals.append(Arrival(pending.cycle + 1, "lone", pending.index, pending.data, None))
    return arrivals


# Train sequencing

class Result:
    def __init__(self):
        self.kick_sets = []
        self.drops = []
        self.accepted = []
        self.predictions = []
        self.ignored_markers = []


class IfbModel:
    def __init__(self, tables, lanes=32):
        if lanes not in KICK_LATENCY:
            raise ValueError("lanes must be 32 or 16")
        self.tables = tables
        self.lanes = lanes
        self.armed = False
        self.expected = 0
        self.states = [[0] * STATES for _ in range(PLANES)]
        self.kicks = [0] * KICKERS
        self.a = None
        self.b = None
        self.prediction_set = None
        self.start_edge = None
        self.end_edge = None
        self.accept_edge = None
        self.realign_edge = None
        self.accepted_count = 0
        self.dropped_count = 0
        self.kickset_count = 0
        self.drop_cause = 0
        self.refused = False
        self.result = Result()

    def registers(self):
        owner = 1 << 2 if self.armed else 1 << 1
        return {
            "IDENT": ident(self.lanes),
            "STATUS": int(self.armed) | owner | self.refused << 4 | self.drop_cause << 8,
            "CLEAR": 0,
            "EXPECTED": self.expected,
            "ACCEPTED": self.accepted_count,
            "DROPPED": self.dropped_count,
            "KICKSETS": self.kickset_count,
        }

    # Model register-port accesses between events
    def _table_owned(self, edge):
        if self.armed:
            return False
        if edge is not None and self.end_edge is not None and edge - self.end_edge <= HANDBACK_WINDOW:
            raise ModelError(f"table access at {edge} falls in the handback window")
        return True

    def read(self, address, edge=None):
        kind, name, _, _ = decode_address(address)
        if kind == "register":
            return self.registers()[name]
        if kind == "unused":
            return 0
        if not self._table_owned(edge):
            self.refused = True
            return 0
        return self.tables.read(address)

    def write(self, address, data, edge=None):
        kind, name, _, _ = decode_address(address)
        if kind == "register":
            if name == "CLEAR":
                self.refused = self.refused and not data >> 4 & 1
                self.drop_cause = 0 if data >> 8 & 1 else self.drop_cause
            elif name == "ACCEPTED":
                self.accepted_count = 0
            elif name == "DROPPED":
                self.dropped_count = 0
            elif name == "KICKSETS":
                self.kickset_count = 0
        elif kind != "unused":
            if self._table_owned(edge):
                self.tables.write(address, data)
            else:
                self.refused = True

    def run(self, beats=(), markers=(), kick_limit=None):
        events = [(arrival.edge, 0, arrival) for arrival in frame_beats(beats)]
        for edge, name in markers:
            if name not in ("start", "end"):
                raise ValueError(f"unknown marker {name}")
            events.append((edge, 1, name))

        # Judge arrivals before markers of the same edge
        events.sort(key=lambda event: (event[0], event[1], event[2] == "end"))
        starts = {edge for edge, _, item in events if item == "start"}
        for edge, _, item in events:
            if item == "start":
                self._start(edge)
            elif item == "end":
                if edge in starts:
                    self.result.ignored_markers.append((edge, "end"))
                elif self.armed:
                    self._end(edge)
            else:
                self._judge(item, kick_limit)
        return self.result

    def _start(self, edge):
        if self.armed:
            self.result.ignored_markers.append((edge, "start"))
            return
        if self.end_edge is not None and edge - self.end_edge <= HANDBACK_WINDOW:
            raise ModelError(f"start marker at {edge} falls in the handback window of the "
                             f"train that ended at {self.end_edge}")

        # Clear the states and arm the train
        self.armed = True
        self.start_edge = edge
        self.expected = 0
        self.states = [[0] * STATES for _ in range(PLANES)]

        # Put out the kicks of bunch 0
        control = self.tables.control(0)
        enables = control_enables(control)
        feedforward = self.tables.feedforward(0)
        self.kicks = [feedforward[k] if enables >> k & 1 else 0 for k in range(KICKERS)]
        self._emit(0, self.kicks, edge, None)
        self._predict(edge, "start")

    def _end(self, edge):
        self.armed = False
        self.end_edge = edge

    def _emit(self, bunch, kicks, edge, cycle):
        self.result.kick_sets.append(KickSet(bunch, tuple(kicks), edge, cycle))
        self.kickset_count = (self.kickset_count + 1) & 0xFFFFFFFF

    def _predict(self, edge, reason):
        gain_set = control_gain_set(self.tables.control(self.expected))
        self.a, self.b = predict(self.tables.gain_rows(gain_set), self.states, self.kicks)
        self.prediction_set = gain_set
        self.result.predictions.append(Prediction(edge, self.expected, gain_set,
                                                  self.a, self.b, reason))

    def _ready(self, edge):
        if self.accept_edge is not None and edge - self.accept_edge < ACCEPT_SPACING:
            return False
        if self.realign_edge is not None and edge - self.realign_edge < REALIGN_SPACING:
            return False
        return edge - self.start_edge >= START_SPACING

    def _drop(self, arrival, cause):
        self.result.drops.append(Drop(arrival.edge, arrival.kind, arrival.index, cause))
        self.dropped_count = (self.dropped_count + 1) & 0xFFFFFFFF
        self.drop_cause = DROP_CODES[cause]

    def _realign(self, edge, expected):
        self.realign_edge = edge
        self.expected = min(expected, BUNCHES)
        if self.expected == BUNCHES:
            self._end(edge)
        else:
            self._predict(edge, "realign")

    def _judge(self, arrival, kick_limit):
        edge = arrival.edge
        if not self.armed:
            self._drop(arrival, "outside")
        elif not self._ready(edge):
            self._drop(arrival, "early")
        elif arrival.kind == "lone":
            self._drop(arrival, "framing")
            self._realign(edge, arrival.index + 1)
        elif arrival.index >= BUNCHES:
            self._drop(arrival, "range")
        elif arrival.index != self.expected:
            self._drop(arrival, "index")
            self._realign(edge, arrival.index + 1)
        else:
            self._accept(arrival, kick_limit)

    def _limit_flags(self, kick_limit, bunch, edge):
        if kick_limit is None:
            return 0
        if callable(kick_limit):
            return kick_limit(bunch, edge + LIMIT_EDGE[self.lanes]) & 0xFF
        return kick_limit.get(bunch, 0) & 0xFF

    def _accept(self, arrival, kick_limit):
        bunch = arrival.index
        edge = arrival.edge
        gain_set = control_gain_set(self.tables.control(bunch))
        if gain_set != self.prediction_set:
            raise ModelError(f"prediction of bunch {bunch} was made with gain set "
                             f"{self.prediction_set}, not {gain_set}")
        self.accept_edge = edge
        self.accepted_count = (self.accepted_count + 1) & 0xFFFFFFFF

        # Update the observer and form the kicks
        z = [list(arrival.x), list(arrival.y)]
        for reading in z[0] + z[1]:
            field(int(reading), 16)
        rows = self.tables.gain_rows(gain_set)
        following = bunch + 1
        feedforward = self.tables.feedforward(following) if following < BUNCHES else [0] * KICKERS
        wide, states = measure(rows, self.a, self.b, z, feedforward)
        self.states = states

        # Put out nothing for bunch 2048, which does not exist
        if following == BUNCHES:
            self.result.accepted.append(Accepted(edge, bunch, gain_set, states, wide, None))
            self.expected = BUNCHES
            self._end(edge)
            return

        # Allocate the saturated kicks
        enables = control_enables(self.tables.control(following))
        limit = self._limit_flags(kick_limit, bunch, edge)
        applied, patterns = allocate(self.tables, wide, limit, enables, feedforward, states)
        self.kicks = applied
        self.result.accepted.append(Accepted(edge, bunch, gain_set, states, wide, patterns))
        self._emit(following, applied, edge, edge + KICK_LATENCY[self.lanes])

        # Predict the next bunch unless the train is over
        self.expected = following
        if following == BUNCHES - 1:
            self._end(edge)
        else:
            self._predict(edge, "accept")


def run_train(tables, beats, markers, kick_limit=None, lanes=32):
    model = IfbModel(tables, lanes)
    return model.run(beats, markers, kick_limit), model


# Kalman reference

def steady_state_gain(Phi, C, Q, R, iterations=100000, tolerance=1e-13):
    Phi = np.asarray(Phi, dtype=float)
    C = np.asarray(C, dtype=float)
    P = np.asarray(Q, dtype=float).copy()
    for _ in range(iterations):
        innovation = C @ P @ C.T + R
        L = P @ C.T @ np.linalg.inv(innovation)
        following = Phi @ (P - L @ C @ P) @ Phi.T + Q
        if np.max(np.abs(following - P)) <= tolerance * max(1.0, np.max(np.abs(P))):
            P = following
            break
        P = following
    else:
        raise ModelError("Riccati iteration did not converge")
    innovation = C @ P @ C.T + R
    return P @ C.T @ np.linalg.inv(innovation)


def host_matrices(Phi, Gamma, C, L, F):
    Phi, Gamma, C, L, F = (np.asarray(m, dtype=float) for m in (Phi, Gamma, C, L, F))
    correction = np.eye(Phi.shape[0]) - L @ C
    return {"A": correction @ Phi, "B": correction @ Gamma, "K": L, "F": F, "FK": F @ L}


def stored_matrices(Phi, Gamma, C, L, F):
    return {name: quantize(value) for name, value in host_matrices(Phi, Gamma, C, L, F).items()}


class KalmanFilter:
    def __init__(self, Phi, Gamma, C, L):
        self.Phi = np.asarray(Phi, dtype=float)
        self.Gamma = np.asarray(Gamma, dtype=float)
        self.C = np.asarray(C, dtype=float)
        self.L = np.asarray(L, dtype=float)
        self.state = np.zeros(self.Phi.shape[0])

    def step(self, z, kicks):
        prior = self.Phi @ self.state + self.Gamma @ np.asarray(kicks, dtype=float)
        self.state = prior + self.L @ (np.asarray(z, dtype=float) - self.C @ prior)
        return self.state.copy()
