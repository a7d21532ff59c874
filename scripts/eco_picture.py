"""Picture of a metal-only change: the changed nets' old and new wires, the spares it uses and the memories."""

import argparse
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 30  # drawn wire width, in DEF units


def read_def(path, nets_wanted):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for statement in match.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components[name.replace("\\", "")] = (master, int(x), int(y), orient)
    wiring = {}
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for statement in re.split(r"\n\s*-\s", "\n" + match.group(1)):
        statement = statement.strip()
        if not statement:
            continue
        name = statement.split()[0].replace("\\", "")
        if name not in nets_wanted:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        routed = statement.find("+ ROUTED")
        segments = []
        if routed >= 0:
            for part in re.split(r"\bNEW\b|\+ ROUTED", statement[routed:]):
                part = part.strip().rstrip(";").strip()
                if part:
                    segments.append(part)
        wiring[name] = (pins, segments)
    return units, die, components, wiring


def shapes(segment):
    """Rectangles (layer, box) of one DEF routing segment."""
    tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    points = []
    result = []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
        elif token == "RECT":
            values = [int(tokens[index + 2 + k]) for k in range(4)]
            x, y = points[-1]
            result.append((layer, db.Box(x + values[0], y + values[1], x + values[2], y + values[3])))
            index += 6
        elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE"):
            index += 1 if token == "TAPER" else 2
            continue
        else:
            x, y = points[-1]
            result.append(("via", db.Box(x - WIDTH, y - WIDTH, x + WIDTH, y + WIDTH)))
        index += 1
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        result.append((layer, db.Box(min(x1, x2) - WIDTH // 2, min(y1, y2) - WIDTH // 2,
                                     max(x1, x2) + WIDTH // 2, max(y1, y2) + WIDTH // 2)))
    return result


def macro_sizes(lef_dir, units):
    sizes = {}
    for path in pathlib.Path(lef_dir).glob("*.lef"):
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--changed-def", required=True)
    parser.add_argument("--change", required=True, help="the change's report, with the spares used and the nets routed")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pixels", type=int, default=1000)
    args = parser.parse_args()

    report = pathlib.Path(args.change).read_text()
    used = re.findall(r"^used (\S+) ", report, re.M)
    listing = report.split("nets routed again:", 1)
    nets = set(re.findall(r"^\s+(\S+)$", listing[1].split("nets held")[0], re.M)) if len(listing) == 2 else set()
    if not used or not nets:
        print(f"eco picture: {args.change} lists no used spare or no routed net")
        return 1

    units, die, components, new_wiring = read_def(args.changed_def, nets)
    _, _, _, old_wiring = read_def(args.base_def, nets)
    missing = sorted(nets - set(new_wiring))
    if missing:
        print(f"eco picture: nets not in {args.changed_def}: {missing[:5]}")
        return 1
    sizes = macro_sizes(args.lef_dir, units)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("change")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(
        ["die", "memory", "old", "new", "spare", "pin cell"], start=1)}
    top.shapes(layers["die"]).insert(db.Box(*die))

    def cell_box(name):
        master, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.Box(x, y, x + width, y + height)

    for name, (master, _, _, _) in components.items():
        if master.startswith("fakeram"):
            top.shapes(layers["memory"]).insert(cell_box(name))
    for name in used:
        top.shapes(layers["spare"]).insert(cell_box(name))
    focus = db.Box()
    for name in nets:
        pins, segments = new_wiring[name]
        for inst, _ in pins:
            inst = inst.replace("\\", "")
            if inst in components and inst not in used and not inst.startswith("spare_"):
                top.shapes(layers["pin cell"]).insert(cell_box(inst))
        for segment in segments:
            for _, box in shapes(segment):
                top.shapes(layers["new"]).insert(box)
                if not name.startswith("spare_tie_"):
                    focus += box
        for segment in old_wiring.get(name, ([], []))[1]:
            for _, box in shapes(segment):
                top.shapes(layers["old"]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "change"
    colors = {"die": 0x000000, "memory": 0xa0c080, "old": 0xb0b0b0, "new": 0xd01060, "spare": 0x1060d0,
              "pin cell": 0x303030}
    for name, layer in layers.items():
        info = layout.get_info(layer)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.name = name
        props.fill_color = colors[name]
        props.frame_color = colors[name]
        props.dither_pattern = 1 if name in ("memory", "die") else 0
        props.width = 2 if name in ("new", "spare") else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(focus.enlarged(5 * units, 5 * units).to_dtype(layout.dbu))
    height = round(args.pixels * focus.height() / max(focus.width(), 1)) + 100
    view.save_image(args.output, args.pixels, height)
    print(f"eco picture: {len(nets)} nets, {len(used)} spares, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
