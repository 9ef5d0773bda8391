#!/usr/bin/env python3
# ============================================================================
# issue_past_deferred.py
# Bank copy whose lookups issue ahead of ready deferred writes
# ============================================================================

import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: issue_past_deferred.py BANK OUT")
bank, out = sys.argv[1:]

# A lookup issued while a deferred write waits can read the woken group, so
# the next lookup through the compare stage defers elsewhere
line = "  assign lookup_go   = candidate & ~merge_write & ~deferred_ready & ~hold_issue;\n"
text = Path(bank).read_text()
if text.count(line) != 1:
    sys.exit(f"no single issue condition in {bank}")
Path(out).parent.mkdir(parents=True, exist_ok=True)
Path(out).write_text(text.replace(line, line.replace(" & ~deferred_ready", "")))
print(f"{out}: lookups issue ahead of ready deferred writes")
