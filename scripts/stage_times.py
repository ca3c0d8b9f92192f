#!/usr/bin/env python3
# ============================================================================
# stage_times.py
# Flow stage times, peak memory and checksums of a build
# ============================================================================

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("build", nargs="?", default="build")
parser.add_argument("levels", nargs="*", default=["ttb_pair", "ttb_top"])
parser.add_argument("--out")
args = parser.parse_args()

# The top's post-route ECO writes the eco variant
VARIANTS = {"ttb_pair": ["base", "eco"], "ttb_top": ["base", "eco"]}

# ORFS ends every OpenROAD stage log with its summary line: stage, elapsed
# seconds, peak memory in MB and the first 20 digits of the result's sha1
# (N/A where the stage writes no database).
SUMMARY = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([0-9a-f]{20}|N/A)$")

# Yosys and the KLayout merge run outside flow.sh, so their logs end with
# the time command's line instead.
TIMED_ONLY = {"1_1_yosys_canonicalize", "1_2_yosys", "1_2_yosys_metrics", "6_1_merge"}
ELAPSED = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\..*Peak memory: (\d+)KB\.$")

# The project's scripts, run through the flow's run target, which records
# nothing: the timing views of each corner (views_fast_early writes the fast
# view's early model, flow/views/abstract.tcl), both levels' ECOs, and the
# extractions that the top's ECO runs in sessions of their own
# (6_0_eco_extract_ROUND)
UNTIMED = {"views_slow", "views_fast", "views_fast_early", "views_typical", "6_0_eco"}
UNTIMED_PREFIXES = ("6_0_eco_extract_",)

rows = []
errors = []
notes = []


def last_line(path):
    with open(path, errors="replace") as log:
        lines = [line.strip() for line in log if line.strip()]
    return lines[-1] if lines else ""


def read_log(level, variant, path):
    name = os.path.basename(path)[: -len(".log")]
    line = last_line(path)

    if name.endswith(".tmp"):
        errors.append(f"{path}: stage {name[:-4]} did not finish (no summary line)")
        return

    if name in UNTIMED or name.startswith(UNTIMED_PREFIXES):
        rows.append((level, variant, name, None, None, "not timed"))
        return

    if name in TIMED_ONLY:
        found = ELAPSED.match(line)
        if not found:
            errors.append(f"{path}: last line is not the time command's: {line[:60]!r}")
            return
        hours, minutes, seconds, peak_kb = found.groups()
        elapsed = int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
        rows.append((level, variant, name, elapsed, int(peak_kb) / 1024, "-"))
        return

    found = SUMMARY.match(line)
    if not found or found.group(1) != name:
        errors.append(f"{path}: no stage summary line, last line {line[:60]!r}")
        return
    rows.append((level, variant, name, int(found.group(2)), int(found.group(3)), found.group(4)))


# ============================================================================
# Stage logs
# ============================================================================

for level in args.levels:
    level_logs = os.path.join(args.build, "flow", level, "logs", "asap7", level)
    if not os.path.isdir(os.path.join(level_logs, "base")):
        errors.append(f"{level_logs}/base: no stage logs")
        continue
    for variant in VARIANTS.get(level, ["base"]):
        folder = os.path.join(level_logs, variant)
        if not os.path.isdir(folder):
            notes.append(f"{level} {variant}: not built")
            continue
        logs = sorted(entry for entry in os.listdir(folder) if entry.endswith(".log"))
        if not logs:
            errors.append(f"{folder}: no stage logs")
        for entry in logs:
            read_log(level, variant, os.path.join(folder, entry))

# ============================================================================
# Sign-off runs
# ============================================================================

# signoff records no wall time. Its start marker (.signoff, written when
# the run empties its folder) and report.json, written last, give it.
signoff_rows = []
signoff_dir = os.path.join(args.build, "signoff")
if os.path.isdir(signoff_dir):
    for run in sorted(os.listdir(signoff_dir)):
        marker = os.path.join(signoff_dir, run, ".signoff")
        report = os.path.join(signoff_dir, run, "report.json")
        if not os.path.isfile(marker):
            continue
        if not os.path.isfile(report):
            signoff_rows.append((run, "no report", None))
            continue
        verdict = json.load(open(report)).get("verdict", "?")
        wall = os.path.getmtime(report) - os.path.getmtime(marker)
        signoff_rows.append((run, verdict, wall))

# ============================================================================
# Table
# ============================================================================

text = [f"Stage times of {os.path.abspath(args.build)}", ""]
text.append(f"{'level':<9} {'variant':<8} {'stage':<24} {'elapsed min':>11} {'peak GB':>8}  checksum")
for level in args.levels:
    for variant in VARIANTS.get(level, ["base"]):
        selected = [row for row in rows if row[0] == level and row[1] == variant]
        if not selected:
            continue
        for _, _, stage, elapsed, peak, checksum in selected:
            minutes = f"{elapsed / 60:.1f}" if elapsed is not None else "-"
            gigabytes = f"{peak / 1024:.2f}" if peak is not None else "-"
            text.append(f"{level:<9} {variant:<8} {stage:<24} {minutes:>11} {gigabytes:>8}  {checksum}")
        total = sum(row[3] for row in selected if row[3] is not None)
        largest = max((row[4] for row in selected if row[4] is not None), default=0)
        text.append(f"{level:<9} {variant:<8} {'total':<24} {total / 60:>11.1f} {largest / 1024:>8.2f}")
        text.append("")

if signoff_rows:
    text.append(f"{'sign-off run':<24} {'verdict':<10} {'wall min':>8}")
    for run, verdict, wall in signoff_rows:
        minutes = f"{wall / 60:.1f}" if wall is not None else "-"
        text.append(f"{run:<24} {verdict:<10} {minutes:>8}")
else:
    text.append("sign-off runs: none recorded")
text.append("")

for note in notes:
    text.append(f"note: {note}")
for error in errors:
    text.append(f"error: {error}")
if errors:
    text.append(f"STAGE TIMES FAIL: {len(errors)} {'error' if len(errors) == 1 else 'errors'}")
else:
    text.append(f"stage times: {len(rows)} logs read")

output = "\n".join(text) + "\n"
print(output, end="")
out = args.out or os.path.join(args.build, "stage_times.txt")
os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
with open(out, "w") as table:
    table.write(output)
sys.exit(1 if errors else 0)
