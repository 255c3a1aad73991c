# Usage: klayout -zz -r scripts/layout_picture.py -rd layout_file=DEF -rd lefs=LEF1,LEF2 -rd image=PNG -rd width=900
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(layout_file, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
outline = view.active_cellview().cell.dbbox()
height = int(int(width) * outline.height() / outline.width()) + 20
view.save_image(image, int(width), max(height, 100))
