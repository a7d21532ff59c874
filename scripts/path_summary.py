#!/usr/bin/env python3
"""Sort the worst setup paths by stage of the update path and by cause.

Reads the JSON of scripts/path_summary.tcl and the stage list of the stage table,
and writes a reStructuredText summary. Each path's data delay is split into the
startpoint's clock-to-output (a register or a memory), cell delay by threshold
voltage, cell delay of stages that drive more than FANOUT sinks, and wire delay.
A path's cause is the part that is largest besides the register's clock-to-output.

    path_summary.py --json paths.json --stages scripts/update_path_stage_list.tcl \
        --margin 0 --title "..." > summary.rst

Exits 1 on a file without paths, or on a path point that it cannot read.
"""

import argparse
import collections
import json
import re
import sys

PS = 1e12
VT = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}


def read_stages(path):
    text = open(path).read()
    rows = re.findall(r'\{"([^"]+)"\s+\{([^}]*)\}\s+\{([^}]*)\}\}', text)
    if not rows:
        raise SystemExit(f"path summary: no stages in {path}")
    return [(label, re.compile(end), re.compile(start) if start else None) for label, end, start in rows]


def register(pin):
    """Register or memory name of a pin, without the suffix that synthesis adds."""
    instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
    return re.sub(r"\$_\w+$", "", instance)


def group_of(start, end, stages):
    if re.search(r"_gate\.u_icg$", end):
        return "clock-gate enables"
    for label, end_re, start_re in stages:
        if end_re.search(end) and (start_re is None or start_re.search(start)):
            return label
    # outside the update path: the unit and register word of the endpoint
    word = re.sub(r"\[\d+\]", "[]", end)
    return "other: " + word


def vt_of(cell):
    for suffix, name in sorted(VT.items(), key=lambda item: -len(item[0])):
        if cell.endswith("_ASAP7_75t" + suffix):
            return name
    return None


def split_path(check, fanout_limit):
    points = check.get("source_path")
    if not points:
        raise SystemExit(f"path summary: a path to {check.get('endpoint')} has no points")
    parts = collections.Counter()
    first = points[0]
    cell = first.get("cell", "")
    # the first point is the startpoint's output; its arrival holds clock latency too
    previous = None
    for index, point in enumerate(points):
        if "arrival" not in point or "pin" not in point:
            raise SystemExit(f"path summary: unreadable point {point}")
        if previous is not None:
            delay = (point["arrival"] - previous["arrival"]) * PS
            same_cell = point.get("instance") and point.get("instance") == previous.get("instance")
            if same_cell:
                vt = vt_of(point.get("cell", ""))
                if point.get("fanout", 0) > fanout_limit:
                    parts["fanout"] += delay
                elif vt:
                    parts["cell " + vt] += delay
                else:
                    parts["cell other"] += delay
            elif index == 1 and previous.get("instance") == "":
                parts["input"] += delay
            else:
                parts["wire"] += delay
        previous = point
    return first, parts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--json", required=True, nargs="+", help="reports of report_checks, the first the worst paths")
    parser.add_argument("--stages", required=True)
    parser.add_argument("--margin", type=float, default=0.0, help="ps: paths under it are counted")
    parser.add_argument("--fanout", type=int, default=8)
    parser.add_argument("--title", default="Worst setup paths by stage and cause")
    parser.add_argument("--worst", type=int, default=12, help="worst paths listed one by one")
    args = parser.parse_args()

    stages = read_stages(args.stages)
    checks = []
    for path in args.json:
        found = [c for c in json.load(open(path)).get("checks", []) if c.get("path_type") == "max"]
        if not found:
            raise SystemExit(f"path summary: {path} holds no setup paths")
        checks += found

    groups = collections.OrderedDict()
    listed = []
    for check in checks:
        start, end = register(check["startpoint"]), register(check["endpoint"])
        slack = check["slack"] * PS
        first, parts = split_path(check, args.fanout)
        start_cell = first.get("cell", "")
        # clock-to-output: arrival at the startpoint's output, less the clock's arrival
        clock_points = check.get("source_clock_path") or []
        clock_arrival = clock_points[-1]["arrival"] * PS if clock_points else 0.0
        launch = first["arrival"] * PS - clock_arrival
        macro = start_cell.startswith("fakeram")
        key = group_of(start, end, stages)
        kind = "memory" if macro else ("input port" if first.get("instance") == "" else "register")
        delays = dict(parts)
        launch_part = "memory clock-to-output" if macro else ("input delay" if kind == "input port" else "clock-to-output")
        delays[launch_part] = launch
        candidates = {k: v for k, v in delays.items() if k not in ("clock-to-output", "input delay")}
        cause = max(candidates, key=candidates.get) if candidates else "clock-to-output"
        entry = groups.setdefault(key, {"count": 0, "under": 0, "worst": None, "causes": collections.Counter(),
                                        "delays": collections.Counter()})
        entry["count"] += 1
        if slack < args.margin:
            entry["under"] += 1
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, start, end, delays, kind)
        entry["causes"][cause] += 1
        for name, value in delays.items():
            entry["delays"][name] += value
        listed.append((slack, start, end, cause, delays))

    out = sys.stdout
    out.write(args.title + "\n" + "=" * len(args.title) + "\n\n")
    names = ", ".join(f"``{path.split('/')[-1]}``" for path in args.json)
    out.write(f"{len(checks)} worst setup endpoints, one path each, from {names}. "
              f"Counts under {args.margin:g} ps are of these paths only. Written by ``scripts/path_summary.py``.\n\n")
    names = ["input delay", "clock-to-output", "memory clock-to-output", "cell LVT", "cell RVT", "cell SLVT", "fanout", "wire", "input"]
    header = ["group", "paths", f"< {args.margin:g} ps", "worst (ps)", "main cause"] + [n + " (ps)" for n in names]
    rows = []
    for key, entry in sorted(groups.items(), key=lambda item: item[1]["worst"][0]):
        mean = {n: entry["delays"][n] / entry["count"] for n in names}
        cause = entry["causes"].most_common(1)[0][0]
        rows.append([key, str(entry["count"]), str(entry["under"]), f"{entry['worst'][0]:.1f}", cause] +
                    [f"{mean[n]:.0f}" for n in names])
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out.write("Mean delay of each part over a group's paths:\n\n")
    out.write(rule + "\n" + "  ".join(h.ljust(w) for h, w in zip(header, widths)) + "\n" + rule + "\n")
    for row in rows:
        out.write("  ".join(c.ljust(w) for c, w in zip(row, widths)) + "\n")
    out.write(rule + "\n\n")
    out.write(f"The {args.worst} worst paths:\n\n")
    for slack, start, end, cause, delays in sorted(listed)[: args.worst]:
        parts = ", ".join(f"{k} {v:.0f}" for k, v in sorted(delays.items(), key=lambda i: -i[1]) if v >= 1)
        out.write(f"- {slack:.1f} ps: ``{start}`` to ``{end}``; {parts}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
