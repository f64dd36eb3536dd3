#!/usr/bin/env python3
"""Copies a Liberty file and notes in its header which run made it.

The note goes in a comment below the writer's first line and in the library's
comment attribute, since the writer has no option for either.
"""

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: handoff_note.py SOURCE TARGET NOTE")
source, target, note = sys.argv[1:]
note = note.replace('"', "'").replace("*/", "* /")
lines = open(source).read().split("\n")
library = next((index for index, line in enumerate(lines) if re.match(r"\s*library\s*\(", line)), None)
if library is None:
    sys.exit(f"handoff_note: {source} holds no library group")
lines.insert(library, f"/* {note} */")
for index in range(library + 1, min(library + 6, len(lines))):
    if re.match(r'\s*comment\s*:\s*"[^"]*"\s*;', lines[index]):
        lines[index] = re.sub(r'"[^"]*"', f'"{note}"', lines[index])
        break
else:
    lines.insert(library + 2, f'  comment : "{note}";')
open(target, "w").write("\n".join(lines))
