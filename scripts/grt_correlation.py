#!/usr/bin/env python3
# Global-route correlation

import argparse
import json
import re
import sys
from pathlib import Path

NAME = "grt_correlation"
LIMIT_PS = 15.0


def fail(text):
    print(f"CHECK FAIL {NAME} {text}")
    sys.exit(1)


# Read the worst setup slack that the flow reported after global routing
def global_route_slack(build, level):
    path = build / level / "reports" / "5_global_route.txt"
    if not path.exists():
        fail(f"no global-route report {path}")
    print(f"{NAME}: reading {path}")
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"setup_wns_ps\s+(-?[\d.]+)", line.strip())
        if match:
            return float(match[1])
    fail(f"{path} has no setup_wns_ps line")


# Read the sign-off figure
def signoff_slack(reports, level):
    path = reports / level / "report.json"
    if not path.exists():
        fail(f"no sign-off report {path}")
    print(f"{NAME}: reading {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path} could not be read: {error}")
    if "setup_slack_ns" not in figures:
        fail(f"{path} has no figure setup_slack_ns (was timing run?)")
    return 1000.0 * float(figures["setup_slack_ns"])


def main():
    parser = argparse.ArgumentParser(description="Global-route WNS against sign-off WNS")
    parser.add_argument("levels", nargs="*", default=["wfbp_part", "wfbp_top"])
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"))
    arguments = parser.parse_args()

    # Compare each level
    results = []
    missed = []
    for level in arguments.levels:
        routed = global_route_slack(arguments.build, level)
        signed = signoff_slack(arguments.signoff, level)
        difference = routed - signed
        print(f"{NAME}: {level} global route {routed:.1f} ps, sign-off {signed:.1f} ps, "
              f"difference {difference:+.1f} ps against {LIMIT_PS:.0f} ps")
        results.append(f"{level} {difference:+.1f} ps")
        if abs(difference) > LIMIT_PS:
            missed.append(level)

    # Give the verdict
    text = f"{', '.join(results)} against {LIMIT_PS:.0f} ps"
    if missed:
        fail(f"{text} (missed: {', '.join(missed)})")
    print(f"CHECK PASS {NAME} {text}")


if __name__ == "__main__":
    main()
