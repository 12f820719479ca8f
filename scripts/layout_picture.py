# Layout picture
# Run as: klayout -zz -r scripts/layout_picture.py -rd design=DEF -rd png=PNG -rd lefs=LEF1,LEF2,...
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

# Load the design
print(f"layout picture: reading {design}")
view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Hide the power grid layers from M7 up, whose straps cover the view
for layer in view.each_layer():
    name = layer.source
    if any(tag in name for tag in ("M7", "M8", "M9", "V6", "V7", "V8")):
        layer.visible = False

view.zoom_fit()
view.save_image(png, 900, 600)
print(f"layout picture: wrote {png}")
