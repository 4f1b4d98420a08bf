# ============================================================================
# gds_picture.py
# Small PNG of the routed GDS, metal layers only
# ============================================================================
# klayout -zz -r scripts/gds_picture.py -rd gds=FILE -rd out=FILE.png

import pya

LAYERS = {
    (68, 20): 0x3050c0,   # met1
    (69, 20): 0xc03040,   # met2
    (70, 20): 0x30a050,   # met3
    (71, 20): 0xc09020,   # met4
    (72, 20): 0x808080,   # met5
    (235, 4): 0x000000,   # die boundary
}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.clear_layers()
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) not in LAYERS:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    color = LAYERS[(info.layer, info.datatype)]
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(out, 700, 700)
