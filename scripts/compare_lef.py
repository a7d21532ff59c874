#!/usr/bin/env python3
"""Compares two LEF abstracts of the block and prints where they differ."""

import argparse
import difflib
import pathlib
import re
import sys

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("new")
    args = parser.parse_args()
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
