#!/usr/bin/env python3
"""usage: seam_drc.py SEAM.gds OUT_FOLDER [--half-widths 100,150] [--cut-margin 25] [--threads 4]
                   [--macro NAME ...]

Runs the kit's DRC deck, its main rules, on windows of two abutted copies over their seam. A
window keeps each cell and macro instance that it touches whole and cuts the copies' own
wires and grid at its east and west edges. The deck flags some of those cuts and the context
missing beyond them, so a marker within the cut margin of a window's edge, or beyond it, is
counted apart, as is a marker that a kit macro shows alone at the same place, since the kit's
macros are black boxes to the block's own DRC. Every other marker fails the check. Each window is the full height of the die,
so its north and south edges are the die's own.
"""
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

NAME = "seam_drc"
DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"


def fail(message):
    print(f"FAIL {NAME} {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--half-widths", default="100,150")
parser.add_argument("--cut-margin", type=float, default=25.0)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--macro", action="append", default=[],
                    help="a macro of the kit, whose own markers, as it shows them alone, are counted apart")
args = parser.parse_args()
deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), DECK)
for path in (args.gds, deck):
    if not os.path.isfile(path):
        fail(f"no file {path}")
half_widths = [float(value) for value in args.half_widths.split(",")]
os.makedirs(args.out, exist_ok=True)

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
instances = sorted(top.each_inst(), key=lambda inst: inst.trans.disp.x)
if len(instances) != 2:
    fail(f"{args.gds} holds {len(instances)} copies, not two")
dbu = layout.dbu
seam = instances[0].bbox().right * dbu
bottom, height_top = top.bbox().bottom * dbu, top.bbox().top * dbu


def window_cell(window, tag):
    """each copy's instances that touch WINDOW, whole, and its own shapes cut to WINDOW"""
    top_cell = layout.create_cell(f"seam_window_{tag.replace('.', 'p')}")
    for index, inst in enumerate(instances):
        local = window.to_itype(dbu).transformed(inst.trans.inverted())
        part = layout.create_cell(f"{top_cell.name}_copy{index}")
        for child in inst.cell.each_inst():
            if child.bbox().touches(local):
                part.insert(child.cell_inst)
        for layer in layout.layer_indexes():
            polygons = db.Region()
            for shape in inst.cell.shapes(layer).each_touching(local):
                if shape.is_text():
                    if local.contains(shape.text.trans.disp):
                        part.shapes(layer).insert(shape)
                elif shape.polygon is not None:
                    polygons.insert(shape.polygon)
            part.shapes(layer).insert(polygons & db.Region(local))
        top_cell.insert(db.CellInstArray(part.cell_index(), inst.trans))
    return top_cell


def coordinates(value):
    return [(float(x), float(y)) for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", value)]


def run_deck(gds, cell_name, tag):
    """the kit's deck, main rules, on CELL_NAME of GDS; returns the markers as (rule, points) in
    CELL_NAME's coordinates and the minutes taken"""
    run_dir = os.path.join(args.out, f"drc_{tag}")
    subprocess.run(["rm", "-rf", run_dir])
    os.makedirs(run_dir)
    command = [sys.executable, deck, f"--path={os.path.abspath(gds)}", f"--topcell={cell_name}",
               f"--run_dir={os.path.abspath(run_dir)}", f"--mp={args.threads}", "--disable_extra_rules", "--no_density"]
    started = time.time()
    with open(os.path.join(args.out, f"drc_{tag}.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    cwd=os.path.dirname(deck))
        except subprocess.TimeoutExpired:
            fail(f"the deck on {tag} was stopped after {args.timeout} s")
    minutes = (time.time() - started) / 60
    reports = [name for name in os.listdir(run_dir) if name.endswith(".lyrdb")]
    if len(reports) != 1:
        fail(f"the deck on {tag} left {len(reports)} result databases (exit {result.returncode}), see {log.name}")
    text = open(log.name).read()
    if re.search(r"exception|Traceback|ERROR : ", text) and "Violations were detected" not in text:
        fail(f"the deck on {tag} stopped with an error, see {log.name}")

    # markers, each carried up to the top cell
    root = ElementTree.parse(os.path.join(run_dir, reports[0])).getroot()
    references = {}
    for cell in root.iter("cell"):
        name = cell.findtext("name")
        if name is None or cell.find("references") is None:
            continue
        references[name] = [(ref.findtext("parent"), db.DCplxTrans.from_s(ref.findtext("trans")))
                            for ref in cell.find("references").iter("ref")]

    def placements(name, depth=0):
        if name == cell_name:
            return [db.DCplxTrans()]
        if depth > 20 or not references.get(name):
            fail(f"the result database of {tag} does not place cell {name} in {cell_name}")
        return [trans * placement for parent, placement in references[name] for trans in placements(parent, depth + 1)]

    markers = []
    for item in root.find("items").iter("item"):
        rule = item.findtext("category", "").strip("'")
        local = [db.DPoint(x, y) for value in item.iter("value") for x, y in coordinates(value.text or "")]
        if not local:
            fail(f"a {rule} marker of {tag} has no coordinates")
        for trans in placements(item.findtext("cell")):
            markers.append((rule, [trans * point for point in local]))
    return markers, minutes


def key(rule, points):
    return rule, tuple(sorted((round(point.x, 3), round(point.y, 3)) for point in points))


# each kit macro alone, whose markers are its own wherever it is placed
macro_markers = {}
for name in args.macro:
    cell = layout.cell(name)
    if cell is None:
        fail(f"{args.gds} has no macro {name}")
    macro_gds = os.path.join(args.out, f"macro_{name}.gds")
    options = db.SaveLayoutOptions()
    options.add_cell(cell.cell_index())
    layout.write(macro_gds, options)
    markers, minutes = run_deck(macro_gds, name, f"macro_{name}")
    macro_markers[name] = {key(rule, points) for rule, points in markers}
    print(f"{NAME}: the macro {name} alone: {minutes:.1f} min, {len(markers)} markers "
          f"({', '.join(sorted({rule for rule, _ in markers})) or 'none'})")
macro_places = [(inst.cell.name, copy.dcplx_trans * inst.dcplx_trans)
                for copy in instances for inst in copy.cell.each_inst() if inst.cell.name in macro_markers]


def macro_own(rule, points):
    """a marker that a kit macro shows alone at the same place"""
    for name, trans in macro_places:
        outline = layout.cell(name).dbbox().transformed(trans)
        if all(outline.contains(point) for point in points):
            if key(rule, [trans.inverted() * point for point in points]) in macro_markers[name]:
                return True
    return False


failed = []
summary = []
for half_width in half_widths:
    tag = f"{half_width:g}"
    window = db.DBox(seam - half_width, bottom, seam + half_width, height_top)
    window_top = window_cell(window, tag)
    window_gds = os.path.join(args.out, f"window_{tag}.gds")
    options = db.SaveLayoutOptions()
    options.add_cell(window_top.cell_index())
    layout.write(window_gds, options)
    markers, minutes = run_deck(window_gds, window_top.name, f"window_{tag}")

    inner_low, inner_high = window.left + args.cut_margin, window.right - args.cut_margin
    inner, at_cut, own = {}, {}, {}
    for rule, points in markers:
        xs = [point.x for point in points]
        if macro_own(rule, points):
            bucket = own
        elif any(inner_low <= x <= inner_high for x in xs):
            bucket = inner
        else:
            bucket = at_cut
        bucket.setdefault(rule, []).append((min(xs), max(xs), min(point.y for point in points)))

    def listing(bucket):
        return ", ".join(f"{rule} {len(found)}" for rule, found in sorted(bucket.items())) or "none"

    count = sum(len(found) for found in inner.values())
    summary.append(f"{tag} um window: {minutes:.1f} min, {count} markers inside; "
                   f"within {args.cut_margin:g} um of its edges or beyond: {listing(at_cut)}; "
                   f"a kit macro's own: {listing(own)}")
    print(f"{NAME}: {summary[-1]}")
    for rule, found in sorted(inner.items()):
        for low, high, y in found[:5]:
            print(f"{NAME}: {tag} um window: {rule} at x {low:.3f}..{high:.3f} um, y {y:.3f} um")
        failed.append(f"{len(found)} {rule} in the {tag} um window")

if failed:
    fail(", ".join(failed))
reach = max(half_widths) - args.cut_margin
print(f"PASS {NAME} no marker of the main rules within {reach:g} um of the seam; " + "; ".join(summary))
