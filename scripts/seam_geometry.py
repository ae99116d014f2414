#!/usr/bin/env python3
"""usage: seam_geometry.py ROW.gds PINS.csv [RULES.json]

Each seam of the row must join every east pin of the west copy to the west pin of the same
name of the east copy, on the same layer and across the pin's full width, and no other shape
of either copy may lie within its layer's minimum spacing of the seam.
"""
import csv
import json
import os
import sys

import klayout.db as db

NAME = "seam_geometry"
RULES = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"

# minimum spacing of each drawn layer, by its rule in the kit's rule values
SPACING_RULE = {
    1: "Act_b", 5: "Gat_b", 6: "Cnt_b", 7: "nSDB_b", 8: "M1_b", 9: "Pas_b", 10: "Mn_b",
    14: "pSD_b", 19: "V1_b", 28: "Sal_b", 29: "Vn_b", 30: "Mn_b", 31: "NW_b", 32: "NBL_b",
    36: "Mim_b", 44: "TGO_b", 46: "PWB_b", 49: "Vn_b", 50: "Mn_b", 66: "Vn_b", 67: "Mn_b",
    111: "EXTB_b", 125: "TV1_b", 126: "TM1_b", 133: "TV2_b", 134: "TM2_b",
}
DRAWN, PIN, LABEL = 0, 2, 25
BOUNDARY = 189


def fail(message):
    print(f"FAIL {NAME} {message}")
    sys.exit(1)


if len(sys.argv) not in (3, 4):
    fail("usage: seam_geometry.py ROW.gds PINS.csv [RULES.json]")
gds_path, pins_path = sys.argv[1:3]
rules_path = sys.argv[3] if len(sys.argv) == 4 else os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), RULES)
for path in (gds_path, pins_path, rules_path):
    if not os.path.isfile(path):
        fail(f"no file {path}")

rules = json.load(open(rules_path))["drc_rules"]
missing = sorted({key for key in SPACING_RULE.values() if key not in rules})
if missing:
    fail(f"{rules_path} lacks {', '.join(missing)}")
names = [row["pin"] for row in csv.DictReader(open(pins_path))]
pairs = sorted(name[len("east_"):] for name in names if name.startswith("east_"))
if not pairs or sorted(name[len("west_"):] for name in names if name.startswith("west_")) != pairs:
    fail(f"{pins_path} gives no matching east and west pins")

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
dbu = layout.dbu
instances = sorted(top.each_inst(), key=lambda inst: inst.trans.disp.x)
if len(instances) < 2:
    fail(f"{gds_path} holds {len(instances)} copies, not a row")
block = instances[0].cell
unmapped = sorted({(layout.get_info(i).layer, layout.get_info(i).datatype) for i in layout.layer_indexes()
                   if layout.get_info(i).datatype in (DRAWN, PIN) and layout.get_info(i).layer not in SPACING_RULE
                   and layout.get_info(i).layer != BOUNDARY})
# a drawn layer without a spacing rule of its own is held to the largest spacing of the kit's
# layers named above, so that it cannot pass unchecked
widest = max(rules[key] for key in SPACING_RULE.values())


def spacing(info):
    if info.layer == BOUNDARY or info.datatype not in (DRAWN, PIN):
        return 0.0
    return rules[SPACING_RULE[info.layer]] if info.layer in SPACING_RULE else widest


def outline(inst):
    boundary = layout.find_layer(BOUNDARY, 4)
    box = inst.cell.bbox_per_layer(boundary) if boundary is not None else inst.cell.bbox()
    if box.empty():
        box = inst.cell.bbox()
    return box.transformed(inst.trans)


def copy_shapes(inst, area):
    """shapes of one copy that touch AREA (top coordinates), as (layer info, box, shape text or None)"""
    found = []
    local = area.transformed(inst.trans.inverted())
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        iterator = inst.cell.begin_shapes_rec_touching(index, local)
        while not iterator.at_end():
            shape = iterator.shape()
            transform = db.ICplxTrans(inst.trans) * iterator.trans()
            if shape.is_text():
                found.append((info, shape.text.transformed(transform), shape.text_string))
            else:
                found.append((info, shape.bbox().transformed(transform), None))
            iterator.next()
    return found


def pin_shapes(shapes, prefix):
    """pin boxes of the cascade pins named PREFIX*, keyed by name, from the pin and label layers"""
    labels = [(info.layer, text, string) for info, text, string in shapes
              if string is not None and info.datatype == LABEL and string.startswith(prefix)]
    pins = {}
    for info, box, string in shapes:
        if string is not None or info.datatype != PIN:
            continue
        for layer, text, label in labels:
            if layer == info.layer and box.contains(text.trans.disp):
                pins.setdefault(label[len(prefix):], []).append((info.layer, box))
    return pins


reach = round(max(widest, *(rules[key] for key in SPACING_RULE.values())) / dbu) + 2
problems = []
worst = {}
for seam, (west_copy, east_copy) in enumerate(zip(instances, instances[1:])):
    edge = outline(west_copy).right
    start = outline(east_copy).left
    if start != edge:
        problems.append(f"seam {seam}: the east copy starts {(start - edge) * dbu:+.3f} um from the west copy's edge")
    height = outline(west_copy)
    west_side = copy_shapes(west_copy, db.Box(edge - reach, height.bottom - reach, edge + reach, height.top + reach))
    east_side = copy_shapes(east_copy, db.Box(start - reach, height.bottom - reach, start + reach, height.top + reach))
    outputs = pin_shapes(west_side, "east_")
    inputs = pin_shapes(east_side, "west_")

    # pins pair up across the seam
    joined = 0
    for name in pairs:
        left, right = outputs.get(name, []), inputs.get(name, [])
        if len(left) != 1 or len(right) != 1:
            problems.append(f"seam {seam}: east_{name} has {len(left)} pin shapes and west_{name} {len(right)}")
            continue
        (left_layer, left_box), (right_layer, right_box) = left[0], right[0]
        if left_layer != right_layer:
            problems.append(f"seam {seam}: east_{name} on layer {left_layer}, west_{name} on {right_layer}")
        elif left_box.right != edge or right_box.left != start or start != edge:
            problems.append(f"seam {seam}: east_{name} ends at {left_box.right * dbu:.3f} um, "
                            f"west_{name} starts at {right_box.left * dbu:.3f} um")
        elif (left_box.bottom, left_box.top) != (right_box.bottom, right_box.top):
            problems.append(f"seam {seam}: east_{name} spans {left_box.bottom * dbu:.3f}..{left_box.top * dbu:.3f} um, "
                            f"west_{name} {right_box.bottom * dbu:.3f}..{right_box.top * dbu:.3f} um")
        else:
            joined += 1
    for name in sorted(set(outputs) - set(pairs)) + sorted(set(inputs) - set(pairs)):
        problems.append(f"seam {seam}: pin {name} is not in the pin map")

    # nothing else within spacing of the seam
    pin_boxes = {(layer, box) for shapes in list(outputs.values()) + list(inputs.values()) for layer, box in shapes}
    for side, shapes, line in (("west", west_side, edge), ("east", east_side, start)):
        for info, box, string in shapes:
            if string is not None or info.layer == BOUNDARY:
                continue
            limit = spacing(info)
            distance = line - box.right if side == "west" else box.left - line
            if (info.layer, box) in pin_boxes:
                continue
            key = f"{info.layer}/{info.datatype}"
            worst[key] = min(worst.get(key, distance * dbu), distance * dbu)
            if distance * dbu < limit - 1e-9 or (limit == 0.0 and distance < 0):
                problems.append(f"seam {seam}: a {key} shape of the {side} copy lies {distance * dbu:.3f} um from the seam "
                                f"at y {box.bottom * dbu:.3f}..{box.top * dbu:.3f} um (spacing {limit:.3f} um)")
    print(f"{NAME}: seam {seam} at x {edge * dbu:.3f} um: {joined} of {len(pairs)} pairs meet across their full width")

if unmapped:
    print(f"{NAME}: layers without a spacing rule of their own, held to {widest:.2f} um: "
          + ", ".join(f"{layer}/{datatype}" for layer, datatype in unmapped))
print(f"{NAME}: nearest shapes to a seam other than the pins, by layer: "
      + ", ".join(f"{key} {value:.3f} um" for key, value in sorted(worst.items()) if value < reach * dbu))
if problems:
    for line in problems[:40]:
        print(f"{NAME}: {line}")
    fail(f"{len(problems)} problems at {len(instances) - 1} seams")
print(f"PASS {NAME} {len(instances) - 1} seams, {len(pairs)} pairs each on the same layer across their full width, "
      f"no other shape within its layer's spacing of a seam")
