#!/usr/bin/env python3
"""Counts what differs between two DEFs of one block: components added, removed, moved,
resized (other master, same place), fill apart from logic; nets added, removed, with other
connections, with other wiring. Exits 1 when a DEF can't be read."""
import argparse
import hashlib
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


def sections(path):
    """COMPONENTS as {name: (master, x, y, orient)}; NETS as {name: (pins, wiring hash)}."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS)\s+\d+\s*;", text)
                if match:
                    section = match.group(1)
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            if not body.startswith("-"):
                continue
            if section == "COMPONENTS":
                match = re.match(r"^-\s+(\S+)\s+(\S+)", body)
                place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
                if not match:
                    raise ValueError(f"{path}: unread component: {body[:80]}")
                name, master = match.groups()
                components[name] = (master,) + (place.groups()[1:] if place else (None, None, None))
            else:
                match = re.match(r"^-\s+(\S+)", body)
                if not match:
                    raise ValueError(f"{path}: unread net: {body[:80]}")
                head, _, wiring = body.partition("+ ROUTED")
                pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                nets[match.group(1)] = (pins, hashlib.sha1(wiring.encode()).hexdigest())
    if not components or not nets:
        raise ValueError(f"{path}: no COMPONENTS or NETS section")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("new")
    args = parser.parse_args()
    try:
        base_components, base_nets = sections(args.base)
        new_components, new_nets = sections(args.new)
    except (OSError, ValueError) as error:
        print(f"def_diff: {error}")
        return 1

    def kind(name, components):
        return "fill" if FILL.match(components[name][0]) else "logic"

    counts = {}

    def count(key):
        counts[key] = counts.get(key, 0) + 1

    for name in new_components.keys() - base_components.keys():
        count(f"components added ({kind(name, new_components)})")
    for name in base_components.keys() - new_components.keys():
        count(f"components removed ({kind(name, base_components)})")
    for name in base_components.keys() & new_components.keys():
        old, new = base_components[name], new_components[name]
        if old[1:] != new[1:]:
            count(f"components moved ({kind(name, base_components)})")
        elif old[0] != new[0]:
            count(f"components resized ({kind(name, base_components)})")
    for name in new_nets.keys() - base_nets.keys():
        count("nets added")
    for name in base_nets.keys() - new_nets.keys():
        count("nets removed")
    for name in base_nets.keys() & new_nets.keys():
        old, new = base_nets[name], new_nets[name]
        if old[0] != new[0]:
            count("nets with other connections")
        elif old[1] != new[1]:
            count("nets with other wiring only")
    print(f"base {args.base}: {len(base_components)} components, {len(base_nets)} nets")
    print(f"new  {args.new}: {len(new_components)} components, {len(new_nets)} nets")
    for key in ("components added (logic)", "components added (fill)", "components removed (logic)",
                "components removed (fill)", "components moved (logic)", "components moved (fill)",
                "components resized (logic)", "components resized (fill)", "nets added", "nets removed",
                "nets with other connections", "nets with other wiring only"):
        print(f"{key:32s} {counts.get(key, 0)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
