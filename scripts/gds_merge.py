#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def read_layouts(paths):
    layouts = []
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    return layouts


def routed_vias(def_file):
    # in DEF wiring a via's name follows the point that places it
    keywords = {"(", "NEW", "+", ";", "RECT", "VIRTUAL", "MASK", "DO", "SHAPE", "STYLE", "POLYGON"}
    names = set()
    wiring = False
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                wiring = True
            elif words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
                wiring = False
            elif wiring:
                for before, word in zip(words, words[1:]):
                    if before == ")" and word not in keywords and not word.lstrip("-").isdigit():
                        names.add(word)
    return names


def top_shapes(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return 0 if index is None else top.shapes(index).size()


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", dest="map_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # every macro of the DEF takes its cell from the libraries' GDS, never from the LEF
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map_file
    config.lef_files = args.lef
    config.read_lef_with_def = False
    libraries = read_layouts(args.gds)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    config.produce_blockages = False
    config.via_cellname_prefix = "VIA_"
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)

    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.top:
        sys.exit("gds_merge: top cells %s, expected %s alone" % ([cell.name for cell in tops], args.top))
    top = tops[0]

    # a cell that the libraries lack is left empty by the reader, and a via of a LEF that
    # was not read is dropped with a warning only
    empty = {instance.cell.name for instance in top.each_inst() if instance.cell.is_empty()}
    if empty:
        sys.exit("gds_merge: no layout for %s" % ", ".join(sorted(empty)))
    vias = routed_vias(args.def_file)
    missing = [name for name in sorted(vias)
               if not layout.has_cell("VIA_" + name) or layout.cell("VIA_" + name).is_empty()]
    print("gds_merge: %d kinds of via in the wiring" % len(vias))
    if missing:
        sys.exit("gds_merge: vias without layout: %s" % ", ".join(missing))

    # pin shapes and their labels on the block's own pin layers
    for name, layer in [("Metal3", 30), ("Metal4", 50), ("TopMetal1", 126)]:
        pins = top_shapes(layout, top, layer, 2)
        labels = top_shapes(layout, top, layer, 25)
        print("gds_merge: %s %d pin shapes, %d labels" % (name, pins, labels))
        if pins == 0 or labels == 0:
            sys.exit("gds_merge: no pins or labels on %s" % name)

    # no time stamps, so that the same DEF gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print("gds_merge: wrote %s" % args.out)


if __name__ == "__main__":
    main()
