#!/usr/bin/env python3
# ============================================================================
# forms.py
# Equivalent forms of the receiver's sequence mend, for the area search
# ============================================================================
"""Writes the 92 forms of rtl/lane_receiver.sv whose synthesized areas are
listed in runs/excerpts/receiver_forms_f95d6d9.txt, one folder a form, from the
receiver of commit 923ab82 (the first form of the mend, named a0b0c0).

Each was synthesized by 'make pair-synth' in a worktree of commit a196210
with the form copied over rtl/lane_receiver.sv (run_form.sh). The form
a2b0c1d1e1 is the one committed in f95d6d9 (with its comment rewritten).

Name letters:
  a  number compares: 0 equality, 1 XOR reduction for the expected number,
     2 XOR reduction for both
  b  next-number update: 0 CRC load first, 1 header load first, 2 one
     incrementer after a two-way select, 3 two if branches, 4 and 5 one
     select between the follow and expected numbers with a carry-in
  c  CRC-word condition: 0 follow_known, 1 a register of a header with the
     framing byte out of sequence, 2 follow_known and a register of
     '!in_sequence', 3 a register of 'header_good && !follows'
  d  CRC compare: 0 !crc_mismatch, 1 equality with ~crc, 2 XOR with crc
     against all ones
  e  sequence flag: 0 set in an if, 1 one OR
Run in a checkout: python3 runs/receiver_forms/forms.py OUTDIR
"""
import itertools
import os
import subprocess
import sys

out = sys.argv[1]
base = subprocess.run(["git", "show", "923ab82:rtl/lane_receiver.sv"],
                      check=True, capture_output=True, text=True).stdout

A = {
    0: ("follow_known && (header_number == follow_number)",
        "sequence_known && (header_number == next_number)"),
    1: ("follow_known && (header_number == follow_number)",
        "sequence_known && ((header_number ^ next_number) == 12'd0)"),
    2: ("follow_known && ((header_number ^ follow_number) == 12'd0)",
        "sequence_known && ((header_number ^ next_number) == 12'd0)"),
}
old_upd = """        if ((input_valid && first_word) || gap_crossing || number_checked)
            next_number <= number_checked ? follow_number
                         : (input_valid && first_word && in_sequence) ? follow_next : next_number + 12'd1;
"""
B = {
    0: old_upd,
    1: """        if ((input_valid && first_word) || gap_crossing || number_checked)
            next_number <= (input_valid && first_word && in_sequence) ? follow_next
                         : number_checked ? follow_number : next_number + 12'd1;
""",
    2: """        if ((input_valid && first_word) || gap_crossing || number_checked)
            next_number <= number_checked ? follow_number
                         : ((input_valid && first_word && in_sequence) ? header_number : next_number) + 12'd1;
""",
    3: """        if (number_checked)
            next_number <= follow_number;
        else if ((input_valid && first_word) || gap_crossing)
            next_number <= (input_valid && first_word && in_sequence) ? follow_next : next_number + 12'd1;
""",
    4: """        if ((input_valid && first_word) || gap_crossing || number_checked)
            next_number <= (((input_valid && first_word && follows) || number_checked) ? follow_number : next_number)
                         + {11'd0, !number_checked};
""",
    5: """        if ((input_valid && first_word) || gap_crossing || number_checked)
            next_number <= (((input_valid && first_word && follows) || number_checked) ? follow_number : next_number)
                         + (number_checked ? 12'd0 : 12'd1);
""",
}
D = {0: "!crc_mismatch", 1: "(input_word[31:0] == ~crc)", 2: "((input_word[31:0] ^ crc) == 32'hFFFF_FFFF)"}
old_sk = """            if ((input_valid && first_word && in_sequence) || number_checked)
                sequence_known <= 1'b1;
"""
E = {0: old_sk, 1: """            sequence_known <= sequence_known || (input_valid && first_word && in_sequence) || number_checked;
"""}
C_REG = {1: "header_good && !in_sequence", 2: "!in_sequence", 3: "header_good && !follows"}


def form(a, b, c, d, e):
    s = base
    s = s.replace("follow_known && (header_number == follow_number)", A[a][0])
    s = s.replace("sequence_known && (header_number == next_number)", A[a][1])
    assert old_upd in s and old_sk in s
    s = s.replace(old_upd, B[b]).replace(old_sk, E[e])
    s = s.replace("&& !crc_mismatch;", "&& " + D[d] + ";")
    if c:
        s = s.replace("    logic                     follow_known;\n",
                      "    logic                     follow_known;\n    logic                     frame_unchecked;\n")
        s = s.replace("&& last_word && follow_known &&",
                      "&& last_word && follow_known && frame_unchecked &&" if c == 2
                      else "&& last_word && frame_unchecked &&")
        s = s.replace("""            follow_known <= header_good;
""", """            follow_known <= header_good;

        if (input_valid && first_word)
            frame_unchecked <= %s;
""" % C_REG[c], 1)
        assert "frame_unchecked &&" in s
    return s


names = []
# Round 1: a, b 0 to 3, c 0 or 1 (names without d and e: d0 e0)
for a, b, c in itertools.product((0, 1, 2), (0, 1, 2, 3), (0, 1)):
    names.append((f"a{a}b{b}c{c}", (a, b, c, 0, 0)))
# Round 2: a2, b 0 or 1, c 0 or 1, every d and e but d0 e0
for a, b, c, d, e in itertools.product((2,), (0, 1), (0, 1), (0, 1, 2), (0, 1)):
    if d or e:
        names.append((f"a{a}b{b}c{c}d{d}e{e}", (a, b, c, d, e)))
# Round 3: one select with a carry-in
for a, b, c, d, e in itertools.product((0, 2), (4, 5), (0, 1), (0, 1), (0, 1)):
    if not (b == 5 and d == 1):
        names.append((f"a{a}b{b}c{c}d{d}e{e}", (a, b, c, d, e)))
# Round 4: other registers of the header's state
for a, b, c, d in itertools.product((0, 2), (0, 1, 3), (2, 3), (0, 1)):
    names.append((f"a{a}b{b}c{c}d{d}", (a, b, c, d, 0)))

for name, key in names:
    os.makedirs(os.path.join(out, name), exist_ok=True)
    with open(os.path.join(out, name, "lane_receiver.sv"), "w") as f:
        f.write(form(*key))
print(len(names), "forms in", out)
