#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py        Directed engine cases for the testbench
# ----------------------------------------------------------------------------
#
# Case file format (tests/cases/NAME.hex), read with $readmemh into a
# memory of 136-bit words. Every word is 34 hex digits on its own line.
# Lines starting with // are comments.
#
#   word 0         format number, 1
#   word 1         COLUMNS
#   word 2         pass_blocks field as written to the ring
#   word 3         sweep_groups field as written to the ring
#   word 4         round_mode
#   words 5..20    seed 0 to seed 15 as written to the ring
#   word 21        number of passes P
#   word 22        number of output blocks N
#   word 23        expected status field (bits 11..0) after the last block
#   then P passes  EA, EW, beat count B, then B beats of 8 activation
#                  blocks (block 0 first) and COLUMNS weight blocks
#   then N words   expected output blocks in the order they leave
#
# The testbench resets the engine and the ring, writes the configuration
# with a status field of 0 and one update, and waits for the copy. It then
# presents the headers of pass 0 in a cycle without a beat, sends the beats
# back to back and presents the headers of pass p + 1 in the cycle of the
# last beat of pass p. The consumer grants 15 credits when out_active rises
# and returns one for every block it takes, so no block is dropped.

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import serow_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
FORMAT = 1
HEADER_WORDS = 24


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


def grid(value=0):
    return [[value] * model.COLUMNS for _ in range(model.HALF_ROWS)]


# ----------------------------------------------------------------------------
# Model run
# ----------------------------------------------------------------------------

def run_case(config, passes):
    engine = model.Engine(model.COLUMNS)
    shadow = model.chain_pack(config["pass_blocks"], config["sweep_groups"],
                              config["round_mode"], config["seeds"])
    engine.copy(shadow)

    for index, (header_act, header_wgt, beats) in enumerate(passes):
        if index == 0:
            engine.step(act_header=header_act, wgt_header=header_wgt)
        for number, (act_blocks, wgt_blocks) in enumerate(beats):
            last = number == len(beats) - 1
            following = passes[index + 1] if last and index + 1 < len(passes) else None
            engine.step(act_valid=1, act_data=model.pack_blocks(act_blocks),
                        act_header=following[0] if following else None,
                        wgt_valid=1, wgt_data=model.pack_blocks(wgt_blocks),
                        wgt_header=following[1] if following else None)
            if last:
                assert engine.open_pass is None, "beat count differs from pass_blocks"

    outputs = engine.output_words()
    undefined = [o for o in engine.outputs if isinstance(o, model.Output) and not o.defined]
    assert not undefined, "case reads SRAM words that no pass of its sweep wrote"
    return outputs, engine.status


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
    for index, (header_act, header_wgt, beats) in enumerate(passes):
        lines.append("// pass %d" % index)
        lines += ["%034x" % header_act, "%034x" % header_wgt, "%034x" % len(beats)]
        for act_blocks, wgt_blocks in beats:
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
    # Half scales 233 and 232 are output exponents 100 and 99 before the
    # column shift, so the column stays in range and the rounding shows.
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


def random_passes(rng, groups, blocks, sweeps, spread):
    passes = []
    for _ in range(sweeps * 2 * groups):
        header_act = rng.randint(130, 200)
        header_wgt = rng.randint(60, 120)
        beats = [random_beat(rng, header_act, header_wgt, spread) for _ in range(blocks)]
        passes.append((header_act, header_wgt, beats))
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
        ("config_clamp", "pass_blocks 100 and sweep_groups 0 clamp to 64 and 1",
         config(pass_blocks=100, sweep_groups=0), random_passes(rng, 1, 64, 1, 4)),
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
