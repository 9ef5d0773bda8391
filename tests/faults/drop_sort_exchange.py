#!/usr/bin/env python3
# ============================================================================
# drop_sort_exchange.py
# Victim selector copy missing one sorting-network exchange
# ============================================================================

import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: drop_sort_exchange.py SELECTOR HIGH,LOW OUT")
selector, pair, out = sys.argv[1:]

# Without the exchange the network leaves some counts unsorted, so a way can
# look as if it had more sharers than it has
high, low = pair.split(",")
line = f"    value = exchange(value, {high}, {low});\n"
text = Path(selector).read_text()
if text.count(line) != 1:
    sys.exit(f"no single exchange of {high} and {low} in {selector}")
Path(out).parent.mkdir(parents=True, exist_ok=True)
Path(out).write_text(text.replace(line, ""))
print(f"{out}: exchange of {high} and {low} removed")
