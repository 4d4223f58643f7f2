# ==============================================================================
# picture.py : layout picture of a stage's DEF
# ==============================================================================
import klayout.db as db
import klayout.lay as lay

config = db.LEFDEFReaderConfiguration()
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
options = db.LoadLayoutOptions()
options.lefdef_config = config

design_layout = db.Layout()
design_layout.read(design, options)
top = design_layout.top_cell()

# Redraw as plain boxes, so that no cell content or label hides the plan
picture_layout = db.Layout()
picture_layout.dbu = design_layout.dbu
canvas = picture_layout.create_cell("picture")
layers = {
    "die":    (picture_layout.layer(1, 0), 0x000000, 0xffffff, 1),
    "cell":   (picture_layout.layer(2, 0), 0x6080c0, 0xa0b8e0, 0),
    "macro":  (picture_layout.layer(3, 0), 0x404040, 0xd8d0b0, 0),
    "strap":  (picture_layout.layer(4, 0), 0xc04040, 0xc04040, 0),
    "pin":    (picture_layout.layer(5, 0), 0x00a000, 0x00a000, 0),
}

canvas.shapes(layers["die"][0]).insert(top.bbox())
counts = {}
for instance in top.each_inst():
    name = design_layout.cell(instance.cell_index).name
    if "_ASAP7_75t_" in name:
        kind = "cell"
    elif name.startswith("fakeram") or name.startswith("tuba_"):
        kind = "macro"
    else:
        continue
    canvas.shapes(layers[kind][0]).insert(instance.bbox())
    counts[kind] = counts.get(kind, 0) + 1

for index in design_layout.layer_indexes():
    info = design_layout.get_info(index)
    if info.name in ("M5", "M6") and top.bbox().width() < 400 / design_layout.dbu:
        canvas.shapes(layers["strap"][0]).insert(top.shapes(index))
    if info.name.endswith(".PIN"):
        canvas.shapes(layers["pin"][0]).insert(top.shapes(index))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
slot = view.create_layout(True)
view.cellview(slot).layout().assign(picture_layout)
view.cellview(slot).cell = view.cellview(slot).layout().top_cell()
view.add_missing_layers()
styles = {layer + 1: style for layer, *style in layers.values()}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    frame, fill, hollow = styles[properties.source_layer]
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 1 if hollow else 0
    node.next()
view.max_hier()
view.zoom_fit()

box = top.bbox()
width = 1600
view.save_image(picture, width, int(width * box.height() / box.width()) + 1)
print("picture:", picture, counts)
