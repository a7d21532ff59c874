#!/usr/bin/env python3
"""Cell counts of a gate netlist: totals, buffers, threshold mix and units."""

import argparse
import collections
import pathlib
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def lef_areas(lef_dir):
    areas = {}
    for path in pathlib.Path(lef_dir).glob("*.lef"):
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    args = parser.parse_args()

    areas = lef_areas(args.lef_dir)
    masters = collections.Counter()
    units = collections.Counter()
    unknown = set()
    for line in open(args.netlist):
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master not in areas:
            unknown.add(master)
            continue
        masters[master] += 1
        parts = name.split(".")
        units[parts[0] if len(parts) > 1 and parts[0].startswith("u_") else "(no unit in name)"] += 1

    if unknown:
        print(f"error: cells without a LEF view: {' '.join(sorted(unknown))}")
        return 1
    if not masters:
        print("error: no cell instances found")
        return 1

    macros = {m: n for m, n in masters.items() if not m.endswith(tuple("_ASAP7_75t_" + s for s in VT_SUFFIX))}
    cells = {m: n for m, n in masters.items() if m not in macros}
    total = sum(cells.values())
    buffers = sum(n for m, n in cells.items() if m.startswith(("BUF", "HB")))
    inverters = sum(n for m, n in cells.items() if m.startswith(("INV", "CKINV")))
    flops = sum(n for m, n in cells.items() if m.startswith(("DFF", "SDF")))
    gates = sum(n for m, n in cells.items() if m.startswith("ICG"))
    area = sum(areas[m] * n for m, n in cells.items())
    macro_area = sum(areas[m] * n for m, n in macros.items())
    vt = collections.Counter()
    for master, count in cells.items():
        vt[VT_SUFFIX[master.rsplit("_", 1)[1]]] += count

    print(f"{'cells':28s} {total:8d}   area {area:9.1f} um2")
    print(f"{'cells without buffers':28s} {total - buffers:8d}")
    print(f"{'buffers':28s} {buffers:8d}")
    print(f"{'inverters':28s} {inverters:8d}")
    print(f"{'flops':28s} {flops:8d}")
    print(f"{'clock gates':28s} {gates:8d}")
    print(f"{'memories':28s} {sum(macros.values()):8d}   area {macro_area:9.1f} um2")
    for name in ("LVT", "RVT", "SLVT"):
        print(f"{name + ' share':28s} {100.0 * vt[name] / total:7.1f}%")
    print("cells by unit, from instance names")
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"  {unit:26s} {count:8d}")

    slvt = 100.0 * vt["SLVT"] / total
    if slvt > args.max_slvt_pct:
        print(f"error: SLVT share {slvt:.1f}% is over {args.max_slvt_pct:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
