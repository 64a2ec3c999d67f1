#!/usr/bin/env python3
# Global-route correlation

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

NAME = "grt_correlation"
LIMIT_PS = 15.0


def fail(text):
    print(f"CHECK FAIL {NAME} {text}")
    sys.exit(1)


# Hash a file by content
def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Read the hash that a stage's input stamp recorded for one file
def stamped_hash(stamp, name):
    if not stamp.exists():
        return None
    for line in stamp.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and Path(fields[1]).name == name:
            return fields[0]
    return None


# Check that the global-route report and sign-off describe the final database
# Global routing may be run again after the route that made the final database, and its report then describes
# another layout. The flow's input stamps give the chain 5_global_route, 5_route, 5_eco, 6_final by content, and
# sign-off's report gives the hash of the database it judged.
def lineage_fault(build, level, judged):
    folder = build / level
    final = folder / "6_final.odb"
    if not final.exists():
        return f"no database {final}"
    if digest(final) not in judged:
        return f"sign-off judged another database than {final}"
    chain = (("5_global_route.odb", "5_route.inputs"), ("5_route.odb", "5_eco.inputs"), ("5_eco.odb", "6_final.inputs"))
    for name, stamp in chain:
        path = folder / name
        if not path.exists():
            return f"no database {path}"
        recorded = stamped_hash(folder / stamp, name)
        if recorded is None:
            return f"{folder / stamp} records no {name}"
        if digest(path) != recorded:
            return f"{path} is not the one that {stamp} records, so the report describes another layout"
    report = folder / "reports" / "5_global_route.txt"
    if report.stat().st_mtime < (folder / "5_global_route.odb").stat().st_mtime:
        return f"{report} is older than the database it should describe"
    return None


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


# Read the sign-off figure and the hash of the database that sign-off judged
def signoff_slack(path):
    if not path.exists():
        fail(f"no sign-off report {path}")
    print(f"{NAME}: reading {path}")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path} could not be read: {error}")
    if "setup_slack_ns" not in figures:
        fail(f"{path} has no figure setup_slack_ns (was timing run?)")
    databases = [value for key, value in report.get("inputs", {}).items() if key.endswith(".odb")]
    return 1000.0 * float(figures["setup_slack_ns"]), databases


def main():
    parser = argparse.ArgumentParser(description="Global-route WNS against sign-off WNS")
    parser.add_argument("levels", nargs="*", default=["wfbp_part", "wfbp_top"])
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"))
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="sign-off report of one level, in place of SIGNOFF/LEVEL/report.json")
    arguments = parser.parse_args()
    reports = {level: arguments.signoff / level / "report.json" for level in arguments.levels}
    for item in arguments.report:
        level, _, path = item.partition("=")
        reports[level] = Path(path)

    # Compare each level
    results = []
    missed = []
    for level in arguments.levels:
        routed = global_route_slack(arguments.build, level)
        signed, judged = signoff_slack(reports[level])
        difference = routed - signed
        print(f"{NAME}: {level} global route {routed:.1f} ps, sign-off {signed:.1f} ps, "
              f"difference {difference:+.1f} ps against {LIMIT_PS:.0f} ps", flush=True)
        results.append(f"{level} {difference:+.1f} ps")
        verdict = "PASS"
        if abs(difference) > LIMIT_PS:
            missed.append(level)
            verdict = "FAIL"

        # Judge only a report of the final database's own run
        fault = lineage_fault(arguments.build, level, judged)
        note = ""
        if fault:
            print(f"{NAME}: {level} {fault}")
            missed.append(f"{level} (another run)")
            verdict = "FAIL"
            note = ", global route of another run"
        else:
            print(f"{NAME}: {level} global route, route and final database are one run")
        print(f"RESULT\t{NAME}\t{level}\tglobal route {routed:.1f} ps, sign-off {signed:.1f} ps, "
              f"difference {difference:+.1f} ps{note}\t{LIMIT_PS:.0f} ps\t{verdict}")

    # Give the verdict
    text = f"{', '.join(results)} against {LIMIT_PS:.0f} ps"
    if missed:
        fail(f"{text} (missed: {', '.join(missed)})")
    print(f"CHECK PASS {NAME} {text}")


if __name__ == "__main__":
    main()
