import pya

# klayout -zz -rd gds=GDS -rd layers=LYP -rd out_file=PNG -r flow/picture.py
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()

# signal metal and the outline only: the cells' base layers would hide the
# wires, and the top's M8 and M9 mesh would cover the whole die
shown = {(number, 0) for number in (20, 30, 40, 50, 60, 70)} | {(235, 0)}
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(entry, properties)
    entry.next()

view.zoom_fit()
view.save_image(out_file, 2000, 1700)
print(f"picture: {out_file}")
