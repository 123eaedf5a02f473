import pya

# cells, macros and signal wires, the supply straps and vias left out, about 1,000 pixels wide
technology = pya.Technology()
technology.load(tech_file)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(in_file, technology.load_layout_options, True)
view.max_hier()
view.zoom_fit()
hidden = ("M2 ", "M5", "M6", "M8", "M9", "V")
for layer in view.each_layer():
    if layer.source.startswith(hidden):
        layer.visible = False
view.save_image(out_file, 1000, 520)
