# ---------------------------------------------------------------
# gds_window_picture.py : a picture of a window of a GDS
# ---------------------------------------------------------------
# Draws the given layers of a GDS in a window, each in its own colour,
# with the outlines of the instances of the named cells (blocks="..."),
# and writes a PNG.
#   klayout -zz -r scripts/gds_window_picture.py -rd gds=G -rd out=P.png
#     -rd box="x1 y1 x2 y2" -rd layers="134/0:#1f77b4 134/22:#ff7f0e"
#     [-rd blocks="hpe_part"] [-rd width=1200]

import pya

x1, y1, x2, y2 = [float(v) for v in box.split()]
pixels = int(globals().get("width", "1200"))
height = max(1, int(round(pixels * (y2 - y1) / (x2 - x1))))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for entry in layers.split():
    source, colour = entry.split(":")
    number, datatype = [int(v) for v in source.split("/")]
    props = pya.LayerPropertiesNode()
    props.source = "%d/%d@%d" % (number, datatype, index + 1)
    props.fill_color = int(colour.lstrip("#"), 16)
    props.frame_color = int(colour.lstrip("#"), 16)
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
layout = view.cellview(index).layout()
for instance in layout.top_cell().each_inst():
    if instance.cell.name in globals().get("blocks", "").split():
        outline = instance.dbbox()
        mark = pya.Annotation()
        mark.p1, mark.p2 = outline.p1, outline.p2
        mark.outline = pya.Annotation.OutlineBox
        mark.style = pya.Annotation.StyleLine
        mark.fmt = mark.fmt_x = mark.fmt_y = ""
        view.insert_annotation(mark)
view.set_config("ruler-color", "#000000")
view.zoom_box(pya.DBox(x1, y1, x2, y2))
view.save_image(out, pixels, height)
print("picture: %s, window (%.2f, %.2f) to (%.2f, %.2f) um, %d x %d" % (out, x1, y1, x2, y2, pixels, height))
