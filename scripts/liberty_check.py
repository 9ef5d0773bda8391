#!/usr/bin/env python3
# ============================================================================
# liberty_check.py
# Slice Liberty view against its own layout's timing
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ARC = re.compile(r"^arc (setup|hold|output_max|output_min) (\S+) (rise|fall) (none|-?[0-9.]+)$")


def fail(name, message):
    print(f"liberty view {name}: FAIL, {message}")
    sys.exit(1)


def write_wrapper(netlist, path, name):
    """A top that holds one instance of the view, with the netlist's ports."""
    text = netlist.read_text()
    header = re.search(r"^module\s+horntail_slice\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail(name, f"{netlist}: no module horntail_slice")
    ports = [port.strip() for port in header.group(1).split(",")]
    declarations = []
    for line in text[header.end():].splitlines():
        line = line.strip()
        if line.startswith(("input", "output")):
            declarations.append(line)
        elif line and declarations:
            break
    if len(declarations) != len(ports):
        fail(name, f"{netlist}: {len(ports)} ports but {len(declarations)} declarations")
    connections = ", ".join(f".{port}({port})" for port in ports)
    path.write_text("\n".join([f"module liberty_check_top ({', '.join(ports)});", *declarations,
                               f"horntail_slice u_view ({connections});", "endmodule", ""]))


def run_side(name, side, environment, work, args):
    log = work / f"{side}.log"
    command = [args.timer, "-no_init", "-exit", "-threads", str(args.threads), str(HERE / "liberty_check.tcl")]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env={**os.environ, "SIDE": side, **environment},
                                    stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except FileNotFoundError:
        fail(name, f"no timer {args.timer}")
    except subprocess.TimeoutExpired:
        fail(name, f"the {side} side ran past {args.timeout} s ({log})")
    arcs = {}
    expected = None
    for line in log.read_text().splitlines():
        if line.startswith(("Error", "[ERROR")):
            fail(name, f"{side} side: {line} ({log})")
        if line.startswith("arcs "):
            expected = int(line.split()[1])
        elif line.startswith("arc "):
            match = ARC.match(line)
            if not match:
                fail(name, f"{side} side: cannot read '{line}' ({log})")
            kind, port, edge, value = match.groups()
            arcs[kind, port, edge] = None if value == "none" else float(value)
    if status != 0 or expected is None:
        fail(name, f"the {side} side stopped with status {status} ({log})")
    if expected != len(arcs) or not arcs:
        fail(name, f"{side} side gave {len(arcs)} of {expected} arcs ({log})")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=("slow", "typ", "fast"),
                        help="corner of the layout's timing")
    parser.add_argument("--view", required=True, type=Path, help="Liberty view to check")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--spef", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--optimism-ps", type=float, default=2.0,
                        help="largest amount by which a view arc may ask less than the layout")
    parser.add_argument("--pessimism-ps", type=float, default=29.0,
                        help="largest amount by which a view arc may ask more than the layout")
    parser.add_argument("--load-ff", type=float, default=10.0, help="load on every output")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each side")
    parser.add_argument("--show", type=int, default=8, help="largest differences listed")
    args = parser.parse_args()

    name = f"{args.view.name} at {args.corner}"
    for path in (args.view, args.netlist, args.spef):
        if not path.exists():
            fail(name, f"missing {path}")
    args.work.mkdir(parents=True, exist_ok=True)
    wrapper = args.work / "wrapper.v"
    write_wrapper(args.netlist, wrapper, name)

    common = {"LOAD_FF": str(args.load_ff)}
    layout = run_side(name, "layout", {**common, "CORNER": args.corner, "FLOW_HOME": args.flow_home,
                                       "NETLIST": str(args.netlist), "SPEF": str(args.spef)}, args.work, args)
    view = run_side(name, "view", {**common, "VIEW": str(args.view), "WRAPPER": str(wrapper)}, args.work, args)

    # ---- Comparison ------------------------------------------------------
    # A view arc is optimistic when it asks less of the top than the layout
    # does: a smaller setup or hold time, an earlier latest output or a later
    # earliest output.
    if set(layout) != set(view):
        fail(name, f"the sides name different arcs, {len(set(layout) ^ set(view))} apart")
    compared = []
    untimed = 0
    one_sided = []
    for key in sorted(layout):
        ours, theirs = layout[key], view[key]
        if ours is None and theirs is None:
            untimed += 1
        elif ours is None or theirs is None:
            one_sided.append(key)
        else:
            optimism = theirs - ours if key[0] == "output_min" else ours - theirs
            compared.append((optimism, key, ours, theirs))
    if not compared:
        fail(name, "no arc is timed on both sides")

    compared.sort(key=lambda item: -abs(item[0]))
    print(f"{'Arc':10} {'Port':28} {'Edge':4} {'Layout (ps)':>11} {'View (ps)':>10} {'Optimism (ps)':>13}")
    for optimism, (kind, port, edge), ours, theirs in compared[:args.show]:
        print(f"{kind:10} {port:28} {edge:4} {ours:11.2f} {theirs:10.2f} {optimism:13.2f}")
    for kind, port, edge in one_sided[:args.show]:
        side = "view" if layout[kind, port, edge] is None else "layout"
        print(f"{kind:10} {port:28} {edge:4} timed only in the {side}")

    def describe(item):
        optimism, (kind, port, edge), ours, theirs = item
        return f"{kind} {port} {edge}, layout {ours:.2f} ps, view {theirs:.2f} ps"

    most_optimistic = max(compared, key=lambda item: item[0])
    most_pessimistic = min(compared, key=lambda item: item[0])
    ports = len({port for _, port, _ in layout})
    summary = (f"{len(compared)} arcs of {ports} ports; most optimistic {most_optimistic[0]:+.2f} ps "
               f"({describe(most_optimistic)}) against {args.optimism_ps:g} ps, most pessimistic "
               f"{-most_pessimistic[0]:.2f} ps ({describe(most_pessimistic)}) against {args.pessimism_ps:g} ps; "
               f"{untimed} untimed in both")
    if one_sided:
        fail(name, f"{len(one_sided)} arcs timed on one side only; {summary}")
    if most_optimistic[0] > args.optimism_ps or -most_pessimistic[0] > args.pessimism_ps:
        fail(name, summary)
    print(f"liberty view {name}: PASS, {summary}")


if __name__ == "__main__":
    main()
