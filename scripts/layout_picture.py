# klayout -zz -r scripts/layout_picture.py -rd def=X.def -rd lefs="tech.lef cells.lef ..." -rd png=X.png
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
source = pya.Layout()
source.read(globals()["def"], options)
design = source.top_cell()

# a plain picture: die outline, standard cells and macros
picture = pya.Layout()
picture.dbu = source.dbu
top = picture.create_cell("picture")
outline = picture.layer(1, 0)
cells = picture.layer(2, 0)
macros = picture.layer(3, 0)
for instance in design.each_inst():
    name = instance.cell.name
    if name.startswith("fake"):
        top.shapes(macros).insert(instance.bbox())
    elif not name.startswith(("FILLER", "TAPCELL", "DECAP")):
        top.shapes(cells).insert(instance.bbox())
top.shapes(outline).insert(pya.Box(design.bbox()))

view = pya.LayoutView()
view.show_layout(picture, False)
for index, colour, pattern in ((cells, 0x6f8fb0, 0), (macros, 0xc05000, 0), (outline, 0x000000, 1)):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 400, 760)
