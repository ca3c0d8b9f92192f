#!/usr/bin/env python3
# ============================================================================
# drc_coverage.py
# Windows drawn by the sign-off DRC over several seeds
# ============================================================================

import argparse
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

# Exit codes: every window drawn and clean; every window drawn but a draw
# failed or found a marker outside the stock classes; windows still
# undrawn, with or without such a draw
COMPLETE, FAILED, UNDRAWN, UNDRAWN_FAILED = 0, 1, 3, 4

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
WINDOW_SIZE_UM = 10.0
# A window's file holds, whole, every shape that reaches to within about
# 0.6 um of the window (seen on runs C11 to C13 at both levels), so long
# wires and cells on its edges reach past it; a few small cells lie further
# off (one tap cell, 64 shapes, in some of C13's top windows). The window
# is the grid cell that leaves out the fewest shapes within REACH_UM of it,
# and the next best must leave out several times as many: on C11's and
# C13's 436 windows the runner-up left out at least 7 times as many and
# 411 more.
REACH_UM = 1.0
OUTLIERS = 0.01        # share of a window's shapes the winner may leave out, or
OUTLIER_SHAPES = 200   # this many, whichever is more
RUNNER_UP_RATIO = 4.0  # the runner-up leaves out this many times the winner's (+1)
RUNNER_UP_EXTRA = 100  # and at least this many shapes more


def locate_window(path):
    """Grid cell of one window file, its number of columns and rows, and the die."""
    import klayout.db as db
    import numpy

    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = top.dbbox()
    boxes = []
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            boxes.append((box.left, box.right, box.bottom, box.top))
            shapes.next()
    boxes = numpy.array(boxes, dtype=float).reshape(-1, 4) * layout.dbu
    # The die's outline spans every cell and tells nothing
    outline = ((boxes[:, 0] <= die.left) & (boxes[:, 1] >= die.right)
               & (boxes[:, 2] <= die.bottom) & (boxes[:, 3] >= die.top))
    boxes = boxes[~outline]
    if len(boxes) == 0:
        raise ValueError(f"{path} holds no shape but the die's outline")

    columns = math.ceil(die.width() / WINDOW_SIZE_UM)
    rows = math.ceil(die.height() / WINDOW_SIZE_UM)
    xs = die.left + numpy.arange(columns + 1) * die.width() / columns
    ys = die.bottom + numpy.arange(rows + 1) * die.height() / rows
    near_x = (boxes[None, :, 0] <= xs[1:, None] + REACH_UM) & (boxes[None, :, 1] >= xs[:-1, None] - REACH_UM)
    near_y = (boxes[None, :, 2] <= ys[1:, None] + REACH_UM) & (boxes[None, :, 3] >= ys[:-1, None] - REACH_UM)
    # Shapes near each cell: near a row and near a column, counted for every cell
    held = near_y.astype(numpy.float64) @ near_x.astype(numpy.float64).T
    misses = sorted((len(boxes) - int(round(held[row, column])), int(row * columns + column))
                    for row in range(rows) for column in range(columns))
    (missed, cell), (other_missed, other) = misses[0], misses[1]
    if (missed > max(OUTLIERS * len(boxes), OUTLIER_SHAPES)
            or other_missed < RUNNER_UP_RATIO * (missed + 1) or other_missed < missed + RUNNER_UP_EXTRA):
        raise ValueError(f"{path}: no single grid cell holds its shapes ({len(boxes)} shapes; cell {cell} "
                         f"leaves out {missed} beyond {REACH_UM} um, cell {other} {other_missed})")
    return cell, columns, rows, (die.width(), die.height())


def locate_windows(drc_folder):
    """Grid cell of each window file that the check drew, and the die size."""
    windows = []
    die = None
    for path in sorted(drc_folder.glob("window*.gds"), key=lambda path: int(path.stem[6:])):
        cell, _, _, size = locate_window(path)
        if die is not None and size != die:
            raise ValueError(f"{path}: a die of {size}, the other windows {die}")
        die = size
        windows.append(cell)
    if die is None:
        raise ValueError(f"{drc_folder} holds no window file")
    return windows, die


def self_test():
    """The locator finds a window among outliers and rejects a window split over two cells."""
    import tempfile
    import klayout.db as db

    def write(folder, name, groups):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("ttb_top")
        top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 30, 20))
        metal = layout.layer(20, 0)
        for (x0, y0, x1, y1), count in groups:
            for k in range(count):
                x = x0 + (x1 - x0) * k / count
                y = y0 + (y1 - y0) * ((7 * k) % count) / count
                top.shapes(metal).insert(db.DBox(x, y, x + 0.1, y + 0.02))
        layout.write(str(Path(folder) / name))

    with tempfile.TemporaryDirectory() as folder:
        # Cell 1 of a 3 x 2 grid: its shapes, cells on its edges within the
        # halo, a wire across the die, two outliers
        write(folder, "window0.gds", [((9.5, 0.0, 20.5, 10.0), 400), ((0.5, 2.0, 28.0, 2.1), 1),
                                      ((25.0, 15.0, 25.2, 15.2), 2)])
        windows, _ = locate_windows(Path(folder))
        if windows != [1]:
            print(f"drc_coverage: self-test located the window in cell {windows}, not 1")
            return False
    with tempfile.TemporaryDirectory() as folder:
        write(folder, "window0.gds", [((0.5, 0.5, 9.0, 9.0), 200), ((20.5, 10.5, 29.0, 19.0), 200)])
        try:
            windows, _ = locate_windows(Path(folder))
        except ValueError:
            return True
        print(f"drc_coverage: self-test located a window split over two cells in cell {windows}")
        return False


def read_draw(folder):
    """Windows, verdict and non-stock rules of one sign-off DRC run."""
    report_path = folder / "report.json"
    if not report_path.exists():
        raise ValueError(f"{folder} has no report.json: the run did not finish")
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("drc")
    if check is None:
        raise ValueError(f"{report_path} holds no drc check")

    total = drawn = None
    for note in check.get("notes", []):
        if match := NOTE.search(note):
            drawn, total = int(match.group(1)), int(match.group(2))

    # Windows are located once and kept beside the run, so that the large
    # window files can be removed after it.
    # (windows.txt held the records of an earlier locator, which put two of
    # run C13's top windows in one cell, and is not read.)
    record = folder / "windows_located.txt"
    if record.exists():
        windows = [int(word) for word in record.read_text().split()]
    else:
        windows, die = locate_windows(folder / "drc")
        if total is not None:
            columns = math.ceil(die[0] / WINDOW_SIZE_UM)
            rows = math.ceil(die[1] / WINDOW_SIZE_UM)
            if columns * rows != total:
                raise ValueError(f"{folder}: a grid of {columns} x {rows} windows, the check counts {total}")
        record.write_text(" ".join(str(window) for window in windows) + "\n")
    if drawn is not None and len(set(windows)) != drawn:
        raise ValueError(f"{folder}: {len(set(windows))} windows located, the check drew {drawn}")

    rules = [item for item in check.get("items", [])
             if item.get("status") != "pass" and item.get("name", "").startswith("rule/")]
    others = [item for item in check.get("items", [])
              if item.get("status") != "pass" and not item.get("name", "").startswith("rule/")]
    figures = check.get("figures", {})
    return {
        "windows": windows,
        "total": total,
        "status": check.get("status"),
        "seconds": check.get("seconds"),
        "rules": rules,
        "others": others,
        "stock": figures.get("drc_stock_markers", {}).get("value"),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("draws", nargs="*", help="sign-off output folders, one a draw")
    arguments = parser.parse_args()

    # The locator is seen to reject a bad window before it locates any
    if not self_test():
        return FAILED

    draws = {}
    for folder in arguments.draws:
        try:
            draws[folder] = read_draw(Path(folder))
        except ValueError as problem:
            print(f"drc_coverage: {problem}")
            return FAILED

    totals = {draw["total"] for draw in draws.values() if draw["total"] is not None}
    if len(totals) > 1:
        print(f"drc_coverage: the draws count different window totals {sorted(totals)}")
        return FAILED
    total = totals.pop() if totals else None

    print(f"DRC windows of {arguments.level}, drawn by the sign-off check")
    print(f"{'draw':<44} {'windows':>7} {'new':>4} {'minutes':>8} {'stock':>7}  status")
    covered = set()
    failed = 0
    for folder, draw in draws.items():
        new = set(draw["windows"]) - covered
        covered |= set(draw["windows"])
        minutes = f"{draw['seconds'] / 60:8.1f}" if draw["seconds"] is not None else f"{'-':>8}"
        print(f"{folder:<44} {len(draw['windows']):7d} {len(new):4d} {minutes} {draw['stock'] or 0:7d}  {draw['status']}")
        for item in draw["rules"] + draw["others"]:
            print(f"    {item['name']}: {item.get('text', '')}")
        if draw["status"] != "pass" or draw["rules"] or draw["others"]:
            failed += 1

    if failed:
        print(f"drc_coverage: {failed} draws failed or found markers outside the stock classes")
    if total is None:
        print("drc_coverage: no draw gives the die's window count")
        return UNDRAWN_FAILED if failed else UNDRAWN
    undrawn = sorted(set(range(total)) - covered)
    print(f"drc_coverage: {len(covered)} of {total} windows drawn over {len(draws)} draws")
    if undrawn and len(undrawn) <= 40:
        print(f"drc_coverage: undrawn windows {' '.join(str(window) for window in undrawn)}")
    if undrawn:
        return UNDRAWN_FAILED if failed else UNDRAWN
    return FAILED if failed else COMPLETE


if __name__ == "__main__":
    sys.exit(main())
