#!/usr/bin/env python3
# Per-stage timing record

import argparse
import json
import re
import sys
from pathlib import Path

NAME = "stage_record"
STAGES = ("3_place", "4_cts", "5_global_route", "5_route", "5_eco", "6_final")
LEVELS = ("wfbp_part", "wfbp_top")
GRT_LIMIT_PS = 15.0
RC_LIMIT_PCT = 5.0
REPORT_KEYS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "utilization_pct", "instances")
NUMBER = r"[-+]?\d+(?:\.\d+)?"


def fail(text):
    print(f"{NAME}: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def progress(text):
    print(f"{NAME}: {text}", file=sys.stderr)


def read_text(path):
    if not path.is_file():
        fail(f"no file {path}")
    progress(f"reading {path}")
    return path.read_text()


# Read one stage report written by report_stage
def read_stage(build, level, stage):
    path = build / level / "reports" / f"{stage}.txt"
    figures = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) >= 2:
            figures[fields[0]] = fields[1]
    if figures.get("stage") != stage:
        fail(f"{path} does not name stage {stage}")
    values = {}
    for key in REPORT_KEYS:
        if key not in figures or not re.fullmatch(NUMBER, figures[key]):
            fail(f"{path} has no {key} line with a number")
        values[key] = float(figures[key])
    return values


# Read the sign-off slacks
# Sign-off gives setup and hold slack in ns; a TNS is taken only where a figure names one.
def read_signoff(build, level):
    path = build / "signoff" / level / "report.json"
    try:
        report = json.loads(read_text(path))
        figures = report["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        fail(f"{path} cannot be read as a sign-off report ({error})")
    values = {"verdict": report.get("verdict", "?")}
    for key in ("setup_slack_ns", "hold_slack_ns"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path} gives no {key}")
        values[key] = 1000.0 * figures[key]
    tns = [key for key in figures if re.search(r"(^|_)tns(_|$)", key) and key.startswith("setup")]
    values["setup_tns_ps"] = 1000.0 * figures[tns[0]] if tns else None
    return values


# Read the per-layer table of the RC correlation log
def read_rc(build, level):
    path = build / "checks" / f"rc_correlation_{level}.log"
    rows = []
    header = False
    verdict = None
    stage = None
    row_pattern = re.compile(r"(M\d+)" + rf"\s+({NUMBER})" * 9)
    for line in read_text(path).splitlines():
        if line.startswith("layer") and "length_um" in line:
            header = True
            continue
        match = row_pattern.fullmatch(line.strip())
        if header and match:
            layer, length, est_ohm, rcx_ohm, r_pct, est_ff, rcx_ff, c_pct = match.groups()[:8]
            rows.append((layer, float(length), float(est_ohm), float(rcx_ohm), float(r_pct), float(est_ff),
                         float(rcx_ff), float(c_pct)))
        if line.startswith(f"RESULT\trc_correlation\t{level}\t"):
            verdict = line.split("\t")[-1].strip()
        match = re.match(rf"CHECK (PASS|FAIL) rc_correlation {level} at (\S+):", line)
        if match:
            stage = match[2]
    if not header or not rows:
        fail(f"{path} has no per-layer table")
    if verdict not in ("PASS", "FAIL"):
        fail(f"{path} has no RESULT line for {level}")
    if stage is None:
        fail(f"{path} has no CHECK line naming the stage")
    return rows, verdict, stage


# Read the global-route correlation log
def read_grt(build, levels):
    path = build / "checks" / "grt_correlation.log"
    text = read_text(path)
    found = {}
    for level in levels:
        match = re.search(rf"^grt_correlation: {level} global route ({NUMBER}) ps, sign-off ({NUMBER}) ps, "
                          rf"difference ({NUMBER}) ps against ({NUMBER}) ps$", text, re.MULTILINE)
        if not match:
            fail(f"{path} has no global route line for {level}")
        verdict = re.search(rf"^RESULT\tgrt_correlation\t{level}\t.*\t(PASS|FAIL)$", text, re.MULTILINE)
        if not verdict:
            fail(f"{path} has no RESULT line for {level}")
        found[level] = [float(value) for value in match.groups()] + [verdict[1]]
    return found


def ps(value):
    return "n/a" if value is None else f"{value:+.1f}"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def title(text, mark):
    return [text, mark * len(text), ""]


# Write the record of one level
def level_section(level, stages, signoff, rc, grt):
    rows, rc_verdict, rc_stage = rc
    lines = title(level, "=")

    # Compare estimated and extracted RC per layer
    lines += title("Estimated against extracted RC", "-")
    lines.append(f"Nets over 20 um at {rc_stage}, summed per layer. The bar is {RC_LIMIT_PCT:.0f}% on R and on C, "
                 f"and the check gives {rc_verdict}.")
    lines.append("")
    body = []
    for layer, length, est_ohm, rcx_ohm, r_pct, est_ff, rcx_ff, c_pct in rows:
        r_mark = "" if abs(r_pct) <= RC_LIMIT_PCT else " (missed)"
        c_mark = "" if abs(c_pct) <= RC_LIMIT_PCT else " (missed)"
        body.append([layer, f"{length:.0f}", f"{est_ohm / 1000:.1f}", f"{rcx_ohm / 1000:.1f}", f"{r_pct:+.1f}{r_mark}",
                     f"{est_ff:.0f}", f"{rcx_ff:.0f}", f"{c_pct:+.1f}{c_mark}"])
    lines += table(["Layer", "Length (um)", "Estimated R (kohm)", "Extracted R (kohm)", "R error (%)",
                    "Estimated C (fF)", "Extracted C (fF)", "C error (%)"], body)

    # List the timing of every stage
    lines += title("Timing by stage", "-")
    difference = stages["5_global_route"]["setup_wns_ps"] - signoff["setup_slack_ns"]
    met = abs(difference) <= GRT_LIMIT_PS
    body = []
    for stage in STAGES:
        figures = stages[stage]
        offset = ps(figures["setup_wns_ps"] - signoff["setup_slack_ns"])
        if stage == "5_global_route":
            offset += f" (**{'met' if met else 'missed'}**, bar {GRT_LIMIT_PS:.0f} ps)"
        body.append([stage, ps(figures["setup_wns_ps"]), offset, ps(figures["setup_tns_ps"]),
                     ps(figures["hold_wns_ps"]), f"{figures['instances']:.0f}", f"{figures['utilization_pct']:.1f}"])
    body.append([f"sign-off ({signoff['verdict']})", ps(signoff["setup_slack_ns"]), "", ps(signoff["setup_tns_ps"]),
                 ps(signoff["hold_slack_ns"]), "", ""])
    lines += table(["Stage", "Setup WNS (ps)", "Against sign-off (ps)", "Setup TNS (ps)", "Hold WNS (ps)",
                    "Instances", "Utilization (%)"], body)
    if signoff["setup_tns_ps"] is None:
        lines.append("The sign-off report gives no TNS.")
        lines.append("")

    # Hold global route against sign-off
    lines.append(f"Global-route setup WNS is {ps(stages['5_global_route']['setup_wns_ps'])} ps against "
                 f"{ps(signoff['setup_slack_ns'])} ps at sign-off, a difference of {ps(difference)} ps, so the "
                 f"{GRT_LIMIT_PS:.0f} ps bar is **{'met' if met else 'missed'}**. The global-route correlation "
                 f"check gives {grt[4]}.")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the per-stage timing record.")
    parser.add_argument("--run", required=True, help="the run that made the figures, such as a flow commit")
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--out", type=Path, help="the record to write (default: standard output)")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    args = parser.parse_args()

    # Read every input before writing anything
    grt = read_grt(args.build, args.levels)
    sections = []
    for level in args.levels:
        stages = {stage: read_stage(args.build, level, stage) for stage in STAGES}
        signoff = read_signoff(args.build, level)
        rc = read_rc(args.build, level)

        # Check that the correlation log describes these reports
        grt_ps, signoff_ps = grt[level][0], grt[level][1]
        if abs(grt_ps - stages["5_global_route"]["setup_wns_ps"]) > 0.05:
            fail(f"grt_correlation.log gives {grt_ps} ps at global route for {level}, the stage report "
                 f"{stages['5_global_route']['setup_wns_ps']} ps")
        if abs(signoff_ps - signoff["setup_slack_ns"]) > 0.05:
            fail(f"grt_correlation.log gives {signoff_ps} ps at sign-off for {level}, report.json "
                 f"{signoff['setup_slack_ns']:.1f} ps")
        sections += level_section(level, stages, signoff, rc, grt[level])
        progress(f"{level}: {len(rc[0])} layers, {len(STAGES)} stages, sign-off {signoff['verdict']}")

    # Write the record
    heading = "Correlation record"
    lines = ["=" * len(heading), heading, "=" * len(heading), ""]
    lines.append(f"Generated by ``scripts/stage_record.py`` from run {args.run}. Edit the generator, not this file.")
    lines.append("")
    lines.append("The stage figures come from each level's stage reports, at the stage's corners and on its own "
                 "parasitics, as the worst over its corners, and the sign-off figures from the sign-off report. The "
                 "per-layer figures come from the RC correlation check on the final database. The detailed-route "
                 "stage (5_route) estimates no parasitics after routing, so its slack is not that of the routed wires; "
                 "the routed figures are those of the ECO (5_eco), on the extraction of the routed database.")
    lines.append("")
    lines += sections
    text = "\n".join(lines).rstrip() + "\n"
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
        progress(f"wrote {args.out}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
