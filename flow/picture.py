# ----------------------------------------------------------------------------
# picture.py    Layout picture from the boxes of picture.tcl
# ----------------------------------------------------------------------------

import pya

colours = {
    "switched":  "#7fa6d9",
    "always_on": "#e0a040",
    "macro":     "#5a5a5a",
    "fence":     "#c03030",
    "die":       "#000000",
    "pin":       "#20a020",
    "edit":        "#3070d0",
    "action":      "#20a040",
    "beat_buffer": "#a040c0",
    "egress":      "#e08020",
    "ingress":     "#d03030",
    "other":       "#d8d8d8",
}
filled = {"switched", "always_on", "macro", "pin", "edit", "action", "beat_buffer", "egress", "ingress",
          "other"}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("grw")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours, 1)}

with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        left, bottom, right, top_edge = (float(value) for value in corners)
        shape = pya.DBox(left, bottom, right, top_edge)
        if kind in ("fence", "die"):
            top.shapes(layers[kind]).insert(pya.DPath([shape.p1, pya.DPoint(shape.right, shape.bottom),
                                                       shape.p2, pya.DPoint(shape.left, shape.top),
                                                       shape.p1], 0.6))
        else:
            top.shapes(layers[kind]).insert(shape)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind) + 1}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if kind in filled else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(image, int(width), int(int(width) * 0.55))
