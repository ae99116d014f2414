#!/usr/bin/env python3
# usage: scripts/compare_pins.py RELEASED_MAP LEF PIN_MAP [EARLIER_MAP]
# A build's abstract and pin map against the released pin map. The map gives each pin's
# layer and rectangle, so the LEF pins are compared shape for shape. Supply pins are not in
# the map and are left out. An earlier release's map, where given, must list the same pins
# with the same direction, edge and layer in the same order along each edge, at any offset;
# and each west_* pin must lie at its east_* partner's offset.

import csv
import re
import sys
from pathlib import Path

NAME = "compare_pins"
COLUMNS = ["pin", "direction", "edge", "layer", "offset_um", "x_um", "y_um", "width_um", "height_um"]
NUMBERS = COLUMNS[4:]
# the map's three decimals round a centre on the 5 nm grid by up to 0.5 nm
TOLERANCE = 0.001


class Failure(Exception):
    def __init__(self, figure, reason):
        super().__init__(reason)
        self.figure = figure
        self.reason = reason


def read_map(path):
    """Rows of a pin map in file order; lines that start with '#' are comments."""
    if not Path(path).is_file():
        raise Failure("none", f"no file {path}")
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != COLUMNS:
        raise Failure("none", f"{path} does not have the columns {','.join(COLUMNS)}")
    pins = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(COLUMNS):
            raise Failure("none", f"row {number} of {path} has {len(row)} fields")
        entry = dict(zip(COLUMNS, row))
        try:
            for column in NUMBERS:
                entry[column] = float(entry[column])
        except ValueError:
            raise Failure("none", f"row {number} of {path} has a field that is no number")
        pins.append(entry)
    if not pins:
        raise Failure("none", f"{path} has no pin rows")
    names = [entry["pin"] for entry in pins]
    if len(set(names)) != len(names):
        raise Failure("none", f"{path} lists a pin twice")
    return pins


def read_lef(path):
    """(width, height, {pin: (direction, [(layer, x0, y0, x1, y1)])}) of a LEF's signal pins."""
    if not Path(path).is_file():
        raise Failure("none", f"no file {path}")
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise Failure("none", f"{path} has no macro")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(2), re.M)
    if not size:
        raise Failure("none", f"{path} gives no macro size")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", macro.group(2), re.M | re.S):
        body = pin.group(2)
        use = re.search(r"^\s*USE (\w+)", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION (\w+)", body, re.M)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer,) + tuple(float(word) for word in words[1:5]))
        pins[pin.group(1)] = (direction.group(1).lower() if direction else None, shapes)
    if not pins:
        raise Failure("none", f"{path} has no signal pins")
    return float(size.group(1)), float(size.group(2)), pins


def close(first, second):
    return abs(first - second) <= TOLERANCE


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    edges = [edge for edge, touches in (("west", close(x0, 0)), ("east", close(x1, width)),
                                        ("south", close(y0, 0)), ("north", close(y1, height))) if touches]
    return edges[0] if len(edges) == 1 else "none"


def main():
    if len(sys.argv) not in (4, 5):
        raise Failure("none", "usage: scripts/compare_pins.py RELEASED_MAP LEF PIN_MAP [EARLIER_MAP]")
    released_path, lef_path, map_path = sys.argv[1:4]
    earlier_path = sys.argv[4] if len(sys.argv) == 5 else None
    released = read_map(released_path)
    built = read_map(map_path)
    width, height, lef_pins = read_lef(lef_path)
    differences = []

    # pin map, row by row in the released order
    built_names = [entry["pin"] for entry in built]
    released_names = [entry["pin"] for entry in released]
    for name in sorted(set(released_names) - set(built_names)):
        differences.append(f"pin map lacks {name}")
    for name in sorted(set(built_names) - set(released_names)):
        differences.append(f"pin map adds {name}")
    if set(built_names) == set(released_names) and built_names != released_names:
        differences.append("pin map rows are in another order")
    by_name = {entry["pin"]: entry for entry in built}
    for entry in released:
        other = by_name.get(entry["pin"])
        if other is None:
            continue
        changed = [column for column in COLUMNS[1:] if
                   (not close(entry[column], other[column]) if column in NUMBERS else entry[column] != other[column])]
        if changed:
            differences.append(f"pin map row {entry['pin']} differs in {', '.join(changed)}")

    # LEF pins against the released rectangles
    for name in sorted(set(released_names) - set(lef_pins)):
        differences.append(f"LEF lacks {name}")
    for name in sorted(set(lef_pins) - set(released_names)):
        differences.append(f"LEF adds {name}")
    for entry in released:
        if entry["pin"] not in lef_pins:
            continue
        direction, shapes = lef_pins[entry["pin"]]
        if len(shapes) != 1:
            differences.append(f"LEF pin {entry['pin']} has {len(shapes)} shapes, not one")
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        changed = []
        if direction != entry["direction"]:
            changed.append("direction")
        if layer != entry["layer"]:
            changed.append("layer")
        if not (close((x0 + x1) / 2, entry["x_um"]) and close((y0 + y1) / 2, entry["y_um"])):
            changed.append("place")
        if not (close(x1 - x0, entry["width_um"]) and close(y1 - y0, entry["height_um"])):
            changed.append("size")
        if edge_of(shapes[0], width, height) != entry["edge"]:
            changed.append("side")
        if changed:
            differences.append(f"LEF pin {entry['pin']} differs in {', '.join(changed)}")

    # names, directions, edges, layers and order against the earlier release's map
    if earlier_path:
        earlier = read_map(earlier_path)
        def kept(entries):
            return [(entry["pin"], entry["direction"], entry["edge"], entry["layer"]) for entry in entries]
        def along(entries):
            return {edge: [entry["pin"] for entry in sorted(entries, key=lambda entry: entry["offset_um"])
                           if entry["edge"] == edge] for edge in ("north", "south", "east", "west")}
        earlier_kept = {row[0]: row for row in kept(earlier)}
        for row in kept(built):
            if row[0] not in earlier_kept:
                differences.append(f"pin map adds {row[0]} against {earlier_path}")
            elif earlier_kept[row[0]] != row:
                differences.append(f"pin map row {row[0]} differs from {earlier_path} in direction, edge or layer")
        for name in sorted(set(earlier_kept) - set(built_names)):
            differences.append(f"pin map lacks {name} of {earlier_path}")
        built_along = along(built)
        for edge, names in along(earlier).items():
            if names != built_along[edge]:
                differences.append(f"pins along the {edge} edge are in another order than in {earlier_path}")
        offsets = {entry["pin"]: entry["offset_um"] for entry in built}
        for name in sorted(offsets):
            if name.startswith("east_"):
                partner = "west_" + name[len("east_"):]
                if partner not in offsets:
                    differences.append(f"pin map has no {partner} for {name}")
                elif not close(offsets[name], offsets[partner]):
                    differences.append(f"{partner} lies at {offsets[partner]:.3f} um, {name} at {offsets[name]:.3f} um")

    for difference in differences[:20]:
        print(f"{NAME}: {difference}")
    if len(differences) > 20:
        print(f"{NAME}: and {len(differences) - 20} more")
    if differences:
        count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        raise Failure(count, f"between {lef_path} with {map_path} and {released_path}")
    print(f"PASS {NAME} 0 differences, {len(lef_pins)} LEF signal pins and {len(built)} pin map rows "
          f"equal the {len(released)} of {released_path}"
          + (f", names, edges, layers and order those of {earlier_path}" if earlier_path else ""))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL {NAME} {failure.figure} {failure.reason}")
        sys.exit(1)
