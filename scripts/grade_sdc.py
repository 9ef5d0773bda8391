#!/usr/bin/env python3
# ============================================================================
# grade_sdc.py
# Speed grade SDC from a released SDC
# ============================================================================

import argparse
import math
import re
import sys
from fractions import Fraction
from pathlib import Path

# Release 1.1's functional core_clk period, in ps
RELEASE_PERIOD = 952
SETUP_UNCERTAINTY = 29

NUMBER = re.compile(r"(?<![\w.\[])\d+(?:\.\d+)?")
SLOT = re.compile(r"<([^<>]*)>")
FILE_NAME = re.compile(r"^(horntail|horntail_slice)_(func|scan_shift|mbist)\.sdc$")

FUNCTIONAL = {"func", "mbist"}
SHIFT = {"scan_shift"}
EVERY_MODE = FUNCTIONAL | SHIFT
TOP = {"horntail"}
SLICE = {"horntail_slice"}
BOTH = TOP | SLICE


# ----------------------------------------------------------------------------
# Number classes
# ----------------------------------------------------------------------------

class Fixed:
    """A number that is not a share of the core period."""

    def derive(self, value, period):
        return value


class Derived:
    """A number computed from the core period and rounded in a given direction."""

    def __init__(self, text, formula, rounding):
        self.text = text
        self.formula = formula
        self.rounding = rounding

    def compute(self, period):
        exact = self.formula(Fraction(period))
        if self.rounding == "up":
            return math.ceil(exact)
        if self.rounding == "down":
            return math.floor(exact)
        if exact.denominator != 1:
            raise ValueError(f"{self.text} is {float(exact)} ps, not a whole number")
        return int(exact)

    def derive(self, value, period):
        if not re.fullmatch(r"\d+", value):
            raise ValueError(f"{value} is not a whole number of ps")
        released = self.compute(RELEASE_PERIOD)
        if int(value) != released:
            raise ValueError(f"{value} is not {self.text} of {RELEASE_PERIOD} ps, which gives {released}")
        return str(self.compute(period))


FIXED = Fixed()
PERIOD = Derived("the core period", lambda period: period, "exact")


def share(percent, rounding):
    # A larger input or output delay is stricter, so a budget rounds up. A
    # smaller max delay is stricter, so a bound rounds down.
    return Derived(f"{percent}% of the core period", lambda period: period * Fraction(percent, 100), rounding)


def left_inside(budget):
    return Derived(f"the core period less {budget} ps outside and {SETUP_UNCERTAINTY} ps uncertainty",
                   lambda period: period - budget - SETUP_UNCERTAINTY, "exact")


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Each rule holds the levels and modes it applies to, a line with <N> for
# every number, <a|b> for alternatives and <...> for any text, and the class
# of each number in order. Whitespace runs count as one space.
RULES = [
    # Clocks
    (BOTH, FUNCTIONAL, "create_clock -name core_clk -period <N> [get_ports core_clk]", [PERIOD]),
    (BOTH, SHIFT, "create_clock -name core_clk -period <N> [get_ports core_clk]", [FIXED]),
    (TOP, EVERY_MODE, "create_clock -name ahb_clk -period <N> [get_ports ahb_clk]", [FIXED]),
    (BOTH, EVERY_MODE, "set_clock_uncertainty -<setup|hold> <N> [get_clocks <core_clk|ahb_clk>]", [FIXED]),

    # Mode, derates, drivers and loads
    (BOTH, EVERY_MODE, "set_case_analysis <N> [get_ports <...>]", [FIXED]),
    (BOTH, EVERY_MODE, "set_timing_derate -<early|late> <N>", [FIXED]),
    (BOTH, EVERY_MODE, "set_timing_derate -cell_delay -<early|late> <N> [get_lib_cells <...>]", [FIXED]),
    (BOTH, EVERY_MODE, "set_load <N> [all_outputs]", [FIXED]),

    # Hold budgets and the fabric clock's ports
    (BOTH, EVERY_MODE, "set_<input|output>_delay {*}$<core|ahb>_edge -min <N> <...>", [FIXED]),
    (TOP, EVERY_MODE, "set_<input|output>_delay {*}$ahb_edge -max <N> <...>", [FIXED]),

    # Top core ports at shares of the period
    (TOP, FUNCTIONAL, "set_<input|output>_delay {*}$core_edge -max <N> $lookup_<inputs|outputs>",
     [share(65, "up")]),
    (TOP, FUNCTIONAL, "set_<input|output>_delay {*}$core_edge -max <N> $channel_<inputs|outputs>",
     [share(50, "up")]),
    (TOP, FUNCTIONAL, "set_<input|output>_delay {*}$core_edge -max <N> $core_test_<inputs|outputs>",
     [share(50, "up")]),

    # Slice budgets, which are the top side's own delays
    (SLICE, FUNCTIONAL, "set_input_delay {*}$core_edge -max <N> $<from_top|from_spine>", [FIXED]),
    (SLICE, FUNCTIONAL, "set_output_delay {*}$core_edge -max <N> $to_top", [FIXED]),
    (SLICE, FUNCTIONAL, "set_input_delay {*}$core_edge -max <N> $test_inputs", [share(50, "up")]),
    (SLICE, FUNCTIONAL, "set_output_delay {*}$core_edge -max <N> [get_ports scan_out]", [share(50, "up")]),

    # Shift ports at half the shift period
    (TOP, SHIFT, "set_<input|output>_delay {*}$core_edge -max <N> $core_<inputs|outputs>", [FIXED]),
    (SLICE, SHIFT, "set_<input|output>_delay {*}$core_edge -max <N> <$inputs|[all_outputs]>", [FIXED]),

    # Reset and crossing bounds of one functional core period, in every mode
    (TOP, EVERY_MODE, "set_max_delay <N> -ignore_clock_latency -from <...>", [share(100, "down")]),

    # Comments
    (TOP, EVERY_MODE, "# ahb_clk: <...>scan chain <N>", [FIXED]),
    (SLICE, FUNCTIONAL, "# From a top register <N> ps clock to output <N>, about <N> um of", [FIXED] * 3),
    (SLICE, FUNCTIONAL, "# buffered wire <N>, clock arrival", [FIXED]),
    (SLICE, FUNCTIONAL, "# offset between the levels <N>", [FIXED]),
    (SLICE, FUNCTIONAL, "# From the spine's north <N> ps clock to output <N>, up to <N> um of", [FIXED] * 3),
    (SLICE, FUNCTIONAL, "# half wire <N>, arrival offset <N>, rounded", [FIXED] * 2),
    (SLICE, FUNCTIONAL, "# To a top register <N> ps about <N> um of wire <N>, result slot", [FIXED] * 3),
    (SLICE, FUNCTIONAL, "# select <N>, setup <N>, arrival", [FIXED] * 2),
    (SLICE, FUNCTIONAL, "# offset <N>, rounded", [FIXED]),
    (SLICE, FUNCTIONAL, "# Test <N> ps half the period", [share(50, "up")]),
    (SLICE, FUNCTIONAL, "# The lane register launches at edge <N> and the entry register captures at", [FIXED]),
    (SLICE, FUNCTIONAL, "# edge <N>, which leaves <N> ps inside for the entry stage. The merge register",
     [FIXED, left_inside(250)]),
    (SLICE, FUNCTIONAL, "# launches the result at edge <N> and the top captures it at edge <N>, which",
     [FIXED] * 2),
    (SLICE, FUNCTIONAL, "# leaves <N> ps for the path to the pin.", [left_inside(380)]),
]


def compile_pattern(text):
    parts = []
    position = 0
    for slot in SLOT.finditer(text):
        parts.append(re.escape(text[position:slot.start()]))
        body = slot.group(1)
        if body == "N":
            parts.append("#")
        elif body == "...":
            parts.append(".*")
        else:
            parts.append("(?:" + "|".join(re.escape(choice) for choice in body.split("|")) + ")")
        position = slot.end()
    parts.append(re.escape(text[position:]))
    return re.compile("".join(parts))


COMPILED = [(levels, modes, compile_pattern(" ".join(text.split())), classes)
            for levels, modes, text, classes in RULES]


# ----------------------------------------------------------------------------
# Translation
# ----------------------------------------------------------------------------

def classify(line, level, mode):
    numbers = list(NUMBER.finditer(line))
    if not numbers:
        return numbers, None
    masked = " ".join(NUMBER.sub("#", line).split())
    for levels, modes, pattern, classes in COMPILED:
        if level in levels and mode in modes and pattern.fullmatch(masked):
            if len(classes) != len(numbers):
                raise ValueError(f"rule for '{masked}' names {len(classes)} numbers, the line has {len(numbers)}")
            return numbers, classes
    return numbers, None


def translate(source, period):
    match = FILE_NAME.match(source.name)
    if not match:
        raise SystemExit(f"{source}: not named LEVEL_MODE.sdc of a known level and mode, nothing written")
    level, mode = match.groups()

    output = []
    errors = []
    for number, line in enumerate(source.read_text().splitlines(keepends=True), start=1):
        try:
            numbers, classes = classify(line, level, mode)
        except ValueError as error:
            errors.append(f"{source}:{number}: {error}")
            continue
        if numbers and classes is None:
            values = ", ".join(found.group() for found in numbers)
            errors.append(f"{source}:{number}: no rule classifies {values} in: {line.strip()}")
            continue

        pieces = []
        position = 0
        for found, kind in zip(numbers, classes or []):
            try:
                value = kind.derive(found.group(), period)
            except ValueError as error:
                errors.append(f"{source}:{number}: {error} in: {line.strip()}")
                value = found.group()
            pieces.append(line[position:found.start()])
            pieces.append(value)
            position = found.end()
        pieces.append(line[position:])
        output.append("".join(pieces))
    return output, errors


def main():
    parser = argparse.ArgumentParser(description="Writes a speed grade's SDC from a released one.")
    parser.add_argument("--period", type=int, required=True, help="functional core_clk period of the grade, in ps")
    parser.add_argument("source", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    if not arguments.source.is_file():
        print(f"{arguments.source}: no such file")
        return 1
    lines, errors = translate(arguments.source, arguments.period)
    if errors:
        for error in errors:
            print(error)
        print(f"{arguments.source}: not derived as above, nothing written")
        return 1

    header = (f"# Generated by scripts/grade_sdc.py from {arguments.source} "
              f"with a core_clk period of {arguments.period} ps\n")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(header + "".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
