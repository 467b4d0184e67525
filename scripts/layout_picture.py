"""Layout picture of a placed or routed level"""

import argparse
import colorsys

import klayout.db as db
import klayout.lay as lay


def unit_of(name, depth):
    """The first hierarchy levels of an instance name, which name its unit."""
    parts = name.replace("\\", "").split("/")[:-1]
    return "/".join(parts[:depth]) if parts else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("boxes", help="instance boxes from scripts/layout_boxes.tcl")
    parser.add_argument("out", help="PNG to write")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    args = parser.parse_args()

    # Read the boxes and group the cells by unit
    rows = [line.rstrip("\n").split("\t") for line in open(args.boxes)]
    units = sorted({unit_of(name, args.depth) for kind, name, *_ in rows if kind == "cell"})
    print(f"picture: {len(rows)} boxes, {len(units)} units")

    # Put each group on a layer of its own
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layer_of = {"die": layout.layer(1, 0), "macro": layout.layer(2, 0), "physical": layout.layer(3, 0)}
    for number, unit in enumerate(units):
        layer_of[unit] = layout.layer(10 + number, 0)
    for kind, name, *corners in rows:
        x0, y0, x1, y1 = (int(value) for value in corners)
        layer = layer_of[unit_of(name, args.depth)] if kind == "cell" else layer_of[kind]
        top.shapes(layer).insert(db.Box(x0, y0, x1, y1))

    # Colour the layers: outline, grey macros, one hue a unit
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    styles = [((1, 0), "#000000", False), ((2, 0), "#8c8c8c", True), ((3, 0), "#e0e0e0", True)]
    for number, unit in enumerate(units):
        red, green, blue = colorsys.hsv_to_rgb(number / max(1, len(units)), 0.75, 0.85)
        styles.append(((10 + number, 0), f"#{int(red * 255):02x}{int(green * 255):02x}{int(blue * 255):02x}", True))
    colour_of = {f"{layer}/{datatype}": (colour, filled) for (layer, datatype), colour, filled in styles}
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        source = f"{node.source_layer}/{node.source_datatype}"
        colour, filled = colour_of.get(source, ("#000000", False))
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0 if filled else 1
        view.set_layer_properties(iterator, node)
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"picture: wrote {args.out} ({args.width} x {height})")
    for number, unit in enumerate(units):
        print(f"picture: {styles[3 + number][1]} {unit}")


if __name__ == "__main__":
    main()
