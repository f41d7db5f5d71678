# ============================================================================
# layout_picture.py : placement picture coloured by unit
# ============================================================================

# Run as: klayout -zz -r scripts/layout_picture.py -rd boxes=BOXES -rd image=PNG
# BOXES is the output of dump_placement.py. Cells are coloured by the first
# part of their instance name, macros are drawn dark.
import pya

COLOURS = [0xe6194b, 0x3cb44b, 0xffa000, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6,
           0x9a6324, 0x469990, 0x800000, 0x808000, 0x000075, 0xa9a9a9]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
die = None

for line in open(boxes):
    fields = line.split()
    if fields[0] == "die":
        die = [float(value) for value in fields[1:]]
        continue
    kind, name = fields[0], fields[1]
    x0, y0, x1, y1 = (float(value) for value in fields[2:6])
    group = "macro" if kind == "macro" else ("tap" if kind == "tap" else name.split("/")[0] if "/" in name else "top")
    if group not in layers:
        layers[group] = layout.layer(len(layers) + 1, 0, group)
    top.shapes(layers[group]).insert(pya.DBox(x0, y0, x1, y1))

outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(pya.DBox(*die))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

ranked = sorted((group for group in layers if group not in ("macro", "tap")),
                key=lambda group: -top.shapes(layers[group]).size())
colour = {group: COLOURS[position % len(COLOURS)] for position, group in enumerate(ranked)}
colour["macro"] = 0x303030
colour["tap"] = 0xdddddd

for group, layer in list(layers.items()) + [("die", outline)]:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.name = group
    if group == "die":
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
        properties.width = 2
    else:
        properties.fill_color = colour[group]
        properties.frame_color = colour[group]
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(image, 800, 800)
for group in ranked:
    print(f"{group} #{colour[group]:06x} {top.shapes(layers[group]).size()}")
