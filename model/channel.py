"""Per-channel slot processing: context, cold start, lock and retry."""

import datapath as dp

BLOCK_DUE_COUNT = 63
BLOCK_PERIOD = 28
DEFAULT_LOOP_GAIN = (7, 10, 6, 13)


def cold_context(config_word, parity, start_index):
    return restart_context(config_word, parity, (start_index + 1) % dp.SAMPLE_INDEX_MODULUS, 0)


def restart_context(config_word, parity, base, fraction):
    return {
        "timing_base": base,
        "timing_fraction": fraction,
        "timing_rate": dp.wrap_signed(config_word >> 16, 16),
        "carrier_phase": 0,
        "carrier_frequency": dp.wrap_signed(config_word & 0xFFFF, 16) << 4,
        "parity": parity,
        "previous": [(0, 0), (0, 0)],
        "metrics": [0] * dp.STATES,
        "phase_high": [0] * dp.STATES,
        "best_state": 0,
        "best_real": 0,
        "best_imag": 0,
        "symbol_index": 0,
        "block_count": 0,
        "gap": 1,
        "lock_count": 0,
        "locked": 0,
        "lock_timer": 0,
        "restart": 0,
    }


def input_window(context, read_sample):
    base = context["timing_base"]
    return [read_sample((base - 1 + offset) % dp.SAMPLE_INDEX_MODULUS) for offset in range(5)]


def run_slot(context, config_word, gains, read_sample):
    """One symbol of one channel; returns the new context and the slot outputs."""
    restarted = bool(context["restart"])
    if restarted:
        context = restart_context(config_word, context["parity"], context["timing_base"], context["timing_fraction"])
    parity = context["parity"]
    window = input_window(context, read_sample)
    interpolated = dp.dem_interpolator(window, context["timing_fraction"])
    derotated = dp.dem_derotator(interpolated, context["carrier_phase"], context["carrier_frequency"])
    z = dp.dem_matched_filters(context["previous"] + derotated, parity)

    branch, projection0 = dp.dem_branch_metrics(z, context["phase_high"], parity)
    metrics, decisions, phase_high, best = dp.dem_trellis(context["metrics"], context["phase_high"], branch, parity)
    best_real, best_imag = dp.best_branch_sample(projection0, phase_high, best, parity)
    stored = (context["best_state"], context["best_real"], context["best_imag"])
    phase_error, timing_error, error, amplitude, valid = dp.dem_error_detectors(best, decisions, stored, parity)

    lock_count, locked, lock_timer, retry = dp.dem_lock_detector(
        context["lock_count"], context["locked"], context["lock_timer"], valid, amplitude, error)
    loop = dp.dem_loop_filters(context, phase_error, timing_error, gains, parity ^ 1,
                               context["lock_count"], context["locked"])

    block_count = context["block_count"]
    block_due = block_count == BLOCK_DUE_COUNT
    outputs = {
        "symbol_index": context["symbol_index"],
        "decision_word": dp.decision_word(decisions),
        "best_state": best,
        "parity": parity,
        "block_due": block_due,
        "block_gap": context["gap"],
        "phase_error": phase_error,
        "timing_error": timing_error,
        "restarted": restarted,
        "locked": locked,
    }

    new_context = dict(loop)
    new_context.update({
        "parity": parity ^ 1,
        "previous": derotated,
        "metrics": metrics,
        "phase_high": phase_high,
        "best_state": best,
        "best_real": best_real,
        "best_imag": best_imag,
        "symbol_index": (context["symbol_index"] + 1) % 128,
        "block_count": BLOCK_DUE_COUNT - BLOCK_PERIOD + 1 if block_due else block_count + 1,
        "gap": 0 if block_due else context["gap"],
        "lock_count": lock_count,
        "locked": locked,
        "lock_timer": lock_timer,
        "restart": int(retry),
    })
    if retry:
        # the next slot rebuilds the context and keeps the parity of this symbol, which flips the sequence
        new_context["parity"] = parity
    return new_context, outputs
