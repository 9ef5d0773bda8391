#!/usr/bin/env python3
# ============================================================================
# short_mbist_flush.py
# MBIST controller copy whose flush after the march is shortened
# ============================================================================

import re
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: short_mbist_flush.py CONTROLLER CYCLES OUT")
controller, cycles, out = sys.argv[1:]

# The flush counts up to 7 from the value loaded as the march ends, so a
# start of 8 - CYCLES leaves CYCLES flush cycles
start = 8 - int(cycles)
if not 1 <= start <= 7:
    sys.exit(f"flush of {cycles} cycles cannot be made")
text = Path(controller).read_text()
pattern = re.compile(r"(state_next = TEST_FLUSH;\s*wait_next\s*=\s*)'0;")
text, count = pattern.subn(rf"\g<1>3'd{start};", text)
if count != 1:
    sys.exit(f"no flush entry in {controller}")
Path(out).parent.mkdir(parents=True, exist_ok=True)
Path(out).write_text(text)
print(f"{out}: flush of {cycles} cycles")
