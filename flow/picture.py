import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_view import load_view, show_layers

view = load_view(def_file)

# LAYERS
# Cell outlines show the placement, the top metals show the grid, and everything else is left out.
show_layers(view, {"OUTLINE": "#404040", "TopMetal1": "#d04040", "TopMetal2": "#4060d0", "Metal5": "#40a040"})

view.zoom_fit()
view.save_image(picture, 1600, 1600)
