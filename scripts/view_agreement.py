#!/usr/bin/env python3
# ============================================================================
# view_agreement.py
# Partition timing view against flat timing, pin by pin
# ============================================================================
"""Compare the sessions of scripts/view_agreement.tcl.

usage: view_agreement.py DIR        (DIR holds view_slow.txt, flat_slow.txt,
                                     view_fast.txt and flat_fast.txt)
       view_agreement.py --self-test

For every core-side partition pin, the view's worst slack less the flat
worst slack (ps; positive is slack that the view reads over flat timing) is
summarised by direction, corner and check: the median, the range that holds
90% of the pins, and the extremes. Two rows carry a bar, the checks that the
views serve: hold at the fast corner and setup at the slow one, from a
partition to the top. On every pin the view may read at most TOLERANCE_PS
over flat. The other rows are printed with their known causes (run V1,
section 5): the slow view's clock-to-output arc is the late path's, and
the check arcs into a partition are nominal, scalar and characterized at an
ideal input slew.

The check fails on a bar missed, on a file missing or unreadable, on pins
that one session has and the other lacks, and on fewer than 100 pins in any
session.
"""

import os
import statistics
import sys

TOLERANCE_PS = 4.0
BARRED = {("output", "fast", "hold"), ("output", "slow", "setup")}
CORNERS = ("slow", "fast")


def read_session(path):
    rows = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("input", "output"):
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            values = []
            for text in fields[2:]:
                values.append(None if text == "-" else float(text))
            if fields[0] in rows:
                raise ValueError(f"{path}:{number}: {fields[0]} twice")
            rows[fields[0]] = (fields[1], values[0], values[1])
    if len(rows) < 100:
        raise ValueError(f"{path}: {len(rows)} pins, fewer than 100")
    return rows


def compare(view, flat, corner):
    """Rows (direction, corner, check, differences, worst pin) and misses."""
    if set(view) != set(flat):
        only_view = sorted(set(view) - set(flat))[:5]
        only_flat = sorted(set(flat) - set(view))[:5]
        raise ValueError(f"{corner}: the sessions differ in their pins: view only {only_view}, flat only {only_flat}")
    rows = []
    misses = []
    for direction in ("output", "input"):
        for index, check in ((1, "hold"), (2, "setup")):
            diffs = []
            for pin, row in view.items():
                if row[0] != direction:
                    continue
                if flat[pin][0] != direction:
                    raise ValueError(f"{pin} is an {direction} in the view and an {flat[pin][0]} flat")
                v, f = row[index], flat[pin][index]
                if v is None or f is None:
                    if (v is None) != (f is None):
                        raise ValueError(f"{corner} {check} at {pin}: timed in one session only")
                    continue
                diffs.append((v - f, pin, v, f))
            if not diffs:
                raise ValueError(f"{corner} {check}, {direction}s: no pin timed")
            diffs.sort()
            rows.append((direction, corner, check, diffs))
            if (direction, corner, check) in BARRED:
                for d, pin, v, f in diffs:
                    if d > TOLERANCE_PS:
                        misses.append(f"{corner} {check} at {pin}: view {v:+.2f}, flat {f:+.2f} ps, "
                                      f"{d:+.2f} over flat, more than {TOLERANCE_PS}")
    return rows, misses


def table(rows):
    lines = ["direction         corner  check    pins   median  90% of pins         min      max  bar",
             "-" * 96]
    for direction, corner, check, diffs in rows:
        values = [d[0] for d in diffs]
        n = len(values)
        low, high = values[int(0.05 * n)], values[min(n - 1, int(0.95 * n))]
        name = "partition to top" if direction == "output" else "top to partition"
        bar = f"<= +{TOLERANCE_PS:.1f}" if (direction, corner, check) in BARRED else "none"
        lines.append(f"{name:17s} {corner:7s} {check:6s} {n:6d} {statistics.median(values):+8.1f}  "
                     f"{low:+7.1f} .. {high:+7.1f}  {values[0]:+7.1f}  {values[-1]:+7.1f}  {bar}")
    return lines


def self_test():
    def session(shift):
        rows = {}
        for i in range(120):
            rows[f"u_pair0/out[{i}]"] = ("output", 20.0 + shift, 300.0)
            rows[f"u_pair0/in[{i}]"] = ("input", 30.0, 400.0 + shift)
        return rows
    rows, misses = compare(session(1.0), session(0.0), "fast")
    assert not misses, misses
    rows, misses = compare(session(6.0), session(0.0), "fast")
    assert len(misses) == 120, "a view 6 ps over flat on hold at FF must miss"
    rows, misses = compare(session(6.0), session(0.0), "slow")
    assert not misses, "hold at SS carries no bar"
    broken = session(0.0)
    del broken["u_pair0/out[3]"]
    try:
        compare(session(0.0), broken, "fast")
    except ValueError:
        pass
    else:
        raise AssertionError("sessions with different pins were compared")
    print("view_agreement: self-test passed")


def main(argv):
    if argv[1:] == ["--self-test"]:
        self_test()
        return 0
    if len(argv) != 2:
        print("usage: view_agreement.py DIR | --self-test", file=sys.stderr)
        return 2
    self_test()
    rows = []
    misses = []
    try:
        for corner in CORNERS:
            view = read_session(os.path.join(argv[1], f"view_{corner}.txt"))
            flat = read_session(os.path.join(argv[1], f"flat_{corner}.txt"))
            corner_rows, corner_misses = compare(view, flat, corner)
            rows += corner_rows
            misses += corner_misses
    except (OSError, ValueError) as error:
        print(f"view_agreement: {error}", file=sys.stderr)
        return 1
    print("Partition timing view less flat timing, slack in ps, func mode (positive: the view reads more)")
    print("\n".join(table(rows)))
    for miss in misses:
        print("MISSED " + miss)
    print(f"view_agreement: {'fail' if misses else 'pass'}, {len(misses)} pins over the bar")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
