import pya

# klayout -zz -rd gds=GDS -rd layers=LYP -rd out_file=PNG -r flow/picture.py
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
view.save_image(out_file, 2000, 1700)
print(f"picture: {out_file}")
