#!/usr/bin/env python3
"""Scales the clock-to-output delays of a Liberty timing model by an on-chip-variation derate, in place."""

import argparse
import re
import sys

# The model writer leaves the SDC's timing derates out of clock-to-output arcs,
# while its setup and hold checks carry them. The routed block launches its outputs
# with the late derate at the slow corner and the early one at the fast corner, so
# those arcs are scaled to match.
ARC_TYPES = ("rising_edge", "falling_edge")
DELAY_TABLES = ("cell_rise", "cell_fall")


def scale_values(block, factor):
    def scale_number(match):
        return f"{float(match.group(0)) * factor:.2f}"
    return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", scale_number, block)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()
    if not 0.8 <= args.factor <= 1.2:
        print(f"derate model: factor {args.factor} is no on-chip-variation derate", file=sys.stderr)
        return 1

    text = open(args.model).read()
    if "derate model:" in text:
        print(f"derate model: {args.model} is already scaled", file=sys.stderr)
        return 1

    # walk timing groups, scaling the delay tables of clock-to-output arcs
    out = []
    scaled = 0
    position = 0
    for group in re.finditer(r"timing\(\)\s*\{", text):
        start = group.start()
        depth = 0
        end = group.end() - 1
        for index in range(group.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    end = index + 1
                    break
        body = text[start:end]
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if kind and kind.group(1) in ARC_TYPES:
            def scale_table(match):
                return match.group(1) + scale_values(match.group(2), args.factor) + match.group(3)
            pattern = r"((?:%s)\([^)]*\)\s*\{\s*values\()(.*?)(\);)" % "|".join(DELAY_TABLES)
            body, count = re.subn(pattern, scale_table, body, flags=re.S)
            scaled += count
        out.append(text[position:start])
        out.append(body)
        position = end
    out.append(text[position:])
    if scaled == 0:
        print(f"derate model: no clock-to-output table in {args.model}", file=sys.stderr)
        return 1

    result = "".join(out)
    result = result.replace("library", f"/* derate model: clock-to-output delays scaled by {args.factor} */\nlibrary", 1)
    open(args.model, "w").write(result)
    print(f"derate model: {scaled} clock-to-output tables of {args.model} scaled by {args.factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
