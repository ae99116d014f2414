#!/usr/bin/env python3
"""Builds the abutted row of the block from its hand-off views.

usage: row_build.py --gds BLOCK.gds --lef BLOCK.lef --pins PINS.csv --out FOLDER
                    [--copies N] [--shift-dbu N] [--move-pin NAME:DY_UM]

FOLDER receives row.gds (N copies side by side), seam.gds (copies 0 and 1), row.v (the top
netlist of N instances) and row.txt (pitch, origins and seams). --shift-dbu and --move-pin
build faulty rows for the checks' bad-input runs.
"""
import argparse
import collections
import csv
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--pins", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--copies", type=int, default=8)
parser.add_argument("--shift-dbu", type=int, default=0,
                    help="every copy after the first moves east by this many database units")
parser.add_argument("--move-pin", default="",
                    help="NAME:DY_UM moves the shapes of pin NAME of copy 1 by DY_UM")
args = parser.parse_args()


def fail(message):
    print(f"FAIL row_build {message}")
    sys.exit(1)


# die width from the abstract
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(args.lef).read(), re.M)
if not size:
    fail(f"{args.lef} has no SIZE")
width_um, height_um = float(size.group(1)), float(size.group(2))

# pin map
pins = list(csv.DictReader(open(args.pins)))
if not pins:
    fail(f"{args.pins} lists no pin")
east = {p["pin"][len("east_"):]: p for p in pins if p["pin"].startswith("east_")}
west = {p["pin"][len("west_"):]: p for p in pins if p["pin"].startswith("west_")}
if not east or set(east) != set(west):
    fail(f"east and west pins do not pair: {sorted(set(east) ^ set(west))}")

# row layout
layout = db.Layout()
layout.read(args.gds)
block = layout.top_cell()
if block is None:
    fail(f"{args.gds} has no single top cell")
dbu = layout.dbu
pitch = round(width_um / dbu)
if abs(pitch * dbu - width_um) > 1e-9:
    fail(f"die width {width_um} is not on the database grid {dbu}")
if block.bbox().width() != pitch:
    fail(f"the GDS is {block.bbox().width() * dbu} um wide, the abstract {width_um} um")

placed = block
if args.move_pin:
    name, _, dy = args.move_pin.partition(":")
    target = east.get(name[len("east_"):]) if name.startswith("east_") else west.get(name[len("west_"):])
    if target is None:
        fail(f"--move-pin names no cascade pin: {name}")
    placed = block.dup()
    placed.name = block.name + "_moved_pin"
    x, y = float(target["x_um"]), float(target["y_um"])
    w, h = float(target["width_um"]), float(target["height_um"])
    area = db.DBox(x - w / 2, y - h / 2, x + w / 2, y + h / 2)
    metal = target["layer"]
    moved = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = placed.shapes(index)
        for shape in list(shapes.each_overlapping(area.to_itype(dbu))):
            if info.datatype not in (0, 2, 25) or shape.is_text() != (info.datatype == 25):
                continue
            shape.transform(db.Trans(0, round(float(dy) / dbu)))
            moved += 1
    print(f"row_build: copy 1 carries {name} moved by {dy} um on {metal} ({moved} shapes)")

top = layout.create_cell(block.name + "_row")
origins = []
for index in range(args.copies):
    x = index * (pitch + args.shift_dbu)
    origins.append(x)
    cell = placed if index == 1 else block
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 0)))

options = db.SaveLayoutOptions()
options.add_cell(top.cell_index())
layout.write(f"{args.out}/row.gds", options)

seam = layout.create_cell(block.name + "_seam")
for index in range(2):
    cell = placed if index == 1 else block
    seam.insert(db.CellInstArray(cell.cell_index(), db.Trans(origins[index], 0)))
options = db.SaveLayoutOptions()
options.add_cell(seam.cell_index())
layout.write(f"{args.out}/seam.gds", options)

with open(f"{args.out}/row.txt", "w") as record:
    record.write(f"pitch_um {pitch * dbu:.3f}\nheight_um {height_um:.3f}\ncopies {args.copies}\n")
    for index, x in enumerate(origins):
        record.write(f"origin copy_{index} {x * dbu:.3f}\n")
    for index in range(args.copies - 1):
        record.write(f"seam {index} copy_{index} copy_{index + 1} x {(origins[index] + pitch) * dbu:.3f}\n")

# top netlist
buses = collections.OrderedDict()
for pin in pins:
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin["pin"])
    name, bit = (match.group(1), int(match.group(2))) if match else (pin["pin"], None)
    entry = buses.setdefault(name, {"direction": pin["direction"], "bits": []})
    if bit is not None:
        entry["bits"].append(bit)


def declaration(name):
    bits = buses[name]["bits"]
    return f"[{max(bits)}:{min(bits)}] " if bits else ""


def width(name):
    bits = buses[name]["bits"]
    return max(bits) - min(bits) + 1 if bits else 1


common_ports = ("clk", "hclk")
ports, lines = list(common_ports), []
for name in buses:
    if name.startswith(("east_", "west_")) or name in common_ports:
        continue
    for index in range(args.copies):
        direction = "input" if buses[name]["direction"] == "input" else "output"
        ports.append(f"copy{index}_{name}")
        lines.append(f"    {direction} {declaration(name)}copy{index}_{name};")
cascade = [name[len("east_"):] for name in buses if name.startswith("east_")]
for name in cascade:
    ports.append(f"east_{name}")
    lines.append(f"    output {declaration('east_' + name)}east_{name};")

netlist = [f"// written by scripts/row_build.py from {args.pins}",
           f"module {block.name}_row ({', '.join(ports)});",
           "    input clk;", "    input hclk;"] + lines
for seam_index in range(args.copies - 1):
    for name in cascade:
        netlist.append(f"    wire {declaration('east_' + name)}seam{seam_index}_{name};")
for index in range(args.copies):
    connections = [f".{name}({name})" for name in common_ports]
    for name in buses:
        if name.startswith(("east_", "west_")) or name in common_ports:
            continue
        connections.append(f".{name}(copy{index}_{name})")
    for name in cascade:
        source = f"{width('west_' + name)}'b0" if index == 0 else f"seam{index - 1}_{name}"
        connections.append(f".west_{name}({source})")
        sink = f"east_{name}" if index == args.copies - 1 else f"seam{index}_{name}"
        connections.append(f".east_{name}({sink})")
    netlist.append(f"    {block.name} copy_{index} (\n        " + ",\n        ".join(connections) + ");")
netlist.append("endmodule")
open(f"{args.out}/row.v", "w").write("\n".join(netlist) + "\n")

print(f"row_build: {args.copies} copies at a pitch of {pitch * dbu:.3f} um"
      f"{f' plus {args.shift_dbu} dbu' if args.shift_dbu else ''}, {len(east)} cascade pairs, "
      f"{len(ports)} top ports, in {args.out}")
