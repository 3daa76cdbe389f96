import pya

build = f"build/{level}"
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = open(f"{build}/5_place.lefs").read().split()

view = pya.LayoutView()
view.load_layout(f"{build}/final.def", options, True)
view.max_hier()
view.zoom_fit()
width = int(globals().get("width", 1600))
box = view.box()
output = globals().get("output", f"runs/{level}_routed.png")
view.save_image(output, width, int(width * box.height() / box.width()))
