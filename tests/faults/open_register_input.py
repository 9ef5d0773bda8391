#!/usr/bin/env python3
# ============================================================================
# open_register_input.py
# Netlist copy with one register's D pin left open
# ============================================================================

import re
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: open_register_input.py NETLIST REGISTER OUT")
netlist, register, out = sys.argv[1:]

# An open D pin floats, so the register loads X at its first clock edge
text = Path(netlist).read_text()
pattern = re.compile(r"(\\" + re.escape(register) + r"\S*\s*\((?:[^;]*?))\.D\(([^()]*)\)", re.S)
text, count = pattern.subn(r"\1.D()", text, count=1)
if count != 1:
    sys.exit(f"no register {register} in {netlist}")
Path(out).write_text(text)
print(f"{out}: D of {register} left open")
