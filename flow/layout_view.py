import os

import klayout.db as db
import klayout.lay as lay


def load_view(def_file, instance_names=False):
    """A view of a DEF with the kit's LEF, with cell outlines on OUTLINE (1/0)."""
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.environ[name] for name in ("TECH_LEF", "STDCELL_LEF", "IO_LEF", "BONDPAD_LEF")] \
        + os.environ["MACRO_LEFS"].split()
    lefdef.macro_resolution_mode = 1
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE (1/0)"
    lefdef.produce_inst_names = instance_names
    options.lefdef_config = lefdef

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(def_file, options, True)
    view.max_hier()
    return view


def show_layers(view, shown, solid=()):
    """Shows the layers whose names start with a key of shown, in its colour, and hides the rest."""
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        name = properties.name or (properties.source.split()[0].split(".")[0] if properties.source else "")
        matched = None
        for key in shown:
            if name.startswith(key) and "PIN" not in name and "LABEL" not in name:
                matched = key
        properties.visible = matched is not None
        if matched:
            colour = int(shown[matched][1:], 16)
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0 if matched in solid else (1 if matched == "OUTLINE" else 2)
        view.set_layer_properties(layers, properties)
        layers.next()
