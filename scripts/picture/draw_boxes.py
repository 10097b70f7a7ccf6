# Draws the instance boxes written by dump_boxes.tcl, one colour a unit, into a PNG (klayout -zz).
import pya

COLOURS = {
    "g_energy": 0x1f77b4, "g_tag": 0xff7f0e, "u_xbar": 0x2ca02c, "g_builder": 0xd62728,
    "u_prim_out": 0x9467bd, "u_classifier": 0x8c564b, "u_ring": 0xe377c2, "u_readout": 0x7f7f7f,
    "u_sequencer": 0xbcbd22, "u_map": 0x17becf, "u_regs": 0xaec7e8, "u_clocking": 0x000000, "keepout": 0xff0000, "other": 0xc7c7c7,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tcc")
layers = {}
view = pya.LayoutView()
for line in open(boxes):
    words = line.split()
    if words[0] == "die":
        x0, y0, x1, y1 = map(float, words[1:])
        die = layout.layer(1000, 0)
        top.shapes(die).insert(pya.DBox(x0, y0, x1, y1))
        continue
    unit, kind = words[0], words[1]
    key = (unit if unit in COLOURS else "other", kind)
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 1 if kind == "macro" else 0)
    top.shapes(layers[key]).insert(pya.DBox(*map(float, words[2:6])))

index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for (unit, kind), number in layers.items():
    props = pya.LayerPropertiesNode()
    info = layout.get_info(number)
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = COLOURS[unit]
    props.frame_color = COLOURS[unit] if kind == "blockage" else (0x000000 if kind == "macro" else COLOURS[unit])
    props.dither_pattern = 1 if kind in ("macro", "blockage") else 0
    props.width = 2 if kind in ("macro", "blockage") else 0
    props.name = f"{unit} {kind}"
    view.insert_layer(view.end_layers(), props)
frame = pya.LayerPropertiesNode()
frame.source = "1000/0@1"
frame.frame_color = 0x000000
frame.dither_pattern = 1
frame.width = 2
view.insert_layer(view.end_layers(), frame)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
