#!/usr/bin/env python3
"""Write the estimation RC table of the technology set-up from the extraction of routed levels.

Each excerpt holds the per-layer table of the RC correlation check (make check-rc-correlation) of one routed level:
the extracted ohms and femtofarads per micron of each routing layer, summed over nets longer than 20 um. For each
layer, one value serves every level when it lies within the guard band (4%, inside the 5% correlation limit) of
each level's extraction: the length-weighted mean, moved into the band where it falls outside. Where the levels'
bands do not meet, the shared table takes the first level's value, and each other level gets its own value in
flow/LEVEL/rc.tcl, which its stages read from global routing on, with the figures that show why.

    calibrate_rc.py --run "RUN DESCRIPTION" --table flow/tech/rc_table.tcl --flow flow \\
        wfbp_part=runs/rc/wfbp_part_6_final.txt wfbp_top=runs/rc/wfbp_top_6_final.txt

Stops with an error on an excerpt without the table, or on a table line that it can't read.
"""
import argparse
import os
import re
import sys

GUARD = 0.04


def read_excerpt(path):
    table = {}
    in_table = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["layer", "length_um"]:
                in_table = True
                continue
            if not in_table:
                continue
            if not words or words[0] in ("RESULT", "CHECK"):
                break
            if len(words) != 10 or not re.fullmatch(r"M\d+", words[0]):
                sys.exit(f"calibrate_rc: unreadable table line in {path}: {line.rstrip()}")
            length, ohms, farads = float(words[1]), float(words[3]), float(words[6])
            if length <= 0 or ohms <= 0 or farads <= 0:
                sys.exit(f"calibrate_rc: no length, R or C on {words[0]} in {path}")
            # Kilohms and femtofarads per micron, as set_layer_rc takes them
            table[words[0]] = (length, ohms / length / 1000.0, farads / length)
    if not table:
        sys.exit(f"calibrate_rc: no correlation table in {path}")
    return table


def choose(values):
    """values: list of (level, length, value). Returns (shared value, {level: own value}) for one quantity."""
    low = max(value * (1 - GUARD) for _, _, value in values)
    high = min(value * (1 + GUARD) for _, _, value in values)
    mean = sum(length * value for _, length, value in values) / sum(length for _, length, _ in values)
    if low <= high:
        return min(max(mean, low), high), {}
    first = values[0][2]
    own = {level: value for level, _, value in values[1:] if abs(first / value - 1) > GUARD}
    return first, own


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("excerpts", nargs="+", help="LEVEL=PATH, the first level's values win where none serves all")
    args = parser.parse_args()

    # Read the excerpts
    levels = []
    tables = {}
    for item in args.excerpts:
        level, _, path = item.partition("=")
        if not path:
            sys.exit(f"calibrate_rc: expected LEVEL=PATH, got {item}")
        levels.append(level)
        tables[level] = read_excerpt(path)
        print(f"calibrate_rc: {level}: {len(tables[level])} layers from {path}")

    # Choose one value for each layer and quantity
    layers = sorted({layer for table in tables.values() for layer in table}, key=lambda name: int(name[1:]))
    shared = {}
    own = {level: {} for level in levels}
    notes = {level: [] for level in levels}
    for layer in layers:
        present = [level for level in levels if layer in tables[level]]
        entry = []
        for index, quantity in ((1, "R"), (2, "C")):
            values = [(level, tables[level][layer][0], tables[level][layer][index]) for level in present]
            value, apart = choose(values)
            entry.append(value)
            for level, level_value in apart.items():
                own[level].setdefault(layer, {})[quantity] = level_value
                figures = ", ".join(f"{name} {v:.5f}" for name, _, v in values)
                notes[level].append(f"{layer} {quantity}: {figures} per um; no value lies within "
                                    f"{GUARD * 100:.0f}% of each")
            print(f"calibrate_rc: {layer} {quantity} {value:.5E}"
                  + "".join(f", {level} {abs(value / v - 1) * 100:.1f}% off" for level, _, v in values))
        shared[layer] = tuple(entry)

    # Placement-stage average over the shared layers, weighted by the first level's lengths
    first = tables[levels[0]]
    length = sum(first[layer][0] for layer in first)
    signal_r = sum(first[layer][0] * shared[layer][0] for layer in first) / length
    signal_c = sum(first[layer][0] * shared[layer][1] for layer in first) / length

    header = ("# Estimation RC calibrated on extraction, generated by scripts/calibrate_rc.py; do not edit.\n"
              f"# Source: {args.run}.\n")
    with open(args.table, "w") as handle:
        handle.write(header)
        handle.write("# Layer, R in kilohms per micron, C in femtofarads per micron, of nets over 20 um.\n")
        handle.write("set rc_calibrated {\n")
        for layer in layers:
            handle.write(f"    {layer} {shared[layer][0]:.5E} {shared[layer][1]:.5E}\n")
        handle.write("}\n")
        handle.write(f"set rc_signal {{{signal_r:.5E} {signal_c:.5E}}}\n")
    print(f"calibrate_rc: wrote {args.table}")

    # Write each level's own values, or take away a stale file
    for level in levels:
        path = os.path.join(args.flow, level, "rc.tcl")
        if not own[level]:
            if os.path.exists(path):
                os.remove(path)
                print(f"calibrate_rc: removed {path}, the shared table serves {level}")
            continue
        with open(path, "w") as handle:
            handle.write(header)
            handle.write(f"# {level} reads these over the shared table from global routing on:\n")
            for note in notes[level]:
                handle.write(f"# {note}.\n")
            for layer, values in own[level].items():
                r = values.get("R", shared[layer][0])
                c = values.get("C", shared[layer][1])
                handle.write(f"set_layer_rc -layer {layer} -resistance {r:.5E} -capacitance {c:.5E}\n")
        print(f"calibrate_rc: wrote {path}")


if __name__ == "__main__":
    main()
