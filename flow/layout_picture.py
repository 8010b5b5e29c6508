import pya

# klayout -zz -rd gds=FILE -rd layers=FILE.lyp -rd out=FILE.png -r flow/layout_picture.py
width = 800

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()

box = view.active_cellview().layout().top_cell().dbbox()
height = round(width * box.height() / box.width())
view.save_image_with_options(out, width, height, 0, 1, 0, box, False)
print(f"layout picture {out}: {width} x {height} px")
