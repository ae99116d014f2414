#!/usr/bin/env python3
# usage: scripts/port_access.py ROUTED_DEF [EDGE ...]
# Whether the router reached each port of the named edges (all four by default): a wire of
# the port's net must run on the pin's layer into the pin's rectangle, or a via must land on
# that layer inside it. Prints the count by edge and every port that was not reached, and
# fails on any.

import re
import sys
from collections import defaultdict
from pathlib import Path

NAME = "port_access"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(figure, reason):
    print(f"FAIL {NAME} {figure} {reason}")
    sys.exit(1)


def read_def(path):
    if not Path(path).is_file():
        fail("none", f"no file {path}")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins_section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    nets_section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not (units and die and pins_section and nets_section):
        fail("none", f"{path} lacks UNITS, DIEAREA, PINS or NETS")
    width, height = int(die.group(3)), int(die.group(4))

    # ports: net, layer, rectangle in die coordinates and edge
    ports = {}
    for entry in pins_section.group(1).split(";\n"):
        name = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
        if not name or "+ USE POWER" in entry or "+ USE GROUND" in entry or "SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not layer or not place:
            fail("none", f"port {name.group(1)} of {path} has no layer or place")
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        px, py = int(place.group(1)), int(place.group(2))
        orient = place.group(3)
        if orient not in ("N", "S", "E", "W"):
            fail("none", f"port {name.group(1)} has the orientation {orient}")
        # rotate the pin's rectangle about its place, as DEF orients pins
        corners = [(x0, y0), (x1, y1)]
        turned = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
                  "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x)}[orient]
        points = [turned(x, y) for x, y in corners]
        box = (px + min(p[0] for p in points), py + min(p[1] for p in points),
               px + max(p[0] for p in points), py + max(p[1] for p in points))
        if box[1] <= 0:
            edge = "south"
        elif box[3] >= height:
            edge = "north"
        elif box[0] <= 0:
            edge = "west"
        elif box[2] >= width:
            edge = "east"
        else:
            fail("none", f"port {name.group(1)} lies on no edge")
        ports[name.group(1)] = (name.group(2), layer.group(1), box, edge)

    # routed wiring of each net: segments and vias by layer
    wiring = defaultdict(list)
    joined = set()
    for entry in nets_section.group(1).split(";\n"):
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            continue
        head = re.split(r"\+ ROUTED|\+ USE|\+ SOURCE", entry)[0]
        if any(instance != "PIN" for instance, _ in re.findall(r"\( (\S+) (\S+) \)", head)):
            joined.add(name.group(1))
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not words or words[0] not in LAYER_ORDER:
                continue
            layer = words[0]
            points = []
            via = None
            index = 1
            while index < len(words):
                if words[index] == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    index = close + 1
                elif words[index].startswith("+") or words[index] in ("RECT", "VIRTUAL", "MASK"):
                    break
                else:
                    via = words[index]
                    index += 1
            for first, second in zip(points, points[1:]):
                wiring[name.group(1)].append(("wire", layer, first, second))
            if via and points:
                wiring[name.group(1)].append(("via", layer, points[-1], points[-1]))
    return ports, wiring, joined


def touches(item, layer, box):
    kind, on, first, second = item
    if kind == "wire" and on != layer:
        return False
    if kind == "via":
        position = LAYER_ORDER.index(on)
        if layer not in LAYER_ORDER[position:position + 2]:
            return False
    low_x, high_x = sorted((first[0], second[0]))
    low_y, high_y = sorted((first[1], second[1]))
    return low_x <= box[2] and high_x >= box[0] and low_y <= box[3] and high_y >= box[1]


def main():
    if len(sys.argv) < 2:
        fail("none", "usage: scripts/port_access.py ROUTED_DEF [EDGE ...]")
    edges = sys.argv[2:] or ["north", "south", "east", "west"]
    ports, wiring, joined = read_def(sys.argv[1])
    counts = defaultdict(lambda: [0, 0])
    missed = []
    unread = []
    for name, (net, layer, box, edge) in sorted(ports.items()):
        if edge not in edges:
            continue
        # an input that no cell reads has nothing to route
        if net not in joined:
            unread.append(name)
            continue
        counts[edge][1] += 1
        if any(touches(item, layer, box) for item in wiring.get(net, [])):
            counts[edge][0] += 1
        else:
            missed.append(f"{name} ({edge}, {layer})")
    if not counts:
        fail("none", f"no port on the edges {' '.join(edges)}")
    summary = ", ".join(f"{edge} {reached} of {total}" for edge, (reached, total) in sorted(counts.items()))
    for name in missed[:20]:
        print(f"{NAME}: not reached {name}")
    if missed:
        fail(f"{len(missed)} unreached", f"ports reached: {summary}")
    print(f"PASS {NAME} every port reached by its routed net: {summary}; "
          f"{len(unread)} ports that no cell reads ({' '.join(unread) or 'none'})")


if __name__ == "__main__":
    main()
