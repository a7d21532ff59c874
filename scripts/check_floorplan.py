#!/usr/bin/env python3
"""Holds a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import pathlib
import re
import sys

import spare_cells

# targets
ASPECT = 1.25
UTILIZATION = 0.54
# The outline is fixed since the RTL freeze, so a later netlist moves the starting
# utilization instead. One point either way is about 240 um2 of cells.
UTILIZATION_TOLERANCE = 0.01
DIE_AREA = "0 0 177.174 141.750"
CORE_AREA = "2.160 2.160 175.014 139.590"
ASPECT_TOLERANCE = 0.002
STACK_HALO_UM = 10.0
NORTHEAST_SHARE = 0.75
PIN_SIDES = [
    (("cap_*", "tap_*"), "west"),
    (("lb_*", "cfg_*", "scan_*"), "south"),
    (("clk_*", "rst_*"), "north"),
]
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1


def lef_sizes(lef_dir):
    """Sizes of cells, memories and sites, in um."""
    sizes = {}
    for path in pathlib.Path(lef_dir).glob("*.lef"):
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def make_settings(paths):
    settings = {}
    for line in (line for path in paths for line in open(path)):
        match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def def_sections(path):
    """Statements of each DEF section, split at semicolons."""
    text = open(path).read()
    sections = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        body = match.group(1) if match else ""
        sections[name] = [s.strip() for s in body.split(";") if s.strip().startswith("-")]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)
    return units, die, rows, sections


def placed_box(statement, sizes, units):
    match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
    name, master = match.groups()
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if not place:
        return name, master, None, None
    x, y, orientation = int(place.group(2)), int(place.group(3)), place.group(4)
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return name, master, orientation, (x, y, x + round(width * units), y + round(height * units))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--config", required=True, nargs="+",
                        help="the layout settings (make syntax), a variant's file after the common one")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--spares", required=True, nargs="+",
                        help="the spare cells' settings (make syntax), a variant's file after the common one")
    parser.add_argument("--change", help="the list of spares and pins that a metal-only change uses")
    parser.add_argument("--die-area", default=DIE_AREA, help="the outline's DIE_AREA")
    parser.add_argument("--core-area", default=CORE_AREA, help="the outline's CORE_AREA")
    parser.add_argument("--utilization", type=float, default=UTILIZATION, help="the outline's starting utilization")
    parser.add_argument("--max-die-area", type=float, help="the largest die area, um2")
    args = parser.parse_args()
    report = Report()

    sizes = lef_sizes(args.lef_dir)
    settings = make_settings(args.config)
    units, die, rows, sections = def_sections(args.def_file)
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units

    # settings
    report.check(settings.get("DIE_AREA") == args.die_area,
                 f"setting DIE_AREA = {settings.get('DIE_AREA')} ({args.die_area})")
    report.check(settings.get("CORE_AREA") == args.core_area,
                 f"setting CORE_AREA = {settings.get('CORE_AREA')} ({args.core_area})")
    report.check(settings.get("MAX_ROUTING_LAYER") == "M7", f"setting MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')} (M7)")
    report.check(settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS, f"setting MIN_ROUTING_LAYER = {settings.get('MIN_ROUTING_LAYER')} (M1 to M7)")

    # outline
    aspect = die_width / die_height
    report.check(abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                 f"die {die_width:.3f} x {die_height:.3f} um, ratio {aspect:.4f} ({ASPECT} within {100 * ASPECT_TOLERANCE:.1f}%)")

    frozen = [float(value) for value in args.die_area.split()]
    report.check(abs(die_width - frozen[2]) < 1.0 / units and abs(die_height - frozen[3]) < 1.0 / units,
                 f"die of the layout {die_width:.3f} x {die_height:.3f} um ({frozen[2]:.3f} x {frozen[3]:.3f})")
    if args.max_die_area is not None:
        report.check(die_width * die_height <= args.max_die_area,
                     f"die area {die_width * die_height:.1f} um2 (at most {args.max_die_area:.0f})")

    report.check(len(rows) > 0, f"{len(rows)} rows")
    if not rows:
        return 1
    boxes = []
    for site, x, y, count, step in rows:
        x, y = int(x), int(y)
        boxes.append((x, y, x + int(count) * int(step), y + round(sizes[site][1] * units)))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units

    synth_area = 0.0
    synth_cells = 0
    synth_flops = 0
    unknown = set()
    for line in open(args.netlist):
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "wire", "input", "output", "assign"):
            continue
        master = match.group(1)
        if master not in sizes:
            unknown.add(master)
            continue
        synth_area += sizes[master][0] * sizes[master][1]
        synth_cells += not master.startswith("fakeram")
        if PLAIN_FLOP.match(master) or SCAN_FLOP.match(master):
            synth_flops += 1
    report.check(not unknown and synth_area > 0, f"synthesized netlist read, {synth_area:.1f} um2 of cells and memories"
                 + (f", unknown cells {sorted(unknown)}" if unknown else ""))
    utilization = synth_area / core_area
    report.check(abs(utilization - args.utilization) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {100 * utilization:.2f}% of a {core_area:.1f} um2 core "
                 f"({100 * args.utilization:.0f}% within {100 * UTILIZATION_TOLERANCE:.2f} points)")

    # components
    macros = []
    cells = []
    unplaced = 0
    plain_flops = []
    scan_flops = 0
    spare_flops = 0
    for statement in sections["COMPONENTS"]:
        name, master, orientation, box = placed_box(statement, sizes, units)
        if (PLAIN_FLOP.match(master) or SCAN_FLOP.match(master)) and spare_cells.is_spare(name):
            spare_flops += 1
        elif PLAIN_FLOP.match(master):
            plain_flops.append(name)
        elif SCAN_FLOP.match(master):
            scan_flops += 1
        if box is None:
            unplaced += 1
        elif master.startswith("fakeram"):
            macros.append((name, master, orientation, box))
        else:
            cells.append((name, box))
    report.check(unplaced == 0, f"{len(cells) + len(macros)} components, {unplaced} unplaced")
    report.check(len(macros) == 6, f"{len(macros)} memories (6)")

    # memories
    for name, master, orientation, box in macros:
        report.check(orientation in MACRO_ORIENTATIONS,
                     f"memory {name} ({master}) in {MACRO_ORIENTATIONS.get(orientation, orientation)} (R0 or MY)")
    halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", "nan")) * units)
    halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", "nan")) * units)
    core_height = (core[3] - core[1]) / units
    clashes = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlaps(first[3], second[3]):
                clashes.append(f"{first[0]} and {second[0]}")
            if first[3][0] < second[3][2] and second[3][0] < first[3][2]:
                heights = (first[3][3] - first[3][1] + second[3][3] - second[3][1]) / units
                report.check(heights + STACK_HALO_UM <= core_height,
                             f"memories {first[0]} and {second[0]} share a column: {heights:.1f} + {STACK_HALO_UM:.0f} um "
                             f"of {core_height:.1f} um")
    report.check(not clashes, "no two memories overlap" + (f": {', '.join(clashes)} do" if clashes else ""))
    intruders = []
    for name, box in cells:
        for macro_name, _, _, macro_box in macros:
            keep_out = (macro_box[0] - halo_x, macro_box[1] - halo_y, macro_box[2] + halo_x, macro_box[3] + halo_y)
            if overlaps(box, keep_out):
                intruders.append(f"{name} in the keep-out of {macro_name}")
    report.check(not intruders and halo_x > 0 and halo_y > 0,
                 f"no cell within {halo_x / units:.2f} x {halo_y / units:.2f} um of a memory"
                 + (f": {len(intruders)} do, such as {intruders[0]}" if intruders else ""))

    # scan, with the spare flops apart
    report.check(not plain_flops, f"{scan_flops} scan flops, {len(plain_flops)} plain flops besides {spare_flops} spare flops"
                 + (f", such as {plain_flops[0]}" if plain_flops else ""))
    report.check(scan_flops == synth_flops, f"every flop of the netlist is a scan flop ({scan_flops} of {synth_flops})")

    # spare cells
    spare_settings = spare_cells.read_settings(args.spares)
    spare_pins = spare_cells.lef_pins(args.lef_dir, {master for master, _ in spare_settings["cells"].values()})
    spare_cells.check(report, spare_cells.read_layout(args.def_file, sizes), spare_settings, sizes, spare_pins,
                      (halo_x, halo_y), synth_cells=synth_cells,
                      change=spare_cells.read_change(args.change) if args.change else None)

    # pins
    misplaced = []
    signal_pins = 0
    supply_layers = set()
    for statement in sections["PINS"]:
        name = statement.split()[1].replace("\\", "")
        layers = set(re.findall(r"\+ LAYER (\S+)", statement))
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            supply_layers |= layers
            continue
        signal_pins += 1
        if not place or not layers:
            misplaced.append(f"{name} has no placed shape")
            continue
        if not layers <= SIGNAL_LAYERS:
            misplaced.append(f"{name} on {sorted(layers)}")
        x, y = int(place.group(1)), int(place.group(2))
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        wanted = next((s for patterns, s in PIN_SIDES if any(fnmatch.fnmatch(name, p) for p in patterns)), None)
        if wanted is None:
            misplaced.append(f"{name} belongs to no interface")
        elif side != wanted:
            misplaced.append(f"{name} on the {side} edge, not {wanted}")
        elif wanted == "north" and (x - die[0]) < NORTHEAST_SHARE * (die[2] - die[0]):
            misplaced.append(f"{name} at {(x - die[0]) / units:.1f} um, west of the northeast corner")
    report.check(signal_pins == 512 and not misplaced,
                 f"{signal_pins} signal pins (512) on their interface's edge, on M1 to M7"
                 + (f": {len(misplaced)} misses, such as {misplaced[0]}" if misplaced else ""))
    report.check(bool(supply_layers) and supply_layers <= SUPPLY_ONLY_LAYERS,
                 f"supply pins on {sorted(supply_layers)} (M8 and M9)")

    # wiring
    high_signal = []
    for statement in sections["NETS"]:
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+)", statement))
        if layers - SIGNAL_LAYERS:
            high_signal.append(statement.split()[1])
    report.check(not high_signal, f"signal wiring on M1 to M7 only ({len(high_signal)} nets above)")
    high_supply = set()
    for statement in sections["SPECIALNETS"]:
        if not re.search(r"\+ USE (POWER|GROUND)", statement):
            layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (M\d+)", statement))
            if layers & SUPPLY_ONLY_LAYERS:
                high_supply.add(statement.split()[1])
    report.check(not high_supply, f"M8 and M9 hold supply nets only ({len(high_supply)} others)")

    print(f"{report.failures} failed" if report.failures else "floorplan check passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
