#!/usr/bin/env python3
# ============================================================================
# swap_to_slvt.py
# DEF copy with a share of its cells swapped to SLVT
# ============================================================================

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: swap_to_slvt.py DEF OUT PERCENT")
source, out, percent = sys.argv[1], sys.argv[2], float(sys.argv[3])

# Every component line whose index falls in the share is swapped, taps and
# fill aside, so the share lands close to PERCENT
component = re.compile(r"^(\s*-\s+\S+\s+)(?!TAPCELL|FILLER|DECAP)(\w+_ASAP7_75t_)(L|R)\b")
inside = False
seen = swapped = 0
with open(source) as reader, open(out, "w") as writer:
    for line in reader:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        match = component.match(line) if inside else None
        if match:
            seen += 1
            if swapped < seen * percent / 100.0:
                line = component.sub(r"\1\2SL", line, count=1)
                swapped += 1
        writer.write(line)
print(f"{out}: {swapped} of {seen} LVT and RVT cells swapped to SLVT")
