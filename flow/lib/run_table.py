# Run table of one level
import glob
import os
import re
import sys

# Read the stage reports of the level's build folder
level_dir = sys.argv[1]
reports = os.path.join(level_dir, "reports")
logs = os.path.join(level_dir, "logs")
stages = ["2_floorplan", "3_global_place", "3_place", "4_cts", "5_global_route", "5_route", "5_eco", "6_final"]
rows = []
for stage in stages:
    path = os.path.join(reports, stage + ".txt")
    if not os.path.exists(path):
        continue
    figures = {}
    for line in open(path):
        parts = line.split()
        if len(parts) >= 2:
            figures[parts[0]] = parts[1]

    # Take the overflow from the global router's last congestion report
    overflow = "-"
    log = os.path.join(logs, "5_global_route.log")
    if stage == "5_global_route" and os.path.exists(log):
        totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)", open(log).read(), re.M)
        if totals:
            overflow = totals[-1][2]

    # Count the router's markers, after the ECO from the ECO's own route
    drc = "-"
    markers = os.path.join(reports, "route_drc.rpt")
    if stage in ("5_eco", "6_final") and os.path.exists(os.path.join(reports, "eco_drc.rpt")):
        markers = os.path.join(reports, "eco_drc.rpt")
    if stage in ("5_route", "5_eco", "6_final") and os.path.exists(markers):
        drc = str(sum(1 for line in open(markers) if line.startswith("violation type")))
    rows.append([stage, figures.get("setup_wns_ps", "-"), figures.get("setup_tns_ps", "-"), figures.get("hold_wns_ps", "-"),
                 overflow, drc, figures.get("design_area_um2", "-"), figures.get("utilization_pct", "-"),
                 figures.get("slvt_share", "-")])

# Write the table
header = ["stage", "wns_ps", "tns_ps", "hold_ps", "overflow", "drc", "area_um2", "util_pct", "slvt"]
table = os.path.join(reports, "run_table.txt")
with open(table, "w") as handle:
    handle.write(" ".join("%-15s" % name for name in header).rstrip() + "\n")
    for row in rows:
        handle.write(" ".join("%-15s" % value for value in row).rstrip() + "\n")
print(open(table).read(), end="")
