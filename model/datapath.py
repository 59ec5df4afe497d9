"""Bit-accurate arithmetic of the per-slot datapath, one function a unit.

Every value is a Python int of the stated width. Signed values are two's
complement, arithmetic right shifts floor, and saturation clips to the stated
range.
"""

from coefficients import ERROR_CORRECTION, MF_COEFFICIENTS, PROJECTION_COSINE, PROJECTION_SINE, SINE_QUARTER

STATES = 16
SYMBOLS = 4
METRIC_BITS = 12
METRIC_MODULUS = 1 << METRIC_BITS
TIMING_FRACTION_BITS = 20
SAMPLE_INDEX_MODULUS = 512
CARRIER_FREQUENCY_BITS = 20
TIMING_RATE_BITS = 16
NOMINAL_STEP = 2 << TIMING_FRACTION_BITS
TILT_STEP = (-24576 & 0xFFFF, -30720 & 0xFFFF)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def index_numerator(parity):
    return 5 if parity else 4


# dem_interpolator

def interpolate(samples, mu):
    """Cubic Lagrange Farrow between samples[1] and samples[2].

    samples are four 8-bit values x[-1], x[0], x[1], x[2] of one component,
    mu is 8 bits unsigned (fraction mu/256). The result is 10 bits signed in
    units of a quarter input LSB.
    """
    before, current, after, later = samples
    a1 = -2 * before - 3 * current + 6 * after - later
    a2 = 3 * before - 6 * current + 3 * after
    a3 = -before + 3 * current - 3 * after + later
    mu2 = (mu * mu) >> 8
    mu3 = (mu2 * mu) >> 8
    accumulator = a1 * mu + a2 * mu2 + a3 * mu3
    return saturate((current << 2) + ((accumulator * 683 + (1 << 17)) >> 18), 10)


def dem_interpolator(window, fraction):
    """Two complex samples a slot from five consecutive input samples.

    window holds x[base-1] .. x[base+3] as (i, q) pairs of 8 bits; fraction is
    the 20-bit timing fraction, of which the upper 8 bits are mu.
    """
    mu = fraction >> (TIMING_FRACTION_BITS - 8)
    outputs = []
    for offset in (0, 1):
        points = window[offset:offset + 4]
        outputs.append((interpolate([p[0] for p in points], mu), interpolate([p[1] for p in points], mu)))
    return outputs


# dem_derotator

def sine(phase8):
    quadrant = phase8 >> 6
    index = phase8 & 63
    magnitude = SINE_QUARTER[63 - index] if quadrant & 1 else SINE_QUARTER[index]
    return -magnitude if quadrant & 2 else magnitude


def rotate(sample, phase):
    """sample times exp(-j*2*pi*phase/65536), 10 bits in and out."""
    phase8 = phase >> 8
    s = sine(phase8)
    c = sine((phase8 + 64) & 255)
    i, q = sample
    out_i = i * c + q * s
    out_q = q * c - i * s
    return saturate((out_i + 128) >> 8, 10), saturate((out_q + 128) >> 8, 10)


def dem_derotator(samples, carrier_phase, carrier_frequency):
    """The later sample is half a symbol on, so it turns by half a frequency step."""
    half_step = carrier_frequency >> (CARRIER_FREQUENCY_BITS - 16 + 1)
    return [rotate(samples[0], carrier_phase), rotate(samples[1], (carrier_phase + half_step) & 0xFFFF)]


# dem_matched_filters

MATCHED_FILTER_SHIFT = 7


def dem_matched_filters(taps, parity):
    """taps = previous slot's two derotated samples then this slot's two.

    Returns three 12-bit complex outputs, one per Laurent pulse.
    """
    outputs = []
    for coefficients in MF_COEFFICIENTS[parity]:
        real = 0
        imag = 0
        for (cr, ci), (vr, vi) in zip(coefficients, taps):
            real += cr * vr - ci * vi
            imag += cr * vi + ci * vr
        rounding = 1 << (MATCHED_FILTER_SHIFT - 1)
        outputs.append((saturate((real + rounding) >> MATCHED_FILTER_SHIFT, 12),
                        saturate((imag + rounding) >> MATCHED_FILTER_SHIFT, 12)))
    return outputs


# dem_branch_metrics

BRANCH_SHIFT = 3


def projections(z):
    """Re{z*exp(-j*2*pi*phi/16)} for phi = 0..15, 13 bits signed."""
    real, imag = z
    half = [(real * PROJECTION_COSINE[phi] + imag * PROJECTION_SINE[phi]) >> 8 for phi in range(8)]
    return half + [-value for value in half]


def pseudo_symbol_offsets(symbol, parity):
    """Phase of pseudo-symbols b1 and b2 relative to b0, units of 2*pi/16."""
    gamma0 = symbol & 1
    gamma1 = symbol >> 1
    k = index_numerator(parity)
    offset1 = (k - 2 * k * gamma1) % 16
    offset2 = (3 - 5 * gamma0) % 16 if parity else (2 - 4 * gamma0) % 16
    return offset1, offset2


def survivor_phase(state, phase_high):
    return ((phase_high << 2) | (state >> 2)) & 15


def dem_branch_metrics(z, phase_high, parity):
    """64 metrics [state][symbol], 9 bits signed.

    The pseudo-symbol b0 of the branch from state (q, d) with symbol u has
    phase theta + k(n-1)*d + k(n)*u, where theta is the survivor phase.
    """
    table = [projections(value) for value in z]
    k_now = index_numerator(parity)
    k_before = index_numerator(parity ^ 1)
    metrics = []
    for state in range(STATES):
        theta = survivor_phase(state, phase_high[state])
        base = theta + k_before * (state & 3)
        row = []
        for symbol in range(SYMBOLS):
            phase = (base + k_now * symbol) % 16
            offset1, offset2 = pseudo_symbol_offsets(symbol, parity)
            total = table[0][phase] + table[1][(phase + offset1) % 16] + table[2][(phase + offset2) % 16]
            row.append(saturate((total + (1 << (BRANCH_SHIFT - 1))) >> BRANCH_SHIFT, 9))
        metrics.append(row)
    return metrics, table[0]


# dem_acs and dem_trellis

def metric_greater(a, b):
    return wrap_signed(a - b, METRIC_BITS) > 0


def predecessor(next_state, decision, parity):
    """Previous state of next_state whose last symbol was decision."""
    k_before = index_numerator(parity ^ 1)
    q = ((next_state >> 2) - k_before * decision) % 4
    return 4 * q + decision


def dem_acs(next_state, metrics, branch, parity):
    """Radix-4 add-compare-select for one next state.

    Candidates are ordered by decision d; a later candidate replaces the
    running choice only when strictly greater, so ties keep the lower d.
    """
    symbol = next_state & 3
    candidates = []
    for decision in range(SYMBOLS):
        previous = predecessor(next_state, decision, parity)
        candidates.append((metrics[previous] + branch[previous][symbol]) % METRIC_MODULUS)
    low = 1 if metric_greater(candidates[1], candidates[0]) else 0
    high = 3 if metric_greater(candidates[3], candidates[2]) else 2
    decision = high if metric_greater(candidates[high], candidates[low]) else low
    return candidates[decision], decision


def dem_trellis(metrics, phase_high, branch, parity):
    """All 16 states: new metrics, decisions, survivor phases and best state."""
    k_before = index_numerator(parity ^ 1)
    new_metrics = []
    decisions = []
    new_phase_high = []
    for next_state in range(STATES):
        metric, decision = dem_acs(next_state, metrics, branch, parity)
        previous = predecessor(next_state, decision, parity)
        theta = (survivor_phase(previous, phase_high[previous]) + k_before * decision) % 16
        new_metrics.append(metric)
        decisions.append(decision)
        new_phase_high.append(theta >> 2)
    best = 0
    for state in range(1, STATES):
        if metric_greater(new_metrics[state], new_metrics[best]):
            best = state
    return new_metrics, decisions, new_phase_high, best


def decision_word(decisions):
    word = 0
    for state, decision in enumerate(decisions):
        word |= decision << (2 * state)
    return word


# dem_error_detectors

BRANCH_SAMPLE_SHIFT = 2
ERROR_LIMIT = 31


def best_branch_sample(projection0, new_phase_high, best, parity):
    """z0*conj(b0) on the branch into the best state, 10 bits each part."""
    theta = survivor_phase(best, new_phase_high[best])
    phase = (theta + index_numerator(parity) * (best & 3)) % 16
    real = saturate(projection0[phase] >> BRANCH_SAMPLE_SHIFT, 10)
    imag = saturate(projection0[(phase + 4) % 16] >> BRANCH_SAMPLE_SHIFT, 10)
    return real, imag


def dem_error_detectors(best, decisions, stored, parity):
    """Phase and timing errors of the previous symbol (D = 1).

    stored is (best state, real, imag) kept from the previous symbol. The
    errors count only when the survivor of this symbol's best state passes
    through the previous best state; otherwise both are zero and valid is
    false. The stored branch sample is turned by the correction of symbols
    u(n-1), u(n), which removes the mean neighbour terms. The sign of
    b = k(n-1)*alpha(n-1) + k(n)*alpha(n) is never zero.
    """
    previous_best, real, imag = stored
    decision = decisions[best]
    if predecessor(best, decision, parity) != previous_best:
        return 0, 0, 0, 0, False
    correction_cos, correction_sin = ERROR_CORRECTION[parity ^ 1][decision][best & 3]
    error = (imag * correction_cos - real * correction_sin) >> 7
    amplitude = (real * correction_cos + imag * correction_sin) >> 7
    phase_error = max(-ERROR_LIMIT, min(ERROR_LIMIT, error))
    b = index_numerator(parity ^ 1) * (2 * decision - 3) + index_numerator(parity) * (2 * (best & 3) - 3)
    timing_error = phase_error if b > 0 else -phase_error
    return phase_error, timing_error, error, amplitude, True


# lock detector

LOCK_COUNT_MAX = 127
LOCK_PASS_STEP = 3
LOCK_FAIL_STEP = 4
LOCK_TIMER_LIMIT = 768
LOCK_TRACK_COUNT = 16


def dem_lock_detector(count, locked, timer, valid, amplitude, error):
    """Lock counter, lock flag and retry timer of one channel.

    A symbol passes when its error is valid and the corrected amplitude
    exceeds four times the magnitude of the unclipped error (14 degrees).
    """
    passed = valid and amplitude > 4 * abs(error)
    if passed:
        count = min(LOCK_COUNT_MAX, count + LOCK_PASS_STEP)
    else:
        count = max(0, count - LOCK_FAIL_STEP)
    if count == LOCK_COUNT_MAX:
        locked = 1
    elif count == 0:
        locked = 0
    timer = 0 if locked else timer + 1
    retry = timer == LOCK_TIMER_LIMIT
    return count, locked, timer, retry


# dem_loop_filters

def gain_shift(error, shift, field):
    """error * 2^(shift - field), rounded half up so that the loops carry no bias."""
    return ((error << shift) + (1 << field >> 1)) >> field


def dem_loop_filters(loop, phase_error, timing_error, gains, next_parity, lock_count, locked):
    """Second-order carrier and timing loops; loop is a dict of the fields.

    gains are the four LOOP_GAIN fields: carrier proportional and integral,
    timing proportional and integral.
    """
    carrier_p, carrier_i, timing_p, timing_i = gains
    phase = loop["carrier_phase"]
    frequency = loop["carrier_frequency"]
    phase = (phase + (frequency >> 4) + TILT_STEP[next_parity] + gain_shift(phase_error, 8, carrier_p)) & 0xFFFF
    frequency = saturate(frequency + gain_shift(phase_error, 8, carrier_i), CARRIER_FREQUENCY_BITS)

    rate = loop["timing_rate"]
    position = (loop["timing_base"] << TIMING_FRACTION_BITS) + loop["timing_fraction"]
    position += NOMINAL_STEP + rate
    if lock_count >= LOCK_TRACK_COUNT:
        position -= gain_shift(timing_error, 14, timing_p)
    if locked:
        rate = saturate(rate - gain_shift(timing_error, 14, timing_i), TIMING_RATE_BITS)
    return {
        "carrier_phase": phase,
        "carrier_frequency": frequency,
        "timing_base": (position >> TIMING_FRACTION_BITS) % SAMPLE_INDEX_MODULUS,
        "timing_fraction": position & ((1 << TIMING_FRACTION_BITS) - 1),
        "timing_rate": rate,
    }
