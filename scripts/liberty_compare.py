#!/usr/bin/env python3
"""Compares two sets of hand-off views: every timing arc of the Liberty files, and the LEF.

Usage: liberty_compare.py FIRST SECOND [--tolerance-ps 1.0]

FIRST and SECOND are folders as make handoff writes them. Each dem*.lib of
FIRST must exist in SECOND with the same pins and arcs, and no table value of
an arc may differ by more than the tolerance. dem.lef must be equal, apart from
a date line. Prints one line for each difference and exits 1 if there is any.
"""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]:*]+|[(){};,]|\\\n', re.S)
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
DATE = re.compile(r"\b(19|20)\d\d\b.*\d\d:\d\d|\bdate\b", re.I)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token != "\\\n":
            yield token


def parse(text):
    root = Group("root", [])
    stack = [root]
    words = list(tokens(text))
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        if word == ";":
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ""
        if following == ":":
            value = []
            position += 2
            while words[position] != ";":
                value.append(words[position])
                position += 1
            stack[-1].attributes[word] = " ".join(value).strip('"')
            position += 1
        elif following == "(":
            arguments = []
            position += 2
            while words[position] != ")":
                if words[position] != ",":
                    arguments.append(words[position].strip('"'))
                position += 1
            position += 1
            if position < len(words) and words[position] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(word, []).append(arguments)
        else:
            raise ValueError(f"unexpected token {word!r} near token {position}")
    return root


def numbers(arguments):
    values = []
    for argument in arguments:
        values.extend(float(value) for value in argument.replace(",", " ").split())
    return values


def arcs(path):
    """{(cell, pin, related pin, timing type, sense, when, table): (indices, values in ps)}"""
    root = parse(path.read_text())
    found = {}
    pins = set()
    for library in root.groups:
        scale = TIME_UNITS.get(library.attributes.get("time_unit", "1ns").replace(" ", ""), 1000.0)
        for cell in (group for group in library.groups if group.kind == "cell"):
            for pin in cell.groups:
                if pin.kind not in ("pin", "bus"):
                    continue
                members = [pin] + [group for group in pin.groups if group.kind == "pin"]
                for member in members:
                    name = member.arguments[0] if member.arguments else "?"
                    pins.add((cell.arguments[0], name))
                    for timing in (group for group in member.groups if group.kind == "timing"):
                        key = (cell.arguments[0], name, timing.attributes.get("related_pin", ""),
                               timing.attributes.get("timing_type", "combinational"),
                               timing.attributes.get("timing_sense", ""), timing.attributes.get("when", ""))
                        for table in timing.groups:
                            if table.kind not in TABLES:
                                continue
                            indices = tuple(tuple(numbers(table.attributes.get(index, [[]])[0]))
                                            for index in ("index_1", "index_2"))
                            values = [value * scale for value in numbers(table.attributes.get("values", [[]])[0])]
                            found[key + (table.kind,)] = (indices, values)
    return found, pins


def describe(key):
    cell, pin, related, kind, sense, when, table = key
    text = f"{cell} {pin} from {related or '-'} {kind}"
    if sense:
        text += f" {sense}"
    if when:
        text += f" when {when}"
    return f"{text} {table}"


def compare_liberty(first, second, tolerance):
    problems = []
    first_arcs, first_pins = arcs(first)
    second_arcs, second_pins = arcs(second)
    for cell, pin in sorted(first_pins ^ second_pins):
        side = "first" if (cell, pin) in first_pins else "second"
        problems.append(f"{first.name}: pin {cell} {pin} only in the {side} set")
    for key in sorted(set(first_arcs) ^ set(second_arcs)):
        side = "first" if key in first_arcs else "second"
        problems.append(f"{first.name}: arc {describe(key)} only in the {side} set")
    for key in sorted(set(first_arcs) & set(second_arcs)):
        (first_indices, first_values), (second_indices, second_values) = first_arcs[key], second_arcs[key]
        if first_indices != second_indices or len(first_values) != len(second_values):
            problems.append(f"{first.name}: arc {describe(key)} has other table indices")
            continue
        largest = max((abs(a - b) for a, b in zip(first_values, second_values)), default=0.0)
        if largest > tolerance:
            problems.append(f"{first.name}: arc {describe(key)} differs by {largest:.2f} ps")
    return problems, len(first_arcs)


def lef_lines(path):
    return [line for line in path.read_text().splitlines(keepends=True) if not DATE.search(line)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    options = parser.parse_args()

    problems = []
    libraries = sorted(options.first.glob("dem*.lib"))
    if not libraries:
        problems.append(f"no dem*.lib in {options.first}")
    others = {path.name for path in options.second.glob("dem*.lib")}
    for name in sorted(others - {path.name for path in libraries}):
        problems.append(f"{name} only in {options.second}")
    compared = 0
    for library in libraries:
        other = options.second / library.name
        if not other.exists():
            problems.append(f"{library.name} only in {options.first}")
            continue
        found, count = compare_liberty(library, other, options.tolerance_ps)
        problems.extend(found)
        compared += count

    first_lef, second_lef = options.first / "dem.lef", options.second / "dem.lef"
    if not first_lef.exists() or not second_lef.exists():
        problems.append("dem.lef is missing from a set")
    elif first_lef.read_bytes() != second_lef.read_bytes():
        first_lines, second_lines = lef_lines(first_lef), lef_lines(second_lef)
        if first_lines != second_lines:
            line = next((number for number, (a, b) in enumerate(zip(first_lines, second_lines), 1) if a != b),
                        min(len(first_lines), len(second_lines)) + 1)
            problems.append(f"dem.lef differs from line {line} on")
        else:
            print("note: the two dem.lef differ only in a date line")

    for problem in problems:
        print(f"differs: {problem}")
    if problems:
        print(f"FAIL handoff compare: {len(problems)} differences in {len(libraries)} Liberty files and the LEF")
        return 1
    print(f"PASS handoff compare: {compared} arc tables of {len(libraries)} Liberty files within "
          f"{options.tolerance_ps:g} ps, dem.lef equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
