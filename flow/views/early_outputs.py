#!/usr/bin/env python3
# ============================================================================
# early_outputs.py
# Clock-to-output arcs of a timing view from the early path
# ============================================================================
"""Write a level's fast-corner view with its clock-to-output arcs taken from
the early path.

OpenSTA's write_timing_model gives each output one clock-to-output arc, from
the late path, and the level above uses it for hold as well. At the fast
corner, where hold is judged, that arc is the late path's: in the partition
the kit's pin capacitance ranges put the late analysis on the larger
capacitance of every clock-tree and data pin, about 9 ps over the early path
(run V1, section 5). abstract.tcl therefore writes a second model of the
fast corner from library copies whose ranges end at their low value
(VIEWS_EARLY_ARCS), in which the late analysis times the early path.

This script takes the LATE view and replaces, in every output pin, each
timing group whose timing_type is rising_edge or falling_edge by the group
of the same pin, related pin and timing type from the EARLY view. Everything
else (pin capacitances, setup and hold arcs of the inputs, the clock tree
paths) stays the late view's. The two views must list the same pins and
arcs: a pin or an arc found in one and not in the other, or a timing group
that cannot be read, is an error.

usage: early_outputs.py LATE EARLY OUT
       early_outputs.py --self-test
"""

import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
TIMING = re.compile(r'^\s*timing\(\)\s*\{\s*$')
ATTR = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
CLOCK_ARCS = ("rising_edge", "falling_edge")


def blocks(lines):
    """Timing groups of the file: (start, end, pin, related, type, direction).

    end is the index after the group's closing brace. Braces are counted
    from the pin's opening line; a Liberty file with braces in a string is
    not expected from write_timing_model and stops the count as an error.
    """
    found = []
    pin = None
    direction = None
    pin_depth = None
    depth = 0
    i = 0
    while i < len(lines):
        line = lines[i]
        if any('{' in s or '}' in s for s in re.findall(r'"([^"]*)"', line)):
            raise ValueError(f"line {i + 1}: a brace inside a string")
        m = PIN.match(line)
        if m:
            pin, direction, pin_depth = m.group(1), None, depth
        if pin is not None and TIMING.match(line):
            start = i
            level = 0
            attrs = {}
            while True:
                text = lines[i]
                if level == 1:
                    a = ATTR.match(text)
                    if a:
                        attrs[a.group(1)] = a.group(2)
                level += text.count('{') - text.count('}')
                i += 1
                if level == 0:
                    break
                if i >= len(lines):
                    raise ValueError(f"line {start + 1}: timing group without its end")
            if "timing_type" not in attrs:
                raise ValueError(f"line {start + 1}: timing group of {pin} without timing_type")
            if attrs["timing_type"] in CLOCK_ARCS and "related_pin" not in attrs:
                raise ValueError(f"line {start + 1}: {attrs['timing_type']} arc of {pin} without related_pin")
            found.append((start, i, pin, attrs.get("related_pin", ""), attrs["timing_type"], direction))
            continue
        a = ATTR.match(line)
        if pin is not None and a and a.group(1) == "direction" and depth == pin_depth + 1:
            direction = a.group(2)
        depth += line.count('{') - line.count('}')
        if pin is not None and depth <= pin_depth:
            pin = None
        i += 1
    return found


def clock_arcs(lines):
    """Clock-to-output groups, keyed by pin, related pin, type and order."""
    arcs = {}
    for start, end, pin, related, kind, direction in blocks(lines):
        if kind in CLOCK_ARCS:
            if direction != "output":
                raise ValueError(f"line {start + 1}: {kind} arc on {pin}, whose direction is {direction}")
            n = 0
            while (pin, related, kind, n) in arcs:
                n += 1
            arcs[(pin, related, kind, n)] = (start, end)
    return arcs


def splice(late, early):
    late_arcs = clock_arcs(late)
    early_arcs = clock_arcs(early)
    if set(late_arcs) != set(early_arcs):
        only_late = sorted(set(late_arcs) - set(early_arcs))[:5]
        only_early = sorted(set(early_arcs) - set(late_arcs))[:5]
        raise ValueError(f"the views differ in their clock-to-output arcs: late only {only_late}, early only {only_early}")
    if not late_arcs:
        raise ValueError("the late view has no clock-to-output arc")
    out = []
    last = 0
    for key, (start, end) in sorted(late_arcs.items(), key=lambda kv: kv[1][0]):
        out.extend(late[last:start])
        e_start, e_end = early_arcs[key]
        out.extend(early[e_start:e_end])
        last = end
    out.extend(late[last:])
    return out, len(late_arcs)


def self_test():
    def view(delay):
        return f'''library(x) {{
  cell(x) {{
    pin("clk") {{
      direction : input;
      timing() {{
        related_pin : "clk";
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {{
          values("50");
        }}
      }}
    }}
    bus("q") {{
      direction : output;
    pin("q[0]") {{
      direction : output;
      capacitance : 0.5;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {{
          values("{delay}");
        }}
      }}
    }}
    }}
    pin("d") {{
      direction : input;
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {{
          values("{delay}");
        }}
      }}
    }}
  }}
}}
'''.splitlines(keepends=True)
    out, n = splice(view("20"), view("10"))
    text = "".join(out)
    assert n == 1, n
    assert 'values("10")' in text and text.count('values("20")') == 1, text
    assert text.index('values("20")') > text.index('pin("d")'), "the hold arc must stay the late view's"
    # A view that lacks an arc of the other must be refused.
    broken = "".join(view("10")).replace("rising_edge", "falling_edge").splitlines(keepends=True)
    try:
        splice(view("20"), broken)
    except ValueError:
        pass
    else:
        raise AssertionError("views with different arcs were spliced")
    print("early_outputs: self-test passed")


def main(argv):
    if argv[1:] == ["--self-test"]:
        self_test()
        return 0
    if len(argv) != 4:
        print(__doc__.strip().splitlines()[-2], file=sys.stderr)
        return 2
    self_test()
    with open(argv[1]) as f:
        late = f.readlines()
    with open(argv[2]) as f:
        early = f.readlines()
    try:
        out, n = splice(late, early)
    except ValueError as error:
        print(f"early_outputs: {argv[1]} and {argv[2]}: {error}", file=sys.stderr)
        return 1
    with open(argv[3], "w") as f:
        f.writelines(out)
    print(f"early_outputs: {n} clock-to-output arcs of {argv[1]} taken from {argv[2]}, written to {argv[3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
