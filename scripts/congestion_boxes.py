#!/usr/bin/env python3
# Congestion markers as picture boxes
# Usage: congestion_boxes.py CONGESTION_REPORT [SIZE_UM] >> BOXES

import re
import sys


def main():
    report = sys.argv[1]
    size = float(sys.argv[2]) if len(sys.argv) > 2 else 3.0

    # Read each marker's kind and box
    # The global router writes one marker per overflowing edge; a marker is drawn at least SIZE_UM wide to be seen.
    count = 0
    kind = None
    with open(report) as handle:
        for line in handle:
            found = re.match(r"violation type: (Horizontal|Vertical) congestion", line)
            if found:
                kind = found[1].lower()
                continue
            found = re.match(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if not found:
                continue
            if kind is None:
                sys.exit(f"congestion boxes: a box without a violation type in {report}")
            x0, y0, x1, y1 = (float(value) for value in found.groups())
            grow_x = max(0.0, (size - (x1 - x0)) / 2)
            grow_y = max(0.0, (size - (y1 - y0)) / 2)
            print(f"{kind} - {x0 - grow_x:.3f} {y0 - grow_y:.3f} {x1 + grow_x:.3f} {y1 + grow_y:.3f}")
            count += 1
            kind = None
    if count == 0:
        sys.exit(f"congestion boxes: no marker in {report}")
    print(f"congestion boxes: {count} markers from {report}", file=sys.stderr)


if __name__ == "__main__":
    main()
