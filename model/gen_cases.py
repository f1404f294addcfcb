#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py        Directed engine cases for the testbench
# ----------------------------------------------------------------------------
#
# Case file format (tests/cases/NAME.hex), read with $readmemh into a
# memory of 136-bit words. Every word is 34 hex digits on its own line.
# Lines starting with // are comments.
#
#   word 0         format number, 2
#   word 1         COLUMNS
#   word 2         pass_blocks field as written to the ring
#   word 3         sweep_groups field as written to the ring
#   word 4         round_mode
#   words 5..20    seed 0 to seed 15 as written to the ring
#   word 21        number of passes P
#   word 22        number of output blocks N
#   word 23        expected status field (bits 11..0) after the last block
#   then P passes  activation header word, weight header word, cycle word,
#                  then C cycles of 8 activation blocks (block 0 first) and
#                  COLUMNS weight blocks
#   then N words   expected output blocks in the order they leave
#
# Header word: bits 7..0 the exponent (EA or EW), bit 8 act_hdr_sweep
# (activation word only), bit 9 set when that header is not sent at all.
# Cycle word: bits 15..0 the cycle count C, and bit 16 + i set when cycle i
# (counted from 0, i < 64) presents act_valid alone, with wgt_valid low.
#
# The testbench resets the engine and the ring, writes the configuration
# with a status field of 0 and one update, and waits for the copy. It then
# presents the headers of pass 0 in a cycle without a beat, sends the cycles
# back to back and presents the headers of pass p + 1 in the last cycle of
# pass p. The consumer grants 15 credits when out_active rises and returns
# one for every block it takes, so no block is dropped. A pass with a lone
# valid is closed short by the next one, and the beats of a pass whose
# headers are not sent are discarded, as the expected blocks show.

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import serow_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
FORMAT = 2
HEADER_SWEEP = 1 << 8
HEADER_LOST = 1 << 9
HEADER_WORDS = 24
SWEEP_REALIGN_SEED = 16
SHORT_PASS_SEED = 17
DEEP_SHIFT_SEED = 24


# ----------------------------------------------------------------------------
# Beat builders
# ----------------------------------------------------------------------------

def split_lanes(value, lanes=4):
    parts = []
    for _ in range(lanes):
        part = max(-128, min(127, value))
        parts.append(part)
        value -= part
    assert value == 0, "target too large for one lane group"
    return parts


def targeted_beat(targets, act_exps, wgt_exps, columns=model.COLUMNS):
    """Beat whose dot product for (row b, column c) is targets[b][c].

    Weight block c holds 1 in lanes 4c..4c+3, and activation block b spreads
    its target for column c over the same four lanes.
    """
    assert columns * 4 <= model.MANTISSAS
    act_blocks = []
    for row in range(model.HALF_ROWS):
        mantissas = [0] * model.MANTISSAS
        for column in range(columns):
            mantissas[4 * column:4 * column + 4] = split_lanes(targets[row][column])
        act_blocks.append(model.pack_block(mantissas, act_exps[row]))
    wgt_blocks = []
    for column in range(columns):
        mantissas = [0] * model.MANTISSAS
        mantissas[4 * column:4 * column + 4] = [1, 1, 1, 1]
        wgt_blocks.append(model.pack_block(mantissas, wgt_exps[column]))
    return act_blocks, wgt_blocks


def zero_beat(header_act, header_wgt, columns=model.COLUMNS):
    act_blocks = [model.pack_block([0] * 16, header_act) for _ in range(model.HALF_ROWS)]
    wgt_blocks = [model.pack_block([0] * 16, header_wgt) for _ in range(columns)]
    return act_blocks, wgt_blocks


def random_beat(rng, header_act, header_wgt, spread, columns=model.COLUMNS):
    def block(header):
        mantissas = [rng.randint(-128, 127) for _ in range(model.MANTISSAS)]
        return model.pack_block(mantissas, max(0, header - rng.randint(0, spread)))
    return ([block(header_act) for _ in range(model.HALF_ROWS)],
            [block(header_wgt) for _ in range(columns)])


def targeted_pass(header_act, header_wgt, blocks, targets, act_exps=None, wgt_exps=None):
    """A pass whose first beat carries the targets and whose other beats are zero."""
    if act_exps is None:
        act_exps = [header_act - 6] * model.HALF_ROWS
    if wgt_exps is None:
        wgt_exps = [header_wgt] * model.COLUMNS
    beats = [targeted_beat(targets, act_exps, wgt_exps)]
    beats += [zero_beat(header_act, header_wgt) for _ in range(blocks - 1)]
    return (header_act, header_wgt, beats)


def uniform_beat(rng, header_act, header_wgt, act_ranges, wgt_range, columns=model.COLUMNS):
    """Beat with every block exponent at its header and lanes drawn from act_ranges[row] and wgt_range."""
    act_blocks = [model.pack_block([rng.randint(*act_ranges[row]) for _ in range(model.MANTISSAS)], header_act)
                  for row in range(model.HALF_ROWS)]
    wgt_blocks = [model.pack_block([rng.randint(*wgt_range) for _ in range(model.MANTISSAS)], header_wgt)
                  for _ in range(columns)]
    return act_blocks, wgt_blocks


def grid(value=0):
    return [[value] * model.COLUMNS for _ in range(model.HALF_ROWS)]


# ----------------------------------------------------------------------------
# Model run
# ----------------------------------------------------------------------------

def pass_options(record):
    options = {"sweep": 0, "lost": False, "lone": ()}
    if len(record) > 3:
        options.update(record[3])
    return options


def run_case(config, passes):
    engine = model.Engine(model.COLUMNS)
    shadow = model.chain_pack(config["pass_blocks"], config["sweep_groups"],
                              config["round_mode"], config["seeds"])
    engine.copy(shadow)

    def headers(index):
        if index >= len(passes) or pass_options(passes[index])["lost"]:
            return {}
        return {"act_header": passes[index][0], "wgt_header": passes[index][1],
                "act_sweep": pass_options(passes[index])["sweep"]}

    engine.step(**headers(0))
    for index, record in enumerate(passes):
        beats = record[2]
        options = pass_options(record)
        for number, (act_blocks, wgt_blocks) in enumerate(beats):
            last = number == len(beats) - 1
            lone = number in options["lone"]
            engine.step(act_valid=1, act_data=model.pack_blocks(act_blocks),
                        wgt_valid=int(not lone), wgt_data=model.pack_blocks(wgt_blocks),
                        **(headers(index + 1) if last else {}))
            if last and not options["lone"] and not options["lost"]:
                assert engine.open_pass is None, "beat count differs from pass_blocks"

    outputs = engine.output_words()
    undefined = [o for o in engine.outputs if isinstance(o, model.Output) and not o.defined]
    assert not undefined, "case reads SRAM words that no pass of its sweep wrote"
    return outputs, engine.status


def pass_words(record):
    header_act, header_wgt, beats = record[:3]
    options = pass_options(record)
    lost = HEADER_LOST if options["lost"] else 0
    lone = 0
    for number in options["lone"]:
        assert number < 64
        lone |= 1 << (16 + number)
    return [header_act | HEADER_SWEEP * options["sweep"] | lost, header_wgt | lost,
            len(beats) | lone]


def pass_comment(index, record):
    options = pass_options(record)
    notes = []
    if options["sweep"]:
        notes.append("sweep bit")
    if options["lost"]:
        notes.append("headers not sent")
    for number in options["lone"]:
        notes.append("cycle %d act_valid alone" % number)
    return "// pass %d%s" % (index, ": " + ", ".join(notes) if notes else "")


def write_case(name, description, config, passes):
    outputs, status = run_case(config, passes)
    words = [FORMAT, model.COLUMNS, config["pass_blocks"], config["sweep_groups"],
             config["round_mode"]]
    words += config["seeds"]
    words += [len(passes), len(outputs), status]
    assert len(words) == HEADER_WORDS

    lines = ["// %s: %s" % (name, description),
             "// generated by model/gen_cases.py, do not edit",
             "// expected status: %s" % (", ".join(model.status_names(status)) or "none")]
    lines += ["%034x" % w for w in words]
    for index, record in enumerate(passes):
        lines.append(pass_comment(index, record))
        lines += ["%034x" % w for w in pass_words(record)]
        for act_blocks, wgt_blocks in record[2]:
            lines += ["%034x" % w for w in act_blocks + wgt_blocks]
    lines.append("// output blocks")
    lines += ["%034x" % w for w in outputs]

    path = os.path.join(CASES_DIR, name + ".hex")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return outputs, status


def config(pass_blocks=4, sweep_groups=1, round_mode=0, seeds=None):
    if seeds is None:
        seeds = [model.reset_seed(k) for k in range(model.MANTISSAS)]
    return {"pass_blocks": pass_blocks, "sweep_groups": sweep_groups,
            "round_mode": round_mode, "seeds": list(seeds)}


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def r8_passes(rng, sweeps):
    # The half scales are S = 233 and 232 so that E = S - 133 gives the
    # exponents 100 and 99 of the example, whereas S = 100 and 99 would
    # fall out of range low and the extra shift would hide the rounding.
    passes = []
    for _ in range(sweeps):
        upper = grid()
        lower = grid()
        upper[0][0] = 200
        lower[0][0] = 3
        for row in range(model.HALF_ROWS):
            for column in range(1, model.COLUMNS):
                upper[row][column] = rng.randint(-512, 508)
                lower[row][column] = rng.randint(-40, 40)
        passes.append(targeted_pass(117, 116, 4, upper))
        passes.append(targeted_pass(116, 116, 4, lower))
    return passes


def range_high_passes(rng):
    upper = [[rng.randint(-512, 508) for _ in range(model.COLUMNS)] for _ in range(8)]
    lower = [[rng.randint(-512, 508) for _ in range(model.COLUMNS)] for _ in range(8)]
    upper[3] = [0] * model.COLUMNS
    lower[5][1] = 1
    lower[6][1] = -1
    return [targeted_pass(200, 200, 4, upper), targeted_pass(199, 200, 4, lower)]


def range_low_passes(rng):
    # d = 0 puts each target at 64 times its value, so the column shift is
    # about 8 and the exponent about -5.
    upper = [[rng.randint(-512, 508) for _ in range(model.COLUMNS)] for _ in range(8)]
    lower = [[rng.randint(-64, 64) for _ in range(model.COLUMNS)] for _ in range(8)]
    upper[0][3] = 3
    exps = [60] * model.HALF_ROWS
    return [targeted_pass(60, 60, 4, upper, act_exps=exps),
            targeted_pass(60, 61, 4, lower, act_exps=exps)]


def distance_passes(rng):
    # Distances 32, 40 and 100 must all act as 31, never wrap to a small shift.
    header = 100
    act_exps = [header - 32, header - 40, 0, header - 24, header - 6, header, header - 16, header - 6]
    wgt_exps = [header, header - 16, header, header]
    upper = [[-rng.randint(1, 500) for _ in range(model.COLUMNS)] for _ in range(8)]
    lower = [[rng.randint(-500, 500) for _ in range(model.COLUMNS)] for _ in range(8)]
    for row in (4, 5, 7):
        upper[row][2] = 0
        lower[row][2] = 0
    return [targeted_pass(header, header, 4, upper, act_exps, wgt_exps),
            targeted_pass(header, header, 4, lower, act_exps, wgt_exps)]


def above_passes(rng):
    header = 120
    act_exps = [header - 6, header + 10, header - 6, header + 1, header - 6, header - 6, header + 40, header - 6]
    wgt_exps = [header, header + 3, header, header]
    upper = [[rng.randint(-200, 200) for _ in range(model.COLUMNS)] for _ in range(8)]
    lower = [[rng.randint(-200, 200) for _ in range(model.COLUMNS)] for _ in range(8)]
    return [targeted_pass(header, header, 4, upper, act_exps, wgt_exps),
            targeted_pass(header, header, 4, lower, [header - 6] * 8, [header] * 4)]


def zero_column_passes(rng):
    upper = [[rng.randint(-512, 508) for _ in range(model.COLUMNS)] for _ in range(8)]
    lower = [[rng.randint(-512, 508) for _ in range(model.COLUMNS)] for _ in range(8)]
    for row in range(model.HALF_ROWS):
        upper[row][2] = 0
        lower[row][2] = 0
        lower[row][3] = 0
    return [targeted_pass(117, 116, 4, upper), targeted_pass(116, 116, 4, lower)]


def saturation_passes():
    upper = grid()
    lower = grid()
    column0 = [255, -255, 254, -254, 253, 251, -253, -251]
    column1 = [127, -127, -128, 1, -1, 0, 64, -64]
    column3 = [-256, 255, -1, 0, 1, 128, -129, 200]
    for row in range(model.HALF_ROWS):
        upper[row][0] = column0[row]
        lower[row][0] = column0[7 - row] // 2
        upper[row][1] = column1[row]
        lower[row][1] = column1[row]
        upper[row][3] = column3[row]
        lower[row][3] = -column3[row]
    upper[0][2] = 255
    lower[0][2] = -255
    return [targeted_pass(120, 120, 4, upper), targeted_pass(120, 120, 4, lower)]


def deep_shift_passes(rng):
    # Sweep 0: row 0 at 2^20 + r gives s = 14 and E = 131, and the lower half
    # 40 below it holds about 9 x 2^26, a total shift of 54. Sweep 1: both
    # halves at S = 97, out of range low, so every shift is 133 - 97 = 36.
    blocks = 64
    upper_first = [[16] * model.MANTISSAS] + [[rng.randint(-1, 1) for _ in range(16)] for _ in range(7)]
    act_blocks = [model.pack_block(m, 125) for m in upper_first]
    wgt_blocks = [model.pack_block([64] * model.MANTISSAS, 125) for _ in range(model.COLUMNS)]
    upper = [(act_blocks, wgt_blocks)]
    upper.append(targeted_beat([[rng.randint(0, 3)] * model.COLUMNS] +
                               [[rng.randint(-3, 3) for _ in range(model.COLUMNS)] for _ in range(7)],
                               [125] * model.HALF_ROWS, [125] * model.COLUMNS))
    upper += [zero_beat(125, 125) for _ in range(blocks - 2)]
    lower = [uniform_beat(rng, 105, 105, [(64, 127)] * model.HALF_ROWS, (64, 127)) for _ in range(blocks)]

    signs = [rng.choice((-1, 1)) for _ in range(2 * model.HALF_ROWS)]
    low_range = [[(-127, -64) if sign < 0 else (64, 127) for sign in signs[half * 8:half * 8 + 8]]
                 for half in range(2)]
    below = [[uniform_beat(rng, 49, 48, low_range[half], (64, 127)) for _ in range(blocks)] for half in range(2)]
    return [(125, 125, upper, {"sweep": 1}), (105, 105, lower),
            (49, 48, below[0], {"sweep": 1}), (49, 48, below[1])]


def random_passes(rng, groups, blocks, sweeps, spread):
    passes = []
    for _ in range(sweeps * 2 * groups):
        header_act = rng.randint(130, 200)
        header_wgt = rng.randint(60, 120)
        beats = [random_beat(rng, header_act, header_wgt, spread) for _ in range(blocks)]
        passes.append((header_act, header_wgt, beats))
    return passes


def sweep_realign_passes(rng, sweep_bits=True):
    # L0 U0 L1 U1 L2 U2 at sweep_groups 1, with both headers of L1 lost
    passes = random_passes(rng, 1, 4, 3, 3)
    for index in (0, 2, 4):
        passes[index] += ({"sweep": int(sweep_bits), "lost": index == 2},)
    return passes


def short_pass_passes(rng, lone=True):
    # L0 L1 B C at sweep_groups 2, B = U0 with act_valid alone in its second cycle
    passes = random_passes(rng, 2, 4, 1, 3)
    passes[0] += ({"sweep": 1},)
    if lone:
        passes[2] += ({"lone": (1,)},)
    return passes


def main():
    os.makedirs(CASES_DIR, exist_ok=True)
    rng = random.Random(20260)
    seeds_random = [rng.randint(0, 0xFFFF) for _ in range(model.MANTISSAS)]
    seeds_random[5] = 0

    cases = [
        ("r8_nearest", "unequal half scales, row 8 = 3 at shift 2, nearest-even",
         config(), r8_passes(rng, 1)),
        ("r8_stochastic", "unequal half scales, row 8 = 3 at shift 2, stochastic over 4 sweeps",
         config(round_mode=1), r8_passes(rng, 4)),
        ("range_high", "exponent above 254, mantissas +127, 0 and -127",
         config(), range_high_passes(rng)),
        ("range_low", "exponent below 0, extra shift, exponent 0",
         config(), range_low_passes(rng)),
        ("distance_saturation", "block distances of 24 to 100, shift held at 31",
         config(), distance_passes(rng)),
        ("exp_above", "block exponents above their headers count as distance 0",
         config(), above_passes(rng)),
        ("zero_column", "all-zero columns take exponent S - 133",
         config(), zero_column_passes(rng)),
        ("saturation_nearest", "values that round to +/-128 leave as +/-127",
         config(), saturation_passes()),
        ("saturation_stochastic", "values that round to +/-128 leave as +/-127",
         config(round_mode=1, seeds=seeds_random), saturation_passes()),
        ("random_nearest", "random blocks, 2 groups, 8 beats, 2 sweeps",
         config(pass_blocks=8, sweep_groups=2), random_passes(rng, 2, 8, 2, 6)),
        ("random_stochastic", "random blocks, 3 groups, 5 beats, 2 sweeps, one zero seed",
         config(pass_blocks=5, sweep_groups=3, round_mode=1, seeds=seeds_random),
         random_passes(rng, 3, 5, 2, 3)),
        ("deep_shift_stochastic", "stochastic total shifts of 54 and 36, 64 beats, 2 sweeps",
         config(pass_blocks=64, round_mode=1, seeds=[seed or 1 for seed in seeds_random]),
         deep_shift_passes(random.Random(DEEP_SHIFT_SEED))),
        ("config_clamp", "pass_blocks 100 and sweep_groups 0 clamp to 64 and 1",
         config(pass_blocks=100, sweep_groups=0), random_passes(rng, 1, 64, 1, 4)),
        ("sweep_realign", "L1 headers lost, U1 taken as a first half, L2 sweep bit realigns",
         config(), sweep_realign_passes(random.Random(SWEEP_REALIGN_SEED))),
        ("short_pass_drain", "pass B closed short by C's first beat, only C's blocks leave",
         config(sweep_groups=2), short_pass_passes(random.Random(SHORT_PASS_SEED))),
    ]

    names = []
    for name, description, settings, passes in cases:
        outputs, status = write_case(name, description, settings, passes)
        names.append(name)
        print("%-24s %3d passes %4d blocks  status %s"
              % (name, len(passes), len(outputs), ", ".join(model.status_names(status)) or "none"))

    with open(os.path.join(CASES_DIR, "index.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
