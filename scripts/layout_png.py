# Layout picture for the README and run records
# Run as: klayout -zz -r scripts/layout_png.py -rd def=FILE.def -rd png=OUT.png [-rd width=800]
import os
import klayout.db as db
import klayout.lay as lay

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
]
extra = globals().get("lef", "")
lefs += [path for path in extra.split(",") if path]

# Read the DEF with the kit's abstracts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
layout = db.Layout()
print("layout_png: reading", def_path := globals()["def"])
layout.read(def_path, options)

# Draw the whole outline
width = int(globals().get("width", "800"))
top = layout.top_cell()
box = top.dbbox()
height = int(width * box.height() / box.width())
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.zoom_box(box)
view.save_image(globals()["png"], width, height)
print("layout_png: wrote", globals()["png"], f"{width}x{height}")
