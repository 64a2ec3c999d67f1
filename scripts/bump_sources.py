#!/usr/bin/env python3
# Bump source points of the top

import argparse
import sys
import tomllib

# M9 mesh of flow/wfbp_top/pdn.tcl, counted from the core edge
CORE_MARGIN = 0.54
STRAP_OFFSET = 5.0
STRAP_WIDTH = 1.6
STRAP_SPACING = 0.4
PITCH = 25.0

# Bumps
FIRST_ROW = 34.5
FEED_STEP = 6.0
POINTS_PER_LINE = 9


def bump_sources(width, height):
    # Find the VDD straps that lie inside the core; each VSS strap runs 2 um west of its VDD strap
    vss_first = CORE_MARGIN + STRAP_OFFSET
    vdd_first = vss_first + STRAP_WIDTH + STRAP_SPACING
    columns = []
    x = vdd_first
    while x + STRAP_WIDTH <= width - CORE_MARGIN + 1e-9:
        columns.append(x)
        x += PITCH

    # Rows every 25 um, as far from the north edge as the first row is from the south edge
    rows = []
    y = FIRST_ROW
    while y <= height - FIRST_ROW + 1e-9:
        rows.append(y)
        y += PITCH

    # Alternate the rails along a row and swap them in the next row; list the rows that start with VDD first
    sources = {"VDD": [], "VSS": []}
    order = [row for row in range(len(rows)) if row % 2 == 0] + [row for row in range(len(rows)) if row % 2 == 1]
    for row in order:
        centre = rows[row]
        for column, pad in enumerate(columns):
            rail = "VDD" if (row + column) % 2 == 0 else "VSS"
            strap = pad if rail == "VDD" else pad - STRAP_WIDTH - STRAP_SPACING
            for step in (-1, 0, 1):
                sources[rail].append(("M9", round(strap, 2), round(centre + step * FEED_STEP, 2)))
    return sources


def format_sources(sources):
    lines = []
    for rail in ("VDD", "VSS"):
        points = [f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in sources[rail]]
        chunks = [", ".join(points[i:i + POINTS_PER_LINE]) for i in range(0, len(points), POINTS_PER_LINE)]
        lines.append(f"sources.{rail} = [")
        lines.append(",\n".join("    " + chunk for chunk in chunks))
        lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Print the top's staggered 25 um bump source points for a die size.")
    parser.add_argument("width", type=float, help="die width in um")
    parser.add_argument("height", type=float, help="die height in um")
    parser.add_argument("--check", metavar="TOML", help="compare with the [power] sources of a sign-off configuration")
    args = parser.parse_args()

    sources = bump_sources(args.width, args.height)
    if not args.check:
        print(format_sources(sources))
        return 0

    # Compare point by point with the configuration
    with open(args.check, "rb") as handle:
        listed = tomllib.load(handle)["power"]["sources"]
    failed = False
    for rail in ("VDD", "VSS"):
        made = [tuple(point) for point in sources[rail]]
        read = [(layer, round(x, 2), round(y, 2)) for layer, x, y in listed[rail]]
        if made == read:
            print(f"bump_sources: {rail} {len(made)} points match {args.check}")
            continue
        failed = True
        extra = sorted(set(made) - set(read))
        missing = sorted(set(read) - set(made))
        print(f"bump_sources: {rail} differs from {args.check}: {len(made)} made, {len(read)} listed, "
              f"{len(extra)} not listed, {len(missing)} not made")
        for point in (extra + missing)[:5]:
            print(f"bump_sources:   {point}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
