#!/usr/bin/env python3
# ============================================================================
# check_pins.py
# Pins of a layout against the release's
# ============================================================================

import argparse
import sys
from decimal import Decimal, InvalidOperation
from fractions import Fraction
from pathlib import Path


class ParseError(Exception):
    pass


def number(text, where):
    try:
        return Fraction(Decimal(text))
    except (InvalidOperation, ValueError):
        raise ParseError(f"{where}: '{text}' is not a number") from None


def microns(value):
    text = f"{float(value):.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

LEF_HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID", "CLEARANCEMEASURE"}


def lef_tokens(path):
    tokens = []
    with open(path) as file:
        for line in file:
            line = line.split("#", 1)[0]
            tokens.extend(line.replace(";", " ; ").split())
    return tokens


def read_lef(path):
    """Pins of every macro: {name: tuple of ports}, each port a sorted tuple of shapes."""
    tokens = lef_tokens(path)
    position = 0
    macros = {}

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"{path}: ends inside a statement")
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while (word := take()) != ";":
            words.append(word)
        return words

    while position < len(tokens):
        keyword = take()
        if keyword in LEF_HEADER:
            statement()
        elif keyword == "UNITS":
            while take() != "END":
                pass
            if take() != "UNITS":
                raise ParseError(f"{path}: UNITS block not closed")
        elif keyword == "END" and position < len(tokens) and tokens[position] == "LIBRARY":
            take()
        elif keyword == "MACRO":
            name = take()
            macros[name] = read_macro(path, name, take, statement)
        else:
            raise ParseError(f"{path}: cannot parse '{keyword}' outside a macro")
    if not macros:
        raise ParseError(f"{path}: no MACRO")
    return macros


def read_macro(path, macro, take, statement):
    pins = {}
    while True:
        keyword = take()
        if keyword == "END":
            if take() != macro:
                raise ParseError(f"{path}: macro {macro} closed by another name")
            return pins
        if keyword == "PIN":
            name = take()
            pins[name] = read_lef_pin(path, name, take, statement)
        elif keyword == "OBS":
            while take() != "END":
                pass
        elif keyword in {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "PROPERTY", "EEQ", "LEQ"}:
            statement()
        else:
            raise ParseError(f"{path}: cannot parse '{keyword}' in macro {macro}")


def read_lef_pin(path, pin, take, statement):
    ports = []
    while True:
        keyword = take()
        if keyword == "END":
            if take() != pin:
                raise ParseError(f"{path}: pin {pin} closed by another name")
            return tuple(sorted(ports))
        if keyword == "PORT":
            ports.append(read_lef_port(path, pin, take, statement))
        else:
            statement()


def read_lef_port(path, pin, take, statement):
    where = f"{path}: pin {pin}"
    shapes = []
    layer = None
    while True:
        keyword = take()
        if keyword == "END":
            return tuple(sorted(shapes))
        words = statement()
        if keyword == "LAYER":
            layer = words[0]
        elif keyword in {"RECT", "POLYGON"}:
            if words[:1] == ["MASK"]:
                words = words[2:]
            if layer is None:
                raise ParseError(f"{where}: {keyword} before any LAYER")
            points = tuple(number(word, where) for word in words)
            if (keyword == "RECT" and len(points) != 4) or len(points) % 2:
                raise ParseError(f"{where}: {keyword} with {len(points)} coordinates")
            shapes.append((layer, keyword, points))
        elif keyword == "VIA":
            if words[:1] == ["MASK"]:
                words = words[2:]
            shapes.append(("VIA", words[2], tuple(number(word, where) for word in words[:2])))
        elif keyword == "CLASS":
            continue
        else:
            raise ParseError(f"{where}: cannot parse '{keyword}' in a port")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

PIN_ATTRIBUTES = {"NET": 1, "DIRECTION": 1, "USE": 1, "NETEXPR": 1, "SUPPLYSENSITIVITY": 1,
                  "GROUNDSENSITIVITY": 1, "SPECIAL": 0, "ANTENNAMODEL": 1,
                  "ANTENNAPINPARTIALMETALAREA": 1, "ANTENNAPINPARTIALMETALSIDEAREA": 1,
                  "ANTENNAPINPARTIALCUTAREA": 1, "ANTENNAPINDIFFAREA": 1, "ANTENNAPINGATEAREA": 1,
                  "ANTENNAPINMAXAREACAR": 1, "ANTENNAPINMAXSIDEAREACAR": 1, "ANTENNAPINMAXCUTCAR": 1}


def read_def(path):
    """Pins of the design: {name: tuple of ports}, each port its shapes and placement."""
    design = None
    units = None
    section = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "PINS" and section is None:
                section = []
            elif words[:2] == ["END", "PINS"]:
                break
            elif section is not None:
                section.extend(line.split("#", 1)[0].replace(";", " ; ").split())
    if design is None or units is None:
        raise ParseError(f"{path}: no DESIGN or no UNITS DISTANCE MICRONS")
    if section is None:
        raise ParseError(f"{path}: no PINS section")

    pins = {}
    statements = []
    current = []
    for word in section:
        if word == ";":
            statements.append(current)
            current = []
        else:
            current.append(word)
    if current:
        raise ParseError(f"{path}: PINS section ends inside a statement")
    for words in statements:
        if len(words) < 2 or words[0] != "-":
            raise ParseError(f"{path}: cannot parse pin statement '{' '.join(words[:6])}'")
        pins[words[1]] = read_def_pin(path, words[1], words[2:], units)
    return design, pins


def read_def_pin(path, pin, words, units):
    where = f"{path}: pin {pin}"
    ports = []
    shapes = []
    placement = ()
    position = 0

    def point():
        nonlocal position
        if words[position:position + 1] != ["("] or words[position + 3:position + 4] != [")"]:
            raise ParseError(f"{where}: expected a point at '{' '.join(words[position:position + 4])}'")
        x, y = (number(word, where) / units for word in words[position + 1:position + 3])
        position += 4
        return x, y

    def close_port():
        if shapes or placement:
            ports.append((tuple(sorted(shapes)), placement))

    while position < len(words):
        if words[position] != "+":
            raise ParseError(f"{where}: cannot parse '{words[position]}'")
        keyword = words[position + 1] if position + 1 < len(words) else ""
        position += 2
        if keyword == "PORT":
            close_port()
            shapes, placement = [], ()
        elif keyword in {"LAYER", "POLYGON"}:
            layer = words[position]
            position += 1
            while words[position:position + 1] and words[position] in {"MASK", "SPACING", "DESIGNRULEWIDTH"}:
                position += 2
            points = []
            while words[position:position + 1] == ["("]:
                points.extend(point())
            if (keyword == "LAYER" and len(points) != 4) or len(points) < 4:
                raise ParseError(f"{where}: {keyword} {layer} with {len(points) // 2} points")
            shapes.append((layer, keyword, tuple(points)))
        elif keyword == "VIA":
            name = words[position]
            position += 1
            if words[position:position + 1] == ["MASK"]:
                position += 2
            shapes.append(("VIA", name, point()))
        elif keyword in {"PLACED", "FIXED", "COVER"}:
            x, y = point()
            placement = (x, y, words[position])
            position += 1
        elif keyword in PIN_ATTRIBUTES:
            position += PIN_ATTRIBUTES[keyword]
            if keyword.startswith("ANTENNAPIN") and words[position:position + 1] == ["LAYER"]:
                position += 2
        else:
            raise ParseError(f"{where}: cannot parse '+ {keyword}'")
    close_port()
    if not ports:
        raise ParseError(f"{where}: no shape and no placement")
    return tuple(sorted(ports))


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def describe_lef(ports):
    parts = []
    for port in ports:
        for layer, kind, points in port:
            parts.append(f"{layer} {kind.lower()} ({' '.join(microns(value) for value in points)})")
    return "; ".join(parts[:2]) + (f" and {len(parts) - 2} more shapes" if len(parts) > 2 else "")


def describe_def(ports):
    parts = []
    for shapes, placement in ports:
        where = f" at ({microns(placement[0])}, {microns(placement[1])}) {placement[2]}" if placement else ""
        shown = ", ".join(f"{layer} ({' '.join(microns(value) for value in points)})"
                          for layer, _, points in shapes[:2])
        more = f" and {len(shapes) - 2} more shapes" if len(shapes) > 2 else ""
        parts.append(f"{shown}{more}{where}")
    return "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Compares the pins of a layout with the release's.")
    parser.add_argument("--level", help="name in the verdict (default: the macro or design name)")
    parser.add_argument("release", type=Path, help="LEF or DEF of the release")
    parser.add_argument("layout", type=Path, help="LEF or DEF of the layout to check, of the same kind")
    arguments = parser.parse_args()

    level = arguments.level or arguments.release.name
    for path in (arguments.release, arguments.layout):
        if not path.is_file():
            print(f"pins {level}: FAIL, no file {path}")
            return 1
    kinds = {path.suffix.lower() for path in (arguments.release, arguments.layout)}
    if len(kinds) != 1 or kinds - {".lef", ".def"}:
        print(f"pins {level}: FAIL, the inputs must be two LEF or two DEF files")
        return 1

    try:
        if kinds == {".lef"}:
            release_macros, layout_macros = read_lef(arguments.release), read_lef(arguments.layout)
            if len(release_macros) != 1 or set(release_macros) != set(layout_macros):
                print(f"pins {level}: FAIL, macros {sorted(release_macros)} in the release "
                      f"and {sorted(layout_macros)} in the layout")
                return 1
            name, release = next(iter(release_macros.items()))
            layout = layout_macros[name]
            describe = describe_lef
        else:
            name, release = read_def(arguments.release)
            layout_name, layout = read_def(arguments.layout)
            if layout_name != name:
                print(f"pins {level}: FAIL, design {layout_name} against the release's {name}")
                return 1
            describe = describe_def
    except (OSError, ParseError, IndexError) as error:
        print(f"pins {level}: FAIL, cannot parse: {error}")
        return 1
    level = arguments.level or name

    moved = sorted(pin for pin in set(release) & set(layout) if release[pin] != layout[pin])
    missing = sorted(set(release) - set(layout))
    extra = sorted(set(layout) - set(release))
    for pin in moved:
        print(f"moved    {pin}: {describe(layout[pin])}, release {describe(release[pin])}")
    for pin in missing:
        print(f"missing  {pin}: release {describe(release[pin])}")
    for pin in extra:
        print(f"extra    {pin}: {describe(layout[pin])}")

    if moved or missing or extra:
        print(f"pins {level}: FAIL, {len(moved)} moved, {len(missing)} missing, {len(extra)} extra "
              f"of {len(release)} release pins")
        return 1
    print(f"pins {level}: PASS, {len(release)} pins equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
