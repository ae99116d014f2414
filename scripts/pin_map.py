#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def read_pins(def_path):
    units = None
    die = None
    pins = []
    current = None
    in_pins = False
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = tuple(int(match.group(k)) for k in range(1, 5))
            if line.startswith("PINS"):
                in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            if not in_pins:
                continue
            match = re.match(r"\s*- (\S+) \+ NET \S+( \+ SPECIAL)? \+ DIRECTION (\w+)", line)
            if match:
                current = {"pin": match.group(1), "direction": match.group(3).lower(),
                           "special": bool(match.group(2)), "shapes": []}
                pins.append(current)
                continue
            match = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and current is not None:
                current["shapes"].append((match.group(1),) + tuple(int(match.group(k)) for k in range(2, 6)))
            match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match and current is not None:
                current["origin"] = (int(match.group(2)), int(match.group(3)), match.group(4))
    if units is None or die is None:
        sys.exit("pin_map: no UNITS or DIEAREA in the DEF")
    return units, die, pins


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("out")
    args = parser.parse_args()
    units, die, pins = read_pins(args.def_path)

    rows = []
    for pin in pins:
        if pin["special"]:
            continue
        if "origin" not in pin or len(pin["shapes"]) != 1:
            sys.exit(f"pin_map: {pin['pin']} has no single placed shape")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        ox, oy, orient = pin["origin"]
        if orient != "N":
            sys.exit(f"pin_map: {pin['pin']} has orientation {orient}")
        centre_x = ox + (x0 + x1) / 2
        centre_y = oy + (y0 + y1) / 2
        edge = edge_of(centre_x, centre_y, die)
        offset = centre_x - die[0] if edge in ("north", "south") else centre_y - die[1]
        rows.append({
            "pin": pin["pin"],
            "direction": pin["direction"],
            "edge": edge,
            "layer": layer,
            "offset_um": f"{offset / units:.3f}",
            "x_um": f"{centre_x / units:.3f}",
            "y_um": f"{centre_y / units:.3f}",
            "width_um": f"{(x1 - x0) / units:.3f}",
            "height_um": f"{(y1 - y0) / units:.3f}",
        })

    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(sorted(rows, key=lambda row: (row["edge"], float(row["offset_um"]))))
    print(f"pin_map: {len(rows)} signal pins written to {args.out}")


if __name__ == "__main__":
    main()
