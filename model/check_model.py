"""Error figures of the detector and a pass/fail check at high SNR.

Exits non-zero when the detector fails to lock or to decide every symbol
correctly after lock at 30 dB Es/N0, with and without offsets below the
acquisition limits, or when it fails to recover from a start on the wrong
parity.
"""

import sys

import numpy as np

import channel as ch
import context as cx
import datapath as dp
from transmitter import modulate

START_INDEX = 16


def run_channel(symbols, es_n0_db=30.0, frequency=0.0, phase=0.4, timing=0.0, rate=0.0,
                transmit_parity=0, receive_parity=0, seed=1, config_word=0):
    """One channel from a cold start; returns decisions, symbols and slot records."""
    rng = np.random.default_rng(seed)
    sent = rng.integers(0, 4, symbols)
    samples = modulate(sent, transmit_parity, 2 * symbols + 40, START_INDEX - 3.5 + timing, es_n0_db,
                       frequency, phase, rate, seed + 1)
    words = cx.pack(ch.cold_context(config_word, receive_parity, START_INDEX))
    records = []
    absolute = START_INDEX + 1
    segment_start = 0
    decisions = []
    parities = []
    for n in range(symbols - 20):
        context = cx.unpack(words)
        base = context["timing_base"]

        def read_sample(index):
            offset = (index - base) % dp.SAMPLE_INDEX_MODULUS
            if offset > 256:
                offset -= dp.SAMPLE_INDEX_MODULUS
            return samples[absolute + offset]

        context, outputs = ch.run_slot(context, config_word, ch.DEFAULT_LOOP_GAIN, read_sample)
        if outputs["restarted"]:
            segment_start = n
            decisions = []
            parities = []
        advance = (context["timing_base"] - base) % dp.SAMPLE_INDEX_MODULUS
        absolute += advance - dp.SAMPLE_INDEX_MODULUS if advance > 256 else advance
        words = cx.pack(context)
        decisions.append(outputs["decision_word"])
        parities.append(outputs["parity"])
        position = absolute + context["timing_fraction"] / 2 ** dp.TIMING_FRACTION_BITS
        records.append((outputs["locked"], outputs["phase_error"], position, outputs["best_state"]))
    state = records[-1][3]
    decided = []
    for symbol in range(len(decisions) - 1, -1, -1):
        decided.append(state & 3)
        state = dp.predecessor(state, (decisions[symbol] >> (2 * state)) & 3, parities[symbol])
    decided = np.array(decided[::-1])
    return decided, sent, segment_start, records


def lock_symbol(records):
    for n, record in enumerate(records):
        if record[0]:
            return n
    return None


def symbol_errors(decided, sent, segment_start, first):
    """Errors from symbol first on, leaving out the last 40 decisions, which
    the final traceback has not settled; a retry starts a new segment."""
    best = None
    for shift in (-1, 0, 1):
        start = segment_start + shift
        length = min(len(decided), len(sent) - start) - 40
        if length <= first:
            continue
        errors = int(np.sum(decided[first:length] != sent[start + first:start + length]))
        if best is None or errors < best[0]:
            best = (errors, length - first)
    return best


def main():
    failures = []
    print(f"context: {cx.check_layout()} of 644 bits used")

    print("high SNR (30 dB Es/N0), 2500 symbols, symbol errors after lock:")
    cases = [
        ("no offsets", {}),
        ("phase 2.5 rad", {"phase": 2.5}),
        ("carrier 0.0005 cycle/symbol", {"frequency": 0.0005}),
        ("carrier 0.02 cycle/symbol, configured within 0.0005", {"frequency": 0.0205,
                                                                   "config_word": round(0.02 * 65536)}),
        ("timing +0.3 sample", {"timing": 0.3}),
        ("timing -0.2 sample", {"timing": -0.2}),
        ("rate +200 ppm", {"rate": 2e-4}),
        ("rate -200 ppm", {"rate": -2e-4}),
        ("odd first symbol", {"transmit_parity": 1, "receive_parity": 1}),
        ("combined 0.0004, +0.15, 100 ppm", {"frequency": 0.0004, "timing": 0.15, "rate": 1e-4}),
    ]
    for label, options in cases:
        decided, sent, start, records = run_channel(2500, **options)
        locked_at = lock_symbol(records)
        if locked_at is None:
            failures.append(label)
            print(f"  {label:52s} no lock")
            continue
        errors, counted = symbol_errors(decided, sent, start, locked_at + 200)
        losses = sum(1 for before, after in zip(records, records[1:]) if before[0] and not after[0])
        print(f"  {label:52s} lock at {locked_at:4d}, {errors} errors in {counted}, {losses} losses")
        if errors or not records[-1][0] or start:
            failures.append(label)

    decided, sent, start, records = run_channel(2500, transmit_parity=1, receive_parity=0)
    locked_at = lock_symbol(records)
    if locked_at is None:
        failures.append("wrong parity")
        print("  wrong parity at start                                no lock")
    else:
        errors, counted = symbol_errors(decided, sent, start, locked_at - start + 100)
        print(f"  {'wrong parity at start, retry at ' + str(start):52s} lock at {locked_at:4d}, "
              f"{errors} errors in {counted}")
        if errors:
            failures.append("wrong parity")

    print("symbol error rate against Es/N0 (exact start, closed loops, no retry, 6000 symbols):")
    dp.LOCK_TIMER_LIMIT = 1 << 20
    for es_n0_db in (20.0, 15.0, 12.0, 10.0):
        total = 0
        counted = 0
        locked_fraction = []
        lock_times = []
        for seed in (3, 4, 5):
            decided, sent, start, records = run_channel(2000, es_n0_db=es_n0_db, seed=seed)
            errors, length = symbol_errors(decided, sent, start, 200)
            total += errors
            counted += length
            locked_fraction.append(np.mean([record[0] for record in records[200:]]))
            lock_times.append(lock_symbol(records))
        found = [str(value) for value in lock_times if value is not None]
        print(f"  {es_n0_db:4.0f} dB  SER {total / counted:.2e}  locked {np.mean(locked_fraction):.2f}"
              f"  lock at {', '.join(found) if found else 'never'}")

    print("loop jitter after lock (30 dB and 20 dB, 3000 symbols):")
    for es_n0_db in (30.0, 20.0):
        decided, sent, start, records = run_channel(3000, es_n0_db=es_n0_db, seed=7)
        positions = np.array([record[2] for record in records[500:]])
        ideal = START_INDEX + 1 + 2 * np.arange(500, len(records)) + 2
        timing = positions - ideal
        phase_errors = np.array([record[1] for record in records[500:] if record[1] != 0])
        print(f"  {es_n0_db:4.0f} dB  timing rms {np.std(timing):.3f} sample (mean {np.mean(timing):+.3f}), "
              f"phase error rms {np.sqrt(np.mean(phase_errors ** 2)):.1f} LSB")

    if failures:
        print(f"FAIL: {', '.join(failures)}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
