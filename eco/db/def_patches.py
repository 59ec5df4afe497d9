"""Lists the patches (RECT) of the regular nets' wiring in a DEF, one a line:
NET LAYER X0 Y0 X1 Y1 in DEF units, after a first line "units N".

The routing stage holds the unchanged nets as special nets while the changed nets are routed,
and OpenROAD's Tcl interface reads no patch from a wire, so their shapes come from here. The DEF
is the start database's, whose unchanged wires are the ones held.

Usage: def_patches.py START.def OUT.tsv
"""
import re
import sys


def net_entries(lines):
    """Yields the text of each entry of the NETS section."""
    inside = False
    entry = []
    for line in lines:
        if not inside:
            if re.match(r"^NETS\s+\d+\s*;", line):
                inside = True
            continue
        if line.startswith("END NETS"):
            return
        entry.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(entry)
            entry = []
    raise SystemExit("def_patches: no end of the NETS section")


def patches(entry):
    """The net's name and its patches as (layer, x0, y0, x1, y1)."""
    tokens = entry.split()
    if tokens[0] != "-":
        raise SystemExit(f"def_patches: unparsed entry {entry[:80]}")
    name = tokens[1]
    found = []
    routing = False
    layer = None
    point = None
    expect = None
    i = 2
    while i < len(tokens):
        token = tokens[i]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and tokens[i - 1] == "+":
            routing = True
            layer = tokens[i + 1]
            point = None
            i += 2
            continue
        if not routing:
            i += 1
            continue
        if token == "NEW":
            layer = tokens[i + 1]
            point = None
            i += 2
            continue
        if token == "RECT":
            expect = "rect"
        elif token == "(":
            end = tokens.index(")", i)
            values = tokens[i + 1:end]
            if expect == "rect":
                if len(values) != 4 or point is None:
                    raise SystemExit(f"def_patches: unparsed patch in {name}")
                dx0, dy0, dx1, dy1 = (int(v) for v in values)
                found.append((layer, point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
                expect = None
            else:
                if len(values) not in (2, 3):
                    raise SystemExit(f"def_patches: unparsed point in {name}")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                point = (x, y)
            i = end + 1
            continue
        elif token == "+" and i + 1 < len(tokens) and tokens[i + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            routing = False
        i += 1
    return name, found


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    count = 0
    with open(sys.argv[1]) as source, open(sys.argv[2], "w") as out:
        units = None
        for line in source:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)\s*;", line)
            if match:
                units = match.group(1)
                break
        if units is None:
            raise SystemExit("def_patches: no UNITS line")
        out.write(f"units {units}\n")
        for entry in net_entries(source):
            name, found = patches(entry)
            for layer, x0, y0, x1, y1 in found:
                out.write(f"{name} {layer} {x0} {y0} {x1} {y1}\n")
                count += 1
    print(f"def_patches: {count} patches")


if __name__ == "__main__":
    main()
