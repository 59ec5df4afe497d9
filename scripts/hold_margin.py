"""Hold slack of the flow against sign-off's, endpoint by endpoint.

usage: python3 scripts/hold_margin.py FLOW_REPORT SIGNOFF_OUT [CORNER]

FLOW_REPORT is the fast-corner endpoint list of flow/scripts/hold_margin.tcl; SIGNOFF_OUT is the
folder of a sign-off run with the slack check, whose func and shift sessions of CORNER (FF by
default) give the sign-off slack, the smaller of the two modes.
"""
import re
import statistics
import sys


def flow_slacks(path):
    slacks = {}
    for line in open(path):
        match = re.match(r'^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)', line)
        if match:
            slacks[match.group(1)] = float(match.group(4))
    if not slacks:
        sys.exit(f"no endpoint lines in {path}")
    return slacks


def signoff_slacks(folder, corner):
    slacks = {}
    for mode in ("func", "shift"):
        path = f"{folder}/timing/{mode}/{corner}/sta.tsv"
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["slack", "min"]:
                slack = float(fields[4]) * 1000
                slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        sys.exit(f"no hold slack in {folder}/timing/*/{corner}/sta.tsv")
    return slacks


def kind(pin):
    if "u_macro/" in pin:
        return "macro input"
    if pin.endswith("/SI"):
        return "scan input"
    return "other"


flow = flow_slacks(sys.argv[1])
signoff = signoff_slacks(sys.argv[2], sys.argv[3] if len(sys.argv) > 3 else "FF")
rows = [(flow[pin] - signoff[pin], flow[pin], signoff[pin], pin) for pin in flow if pin in signoff]
print(f"{len(flow)} flow endpoints, {len(rows)} found in sign-off; shortfall = flow slack - sign-off slack, ps")
print(f"{'endpoints':12} {'flow slack':>12} {'count':>6} {'worst':>7} {'p99':>7} {'median':>7}")
for low, high in ((15, 25), (15, 40)):
    for group in ("macro input", "scan input", "other"):
        shortfalls = sorted(row[0] for row in rows if low <= row[1] < high and kind(row[3]) == group)
        if shortfalls:
            print(f"{group:12} {low:>5} to {high:<4} {len(shortfalls):6} {shortfalls[-1]:7.1f} "
                  f"{shortfalls[int(0.99 * (len(shortfalls) - 1))]:7.1f} {statistics.median(shortfalls):7.1f}")
print("worst endpoints with flow slack under 40 ps:")
for row in sorted((row for row in rows if row[1] < 40), reverse=True)[:10]:
    print(f"{row[0]:7.1f} {row[1]:7.1f} {row[2]:7.1f}  {row[3]}")
