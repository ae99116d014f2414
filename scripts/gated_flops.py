#!/usr/bin/env python3
# usage: scripts/gated_flops.py NETLIST
# Counts the flip-flops of a routed netlist whose clock pin is driven through clock
# buffers from a clock gate, and the gates themselves. Spare cells are not counted, unless an
# ECO has put a spare flip-flop to use, with its clock off its group's tie.

import re
import sys
from collections import Counter

GATE = "sg13g2_slgcp_1"
FLOP = re.compile(r"sg13g2_s?dfrbpq")
TREE = re.compile(r"sg13g2_(buf|inv|dlygate)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
TIE_NET = re.compile(r"spare_c\d+_r\d+_low_\d+")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main(path):
    text = open(path).read()
    driver = {}
    flops = []
    masters = Counter()
    for match in INSTANCE.finditer(text):
        master, body = match.group(1), match.group(3)
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if match.group(2).lstrip("\\").startswith("spare_") and \
                not (FLOP.match(master) and not TIE_NET.match(pins.get("CLK", "").lstrip("\\"))):
            continue
        masters[master] += 1
        for output in ("X", "Y", "GCLK", "Q"):
            if output in pins:
                driver[pins[output]] = (master, pins)
        if FLOP.match(master):
            if "CLK" not in pins:
                raise SystemExit(f"gated_flops: a flip-flop in {path} has no clock pin")
            flops.append(pins["CLK"])
    if not flops:
        raise SystemExit(f"gated_flops: no flip-flop found in {path}")

    gated = 0
    for net in flops:
        for _ in range(64):
            if net not in driver:
                break
            master, pins = driver[net]
            if master == GATE:
                gated += 1
                break
            if not TREE.match(master):
                break
            net = pins.get("A")
    print(f"flip-flops {len(flops)}, behind a clock gate {gated} ({100.0 * gated / len(flops):.1f}%), clock gates {masters[GATE]}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: scripts/gated_flops.py NETLIST")
    main(sys.argv[1])
