#!/usr/bin/env python3
# ============================================================================
# forms.py
# Equivalent forms of the receiver's second follow number, for the area search
# ============================================================================
"""Writes equivalent forms of rtl/lane_receiver.sv, one folder a form, from
the receiver given as the first argument (the committed one, form s1c1o1,
which is first turned back into s0c0o0). Their synthesized areas are listed in
runs/excerpts/receiver_forms2.txt; each was synthesized by 'make
pair-synth' in a worktree with the form copied over rtl/lane_receiver.sv
(runs/receiver_forms2/run_form.sh).

Name letters:
  s  second-number update: 0 one incrementer after a select between the
     follow and second numbers, 1 two incrementers, 2 the follow number's
     gap incrementer shared
  c  second-number compare: 0 XOR reduction, 1 equality
  o  in-sequence term order: 0 follow, second, expected; 1 expected,
     follow, second; 2 second, follow, expected
and, on the forms s1c1o1 and s1c0o0 only, letters for the receiver's
other number logic (a2 and b0 are the forms without these letters):
  a  follow and expected-number compares: 0 equality, 1 XOR reduction for
     the expected number, 2 XOR reduction for both
  b  expected-number update: 0 CRC load first, 1 header load first, 2 one
     incrementer after a two-way select
Run in a checkout: python3 runs/receiver_forms2/forms.py RECEIVER OUTDIR
The receiver committed with the second follow number is the form s1c1o1.
"""
import itertools
import os
import sys

base = open(sys.argv[1]).read()
out = sys.argv[2]

old_s = """            follow_number <= (input_valid && first_word) ? follow_next : follow_number + 12'd1;
            second_number <= ((input_valid && first_word) ? follow_number : second_number) + 12'd1;
"""
S = {
    0: old_s,
    1: """            follow_number <= (input_valid && first_word) ? follow_next : follow_number + 12'd1;
            second_number <= (input_valid && first_word) ? follow_number + 12'd1 : second_number + 12'd1;
""",
    2: """            follow_number <= (input_valid && first_word) ? follow_next : follow_gap;
            second_number <= (input_valid && first_word) ? follow_gap : second_number + 12'd1;
""",
}
old_c = "second_known && ((header_number ^ second_number) == 12'd0)"
C = {0: old_c, 1: "second_known && (header_number == second_number)"}
old_o = "follows || follows_second || (sequence_known && ((header_number ^ next_number) == 12'd0))"
O = {
    0: old_o,
    1: "(sequence_known && ((header_number ^ next_number) == 12'd0)) || follows || follows_second",
    2: "follows_second || follows || (sequence_known && ((header_number ^ next_number) == 12'd0))",
}
for old, new in ((S[1], S[0]), (C[1], C[0]), (O[1], O[0])):
    assert old in base
    base = base.replace(old, new)

for s, c, o in itertools.product(S, C, O):
    text = base
    for old, new in ((old_s, S[s]), (old_c, C[c]), (old_o, O[o])):
        assert old in text
        text = text.replace(old, new)
    if s == 2:
        decl = "    logic [11:0]              follow_next;\n"
        assert decl in text
        text = text.replace(decl, decl + "    logic [11:0]              follow_gap;\n")
        line = "    assign follow_next    = header_number + 12'd1;\n"
        assert line in text
        text = text.replace(line, line + "    assign follow_gap     = follow_number + 12'd1;\n")
    name = f"s{s}c{c}o{o}"
    os.makedirs(os.path.join(out, name), exist_ok=True)
    with open(os.path.join(out, name, "lane_receiver.sv"), "w") as f:
        f.write(text)
    print(name)

A = {
    2: ("follow_known && ((header_number ^ follow_number) == 12'd0)",
        "sequence_known && ((header_number ^ next_number) == 12'd0)"),
    1: ("follow_known && (header_number == follow_number)",
        "sequence_known && ((header_number ^ next_number) == 12'd0)"),
    0: ("follow_known && (header_number == follow_number)",
        "sequence_known && (header_number == next_number)"),
}
old_b = """        if ((input_valid && first_word) || gap_crossing || number_checked)
            next_number <= number_checked ? follow_number
                         : (input_valid && first_word && in_sequence) ? follow_next : next_number + 12'd1;
"""
B = {
    0: old_b,
    1: """        if ((input_valid && first_word) || gap_crossing || number_checked)
            next_number <= (input_valid && first_word && in_sequence) ? follow_next
                         : number_checked ? follow_number : next_number + 12'd1;
""",
    2: """        if ((input_valid && first_word) || gap_crossing || number_checked)
            next_number <= number_checked ? follow_number
                         : ((input_valid && first_word && in_sequence) ? header_number : next_number) + 12'd1;
""",
}
for start in ("s1c1o1", "s1c0o0"):
    text0 = open(os.path.join(out, start, "lane_receiver.sv")).read()
    for a, b in itertools.product(A, B):
        if (a, b) == (2, 0):
            continue
        text = text0
        for old, new in zip(A[2], A[a]):
            assert old in text
            text = text.replace(old, new)
        assert old_b in text
        text = text.replace(old_b, B[b])
        name = f"{start}a{a}b{b}"
        os.makedirs(os.path.join(out, name), exist_ok=True)
        with open(os.path.join(out, name, "lane_receiver.sv"), "w") as f:
            f.write(text)
        print(name)
