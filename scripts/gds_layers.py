#!/usr/bin/env python3
"""usage: scripts/gds_layers.py RELEASE_GDS ECO_GDS MAP_FILE --may-change LAYER [LAYER ...]

Compares two GDS files of one block layer by layer: the cells other than the top with their
shapes, the top cell's instances of cells with their placements, and the top cell's own shapes
on every layer and datatype, by the area of their XOR. Vias, cells whose shapes lie only on
layers that may change, are counted with those layers. Only the layers named by --may-change may
differ."""

import argparse
import sys

import klayout.db as db

NAME = "gds_layers"


def fail(reason):
    print(f"FAIL {NAME} {reason}")
    sys.exit(1)


def layer_names(path):
    names = {}
    for line in open(path):
        words = line.split()
        if len(words) < 4 or words[0].startswith("#"):
            continue
        try:
            number, datatype = int(words[-2]), int(words[-1])
        except ValueError:
            continue
        name = words[0] if words[0] != "NAME" else words[1]
        names.setdefault((number, datatype), name.split("/")[0])
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def cell_digest(layout, cell):
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes.append((info.layer, info.datatype, str(shape)))
    instances = sorted((layout.cell(instance.cell_index).name, str(instance.trans)) for instance in cell.each_inst())
    return sorted(shapes), instances


def main():
    parser = argparse.ArgumentParser(prog="scripts/gds_layers.py")
    parser.add_argument("release")
    parser.add_argument("eco")
    parser.add_argument("map")
    parser.add_argument("--may-change", nargs="+", required=True)
    arguments = parser.parse_args()
    names = layer_names(arguments.map)
    if not names:
        fail(f"no layers in {arguments.map}")

    release, release_top = read(arguments.release)
    eco, eco_top = read(arguments.eco)
    if release_top.name != eco_top.name:
        fail(f"top cells {release_top.name} and {eco_top.name}")
    if release.dbu != eco.dbu:
        fail(f"database units {release.dbu} and {eco.dbu}")

    # every cell below the top, shape for shape
    release_cells = {cell.name: cell for cell in release.each_cell() if cell.cell_index() != release_top.cell_index()}
    eco_cells = {cell.name: cell for cell in eco.each_cell() if cell.cell_index() != eco_top.cell_index()}
    if set(release_cells) != set(eco_cells):
        fail(f"cells differ: {sorted(set(release_cells) ^ set(eco_cells))[:3]}")
    for name in sorted(release_cells):
        if cell_digest(release, release_cells[name]) != cell_digest(eco, eco_cells[name]):
            fail(f"cell {name} differs")
    print(f"{NAME}: {len(release_cells)} cells below the top equal")

    # the top cell's instances: the cells' own in the same places; the routing's vias, cells
    # whose shapes lie only on layers that may change, counted as part of those layers
    allowed = set(arguments.may_change)
    unknown = allowed - set(names.values())
    if unknown:
        fail(f"layers {sorted(unknown)} are not in {arguments.map}")

    def wiring(layout, cell):
        layers = {names.get((layout.get_info(i).layer, layout.get_info(i).datatype), "unnamed")
                  for i in layout.layer_indexes() if not cell.shapes(i).is_empty()}
        return bool(layers) and layers <= allowed and cell.child_instances() == 0

    release_wiring = {name for name, cell in release_cells.items() if wiring(release, cell)}
    release_instances = sorted((release.cell(i.cell_index).name, str(i.trans)) for i in release_top.each_inst()
                               if release.cell(i.cell_index).name not in release_wiring)
    eco_instances = sorted((eco.cell(i.cell_index).name, str(i.trans)) for i in eco_top.each_inst()
                           if eco.cell(i.cell_index).name not in release_wiring)
    if release_instances != eco_instances:
        fail(f"the top cell's instances of cells differ ({len(release_instances)} and {len(eco_instances)})")
    vias = [sorted((layout.cell(i.cell_index).name, str(i.trans)) for i in top.each_inst()
                   if layout.cell(i.cell_index).name in release_wiring)
            for layout, top in ((release, release_top), (eco, eco_top))]
    moved_vias = set(vias[0]) ^ set(vias[1])
    via_layers = set()
    for name in {name for name, _ in moved_vias}:
        cell = release_cells[name]
        via_layers |= {names.get((release.get_info(i).layer, release.get_info(i).datatype), "unnamed")
                       for i in release.layer_indexes() if not cell.shapes(i).is_empty()}
    print(f"{NAME}: {len(release_instances)} instances of cells in the same places; "
          f"{len(vias[0])} and {len(vias[1])} vias of {len(release_wiring)} kinds, "
          f"{len(moved_vias)} placed differently, on {', '.join(sorted(via_layers)) or 'no layer'}")

    # the top cell's own shapes, layer by layer
    keys = sorted({(release.get_info(i).layer, release.get_info(i).datatype) for i in release.layer_indexes()}
                  | {(eco.get_info(i).layer, eco.get_info(i).datatype) for i in eco.layer_indexes()})
    changed = []
    for number, datatype in keys:
        regions = []
        counts = []
        for layout, top in ((release, release_top), (eco, eco_top)):
            index = layout.find_layer(number, datatype)
            region = db.Region()
            count = 0
            if index is not None:
                region = db.Region(top.shapes(index))
                count = top.shapes(index).size()
            regions.append(region)
            counts.append(count)
        texts = []
        for layout, top in ((release, release_top), (eco, eco_top)):
            index = layout.find_layer(number, datatype)
            texts.append(sorted(str(shape) for shape in top.shapes(index).each(db.Shapes.STexts)) if index is not None else [])
        difference = (regions[0] ^ regions[1]).area() * release.dbu * release.dbu
        name = names.get((number, datatype), "unnamed")
        same = difference == 0 and texts[0] == texts[1]
        print(f"{NAME}: layer {number}/{datatype} ({name}): {counts[0]} and {counts[1]} shapes, "
              f"XOR {difference:.4f} um2, texts {'equal' if texts[0] == texts[1] else 'differ'}")
        if not same:
            changed.append(((number, datatype), name))
    outside = [f"{key[0]}/{key[1]} ({name})" for key, name in changed if name not in allowed]
    if outside:
        fail(f"layers outside {', '.join(sorted(allowed))} changed: {', '.join(outside)}")
    print(f"PASS {NAME} {len(changed)} of {len(keys)} layers changed, all among {', '.join(sorted(allowed))}: "
          f"{', '.join(f'{key[0]}/{key[1]} ({name})' for key, name in changed)}")


if __name__ == "__main__":
    main()
