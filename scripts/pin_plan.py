#!/usr/bin/env python3
"""Signal pin plan: write it as place_pin commands, or hold a DEF's pins to it.

    pin_plan.py tcl --plan flow/pin_plan.toml > flow/pin_plan.tcl
    pin_plan.py check --plan flow/pin_plan.toml --def 6_final.def

check exits 1 when a pin misses its edge, band, order, layer or place, or when the DEF
and the plan do not list the same signal pins, and 2 when either file cannot be read.
"""

import argparse
import re
import sys
import tomllib

EDGES = ("west", "south", "north", "east")
BIT_RANGE = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")


class PlanError(Exception):
    pass


def expand(entry):
    match = BIT_RANGE.match(entry)
    if not match:
        return [entry]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def on_track(value, track):
    offset, pitch = track
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) < 1e-6


def read_plan(path):
    """Every planned pin as (bus, edge, layer, index in band, centre x, centre y, size)."""
    try:
        with open(path, "rb") as file:
            plan = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise PlanError(f"{path}: {error}")
    width, height = plan["die"]
    layers = plan["layer"]
    pins = {}
    for band in plan["band"]:
        bus, edge, layer, pitch, first = band["bus"], band["edge"], band["layer"], band["pitch"], band["first"]
        if edge not in EDGES:
            raise PlanError(f"band {bus}: no edge {edge}")
        if layer not in layers:
            raise PlanError(f"band {bus}: layer {layer} has no size and track")
        size = layers[layer]["size"]
        track = layers[layer]["track"]
        if not on_track(pitch, (0.0, track[1])):
            raise PlanError(f"band {bus}: pitch {pitch} is not a whole number of {layer} tracks")
        names = [name for entry in band["pins"] for name in expand(entry)]
        length = height if edge in ("west", "east") else width
        last = first + (len(names) - 1) * pitch
        if first - size[1] / 2 < 0 or last + size[1] / 2 > length:
            raise PlanError(f"band {bus}: {first:.3f} to {last:.3f} um runs off the {edge} edge")
        for index, name in enumerate(names):
            along = first + index * pitch
            if not on_track(along, track):
                raise PlanError(f"{name}: {along:.3f} um is off the {layer} tracks")
            if edge == "west":
                centre = (size[0] / 2, along)
            elif edge == "east":
                centre = (width - size[0] / 2, along)
            elif edge == "south":
                centre = (along, size[1] / 2)
            else:
                centre = (along, height - size[1] / 2)
            if name in pins:
                raise PlanError(f"{name} is planned twice")
            pins[name] = (bus, edge, layer, index, centre, tuple(size))
    return (width, height), plan["band"], pins


def read_def_pins(path):
    """Signal pins of a DEF as name: (layer, box in um), with the die box in um."""
    try:
        text = open(path).read()
    except OSError as error:
        raise PlanError(f"{path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise PlanError(f"{path}: no units, die area or PINS section")
    dbu = int(units.group(1))
    die = [int(value) / dbu for value in die.groups()]
    pins = {}
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        raise PlanError(f"{path}: PINS says {section.group(1)} pins and holds {len(entries)}")
    for entry in entries:
        name = entry.split()[0].replace("\\", "")
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or len(places) != 1 or places[0][2] != "N":
            pins[name] = None
            continue
        layer = shapes[0][0]
        x0, y0, x1, y1 = (int(value) for value in shapes[0][1:])
        px, py = int(places[0][0]), int(places[0][1])
        pins[name] = (layer, ((px + x0) / dbu, (py + y0) / dbu, (px + x1) / dbu, (py + y1) / dbu))
    return die, pins


def edge_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get), min(distances.values())


def write_tcl(plan_path):
    _, bands, pins = read_plan(plan_path)
    out = sys.stdout
    out.write("# Signal pins of the compact derivative, one place_pin each.\n")
    out.write(f"# Generated by scripts/pin_plan.py from flow/pin_plan.toml; do not edit.\n")
    out.write(f"# {len(pins)} signal pins in {len(bands)} bands\n")
    for name, (bus, edge, layer, index, centre, size) in pins.items():
        out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{centre[0]:.3f} {centre[1]:.3f}}} "
                  f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}}\n")
    return 0


def check(plan_path, def_path):
    (width, height), bands, planned = read_plan(plan_path)
    die, placed = read_def_pins(def_path)
    failures = []

    def fail(text):
        failures.append(text)

    if abs(die[2] - die[0] - width) > 1e-6 or abs(die[3] - die[1] - height) > 1e-6:
        fail(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, plan {width:.3f} x {height:.3f}")
    for name in sorted(set(placed) - set(planned)):
        fail(f"{name} is in the DEF and not in the plan")
    for name in sorted(set(planned) - set(placed)):
        fail(f"{name} is in the plan and not in the DEF")

    for band in bands:
        names = [name for name, pin in planned.items() if pin[0] == band["bus"]]
        along = []
        for name in names:
            bus, edge, layer, index, centre, size = planned[name]
            if placed.get(name) is None:
                if name in placed:
                    fail(f"{name} has no single placed shape")
                continue
            placed_layer, box = placed[name]
            placed_edge, distance = edge_of(box, die)
            if placed_edge != edge or distance > 1e-6:
                fail(f"{name} on the {placed_edge} edge, {distance:.3f} um in; plan {edge}")
            if placed_layer != layer:
                fail(f"{name} on {placed_layer}; plan {layer}")
            got = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if abs(got[0] - centre[0]) > 1e-6 or abs(got[1] - centre[1]) > 1e-6:
                fail(f"{name} at ({got[0]:.3f}, {got[1]:.3f}); plan ({centre[0]:.3f}, {centre[1]:.3f})")
            if abs(box[2] - box[0] - size[0]) > 1e-6 or abs(box[3] - box[1] - size[1]) > 1e-6:
                fail(f"{name} is {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um; plan {size[0]:.3f} x {size[1]:.3f}")
            along.append((got[1] if edge in ("west", "east") else got[0], index, name))

        # band and order along the edge
        if len(along) == len(names):
            ordered = [name for _, _, name in sorted(along)]
            turns = sum(1 for a, b in zip(ordered, ordered[1:]) if planned[b][3] < planned[a][3])
            if ordered != names:
                fail(f"band {band['bus']}: order turns back {turns} times")
            low, high = min(a for a, _, _ in along), max(a for a, _, _ in along)
            intruders = [name for name, (layer, box) in ((n, p) for n, p in placed.items() if p and n not in names)
                         if edge_of(box, die)[0] == band["edge"]
                         and low < (((box[1] + box[3]) / 2) if band["edge"] in ("west", "east") else ((box[0] + box[2]) / 2)) < high]
            if intruders:
                fail(f"band {band['bus']}: {len(intruders)} other pins inside it, such as {intruders[0]}")
            print(f"band {band['bus']:8s} {band['edge']:5s} {band['layer']}  {len(names):3d} pins  "
                  f"{low:8.3f} to {high:8.3f} um  order {'kept' if ordered == names else 'BROKEN'}")

    for text in failures[:40]:
        print(f"FAIL  {text}")
    if len(failures) > 40:
        print(f"FAIL  and {len(failures) - 40} more")
    print(f"pin plan: {len(failures)} misses in {len(planned)} pins" if failures
          else f"pin plan: {len(planned)} signal pins on their edge, band, order, layer and place")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=("tcl", "check"))
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file")
    args = parser.parse_args()
    try:
        if args.action == "tcl":
            return write_tcl(args.plan)
        if not args.def_file:
            raise PlanError("check needs --def")
        return check(args.plan, args.def_file)
    except (PlanError, KeyError, TypeError, ValueError) as error:
        print(f"pin plan: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
