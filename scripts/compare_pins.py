#!/usr/bin/env python3
# usage: eco/compare_pins.py RELEASE_LEF ECO_LEF RELEASE_PIN_MAP ECO_PIN_MAP
# The ECO's abstract and pin map against release 1.0's: the same macro size, and every pin with
# the same direction, use and shapes, and the same rows in the pin map.

import re
import sys
from pathlib import Path

NAME = "compare_pins"


def fail(figure, reason):
    print(f"FAIL {NAME} {figure} {reason}")
    sys.exit(1)


def read_lef(path):
    """(size, {pin: (direction, use, sorted shapes)}) of the first macro in a LEF."""
    if not Path(path).exists():
        fail("none", f"no file {path}")
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        fail("none", f"{path} has no macro")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(2), re.M)
    if not size:
        fail("none", f"{path} gives no macro size")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", macro.group(2), re.M | re.S):
        body = pin.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer,) + tuple(words[1:5]))
        if not shapes:
            fail("none", f"pin {pin.group(1)} of {path} has no shape")
        pins[pin.group(1)] = (direction.group(1) if direction else None, use.group(1) if use else None,
                              tuple(sorted(shapes)))
    if not pins:
        fail("none", f"{path} has no pins")
    return size.groups(), pins


def read_map(path):
    if not Path(path).exists():
        fail("none", f"no file {path}")
    rows = [line for line in Path(path).read_text().splitlines() if line.strip()]
    if len(rows) < 2:
        fail("none", f"{path} has no pin rows")
    return rows


def main():
    if len(sys.argv) != 5:
        fail("none", "usage: compare_pins.py RELEASE_LEF ECO_LEF RELEASE_PIN_MAP ECO_PIN_MAP")
    release_lef, eco_lef, release_map, eco_map = sys.argv[1:]

    release_size, release_pins = read_lef(release_lef)
    eco_size, eco_pins = read_lef(eco_lef)
    differences = []
    if release_size != eco_size:
        differences.append(f"macro size {' x '.join(eco_size)} against {' x '.join(release_size)}")
    for pin in sorted(set(release_pins) | set(eco_pins)):
        if pin not in eco_pins:
            differences.append(f"pin {pin} missing")
        elif pin not in release_pins:
            differences.append(f"pin {pin} added")
        elif release_pins[pin] != eco_pins[pin]:
            differences.append(f"pin {pin} differs in direction, use or shapes")

    release_rows = read_map(release_map)
    eco_rows = read_map(eco_map)
    if release_rows[0] != eco_rows[0]:
        differences.append("pin map columns differ")
    release_set = set(release_rows[1:])
    eco_set = set(eco_rows[1:])
    for row in sorted(eco_set - release_set)[:5]:
        differences.append(f"pin map row {row} is not release 1.0's")
    for row in sorted(release_set - eco_set)[:5]:
        differences.append(f"pin map row {row} is missing")
    if release_rows[1:] != eco_rows[1:] and release_set == eco_set:
        differences.append("pin map rows are in another order")

    for difference in differences[:20]:
        print(f"{NAME}: {difference}")
    if differences:
        fail(f"{len(differences)} differences", f"between {eco_lef} with {eco_map} and release 1.0's")
    print(f"PASS {NAME} 0 differences, {len(eco_pins)} LEF pins and {len(eco_rows) - 1} pin map rows equal release 1.0's")


if __name__ == "__main__":
    main()
