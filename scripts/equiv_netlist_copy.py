#!/usr/bin/env python3
"""Copy of a flat netlist for the equivalence check: scan outputs become inner wires, and
pins that the layout left open are tied."""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def drop_ports(text, top, ports):
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if module is None:
        sys.exit(f"equiv_netlist_copy: no module {top}")
    end = text.find("endmodule", module.end())
    if end < 0:
        sys.exit(f"equiv_netlist_copy: module {top} has no end")

    # header
    names = [name.strip() for name in module.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"equiv_netlist_copy: {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    header = f"module {top} (" + ",\n    ".join(kept) + ");"

    # declarations
    body = text[module.end():end]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
        if count != 1:
            sys.exit(f"equiv_netlist_copy: {port} is not declared once as an output of {top}")

    return text[:module.start()] + header + body + text[end:]


def tie_open_pins(text, ties):
    """Connect each pin named by CELL_PATTERN/PIN=VALUE that an instance leaves out."""
    counts = {tie: 0 for tie in ties}

    def fix(match):
        indent, cell, name, connections = match.groups()
        added = []
        for tie, (pattern, pin, value) in ties.items():
            if fnmatch.fnmatchcase(cell, pattern) and not re.search(r"\." + re.escape(pin) + r"\s*\(", connections):
                added.append(f".{pin}(1'b{value})")
                counts[tie] += 1
        if not added:
            return match.group(0)
        joined = ",\n    ".join(added)
        if connections.strip():
            joined = connections.rstrip() + ",\n    " + joined
        return f"{indent}{cell} {name} ({joined});"

    text = INSTANCE.sub(fix, text)
    return text, counts


def drop_empty_instances(text):
    """Remove instances without connections (taps, fill), which have no logic view."""
    pattern = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\);\n", re.M)
    return pattern.subn("", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to drop, repeated")
    parser.add_argument("--tie", action="append", default=[], help="CELL_PATTERN/PIN=0|1 for pins left open, repeated")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    text = drop_ports(text, args.top, args.port)

    ties = {}
    for tie in args.tie:
        match = re.fullmatch(r"([^/]+)/(\w+)=([01])", tie)
        if match is None:
            sys.exit(f"equiv_netlist_copy: bad tie {tie}")
        ties[tie] = match.groups()
    text, counts = tie_open_pins(text, ties)
    for tie, count in counts.items():
        print(f"equiv_netlist_copy: {count} open pins tied as {tie}")

    text, removed = drop_empty_instances(text)
    print(f"equiv_netlist_copy: {removed} instances without connections removed")
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
