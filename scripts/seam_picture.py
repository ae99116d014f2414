#!/usr/bin/env python3
# usage: scripts/seam_picture.py SEAM_GDS PIN_MAP_CSV LAYER_PROPERTIES PICTURE_PNG
# Draws the seam between two abutted copies of the block from the row's two-copy GDS
# (scripts/row_build.py): a window 12 um either side of the seam over the lowest four cascade
# pins of the pin map, with Metal1 to Metal4, their vias and the pin shapes, in the kit's layer
# colours. The west copy's east pins and the east copy's west pins meet on the seam line, which
# is drawn white. Writes the PNG and prints the window.

import csv
import sys
from pathlib import Path

NAME = "seam_picture"
HALF_WIDTH_UM = 12.0
PINS_SHOWN = 4
MARGIN_UM = 4.0
# GDS layers drawn: Metal1 to Metal4 drawing and pin, Via1 to Via3
SHOWN = {(8, 0), (8, 2), (10, 0), (10, 2), (19, 0), (29, 0), (29, 2), (30, 0), (30, 2),
         (49, 0), (50, 0), (50, 2)}


def fail(reason):
    print(f"FAIL {NAME} {reason}")
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail("usage: seam_picture.py SEAM_GDS PIN_MAP_CSV LAYER_PROPERTIES PICTURE_PNG")
    gds, pin_map, properties, picture = sys.argv[1:]
    for path in (gds, pin_map, properties):
        if not Path(path).is_file():
            fail(f"no file {path}")
    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError as error:
        fail(f"the klayout module is missing: {error}")

    rows = [line for line in Path(pin_map).read_text().splitlines() if not line.startswith("#")]
    east_rows = [row for row in csv.DictReader(rows) if row["edge"] == "east"]
    east = sorted((float(row["y_um"]), row["pin"]) for row in east_rows)
    if len(east) < PINS_SHOWN:
        fail(f"{len(east)} east pins in {pin_map}, {PINS_SHOWN} needed")

    layout = db.Layout()
    layout.read(gds)
    if len(layout.top_cells()) != 1:
        fail(f"{gds} has {len(layout.top_cells())} top cells, one expected")
    # the west copy's east edge, the die's width: each east pin's centre lies half its width
    # inside it
    edges = {round(float(row["x_um"]) + float(row["width_um"]) / 2, 3) for row in east_rows}
    if len(edges) != 1:
        fail(f"the east pins of {pin_map} give {len(edges)} east edges")
    seam_um = edges.pop()
    y_low = east[0][0] - MARGIN_UM
    y_high = east[PINS_SHOWN - 1][0] + MARGIN_UM

    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(properties)
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        node.visible = (node.source_layer, node.source_datatype) in SHOWN
        iterator.next()
    view.max_hier()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    # the seam line, on a layer of its own in a cell of its own so the block's cells stay as read
    cellview = view.cellview(0)
    drawn = cellview.layout()
    seam_layer = drawn.layer(db.LayerInfo(255, 0, "seam"))
    marker = drawn.create_cell("SEAM_LINE")
    marker.shapes(seam_layer).insert(db.DBox(seam_um - 0.02, y_low, seam_um + 0.02, y_high))
    cellview.cell.insert(db.DCellInstArray(marker.cell_index(), db.DTrans()))
    line = lay.LayerPropertiesNode()
    line.source = "255/0@1"
    line.fill_color = line.frame_color = 0xffffff
    line.dither_pattern = 0
    view.insert_layer(view.end_layers(), line)
    view.zoom_box(db.DBox(seam_um - HALF_WIDTH_UM, y_low, seam_um + HALF_WIDTH_UM, y_high))
    width = 600
    height = int(width * (y_high - y_low) / (2 * HALF_WIDTH_UM))
    view.save_image(picture, width, height)
    if not Path(picture).is_file():
        fail(f"no picture written to {picture}")
    print(f"{NAME}: seam at x {seam_um:.3f} um, window x {seam_um - HALF_WIDTH_UM:.3f} to "
          f"{seam_um + HALF_WIDTH_UM:.3f} um, y {y_low:.3f} to {y_high:.3f} um, pins "
          f"{east[0][1]} to {east[PINS_SHOWN - 1][1]} and their west partners")
    print(f"PASS {NAME} {picture}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
