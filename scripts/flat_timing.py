#!/usr/bin/env python3
# Flat timing over the modes

import os
import re
import subprocess
import sys
from pathlib import Path

NAME = "flat_timing"


def main():
    modes = sys.argv[1:] or ["func", "shift"]
    logs = Path(os.environ.get("CHECKS", "build/checks"))
    logs.mkdir(parents=True, exist_ok=True)

    # Time each mode in its own session
    lines = []
    verdicts = []
    for mode in modes:
        log = logs / f"flat_timing_{mode}.log"
        print(f"{NAME}: timing {mode} at SS and FF, log {log}", flush=True)
        with open(log, "w") as handle:
            run = subprocess.run(["sta", "-no_splash", "-exit", "scripts/flat_timing.tcl"],
                                 env=dict(os.environ, MODE=mode), stdout=handle, stderr=subprocess.STDOUT)
        text = log.read_text()
        figures = re.findall(r"^FLAT .*$", text, re.M)
        verdict = re.findall(r"^CHECK (PASS|FAIL) .*$", text, re.M)
        for line in figures:
            print(f"{NAME}: {line[5:]}")
        if run.returncode not in (0, 1) or not verdict or len(figures) != 4:
            print(f"CHECK FAIL {NAME} {mode} did not run to its end (exit {run.returncode}); see {log}")
            for line in text.splitlines()[-5:]:
                print(f"{NAME}: {line}")
            sys.exit(1)
        verdicts.append(re.search(r"^CHECK .*$", text, re.M)[0])
        lines += figures

    # Summarize the worst setup and hold of every mode
    worst = {}
    for line in lines:
        _, mode, corner, check, _, wns, _, tns = line.split()
        key = check
        if key not in worst or float(wns) < worst[key][0]:
            worst[key] = (float(wns), f"{mode} {corner}")
    summary = ", ".join(f"{check} {value:.1f} ps ({where})" for check, (value, where) in worst.items())
    if any(verdict.startswith("CHECK FAIL") for verdict in verdicts):
        print(f"CHECK FAIL {NAME} worst {summary}")
        sys.exit(1)
    print(f"CHECK PASS {NAME} worst {summary}")


if __name__ == "__main__":
    main()
