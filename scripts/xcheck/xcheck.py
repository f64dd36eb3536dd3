#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CONTROL = re.compile(r"(_valid|_ready|_credit|^reg_ack|^init_done|^err_inject_used)$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:signed\s*)?(\[[^\]]+\])?\s*([A-Za-z_]\w*)\s*,?\s*(?://.*)?$")


def read_ports(path, top):
    text = open(path).read()
    match = re.search(r"\bmodule\s+%s\b(.*?)\);" % re.escape(top), text, re.S)
    if not match:
        sys.exit("xcheck: module %s not found in %s" % (top, path))
    ports = []
    for line in match.group(1).splitlines():
        found = PORT.match(line)
        if found:
            direction, width, name = found.groups()
            ports.append((direction, width or "", name))
    if not ports:
        sys.exit("xcheck: no ANSI ports of %s in %s" % (top, path))
    return ports


def valid_of(name, outputs):
    if name == "reg_rdata" and "reg_ack" in outputs:
        return "reg_ack"
    for suffix in ("_data", "_set", "_way"):
        if name.endswith(suffix):
            base = name[: -len(suffix)]
            for candidate in (base + "_valid", base.rsplit("_", 1)[0] + "_valid"):
                if candidate in outputs:
                    return candidate
    return None


def write_bench(path, top, ports, imports, clocks, resets, reset_cycles, check_cycles, main_clock, probe):
    outputs = {name for direction, _, name in ports if direction == "output"}
    controls = [name for direction, _, name in ports if direction == "output" and CONTROL.search(name)]
    data = [name for direction, _, name in ports if direction == "output" and name not in controls]
    inputs = [name for direction, _, name in ports if direction == "input" and name not in clocks and name not in resets]
    lines = ["`timescale 1ps/1ps", "module xcheck_bench;"]
    lines += ["  import %s::*;" % package for package in imports]
    lines.append("")
    for direction, width, name in ports:
        lines.append("  logic %s %s;" % (width, name))
    lines += ["", "  %s dut (.*);" % top, ""]

    # clocks
    for name, period in clocks.items():
        half = int(round(period * 1000 / 2))
        lines.append("  initial begin %s = 1'b0; forever #%d %s = ~%s; end" % (name, half, name, name))
    lines.append("")

    # stimulus: every input known, resets asserted, then released between edges
    lines.append("  int cycle = -1;")
    lines.append("  initial begin")
    for name in inputs:
        lines.append("    %s = '0;" % name)
    for name in resets:
        lines.append("    %s = 1'b0;" % name)
    lines.append("    repeat (%d) @(posedge %s);" % (reset_cycles, main_clock))
    lines.append("    @(negedge %s);" % main_clock)
    for name in resets:
        lines.append("    %s = 1'b1;" % name)
    lines.append("    cycle = 0;")
    lines.append("    repeat (%d) @(negedge %s) cycle++;" % (check_cycles, main_clock))
    lines.append("    report();")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")

    # sampling
    monitored = controls + data
    count = len(monitored)
    lines.append("  int unknown_cycles [%d];" % count)
    lines.append("  int first_unknown [%d];" % count)
    lines.append("  int unknown_while_valid [%d];" % count)
    lines.append("  initial foreach (first_unknown[i]) begin first_unknown[i] = -1; unknown_cycles[i] = 0; unknown_while_valid[i] = 0; end")
    lines.append("")
    lines.append("  always @(negedge %s) if (cycle >= 0) begin" % main_clock)
    for index, name in enumerate(monitored):
        valid = valid_of(name, outputs) if name in data else None
        lines.append("    if ($isunknown(%s)) begin" % name)
        lines.append("      unknown_cycles[%d]++;" % index)
        lines.append("      if (first_unknown[%d] < 0) first_unknown[%d] = cycle;" % (index, index))
        if valid:
            lines.append("      if (%s !== 1'b0) unknown_while_valid[%d]++;" % (valid, index))
        lines.append("    end")
    lines.append("  end")
    lines.append("")

    # the initialization must end inside the window, so that idle cycles follow it
    lines.append("  int probe_done = -1;")
    if probe:
        lines.append("  always @(negedge %s) if (cycle >= 0 && probe_done < 0 && &%s === 1'b1) probe_done = cycle;" % (main_clock, probe))
    lines.append("")

    # table
    lines.append("  task automatic report();")
    lines.append("    int failed = 0;")
    for index, name in enumerate(monitored):
        kind = "control" if name in controls else "data"
        valid = (valid_of(name, outputs) if name in data else None) or "-"
        lines.append('    $display("xcheck: %s %s %s %%0d %%0d %%0d", unknown_cycles[%d], first_unknown[%d], unknown_while_valid[%d]);'
                     % (name, kind, valid, index, index, index))
        if kind == "control":
            lines.append("    if (unknown_cycles[%d] > 0) failed++;" % index)
    lines.append('    $display("xcheck: %0d cycles checked after reset, %0d control outputs unknown, probe set at %0d", cycle, failed, probe_done);')
    lines.append("  endtask")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return controls, data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", required=True, help="source that declares the top")
    parser.add_argument("--import", dest="imports", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[], help="NAME=PERIOD_NS, the first is the main clock")
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--cycles", type=int, default=600)
    parser.add_argument("--probe", help="signal that is all ones once initialization has finished")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="hook: LOG FILELIST TOP")
    parser.add_argument("--library", action="append", default=[], help="cell models, never tops")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    clocks = {}
    for item in args.clock:
        name, period = item.split("=")
        clocks[name] = float(period)
    main_clock = args.clock[0].split("=")[0]
    for path in args.files + args.library:
        if not os.path.isfile(path):
            sys.exit("xcheck: missing source %s" % path)

    ports = read_ports(args.ports, args.top)
    bench = os.path.join(args.out, "xcheck_bench.sv")
    controls, data = write_bench(bench, args.top, ports, args.imports, clocks, args.reset,
                                 args.reset_cycles, args.cycles, main_clock, args.probe)
    filelist = os.path.join(args.out, "files.f")
    with open(filelist, "w") as handle:
        for path in args.library:
            handle.write("-v %s\n" % os.path.abspath(path))
        for path in args.files + [bench]:
            handle.write("%s\n" % os.path.abspath(path))

    log = os.path.join(args.out, "sim.log")
    status = subprocess.run(args.simulator.split() + [log, filelist, "xcheck_bench"]).returncode

    # every monitored output must have its row, or the run is not trusted
    rows = {}
    summary = None
    text = open(log, errors="replace").read() if os.path.isfile(log) else ""
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 7 and fields[0] == "xcheck:" and fields[2] in ("control", "data"):
            rows[fields[1]] = fields[2:]
        found = re.match(r"xcheck: (\d+) cycles checked after reset, (\d+) control outputs unknown, probe set at (-?\d+)", line)
        if found:
            summary = tuple(int(value) for value in found.groups())
    missing = [name for name in controls + data if name not in rows]
    report = os.path.join(args.out, "xcheck.rpt")
    with open(report, "w") as handle:
        handle.write("%-22s %-8s %-15s %10s %10s %14s\n" % ("output", "kind", "qualifier", "x_cycles", "first_x", "x_while_valid"))
        for name in controls + data:
            if name in rows:
                handle.write("%-22s %-8s %-15s %10s %10s %14s\n" % tuple([name] + rows[name]))
    print(open(report).read(), end="")

    unknown_controls = [name for name in controls if name in rows and rows[name][2] != "0"]
    unknown_data = [name for name in data if name in rows and rows[name][2] != "0"]
    problems = []
    if status != 0:
        problems.append("simulator exit status %d (see %s)" % (status, log))
        tail = open(log, errors="replace").read().splitlines()[-5:] if os.path.isfile(log) else []
        problems.extend("  " + line for line in tail)
    if summary is None or missing:
        problems.append("run incomplete: %d of %d outputs reported" % (len(rows), len(controls + data)))
    elif summary[0] < args.cycles:
        problems.append("only %d of %d cycles run" % (summary[0], args.cycles))
    elif args.probe and summary[2] < 0:
        problems.append("%s never set, initialization not covered" % args.probe)
    if unknown_controls:
        problems.append("unknown control outputs: %s" % " ".join(unknown_controls))
    print("data outputs unknown after reset: %s" % (" ".join(unknown_data) or "none"))
    if summary and args.probe:
        print("%s set %d cycles after reset" % (args.probe, summary[2]))
    if problems:
        print("xcheck %s: FAIL, %s" % (args.top, "; ".join(problems)))
        return 1
    print("xcheck %s: PASS, %d control outputs known for %d cycles after reset" % (args.top, len(controls), summary[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
