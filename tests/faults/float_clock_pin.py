#!/usr/bin/env python3
# ============================================================================
# float_clock_pin.py
# DEF copy with one register taken off a clock net: the clock's port net or,
# after the tree, one of its tree nets (named ..._CLOCK)
# ============================================================================

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: float_clock_pin.py DEF OUT CLOCK_NET")
source, out, clock = sys.argv[1:]

# Only the NETS section is searched, where a net's statement starts with
# "- NAME" and runs to its semicolon
net_start = re.compile(r"^\s*-\s+(\S+)\s")


def on_clock(name):
    return name == clock or name.endswith("_" + clock)


connection = re.compile(r"\(\s*(\S+)\s+CLK\s*\)\s*")
state = "before"
removed = None
with open(source) as reader, open(out, "w") as writer:
    for line in reader:
        if line.startswith("NETS"):
            state = "nets"
        elif state == "nets" and removed is None and net_start.match(line) \
                and on_clock(net_start.match(line).group(1)):
            state = "net"
        if state == "net" and removed is None:
            match = connection.search(line)
            if match:
                removed = match.group(1)
                line = line[:match.start()] + line[match.end():]
        if state == "net" and ";" in line:
            state = "after" if removed is not None else "nets"
        writer.write(line)
if removed is None:
    sys.exit(f"no CLK pin on net {clock} in {source}")
print(f"{out}: CLK of {removed} taken off a net of {clock}")
