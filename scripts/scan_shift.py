#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain tracing, shift bench and shift judgement
# ============================================================================

import argparse
import json
import random
import re
import sys
from collections import deque
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
PASS_CELL = re.compile(r"^(BUF|INV|HB)")
MARGIN = 200


def fail(message):
    print(f"scan shift: FAIL, {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------------

def clean(name):
    return name.strip().lstrip("\\").strip()


def bit_names(name, declared):
    """Expand a port name to its bits, given its range."""
    if declared is None:
        return [name]
    high, low = declared
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.loads = {}
        self.drivers = {}

    def add_load(self, net, item):
        self.loads.setdefault(net, []).append(item)


def read_modules(path):
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        body = match.group(3)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ("input", "output"):
                declared = re.match(r"(?:input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)", statement, re.S)
                rng = (int(declared.group(1)), int(declared.group(2))) if declared.group(1) else None
                for name in declared.group(3).split(","):
                    bits = bit_names(clean(name), rng)
                    (module.inputs if keyword == "input" else module.outputs).extend(bits)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                lhs, rhs = statement[len("assign"):].split("=", 1)
                module.add_load(clean(rhs), ("assign", clean(lhs), None))
            else:
                head = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not head:
                    fail(f"{path}: cannot read statement '{statement[:80]}'")
                cell, inst, pins = head.group(1), clean(head.group(2)), head.group(3)
                connections = {}
                for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
                    if value.startswith("{"):
                        # Concatenations list the most significant bit first
                        nets = [clean(net) for net in value[1:-1].split(",")]
                        for index, net in enumerate(reversed(nets)):
                            connections[f"{pin}[{index}]"] = net
                    elif clean(value):
                        connections[pin] = clean(value)
                module.instances[inst] = (cell, connections)
        modules[module.name] = module
    return modules


def index_nets(module, port_directions):
    for inst, (cell, connections) in module.instances.items():
        directions = port_directions.get(cell)
        for pin, net in connections.items():
            if directions is not None:
                output = directions.get(pin) == "output"
            else:
                output = pin.split("[")[0] in OUTPUT_PINS
            if output:
                module.drivers[net] = (inst, pin)
            else:
                module.add_load(net, ("pin", inst, pin))
    for port in module.outputs:
        module.add_load(port, ("port", port, None))


# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------

def follow(module, net, block_chains):
    """From a net through buffers, inverters and assigns to the next chain
    stage and to output ports, with the inversions on the way."""
    queue = deque([(net, 0)])
    seen = {net}
    stages = []
    ports = []
    while queue:
        net, inversions = queue.popleft()
        for kind, name, pin in module.loads.get(net, []):
            if kind == "port":
                ports.append((name, inversions))
            elif kind == "assign":
                if name not in seen:
                    seen.add(name)
                    queue.append((name, inversions))
            else:
                cell, connections = module.instances[name]
                if cell.startswith("SDFH") and pin == "SI":
                    stages.append(("flop", name, None, inversions))
                elif cell in block_chains and pin.startswith("scan_in["):
                    stages.append(("block", name, pin, inversions))
                elif PASS_CELL.match(cell) and pin == "A":
                    output = connections.get("Y")
                    if output and output not in seen:
                        seen.add(output)
                        queue.append((output, inversions + cell.startswith("INV")))
    return stages, ports


def trace(module, chain, block_chains):
    start = f"scan_in[{chain}]"
    goal = f"scan_out[{chain}]"
    net = start
    length = 0
    inversions = 0
    visited = set()
    while True:
        stages, ports = follow(module, net, block_chains)
        if len(stages) > 1:
            return None, f"chain {chain}: {len(stages)} next stages after net {net}"
        if not stages:
            reached = [inv for port, inv in ports if port == goal]
            if not reached:
                return None, f"chain {chain}: net {net} reaches no further stage and not {goal}"
            return (length, (inversions + reached[0]) % 2), None
        kind, inst, pin, path_inversions = stages[0]
        if inst in visited:
            return None, f"chain {chain}: loop at {inst}"
        visited.add(inst)
        cell, connections = module.instances[inst]
        if kind == "flop":
            length += 1
            inversions += path_inversions + 1
            net = connections.get("QN")
        else:
            index = int(pin[len("scan_in["):-1])
            block_length, block_parity = block_chains[cell][index]
            length += block_length
            inversions += path_inversions + block_parity
            net = connections.get(f"scan_out[{index}]")
        if net is None:
            return None, f"chain {chain}: {inst} has an open scan output"


def chain_count(module):
    return len([port for port in module.inputs if port.startswith("scan_in[")])


def trace_level(netlist, block_netlist):
    modules = read_modules(netlist)
    block_chains = {}
    directions = {}
    if block_netlist:
        blocks = read_modules(block_netlist)
        for name, block in blocks.items():
            directions[name] = {**{p.split("[")[0]: "input" for p in block.inputs},
                                **{p.split("[")[0]: "output" for p in block.outputs}}
            index_nets(block, directions)
            chains = []
            for chain in range(chain_count(block)):
                result, error = trace(block, chain, {})
                if error:
                    fail(f"{block_netlist}: {error}")
                chains.append(result)
            block_chains[name] = chains
    tops = [module for name, module in modules.items() if name not in block_chains]
    if len(tops) != 1:
        fail(f"{netlist}: expected one top module, found {[module.name for module in tops]}")
    top = tops[0]
    index_nets(top, directions)
    results = []
    for chain in range(chain_count(top)):
        result, error = trace(top, chain, block_chains)
        if error:
            fail(f"{netlist}: {error}")
        results.append(result)
    return top, results


# ---------------------------------------------------------------------------
# Bench
# ---------------------------------------------------------------------------

def port_widths(ports):
    widths = {}
    for port in ports:
        base, _, index = port.partition("[")
        widths[base] = max(widths.get(base, 0), int(index[:-1]) + 1 if index else 1)
    return widths


def write_bench(top, cycles, pattern_file, out):
    inputs = port_widths(top.inputs)
    outputs = port_widths(top.outputs)
    chains = inputs["scan_in"]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, width in inputs.items():
        lines.append(f"  reg  [{width - 1}:0] {name};")
    for name, width in outputs.items():
        lines.append(f"  wire [{width - 1}:0] {name};")
    lines.append(f"  reg  [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("")
    connections = ",\n    ".join(f".{name}({name})" for name in list(inputs) + list(outputs))
    lines.append(f"  {top.name} dut (\n    {connections}\n  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{pattern_file}", pattern);')
    for name, width in inputs.items():
        if name in ("test_mode", "scan_en") or name.endswith("rst_n"):
            value = f"{{{width}{{1'b1}}}}"
        else:
            value = f"{width}'d0"
        lines.append(f"    {name} = {value};")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      #0.5;")
    lines.append('      $display("shift %0d %b", cycle, scan_out);')
    clocks = [name for name in inputs if name.endswith("clk")]
    lines.append("      " + " ".join(f"{clock} = 1'b1;" for clock in clocks))
    lines.append("      #0.5;")
    lines.append("      " + " ".join(f"{clock} = 1'b0;" for clock in clocks))
    lines.append("    end")
    lines.append('    $display("shift done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")


def prepare(args):
    top, chains = trace_level(args.netlist, args.block_netlist)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cycles = max(length for length, _ in chains) + MARGIN
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    pattern_file = (work / "pattern.mem").resolve()
    pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    (work / "chains.json").write_text(json.dumps({"top": top.name, "chains": chains, "pattern": pattern}))
    write_bench(top, cycles, pattern_file, work / "scan_shift_tb.sv")
    files = list(args.models)
    if args.block_netlist:
        files.append(args.block_netlist)
    files += [args.netlist, work / "scan_shift_tb.sv"]
    (work / "files.f").write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    for chain, (length, parity) in enumerate(chains):
        print(f"chain {chain:2d}  {length:5d} flops  {'inverting' if parity else 'true'}")


# ---------------------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------------------

def judge(args):
    expected = json.loads((Path(args.work) / "chains.json").read_text())
    chains = expected["chains"]
    pattern = expected["pattern"]
    log = Path(args.log)
    if not log.exists():
        fail(f"no simulation log {log}")
    samples = {}
    done = False
    for line in log.read_text().splitlines():
        match = re.match(r"shift (\d+) ([01xXzZ]+)$", line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1].lower()
        elif line.strip() == "shift done":
            done = True
    if not done or len(samples) != len(pattern):
        fail(f"{log}: {len(samples)} of {len(pattern)} shift cycles logged, end {'seen' if done else 'missing'}")
    misses = 0
    for chain, (length, parity) in enumerate(chains):
        early = [cycle for cycle in range(length) if samples[cycle][chain] in "01"]
        wrong = [cycle for cycle in range(length, len(pattern))
                 if samples[cycle][chain] != str(pattern[cycle - length][chain] ^ parity)]
        ok = not early and not wrong
        misses += not ok
        note = "" if ok else f", known before cycle {length}: {len(early)}, wrong after: {len(wrong)}"
        if wrong:
            note += f" (first at cycle {wrong[0]}, saw {samples[wrong[0]][chain]})"
        print(f"{'pass' if ok else 'MISS'}  chain {chain:2d}  {length:5d} flops  "
              f"{'inverting' if parity else 'true'}{note}")
    total = sum(length for length, _ in chains)
    status = "PASS" if misses == 0 else "FAIL"
    print(f"scan shift {expected['top']}: {status}, {len(chains) - misses} of {len(chains)} chains "
          f"shift {total} flops with the traced length and parity")
    sys.exit(1 if misses else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--block-netlist")
    first.add_argument("--models", nargs="*", default=[])
    first.add_argument("--work", required=True)
    first.add_argument("--seed", type=int, default=1)
    second = commands.add_parser("judge")
    second.add_argument("--work", required=True)
    second.add_argument("--log", required=True)
    args = parser.parse_args()
    for name in ("netlist", "block_netlist"):
        path = getattr(args, name, None)
        if path and not Path(path).exists():
            fail(f"no netlist {path}")
    prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    main()
