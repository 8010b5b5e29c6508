import pya

# klayout -zz -rd deff=FILE.def -rd lefs=TECH.lef,CELLS.lef,... -rd out=FILE.png -r flow/placement_picture.py
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(deff, options, 0)
view.max_hier()

# the die, not the viewport, sets the picture's shape
box = view.cellview(index).layout().top_cell().dbbox()
view.zoom_box(box)
width = 800
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
print(f"placement picture {out}: {width} x {height} px")
