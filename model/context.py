"""Context layout: every per-channel field placed in the seven 32x46 macros.

Macro m holds words 2c and 2c+1 of channel c. A field never straddles a
word. Metric records are {phase_high[1:0], metric[11:0]}.
"""

WORD_BITS = 46
MACROS = 7
EARLY = (0, 1)
METRIC = (12, 13)

# (macro, word, low bit, width, field, read offsets, write offsets)
LAYOUT = []

for macro in range(4):
    for word in (0, 1):
        for position in (0, 1):
            state = 8 * word + 2 * macro + position
            LAYOUT.append((macro, word, 14 * position, 12, f"metrics[{state}]", METRIC, (20, 21)))
            LAYOUT.append((macro, word, 14 * position + 12, 2, f"phase_high[{state}]", METRIC, (20, 21)))

LAYOUT += [
    (4, 0, 0, 20, "timing_fraction", EARLY, (26, 27)),
    (4, 0, 20, 9, "timing_base", EARLY, (26, 27)),
    (4, 0, 29, 16, "timing_rate", EARLY, (26, 27)),
    (4, 1, 0, 16, "carrier_phase", EARLY, (26, 27)),
    (4, 1, 16, 20, "carrier_frequency", EARLY, (26, 27)),
    (4, 1, 36, 1, "parity", EARLY, (26, 27)),
    (4, 1, 37, 1, "restart", EARLY, (26, 27)),
    (5, 0, 0, 10, "previous[0].i", EARLY, (26, 27)),
    (5, 0, 10, 10, "previous[0].q", EARLY, (26, 27)),
    (5, 1, 0, 10, "previous[1].i", EARLY, (26, 27)),
    (5, 1, 10, 10, "previous[1].q", EARLY, (26, 27)),
    (6, 0, 0, 7, "symbol_index", METRIC, (26, 27)),
    (6, 0, 7, 6, "block_count", METRIC, (26, 27)),
    (6, 0, 13, 1, "gap", METRIC, (26, 27)),
    (6, 0, 14, 7, "lock_count", METRIC, (26, 27)),
    (6, 0, 21, 1, "locked", METRIC, (26, 27)),
    (6, 0, 22, 10, "lock_timer", METRIC, (26, 27)),
    (6, 1, 0, 4, "best_state", METRIC, (26, 27)),
    (6, 1, 4, 10, "best_real", METRIC, (26, 27)),
    (6, 1, 14, 10, "best_imag", METRIC, (26, 27)),
]


def used_bits():
    return sum(entry[3] for entry in LAYOUT)


def _get(context, name):
    if "[" in name:
        field, rest = name.split("[")
        index = int(rest.split("]")[0])
        value = context[field][index]
        if rest.endswith(".i"):
            return value[0]
        if rest.endswith(".q"):
            return value[1]
        return value
    return context[name]


def pack(context):
    """Words as a dict {(macro, word): 46-bit int}."""
    words = {(m, w): 0 for m in range(MACROS) for w in (0, 1)}
    for macro, word, low, width, name, _, _ in LAYOUT:
        words[(macro, word)] |= (_get(context, name) & ((1 << width) - 1)) << low
    return words


SIGNED = {"timing_rate", "carrier_frequency", "best_real", "best_imag"}


def unpack(words):
    context = {"metrics": [0] * 16, "phase_high": [0] * 16, "previous": [[0, 0], [0, 0]]}
    for macro, word, low, width, name, _, _ in LAYOUT:
        value = (words[(macro, word)] >> low) & ((1 << width) - 1)
        base = name.split("[")[0].split(".")[0]
        if base in SIGNED or base == "previous":
            value = value - (1 << width) if value >> (width - 1) else value
        if name.startswith("metrics["):
            context["metrics"][int(name[8:-1])] = value
        elif name.startswith("phase_high["):
            context["phase_high"][int(name[11:-1])] = value
        elif name.startswith("previous["):
            context["previous"][int(name[9])][0 if name.endswith(".i") else 1] = value
        else:
            context[name] = value
    context["previous"] = [tuple(sample) for sample in context["previous"]]
    return context


def check_layout():
    occupied = {}
    for macro, word, low, width, name, _, _ in LAYOUT:
        assert 0 <= macro < MACROS and word in (0, 1)
        assert low + width <= WORD_BITS, name
        for bit in range(low, low + width):
            assert (macro, word, bit) not in occupied, name
            occupied[(macro, word, bit)] = name
    return len(occupied)
