import pya

# Boxes written by the placement stage, one "kind x0 y0 x1 y1" a line in
# database units: die, macro, pin, or the unit a cell belongs to.
colors = {
    "die": 0x000000,
    "macro": 0x707070,
    "pin": 0xd00000,
    "u_input": 0x9a6324,
    "u_fir": 0xe6194b,
    "u_fft": 0x3cb44b,
    "u_jones": 0x4363d8,
    "u_output": 0xf58231,
    "u_corr": 0x911eb4,
    "u_solver": 0x42d4f4,
    "u_csr": 0xf032e6,
    "other": 0xbfbf00,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
numbers = {kind: number for number, kind in enumerate(colors, start=1)}
layers = {kind: layout.layer(number, 0) for kind, number in numbers.items()}

with open(boxes) as file:
    for line in file:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        layer = layers.get(kind, layers["other"])
        top.shapes(layer).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, color in colors.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{numbers[kind]}/0"
    props.frame_color = color
    props.fill_color = color
    props.dither_pattern = 1 if kind == "die" else 0
    props.name = kind
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 520)
