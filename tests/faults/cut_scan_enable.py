#!/usr/bin/env python3
# ============================================================================
# cut_scan_enable.py
# Netlist copy with one scan flop's SE tied low
# ============================================================================

import re
import sys
from pathlib import Path

if len(sys.argv) not in (3, 4):
    sys.exit("usage: cut_scan_enable.py NETLIST OUT [NTH]")
netlist, out = sys.argv[1:3]
nth = int(sys.argv[3]) if len(sys.argv) == 4 else 100

# The flop then captures its functional input during shift, which the
# chain's structure does not show
text = Path(netlist).read_text()
flops = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w+\s+(\\\S+\s|\S+)\s*\([^;]*?\.SE\(([^()]*)\)", text, re.S))
if len(flops) <= nth:
    sys.exit(f"fewer than {nth + 1} scan flops in {netlist}")
flop = flops[nth]
start, end = flop.span(2)
Path(out).write_text(text[:start] + "1'b0" + text[end:])
print(f"{out}: SE of {flop.group(1).strip()} tied low")
