#!/usr/bin/env python3
"""Layout picture for the README and run records"""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

SRAM_GDS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "gds")

# Kit layers and the marker layers drawn over them
ACTIV = (1, 0)
DIE_MARK = (1000, 0)
PARTITION_MARK = (1001, 0)
SRAM_MARK = (1002, 0)


def mark_blocks(layout):
    # Draw a box over the die, each partition and each SRAM, found by their instances in the top and one level down
    top = layout.top_cell()
    top.shapes(layout.layer(*DIE_MARK)).insert(top.bbox())
    partition_layer = layout.layer(*PARTITION_MARK)
    sram_layer = layout.layer(*SRAM_MARK)
    counts = {"partitions": 0, "SRAMs": 0}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if os.path.isfile(os.path.join(SRAM_GDS, f"{cell.name}.gds")):
            top.shapes(sram_layer).insert(instance.bbox())
            counts["SRAMs"] += 1
        elif cell.child_instances() > 0:
            top.shapes(partition_layer).insert(instance.bbox())
            counts["partitions"] += 1
            for child in cell.each_inst():
                if os.path.isfile(os.path.join(SRAM_GDS, f"{layout.cell(child.cell_index).name}.gds")):
                    top.shapes(sram_layer).insert(child.bbox().transformed(instance.cplx_trans))
                    counts["SRAMs"] += 1
    return counts


def add_layer(view, source, fill, frame, pattern, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="GDS with the partitions and SRAMs merged in")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    # Read the layout
    print(f"layout_png: reading {arguments.gds}", flush=True)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    box = top.dbbox()
    counts = mark_blocks(layout)
    print(f"layout_png: {top.name} {box.width():.2f} x {box.height():.2f} um, "
          f"{counts['partitions']} partitions, {counts['SRAMs']} SRAMs", flush=True)

    # Show the cell areas, the SRAMs and the partitions' edges
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    add_layer(view, f"{DIE_MARK[0]}/{DIE_MARK[1]}", 0xffffff, 0x909090, 1, 1)
    add_layer(view, f"{ACTIV[0]}/{ACTIV[1]}", 0x6fa85f, 0x6fa85f, 0, 0)
    add_layer(view, f"{SRAM_MARK[0]}/{SRAM_MARK[1]}", 0x3c6fb4, 0x1d3f6e, 0, 1)
    add_layer(view, f"{PARTITION_MARK[0]}/{PARTITION_MARK[1]}", 0xffffff, 0x202020, 1, 2)
    view.max_hier()
    margin = 0.004 * box.width()
    frame = box.enlarged(margin, margin)
    view.zoom_box(frame)

    # Save the picture
    height = round(arguments.width * frame.height() / frame.width())
    view.save_image(arguments.png, arguments.width, height)
    print(f"layout_png: wrote {arguments.png} {arguments.width}x{height}, {os.path.getsize(arguments.png) // 1024} kB", flush=True)


if __name__ == "__main__":
    main()
