"""Decided bytes of the workload case against the transmitted symbols.

Unpacks every channel's bytes with the oldest symbol in bits [7:6], as the
interface specifies, and requires that, after lock, they repeat the
transmitted symbols exactly at one alignment. --newest-first unpacks the
other way round and must fail.
"""

import sys

import make_cases as mc

SETTLED_SYMBOLS = 420
ALIGNMENTS = range(-8, 9)


def unpack(entries, newest_first):
    symbols = []
    for _, value in entries:
        group = [(value >> shift) & 3 for shift in (6, 4, 2, 0)]
        symbols.extend(group[::-1] if newest_first else group)
    return symbols


def best_alignment(decided, sent):
    best = None
    for offset in ALIGNMENTS:
        pairs = [(decided[k], sent[k + offset]) for k in range(SETTLED_SYMBOLS, len(decided))
                 if 0 <= k + offset < len(sent)]
        errors = sum(1 for got, want in pairs if got != want)
        if pairs and (best is None or errors < best[1]):
            best = (offset, errors, len(pairs))
    return best


def main(arguments):
    newest_first = "--newest-first" in arguments
    scenario, cycles = mc.workload()
    model, _, _ = mc.simulate(scenario, cycles)
    failures = []
    for channel, stream in sorted(scenario.streams.items()):
        decided = unpack(model.emitted[channel], newest_first)
        if len(decided) <= SETTLED_SYMBOLS:
            failures.append(f"channel {channel}: only {len(decided)} symbols")
            continue
        offset, errors, compared = best_alignment(decided, list(stream.symbols))
        print(f"channel {channel:2d}: {compared} symbols after {SETTLED_SYMBOLS}, "
              f"alignment {offset:+d}, errors {errors}")
        if errors:
            failures.append(f"channel {channel}: {errors} of {compared}")
    if failures:
        print("FAIL byte order: " + "; ".join(failures))
        return 1
    print("PASS byte order: oldest symbol in out_data[7:6] repeats the transmitted symbols")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
