#!/usr/bin/env python3
# Summary of the project checks

import argparse
import re
import time
from pathlib import Path

NAME = "check_summary"


# List the rows that a run of the checks must give: check, level, log
def expected_rows(levels):
    design = "wfbp_top" if "wfbp_top" in levels else "wfbp_part"
    scope = "wfbp_top flat" if design == "wfbp_top" else "wfbp_part alone"
    rows = [("scan_shift", level, f"scan_shift_{level}.log") for level in levels]
    rows += [(f"flat_timing {mode} {corner}", scope, f"flat_timing_{mode}_{corner}.log")
             for mode in ("func", "shift") for corner in ("SS", "FF")]
    rows.append(("clock_tree", scope, "clock_tree.log"))
    rows += [("slvt_share", level, "slvt_share.log") for level in levels]
    if len(levels) == 2:
        rows.append(("slvt_share", "flat", "slvt_share.log"))
    rows += [("outline", level, "outline.log") for level in levels]
    rows += [("rc_correlation", level, f"rc_correlation_{level}.log") for level in levels]
    rows += [("grt_correlation", level, "grt_correlation.log") for level in levels]
    return rows


# Find a row's result in its log
# A log without the row's RESULT line gives its CHECK FAIL line, or says that the check did not run. A log older
# than a database that it measures is from an earlier run, and fails as stale.
def find_result(checks, check, level, log, databases):
    path = checks / log
    if not path.exists():
        return "-", "-", "NOT RUN", "no log"
    newer = [database for database in databases if database.exists() and database.stat().st_mtime > path.stat().st_mtime]
    if newer:
        return f"log older than {newer[0]}", "-", "STALE", time.strftime("%H:%M", time.localtime(path.stat().st_mtime))
    text = path.read_text(errors="replace")
    for line in text.splitlines():
        fields = line.split("\t")
        if len(fields) == 6 and fields[0] == "RESULT" and fields[1] == check and fields[2] == level:
            return fields[3], fields[4], fields[5], time.strftime("%H:%M", time.localtime(path.stat().st_mtime))
    failure = re.search(r"^CHECK FAIL .*$", text, re.M)
    reason = failure[0][len("CHECK FAIL "):] if failure else "no result in the log"
    return f"did not run to a figure: {reason}", "-", "FAIL", time.strftime("%H:%M", time.localtime(path.stat().st_mtime))


def main():
    parser = argparse.ArgumentParser(description="Collect the checks' figures and verdicts into one table")
    parser.add_argument("--levels", default="wfbp_part wfbp_top")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--checks", type=Path, default=Path("build/checks"))
    parser.add_argument("--build", type=Path, default=Path("build"))
    arguments = parser.parse_args()
    levels = arguments.levels.split()

    # Collect every row
    rows = []
    for check, level, log in expected_rows(levels):
        measured = [name for name in levels if name in level] or levels
        databases = [arguments.build / name / f"{arguments.stage}.odb" for name in measured]
        if level.endswith("flat"):
            databases = [arguments.build / name / f"{arguments.stage}.odb" for name in levels]
        figure, limit, verdict, stamp = find_result(arguments.checks, check, level, log, databases)
        rows.append((check, level, figure, limit, verdict, str(arguments.checks / log), stamp))
        print(f"{NAME}: {check} {level} {verdict}", flush=True)

    # Write the table
    header = ("check", "level", "figure", "limit", "verdict", "log", "log time")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    lines = [f"Project checks at {arguments.stage}, levels {' '.join(levels)}", ""]
    for row in [header] + rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    failed = sum(row[4] != "PASS" for row in rows)
    lines += ["", f"{len(rows) - failed} of {len(rows)} rows pass"]
    summary = arguments.checks / "summary.txt"
    summary.write_text("\n".join(lines) + "\n")
    print(f"{NAME}: wrote {summary}, {len(rows) - failed} of {len(rows)} rows pass")


if __name__ == "__main__":
    main()
