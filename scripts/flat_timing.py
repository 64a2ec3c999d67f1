#!/usr/bin/env python3
# Flat timing over the modes

import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

NAME = "flat_timing"
CORNERS = ["SS", "FF"]


# Time one mode at one corner in its own session
def run_session(logs, mode, corner):
    log = logs / f"flat_timing_{mode}_{corner}.log"
    print(f"{NAME}: timing {mode} at {corner}, log {log}", flush=True)
    with open(log, "w") as handle:
        run = subprocess.run(["sta", "-no_splash", "-exit", "scripts/flat_timing.tcl"],
                             env=dict(os.environ, MODE=mode, CORNER=corner), stdout=handle, stderr=subprocess.STDOUT)
    return log, run.returncode


def main():
    modes = sys.argv[1:] or ["func", "shift"]
    logs = Path(os.environ.get("CHECKS", "build/checks"))
    logs.mkdir(parents=True, exist_ok=True)
    jobs = max(1, int(os.environ.get("FLAT_JOBS", "1")))

    # Run every session
    sessions = [(mode, corner) for mode in modes for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda session: run_session(logs, *session), sessions))

    # Read each session's figures and verdict
    # A session that stops early, or gives no verdict, fails the check.
    lines = []
    verdicts = []
    broken = []
    for (mode, corner), (log, status) in zip(sessions, results):
        text = log.read_text()
        figures = re.findall(r"^FLAT .*$", text, re.M)
        verdict = re.search(r"^CHECK (PASS|FAIL) .*$", text, re.M)
        for line in figures:
            print(f"{NAME}: {line[5:]}")
        if status not in (0, 1) or not verdict or len(figures) != 2:
            print(f"{NAME}: {mode} {corner} did not run to its end (exit {status}); see {log}")
            for line in text.splitlines()[-5:]:
                print(f"{NAME}: {line}")
            broken.append(f"{mode} {corner}")
            continue
        verdicts.append(verdict[0])
        lines += figures
    if broken:
        print(f"CHECK FAIL {NAME} {', '.join(broken)} did not run to its end")
        sys.exit(1)

    # Summarize the worst setup and hold of every mode
    worst = {}
    for line in lines:
        _, mode, corner, check, _, wns, _, tns = line.split()
        if check not in worst or float(wns) < worst[check][0]:
            worst[check] = (float(wns), f"{mode} {corner}")
    summary = ", ".join(f"{check} {value:.1f} ps ({where})" for check, (value, where) in worst.items())
    if any(verdict.startswith("CHECK FAIL") for verdict in verdicts):
        print(f"CHECK FAIL {NAME} worst {summary}")
        sys.exit(1)
    print(f"CHECK PASS {NAME} worst {summary}")


if __name__ == "__main__":
    main()
