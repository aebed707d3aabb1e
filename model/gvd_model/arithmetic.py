"""Fixed-point formats and the estimator and branch-metric arithmetic of the tile."""

SAMPLE_MIN = -128
SAMPLE_MAX = 127
LEVEL_STEP = 32                  # sample value of one PAM5 level
COEFF_MIN = -512
COEFF_MAX = 511
METRIC_MODULUS = 4096
METRIC_HALF = 2048
ROUNDING = 8                     # one half LSB in units of 1/16 LSB


# BIT FIELDS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def sign(value):
    return (value > 0) - (value < 0)


# ESTIMATE

def estimate(total):
    """Round a sum of terms (1/16 LSB, without the rounding constant) half up and saturate."""
    return saturate((total + ROUNDING) >> 4, SAMPLE_MIN, SAMPLE_MAX)


def estimate_from_sum(partial):
    """Same as estimate() for a sum that already holds the rounding constant."""
    return saturate(partial >> 4, SAMPLE_MIN, SAMPLE_MAX)


def estimate_saturates(partial):
    """The sum S, rounding constant included, lies outside the range that rounds to a sample."""
    return not 16 * SAMPLE_MIN <= partial <= 16 * SAMPLE_MAX + 15


def pair_sum(pair, history, isi, fext, taps):
    """Sum S of one pair's estimate in units of 1/16 LSB, with the rounding constant.

    history[lag][q] is the level of pair q at lag 2, 3, ... (history[0] is lag 2).
    fext[p][q][t] is the tap of aggressor q at lag 2 + t.
    """
    total = isi[pair] * history[0][pair]
    for tap in range(taps):
        levels = history[tap]
        row = fext[pair]
        for aggressor in range(4):
            if aggressor != pair:
                total += row[aggressor][tap] * levels[aggressor]
    return total + ROUNDING


def pair_estimate(pair, history, isi, fext, taps):
    """Estimate of one pair from a symbol history (see pair_sum)."""
    return estimate_from_sum(pair_sum(pair, history, isi, fext, taps))


# ONE-DIMENSIONAL DECISIONS

def decide_a(x):
    """Level and distance in subset A = {-64, 0, +64}; ties go up."""
    if x >= 32:
        level = 2
    elif x < -32:
        level = -2
    else:
        level = 0
    return level, abs(x - LEVEL_STEP * level)


def decide_b(x):
    """Level and distance in subset B = {-32, +32}; ties go up."""
    level = 1 if x >= 0 else -1
    return level, abs(x - LEVEL_STEP * level)


# Corrected samples span -255..255 and are looked up rather than recomputed.
CORRECTED_MIN = -255
CORRECTED_MAX = 255
DECISION_TABLE = tuple(
    decide_a(x) + decide_b(x) for x in range(CORRECTED_MIN, CORRECTED_MAX + 1)
)


# STATE METRICS

def metric_add(metric, branch):
    return (metric + branch) % METRIC_MODULUS


def metric_less(first, second):
    """Modulo-4096 comparison of two 12-bit metrics."""
    return (first - second) % METRIC_MODULUS >= METRIC_HALF
