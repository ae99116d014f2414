#!/usr/bin/env python3
# usage: scripts/sram_model_copy.py SOURCE OUT --rename MODULE [--break KIND]

import argparse
import re
import sys

MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# deliberate faults for the comparison's run on a bad input, each one line of the bench's model
BREAKS = {
    "mask": ("enables = mask;", "enables = '1;"),
    "read": ("read_data <= stuck(word, memory[word]);", "read_data <= stuck(word, memory[word]) ^ 64'h1;"),
    "through": ("access(A_WEN === 1'b1, A_REN === 1'b1, A_ADDR, A_DIN, A_BM);",
                "access(A_WEN === 1'b1, A_REN === 1'b1 && A_WEN !== 1'b1, A_ADDR, A_DIN, A_BM);"),
}


def fail(reason):
    print(f"sram_model_copy: {reason}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--rename", required=True)
    parser.add_argument("--break", dest="fault", choices=sorted(BREAKS))
    args = parser.parse_args()

    text = open(args.source).read()
    text, count = re.subn(rf"^module\s+{MACRO}\b", f"module {args.rename}", text, flags=re.MULTILINE)
    if count != 1:
        fail(f"{args.source} declares module {MACRO} {count} times, not once")

    note = f"// run-time copy of {args.source}, module renamed to {args.rename}"
    if args.fault:
        old, new = BREAKS[args.fault]
        if text.count(old) != 1:
            fail(f"{args.source} holds the line that the fault '{args.fault}' changes {text.count(old)} times, not once")
        text = text.replace(old, new)
        note += f", with the fault '{args.fault}'"

    with open(args.out, "w") as out:
        out.write(f"{note}; written by scripts/sram_model_copy.py\n")
        out.write(text)


if __name__ == "__main__":
    main()
