#!/usr/bin/env python3
"""Compares a block's abstract LEF with the DEF it was written from.

Every pin of the DEF must be in the LEF, and no other, with the same direction,
use, layers and shapes (in the block's own coordinates, to the DEF's grid). Each
signal pin must touch the outline, the LEF's size must be the DEF's die, and the
obstructions must cover the whole outline on every metal layer that the DEF
routes or pins on, and on each layer given with --layers. Exit 0 when all holds,
1 when something differs, 2 when a file can't be read.
"""

import argparse
import re
import sys

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"lef_check: {message}")
    sys.exit(2)


def section(text, name):
    match = re.search(rf"^{name}\b.*?^END {name}\b", text, re.S | re.M)
    return match.group(0) if match else ""


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    pins_text = section(text, "PINS")
    if not units or not die or not pins_text:
        fail(f"{path} has no units, die area or pins")
    scale = int(units.group(1))
    pins = {}
    for entry in pins_text.split(";")[1:]:
        tokens = entry.replace("(", " ").replace(")", " ").split()
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        shapes = []
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif word == "USE":
                pin["use"] = tokens[index + 1]
            elif word == "PORT":
                shapes = []
            elif word == "LAYER":
                layer = tokens[index + 1]
                index += 2
                while not re.fullmatch(r"-?\d+", tokens[index]):
                    index += 2
                shapes.append((layer, [int(value) for value in tokens[index:index + 4]]))
                index += 3
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 3]
                for layer, (x1, y1, x2, y2) in shapes:
                    corners = [ORIENT[orient](*point) for point in ((x1, y1), (x2, y2))]
                    xs = sorted(x + cx for cx, _ in corners)
                    ys = sorted(y + cy for _, cy in corners)
                    pin["shapes"].add((layer, xs[0], ys[0], xs[1], ys[1]))
                index += 3
            index += 1
        if name in pins:
            pins[name]["shapes"] |= pin["shapes"]
        else:
            pins[name] = pin
    used = set(re.findall(r"\b(M\d+)\b", section(text, "SPECIALNETS") + section(text, "NETS")))
    used |= {shape[0] for pin in pins.values() for shape in pin["shapes"]}
    return scale, [int(value) for value in die.groups()], pins, used


def read_lef(path, scale):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M)
    if not macro:
        fail(f"{path} holds no macro")
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        fail(f"{path} has no size")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        pin["direction"] = direction.group(1) if direction else None
        pin["use"] = use.group(1) if use else "SIGNAL"
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                values = [round(float(value) * scale) for value in words[1:5]]
                pin["shapes"].add((layer, *values))
        pins[name] = pin
    obstructions = {}
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    layer = None
    for line in (obs.group(1) if obs else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append([round(float(value) * scale) for value in words[1:5]])
    width, height = (round(float(value) * scale) for value in size.groups())
    return (width, height), pins, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--layers", nargs="*", default=[], help="layers the obstructions must cover")
    args = parser.parse_args()

    try:
        scale, die, def_pins, used = read_def(args.def_file)
        size, lef_pins, obstructions = read_lef(args.lef, scale)
    except OSError as error:
        fail(str(error))
    misses = []
    width, height = die[2] - die[0], die[3] - die[1]
    if size != (width, height):
        misses.append(f"size {size} against the die {width} x {height}")
    for name in sorted(set(def_pins) - set(lef_pins)):
        misses.append(f"{name}: in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        misses.append(f"{name}: in the LEF only")
    shapes = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        ours, theirs = def_pins[name], lef_pins[name]
        moved = {(layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
                 for layer, x1, y1, x2, y2 in ours["shapes"]}
        shapes += len(moved)
        if ours["direction"] != theirs["direction"] or ours["use"] != theirs["use"]:
            misses.append(f"{name}: {ours['direction']} {ours['use']} in the DEF, "
                          f"{theirs['direction']} {theirs['use']} in the LEF")
        if moved != theirs["shapes"]:
            extra = sorted(theirs["shapes"] - moved)[:2]
            lost = sorted(moved - theirs["shapes"])[:2]
            misses.append(f"{name}: shapes differ, LEF has {extra}, DEF has {lost}")
        if theirs["use"] == "SIGNAL" and not any(
                x1 <= 0 or y1 <= 0 or x2 >= width or y2 >= height
                for _, x1, y1, x2, y2 in theirs["shapes"]):
            misses.append(f"{name}: not on the outline")
    for layer in sorted(set(args.layers) | {layer for layer in used if layer.startswith("M")},
                        key=lambda name: int(name[1:]) if name[1:].isdigit() else 99):
        if [0, 0, width, height] not in obstructions.get(layer, []):
            misses.append(f"obstruction on {layer} does not cover the outline")
    covered = " ".join(sorted((layer for layer in obstructions if re.fullmatch(r"M\d+", layer)),
                              key=lambda name: int(name[1:])))
    print(f"{args.lef}: {len(lef_pins)} pins, {shapes} shapes against {args.def_file}; "
          f"layers used {' '.join(sorted(used, key=lambda name: int(name[1:])))}; obstructions on {covered}")
    for miss in misses[:40]:
        print("  MISS " + miss)
    if len(misses) > 40:
        print(f"  and {len(misses) - 40} more")
    print(f"lef check: {'FAIL' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
