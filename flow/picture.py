import os

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ[name] for name in ("TECH_LEF", "STDCELL_LEF", "IO_LEF", "BONDPAD_LEF")] \
    + os.environ["MACRO_LEFS"].split()
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (1/0)"
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
# Cell outlines show the placement, the top metals show the grid, and everything else is left out.
shown = {"OUTLINE": "#404040", "TopMetal1": "#d04040", "TopMetal2": "#4060d0", "Metal5": "#40a040"}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    name = properties.source.split()[0].split(".")[0] if properties.source else ""
    visible = properties.name or name
    matched = None
    for key in shown:
        if visible.startswith(key) and "PIN" not in visible and "LABEL" not in visible:
            matched = key
    properties.visible = matched is not None
    if matched:
        colour = int(shown[matched][1:], 16)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if matched == "OUTLINE" else 2
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
view.save_image(picture, 1600, 1600)
