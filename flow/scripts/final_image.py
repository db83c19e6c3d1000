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

# Signal metals M2 to M7
# Cells, fill and the lower layers turn the picture grey at this size, and the
# kit's pastel colors vanish on white, so each metal gets a strong color.
colors = {"M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xd62728, "M5": 0xff7f0e, "M6": 0x9467bd, "M7": 0x17becf}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    words = properties.name.split()
    metal = words[-2] if len(words) >= 2 else ""
    properties.visible = metal in colors and words[-1] == "drawing"
    if properties.visible:
        properties.fill_color = colors[metal]
        properties.frame_color = colors[metal]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(out, width, height)
print(f"final_image: wrote {out}")
