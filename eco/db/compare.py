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
    index = entry.find("+ ROUTED")
    return entry[index:] if index >= 0 else ""


def is_fill(master):
    return master.startswith(("FILLER", "DECAP"))


def main():
    base_def, eco_def, prefix, route_file = sys.argv[1:5]
    timing_files = sys.argv[5:]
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
            if not name.startswith(prefix):
                unprefixed.append(name)
            continue
        base_master, base_place = cell(base_cells[name])
        if base_place != place:
            moved += 1
        if base_master != master:
            resized += 1
    for name, entry in base_cells.items():
        if name not in eco_cells:
            removed["fill" if is_fill(cell(entry)[0]) else "logic"] += 1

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
        ("new cells without the prefix", len(unprefixed)),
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
    for name in unprefixed[:10]:
        print(f"without the prefix: {name}")


if __name__ == "__main__":
    main()
