"""Design-time tables of the detector, computed with numpy.

The Laurent pulses of ARTM Tier II follow the decomposition of quaternary CPM
into two binary CPMs (Mengali and Morelli): alpha = gamma0 + 2*gamma1 with
binary symbols gamma0, gamma1, so the signal is the product of a binary CPM of
index h and one of index 2h. The principal pulse of each binary factor comes
from Laurent's expansion generalized to an alternating index, and the three
principal quaternary pulses are products of those two principal pulses.

Run as a script to rewrite coefficients.py, or with --check to compare.
"""

import sys
from pathlib import Path

import numpy as np

FREQUENCY_PULSE_LENGTH = 3
WINDOW_START = 1.25
TAP_COUNT = 4
COEFFICIENT_LIMIT = 127
SINE_SCALE = 255
PROJECTION_SCALE = 256


def phase_pulse(t):
    t = np.asarray(t, dtype=float)
    length = FREQUENCY_PULSE_LENGTH
    value = t / (2 * length) - np.sin(2 * np.pi * t / length) / (4 * np.pi)
    return np.where(t <= 0, 0.0, np.where(t >= length, 0.5, value))


def index_numerator(symbol, parity):
    return 4 if ((symbol + parity) & 1) == 0 else 5


def binary_principal_pulse(t, symbol, multiple, parity):
    """Principal Laurent pulse of a binary factor of index multiple*h.

    Symbol 0 has the given parity and t is in symbol periods.
    """
    length = FREQUENCY_PULSE_LENGTH
    pulse = np.ones_like(np.asarray(t, dtype=float))
    for i in range(symbol - length + 1, symbol + 1):
        h = multiple * index_numerator(i, parity) / 16
        pulse = pulse * np.sin(2 * np.pi * h * phase_pulse(t - i)) / np.sin(np.pi * h)
    for i in range(symbol + 1, symbol + length + 1):
        h = multiple * index_numerator(i, parity) / 16
        pulse = pulse * np.sin(np.pi * h - 2 * np.pi * h * phase_pulse(t - i)) / np.sin(np.pi * h)
    return pulse


def principal_pulses(t, parity):
    """Pulses of pseudo-symbols b0, b1 and b2 for a symbol at time 0."""
    return [
        binary_principal_pulse(t, 0, 1, parity) * binary_principal_pulse(t, 0, 2, parity),
        binary_principal_pulse(t, 0, 1, parity) * binary_principal_pulse(t, -1, 2, parity),
        binary_principal_pulse(t, -1, 1, parity) * binary_principal_pulse(t, 0, 2, parity),
    ]


def tap_times():
    return WINDOW_START + 0.5 * np.arange(TAP_COUNT)


def float_coefficients():
    """Complex matched-filter taps before quantization, [parity][pulse][tap].

    Taps 0 and 1 weight the previous slot's samples, which the derotator turned
    by a tilt step less, so they carry the step exp(j*3*pi*h) of the current
    symbol. Pulse 2 at odd parity carries exp(j*pi/16), the half step of its
    pseudo-symbol that a 16-PSK rotation cannot express.
    """
    table = []
    for parity in (0, 1):
        h = index_numerator(0, parity) / 16
        pulses = principal_pulses(tap_times(), parity)
        rows = []
        for pulse_index, pulse in enumerate(pulses):
            taps = pulse.astype(complex)
            taps[:2] = taps[:2] * np.exp(1j * 3 * np.pi * h)
            if pulse_index == 2 and parity == 1:
                taps = taps * np.exp(1j * np.pi / 16)
            rows.append(taps)
        table.append(rows)
    return table


def quantized_coefficients():
    table = float_coefficients()
    peak = max(max(abs(tap.real), abs(tap.imag)) for rows in table for taps in rows for tap in taps)
    scale = np.floor(COEFFICIENT_LIMIT / peak)
    result = []
    for rows in table:
        result.append([[(int(np.round(tap.real * scale)), int(np.round(tap.imag * scale))) for tap in taps]
                       for taps in rows])
    return result, float(scale)


def sine_quarter_table():
    index = np.arange(64)
    return [int(v) for v in np.round(SINE_SCALE * np.sin(2 * np.pi * (index + 0.5) / 256))]


def projection_tables():
    phase = np.arange(8)
    cosine = [int(v) for v in np.round(PROJECTION_SCALE * np.cos(2 * np.pi * phase / 16))]
    sine = [int(v) for v in np.round(PROJECTION_SCALE * np.sin(2 * np.pi * phase / 16))]
    return cosine, sine


def error_correction_table(symbols=20000, seed=11):
    """Unit rotation that removes the expected neighbour terms of z0*conj(b0).

    Entry [parity][u(n)][u(n+1)] is the mean of z0(n)*conj(b0(n)) over random
    symbols at exact timing and phase, for the quantized principal pulse
    taps, scaled to 128. The mean depends on the next symbol because the
    window of symbol n also holds the pulse of symbol n+1.
    """
    coefficients, _ = quantized_coefficients()
    rng = np.random.default_rng(seed)
    symbols_u = rng.integers(0, 4, symbols)
    alpha = 2 * symbols_u - 3
    k = np.array([index_numerator(n, 0) for n in range(symbols)])
    times = np.arange(2 * symbols + 12) / 2.0 + WINDOW_START - 1.0
    phase = np.zeros_like(times)
    for n in range(symbols):
        start = np.searchsorted(times, n)
        stop = np.searchsorted(times, n + FREQUENCY_PULSE_LENGTH)
        phase[start:stop] += 2 * np.pi * k[n] / 16 * alpha[n] * phase_pulse(times[start:stop] - n)
        phase[stop:] += np.pi * k[n] / 16 * alpha[n]
    signal = np.exp(1j * phase)
    tilt = -3 * np.pi / 16 * np.cumsum(k)
    data_phase = 2 * np.pi / 16 * np.cumsum(k * symbols_u)
    sums = np.zeros((2, 4, 4), dtype=complex)
    for n in range(4, symbols - 4):
        parity = n & 1
        window = signal[2 * n + 2:2 * n + 6] * np.exp(-1j * tilt[n])
        window[:2] = window[:2] * np.exp(-1j * 3 * np.pi * k[n] / 16)
        taps = np.array([complex(re, im) for re, im in coefficients[parity][0]])
        z = np.sum(window * taps)
        sums[parity, symbols_u[n], symbols_u[n + 1]] += z * np.exp(-1j * data_phase[n])
    table = []
    for parity in (0, 1):
        rows = []
        for current in range(4):
            entries = []
            for following in range(4):
                angle = np.angle(sums[parity, current, following])
                entries.append((int(np.round(128 * np.cos(angle))), int(np.round(128 * np.sin(angle)))))
            rows.append(tuple(entries))
        table.append(tuple(rows))
    return table


def render():
    coefficients, scale = quantized_coefficients()
    cosine, sine = projection_tables()
    lines = [
        "# generated by model/tables.py; do not edit",
        "",
        f"# pulse scale {scale:.0f}: tap = round(scale * pulse * rotation)",
        "MF_COEFFICIENTS = (",
    ]
    for parity, rows in enumerate(coefficients):
        lines.append(f"    # parity {parity}")
        lines.append("    (")
        for taps in rows:
            lines.append("        (" + ", ".join(f"({re}, {im})" for re, im in taps) + "),")
        lines.append("    ),")
    lines.append(")")
    lines.append("")
    lines.append("SINE_QUARTER = (")
    table = sine_quarter_table()
    for start in range(0, 64, 16):
        lines.append("    " + ", ".join(str(v) for v in table[start:start + 16]) + ",")
    lines.append(")")
    lines.append("")
    lines.append("PROJECTION_COSINE = (" + ", ".join(str(v) for v in cosine) + ")")
    lines.append("PROJECTION_SINE = (" + ", ".join(str(v) for v in sine) + ")")
    lines.append("")
    lines.append("# [parity][u(n)][u(n+1)] = (128*cos, 128*sin)")
    lines.append("ERROR_CORRECTION = (")
    for parity, rows in enumerate(error_correction_table()):
        lines.append(f"    # parity {parity}")
        lines.append("    (")
        for entries in rows:
            lines.append("        (" + ", ".join(f"({c}, {s})" for c, s in entries) + "),")
        lines.append("    ),")
    lines.append(")")
    return "\n".join(lines) + "\n"


def main():
    target = Path(__file__).with_name("coefficients.py")
    text = render()
    if "--check" in sys.argv[1:]:
        if target.read_text() != text:
            print("coefficients.py differs from model/tables.py output")
            return 1
        print("coefficients.py matches")
        return 0
    target.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
