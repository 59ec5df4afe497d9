"""Cells and nets of the ECO database against the 1.0 database, from their DEF files."""

import re
import sys


def sections(path):
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = components
                continue
            if text.startswith("NETS "):
                section = nets
                continue
            if text.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            if text.startswith("- "):
                entry = [text]
            else:
                entry.append(text)
            if text.endswith(";"):
                name = entry[0].split()[1]
                section[name] = " ".join(entry)
    return components, nets


def cell(entry):
    fields = entry.split()
    placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    return fields[2], placed.groups()[1:] if placed else None


def routing(entry):
    """Wire length by layer and counts of vias and patches, which do not depend on the order in
    which a router writes the segments."""
    index = entry.find("+ ROUTED")
    if index < 0:
        return ()
    text = entry[index + len("+ ROUTED"):].rstrip(" ;")
    text = re.split(r"\+ (?!ROUTED)", text)[0]
    figures = {}
    for part in text.split(" NEW "):
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        position = 1
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                if "RECT" in tokens[position - 1:position]:
                    figures[("rect", layer, tuple(values))] = figures.get(("rect", layer, tuple(values)), 0) + 1
                else:
                    x, y = values[0], values[1]
                    previous = points[-1] if points else (x, y)
                    points.append((previous[0] if x == "*" else x, previous[1] if y == "*" else y))
                position = end + 1
                continue
            if token not in ("RECT", "TAPER", "TAPERRULE", "MASK", "VIRTUAL") and not token.isdigit():
                figures[("via", token)] = figures.get(("via", token), 0) + 1
            position += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            length = abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
            figures[("wire", layer)] = figures.get(("wire", layer), 0) + length
    return tuple(sorted(figures.items()))


def is_fill(master):
    return master.startswith(("FILLER", "DECAP"))


def main():
    base_def, eco_def, prefix, names_file, route_file = sys.argv[1:6]
    timing_files = sys.argv[6:]
    # the new registers, named as in the changed RTL once routed
    with open(names_file) as stream:
        register_names = {line.split("\t")[1].strip().replace("\\", "") for line in stream if line.strip()}
    base_cells, base_nets = sections(base_def)
    eco_cells, eco_nets = sections(eco_def)

    added = {"logic": 0, "fill": 0}
    removed = {"logic": 0, "fill": 0}
    moved = 0
    resized = 0
    unprefixed = []
    for name, entry in eco_cells.items():
        master, place = cell(entry)
        kind = "fill" if is_fill(master) else "logic"
        if name not in base_cells:
            added[kind] += 1
            if not name.startswith(prefix) and name.replace("\\", "") not in register_names:
                unprefixed.append(name)
            continue
        base_master, base_place = cell(base_cells[name])
        if base_place != place:
            moved += 1
        if base_master != master:
            resized += 1
    removed_logic = []
    for name, entry in base_cells.items():
        if name not in eco_cells:
            kind = "fill" if is_fill(cell(entry)[0]) else "logic"
            removed[kind] += 1
            if kind == "logic":
                removed_logic.append(name)
    registers = sorted(name for name, entry in eco_cells.items()
                       if name not in base_cells and cell(entry)[0].startswith("SDF"))

    rerouted = 0
    new_nets = 0
    for name, entry in eco_nets.items():
        if name not in base_nets:
            new_nets += 1
            rerouted += 1
        elif routing(base_nets[name]) != routing(entry):
            rerouted += 1
    removed_nets = sum(1 for name in base_nets if name not in eco_nets)

    rows = [
        ("cells added (logic)", added["logic"]),
        ("cells added (fill)", added["fill"]),
        ("cells removed (logic)", removed["logic"]),
        ("cells removed (fill)", removed["fill"]),
        ("cells moved", moved),
        ("cells resized", resized),
        ("new registers named as in the RTL",
         sum(1 for name in eco_cells if name not in base_cells and name.replace("\\", "") in register_names)),
        ("new cells without the prefix or an RTL name", len(unprefixed)),
        ("nets", len(eco_nets)),
        ("nets added", new_nets),
        ("nets removed", removed_nets),
        ("nets rerouted (new nets included)", rerouted),
    ]
    with open(route_file) as stream:
        for line in stream:
            key, value = line.split()
            rows.append((key.replace("_", " ") + " (routing stage)", value))
    for path in timing_files:
        with open(path) as stream:
            for line in stream:
                stage, key, value = line.split()
                rows.append((f"{stage} {key.replace('_', ' ')} (ps)", value))
    width = max(len(label) for label, _ in rows)
    for label, value in rows:
        print(f"{label:<{width}}  {value}")
    for name in registers:
        print(f"new register: {name}")
    for name in removed_logic:
        print(f"removed cell: {name}")
    for name in unprefixed[:10]:
        print(f"without the prefix: {name}")


if __name__ == "__main__":
    main()
