#!/usr/bin/env python3
"""Lists the hand-off views with the figures that identify each, as a reStructuredText table."""

import argparse
import gzip
import hashlib
import pathlib
import re
import sys

# view, the command that writes it
VIEWS = [
    ("iqc.gds", "make views (copy of the flow's merged GDS)"),
    ("iqc.lef", "make views (scripts/write_views.tcl, slow corner)"),
    ("iqc_slow.lib", "make views (scripts/write_views.tcl)"),
    ("iqc_typical.lib", "make views (scripts/write_views.tcl)"),
    ("iqc_fast.lib", "make views (scripts/write_views.tcl)"),
    ("iqc.v", "make views (scripts/write_views.tcl, slow corner)"),
    ("iqc.spef", "make views (copy of the flow's extraction)"),
    ("iqc_func.sdc", "make views (copy of constraints/)"),
    ("iqc_shift.sdc", "make views (copy of constraints/)"),
]


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def figures(path):
    text = read_text(path) if path.suffix != ".gds" else ""
    name = path.name
    if name.endswith(".lef"):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
        pins = re.findall(r"^\s*PIN\s+(\S+)", text, re.M)
        supplies = [pin for pin in pins if pin in ("VDD", "VSS")]
        if not size or not pins:
            raise ValueError(f"{name}: no SIZE or no PIN")
        return f"outline {size.group(1)} by {size.group(2)} um, {len(pins) - len(supplies)} signal pins and {len(supplies)} supply pins"
    if name.endswith(".lib"):
        cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
        pins = re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
        arcs = len(re.findall(r"^\s*timing\s*\(", text, re.M))
        if not cell or not pins or arcs == 0:
            raise ValueError(f"{name}: no cell, pin or timing arc")
        return f"cell {cell.group(1)}, {len(pins)} pins, {arcs} timing groups"
    if name.endswith(".v"):
        modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        cells = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
        cells = [cell for cell in cells if cell != "module"]
        physical = sum(1 for cell in cells if re.match(r"(FILLER|TAPCELL|DECAP)", cell))
        if not modules or not cells:
            raise ValueError(f"{name}: no module or no instance")
        return f"module {modules[0]}, {len(cells) - physical} instances besides {physical} filler and tap cells"
    if name.endswith(".spef"):
        nets = len(re.findall(r"^\*D_NET ", text, re.M))
        if nets == 0:
            raise ValueError(f"{name}: no *D_NET")
        return f"{nets} nets"
    if name.endswith(".sdc"):
        clocks = re.findall(r"create_clock\s+-name\s+(\S+)", text)
        return f"clocks {', '.join(clocks)}"
    if name.endswith(".gds"):
        return "GDSII stream"
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view_dir")
    args = parser.parse_args()
    folder = pathlib.Path(args.view_dir)

    rows = []
    missing = []
    for name, command in VIEWS:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            missing.append(name)
            continue
        digest = hashlib.sha256(path.read_bytes()).hexdigest()[:12]
        rows.append((f"``{name}``", command, f"{path.stat().st_size:,}", digest, figures(path)))
    if missing:
        print(f"view manifest: missing or empty: {', '.join(missing)}", file=sys.stderr)
        return 1

    print("Written by ``scripts/view_manifest.py``.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [("file", "made by", "bytes", "sha256 (first 12)", "figures")] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
