"""ARTM Tier II waveform at two samples a symbol, quantized to 8-bit I and Q."""

import numpy as np

from tables import FREQUENCY_PULSE_LENGTH, index_numerator, phase_pulse

AMPLITUDE = 64.0


def modulate(symbols, first_parity, sample_count, symbol_zero_sample, es_n0_db=None,
             frequency_offset=0.0, phase_offset=0.0, rate_offset=0.0, seed=0,
             amplitude=AMPLITUDE, fades=(), slips=()):
    """Samples of the CPM signal as (i, q) pairs of 8-bit integers.

    symbols are u in 0..3 and symbol 0 has parity first_parity; symbols
    before 0 are taken as u = 0. Sample m lies at time
    (m - symbol_zero_sample) / 2 * (1 + rate_offset) symbol periods after the
    start of symbol 0, plus one period for every slip sample at or before m.
    frequency_offset is in cycles a symbol and phase_offset in radians.
    es_n0_db adds complex white noise of variance 2 A^2 / (Es/N0) a sample.
    fades is a list of (first sample, last sample, gain).
    """
    symbols = np.asarray(symbols, dtype=int)
    count = len(symbols)
    history = FREQUENCY_PULSE_LENGTH
    padded = np.concatenate([np.zeros(history, dtype=int), symbols, np.zeros(history, dtype=int)])
    alpha = 2 * padded - 3
    numerators = np.array([index_numerator(n - history, first_parity) for n in range(len(padded))])
    weights = np.pi * numerators / 16 * alpha
    cumulative = np.concatenate([[0.0], np.cumsum(weights)])

    samples = np.arange(sample_count)
    times = (samples - symbol_zero_sample) / 2.0 * (1.0 + rate_offset)
    for slip in slips:
        times = times + (samples >= slip)
    times = np.clip(times, -1.0, count + 1.0)
    current = np.floor(times).astype(int)
    index = current + history
    phase = cumulative[np.maximum(index - history + 1, 0)]
    for delay in range(history):
        symbol = index - delay
        phase = phase + 2 * weights[symbol] * phase_pulse(times - (current - delay))
    phase = phase + 2 * np.pi * frequency_offset * times + phase_offset

    signal = amplitude * np.exp(1j * phase)
    gain = np.ones(sample_count)
    for first, last, level in fades:
        gain[first:last] = level
    signal = signal * gain
    rng = np.random.default_rng(seed)
    if es_n0_db is not None:
        sigma = amplitude * np.sqrt(1.0 / 10 ** (es_n0_db / 10))
        signal = signal + rng.normal(0, sigma, sample_count) + 1j * rng.normal(0, sigma, sample_count)
    i = np.clip(np.round(signal.real), -128, 127).astype(int)
    q = np.clip(np.round(signal.imag), -128, 127).astype(int)
    return [(int(a), int(b)) for a, b in zip(i, q)]
