#!/usr/bin/env python3
"""Times a level's timing view against its routed netlist at one corner.

Both are read by OpenSTA under the same constraints: the routed netlist with its
parasitics, and the view instantiated alone in a context module with the level's
ports. Through every port the worst setup and hold slack must agree, and the
register's clock must be the same. The view may be more pessimistic than the
routed netlist by up to --pessimism and more optimistic by up to --tolerance.
Ports bounded by a set_max_delay that ignores clock latency (--bounded) can't be
matched by any view's arcs, so only their clock is compared and their slacks are
printed. Exit 0 when all agree, 1 when something differs, 2 when the check can't
run.
"""

import argparse
import os
import re
import subprocess
import sys


def ports_of(netlist, top):
    text = open(netlist).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise SystemExit(f"liberty_check: no module {top} in {netlist}")
    order = [name.strip() for name in match.group(1).split(",") if name.strip()]
    declared = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            declared[name.strip()] = (direction, width.strip())
    missing = [name for name in order if name not in declared]
    if missing:
        raise SystemExit(f"liberty_check: ports without a declaration: {missing[:5]}")
    return [(name, *declared[name]) for name in order]


def write_context(ports, top, path):
    with open(path, "w") as handle:
        handle.write(f"module {top}_context ({', '.join(name for name, _, _ in ports)});\n")
        for name, direction, width in ports:
            handle.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
        handle.write(f"  {top} view (\n    {connections});\nendmodule\n")


def run_session(args, view, table):
    env = dict(os.environ)
    env.update({
        "CHECK_VIEW": view,
        "CHECK_TOP": args.top,
        "CHECK_LIBS": " ".join(args.libs),
        "CHECK_MACRO_LIBS": " ".join(args.macro_libs),
        "CHECK_NETLIST": args.netlist,
        "CHECK_SPEF": args.spef,
        "CHECK_MODEL_LIB": args.model,
        "CHECK_CONTEXT": os.path.join(args.work, "context.v"),
        "CHECK_SDC": args.sdc,
        "CHECK_OUT": table,
        "CHECK_BOUNDED": " ".join(args.bounded),
    })
    log = os.path.join(args.work, f"{view}.log")
    if os.path.exists(table):
        os.remove(table)
    with open(log, "w") as handle:
        status = subprocess.run([args.sta, "-no_splash", "-exit", args.script], env=env,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if status != 0 or errors or not os.path.exists(table):
        print(f"liberty_check: the {view} session failed (exit {status}), see {log}")
        for line in errors[:5]:
            print("  " + line)
        sys.exit(2)
    return read_table(table)


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["port", "direction", "setup", "hold", "clock"]:
            print(f"liberty_check: {path} has no table")
            sys.exit(2)
        for line in handle:
            port, direction, setup, hold, clock = line.rstrip("\n").split("\t")
            rows[port] = (direction, value(setup), value(hold), clock)
    return rows


def value(text):
    return None if text == "none" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0)
    parser.add_argument("--pessimism", type=float, default=10.0)
    parser.add_argument("--bounded", nargs="*", default=[])
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(__file__), "liberty_check.tcl"))
    args = parser.parse_args()

    for path in [args.netlist, args.spef, args.sdc, args.model, *args.libs, *args.macro_libs]:
        if not os.path.isfile(path):
            print(f"liberty_check: {path} does not exist")
            sys.exit(2)
    os.makedirs(args.work, exist_ok=True)
    write_context(ports_of(args.netlist, args.top), args.top, os.path.join(args.work, "context.v"))
    routed = run_session(args, "routed", os.path.join(args.work, "routed.tsv"))
    model = run_session(args, "model", os.path.join(args.work, "model.tsv"))

    misses = []
    notes = []
    worst = {}
    largest = {"setup": (0.0, None), "hold": (0.0, None)}
    compared = 0
    if set(routed) != set(model):
        misses.append(f"ports differ: {sorted(set(routed) ^ set(model))[:5]}")
    for port in sorted(set(routed) & set(model)):
        if routed[port][3] != model[port][3]:
            misses.append(f"{port}: timed against {routed[port][3]} in the routed netlist, "
                          f"{model[port][3]} in the view")
        for index, check in ((1, "setup"), (2, "hold")):
            ours, theirs = routed[port][index], model[port][index]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                misses.append(f"{port} {check}: routed {ours}, view {theirs}")
                continue
            difference = theirs - ours
            if port in args.bounded:
                notes.append(f"{port} {check}: routed {ours:.1f}, view {theirs:.1f} ps (bounded, not compared)")
                continue
            compared += 1
            if abs(difference) > abs(largest[check][0]) or largest[check][1] is None:
                largest[check] = (difference, port)
            if difference > args.tolerance or -difference > args.pessimism:
                misses.append(f"{port} {check}: routed {ours:.1f}, view {theirs:.1f} ps")
            elif abs(difference) > args.tolerance:
                notes.append(f"{port} {check}: routed {ours:.1f}, view {theirs:.1f} ps (view pessimistic)")
            for view, slack in (("routed", ours), ("view", theirs)):
                key = (check, view)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, port)
    for port in args.bounded:
        if port not in routed:
            misses.append(f"{port}: bounded port not found")
    if compared == 0:
        misses.append("no port has a timed path")

    print(f"{args.top} at {args.corner}: {compared} port checks compared, the view at most "
          f"{args.tolerance:g} ps optimistic and {args.pessimism:g} ps pessimistic")
    for check in ("setup", "hold"):
        if (check, "routed") in worst:
            ours, theirs = worst[(check, "routed")], worst[(check, "view")]
            difference, port = largest[check]
            print(f"  {check}: worst routed {ours[0]:.1f} ps ({ours[1]}), worst view {theirs[0]:.1f} ps "
                  f"({theirs[1]}), largest difference {difference:+.1f} ps ({port})")
    for note in notes:
        print("  note " + note)
    for miss in misses[:40]:
        print("  MISS " + miss)
    if len(misses) > 40:
        print(f"  and {len(misses) - 40} more")
    print(f"liberty check {args.top} {args.corner}: {'FAIL' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
