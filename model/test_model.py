#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py       Self-test of the engine reference model
# ----------------------------------------------------------------------------

import filecmp
import math
import os
import random
import shutil
import sys
import tempfile
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import serow_model as model
import gen_cases

failures = []


def check(name, condition, detail=""):
    if condition:
        print("pass  %s" % name)
    else:
        print("FAIL  %s %s" % (name, detail))
        failures.append(name)


def block_fields(word):
    return model.unpack_block(word)


# ----------------------------------------------------------------------------
# LFSR
# ----------------------------------------------------------------------------

def test_lfsr():
    check("lfsr one step", model.lfsr_step(0x0001) == 0xB400)
    check("lfsr even step", model.lfsr_step(0xACE0) == 0x5670)
    state = 0xACE1
    period = 0
    while True:
        state = model.lfsr_step(state)
        period += 1
        if state == 0xACE1 or state == 0 or period > 70000:
            break
    check("lfsr maximal period", period == 65535, "period %d" % period)


# ----------------------------------------------------------------------------
# Tile arithmetic
# ----------------------------------------------------------------------------

def test_terms():
    check("term at distance 6", model.beat_term(100, 6) == 100)
    check("term truncates toward minus", model.beat_term(-1, 7) == -1)
    check("term at distance 31, negative", model.beat_term(-(1 << 18), 31) == -1)
    check("term at distance 31, positive", model.beat_term(1 << 18, 31) == 0)
    check("distance 32 held at 31", model.shift_distance(100, 100, 84, 84) == (31, False))
    check("distance 200 held at 31", model.shift_distance(200, 100, 0, 100) == (31, False))
    check("exponent above counts 0", model.shift_distance(100, 100, 110, 97) == (3, True))


def test_accumulator_value():
    # With every block exponent at its header, acc x 2^(S - 260) is exact.
    rng = random.Random(7)
    engine = model.Engine()
    header_act, header_wgt = 140, 110
    exact = [[Fraction(0)] * model.COLUMNS for _ in range(model.HALF_ROWS)]
    engine.step(act_header=header_act, wgt_header=header_wgt)
    for _ in range(4):
        act, wgt = gen_cases.random_beat(rng, header_act, header_wgt, 0)
        for row in range(model.HALF_ROWS):
            a, ea = model.unpack_block(act[row])
            for column in range(model.COLUMNS):
                w, ew = model.unpack_block(wgt[column])
                exact[row][column] += sum(Fraction(x * y) * Fraction(2) ** (ea + ew - 254)
                                          for x, y in zip(a, w))
        engine.step(act_valid=1, act_data=model.pack_blocks(act),
                    wgt_valid=1, wgt_data=model.pack_blocks(wgt))
    scale = Fraction(2) ** (header_act + header_wgt - 260)
    matches = all(engine.accumulators[r][c] * scale == exact[r][c]
                  for r in range(model.HALF_ROWS) for c in range(model.COLUMNS))
    check("accumulator value equals the exact sum", matches)


# ----------------------------------------------------------------------------
# Requantizer
# ----------------------------------------------------------------------------

def column(upper_rows, lower_rows):
    values = [0] * 16
    for k, v in upper_rows.items():
        values[k] = v
    for k, v in lower_rows.items():
        values[k] = v
    return values


def test_r8():
    values = column({0: 200}, {8: 3})
    word, out_range = model.requantize(values, 233, 232, 0, [0] * 16)
    mantissas, exponent = block_fields(word)
    check("r8 exponent", exponent == 101 and not out_range, "exponent %d" % exponent)
    check("r8 upper row", mantissas[0] == 100)
    check("r8 nearest-even rounds 0.75 up", mantissas[8] == 1, "got %d" % mantissas[8])

    randoms = [0] * 16
    randoms[8] = 0x3FFF
    mantissas, _ = block_fields(model.requantize(values, 233, 232, 1, randoms)[0])
    check("r8 stochastic below 0x4000 stays", mantissas[8] == 0)
    randoms[8] = 0x4000
    mantissas, _ = block_fields(model.requantize(values, 233, 232, 1, randoms)[0])
    check("r8 stochastic from 0x4000 rounds up", mantissas[8] == 1)


def test_rounding():
    check("tie to even, down", model.round_shift(5, 1, 0, 0) == 2)
    check("tie to even, up", model.round_shift(7, 1, 0, 0) == 4)
    check("negative tie", model.round_shift(-5, 1, 0, 0) == -2)
    check("above half", model.round_shift(-3, 2, 0, 0) == -1)
    check("shift 0 exact", model.round_shift(-100, 0, 1, 0xFFFF) == -100)
    check("shift 32", model.round_shift(-(1 << 31), 32, 0, 0) == 0)
    check("stochastic shift 20", model.round_shift(0x18000, 20, 1, 0xE800) == 1)
    check("stochastic shift 20 below", model.round_shift(0x18000, 20, 1, 0xE7FF) == 0)


def test_saturation():
    values = [255, -255, 254, -254, 253, 251, -253, -251] + [0] * 8
    mantissas, exponent = block_fields(model.requantize(values, 240, 240, 0, [0] * 16)[0])
    check("saturation exponent", exponent == 108)
    expected = [127, -127, 127, -127, 126, 126, -126, -126]
    check("saturation to +/-127", mantissas[:8] == expected, str(mantissas[:8]))


def test_out_of_range():
    values = [1000, -1000, 0, 3] + [0] * 4 + [-5, 0, 0, 0, 0, 0, 0, 0]
    word, out_range = model.requantize(values, 400, 400, 0, [0] * 16)
    mantissas, exponent = block_fields(word)
    check("high exponent 254", exponent == 254 and out_range)
    # 3 and -5 round to 0 and -1 with s = 3
    check("high mantissas by sign", mantissas[:4] == [127, -127, 0, 0] and mantissas[8] == -127,
          str(mantissas))

    values = [32000, -32000, 4095, 4096] + [0] * 12
    word, out_range = model.requantize(values, 120, 120, 0, [0] * 16)
    mantissas, exponent = block_fields(word)
    check("low exponent 0", exponent == 0 and out_range)
    check("low extra shift", mantissas[:4] == [4, -4, 0, 0], str(mantissas[:4]))

    word, out_range = model.requantize([0] * 16, 233, 200, 0, [0] * 16)
    check("zero column exponent", word == 100 << 128 and not out_range)
    word, out_range = model.requantize([0] * 16, 100, 99, 0, [0] * 16)
    check("zero column low", word == 0 and out_range)

    word, _ = model.requantize([-(1 << 31)] + [0] * 15, 510, 0, 1, [0xFFFF] * 16)
    check("largest magnitude 2^31", block_fields(word)[1] == 254)


def exact_mantissa(value, shift, round_mode, random):
    scaled = Fraction(value, 1 << shift)
    quotient = math.floor(scaled)
    fraction = scaled - quotient
    if round_mode == 0:
        half = Fraction(1, 2)
        up = fraction > half or (fraction == half and quotient % 2 == 1)
    else:
        up = math.floor(fraction * (1 << 16)) + random >= 1 << 16
    return max(-127, min(127, quotient + int(up)))


def exact_column(values, scale_upper, scale_lower, round_mode, randoms):
    scale = max(scale_upper, scale_lower)
    deltas = [scale - (scale_upper if k < 8 else scale_lower) for k in range(16)]
    largest = max(abs(v >> d) for v, d in zip(values, deltas))
    shift = max(0, largest.bit_length() - 7)
    exponent = scale + shift - 133
    extra = shift - exponent if exponent < 0 else shift
    mantissas = [exact_mantissa(v, d + extra, round_mode, r) for v, d, r in zip(values, deltas, randoms)]
    return mantissas, exponent


def test_deep_shift():
    # Upper row 0 at 2^20 + r gives s = 14 and E = 131, and the lower half at
    # scale 40 below has a total shift of 54, so every lower element is worth
    # under 2^-24 of an output unit and never rounds up.
    rng = random.Random(24)
    ones = 0
    exponents = set()
    for _ in range(400):
        values = [(1 << 20) + rng.randint(0, 1000)] + [rng.randint(-100000, 100000) for _ in range(7)]
        values += [rng.randint(1, 15) * (1 << 26) + rng.randint(0, (1 << 20) - 1) for _ in range(8)]
        randoms = [0xFFFF] * 16 if rng.random() < 0.25 else [rng.randint(1, 0xFFFF) for _ in range(16)]
        word, out_range = model.requantize(values, 250, 210, 1, randoms)
        mantissas, exponent = block_fields(word)
        exponents.add((exponent, out_range))
        ones += sum(1 for m in mantissas[8:] if m == 1)
    check("deep shift case exponent 131", exponents == {(131, False)}, str(exponents))
    check("deep shift stochastic rounds lower half to 0", ones == 0, "%d of 3200 are 1" % ones)

    # Every mantissa against the exact quotient and fraction, with half
    # distances up to 120 and columns far out of range low.
    rng = random.Random(25)
    misses = {0: 0, 1: 0}
    deep = 0
    for _ in range(3000):
        scale_upper = rng.randint(0, 300)
        scale_lower = max(0, scale_upper - rng.randint(-120, 120))
        values = [rng.randint(-(1 << rng.randint(0, 31)), (1 << rng.randint(0, 31)) - 1) for _ in range(16)]
        mode = rng.randint(0, 1)
        randoms = [rng.randint(1, 0xFFFF) for _ in range(16)]
        mantissas, exponent = block_fields(model.requantize(values, scale_upper, scale_lower, mode, randoms)[0])
        expected, exact_exponent = exact_column(values, scale_upper, scale_lower, mode, randoms)
        if exact_exponent > 254:
            continue
        scale = max(scale_upper, scale_lower)
        deep += sum(1 for k in range(16) if scale - (scale_upper if k < 8 else scale_lower) > 32
                    or exact_exponent < -20)
        if mantissas != expected:
            misses[mode] += 1
    check("deep shift cases reached", deep > 1000, "%d elements" % deep)
    check("nearest-even equals exact rounding at every shift", misses[0] == 0, "%d columns differ" % misses[0])
    check("stochastic uses the exact dropped fraction at every shift", misses[1] == 0,
          "%d columns differ" % misses[1])


def test_value_bound():
    # An in-range, unsaturated mantissa is within one output unit of the exact value.
    rng = random.Random(11)
    worst = Fraction(0)
    for _ in range(2000):
        scale_upper = rng.randint(140, 300)
        scale_lower = scale_upper - rng.randint(0, 12)
        values = [rng.randint(-(1 << rng.randint(0, 30)), 1 << 20) for _ in range(16)]
        mode = rng.randint(0, 1)
        randoms = [rng.randint(0, 0xFFFF) for _ in range(16)]
        word, out_range = model.requantize(values, scale_upper, scale_lower, mode, randoms)
        if out_range:
            continue
        mantissas, exponent = block_fields(word)
        unit = Fraction(2) ** (exponent - 127)
        for k in range(16):
            scale = scale_upper if k < 8 else scale_lower
            exact = values[k] * Fraction(2) ** (scale - 260)
            if abs(mantissas[k]) == 127:
                continue
            error = abs(mantissas[k] * unit - exact) / unit
            limit = Fraction(1, 2) if mode == 0 else Fraction(1)
            worst = max(worst, error / limit)
    check("requantized value within rounding error", worst <= 1, "worst %s" % worst)


# ----------------------------------------------------------------------------
# Sequencer and drain
# ----------------------------------------------------------------------------

def beat(engine, act_header=None, wgt_header=None):
    act, wgt = gen_cases.zero_beat(100, 100)
    engine.step(act_valid=1, act_data=model.pack_blocks(act), act_header=act_header,
                wgt_valid=1, wgt_data=model.pack_blocks(wgt), wgt_header=wgt_header)


def names(engine):
    return set(model.status_names(engine.status))


def test_sequencer():
    engine = model.Engine()
    engine.step(act_valid=1)
    check("lone valid", names(engine) == {"lone_valid"})

    engine = model.Engine()
    beat(engine)
    check("no pass", names(engine) == {"no_pass"})

    engine = model.Engine()
    engine.step(act_header=100)
    beat(engine)
    check("header missing", names(engine) == {"hdr_missing"} and engine.pending_act == 100)

    engine = model.Engine()
    engine.step(act_header=100)
    engine.step(act_header=101)
    check("header overrun", names(engine) == {"hdr_overrun"} and engine.pending_act == 101)

    engine = model.Engine()
    engine.step(act_header=100, wgt_header=100)
    beat(engine, 100, 100)
    check("header with its consuming beat", engine.status == 0 and engine.open_pass is not None)

    engine = model.Engine()
    engine.step(act_header=100, wgt_header=100)
    beat(engine)
    beat(engine, 100)
    beat(engine)
    check("beat with one header pending counts", engine.open_pass.beats == 3 and engine.status == 0)
    beat(engine, None, 100)
    check("last beat closes, header pending", engine.open_pass is None and engine.status == 0)


def random_step(engine, rng, act_header=None, wgt_header=None, act_valid=1, wgt_valid=1):
    act, wgt = gen_cases.random_beat(rng, 110, 100, 2)
    engine.step(act_valid=act_valid, act_data=model.pack_blocks(act), act_header=act_header,
                wgt_valid=wgt_valid, wgt_data=model.pack_blocks(wgt), wgt_header=wgt_header)


def outputs_of(engine):
    return [o for o in engine.outputs if isinstance(o, model.Output)]


def test_short_pass():
    # sweep_groups 2: L0, L1, U0 closed short after 3 beats, U1
    def run(short):
        rng = random.Random(5)
        engine = model.Engine()
        engine.copy(model.chain_pack(4, 2, 0, [model.reset_seed(k) for k in range(16)]))
        engine.step(act_header=110, wgt_header=100)
        for number in range(8):
            following = (110, 100) if number in (3, 7) else (None, None)
            random_step(engine, rng, *following)
        random_step(engine, rng)
        random_step(engine, rng, act_valid=1, wgt_valid=0 if short else 1)
        random_step(engine, rng)
        random_step(engine, rng, 110, 100)
        for number in range(4):
            random_step(engine, rng)
        return engine

    clean = run(False)
    engine = run(True)
    outputs = outputs_of(engine)
    check("short pass flagged", names(engine) == {"lone_valid", "pass_short"},
          str(sorted(names(engine))))
    check("short pass sends no block", [o.column for o in outputs] == [4, 5, 6, 7],
          str([o.column for o in outputs]))
    check("pass after a short pass is exact",
          [o.word for o in outputs] == [o.word for o in outputs_of(clean)[4:]]
          and all(o.defined for o in outputs))

    # sweep_groups 1: L0 closed short after 2 beats, U0 reads unwritten words
    rng = random.Random(6)
    engine = model.Engine()
    engine.step(act_header=110, wgt_header=100)
    random_step(engine, rng)
    random_step(engine, rng, 110, 100)
    for _ in range(4):
        random_step(engine, rng)
    outputs = outputs_of(engine)
    check("second half after a short first half is sent undefined",
          len(outputs) == 4 and not any(o.defined for o in outputs))


def sweep_run(lost_header_pass, sweep_bit_passes, passes=6):
    """L0 U0 L1 U1 L2 U2 with sweep_groups 1, beats random and distinct."""
    rng = random.Random(9)
    engine = model.Engine()
    lost = lambda index: index == lost_header_pass
    if not lost(0):
        engine.step(act_header=110, act_sweep=int(0 in sweep_bit_passes), wgt_header=100)
    for index in range(passes):
        following = index + 1
        for number in range(4):
            send = number == 3 and following < passes and not lost(following)
            act, wgt = gen_cases.random_beat(rng, 110, 100, 2)
            engine.step(act_valid=1, act_data=model.pack_blocks(act),
                        act_header=110 if send else None,
                        act_sweep=int(following in sweep_bit_passes),
                        wgt_valid=1, wgt_data=model.pack_blocks(wgt),
                        wgt_header=100 if send else None)
    return engine


def test_sweep_bit():
    everything = [o.word for o in outputs_of(sweep_run(None, {0, 2, 4}))]
    engine = sweep_run(2, {0, 2, 4})
    words = [o.word for o in outputs_of(engine)]
    check("lost half with the sweep bit: flags", names(engine) == {"no_pass", "sweep_short"},
          str(sorted(names(engine))))
    check("lost half with the sweep bit: halves realign",
          words == everything[:4] + everything[8:12], "%d blocks" % len(words))

    engine = sweep_run(2, set())
    words = [o.word for o in outputs_of(engine)]
    check("lost half without the sweep bit pairs wrong halves",
          len(words) == 8 and words[:4] == everything[:4] and words[4:] != everything[8:12]
          and names(engine) == {"no_pass"})

    engine = model.Engine()
    engine.step(act_header=100, act_sweep=1, wgt_header=100)
    beat(engine)
    check("sweep bit at pass 0 sets nothing", engine.status == 0 and engine.open_pass.index == 0)

    for _ in range(3):
        beat(engine)
    for _ in range(4):
        engine.step()
    engine.copy(model.chain_pack(8, 2, 0, [model.reset_seed(k) for k in range(16)]))
    engine.step(act_header=100, act_sweep=1, wgt_header=100)
    beat(engine)
    check("sweep bit in mid-sweep opens pass 0 and samples the configuration",
          names(engine) == {"sweep_short"} and engine.open_pass.index == 0
          and engine.open_pass.blocks == 8 and engine.groups == 2 and engine.sweep == 1)

    engine = model.Engine()
    engine.step(act_header=100, wgt_header=100)
    for number in range(6):
        beat(engine, *((100, 100) if number == 3 else (None, None)))
    engine.step(act_header=100, act_sweep=1, wgt_header=100)
    beat(engine)
    check("sweep bit closing the last pass short is no short sweep",
          names(engine) == {"pass_short"} and engine.open_pass.index == 0)

    engine = model.Engine()
    engine.step(act_header=100, wgt_header=100)
    for number in range(4):
        beat(engine)
    engine.step(act_header=100, act_sweep=1, wgt_header=100)
    engine.step(act_header=101, act_sweep=0)
    beat(engine)
    check("replaced header takes its sweep bit along",
          names(engine) == {"hdr_overrun"} and engine.open_pass.index == 1)


def test_copy():
    engine = model.Engine()
    seeds = [0] + [model.reset_seed(k) for k in range(1, 16)]
    engine.copy(model.chain_pack(2, 100, 1, seeds))
    check("copy clamps", engine.live.pass_blocks == 4 and engine.live.sweep_groups == 64)
    check("copy flags cfg_range", names(engine) == {"cfg_range"})
    check("zero seed loads 1", engine.lfsr[0] == 1 and engine.lfsr[1] == model.reset_seed(1))

    engine.step(act_valid=1)
    engine.copy(model.chain_pack(4, 1, 0, seeds, model.status_word(["lone_valid", "cfg_range"])))
    check("set wins over clear", names(engine) == {"lone_valid"})
    engine.step()
    engine.copy(model.chain_pack(4, 1, 0, seeds, 0x7FF))
    check("write one to clear", engine.status == 0)

    engine = model.Engine()
    engine.step(act_header=100, wgt_header=100)
    beat(engine)
    engine.copy(model.chain_pack(8, 2, 0, seeds))
    for _ in range(3):
        beat(engine)
    closed = engine.open_pass is None
    engine.step(act_header=100, wgt_header=100)
    for _ in range(4):
        beat(engine)
    engine.step(act_header=100, wgt_header=100)
    beat(engine)
    check("copy in the cycle pass 0 opens waits a sweep",
          closed and engine.open_pass.blocks == 8 and engine.groups == 2)


def test_ring():
    value = random.Random(3).getrandbits(model.RING_BITS)
    ring = model.Ring()
    for bit in range(model.RING_BITS):
        ring.edge(ring_in=value >> bit & 1, shift=1)
    check("ring load order", ring.chain == value)
    fields = model.chain_unpack(model.chain_pack(4, 1, 0, [0] * 15 + [0xFFFF], 0xFFF))
    check("ring length 285", model.RING_BITS == 285)
    check("seed 15 and status positions",
          model.chain_pack(0, 0, 0, [0] * 15 + [0xFFFF]) == 0xFFFF << 257
          and model.chain_pack(0, 0, 0, [0] * 16, 0xFFF) == 0xFFF << 273
          and fields["seeds"][15] == 0xFFFF and fields["status"] == 0xFFF)

    old = ring.chain
    accepted = ring.edge(ring_in=0, shift=1, update=1)
    check("update takes the chain before the shift", accepted == old and ring.chain == old >> 1)
    ring.shadow = 0x5A
    ring.edge(ring_in=1, shift=1, capture=1, status=0x200)
    check("capture wins over shift", ring.chain == 0x5A | 0x200 << 273)

    ring.chain = 1 << 284
    ring.update_lost = True
    ring.edge(update=1, busy=True)
    check("lost update keeps update_lost", ring.update_lost)
    ring.edge(capture=1, status=model.status_word(["sweep_short"]))
    check("update_lost at chain bit 284, sweep_short at 283",
          ring.chain >> 273 == 0b110 << 9)
    ring.chain = 1 << 283
    ring.edge(update=1, busy=False)
    check("sweep_short bit leaves update_lost", ring.update_lost)
    ring.chain = 1 << 284
    ring.edge(update=1, busy=False)
    check("accepted update clears update_lost", not ring.update_lost)


def test_credits():
    credits = model.Credits()
    overflow = [credits.cycle(1, 0) for _ in range(16)]
    check("count reaches 15, sixteenth overflows", credits.count == 15 and overflow == [False] * 15 + [True])
    check("credit and send at 15", credits.cycle(1, 1) is False and credits.count == 15)
    credits.cycle(0, 1)
    check("send takes one", credits.count == 14)
    credits.cycle(1, 0, active=False)
    check("credit ignored while inactive", credits.count == 14)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_case(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                check_width = len(line) == 34
                if not check_width:
                    return None
                words.append(int(line, 16))
    return words


def test_case_files():
    cases_dir = gen_cases.CASES_DIR
    with tempfile.TemporaryDirectory() as scratch:
        saved = gen_cases.CASES_DIR
        gen_cases.CASES_DIR = scratch
        try:
            gen_cases.main()
        finally:
            gen_cases.CASES_DIR = saved
        names = [n for n in sorted(os.listdir(scratch))]
        current = all(os.path.exists(os.path.join(cases_dir, n))
                      and filecmp.cmp(os.path.join(scratch, n), os.path.join(cases_dir, n), shallow=False)
                      for n in names)
        check("case files match the model", current)

    for name in sorted(os.listdir(cases_dir)):
        if not name.endswith(".hex"):
            continue
        words = read_case(os.path.join(cases_dir, name))
        if words is None:
            check("case %s word width" % name, False)
            continue
        columns = words[1]
        position = gen_cases.HEADER_WORDS
        for _ in range(words[21]):
            count = words[position + 2] & 0xFFFF
            position += 3 + count * (model.HALF_ROWS + columns)
        outputs = words[position:]
        exponents_ok = all(w >> 128 != 255 for w in outputs)
        check("case %s layout" % name,
              len(outputs) == words[22] and words[0] == gen_cases.FORMAT and exponents_ok)


def test_directed_cases():
    settings = gen_cases.config()
    realigned, status = gen_cases.run_case(
        settings, gen_cases.sweep_realign_passes(random.Random(gen_cases.SWEEP_REALIGN_SEED)))
    passes = gen_cases.sweep_realign_passes(random.Random(gen_cases.SWEEP_REALIGN_SEED))
    complete, _ = gen_cases.run_case(settings, passes[:2])
    third, _ = gen_cases.run_case(settings, passes[4:])
    check("case sweep_realign: sweeps 0 and 2 exact, U1 sends nothing",
          realigned == complete + third)
    check("case sweep_realign: status",
          set(model.status_names(status)) == {"no_pass", "sweep_short"})
    unmarked = gen_cases.sweep_realign_passes(random.Random(gen_cases.SWEEP_REALIGN_SEED), False)
    mispaired, status = gen_cases.run_case(settings, unmarked)
    check("case sweep_realign without the bit mispairs unflagged",
          mispaired[4:] != third and "sweep_short" not in model.status_names(status))

    settings = gen_cases.config(sweep_groups=2)
    short, status = gen_cases.run_case(
        settings, gen_cases.short_pass_passes(random.Random(gen_cases.SHORT_PASS_SEED)))
    full, _ = gen_cases.run_case(
        settings, gen_cases.short_pass_passes(random.Random(gen_cases.SHORT_PASS_SEED), False))
    check("case short_pass_drain: C exact, B sends nothing", len(full) == 8 and short == full[4:])
    check("case short_pass_drain: status",
          set(model.status_names(status)) == {"lone_valid", "pass_short"})


def main():
    test_lfsr()
    test_terms()
    test_accumulator_value()
    test_r8()
    test_rounding()
    test_saturation()
    test_out_of_range()
    test_value_bound()
    test_deep_shift()
    test_sequencer()
    test_short_pass()
    test_sweep_bit()
    test_copy()
    test_ring()
    test_credits()
    test_directed_cases()
    test_case_files()
    if failures:
        print("%d checks failed" % len(failures))
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
