#!/usr/bin/env python3
"""Holds a routed DEF to the register fanout limit, the SLVT share, utilization, the scan chains and the spare cells."""

import argparse
import collections
import pathlib
import re
import sys

import spare_cells

MAX_REGISTER_FANOUT = 24
MAX_SLVT_PCT = 28.0
# The final utilization is held below the share at which ASAP7 blocks of this
# size start to lose slack in legalization, so that an ECO still finds room.
MAX_FINAL_UTILIZATION_PCT = 65.0
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(SDF|DFF)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
UNCOUNTED_PINS = {"CLK", "clk", "SE"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1


def lef_sizes(lef_dir):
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


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)

    components = {}
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for statement in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if match:
            components[match.group(1)] = match.group(2)

    # pins of each net, and the net of each instance pin
    nets = {}
    pin_net = {}
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for statement in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        head = statement.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[match.group(1)] = pins
        for inst, pin in pins:
            pin_net[(inst, pin)] = match.group(1)
    return units, rows, components, nets, pin_net


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--chains", help="scan_chains.txt of the stitch step")
    parser.add_argument("--config", nargs="+",
                        help="the layout settings (make syntax), a variant's file after the common one")
    parser.add_argument("--spares", nargs="+",
                        help="the spare cells' settings (make syntax), a variant's file after the common one")
    parser.add_argument("--change", help="the list of spares and pins that a metal-only change uses")
    parser.add_argument("--floorplan-def", help="the floorplan, where the spare cells were placed")
    parser.add_argument("--fanout-only", action="store_true", help="check the register fanout alone")
    parser.add_argument("--max-fanout", type=int, default=MAX_REGISTER_FANOUT)
    parser.add_argument("--max-slvt-pct", type=float, default=MAX_SLVT_PCT)
    parser.add_argument("--max-utilization-pct", type=float, default=MAX_FINAL_UTILIZATION_PCT)
    args = parser.parse_args()
    if not args.fanout_only:
        missing = [option for option in ("chains", "config", "spares", "floorplan_def") if getattr(args, option) is None]
        if missing:
            parser.error("needed unless --fanout-only: " + ", ".join("--" + name.replace("_", "-") for name in missing))
    report = Report()

    sizes = lef_sizes(args.lef_dir)
    units, rows, components, nets, pin_net = read_def(args.def_file)
    unknown = sorted({m for m in components.values() if m not in sizes})
    report.check(not unknown and components and nets,
                 f"{len(components)} components and {len(nets)} nets read" + (f", unknown cells {unknown[:5]}" if unknown else ""))
    if unknown or not components:
        return 1

    # register fanout
    # Each register output is followed through buffers and inverters. Every other pin
    # reached counts as one sink, clock and scan enable pins apart.
    def register_sinks(inst):
        count = 0
        queue = [(pin_net.get((inst, pin)), (inst, pin)) for pin in ("QN", "Q")]
        seen = set()
        while queue:
            net, driver = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in nets[net]:
                if (load, pin) == driver or (load != "PIN" and pin in UNCOUNTED_PINS):
                    continue
                if load != "PIN" and pin == "A" and PASS_THROUGH.match(components[load]):
                    queue.append((pin_net.get((load, "Y")), (load, "Y")))
                else:
                    count += 1
        return count

    fanout = sorted(((register_sinks(inst), plain(inst)) for inst, master in components.items()
                     if REGISTER.match(master) and not spare_cells.is_spare(inst)), reverse=True)
    over = [(sinks, name) for sinks, name in fanout if sinks > args.max_fanout]
    report.check(bool(fanout) and not over,
                 f"{len(fanout)} registers drive at most {args.max_fanout} sinks through buffers and inverters, "
                 f"clock and scan enable apart"
                 + (f": worst {fanout[0][1]} with {fanout[0][0]}" if fanout else "")
                 + (f", {len(over)} drive more" if over else ""))
    for sinks, name in over[:8]:
        print(f"      {sinks:6d}  {name}")
    if args.fanout_only:
        print(f"{report.failures} failed" if report.failures else "fanout check passed")
        return 1 if report.failures else 0

    # Scan enable tree
    # Walked from the port through buffers and inverters: every scan flop and clock
    # gate takes scan_en upright, and no net of the tree drives more than the bound.
    enable_net = pin_net.get(("PIN", "scan_en"))
    reached = {}
    widest = 0
    levels = 0
    queue = [(enable_net, 0, 0)] if enable_net else []
    seen = set()
    while queue:
        net, inverted, level = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        levels = max(levels, level)
        loads = [(inst, pin) for inst, pin in nets[net] if inst != "PIN" and pin not in OUTPUT_PINS]
        widest = max(widest, len(loads))
        for inst, pin in loads:
            master = components[inst]
            if PASS_THROUGH.match(master) and pin == "A":
                queue.append((pin_net.get((inst, "Y")), inverted ^ bool(INVERTING.match(master)), level + 1))
            else:
                reached[(inst, pin)] = inverted
    enable_pins = [(inst, "SE") for inst, master in components.items()
                   if master.startswith(("SDF", "ICG")) and not spare_cells.is_spare(inst)]
    missing = [inst for inst, pin in enable_pins if reached.get((inst, pin), 1) != 0]
    report.check(enable_net is not None and not missing and 0 < widest <= args.max_fanout,
                 f"scan_en reaches {len(enable_pins) - len(missing)} of {len(enable_pins)} enable pins upright through "
                 f"{len(seen)} nets, {levels} levels, at most {widest} loads a net (at most {args.max_fanout})"
                 + (f": {plain(missing[0])} is not reached upright" if missing else ""))

    # threshold mix of the logic cells, spares apart
    spares = sum(1 for inst in components if spare_cells.is_spare(inst))
    logic = collections.Counter()
    for inst, master in components.items():
        if PHYSICAL_ONLY.match(master) or master.startswith("fakeram") or spare_cells.is_spare(inst):
            continue
        suffix = master.rsplit("_", 1)[-1]
        logic[VT_SUFFIX.get(suffix, "other")] += 1
    total = sum(logic.values())
    slvt = 100.0 * logic["SLVT"] / total if total else 100.0
    report.check(total > 0 and logic["other"] == 0 and slvt <= args.max_slvt_pct,
                 f"SLVT share {slvt:.1f}% of {total} logic cells (LVT {100.0 * logic['LVT'] / total:.1f}%, "
                 f"RVT {100.0 * logic['RVT'] / total:.1f}%; at most {args.max_slvt_pct:.0f}%), besides {spares} spare cells")

    # final utilization: cells, taps and memories over the core, the box of the rows
    boxes = [(int(x), int(y), int(x) + int(count) * int(step), int(y) + round(sizes[site][1] * units))
             for site, x, y, count, step in rows]
    core_area = ((max(b[2] for b in boxes) - min(b[0] for b in boxes))
                 * (max(b[3] for b in boxes) - min(b[1] for b in boxes)) / units / units) if boxes else 0.0
    used = sum(sizes[m][0] * sizes[m][1] for m in components.values() if not re.match(r"^(FILLER|DECAP)", m))
    utilization = 100.0 * used / core_area if core_area else 100.0
    report.check(utilization <= args.max_utilization_pct,
                 f"final utilization {utilization:.2f}% of a {core_area:.1f} um2 core (at most {args.max_utilization_pct:.0f}%)")

    # Scan chains as stitched
    # Each scan input is traced back through buffers and inverters to the flop or
    # port that drives it, which must be the one before it in the chain report.
    def trace(net):
        for step in range(64):
            if net is None:
                return None
            cells = [(i, p) for i, p in nets[net] if i != "PIN" and p in OUTPUT_PINS]
            ports = [(i, p) for i, p in nets[net] if i == "PIN"]
            driver = cells[0] if cells else (ports[0] if ports else None)
            if driver is None or driver[0] == "PIN" or not PASS_THROUGH.match(components[driver[0]]):
                return driver
            net = pin_net.get((driver[0], "A"))
        return None

    chains = collections.defaultdict(list)
    for line in open(args.chains):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name = line.split()
        chains[int(chain)].append((int(position), name))
    plain_names = {plain(name): name for name in components}
    broken = []
    flops_on_chains = 0
    for chain, members in sorted(chains.items()):
        members.sort()
        expected = ("PIN", f"scan_in[{chain}]")
        for position, name in members:
            inst = plain_names.get(plain(name))
            if inst is None:
                broken.append(f"chain {chain} position {position}: {name} is not in the layout")
                break
            if spare_cells.is_spare(inst):
                broken.append(f"chain {chain} position {position}: {name} is a spare")
                break
            found = trace(pin_net.get((inst, "SI")))
            if found != expected:
                broken.append(f"chain {chain} position {position}: {name} is fed from {found}, not {expected}")
                break
            expected = (inst, "QN")
            flops_on_chains += 1
        if not broken:
            traced = trace(pin_net.get(("PIN", f"scan_out[{chain}]")))
            if traced != expected:
                broken.append(f"chain {chain}: scan_out[{chain}] is fed from {traced}, not {expected}")
    scan_flops = sum(1 for inst, m in components.items() if m.startswith("SDF") and not spare_cells.is_spare(inst))
    report.check(len(chains) == 8 and not broken and flops_on_chains == scan_flops,
                 f"{len(chains)} scan chains hold {flops_on_chains} of {scan_flops} scan flops in the reported order"
                 + (f": {broken[0]}" if broken else ""))

    # spare cells, against the settings and the floorplan
    settings = {}
    for line in (line for path in args.config for line in open(path)):
        match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    halo = (round(float(settings.get("MACRO_ROWS_HALO_X", "nan")) * units),
            round(float(settings.get("MACRO_ROWS_HALO_Y", "nan")) * units))
    spare_settings = spare_cells.read_settings(args.spares)
    spare_pins = spare_cells.lef_pins(args.lef_dir, {master for master, _ in spare_settings["cells"].values()})
    spare_cells.check(report, spare_cells.read_layout(args.def_file, sizes), spare_settings, sizes, spare_pins, halo,
                      reference=spare_cells.read_layout(args.floorplan_def, sizes),
                      change=spare_cells.read_change(args.change) if args.change else None)

    print(f"{report.failures} failed" if report.failures else "routed check passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
