# ============================================================================
# route_picture.py : picture of a routed GDS with the top supply mesh hidden
# ============================================================================

# Run as: klayout -zz -r scripts/route_picture.py -rd gds=GDS -rd image=PNG
#         [-rd width=PIXELS]
# Draws the routing layers M2 to M7 of ASAP7 (GDS layers 20, 30, 40, 50,
# 60 and 70) in one colour each on black, so that the M8 and M9 mesh,
# which covers the whole die, does not hide the routing. The GDS must
# hold every one of those layers, or the script stops.
import pya

LAYERS = [(20, 0x3060ff, 0), (30, 0x30c030, 0), (40, 0xe0c000, 0), (50, 0xff6020, 0),
          (60, 0xd040d0, 0), (70, 0x40d0d0, 0)]
pixels = int(globals().get("width", "560"))

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
present = {(info.layer, info.datatype) for info in layout.layer_infos()}
missing = [number for number, _, _ in LAYERS if (number, 0) not in present]
if missing:
    raise RuntimeError("route_picture.py: %s lacks GDS layers %s" % (gds, missing))

view = pya.LayoutView()
index = view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for number, colour, pattern in LAYERS:
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@%d" % (number, index + 1)
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.zoom_fit()
box = top.dbbox()
height = int(pixels * box.height() / box.width())
view.save_image(image, pixels, height)
print("route_picture.py: %s written, %d x %d pixels" % (image, pixels, height))
