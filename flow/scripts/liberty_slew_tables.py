#!/usr/bin/env python3
"""Merge one block's timing views, written at several input slews, into one view whose setup and
hold constraints are tables over the constrained pin's transition.

OpenSTA's write_timing_model gives every input a scalar setup and hold constraint, taken at the
input slew of the session. A top then reads the same constraint whatever slew it drives into the
pin; a slow edge into a partition's input hold cell showed up only in flat timing. block_views.tcl
writes the model once for each slew in a list, with that slew set on every data input, and this
script joins them: each scalar constraint becomes a one-dimensional table indexed by
constrained_pin_transition, and every input pin gets the given max_transition, the upper end of the
range in which the table was measured, so that the top's repair keeps its nets inside it.

Usage: liberty_slew_tables.py --out FILE --max-transition PS SLEW=FILE SLEW=FILE ...

The files must be the same text line for line except for the constraint values; anything else is an
error, as is a file without a single scalar constraint.
"""

import argparse
import re
import sys

TEMPLATE = "dmc_input_slew"
CONSTRAINT = re.compile(r"^(\s*)(rise|fall)_constraint\(scalar\) \{$")
VALUES = re.compile(r'^\s*values\("([-+0-9.eE]+)"\);$')
CLOSE = re.compile(r"^\s*\}$")
INPUT = re.compile(r"^(\s*)direction : input;$")


def fail(message):
    print(f"liberty_slew_tables: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-transition", type=float, required=True)
    parser.add_argument("views", nargs="+", metavar="SLEW=FILE")
    args = parser.parse_args()

    slews, texts = [], []
    for item in args.views:
        slew, _, path = item.partition("=")
        try:
            slews.append(float(slew))
        except ValueError:
            fail(f"no slew in '{item}'")
        with open(path) as stream:
            texts.append(stream.read().splitlines())
    if len(slews) < 2 or any(b <= a for a, b in zip(slews, slews[1:])):
        fail(f"slews must rise and be at least two: {slews}")
    if args.max_transition > slews[-1]:
        fail(f"max_transition {args.max_transition} lies beyond the last slew {slews[-1]}")
    lengths = {len(text) for text in texts}
    if len(lengths) != 1:
        fail(f"views differ in length: {[len(text) for text in texts]}")
    first = texts[0]
    if any("max_transition" in line for line in first):
        fail("the view has a max_transition already")

    index = ", ".join(f"{slew:.5f}" for slew in slews)
    out = []
    tables = inputs = 0
    template_done = False
    i = 0
    while i < len(first):
        line = first[i]
        match = CONSTRAINT.match(line)
        if match:
            indent, edge = match.groups()
            values = []
            for view, text in zip(args.views, texts):
                if text[i] != line or i + 2 >= len(text) or not CLOSE.match(text[i + 2]):
                    fail(f"line {i + 1}: constraint group differs or is not scalar in {view}")
                value = VALUES.match(text[i + 1])
                if not value:
                    fail(f"line {i + 2}: no scalar value in {view}: {text[i + 1].strip()}")
                values.append(float(value.group(1)))
            out.append(f"{indent}{edge}_constraint({TEMPLATE}) {{")
            out.append(f'{indent}  index_1("{index}");')
            out.append(f'{indent}  values("{", ".join(f"{v:.5f}" for v in values)}");')
            out.append(f"{indent}}}")
            tables += 1
            i += 3
            continue
        for view, text in zip(args.views, texts):
            if text[i] != line:
                fail(f"line {i + 1} differs in {view}: '{text[i].strip()}' against '{line.strip()}'")
        if not template_done and line.strip().startswith("lu_table_template("):
            out.append(f"  lu_table_template({TEMPLATE}) {{")
            out.append("    variable_1 : constrained_pin_transition;")
            out.append(f'    index_1("{index}");')
            out.append("  }")
            template_done = True
        out.append(line)
        match = INPUT.match(line)
        if match:
            out.append(f"{match.group(1)}max_transition : {args.max_transition:.5f};")
            inputs += 1
        i += 1

    if not template_done:
        fail("no lu_table_template to place the slew template beside")
    if tables == 0 or inputs == 0:
        fail(f"nothing to merge: {tables} constraints, {inputs} inputs")
    if any("(scalar)" in line and "constraint" in line for line in out):
        fail("a scalar constraint is left")
    with open(args.out, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"liberty_slew_tables: {args.out}: {tables} constraints as tables over {len(slews)} slews, "
          f"max_transition {args.max_transition:g} on {inputs} inputs")


if __name__ == "__main__":
    main()
