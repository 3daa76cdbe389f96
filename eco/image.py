import pya

# Routed picture of one window of a level's final DEF
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = open(lefs).read().split()

view = pya.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
left, bottom, right, top = (float(value) for value in window.split(","))
view.zoom_box(pya.DBox(left, bottom, right, top))
width = int(globals().get("width", 1600))
view.save_image(output, width, int(width * (top - bottom) / (right - left)))
print(f"wrote {output}")
