#!/usr/bin/env python3
# ============================================================================
# signoff_summary.py
# One line per level verdict and per project check
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

# Each check's title and the lines that its log must hold, each of the form
# "<start>: PASS|FAIL, <figures>", with the label of their figures
CHECKS = {
    "scan":          ("scan shift",      [("scan shift horntail_slice", "slice"),
                                          ("scan shift horntail", "top")]),
    "reset_x":       ("reset X",         [("rtl reset X", "RTL"), ("netlist reset X", "netlist")]),
    "flat_timing":   ("flat timing",     [("flat timing", "")]),
    "ir_hier":       ("hierarchical IR", [("hierarchical IR", "")]),
    "bump_currents": ("bump currents",   [("bump currents", "")]),
    "vt":            ("SLVT share",      [("SLVT share", "")]),
    "clock_tree":    ("clock tree",      [("clock tree horntail_slice", "slice"),
                                          ("clock tree horntail", "top")]),
    "floorplan":     ("floorplan",       [("floorplan horntail_slice", "slice"),
                                          ("floorplan horntail", "top")]),
}


def exit_status(logs, part):
    path = logs / f"{part}.status"
    if not path.exists():
        return None
    text = path.read_text().strip()
    return int(text) if text.isdigit() else -1


# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

def level_row(logs, level, run, earlier):
    """The sign-off's own verdict, from its verdict line and report.json."""
    status = exit_status(logs, level)
    if status is None and not earlier:
        return level, "not run", "no whole run in this build", False

    report = run / "report.json"
    try:
        content = json.loads(report.read_text())
        verdict = content["verdict"]
    except (OSError, ValueError, KeyError) as error:
        return level, "FAIL", f"no verdict in {report} ({error})", False

    if status is None:
        counts = {}
        for check in content.get("checks", {}).values():
            counts[check.get("status")] = counts.get(check.get("status"), 0) + 1
        figures = ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))
        return level, f"SIGNOFF {verdict}", f"{figures}; earlier run in {run}", verdict == "PASS"

    # Make adds its own error lines after a failed run's verdict
    log = logs / f"{level}.log"
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    verdict_lines = [line for line in lines if line.startswith("SIGNOFF ")]
    if not verdict_lines:
        return level, "FAIL", f"no verdict line in {log} (exit status {status})", False
    line = verdict_lines[-1]
    if line.split()[1] != verdict:
        return level, "FAIL", f"{log} says {line.split()[1]}, {report} says {verdict}", False
    if status != 0 and verdict == "PASS":
        return level, "FAIL", f"exit status {status} with a PASS verdict", False
    figures = line.split(":", 1)[1].strip() if ":" in line else line
    return level, f"SIGNOFF {verdict}", figures, verdict == "PASS"


# ---------------------------------------------------------------------------
# Project checks
# ---------------------------------------------------------------------------

def check_row(logs, part):
    title, names = CHECKS[part]
    status = exit_status(logs, part)
    log = logs / f"{part}.log"
    if status is None or not log.exists():
        return title, "not run", f"no log or exit status in {logs}", False

    text = log.read_text(errors="replace").splitlines()
    verdicts = []
    figures = []
    for start, label in names:
        pattern = re.compile(rf"^{re.escape(start)}: (PASS|FAIL), (.*)$")
        found = [match for match in map(pattern.match, text) if match]
        if not found:
            verdicts.append("missing")
            figures.append(f"no '{start}' line in {log}")
            continue
        verdict, figure = found[-1].groups()
        verdicts.append(verdict)
        figures.append(f"{label} {figure}" if label else figure)

    passed = status == 0 and all(verdict == "PASS" for verdict in verdicts)
    if status != 0 and all(verdict == "PASS" for verdict in verdicts):
        figures.append(f"exit status {status}")
    return title, "pass" if passed else "FAIL", "; ".join(figures), passed


# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--level", action="append", default=[], metavar="NAME=RUN")
    parser.add_argument("--checks", nargs="*", default=[])
    parser.add_argument("--earlier-runs", action="store_true")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    rows = []
    layout = exit_status(args.logs, "layout")
    if layout is not None:
        rows.append(("layout", "pass" if layout == 0 else "FAIL",
                     f"both levels to GDS with the ECO stage, exit status {layout}", layout == 0))
    for entry in args.level:
        level, _, run = entry.partition("=")
        rows.append(level_row(args.logs, level, Path(run), args.earlier_runs))
    for part in args.checks:
        if part not in CHECKS:
            print(f"signoff: FAIL, no summary rule for the check '{part}'")
            sys.exit(1)
        rows.append(check_row(args.logs, part))
    if not rows:
        print("signoff: FAIL, nothing to summarize")
        sys.exit(1)

    failed = [name for name, _, _, passed in rows if not passed]
    lines = [f"{'Item':<16} {'Result':<14} Figures"]
    lines += [f"{name:<16} {result:<14} {figures}" for name, result, figures, _ in rows]
    if failed:
        lines.append(f"signoff: FAIL, {len(failed)} of {len(rows)} items failed: {', '.join(failed)}")
    else:
        lines.append(f"signoff: PASS, {len(rows)} items passed")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"summary: {args.out}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
