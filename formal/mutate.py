#!/usr/bin/env python3
"""Writes a mutated copy of one RTL module, renamed so that it can sit beside the original in a miter."""
import argparse
import pathlib
import sys

# Each mutant: source file, module, then the text replaced and its replacement. Both must occur exactly once.
MUTANTS = {
    # sign-off's mutant 93: tracker b's error-stage gate enable with stage[0] stuck at 1
    "93": ("rtl/phase_tracker.sv", "phase_tracker",
           ".enable(stage[0] | ~rst_n)", ".enable(1'b1 | ~rst_n)"),
    # the same term stuck at 0, which stops the phase error
    "93-fails": ("rtl/phase_tracker.sv", "phase_tracker",
                 ".enable(stage[0] | ~rst_n)", ".enable(1'b0 | ~rst_n)"),
    # sign-off's mutant 97: bist_hold stuck at 0 for judged_a alone, so judged_a loads sum_a in the hold branch too
    "97": ("rtl/acquisition.sv", "acquisition",
           "        end else if (bist_hold) begin\n"
           "            have_judged <= 1'b0;\n",
           "        end else if (bist_hold) begin\n"
           "            judged_a <= sum_a;\n"
           "            have_judged <= 1'b0;\n"),
    # bist_hold stuck at 1 for judged_a alone, so judged_a keeps its reset value
    "97-fails": ("rtl/acquisition.sv", "acquisition",
                 "            judged_a <= sum_a;\n", ""),
}


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutate: {what} found {count} times, expected exactly once: {old!r}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--root", default=".", help="checkout that holds rtl/")
    parser.add_argument("--out", required=True, help="file to write")
    args = parser.parse_args()

    source, module, old, new = MUTANTS[args.mutant]
    text = (pathlib.Path(args.root) / source).read_text()
    text = replace_once(text, old, new, "mutated text")
    text = replace_once(text, f"module {module} ", f"module {module}_mutant ", "module header")

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"mutate: {args.mutant} from {source} written to {out}")


if __name__ == "__main__":
    main()
