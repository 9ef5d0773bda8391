#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Changed register cones for a functional ECO
# ============================================================================
"""Compares the release's routed netlist with the patched synthesized one, register
by register, and writes the cells that a functional ECO must add to the
routed database as a Tcl list."""

import argparse
import gzip
import hashlib
import re
import subprocess
import sys
import tempfile
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}


def fail(message):
    print(f"eco cones: FAIL, {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w\\$.\[\]]+)\s*;", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        text = Path(path).read_text()
        body = text[text.index(");") + 2:] if "module" in text else text
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = set()
        for kind, msb, lsb, name in PORT.findall(body):
            names = [name] if msb == "" else [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(clean(n) for n in names)
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = clean(name)
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = clean(net)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if self.is_output(master, pin, directions):
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            fail(f"{path}: no cells read")

    @staticmethod
    def is_output(master, pin, directions):
        if master in directions:
            return directions[master].get(pin) == "OUTPUT"
        return pin in OUTPUT_PINS

    @staticmethod
    def is_register(master):
        return master.startswith(("DFF", "SDF"))

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if self.is_register(master)}


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# ---------------------------------------------------------------------------
# Cone signatures
# ---------------------------------------------------------------------------

class Cones:
    """Structural signature of the logic driving a net, down to registers,
    ports, macros and ties, which are named by what they are."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.memo = {}

    def leaf(self, net):
        if re.fullmatch(r"\d+'[bh][01]", net):
            return f"constant {net[-1]}"
        if net in self.netlist.inputs:
            return f"port {net}"
        source = self.netlist.driver.get(net)
        if source is None:
            return f"undriven {net}"
        name, pin = source
        master = self.netlist.cells[name][0]
        if Netlist.is_register(master) or master.startswith("TIE") or "_ASAP7_" not in master:
            kind = "tie" if master.startswith("TIE") else name
            return f"{kind} {master.split('x')[0] if master.startswith('TIE') else ''} {pin}"
        return None

    def signature(self, net):
        stack = [net]
        opened = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hashlib.sha1(leaf.encode()).hexdigest()
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, connections = self.netlist.cells[name]
            inputs = {p: n for p, n in connections.items() if not Netlist.is_output(master, p, self.directions)}
            pending = [n for n in inputs.values() if n not in self.memo]
            if pending:
                if current in opened:
                    fail(f"combinational loop through net {current} ({name})")
                opened.add(current)
                stack.extend(pending)
                continue
            # Drive strength and threshold voltage are left out, so that a resize is no
            # change, and a buffer stands for its input
            function = re.sub(r"x\w+_ASAP7_75t_\w+$", "", master)
            if function in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                self.memo[current] = self.memo[next(iter(inputs.values()))]
                stack.pop()
                continue
            inputs = ",".join(f"{p}={self.memo[n]}" for p, n in sorted(inputs.items()))
            self.memo[current] = hashlib.sha1(f"{function}.{pin}({inputs})".encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def cone(self, net, existing=()):
        """Combinational cells driving a net, down to the leaves or to a net
        of the same structure that the other netlist already has."""
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or self.leaf(current) is not None or self.signature(current) in existing:
                continue
            seen.add(current)
            name, pin = self.netlist.driver[current]
            cells.append(name)
            master, connections = self.netlist.cells[name]
            stack.extend(n for p, n in connections.items() if not Netlist.is_output(master, p, self.directions))
        return list(dict.fromkeys(cells))


# ---------------------------------------------------------------------------
# Cell functions
# ---------------------------------------------------------------------------

def liberty_functions(paths):
    """Boolean function of each output pin, by cell, as written in Liberty."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def expression(text):
    """A Liberty function as a Verilog expression on escaped pin names."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*&+|^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "(":
            inner = either()
            take()
            return f"({inner})"
        if token == "!":
            inner = atom()
            return f"(~{inner})"
        if token in ("0", "1"):
            return f"1'b{token}"
        return f"\\{token} "

    def both():
        result = atom()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {atom()})"
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = f"({result} ^ {both()})"
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    return either()


def wire_name(prefix, net):
    return prefix + "n" + hashlib.sha1(net.encode()).hexdigest()[:12]


def cone_verilog(netlist, cones, functions, net, prefix, leaves):
    """The logic driving a net as Verilog assignments, its leaves named by
    what they are, so that both netlists' cones share them."""
    assigns = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        wire = wire_name(prefix, current)
        leaf = cones.leaf(current)
        if leaf is not None:
            if leaf.startswith("constant"):
                value = "1'b1" if leaf.endswith("1") else "1'b0"
            elif leaf.startswith("tie"):
                value = "1'b1" if "TIEHI" in leaf else "1'b0"
            else:
                value = "leaf_" + hashlib.sha1(leaf.encode()).hexdigest()[:12]
                leaves[value] = leaf
            assigns.append((wire, value))
            continue
        name, pin = netlist.driver[current]
        master, connections = netlist.cells[name]
        inputs = {p: n for p, n in connections.items() if not Netlist.is_output(master, p, cones.directions)}
        text = functions.get(master, {}).get(pin)
        if text is None:
            fail(f"no Liberty function for {master} pin {pin}")
        body = expression(text)
        for p, n in inputs.items():
            body = body.replace(f"\\{p} ", wire_name(prefix, n))
        assigns.append((wire, body))
        stack.extend(inputs.values())
    return [f"  wire {wire};" for wire, _ in assigns] + [f"  assign {wire} = {body};" for wire, body in assigns]


def prove_equal(pairs, release, patched, old_cones, new_cones, functions, work):
    """Proves each pair of nets equal over all values of their shared
    leaves; returns the names whose proof failed or did not finish."""
    failed = []
    for name, old_net, new_net in pairs:
        leaves = {}
        old_lines = cone_verilog(release, old_cones, functions, old_net, "a", leaves)
        new_lines = cone_verilog(patched, new_cones, functions, new_net, "b", leaves)
        ports = sorted(leaves)
        old_top = wire_name("a", old_net)
        new_top = wire_name("b", new_net)
        text = ["module miter(" + ", ".join(ports + ["differ"]) + ");"]
        text += [f"  input {port};" for port in ports]
        text += ["  output differ;"] + old_lines + new_lines
        text += [f"  assign differ = {old_top} ^ {new_top};", "endmodule"]
        source = Path(work) / "miter.v"
        source.write_text("\n".join(text) + "\n")
        result = subprocess.run(["yosys", "-p", f"read_verilog {source}; prep -top miter; "
                                 "sat -prove differ 0 -verify"],
                                capture_output=True, text=True, timeout=600)
        if result.returncode == 0 and "SUCCESS!" in result.stdout:
            continue
        found = "model found" in result.stdout and "FAIL" in result.stdout
        failed.append((name, "differs" if found else "no answer"))
    return failed


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="release's routed netlist")
    parser.add_argument("--patched", required=True, help="patched RTL's synthesized netlist")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the macros and partitions")
    parser.add_argument("--scope", default="", help="prefix of the registers whose logic the patch changes")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--tcl", required=True, help="Tcl list of the cells to add")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    release = Netlist(args.release, directions)
    patched = Netlist(args.patched, directions)
    old_cones = Cones(release, directions)
    new_cones = Cones(patched, directions)

    removed = sorted(release.registers() - patched.registers())
    if removed:
        fail(f"{len(removed)} registers of the release are gone, the first {removed[0]}")
    removed_ports = sorted((release.inputs | release.outputs) - (patched.inputs | patched.outputs))
    if removed_ports:
        fail(f"ports of the release are gone: {' '.join(removed_ports)}")

    # Registers whose data input, and ports whose driver, differ in structure
    changed = []
    candidates = []
    for name in sorted(patched.registers()):
        if name in release.cells and not name.startswith(args.scope):
            continue
        master, connections = patched.cells[name]
        for pin, net in sorted(connections.items()):
            if pin in ("CLK",) or Netlist.is_output(master, pin, directions):
                continue
            new = new_cones.signature(net)
            old = None
            if name in release.cells:
                old_net = release.cells[name][1].get(pin)
                old = old_cones.signature(old_net) if old_net else None
            if new != old:
                changed.append((name, pin, net))
                if old is not None:
                    candidates.append((name, pin, net, release.cells[name][1].get(pin)))
    # Output ports of the release are driven from registers or from logic
    # outside the scope, so only a new port is added
    for port in sorted(patched.outputs - release.outputs):
        changed.append(("", port, port))

    # A register whose input differs in structure only keeps its release
    # cone where the two cones are proved equal for every value of their
    # registers and ports
    functions = liberty_functions(args.liberty)
    same = [(name, old_net, net) for name, pin, net, old_net in candidates]
    with tempfile.TemporaryDirectory() as work:
        outcomes = prove_equal(same, release, patched, old_cones, new_cones, functions, work)
    unproved = {name for name, _ in outcomes}
    undecided = [name for name, outcome in outcomes if outcome != "differs"]
    kept = {name for name, _, _ in same if name not in unproved}
    changed = [entry for entry in changed if entry[0] not in kept]

    new_registers = sorted(patched.registers() - release.registers())
    new_ports = sorted((patched.inputs | patched.outputs) - (release.inputs | release.outputs))

    # Every net of the release by its structure, so that a copied cone stops
    # at logic that the release already has
    existing = {}
    for net in release.driver:
        existing.setdefault(old_cones.signature(net), net)

    cells = []
    for name, pin, net in changed:
        cells.extend(new_cones.cone(net, existing))
    cells = list(dict.fromkeys(cells))

    # Nets inside the copied cones get new names; the others are leaves
    inside = {net for cell in cells for pin, net in patched.cells[cell][1].items()
              if Netlist.is_output(patched.cells[cell][0], pin, directions)}

    def reference(net):
        if net in inside:
            return ["new", net]
        if net in patched.inputs:
            return ["port", net]
        if new_cones.leaf(net) is None and new_cones.signature(net) in existing:
            return ["net", existing[new_cones.signature(net)]]
        if re.fullmatch(r"\d+'[bh][01]", net):
            return ["tie", net[-1]]
        source = patched.driver.get(net)
        if source is None:
            fail(f"net {net} of a copied cone has no driver")
        master = patched.cells[source[0]][0]
        if master.startswith("TIE"):
            return ["tie", "1" if master.startswith("TIEHI") else "0"]
        return ["pin", source[0], source[1]]

    lines = ["# Generated by scripts/eco_cones.py from the release's routed and the patched synthesized netlists"]
    lines.append("set eco_registers {")
    for name in new_registers:
        master, connections = patched.cells[name]
        pins = " ".join(f"{{{pin} {{{' '.join(reference(net)) if not Netlist.is_output(master, pin, directions) else 'out ' + net}}}}}"
                        for pin, net in sorted(connections.items()))
        lines.append(f"  {{{{{name}}} {master} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for cell in cells:
        master, connections = patched.cells[cell]
        pins = " ".join(f"{{{pin} {{{' '.join(reference(net)) if not Netlist.is_output(master, pin, directions) else 'out ' + net}}}}}"
                        for pin, net in sorted(connections.items()))
        lines.append(f"  {{{{{cell}}} {master} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_rewired {")
    for name, pin, net in changed:
        lines.append(f"  {{{{{name}}} {pin} {{{' '.join(reference(net))}}}}}")
    lines.append("}")
    lines.append(f"set eco_new_ports {{{' '.join(new_ports)}}}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    report = [
        f"release registers {len(release.registers())}, patched {len(patched.registers())}",
        f"new registers {len(new_registers)}: {' '.join(new_registers)}",
        f"new ports {len(new_ports)}: {' '.join(new_ports)}",
        f"inputs that differ in structure {len(candidates)}: "
        f"{len(kept)} proved equal and kept, {len(unproved) - len(undecided)} proved to differ, "
        f"{len(undecided)} without an answer and copied",
        f"changed inputs {len(changed)}:",
        *[f"  {name or 'port'} {pin}" for name, pin, _ in changed],
        f"cells in the changed cones {len(cells)}",
    ]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:4] + [report[4].rstrip(':'), report[-1]]))
    print(f"eco cones: PASS, {len(changed)} changed register inputs and ports, {len(cells)} cells to copy")


if __name__ == "__main__":
    main()
