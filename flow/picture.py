# Layout picture by unit

import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units and their colours, in the order of the plan's data flow
UNITS = [
    ("u_input", 0x1f77b4),
    ("u_store", 0x7f7f7f),
    ("u_rotation", 0x2ca02c),
    ("u_search", 0xd62728),
    ("u_output", 0x9467bd),
    ("u_qr", 0xff7f0e),
    ("u_tracker", 0x17becf),
    ("u_ring", 0xe377c2),
]
OTHER = 0x555555
MACRO = 0xcccccc


def read_def(path):
    print(f"picture: reading {path}")
    die = None
    units = 1000
    cells = []
    inside = False
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[2], numbers[3]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = placed.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x), int(y)))
    return units, die, cells


def main():
    definition, picture = sys.argv[1], sys.argv[2]
    units, die, cells = read_def(definition)

    # Draw each cell as a small box on its unit's layer, macros at their size
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("mdet")
    layers = {}
    for number, (unit, _) in enumerate(UNITS):
        layers[unit] = layout.layer(number + 1, 0)
    other = layout.layer(50, 0)
    macro = layout.layer(60, 0)
    outline = layout.layer(70, 0)
    top.shapes(outline).insert(db.Box(0, 0, die[0], die[1]))
    size = int(0.5 * units)
    drawn = 0
    for name, master, x, y in cells:
        # Leave out fill, decap and tap cells, which would cover the units
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        drawn += 1
        if master.startswith("fakeram"):
            width, height = (16720, 84000) if "x128" in master else ((8360, 42000) if "x32" in master else (16720, 42000))
            top.shapes(macro).insert(db.Box(x, y, x + width, y + height))
            continue
        layer = layers.get(name.split(".")[0], other)
        top.shapes(layer).insert(db.Box(x, y, x + size, y + size))
    print(f"picture: {drawn} of {len(cells)} instances drawn, fill and taps aside")

    # Render with one colour per unit
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell_by_name("mdet"), index)
    for unit, colour in UNITS + [("other", OTHER), ("macro", MACRO), ("outline", 0xffffff)]:
        properties = lay.LayerProperties()
        number = {"other": 50, "macro": 60, "outline": 70}.get(unit)
        if number is None:
            number = [u for u, _ in UNITS].index(unit) + 1
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if unit not in ("macro", "outline") else (1 if unit == "outline" else 5)
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 900, 460)
    print(f"picture: wrote {picture}")


main()
