#!/usr/bin/env python3
# ============================================================================
# clock_table.py    The engine's clock arrivals stage by stage, for runs/
# ============================================================================
# python3 scripts/clock_table.py RUN OUT [REPORTS]
# Reads the clock table that each engine stage writes at SS
# (REPORTS/<stage>_clock.txt, REPORTS defaulting to
# build/serow_mxu/reports) at placement and tree (4_cts), global route
# (5_2_grt), detailed route (5_route) and the final database (5_sign),
# and writes one table: the late arrival at each tile's clock pin, the
# tile's latest flop (pin plus the tree of its Liberty view), each top
# group's earliest and latest flop, and the insertion and skew over every
# flop. It stops with an error if a stage's report is missing or a line
# of it cannot be read.

import os
import re
import sys

STAGES = [("4_cts", "placed"), ("5_2_grt", "global route"),
          ("5_route", "detailed route"), ("5_sign", "final")]


def read_ss(path):
    """Tiles, groups, mean, insertion and skew of the SS corner."""
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"Corner SS\n(.*?)(?:\nCorner |\Z)", text, re.S)
    if not match:
        raise SystemExit(f"clock_table: no SS corner in {path}")
    tiles, groups, summary = {}, {}, {}
    section = None
    for line in match.group(1).splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "tile":
            section = "tiles"
        elif fields[0] == "group":
            section = "groups"
        elif fields[0] == "tiles" and fields[1] == "latest":
            found = re.search(r"flat mean \(midway\) ([\d.]+) ps", line)
            if not found:
                raise SystemExit(f"clock_table: unread line in {path}: {line}")
            summary["mean"] = float(found.group(1))
        elif fields[0] == "insertion":
            found = re.search(r"insertion ([\d.]+) ps, skew ([\d.]+) ps", line)
            if not found:
                raise SystemExit(f"clock_table: unread line in {path}: {line}")
            summary["insertion"] = float(found.group(1))
            summary["skew"] = float(found.group(2))
        elif section == "tiles" and len(fields) == 5:
            tiles[fields[0]] = (float(fields[1]), float(fields[4]))
        elif section == "groups" and len(fields) == 4:
            groups[fields[0]] = (float(fields[2]), float(fields[3]))
        else:
            raise SystemExit(f"clock_table: unread line in {path}: {line}")
    if len(tiles) != 16 or not groups or len(summary) != 3:
        raise SystemExit(f"clock_table: incomplete table in {path}")
    return tiles, groups, summary


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit("usage: clock_table.py RUN OUT [REPORTS]")
    run, out_path = sys.argv[1:3]
    reports = sys.argv[3] if len(sys.argv) == 4 else "build/serow_mxu/reports"
    data = []
    for stage, _ in STAGES:
        path = os.path.join(reports, f"{stage}_clock.txt")
        if not os.path.exists(path):
            raise SystemExit(f"clock_table: {path} is missing")
        data.append(read_ss(path))
    width = 16
    head = "".join(f"{label:>{width}}" for _, label in STAGES)
    lines = [
        f"# Written by scripts/clock_table.py from {reports}/<stage>_clock.txt (run {run}).",
        "# Clock clk at SS, late arrivals in ps, on each stage's own parasitics",
        "# (placement estimates at 4_cts and 5_2_grt's global routes, extracted",
        "# wires at 5_route and 5_sign). A tile's latest flop is its pin plus",
        "# the tree of its Liberty view; each top group gives earliest / latest.",
        "",
        f"{'tile pin / latest flop':<34}{head}",
    ]
    for tile in data[0][0]:
        cells = "".join(f"{'%.1f / %.1f' % d[0][tile]:>{width}}" for d in data)
        lines.append(f"{tile:<34}{cells}")
    lines.append("")
    lines.append(f"{'group earliest / latest':<34}{head}")
    for group in data[0][1]:
        cells = "".join(f"{('%.1f / %.1f' % d[1][group]) if group in d[1] else '--':>{width}}"
                        for d in data)
        lines.append(f"{group:<34}{cells}")
    lines.append("")
    for key, label in (("mean", "flat mean (midway)"), ("insertion", "insertion"),
                       ("skew", "skew")):
        cells = "".join(f"{d[2][key]:>{width}.1f}" for d in data)
        lines.append(f"{label:<34}{cells}")
    with open(out_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
