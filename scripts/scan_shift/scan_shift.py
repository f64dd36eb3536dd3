#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.aliases = {}


def clean_net(text):
    text = " ".join(text.split())
    if text.startswith("\\"):
        name, _, rest = text.partition(" ")
        return name[1:] + rest.replace(" ", "")
    return text.replace(" ", "")


def split_top(text, separator):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return parts


def expand(net_text, width):
    text = net_text.strip()
    if text.startswith("{"):
        bits = []
        for part in split_top(text[1:-1], ","):
            bits.append(clean_net(part))
        return bits
    name = clean_net(text)
    if width == 1:
        return [name]
    return ["%s[%d]" % (name, index) for index in range(width - 1, -1, -1)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1))
            statements = match.group(3).split(";")
            for statement in statements:
                statement = statement.strip()
                declared = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                if declared:
                    kind, high, low, names = declared.groups()
                    if kind != "wire":
                        for name in split_top(names, ","):
                            name = clean_net(name)
                            if high is None:
                                module.ports[name] = (kind, 1, None)
                            else:
                                module.ports[name] = (kind, abs(int(high) - int(low)) + 1, (int(high), int(low)))
                    continue
                assigned = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                if assigned:
                    module.aliases.setdefault(clean_net(assigned.group(2)), []).append(clean_net(assigned.group(1)))
                    continue
                instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if instance:
                    master, name, body = instance.groups()
                    name = name[1:] if name.startswith("\\") else name
                    pins = {}
                    for connection in split_top(body, ","):
                        pin = re.match(r"^\s*\.\s*(\\\S+|\w+)\s*\((.*)\)\s*$", connection, re.S)
                        if pin:
                            pin_name = pin.group(1).lstrip("\\")
                            pins[pin_name] = pin.group(2)
                    module.instances[name] = (master, pins)
            modules[module.name] = module
    return modules


def connect(modules):
    for module in modules.values():
        for name, (master, pins) in module.instances.items():
            resolved = {}
            for pin, text in pins.items():
                if not text.strip():
                    continue
                if master in modules and pin in modules[master].ports:
                    kind, width, bounds = modules[master].ports[pin]
                    bits = expand(text, width)
                    if bounds is None:
                        resolved[pin] = bits[0]
                    else:
                        high, low = bounds
                        step = -1 if high >= low else 1
                        for offset, bit in enumerate(bits):
                            resolved["%s[%d]" % (pin, high + step * offset)] = bit
                else:
                    resolved[pin] = clean_net(text)
            module.instances[name] = (master, resolved)
            for pin, net in resolved.items():
                module.loads.setdefault(net, []).append((name, pin))


def port_bits(module, name):
    kind, width, bounds = module.ports[name]
    if bounds is None:
        return [name]
    high, low = bounds
    return ["%s[%d]" % (name, index) for index in range(min(high, low), max(high, low) + 1)]


def next_hops(module, modules, net, outputs):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    hops, stack, seen = [], [(net, 0)], set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            hops.append(("port", net, parity))
        for alias in module.aliases.get(net, []):
            stack.append((alias, parity))
        for name, pin in module.loads.get(net, []):
            master, pins = module.instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                hops.append(("flop", name, parity))
            elif master in modules and pin.startswith("scan_in["):
                hops.append(("block", (name, pin), parity))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins:
                stack.append((pins["Y"], parity ^ (1 if INVERTER.match(master) else 0)))
    return hops


def trace(module, modules, index, cache):
    key = (module.name, index)
    if key in cache:
        return cache[key]
    outputs = set(port_bits(module, "scan_out"))
    net = "scan_in[%d]" % index
    flops, parity, links = [], 0, []
    while True:
        hops = next_hops(module, modules, net, outputs)
        if len(hops) != 1:
            described = ", ".join("%s %s" % (kind, target) for kind, target, _ in hops) or "nothing"
            raise ValueError("%s chain %d: net %s reaches %s after %d flops" % (module.name, index, net, described, len(flops)))
        kind, target, delta = hops[0]
        parity ^= delta
        if kind == "port":
            if target != "scan_out[%d]" % index:
                raise ValueError("%s chain %d ends at %s" % (module.name, index, target))
            break
        if kind == "flop":
            flops.append(target)
            parity ^= 1
            if len(flops) > 1000000:
                raise ValueError("%s chain %d loops" % (module.name, index))
            net = module.instances[target][1].get("QN")
            if net is None:
                raise ValueError("%s chain %d: %s has no QN" % (module.name, index, target))
        else:
            name, pin = target
            master, pins = module.instances[name]
            inner = int(pin[len("scan_in["):-1])
            count, inner_parity, inner_flops = trace(modules[master], modules, inner, cache)
            flops.extend("%s/%s" % (name, flop) for flop in inner_flops)
            parity ^= inner_parity
            net = pins.get("scan_out[%d]" % inner)
            if net is None:
                raise ValueError("%s chain %d: %s has no scan_out[%d]" % (module.name, index, name, inner))
    cache[key] = (len(flops), parity, flops)
    return cache[key]


def stimulus(longest):
    # 0011 through the whole chain, then a walking one behind a chain of zeros,
    # so that the one is the last marker to leave any chain
    flush = [0, 0, 1, 1] * ((longest + 8) // 4 + 1)
    walk_at = len(flush) + longest + 8
    bits = flush + [0] * (longest + 8) + [1] + [0] * (longest + 8)
    return bits, walk_at


def write_bench(path, top, module, bits, clocks, period_ps):
    inputs = [name for name, (kind, _, _) in module.ports.items() if kind == "input"]
    half = period_ps // 2
    lines = ["`timescale 1ps/1ps", "module scan_bench;"]
    for name, (kind, width, bounds) in module.ports.items():
        vector = "" if bounds is None else "[%d:%d]" % bounds
        lines.append("  logic %s %s;" % (vector, name))
    chains = module.ports["scan_out"][1]
    lines += ["", "  %s dut (.*);" % top, ""]
    lines.append("  localparam int CYCLES = %d;" % len(bits))
    lines.append("  localparam bit [CYCLES-1:0] PATTERN = %d'b%s;" % (len(bits), "".join(str(bit) for bit in reversed(bits))))
    lines.append("  string seen [%d];" % chains)
    lines.append("")
    for name in clocks:
        lines.append("  initial begin %s = 1'b0; forever #%d %s = ~%s; end" % (name, half, name, name))
    lines.append("")
    lines.append("  initial begin")
    for name in inputs:
        if name in clocks:
            continue
        if name in ("scan_en", "test_mode") or name.endswith("rst_n"):
            lines.append("    %s = '1;" % name)
        else:
            lines.append("    %s = '0;" % name)
    lines.append("    foreach (seen[k]) seen[k] = \"\";")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      @(negedge %s);" % clocks[0])
    lines.append("      for (int k = 0; k < %d; k++) begin" % chains)
    lines.append("        case (scan_out[k])")
    lines.append("          1'b0: seen[k] = {seen[k], \"0\"};")
    lines.append("          1'b1: seen[k] = {seen[k], \"1\"};")
    lines.append("          1'bz: seen[k] = {seen[k], \"z\"};")
    lines.append("          default: seen[k] = {seen[k], \"x\"};")
    lines.append("        endcase")
    lines.append("      end")
    lines.append("      scan_in = {%d{PATTERN[cycle]}};" % chains)
    lines.append("    end")
    lines.append("    foreach (seen[k]) $display(\"scan: chain %0d %s\", k, seen[k]);")
    lines.append("    $display(\"scan: %0d cycles shifted\", CYCLES);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level first, then its blocks")
    parser.add_argument("--library", action="append", default=[], help="cell and macro models, files or folders")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--period", type=int, default=10000, help="shift clock period in ps")
    parser.add_argument("--simulator", required=True, help="hook: LOG FILELIST TOP")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    libraries = []
    for path in args.library:
        if os.path.isdir(path):
            libraries += sorted(os.path.join(path, name) for name in os.listdir(path) if name.endswith(".v"))
        else:
            libraries.append(path)
    args.library = libraries
    for path in args.netlist + args.library:
        if not os.path.isfile(path):
            sys.exit("scan shift: missing %s" % path)

    # chains from the netlist
    start = time.time()
    modules = read_netlists(args.netlist)
    connect(modules)
    if args.top not in modules:
        sys.exit("scan shift: no module %s in %s" % (args.top, args.netlist[0]))
    module = modules[args.top]
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        sys.exit("scan shift: %s has no scan_in or scan_out" % args.top)
    chains = module.ports["scan_out"][1]
    cache, traced, problems = {}, {}, []
    for index in range(chains):
        try:
            traced[index] = trace(module, modules, index, cache)
        except ValueError as error:
            problems.append(str(error))

    # every scan flop of every level on exactly one chain
    on_chain = {}
    for count, parity, flops in traced.values():
        for flop in flops:
            on_chain[flop] = on_chain.get(flop, 0) + 1
    twice = [flop for flop, seen in on_chain.items() if seen > 1]
    if twice:
        problems.append("%d flops on more than one chain, first %s" % (len(twice), twice[0]))
    levels = [(args.top, "")]
    scan_flops, plain_flops, unchained = 0, [], []
    while levels:
        name, prefix = levels.pop()
        for instance, (master, _) in modules[name].instances.items():
            if master in modules:
                levels.append((master, prefix + instance + "/"))
            elif SCAN_FLOP.match(master):
                scan_flops += 1
                if prefix + instance not in on_chain:
                    unchained.append(prefix + instance)
            elif re.match(r"^DFF|^DHL|^DLL", master):
                plain_flops.append(prefix + instance)
    if unchained:
        problems.append("%d scan flops on no chain, first %s" % (len(unchained), unchained[0]))
    print("scan shift %s: %d chains, %d scan flops, %d flops without scan, netlist read in %.1f s"
          % (args.top, chains, scan_flops, len(plain_flops), time.time() - start))
    for flop in plain_flops[:10]:
        print("  without scan: %s" % flop)

    # shift
    longest = max([count for count, _, _ in traced.values()] + [1])
    bits, walk_at = stimulus(longest)
    bench = os.path.join(args.out, "scan_bench.sv")
    write_bench(bench, args.top, module, bits, args.clock or ["core_clk"], args.period)
    filelist = os.path.join(args.out, "files.f")
    with open(filelist, "w") as handle:
        for path in args.library:
            handle.write("-v %s\n" % os.path.abspath(path))
        for path in args.netlist[1:] + args.netlist[:1] + [bench]:
            handle.write("%s\n" % os.path.abspath(path))
    log = os.path.join(args.out, "sim.log")
    start = time.time()
    status = subprocess.run(args.simulator.split() + [log, filelist, "scan_bench"]).returncode
    elapsed = time.time() - start
    if status != 0:
        problems.append("simulator exit status %d (see %s)" % (status, log))
        tail = open(log, errors="replace").read().splitlines()[-5:] if os.path.isfile(log) else []
        problems.extend("  " + line for line in tail)

    seen, finished = {}, False
    text = open(log, errors="replace").read() if os.path.isfile(log) else ""
    for line in text.splitlines():
        found = re.match(r"^scan: chain (\d+) ([01xz]*)$", line)
        if found:
            seen[int(found.group(1))] = found.group(2)
        if re.match(r"^scan: %d cycles shifted$" % len(bits), line):
            finished = True
    if not finished or len(seen) != chains:
        problems.append("run incomplete: %d of %d chains reported" % (len(seen), chains))

    # compare: the bit driven in cycle n leaves in cycle n + length, inverted by parity
    rows = []
    for index in range(chains):
        count, parity, _ = traced.get(index, (None, 0, []))
        output = seen.get(index, "")
        measured = "-"
        if len(output) == len(bits):
            marker = str(1 ^ parity)
            last = output.rfind(marker)
            if last >= walk_at:
                measured = str(last - walk_at)
        errors = 0
        if count is None:
            verdict = "no trace"
        elif len(output) != len(bits):
            verdict = "not run"
        else:
            for cycle in range(count, len(bits)):
                if output[cycle] != str(bits[cycle - count] ^ parity):
                    errors += 1
            verdict = "ok" if errors == 0 and measured == str(count) else "FAIL"
        if verdict != "ok":
            problems.append("chain %d: %s" % (index, verdict))
        rows.append((index, "-" if count is None else count, measured, "inverting" if parity else "same",
                     errors, verdict))

    report = os.path.join(args.out, "scan_shift.rpt")
    with open(report, "w") as handle:
        handle.write("%-6s %8s %9s %10s %11s %8s\n" % ("chain", "flops", "measured", "polarity", "bit_errors", "result"))
        for row in rows:
            handle.write("%-6s %8s %9s %10s %11s %8s\n" % row)
    print(open(report).read(), end="")
    print("simulation of %d shift cycles took %.0f s" % (len(bits), elapsed))
    for problem in problems[:20]:
        print("  " + problem)
    if problems:
        print("scan shift %s: FAIL, %d problems" % (args.top, len(problems)))
        return 1
    print("scan shift %s: PASS, %d chains of %d flops in all shift the pattern intact"
          % (args.top, chains, sum(count for count, _, _ in traced.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
