#!/usr/bin/env python3
import os
import re
import sys

# The kit models only RVT, so LVT cells get renamed copies, whose shared
# primitives are skipped by the kit's own guards. Every flop output is delayed
# by 10 ps, because the cells have no delay with timing off, and a flop whose
# clock comes through more buffers than its scan link would otherwise take
# the new data in the same time step.
source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)
files = sorted(name for name in os.listdir(source) if re.match(r"asap7sc7p5t_.*_RVT_.*\.v$", name))
if not files:
    sys.exit("cell models: none in %s" % source)
for name in files:
    text = open(os.path.join(source, name)).read()
    text = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", r"buf #(0.01) delayed_\1 (\1,", text) if "SEQ" in name else text
    with open(os.path.join(target, name), "w") as handle:
        handle.write(text)
    lvt = re.sub(r"\b(module\s+\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_L", text)
    with open(os.path.join(target, name.replace("_RVT_", "_LVT_")), "w") as handle:
        handle.write(lvt)
physical = open(os.path.join(source, "empty.v")).read()
with open(os.path.join(target, "physical.v"), "w") as handle:
    handle.write(physical + re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", physical))
print(" ".join(os.path.join(target, name) for name in sorted(os.listdir(target))))
