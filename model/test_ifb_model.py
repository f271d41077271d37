# Yellowtail-IFB model self-test

import sys
import time

import numpy as np

import ifb_model as ifb
from ifb_model import Tables, IfbModel, bunch_beats, bunch_cycle, control_word


def report(message):
    print(f"  {message}", flush=True)


def expect_rejection(check, *args):
    try:
        check(*args)
    except AssertionError as error:
        report(f"rejected as expected: {error}")
        return
    raise AssertionError(f"{check.__name__} accepted a wrong input")


def rnd(x):
    return (x + 4096) >> 13


def limit(v, low, high):
    return max(low, min(high, v))


def zeros(count):
    return [0] * count


# Direct formulas

def direct_pattern(kicks, flags, enables):
    return sum(1 << j for j in range(4)
               if not -8192 <= kicks[j] <= 8191 or flags >> j & 1 or not enables >> j & 1)


def direct_plane_allocation(kicks, flags, enables, ff, s, records):
    pattern = direct_pattern(kicks, flags, enables)
    saturated = [j for j in range(4) if pattern >> j & 1]
    free = [j for j in range(4) if j not in saturated]
    held = [limit(kicks[j], -8192, 8191) if enables >> j & 1 else 0 for j in range(4)]
    if not free or not saturated:
        return held
    G, H = records[pattern]
    d = [held[j] - ff[j] for j in saturated]
    applied = list(held)
    for row, j in enumerate(free):
        total = sum(G[row][t] * s[t] for t in range(6))
        total += sum(H[row][m] * d[m] for m in range(len(saturated)))
        applied[j] = limit(ff[j] + rnd(total), -8192, 8191)
    return applied


def direct_bunch(matrices, s, u, z, ff_next):
    kicks = []
    states = []
    for p in range(2):
        A, B, K, F, FK = (matrices[p][name] for name in ("A", "B", "K", "F", "FK"))
        a = [sum(A[j][t] * s[p][t] for t in range(6)) + sum(B[j][m] * u[4 * p + m] for m in range(4))
             for j in range(6)]
        operand = [limit(rnd(v), -32768, 32767) for v in a]
        b = [sum(F[k][t] * operand[t] for t in range(6)) for k in range(4)]
        kicks += [ff_next[4 * p + r] + rnd(b[r] + sum(FK[r][i] * z[p][i] for i in range(16)))
                  for r in range(4)]
        states.append([limit(rnd(a[j] + sum(K[j][i] * z[p][i] for i in range(16))), -32768, 32767)
                       for j in range(6)])
    return kicks, states


# Checks

LIMIT_CASES = [
    ("round", 0, 0), ("round", 4095, 0), ("round", 4096, 1), ("round", -4096, 0),
    ("round", -4097, -1), ("round", 12288, 2), ("round", -12288, -1), ("round", -12289, -2),
    ("round", 8192 * 32767 + 4095, 32767), ("round", 8192 * 32767 + 4096, 32768),
    ("sat16", 32767, 32767), ("sat16", 32768, 32767), ("sat16", -32768, -32768),
    ("sat16", -32769, -32768), ("sat16", 1 << 27, 32767),
    ("clip14", 8191, 8191), ("clip14", 8192, 8191), ("clip14", -8192, -8192),
    ("clip14", -8193, -8192), ("clip14", -(1 << 27), -8192),
]


def check_limits(functions):
    for name, value, expected in LIMIT_CASES:
        result = functions[name](value)
        assert result == expected, f"{name}({value}) gave {result}, expected {expected}"


def check_allocation(tables, records, cases):
    for kicks, flags, enables, ff, s in cases:
        model, pattern = ifb.allocate_plane(kicks, flags, enables, ff, s,
                                            lambda pattern: tables.pattern_rows(0, pattern))
        direct = direct_plane_allocation(kicks, flags, enables, ff, s, records)
        assert pattern == direct_pattern(kicks, flags, enables)
        assert model == direct, f"pattern {pattern}: model {model}, formulas {direct}"


def check_converges(states, target, tolerance, settle):
    late = states[settle:]
    worst = max(abs(v - target) for v in late)
    assert worst <= tolerance, f"state off {target} by {worst} LSB after bunch {settle}"


def check_tracking(model_states, float_states, tolerance):
    error = np.abs(np.asarray(model_states, dtype=float) - np.asarray(float_states))
    worst = error.max()
    assert worst <= tolerance, f"model off the Kalman filter by {worst:.2f} LSB"
    return worst


# Shared stimulus

def random_gain_set(rng, scale):
    def draw(shape, size):
        return rng.integers(-size, size + 1, shape).tolist()
    return {"A": draw((6, 6), scale["A"]), "B": draw((6, 4), scale["B"]),
            "K": draw((6, 16), scale["K"]), "F": draw((4, 6), scale["F"]),
            "FK": draw((4, 16), scale["FK"])}


def random_records(rng, tables, plane, size=6000):
    records = {}
    for pattern in range(16):
        free, saturated = ifb.pattern_lists(pattern)
        G = rng.integers(-size, size + 1, (len(free), 6)).tolist()
        H = rng.integers(-size, size + 1, (len(free), len(saturated))).tolist()
        records[pattern] = (G, H)
        tables.set_pattern(plane, pattern, G, H)
    return records


SCALE = {"A": 6000, "B": 800, "K": 400, "F": 3000, "FK": 300}


def random_train_tables(rng, sets, bunches):
    tables = Tables()
    matrices = {}
    for gain_set in range(sets):
        matrices[gain_set] = [random_gain_set(rng, SCALE) for _ in range(2)]
        for plane in range(2):
            tables.set_gain_set(gain_set, plane, **matrices[gain_set][plane])
    records = [random_records(rng, tables, plane) for plane in range(2)]
    for bunch in range(bunches):
        ff = rng.integers(-500, 501, 8).tolist()
        enables = 0xFF if rng.random() < 0.8 else int(rng.integers(0, 256))
        tables.set_bunch(bunch, ff, control_word(int(rng.integers(0, sets)), enables))
    return tables, matrices, records


def direct_train(tables, matrices, records, readings, flags):
    control = tables.control(0)
    ff = tables.feedforward(0)
    u = [ff[k] if ifb.control_enables(control) >> k & 1 else 0 for k in range(8)]
    s = [zeros(6), zeros(6)]
    sets = [(0, tuple(u))]
    for bunch, (x, y) in enumerate(readings):
        gain_set = ifb.control_gain_set(tables.control(bunch))
        ff_next = tables.feedforward(bunch + 1)
        enables = ifb.control_enables(tables.control(bunch + 1))
        kicks, s = direct_bunch(matrices[gain_set], s, u, [x, y], ff_next)
        u = []
        for p in range(2):
            u += direct_plane_allocation(kicks[4 * p:4 * p + 4], flags.get(bunch, 0) >> 4 * p & 15,
                                         enables >> 4 * p & 15, ff_next[4 * p:4 * p + 4], s[p],
                                         records[p])
        sets.append((bunch + 1, tuple(u)))
    return sets


# Arithmetic

def test_limits():
    check_limits({"round": ifb.round13, "sat16": ifb.sat16, "clip14": ifb.clip14})
    report(f"{len(LIMIT_CASES)} hand-checked round, sat16 and clip14 cases")

    # Show that no kick sum reaches the 40-bit wrap
    largest = 22 * (1 << 30)
    assert ifb.wrap40(largest) == largest and ifb.wrap40(-largest) == -largest
    assert ifb.wrap40(1 << 39) == -(1 << 39)
    report("largest kick sum of 22 products fits 40 bits")


def test_limits_reject_wrong_rounding():
    half_even = {"round": lambda x: round(x / 8192), "sat16": ifb.sat16, "clip14": ifb.clip14}
    expect_rejection(check_limits, half_even)
    wrapping = {"round": ifb.round13, "sat16": lambda v: ifb.wrap(v, 16), "clip14": ifb.clip14}
    expect_rejection(check_limits, wrapping)


def test_quantize():
    values = ifb.quantize([0.5, -4.0, 3.99987, 1 / 16384, -1 / 16384])
    assert values.tolist() == [4096, -32768, 32767, 1, 0]
    for bad in (4.0, -4.0001):
        try:
            ifb.quantize([bad])
        except ValueError:
            continue
        raise AssertionError(f"quantize took {bad}")
    report("quantize rounds half up and refuses values outside -4.0 to +3.99988")


# Table images and addresses

def test_addresses():
    assert ifb.gain_address(7, 511, 1) == 0x1FFF
    assert ifb.ff_address(0, 0, 0) == 0x2000 and ifb.ff_address(7, 511, 1) == 0x3FFF
    assert ifb.cons_address(3, 255, 1) == 0x47FF
    assert ifb.decode_address(0x1A05) == ("gain", 6, 258, 1)
    assert ifb.decode_address(0x2C02) == ("ff", 3, 1, 0)
    assert ifb.decode_address(0x4603) == ("cons", 3, 1, 1)
    assert ifb.decode_address(0x4800)[0] == "unused"
    assert ifb.decode_address(0x8003) == ("register", "EXPECTED", None, None)
    assert ifb.decode_address(0x8007)[0] == "unused"
    assert ifb.ident(32) == 0x59540120 and ifb.ident(16) == 0x59540110

    # Write one half and keep the other
    tables = Tables()
    tables.write(ifb.gain_address(2, 17, 0), 0x89ABCDEF)
    tables.write(ifb.gain_address(2, 17, 1), 0x01234567)
    tables.write(ifb.gain_address(2, 17, 0), 0x11112222)
    assert tables.gain[2][17] == 0x0123456711112222
    assert tables.read(ifb.gain_address(2, 17, 1)) == 0x01234567
    assert not tables.write(0x8004, 5) and tables.read(0x5000) == 0

    # Reload every image through the port
    rng = np.random.default_rng(3)
    source, _, _ = random_train_tables(rng, 4, 64)
    copy = Tables()
    writes = source.port_writes()
    for address, data in writes:
        copy.write(address, data)
    assert (copy.gain, copy.ff, copy.cons) == (source.gain, source.ff, source.cons)
    report(f"address corners decoded, {len(writes)} port writes rebuild the images")


def test_register_port():
    model = IfbModel(quiet_tables(64))
    assert model.read(0x8001) == 0x2 and model.read(0x8000) == 0x59540120
    model.write(ifb.cons_address(1, 9, 1), 0xCAFE)
    assert model.read(ifb.cons_address(1, 9, 1)) == 0xCAFE

    # Refuse table accesses while the train owns the macros
    model.run(pair(200, 0), [(100, "start")])
    model.write(ifb.cons_address(1, 9, 1), 0x1234)
    assert model.read(0x8001) == 1 | 1 << 2 | 1 << 4
    assert model.read(ifb.cons_address(1, 9, 1)) == 0

    # Clear the sticky bits and counters after the train
    model.run(pair(260, 5), [(300, "end")])
    try:
        model.read(ifb.cons_address(1, 9, 1), edge=370)
    except ifb.ModelError:
        pass
    else:
        raise AssertionError("table access in the handback window was taken")
    assert model.read(ifb.cons_address(1, 9, 1), edge=400) == 0xCAFE
    assert model.read(0x8001) == 1 << 1 | 1 << 4 | 5 << 8
    model.write(0x8002, 1 << 4 | 1 << 8)
    model.write(0x8005, 0)
    assert model.read(0x8001) == 0x2 and model.read(0x8005) == 0
    assert model.read(0x8004) == 1 and model.read(0x8006) == 2 and model.read(0x8003) == 6
    report("table accesses refused during a train, STATUS, CLEAR and counters")


def test_layouts():
    tables = Tables()
    A = [[10 * j + t for t in range(6)] for j in range(6)]
    B = [[100 + 10 * j + m for m in range(4)] for j in range(6)]
    F = [[200 + 10 * k + t for t in range(6)] for k in range(4)]
    FK = [[300 + 16 * r + i for i in range(16)] for r in range(4)]
    K = [[400 + 16 * j + i for i in range(16)] for j in range(6)]
    tables.set_gain_set(5, 1, A=A, B=B, K=K, F=F, FK=FK)
    base = 16 * 5

    # Check positions named in the row layout
    assert ifb.ab_position(3, 1) == (0, 31) and ifb.ab_position(3, 7) == (1, 5)
    assert ifb.ab_term(1, 27) == (5, 9) and ifb.ab_term(1, 28) is None
    assert tables.gain_slot(base + 12, 0) == A[0][0]
    assert tables.gain_slot(base + 12, 9) == B[0][3]
    assert tables.gain_slot(base + 12, 31) == A[3][1]
    assert tables.gain_slot(base + 13, 5) == B[3][1]
    assert tables.gain_slot(base + 13, 27) == B[5][3]
    assert [tables.gain_slot(base + 13, i) for i in range(28, 32)] == [0] * 4
    assert tables.gain_slot(base + 15, 23) == F[3][5]
    assert tables.gain_slot(base + 15, 24) == 0
    assert tables.gain_slot(base + 2, 16 + 7) == FK[2][7]
    assert tables.gain_slot(base + 9, 31) == K[5][15]
    assert tables.gain_slot(base + 2, 7) == 0

    # Check memory and field placement
    assert tables.gain[5][base + 2] >> 48 & 0xFFFF == FK[2][7]
    assert tables.gain_set_matrices(5, 1) == {"A": A, "B": B, "K": K, "F": F, "FK": FK}

    # Split the control word across the feedforward memories
    control = control_word(19, 0b10110101, 5)
    tables.set_bunch(1029, [-8192, 8191, -1, 0, 1, 2, 3, 4], control)
    assert tables.control(1029) == control
    assert tables.feedforward(1029) == [-8192, 8191, -1, 0, 1, 2, 3, 4]
    word = tables.ff[3][257] >> 16 & 0xFFFF
    assert word == (control >> 6 & 3) << 14

    # Place the constrained records, with the single free kicker
    G = [[1, 2, 3, 4, 5, 6]]
    H = [[7, 8, 9]]
    tables.set_pattern(1, 0b1101, G, H)
    rows = tables.pattern_rows(1, 0b1101)
    assert rows == [[1, 2, 3, 4, 5, 6, 7, 8], [0, 0, 0, 0, 0, 0, 9, 0], [0] * 8]
    assert tables.cons[2][4 * 13] == 0x0004000300020001
    assert tables.cons[3][4 * 13] == 0x0008000700060005
    assert tables.cons[3][4 * 13 + 1] == 9 << 32
    tables.set_pattern(1, 0b0100, [[1] * 6, [2] * 6, [3] * 6], [[11], [12], [13]])
    assert [row[6:] for row in tables.pattern_rows(1, 0b0100)] == [[11, 0], [12, 0], [13, 0]]
    assert tables.pattern_matrices(1, 0b1101) == (G, H)
    report("A B, F, FK, K, feedforward and constrained layouts at named positions")


# Datapath

def test_one_bunch_by_hand():
    tables = Tables()
    tables.set_gain_set(0, 0, A=[[4096] + zeros(5)] + [zeros(6)] * 5,
                        B=[[2048] + zeros(3)] + [zeros(4)] * 5,
                        K=[[6144] + zeros(15)] + [zeros(16)] * 5,
                        F=[[12288] + zeros(5)] + [zeros(6)] * 3,
                        FK=[[4096] + zeros(15)] + [zeros(16)] * 3)
    tables.set_gain_set(0, 1, K=[[-12288] + zeros(15)] + [zeros(16)] * 5,
                        FK=[[-4096] + zeros(15)] + [zeros(16)] * 3)
    tables.set_bunch(0, [10] + zeros(7), control_word(0))
    tables.set_bunch(1, [-3, 0, 0, 0, 7, 0, 0, 0], control_word(0))
    tables.set_bunch(2, zeros(8), control_word(0))
    model = IfbModel(tables)
    result = model.run(bunch_beats(200, 0, [3] + zeros(15), [1] + zeros(15)), [(100, "start")])

    # Bunch 0 kicks are u[-1] = ff[0]
    assert result.kick_sets[0] == ifb.KickSet(0, (10, 0, 0, 0, 0, 0, 0, 0), 100, None)

    # a = 2048 * 10 = 20480 (2.5), operand round(2.5) = 3, b = 12288 * 3 = 36864
    prediction = result.predictions[0]
    assert prediction.a[0][0] == 20480 and prediction.b[0][0] == 36864

    # kick 0 = -3 + round((36864 + 4096 * 3) / 8192 = 6.0) = 3
    # kick 4 = 7 + round(-4096 / 8192 = -0.5) = 7
    # state x0 = round((20480 + 6144 * 3) / 8192 = 4.75) = 5
    # state y0 = round(-12288 / 8192 = -1.5) = -1
    accepted = result.accepted[0]
    assert accepted.kicks == [3, 0, 0, 0, 7, 0, 0, 0]
    assert accepted.states == [[5] + zeros(5), [-1] + zeros(5)]
    assert result.kick_sets[1] == ifb.KickSet(1, (3, 0, 0, 0, 7, 0, 0, 0), 201, 226)

    # Next prediction a = 4096 * 5 + 2048 * 3 = 26624, operand 3
    assert result.predictions[1].a[0][0] == 26624 and result.predictions[1].b[0][0] == 36864
    report("kicks (3, 7), states (5, -1) and predictions match the hand values")


def test_sixteen_lanes():
    sampled = []

    def flags(bunch, edge):
        sampled.append((bunch, edge))
        return 0x01

    result, model = ifb.run_train(quiet_tables(64), pair(200, 0), [(100, "start")], flags, lanes=16)
    assert sampled == [(0, 216)] and result.kick_sets[-1].cycle == 235
    assert result.accepted[-1].patterns == [1, 0] and model.read(0x8000) == 0x59540110
    report("16 lanes: kick_limit sampled at edge 16, kicks at edge 35")


def allocation_cases(rng, count):
    cases = []
    for pattern in range(16):
        for _ in range(count):
            kicks = rng.integers(-7000, 7001, 4).tolist()
            enables = 15
            flags = pattern

            # Take some saturations from the range and from disables
            for j in range(4):
                if pattern >> j & 1 and rng.random() < 0.4:
                    flags &= ~(1 << j)
                    if rng.random() < 0.5:
                        kicks[j] = int(rng.choice([-1, 1]) * rng.integers(8192, 1 << 20))
                    else:
                        enables &= ~(1 << j)
            ff = rng.integers(-3000, 3001, 4).tolist()
            s = rng.integers(-32768, 32768, 6).tolist()
            assert direct_pattern(kicks, flags, enables) == pattern
            cases.append((kicks, flags, enables, ff, s))
    return cases


def test_allocation_patterns():
    rng = np.random.default_rng(11)
    tables = Tables()
    records = random_records(rng, tables, 0)
    cases = allocation_cases(rng, 20)
    check_allocation(tables, records, cases)
    report(f"{len(cases)} cases over all 16 patterns of plane x match the formulas")


def test_allocation_rejects_misplaced_record():
    rng = np.random.default_rng(11)
    tables = Tables()
    records = random_records(rng, tables, 0)
    pattern = 0b1011
    cases = [case for case in allocation_cases(rng, 5) if direct_pattern(*case[:3]) == pattern]
    check_allocation(tables, records, cases)

    # Move the third saturated gain of the single free kicker into slot 7
    word = 4 * pattern + 1
    third = tables.cons_slot(0, word, 6)
    tables.set_cons_slot(0, word, 6, 0)
    tables.set_cons_slot(0, word, 7, third)
    expect_rejection(check_allocation, tables, records, cases)


def test_train_against_formulas():
    rng = np.random.default_rng(5)
    bunches = 60
    tables, matrices, records = random_train_tables(rng, 4, bunches + 1)
    readings = [(rng.integers(-3000, 3001, 16).tolist(), rng.integers(-3000, 3001, 16).tolist())
                for _ in range(bunches)]
    flags = {bunch: int(rng.integers(0, 256)) for bunch in range(bunches) if rng.random() < 0.5}
    beats = ifb.train_beats([(n, x, y) for n, (x, y) in enumerate(readings)], 300)
    result, model = ifb.run_train(tables, beats, [(200, "start")], flags)

    model_sets = [(kick_set.bunch, kick_set.kicks) for kick_set in result.kick_sets]
    direct = direct_train(tables, matrices, records, readings, flags)
    assert model_sets == direct, "kick sets differ from the formulas"
    assert not result.drops and model.registers()["KICKSETS"] == bunches + 1
    patterns = {tuple(a.patterns) for a in result.accepted}
    wide = sum(not -8192 <= k <= 8191 for a in result.accepted for k in a.kicks)
    report(f"{bunches} bunches over 4 gain sets, {len(patterns)} pattern pairs, "
           f"{wide} kicks out of range, all kick sets match")


# Train rules

def quiet_tables(bunches=2048):
    tables = Tables()
    for bunch in range(bunches):
        tables.set_bunch(bunch, zeros(8), control_word(0))
    return tables


def beat(cycle, index):
    return ifb.Beat(cycle, True, index, tuple(zeros(16)))


def pair(edge, index):
    return [beat(edge - 1, index), beat(edge, index)]


def test_framing():
    arrivals = ifb.frame_beats([beat(10, 1), beat(20, 2), beat(21, 3), beat(22, 3),
                                beat(30, 4), beat(31, 4), beat(32, 4),
                                beat(40, 5), beat(41, 5), beat(42, 5), beat(43, 5),
                                ifb.Beat(50, False, 6, None)])
    assert [(a.edge, a.kind, a.index) for a in arrivals] == [
        (11, "lone", 1), (21, "lone", 2), (22, "bunch", 3),
        (31, "bunch", 4), (33, "lone", 4), (41, "bunch", 5), (43, "bunch", 5)]
    assert [bunch_cycle(0, n) for n in range(5)] == [0, 55, 111, 166, 222]
    report("lone beats, three beats and four beats framed as specified")


def drop_causes(beats, markers):
    model = IfbModel(quiet_tables(64))
    result = model.run(beats, markers)
    return [d.cause for d in result.drops], [a.bunch for a in result.accepted]


def test_readiness_limits():
    start = [(100, "start")]
    assert drop_causes(pair(163, 0), start) == (["early"], [])
    assert drop_causes(pair(164, 0), start) == ([], [0])
    assert drop_causes(pair(164, 0) + pair(218, 1), start) == (["early"], [0])
    assert drop_causes(pair(164, 0) + pair(219, 1), start) == ([], [0, 1])
    assert drop_causes([beat(200, 5)] + pair(252, 6), start) == (["framing", "early"], [])
    assert drop_causes([beat(200, 5)] + pair(253, 6), start) == (["framing"], [6])
    assert drop_causes(pair(200, 3) + pair(251, 4), start) == (["index", "early"], [])
    assert drop_causes(pair(200, 3) + pair(252, 4), start) == (["index"], [4])
    report("64, 55 and 52 cycle rules hold at their limits and fail one cycle short")


def test_drop_rules():
    tables = quiet_tables(64)
    beats = (pair(51, 0)
             + pair(162, 0) + pair(164, 0)
             + pair(217, 1) + pair(219, 1)
             + [beat(280, 7)]
             + pair(331, 8) + pair(333, 8)
             + pair(400, 3000)
             + pair(460, 12)
             + pair(515, 13)
             + [beat(600, 14)] + pair(602, 20)
             + [beat(700, 15), beat(701, 15), beat(702, 15)]
             + pair(900, 16))
    markers = [(100, "start"), (800, "end")]
    model = IfbModel(tables)
    result = model.run(beats, markers)

    drops = [(d.edge, d.kind, d.index, d.cause) for d in result.drops]
    assert drops == [
        (51, "bunch", 0, "outside"),
        (162, "bunch", 0, "early"),
        (217, "bunch", 1, "early"),
        (281, "lone", 7, "framing"),
        (331, "bunch", 8, "early"),
        (400, "bunch", 3000, "range"),
        (460, "bunch", 12, "index"),
        (601, "lone", 14, "framing"),
        (602, "bunch", 20, "early"),
        (703, "lone", 15, "early"),
        (900, "bunch", 16, "outside"),
    ], drops
    assert [a.bunch for a in result.accepted] == [0, 1, 8, 13, 15]
    assert [k.bunch for k in result.kick_sets] == [0, 1, 2, 9, 14, 16]
    assert [p.reason for p in result.predictions].count("realign") == 3
    registers = model.registers()
    assert registers["EXPECTED"] == 16 and registers["DROPPED"] == 11
    assert registers["ACCEPTED"] == 5 and registers["KICKSETS"] == 6
    assert registers["STATUS"] == 1 << 8 | 1 << 1
    report("outside, early, framing, range and index drops in table order, "
           "counters and expected index as specified")


def test_realignment_recomputes_prediction():
    rng = np.random.default_rng(9)
    tables, matrices, records = random_train_tables(rng, 2, 16)
    for bunch in range(16):
        tables.set_bunch(bunch, tables.feedforward(bunch), control_word(0 if bunch < 5 else 1))
    readings = [(rng.integers(-3000, 3001, 16).tolist(), rng.integers(-3000, 3001, 16).tolist())
                for _ in range(6)]
    beats = []
    for position, index in enumerate([0, 1, 2, 4, 5]):
        x, y = readings[index]
        beats += bunch_beats(bunch_cycle(300, position), index, x, y)
    result, _ = ifb.run_train(tables, beats, [(200, "start")])
    assert [d.cause for d in result.drops] == ["index"]
    realign = result.predictions[-2]
    assert (realign.bunch, realign.gain_set, realign.reason) == (5, 1, "realign")

    # Compare with the formulas, fresh and stale
    s = result.accepted[2].states
    u = list(result.kick_sets[3].kicks)
    x, y = readings[5]
    ff = tables.feedforward(6)
    fresh, _ = direct_bunch(matrices[1], s, u, [x, y], ff)
    stale_matrices = [dict(matrices[1][p], A=matrices[0][p]["A"], B=matrices[0][p]["B"],
                           F=matrices[0][p]["F"]) for p in range(2)]
    stale, _ = direct_bunch(stale_matrices, s, u, [x, y], ff)
    assert result.accepted[-1].kicks == fresh
    assert fresh != stale
    report("index drop to a bunch of gain set 1 recomputes a and b, and the kicks "
           "differ from a stale set 0 prediction")


def test_train_end():
    tables = quiet_tables()

    # End by the kicks for bunch 2047
    model = IfbModel(tables)
    result = model.run(pair(200, 2045) + pair(260, 2046) + pair(320, 2047), [(100, "start")])
    assert [k.bunch for k in result.kick_sets] == [0, 2047]
    assert [(d.index, d.cause) for d in result.drops] == [(2045, "index"), (2047, "outside")]
    assert model.registers()["EXPECTED"] == 2047 and not model.armed

    # End by a drop that makes the expected index 2048
    model = IfbModel(tables)
    result = model.run([beat(200, 2047)] + pair(300, 0), [(100, "start")])
    assert [(d.index, d.cause) for d in result.drops] == [(2047, "framing"), (0, "outside")]
    assert model.registers()["EXPECTED"] == 2048

    # Accept bunch 2047 without a kick set
    model = IfbModel(tables)
    result = model.run(pair(200, 2046) + pair(260, 2047) + pair(320, 0), [(100, "start")])
    assert [a.bunch for a in result.accepted] == [2047]
    assert [k.bunch for k in result.kick_sets] == [0]
    assert model.registers()["EXPECTED"] == 2048 and model.registers()["ACCEPTED"] == 1

    # Ignore a start marker inside a train and an end marker with a start
    model = IfbModel(tables)
    result = model.run(pair(300, 0), [(100, "start"), (150, "start"), (200, "start"), (200, "end")])
    assert result.ignored_markers == [(150, "start"), (200, "start"), (200, "end")]
    assert [a.bunch for a in result.accepted] == [0]

    # Refuse a start marker in the handback window
    model = IfbModel(tables)
    model.run([], [(100, "start"), (200, "end")])
    try:
        model.run([], [(270, "start")])
    except ifb.ModelError:
        pass
    else:
        raise AssertionError("start marker in the handback window was taken")
    model.run(pair(400, 0), [(271, "start")])
    assert model.result.accepted[-1].edge == 400
    report("train ends by the end marker, the kicks for bunch 2047 and an expected index of 2048")


# Kalman reference

def scalar_tables(A):
    tables = Tables()
    Phi = np.zeros((6, 6))
    C = np.zeros((16, 6))
    L = np.zeros((6, 16))
    Phi[0, 0] = C[0, 0] = 1.0
    L[0, 0] = 0.5
    host = ifb.host_matrices(Phi, np.zeros((6, 4)), C, L, np.zeros((4, 6)))
    stored = {name: ifb.quantize(value) for name, value in host.items()}
    if A is not None:
        stored["A"] = ifb.quantize(A)
    for plane in range(2):
        tables.set_gain_set(0, plane, **stored)
    for bunch in range(2048):
        tables.set_bunch(bunch, zeros(8), control_word(0))
    return tables, stored


def scalar_run(A, bunches):
    tables, stored = scalar_tables(A)
    readings = [(n, [100] + zeros(15), [100] + zeros(15)) for n in range(bunches)]
    result, _ = ifb.run_train(tables, ifb.train_beats(readings, 200), [(100, "start")])
    return [a.states[0][0] for a in result.accepted], stored


def test_convergence():
    states, stored = scalar_run(None, 40)
    assert stored["A"][0][0] == 4096 and stored["K"][0][0] == 4096
    check_converges(states, 100, 1, 10)
    report(f"A = (I - L C) Phi = 0.5: states {states[:9]} settle at 100")

    # Load A = Phi and watch the state run away
    wrong, _ = scalar_run(np.diag([1.0] + zeros(5)), 700)
    expect_rejection(check_converges, wrong, 100, 1, 10)
    assert wrong[:4] == [50, 100, 150, 200] and wrong[-1] == 32767
    report(f"A = Phi: states {wrong[:4]} ... reach 32767 at bunch {wrong.index(32767)}")


def rotation(radius, angle):
    return radius * np.array([[np.cos(angle), -np.sin(angle)], [np.sin(angle), np.cos(angle)]])


def six_state_plant():
    rng = np.random.default_rng(7)
    Phi = np.zeros((6, 6))
    for i, (radius, angle) in enumerate([(0.995, 0.31), (0.99, 0.83), (0.98, 1.9)]):
        Phi[2 * i:2 * i + 2, 2 * i:2 * i + 2] = rotation(radius, angle)
    C = rng.uniform(-1, 1, (16, 6))
    Gamma = rng.uniform(-0.5, 0.5, (6, 4))
    process, noise = 5.0, 20.0
    L = ifb.steady_state_gain(Phi, C, process ** 2 * np.eye(6), noise ** 2 * np.eye(16))
    F = -0.3 * np.linalg.pinv(Gamma) @ Phi
    return Phi, Gamma, C, L, F, process, noise


def six_state_run(bunches, seed=1):
    Phi, Gamma, C, L, F, process, noise = six_state_plant()
    stored = ifb.stored_matrices(Phi, Gamma, C, L, F)
    tables = Tables()
    for plane in range(2):
        tables.set_gain_set(0, plane, **stored)
    for bunch in range(2048):
        tables.set_bunch(bunch, zeros(8), control_word(0))
    filters = [ifb.KalmanFilter(Phi, Gamma, C, L) for _ in range(2)]
    rng = np.random.default_rng(seed)
    truth = [rng.normal(0, 3000, 6) for _ in range(2)]

    # Close the loop one bunch at a time
    model = IfbModel(tables)
    kicks = list(model.run([], [(100, "start")]).kick_sets[-1].kicks)
    model_states, float_states = [], []
    for n in range(bunches):
        z = []
        for p in range(2):
            truth[p] = Phi @ truth[p] + Gamma @ np.array(kicks[4 * p:4 * p + 4]) + rng.normal(0, process, 6)
            measured = np.floor(C @ truth[p] + rng.normal(0, noise, 16) + 0.5)
            z.append(np.clip(measured, -32768, 32767).astype(int).tolist())
        result = model.run(bunch_beats(bunch_cycle(200, n), n, z[0], z[1]))
        model_states.append(result.accepted[-1].states)
        float_states.append([filters[p].step(z[p], kicks[4 * p:4 * p + 4]) for p in range(2)])
        kicks = list(result.kick_sets[-1].kicks)
    return np.array(model_states), np.array(float_states), stored


def test_kalman_tracking():
    model_states, float_states, stored = six_state_run(200)
    largest = {name: int(np.abs(value).max()) for name, value in stored.items()}
    worst = check_tracking(model_states, float_states, 4)
    swing = np.abs(float_states).max()
    report(f"largest stored coefficients {largest}")
    report(f"200 bunches, states up to {swing:.0f} LSB, worst error {worst:.2f} LSB")

    # Offset one state by 5 LSB
    wrong = model_states.copy()
    wrong[120, 1, 3] += 5
    expect_rejection(check_tracking, wrong, float_states, 4)


# Script runner

TESTS = [value for name, value in list(globals().items()) if name.startswith("test_")]


def main():
    started = time.time()
    failures = 0
    for test in TESTS:
        print(f"{test.__name__}", flush=True)
        begin = time.time()
        try:
            test()
        except Exception as error:
            failures += 1
            print(f"  FAILED: {type(error).__name__}: {error}", flush=True)
            continue
        print(f"  ok ({time.time() - begin:.2f} s)", flush=True)
    print(f"{len(TESTS) - failures} of {len(TESTS)} passed in {time.time() - started:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
