"""Context layout: every per-channel field placed in the seven 32x46 macros.

Macro m holds words 2c and 2c+1 of channel c. A field never straddles a
word. Metric records are {phase_high[1:0], metric[11:0]}.
"""

WORD_BITS = 46
MACROS = 7
METRIC_READ = (15, 16)
METRIC_WRITE = (20, 21)
LOOP_READ = (0, 1)
LOOP_WRITE = (26, 27)
PREVIOUS_READ = (7, 8)
PREVIOUS_WRITE = (12, 13)
BOOK_READ = (20, 21)
BOOK_WRITE = (26, 27)

# (macro, word, low bit, width, field, read offsets, write offsets)
LAYOUT = []

for macro in range(4):
    for word in (0, 1):
        for position in (0, 1):
            state = 8 * word + 2 * macro + position
            LAYOUT.append((macro, word, 14 * position, 12, f"metrics[{state}]", METRIC_READ, METRIC_WRITE))
            LAYOUT.append((macro, word, 14 * position + 12, 2, f"phase_high[{state}]", METRIC_READ, METRIC_WRITE))

LAYOUT += [
    (4, 0, 0, 20, "timing_fraction", LOOP_READ, LOOP_WRITE),
    (4, 0, 20, 9, "timing_base", LOOP_READ, LOOP_WRITE),
    (4, 0, 29, 16, "timing_rate", LOOP_READ, LOOP_WRITE),
    (4, 1, 0, 16, "carrier_phase", LOOP_READ, LOOP_WRITE),
    (4, 1, 16, 20, "carrier_frequency", LOOP_READ, LOOP_WRITE),
    (4, 1, 36, 1, "parity", LOOP_READ, LOOP_WRITE),
    (4, 1, 37, 1, "restart", LOOP_READ, LOOP_WRITE),
    (5, 0, 0, 10, "previous[0].i", PREVIOUS_READ, PREVIOUS_WRITE),
    (5, 0, 10, 10, "previous[0].q", PREVIOUS_READ, PREVIOUS_WRITE),
    (5, 1, 0, 10, "previous[1].i", PREVIOUS_READ, PREVIOUS_WRITE),
    (5, 1, 10, 10, "previous[1].q", PREVIOUS_READ, PREVIOUS_WRITE),
    (6, 0, 0, 7, "symbol_index", BOOK_READ, BOOK_WRITE),
    (6, 0, 7, 6, "block_count", BOOK_READ, BOOK_WRITE),
    (6, 0, 13, 1, "gap", BOOK_READ, BOOK_WRITE),
    (6, 0, 14, 7, "lock_count", BOOK_READ, BOOK_WRITE),
    (6, 0, 21, 1, "locked", BOOK_READ, BOOK_WRITE),
    (6, 0, 22, 10, "lock_timer", BOOK_READ, BOOK_WRITE),
    (6, 1, 0, 4, "best_state", BOOK_READ, BOOK_WRITE),
    (6, 1, 4, 10, "best_real", BOOK_READ, BOOK_WRITE),
    (6, 1, 14, 10, "best_imag", BOOK_READ, BOOK_WRITE),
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
