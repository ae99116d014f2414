#!/usr/bin/env python3
"""usage: seam_connectivity.py SEAM.gds PINS.csv [HALF_WIDTH_UM]

Extracts the metal connectivity of two abutted copies in a window over their seam and requires
each east pin of the west copy and the west pin of the same name of the east copy to form one
net that carries no other pin of the block and no supply.
"""
import csv
import os
import sys

import klayout.db as db

NAME = "seam_connectivity"
# metal and cut layers of the kit, bottom up, with the datatypes of drawn shapes, pins and labels
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
          ("TopMetal1", 126), ("TopMetal2", 134)]
CUTS = [("Via1", 19), ("Via2", 29), ("Via3", 49), ("Via4", 66), ("TopVia1", 125), ("TopVia2", 133)]
DRAWN, PIN, LABEL = 0, 2, 25
SUPPLIES = ("VDD", "VSS")


def fail(message):
    print(f"FAIL {NAME} {message}")
    sys.exit(1)


if len(sys.argv) not in (3, 4):
    fail("usage: seam_connectivity.py SEAM.gds PINS.csv [HALF_WIDTH_UM]")
gds_path, pins_path = sys.argv[1:3]
half_width = float(sys.argv[3]) if len(sys.argv) == 4 else 150.0
for path in (gds_path, pins_path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
block_pins = {row["pin"] for row in csv.DictReader(open(pins_path))}
pairs = sorted(name[len("east_"):] for name in block_pins if name.startswith("east_"))
if not pairs:
    fail(f"{pins_path} lists no east pin")

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
instances = sorted(top.each_inst(), key=lambda inst: inst.trans.disp.x)
if len(instances) != 2:
    fail(f"{gds_path} holds {len(instances)} copies, not two")
dbu = layout.dbu
seam = instances[0].bbox().right
if instances[1].bbox().left != seam:
    fail(f"the copies do not abut: {instances[0].bbox().right * dbu:.3f} against {instances[1].bbox().left * dbu:.3f} um")
height = top.bbox()
window = db.Box(seam - round(half_width / dbu), height.bottom, seam + round(half_width / dbu), height.top)

# flat copy of the window
clipped = layout.cell(layout.clip(top.cell_index(), window))
clipped.flatten(True)
extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, clipped, []))
conductors = []
for name, number in METALS:
    region = extractor.make_layer(layout.layer(number, DRAWN), name + "_drawn") + \
        extractor.make_layer(layout.layer(number, PIN), name + "_pin")
    extractor.register(region, name)
    labels = extractor.make_text_layer(layout.layer(number, LABEL), name + "_label")
    extractor.connect(region)
    extractor.connect(region, labels)
    conductors.append(region)
for (name, number), below, above in zip(CUTS, conductors, conductors[1:]):
    cut = extractor.make_layer(layout.layer(number, DRAWN), name)
    extractor.connect(cut)
    extractor.connect(below, cut)
    extractor.connect(cut, above)
extractor.extract_netlist()
circuit = extractor.netlist().circuit_by_name(clipped.name)
if circuit is None:
    fail("the extraction gave no circuit")

# every label of the block's pins and supplies, with the net under it
found = {}
for (name, number), region in zip(METALS, conductors):
    texts = layout.layer(number, LABEL)
    for shape in clipped.shapes(texts).each():
        if not shape.is_text():
            continue
        label = shape.text_string
        if label not in block_pins and label not in SUPPLIES:
            continue
        position = shape.text.trans.disp
        side = "west" if position.x < seam else "east"
        net = extractor.probe_net(region, db.DPoint(position.x * dbu, position.y * dbu))
        if net is None:
            fail(f"no {name} under the label {label} of the {side} copy at {position.x * dbu:.3f}, {position.y * dbu:.3f} um")
        found.setdefault(net.cluster_id, set()).add((side, label))

problems = []
nets = {}
for pair in pairs:
    ends = [cluster for cluster, labels in found.items()
            if ("west", "east_" + pair) in labels or ("east", "west_" + pair) in labels]
    if len(ends) != 1:
        problems.append(f"east_{pair} and west_{pair} lie on {len(ends)} nets")
        continue
    labels = found[ends[0]]
    if ("west", "east_" + pair) not in labels or ("east", "west_" + pair) not in labels:
        problems.append(f"east_{pair} and west_{pair} do not both lie on one net: {sorted(labels)}")
    others = sorted(f"{side}:{label}" for side, label in labels
                    if (side, label) not in (("west", "east_" + pair), ("east", "west_" + pair)))
    if others:
        problems.append(f"the net of east_{pair} and west_{pair} also carries {', '.join(others)}")
    nets[pair] = ends[0]
supplies = {label for labels in found.values() for _, label in labels if label in SUPPLIES}
for supply in SUPPLIES:
    if supply not in supplies:
        problems.append(f"no {supply} label in the window, so a short to it could not be seen")
for cluster, labels in found.items():
    names = {label for _, label in labels if label in SUPPLIES}
    if len(names) > 1:
        problems.append(f"{' and '.join(sorted(names))} share a net")

# a pair's net that reaches the window's cut edge was not followed to its end
for pair, cluster in nets.items():
    net = circuit.net_by_cluster_id(cluster)
    reach = db.Box()
    for region in conductors:
        reach += extractor.shapes_of_net(net, region, True).bbox()
    if reach.left <= window.left or reach.right >= window.right:
        problems.append(f"the net of east_{pair} reaches the window's cut edge ({reach.left * dbu:.3f}..{reach.right * dbu:.3f} um)")

supply_nets = sum(1 for labels in found.values() if any(label in SUPPLIES for _, label in labels))
print(f"{NAME}: window {half_width:.1f} um either side of the seam at x {seam * dbu:.3f} um, "
      f"{sum(1 for _ in circuit.each_net())} nets, {len(nets)} pair nets, {supply_nets} supply nets labelled")
if problems:
    for line in problems[:40]:
        print(f"{NAME}: {line}")
    fail(f"{len(problems)} problems at the seam")
print(f"PASS {NAME} {len(pairs)} pairs each one net across the seam, no pair touching another pair or a supply")
