#!/usr/bin/env python3
"""Compares two LEF abstracts of the block and prints where they differ."""

import argparse
import difflib
import pathlib
import re
import sys
from decimal import Decimal, InvalidOperation

# Equal means equal line by line once whole-line comments are dropped. The writer puts
# only its name and version in a comment, and that may change between two releases
# without changing the abstract. Everything a reader takes, order included, must match.
COMMENT = re.compile(r"^\s*#")
SECTION = re.compile(r"^\s*(PIN\s+\S+|OBS|MACRO\s+\S+)\s*$")
REQUIRED = [
    ("MACRO", r"^\s*MACRO\s+\S+"),
    ("SIZE", r"^\s*SIZE\s+\S+\s+BY\s+\S+"),
    ("PIN", r"^\s*PIN\s+\S+"),
    ("END LIBRARY", r"^\s*END\s+LIBRARY"),
]


def read_abstract(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")
    lines = [line for line in text.splitlines() if not COMMENT.match(line)]
    for keyword, pattern in REQUIRED:
        if not any(re.match(pattern, line) for line in lines):
            raise ValueError(f"{path}: no {keyword} statement, so no complete abstract")
    return lines


def sections(lines):
    name = "header"
    names = []
    for line in lines:
        match = SECTION.match(line)
        if match:
            name = " ".join(match.group(1).split())
        names.append(name)
    return names


# Pin plan mode
# Numbers are kept as Decimal so that sizes and pitches written with three decimals
# compare exactly, which floats would not.
LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                      "MANUFACTURINGGRID"}
LIBRARY_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS"}
MACRO_STATEMENTS = {"FOREIGN", "CLASS", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY"}
SUPPLY_USES = {"POWER", "GROUND"}
EDGES = ["west", "east", "south", "north"]


class Tokens:
    def __init__(self, path, lines):
        self.path = path
        self.words = [word for line in lines for word in line.split("#", 1)[0].split()]
        self.position = 0
        self.context = "library"

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def take(self):
        if self.position == len(self.words):
            self.fail("ends inside a statement")
        self.position += 1
        return self.words[self.position - 1]

    def statement(self):
        words = []
        while (word := self.take()) != ";":
            words.append(word)
        return words

    def number(self, word):
        try:
            value = Decimal(word)
        except InvalidOperation:
            value = None
        if value is None or not value.is_finite():
            self.fail(f"{word} is not a number")
        return value

    def fail(self, message):
        raise ValueError(f"{self.path}: {self.context}: {message}")


def parse_shapes(tokens):
    # LAYER and RECT up to a bare END, as in PORT and OBS
    shapes = []
    layer = None
    count = 0
    while True:
        word = tokens.take()
        if word in ("LAYER", "END") and layer is not None and count == 0:
            tokens.fail(f"LAYER {layer} has no shape")
        if word == "END":
            if not shapes:
                tokens.fail("no shape")
            return shapes
        if word == "LAYER":
            words = tokens.statement()
            if len(words) not in (1, 2) or words[1:] not in ([], ["EXCEPTPGNET"]):
                tokens.fail(f"LAYER {' '.join(words)} is not understood")
            layer = " ".join(words)
            count = 0
        elif word == "RECT":
            words = tokens.statement()
            if layer is None or len(words) != 4:
                tokens.fail(f"RECT {' '.join(words)} is not understood")
            x_low, y_low, x_high, y_high = (tokens.number(word) for word in words)
            shapes.append((layer, (min(x_low, x_high), min(y_low, y_high),
                                   max(x_low, x_high), max(y_low, y_high))))
            count += 1
        else:
            tokens.fail(f"{word} is not understood")


def parse_pin(tokens, abstract):
    name = tokens.take()
    tokens.context = f"PIN {name}"
    if name in abstract["pins"]:
        tokens.fail("stated twice")
    pin = {"DIRECTION": None, "USE": None, "ports": []}
    while (word := tokens.take()) != "END":
        if word in ("DIRECTION", "USE"):
            if pin[word] is not None:
                tokens.fail(f"a second {word}")
            pin[word] = " ".join(tokens.statement())
        elif word == "PORT":
            pin["ports"].append(parse_shapes(tokens))
        else:
            tokens.fail(f"{word} is not understood")
    if tokens.take() != name:
        tokens.fail("END does not name the pin")
    if not pin["ports"]:
        tokens.fail("no PORT")
    abstract["pins"][name] = pin


def parse_macro(tokens, abstract):
    abstract["macro"] = tokens.take()
    context = f"MACRO {abstract['macro']}"
    while (word := tokens.take()) != "END":
        tokens.context = context
        if word == "PIN":
            parse_pin(tokens, abstract)
        elif word == "OBS":
            tokens.context = "OBS"
            abstract["obstructions"].extend(parse_shapes(tokens))
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                tokens.fail(f"SIZE {' '.join(words)} is not understood")
            abstract["size"] = (tokens.number(words[0]), tokens.number(words[2]))
        elif word == "ORIGIN":
            # offsets are taken from the outline's lower left, which is 0 0 only here
            words = tokens.statement()
            if len(words) != 2 or any(tokens.number(word) != 0 for word in words):
                tokens.fail(f"ORIGIN {' '.join(words)} is not understood")
        elif word in MACRO_STATEMENTS:
            abstract["statements"].append(" ".join([word] + tokens.statement()))
        else:
            tokens.fail(f"{word} is not understood")
    tokens.context = context
    if tokens.take() != abstract["macro"]:
        tokens.fail("END does not name the macro")


def parse_abstract(path, lines):
    tokens = Tokens(path, lines)
    abstract = {"macro": None, "size": None, "statements": [], "pins": {}, "obstructions": []}
    while True:
        tokens.context = "library"
        word = tokens.take()
        if word == "MACRO":
            if abstract["macro"] is not None:
                tokens.fail("a second MACRO")
            parse_macro(tokens, abstract)
        elif word == "END":
            if tokens.take() != "LIBRARY":
                tokens.fail("END without LIBRARY")
            break
        elif word in LIBRARY_STATEMENTS:
            abstract["statements"].append(" ".join([word] + tokens.statement()))
        elif word in LIBRARY_BLOCKS:
            words = [word]
            while not (words[-1] == "END" and tokens.peek() == word):
                words.append(tokens.take())
            abstract["statements"].append(" ".join(words + [tokens.take()]))
        else:
            tokens.fail(f"{word} is not understood")
    if tokens.peek() is not None:
        tokens.fail("text after END LIBRARY")
    if abstract["macro"] is None or abstract["size"] is None:
        tokens.fail("no MACRO with a SIZE")
    return abstract


def text(value):
    return format(value.normalize(), "f")


def extent(shapes):
    return (min(rect[0] for _, rect in shapes), min(rect[1] for _, rect in shapes),
            max(rect[2] for _, rect in shapes), max(rect[3] for _, rect in shapes))


def signature(pin):
    # layers and sizes of each port, without places
    return sorted(sorted((layer, rect[2] - rect[0], rect[3] - rect[1]) for layer, rect in port)
                  for port in pin["ports"])


def values(items):
    if isinstance(items, Decimal):
        return text(items)
    return " and ".join(text(item) for item in items) if items else "none"


def shapes_text(shapes):
    counts = {}
    for layer, width, height in shapes:
        key = f"{layer} {text(width)} by {text(height)}"
        counts[key] = counts.get(key, 0) + 1
    return ", ".join(f"{count} x {key}" for key, count in sorted(counts.items()))


def edge(pin, size):
    x_low, y_low, x_high, y_high = extent([shape for port in pin["ports"] for shape in port])
    width, height = size
    distances = [x_low, width - x_high, y_low, height - y_high]
    side = EDGES[distances.index(min(distances))]
    if side in ("west", "east"):
        return side, y_low, y_high
    return side, x_low, x_high


def straps(pin):
    # straps by layer and direction
    groups = {}
    for layer, rect in (shape for port in pin["ports"] for shape in port):
        width, height = rect[2] - rect[0], rect[3] - rect[1]
        if height > width:
            groups.setdefault((layer, "vertical"), []).append((rect[0], width, height))
        elif width > height:
            groups.setdefault((layer, "horizontal"), []).append((rect[1], height, width))
        else:
            groups.setdefault((layer, "square"), []).append((rect[0], width, height))
    summary = {}
    for key, runs in groups.items():
        starts = sorted(start for start, _, _ in runs)
        summary[key] = {
            "width": sorted({width for _, width, _ in runs}),
            "pitch": sorted({high - low for low, high in zip(starts, starts[1:])}),
            "offset": starts[0],
            "count": len(runs),
            "length": sorted({length for _, _, length in runs}),
        }
    return summary


def covers(rects, size):
    # every cell of the grid the rectangles cut the outline into must be covered
    width, height = size
    columns = sorted({Decimal(0), width} | {x for rect in rects for x in (rect[0], rect[2])
                                            if 0 < x < width})
    rows = sorted({Decimal(0), height} | {y for rect in rects for y in (rect[1], rect[3])
                                          if 0 < y < height})
    for x_low, x_high in zip(columns, columns[1:]):
        for y_low, y_high in zip(rows, rows[1:]):
            if not any(rect[0] <= x_low and x_high <= rect[2] and rect[1] <= y_low
                       and y_high <= rect[3] for rect in rects):
                return False
    return True


def obstructions(abstract):
    layers = {}
    for layer, rect in abstract["obstructions"]:
        name, _, marking = layer.partition(" ")
        entry = layers.setdefault(name, {"marking": set(), "rects": []})
        entry["marking"].add(marking or "plain")
        entry["rects"].append(rect)
    return layers


def compare_pins(base, new):
    differences = []
    report = []
    for side, only in (("base", base["pins"].keys() - new["pins"].keys()),
                       ("new", new["pins"].keys() - base["pins"].keys())):
        if only:
            differences.append(f"pins only in {side}: {', '.join(sorted(only))}")

    supplies = []
    signals = []
    for name in sorted(base["pins"].keys() & new["pins"].keys()):
        base_pin = base["pins"][name]
        new_pin = new["pins"][name]
        for item in ("DIRECTION", "USE"):
            if base_pin[item] != new_pin[item]:
                differences.append(f"PIN {name} {item} {base_pin[item]} in base, "
                                   f"{new_pin[item]} in new")
        if base_pin["USE"] in SUPPLY_USES or new_pin["USE"] in SUPPLY_USES:
            supplies.append(name)
        elif signature(base_pin) != signature(new_pin):
            differences.append(f"PIN {name} shapes {shapes_text(sum(signature(base_pin), []))}"
                               f" in base, {shapes_text(sum(signature(new_pin), []))} in new")
        else:
            signals.append(name)

    # supply straps
    for name in supplies:
        base_straps = straps(base["pins"][name])
        new_straps = straps(new["pins"][name])
        for key in sorted(base_straps.keys() | new_straps.keys()):
            label = f"PIN {name} {' '.join(key)}"
            if key not in new_straps or key not in base_straps:
                side = "base" if key in base_straps else "new"
                differences.append(f"{label} straps only in {side}")
                continue
            base_run = base_straps[key]
            new_run = new_straps[key]
            for item in ("width", "pitch", "offset"):
                if base_run[item] != new_run[item]:
                    differences.append(f"{label} strap {item} {values(base_run[item])} in base, "
                                       f"{values(new_run[item])} in new")
            report.append(f"{label}: width {values(base_run['width'])}, "
                          f"pitch {values(base_run['pitch'])}, "
                          f"offset {values(base_run['offset'])}, "
                          f"{base_run['count']} straps of {values(base_run['length'])} in base, "
                          f"{new_run['count']} straps of {values(new_run['length'])} in new")

    # signal places
    moves = {}
    spans = {}
    for name in signals:
        places = []
        for side, abstract in (("base", base), ("new", new)):
            pin = abstract["pins"][name]
            where, low, high = edge(pin, abstract["size"])
            places.append(where)
            bus = re.sub(r"\[\d+\]$", "", name)
            span = spans.setdefault((where, bus), {}).setdefault(side, [0, low, high])
            span[0] += 1
            span[1] = min(span[1], low)
            span[2] = max(span[2], high)
        if sorted(base["pins"][name]["ports"]) != sorted(new["pins"][name]["ports"]):
            moves[tuple(places)] = moves.get(tuple(places), 0) + 1
    report.append(f"signal pins: {len(signals)} with equal shapes, "
                  f"{sum(moves.values())} placed elsewhere")
    for (base_edge, new_edge), count in sorted(moves.items(), key=lambda item: (
            EDGES.index(item[0][0]), EDGES.index(item[0][1]))):
        report.append(f"  moved from {base_edge} edge to {new_edge} edge: {count}")
    report.append(f"  {'edge':6} {'bus':14} {'base pins, span':28} new pins, span")
    for where, bus in sorted(spans, key=lambda key: (EDGES.index(key[0]), key[1])):
        columns = []
        for side in ("base", "new"):
            span = spans[(where, bus)].get(side)
            columns.append(f"{span[0]:4}  {text(span[1])} to {text(span[2])}" if span else
                           f"{0:4}")
        report.append(f"  {where:6} {bus:14} {columns[0]:28} {columns[1]}")
    return differences, report


def compare_obstructions(base, new):
    differences = []
    base_layers = obstructions(base)
    new_layers = obstructions(new)
    for side, only in (("base", base_layers.keys() - new_layers.keys()),
                       ("new", new_layers.keys() - base_layers.keys())):
        if only:
            differences.append(f"OBS layers only in {side}: {', '.join(sorted(only))}")
    for layer in sorted(base_layers.keys() & new_layers.keys()):
        base_marking = sorted(base_layers[layer]["marking"])
        new_marking = sorted(new_layers[layer]["marking"])
        if base_marking != new_marking:
            differences.append(f"OBS {layer} {' and '.join(base_marking)} in base, "
                               f"{' and '.join(new_marking)} in new")
    for side, abstract, layers in (("base", base, base_layers), ("new", new, new_layers)):
        for layer in sorted(layers):
            if not covers(layers[layer]["rects"], abstract["size"]):
                differences.append(f"OBS {layer} does not cover the outline in {side}")
    return differences, [f"OBS: {len(base_layers)} layers in base, {len(new_layers)} in new"]


def compare_pin_plan(args):
    try:
        base = parse_abstract(args.base, read_abstract(args.base))
        new = parse_abstract(args.new, read_abstract(args.new))
    except ValueError as error:
        print(f"compare lef: {error}", file=sys.stderr)
        return 2

    differences = []
    if base["macro"] != new["macro"]:
        differences.append(f"MACRO {base['macro']} in base, {new['macro']} in new")
    for side, only in (("base", set(base["statements"]) - set(new["statements"])),
                       ("new", set(new["statements"]) - set(base["statements"]))):
        differences.extend(f"only in {side}: {statement}" for statement in sorted(only))
    pin_differences, report = compare_pins(base, new)
    obstruction_differences, obstruction_report = compare_obstructions(base, new)
    differences += pin_differences + obstruction_differences

    print(f"compare lef: outline {text(base['size'][0])} by {text(base['size'][1])} in base "
          f"({args.base}), {text(new['size'][0])} by {text(new['size'][1])} in new ({args.new})")
    for line in report + obstruction_report:
        print(f"compare lef: {line}")
    for line in differences:
        print(f"compare lef: differs: {line}")
    if differences:
        print(f"compare lef: {len(differences)} required items differ")
        return 1
    print(f"compare lef: same pins, {len(base['pins'])} of them, with their supplies and "
          f"obstructions")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--same-pins", action="store_true",
                        help="pass on equal pins, supplies and obstructions while the outline, "
                        "the pin places and the strap count may differ")
    args = parser.parse_args()
    if args.same_pins:
        return compare_pin_plan(args)

    try:
        base = read_abstract(args.base)
        new = read_abstract(args.new)
    except ValueError as error:
        print(f"compare lef: {error}", file=sys.stderr)
        return 2

    if base == new:
        print(f"compare lef: equal, {len(base)} lines besides comments ({args.base}, {args.new})")
        return 0

    # changed sections, named as in the base where a line was taken out
    base_names = sections(base)
    new_names = sections(new)
    changed = []
    matcher = difflib.SequenceMatcher(a=base, b=new, autojunk=False)
    for tag, base_start, base_end, new_start, new_end in matcher.get_opcodes():
        if tag == "equal":
            continue
        for name in base_names[base_start:base_end] + new_names[new_start:new_end]:
            if name not in changed:
                changed.append(name)

    sys.stdout.writelines(difflib.unified_diff(
        [line + "\n" for line in base], [line + "\n" for line in new], args.base, args.new, n=2))
    print(f"compare lef: differences in {', '.join(changed)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
