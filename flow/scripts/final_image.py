# Small layout picture of bme: klayout -zz -rd gds=FILE (or -rd def_file=FILE -rd lefs='FILES' -rd lyt=FILE) -rd lyp=FILE -rd out=PNG -r final_image.py

import pya

width = int(globals().get("width", "800"))
height = width // 2

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
if "def_file" in globals():
    technology = pya.Technology.create_technology("bme_image")
    technology.load(lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs.split()
    view.load_layout(def_file, options, True)
else:
    view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Metals M2 and up
# Cells, fill and the lower layers turn the picture grey at this size.
shown = {f"M{index}" for index in range(2, 10)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    words = properties.name.split()
    properties.visible = len(words) >= 2 and words[-2] in shown and words[-1] == "drawing"
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(out, width, height)
print(f"final_image: wrote {out}")
