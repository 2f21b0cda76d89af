# Picture of a placed design from its DEF, for klayout -zz
# Variables (-rd): layout, lefs, gds (space separated lists), layer_props, out, width,
# and optionally view_gds, where the loaded layout is also written for a level above
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_layout_files = gds.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True

view = pya.LayoutView()
index = view.load_layout(layout, options, True)
view.load_layer_props(layer_props)
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

cellview = view.cellview(index)
box = cellview.cell.dbbox()
view.zoom_box(box)
size = int(width)
view.save_image(out, size, max(100, int(size * box.height() / box.width())))

if "view_gds" in globals() and view_gds:
    cellview.layout().write(view_gds)
