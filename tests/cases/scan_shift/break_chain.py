#!/usr/bin/env python3
# Deliberate test faults for the scan shift check, written to a copy of a netlist:
#   cut     the scan input of one flop is left open (a cut chain link)
#   enable  the scan enable of one flop is tied low (the chain is whole but does not shift)
import re
import sys

mode, source, target = sys.argv[1:4]
text = open(source).read()
flops = list(re.finditer(r"\bSDF\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S))
if len(flops) < 2:
    sys.exit("break_chain: no scan flops in %s" % source)
victim = flops[len(flops) // 2]
pin = {"cut": "SI", "enable": "SE"}[mode]
tie = {"cut": "", "enable": "1'b0"}[mode]
body, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, ".%s(%s)" % (pin, tie), victim.group(2))
if count != 1:
    sys.exit("break_chain: %s has no %s pin" % (victim.group(1), pin))
text = text[:victim.start(2)] + body + text[victim.end(2):]
open(target, "w").write(text)
print("break_chain: %s of %s set to '%s'" % (pin, victim.group(1), tie))
