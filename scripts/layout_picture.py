"""Layout picture of a level from scripts/layout_boxes.tcl's boxes: die, macros, and cells coloured by unit,
with a legend below the die that names each unit's colour. Spare cells and the revision's tie cells
have colours of their own, drawn above the logic.

Usage: $PYTHON_EXE scripts/layout_picture.py BOXES PNG WIDTH
"""
import sys

import klayout.db as db
import klayout.lay as lay

# cells whose instance name carries no unit: logic that synthesis renamed, and the flow's buffers
UNNAMED = "no unit in name: synthesized logic, buffers (drawn below)"
# groups with a fixed colour, drawn above the rest
OWN = {"cell spares": (0x000000, "spare cells (spare_ prefix)"),
       "cell revision": (0xFF00FF, "layout revision tie cells")}
COLOURS = [0x2F80ED, 0xEB5757, 0x27AE60, 0xF2994A, 0x9B51E0, 0x56CCF2, 0xF2C94C, 0x6FCF97,
           0xBB6BD9, 0xEB8C8C, 0x219653, 0x828282]


def main(argv):
    boxes, png, width = argv[1], argv[2], int(argv[3])
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    with open(boxes) as text:
        for line in text:
            fields = line.split()
            if fields[0] == "cell":
                name, coords = "cell " + fields[1], fields[2:]
            else:
                name, coords = fields[0], fields[1:]
            x0, y0, x1, y1 = (float(value) for value in coords)
            top.shapes(layer(name)).insert(db.DBox(x0, y0, x1, y1))

    # legend: a swatch and the unit's name for each group of cells, in a strip below the die
    die = top.dbbox()
    units = [name for name in layers if name.startswith("cell ") and name not in OWN and name != "cell top"]
    units += [name for name in OWN if name in layers]
    units += [None] * (-len(units) % 3) + (["cell top"] if "cell top" in layers else [])
    height = die.height()
    swatch = height * 0.035
    columns = 3
    column_width = die.width() / columns
    labels = layer("legend")
    for number, name in enumerate(units):
        if name is None:
            continue
        row, column = divmod(number, columns)
        x = die.left + column * column_width + swatch
        y = die.bottom - (row + 1) * swatch * 1.8
        top.shapes(layers[name]).insert(db.DBox(x, y, x + swatch, y + swatch))
        label = UNNAMED if name == "cell top" else OWN[name][1] if name in OWN else name[len("cell "):]
        top.shapes(labels).insert(db.DText(label, db.DTrans(x + swatch * 1.5, y + swatch * 0.1)))
    rows = (len(units) + columns - 1) // columns
    top.shapes(layer("frame")).insert(db.DBox(die.left, die.bottom - (rows + 0.6) * swatch * 1.8, die.right,
                                              die.bottom - swatch * 0.4))

    view = lay.LayoutView()
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", f"{swatch * 0.9:.3f}")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    colour = 0
    # KLayout draws the first layer of its list on top
    order = [name for name in OWN if name in layers] + [name for name in layers if name not in OWN]
    for name in order:
        number = layers[name]
        props = lay.LayerPropertiesNode()
        props.source = f"{number + 0}/0@{index + 1}" if False else f"{layout.get_info(number).layer}/0"
        props.name = name
        if name == "legend":
            props.frame_color = props.fill_color = 0x000000
            props.text_color = 0x000000
            props.dither_pattern = 1
        elif name == "frame":
            props.frame_color = 0xFFFFFF
            props.fill_color = 0xFFFFFF
            props.dither_pattern = 1
        elif name in OWN:
            props.frame_color = props.fill_color = OWN[name][0]
            props.dither_pattern = 0
        elif name == "cell top":
            props.frame_color = props.fill_color = 0x9E9E9E
            props.dither_pattern = 0
        elif name == "die":
            props.frame_color = 0x000000
            props.fill_color = 0xFFFFFF
            props.dither_pattern = 1
        elif name == "macro":
            props.frame_color = 0x333333
            props.fill_color = 0xBDBDBD
            props.dither_pattern = 0
        else:
            props.frame_color = props.fill_color = COLOURS[colour % len(COLOURS)]
            props.dither_pattern = 0
            colour += 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    view.save_image(png, width, max(1, int(width * box.height() / box.width())))


if __name__ == "__main__":
    main(sys.argv)
