"""Spare cell clusters of a DEF against their settings: grid, contents, ties and places."""

import math
import pathlib
import re

SPARE = re.compile(r"^spare_(x(\d+)y(\d+))_(\w+)$")
TIE_NET = re.compile(r"^spare_tie_(x\d+y\d+)_(high|low)$")
TIE_CELLS = {"tiehi": ("TIEHI", "high"), "tielo": ("TIELO", "low")}
# About 1% of the synthesized cells, by the specification's section on spare cells.
SHARE_PCT = (0.9, 1.1)


def is_spare(name):
    return SPARE.match(name.replace("\\", "")) is not None


def read_settings(paths):
    """Grid and cluster contents from the spare cells' make settings, later files winning."""
    if isinstance(paths, (str, pathlib.Path)):
        paths = [paths]
    text = re.sub(r"\\\n", " ", "\n".join(pathlib.Path(path).read_text() for path in paths))
    values = {}
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    cells = {}
    for entry in values["IQC_SPARE_CLUSTER"].split():
        kind, master, count, level = entry.split(":")
        for index in range(int(count)):
            cells[f"{kind}_{index}"] = (master, level)
    return {
        "columns": int(values["IQC_SPARE_COLUMNS"]),
        "rows": int(values["IQC_SPARE_ROWS"]),
        "clearance": float(values["IQC_SPARE_CLEARANCE"]),
        "cells": cells,
    }


def lef_pins(lef_dir, masters):
    """Signal pins of the named cells, with their directions."""
    pins = {}
    for path in pathlib.Path(lef_dir).glob("*.lef"):
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1] if words[1] in masters else None
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                pins.setdefault(macro, {})[pin] = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
                pin = None
    return pins


USED = re.compile(r"^used (spare_x\d+y\d+_\w+) (\S+) -> (\S+)$")
TIED = re.compile(r"^tied (\S+)/(\S+) .* (low|high) from cluster (x\d+y\d+),")


def read_change(path):
    """Spares that a metal-only change uses, and other pins it puts on a cluster's tie net."""
    used, tied = {}, {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = USED.match(line)
        if match:
            used[match.group(1)] = (match.group(2), match.group(3))
        match = TIED.match(line)
        if match:
            tied[(match.group(1), match.group(2))] = f"spare_tie_{match.group(4)}_{match.group(3)}"
    if not used and not tied:
        raise ValueError(f"{path} names no used spare and no tied pin")
    return {"used": used, "tied": tied}


def read_layout(path, sizes):
    """Rows, memories, blockages, spare components and the nets on spare pins of a DEF."""
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)
    boxes = [(int(x), int(y), int(x) + int(count) * int(step), int(y) + round(sizes[site][1] * units))
             for site, x, y, count, step in rows]
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return [s.strip() for s in (match.group(1) if match else "").split(";") if s.strip().startswith("-")]

    memories = []
    spares = {}
    for statement in section("COMPONENTS"):
        name, master = re.match(r"-\s+(\S+)\s+(\S+)", statement).groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not (master.startswith("fakeram") or is_spare(name)):
            continue
        box = None
        if place:
            x, y = int(place.group(2)), int(place.group(3))
            width, height = sizes[master]
            if place.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + round(width * units), y + round(height * units))
        if master.startswith("fakeram"):
            memories.append(box)
        else:
            status = place.group(1) if place else "UNPLACED"
            orientation = place.group(4) if place else None
            spares[name.replace("\\", "")] = (master, status, box, orientation)

    blockages = []
    for statement in section("BLOCKAGES"):
        if statement.split()[1] == "PLACEMENT":
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                blockages.append(tuple(int(v) for v in rect))

    nets = {}
    for statement in section("NETS"):
        name = statement.split()[1].replace("\\", "")
        head = statement.split("+", 1)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if TIE_NET.match(name) or any(is_spare(inst) for inst, _ in pins):
            nets[name] = pins
    return {"units": units, "core": core, "memories": memories, "blockages": blockages,
            "spares": spares, "nets": nets}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grid_points(layout, settings, halo):
    """Centre and square of every grid point whose square clears the keep-outs."""
    units = layout["units"]
    x0, y0, x1, y1 = layout["core"]
    pitch_x = (x1 - x0) / settings["columns"]
    pitch_y = (y1 - y0) / settings["rows"]
    clearance = round(settings["clearance"] * units)
    keep_outs = [(m[0] - halo[0], m[1] - halo[1], m[2] + halo[0], m[3] + halo[1]) for m in layout["memories"]]
    keep_outs += layout["blockages"]
    free, blocked = {}, []
    for column in range(settings["columns"]):
        for row in range(settings["rows"]):
            x = math.floor(x0 + (column + 0.5) * pitch_x + 0.5)
            y = math.floor(y0 + (row + 0.5) * pitch_y + 0.5)
            square = (x - clearance, y - clearance, x + clearance, y + clearance)
            if any(overlaps(square, keep_out) for keep_out in keep_outs):
                blocked.append(f"x{column}y{row}")
            else:
                free[f"x{column}y{row}"] = square
    return free, blocked, pitch_x / units, pitch_y / units


def check(report, layout, settings, sizes, pins, halo, synth_cells=None, reference=None, change=None):
    """Report lines on the spare cells; each failed line counts as one failure.

    With a metal-only change, the spares it lists as used must drive their net and may take
    signals on their inputs, and the pins it lists as tied may sit on a cluster's tie net."""
    used = change["used"] if change else {}
    tied = change["tied"] if change else {}
    units = layout["units"]
    spares = layout["spares"]
    free, blocked, pitch_x, pitch_y = grid_points(layout, settings, halo)

    clusters = {}
    for name, (master, status, box, orientation) in spares.items():
        match = SPARE.match(name)
        clusters.setdefault(match.group(1), {})[match.group(4)] = (master, status, box)
    report.check(set(clusters) == set(free),
                 f"spare cells: {len(clusters)} clusters at the {len(free)} free points of a "
                 f"{settings['columns']} by {settings['rows']} grid ({pitch_x:.2f} by {pitch_y:.2f} um), "
                 f"{len(blocked)} points in keep-outs"
                 + (f": missing at {sorted(set(free) - set(clusters))[:4]}" if set(free) - set(clusters) else "")
                 + (f": off the free points {sorted(set(clusters) - set(free))[:4]}" if set(clusters) - set(free) else ""))

    # contents
    wanted = dict(settings["cells"])
    wrong = []
    spare_cells = 0
    area = 0.0
    for cluster, cells in sorted(clusters.items()):
        for kind, (master, level) in wanted.items():
            if kind not in cells:
                wrong.append(f"{cluster} has no {kind}")
            elif cells[kind][0] != master:
                wrong.append(f"{cluster} {kind} is a {cells[kind][0]}, not {master}")
        for kind, (prefix, _) in TIE_CELLS.items():
            if kind not in cells or not cells[kind][0].startswith(prefix):
                wrong.append(f"{cluster} has no {prefix} cell named {kind}")
        for kind in cells:
            if kind not in wanted and kind not in TIE_CELLS:
                wrong.append(f"{cluster} holds an unknown spare {kind}")
        spare_cells += sum(1 for kind in cells if kind in wanted)
        area += sum(sizes[master][0] * sizes[master][1] for master, _, _ in cells.values())
    report.check(clusters and not wrong,
                 f"spare cells: {spare_cells} in {len(clusters)} clusters of {len(wanted)} and a tie pair, "
                 f"{len(spares)} with the ties, {area:.1f} um2"
                 + (f": {len(wrong)} misses, such as {wrong[0]}" if wrong else ""))

    if synth_cells:
        share = 100.0 * spare_cells / synth_cells
        report.check(SHARE_PCT[0] <= share <= SHARE_PCT[1],
                     f"spare cells: {spare_cells} are {share:.2f}% of the {synth_cells} synthesized cells "
                     f"({SHARE_PCT[0]} to {SHARE_PCT[1]}%)")

    # places
    astray = []
    for cluster, cells in sorted(clusters.items()):
        square = free.get(cluster)
        for kind, (master, status, box) in sorted(cells.items()):
            if status != "FIXED":
                astray.append(f"spare_{cluster}_{kind} is {status}")
            elif square and not (square[0] <= box[0] and box[2] <= square[2] and square[1] <= box[1] and box[3] <= square[3]):
                astray.append(f"spare_{cluster}_{kind} at ({box[0] / units:.3f}, {box[1] / units:.3f}) um")
    report.check(spares and not astray,
                 f"spare cells: all {len(spares)} fixed within {settings['clearance']:.1f} um of their grid point"
                 + (f": {len(astray)} are not, such as {astray[0]}" if astray else ""))

    # Ties
    # Every input of a spare sits on its cluster's tie net of the level that the settings
    # give, each tie net holds only its own tie and cluster, and every output is open.
    pin_net = {}
    for net, members in layout["nets"].items():
        for member in members:
            pin_net[member] = net
    loose = []
    used_kinds = {}
    for name, (master, _, _, _) in sorted(spares.items()):
        match = SPARE.match(name)
        cluster, kind = match.group(1), match.group(4)
        if name in used:
            listed_master, listed_net = used[name]
            if listed_master != master:
                loose.append(f"{name} is a {master}, the change lists a {listed_master}")
            outputs = [pin for pin, direction in pins.get(master, {}).items() if direction == "OUTPUT"]
            driven = [pin_net.get((name, pin)) for pin in outputs]
            if listed_net not in driven or len(layout["nets"].get(listed_net, [])) < 2:
                loose.append(f"{name} is listed as driving {listed_net}, which it does not drive to a load")
            kind_name = re.sub(r"_\d+$", "", kind)
            used_kinds[kind_name] = used_kinds.get(kind_name, 0) + 1
            continue
        if kind in TIE_CELLS:
            level = TIE_CELLS[kind][1]
            directions = {"H" if level == "high" else "L": "OUTPUT"}
        elif kind in wanted:
            level = wanted[kind][1]
            directions = pins.get(master, {})
        else:
            continue
        if not directions:
            loose.append(f"{name}: no pins known for {master}")
        for pin, direction in directions.items():
            net = pin_net.get((name, pin))
            tie = f"spare_tie_{cluster}_{level}"
            if direction == "INPUT" and net != tie:
                loose.append(f"{name}/{pin} is on {net}, not {tie}")
            elif direction == "OUTPUT" and kind in TIE_CELLS and net != tie:
                loose.append(f"{name}/{pin} drives {net}, not {tie}")
            elif direction == "OUTPUT" and kind not in TIE_CELLS and net is not None and len(layout["nets"][net]) > 1:
                loose.append(f"{name}/{pin} drives {net}")
    for net, members in sorted(layout["nets"].items()):
        match = TIE_NET.match(net)
        if match:
            strangers = [inst for inst, pin in members if not inst.startswith(f"spare_{match.group(1)}_")
                         and tied.get((inst, pin)) != net]
            if strangers:
                loose.append(f"{net} reaches {strangers[0]}")
    for (inst, pin), net in sorted(tied.items()):
        if (inst, pin) not in layout["nets"].get(net, []):
            loose.append(f"{inst}/{pin} is listed as tied to {net}, which does not reach it")
    for name in sorted(set(used) - set(spares)):
        loose.append(f"{name} is listed as used and is not in the layout")
    free_count = sum(1 for name in spares if SPARE.match(name).group(4) in wanted and name not in used)
    report.check(spares and not loose,
                 f"spare cells: every input of the free spares on its cluster's tie net, every output open "
                 f"({sum(1 for net in layout['nets'] if TIE_NET.match(net))} tie nets)"
                 + (f"; {len(used)} used by the change ("
                    + ", ".join(f"{kind} {count}" for kind, count in sorted(used_kinds.items()))
                    + f"), {len(tied)} other pins tied, {free_count} free" if change else "")
                 + (f": {len(loose)} misses, such as {loose[0]}" if loose else ""))

    if reference is not None:
        moved = []
        for name, (master, status, box, orientation) in sorted(reference["spares"].items()):
            now = spares.get(name)
            if now is None:
                moved.append(f"{name} is gone")
            elif (now[0], now[2], now[3]) != (master, box, orientation):
                moved.append(f"{name} changed from {master} at {box[:2]} {orientation} to {now[0]} at "
                             f"{now[2][:2] if now[2] else None} {now[3]}")
        for name in sorted(set(spares) - set(reference["spares"])):
            moved.append(f"{name} is new")
        report.check(reference["spares"] and not moved,
                     f"spare cells: all {len(reference['spares'])} of the floorplan kept, with their cell, place and "
                     f"orientation" + (f": {len(moved)} misses, such as {moved[0]}" if moved else ""))
