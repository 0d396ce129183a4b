import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_properties)
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()

outline = view.active_cellview().layout().top_cell().bbox()
height = int(int(width) * outline.height() / outline.width())
view.save_image(image_file, int(width), height)
