"""Top-level pins of a GDS: each label with the pin shape under it, by layer name."""

import argparse
import re
import sys

import klayout.db as kdb


def layer_names(lyt):
    """(layer, datatype) -> name, from the layer map of the kit's KLayout technology."""
    text = open(lyt).read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("lyt")
    parser.add_argument("out")
    args = parser.parse_args()

    names = layer_names(args.lyt)
    layout = kdb.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.top)
    if cell is None:
        print(f"handoff_pins: FAIL, {args.gds} has no cell {args.top}")
        return 1
    dbu = layout.dbu

    # pin shapes by metal
    shapes = {}
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), "")
        metal = name.split(".")[0]
        if name.endswith(".PIN"):
            shapes[metal] = kdb.Region(cell.shapes(index)).merged()
        elif name.endswith(".LABEL"):
            for shape in cell.each_shape(index):
                if shape.is_text():
                    labels.append((shape.text.string, metal, shape.text.trans.disp))

    rows = []
    missing = 0
    for text, metal, point in sorted(labels):
        under = [polygon.bbox() for polygon in shapes.get(metal, kdb.Region()).each()
                 if polygon.bbox().contains(point)]
        if not under:
            missing += 1
            print(f"handoff_pins: label {text} on {metal} has no pin shape under it")
            continue
        box = under[0]
        rows.append(f"{text}\t{metal}\t{box.left * dbu:.3f}\t{box.bottom * dbu:.3f}"
                    f"\t{box.right * dbu:.3f}\t{box.top * dbu:.3f}")

    with open(args.out, "w") as out:
        out.write("\n".join(rows) + "\n")
    print(f"handoff_pins: {args.top} has {len(rows)} labelled pins in {args.gds}")
    if missing:
        print(f"handoff_pins: FAIL, {missing} labels without a pin shape")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
