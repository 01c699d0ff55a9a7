# ============================================================================
# mlse_model.py: bit-exact model of the sequence detector
# ============================================================================

import itertools
from dataclasses import dataclass

import numpy as np

# ---------------------------------------------------------------- formats
SAMPLE_MIN        = -64
SAMPLE_MAX        = 63
BM_MAX            = 127
PM_MOD            = 512
PM_HALF           = 256
PM_SPREAD_MAX     = 127
STATES            = 4

# ---------------------------------------------------------------- windows
WINDOW_STEPS      = 128
HEAD_STEPS        = 16
KEPT_STEPS        = 96
KEPT_LAST         = HEAD_STEPS + KEPT_STEPS - 1
GROUP_SAMPLES     = 12
GROUPS_PER_WINDOW = KEPT_STEPS // GROUP_SAMPLES


@dataclass(frozen=True)
class Config:
    taps: tuple                 # mA, pA, xA, mB, pB, xB
    segment: int = 0

    def word(self):
        value = (self.segment & 0xFF) << 48
        for index, tap in enumerate(self.taps):
            value |= (tap & 0xFF) << (8 * index)
        return value


# ================================================================ arithmetic

def sat7(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def wrap_diff(x, y):
    return (x - y + PM_HALF) % PM_MOD - PM_HALF


def gray(symbol):
    return symbol ^ (symbol >> 1)


def symbol_level(symbol):
    return 2 * symbol - 3


# ================================================================ levels

def levels(taps):
    main_a, post_a, xtalk_a, main_b, post_b, xtalk_b = taps
    level_a = np.zeros((4, 4, 4), dtype=np.int32)
    level_b = np.zeros((4, 4, 4), dtype=np.int32)

    for cur, prev, other in itertools.product(range(4), repeat=3):
        sum_a = (main_a * symbol_level(cur) + post_a * symbol_level(prev)
                 + xtalk_a * symbol_level(other))
        sum_b = (main_b * symbol_level(cur) + post_b * symbol_level(prev)
                 + xtalk_b * symbol_level(other))
        level_a[cur, prev, other] = sat7((sum_a + 2) >> 2)
        level_b[cur, prev, other] = sat7((sum_b + 2) >> 2)

    return level_a, level_b


# ================================================================ branch metrics

def _error_index():
    index_a = np.zeros((4, 4, 4, 4), dtype=np.intp)
    index_b = np.zeros((4, 4, 4, 4), dtype=np.intp)

    for prev_a, prev_b, state, h in itertools.product(range(4), repeat=4):
        cur_a = 2 * (h >> 1) + (state >> 1)
        cur_b = 2 * (h & 1) + (state & 1)
        index_a[prev_a, prev_b, state, h] = 16 * cur_a + 4 * prev_a + cur_b
        index_b[prev_a, prev_b, state, h] = 16 * cur_b + 4 * prev_b + cur_a

    return index_a, index_b


# Flat positions of eA[a][a'][b] and eB[b][b'][a], indexed [a'][b'][n][h]
ERROR_INDEX_A, ERROR_INDEX_B = _error_index()


def min_branch_metrics(samples, taps):
    """Return BMmin and its h, each indexed [..., a', b', n]."""
    samples = np.asarray(samples, dtype=np.int32)
    assert samples.min(initial=0) >= SAMPLE_MIN
    assert samples.max(initial=0) <= SAMPLE_MAX
    level_a, level_b = levels(taps)

    error_a = np.abs(samples[..., 0, None] - level_a.reshape(64))
    error_b = np.abs(samples[..., 1, None] - level_b.reshape(64))
    branch = np.minimum(error_a[..., ERROR_INDEX_A] + error_b[..., ERROR_INDEX_B],
                        BM_MAX)

    # argmin keeps the first minimum, which is the lowest h
    h_min = np.argmin(branch, axis=-1)
    bm_min = np.take_along_axis(branch, h_min[..., None], axis=-1)[..., 0]
    return bm_min, h_min


# ================================================================ add-compare-select

STATE_SUBSET_A = np.arange(STATES) >> 1
STATE_SUBSET_B = np.arange(STATES) & 1


def first_least(metric, axis):
    """Lowest index whose metric is wrapped-less-or-equal to every other."""
    left = np.expand_dims(metric, axis + 1)
    right = np.expand_dims(metric, axis)
    least = (wrap_diff(left, right) <= 0).all(axis=axis + 1)
    assert least.any(axis=axis).all()
    return np.argmax(least, axis=axis)


def pm_spread(path_metric):
    diff = wrap_diff(path_metric[:, :, None], path_metric[:, None, :])
    return diff.max(axis=(1, 2))


def acs_step(path_metric, within_a, within_b, bm_min, h_min):
    """One trellis step for a batch of engines, arrays shaped (batch, state)."""
    batch = np.arange(path_metric.shape[0])[:, None]
    prev_a = 2 * within_a + STATE_SUBSET_A
    prev_b = 2 * within_b + STATE_SUBSET_B

    branch = bm_min[batch, prev_a, prev_b]
    symbol = h_min[batch, prev_a, prev_b]
    candidate = (path_metric[:, :, None] + branch) % PM_MOD

    winner = first_least(candidate, axis=1)
    pick = winner[:, None, :]
    new_metric = np.take_along_axis(candidate, pick, axis=1)[:, 0, :]
    new_symbol = np.take_along_axis(symbol, pick, axis=1)[:, 0, :]
    new_within_a = new_symbol >> 1
    new_within_b = new_symbol & 1

    assert (pm_spread(new_metric) <= PM_SPREAD_MAX).all()

    field = winner | (new_within_a << 2) | (new_within_b << 3)
    entry = np.zeros(path_metric.shape[0], dtype=np.int64)
    for state in range(STATES):
        entry |= field[:, state].astype(np.int64) << (4 * state)

    return new_metric, new_within_a, new_within_b, entry


def engine_windows(samples, taps):
    """Run whole windows, samples shaped (window, 128, 2)."""
    samples = np.asarray(samples, dtype=np.int32)
    count = samples.shape[0]
    bm_min, h_min = min_branch_metrics(samples, taps)

    path_metric = np.zeros((count, STATES), dtype=np.int64)
    within_a = np.zeros((count, STATES), dtype=np.int64)
    within_b = np.zeros((count, STATES), dtype=np.int64)
    entries = np.zeros((count, WINDOW_STEPS), dtype=np.int64)

    for step in range(WINDOW_STEPS):
        path_metric, within_a, within_b, entries[:, step] = acs_step(
            path_metric, within_a, within_b, bm_min[:, step], h_min[:, step])

    best = first_least(path_metric, axis=1)
    return entries, best


def engine_window(samples, taps):
    entries, best = engine_windows(np.asarray(samples)[None], taps)
    return [int(entry) for entry in entries[0]], int(best[0])


# ================================================================ traceback

def traceback(entries, best):
    """Decisions (a, b) of steps 16 to 111, in sample order."""
    decisions = [None] * KEPT_STEPS
    state = int(best)

    for step in range(WINDOW_STEPS - 1, HEAD_STEPS - 1, -1):
        field = (int(entries[step]) >> (4 * state)) & 0xF
        symbol_a = 2 * ((field >> 2) & 1) + (state >> 1)
        symbol_b = 2 * ((field >> 3) & 1) + (state & 1)
        if step <= KEPT_LAST:
            decisions[step - HEAD_STEPS] = (symbol_a, symbol_b)
        state = field & 3

    return decisions


# ================================================================ stream

def first_of_segment(window, segment):
    return window % segment == 0 if segment else window == 0


def last_of_segment(window, segment):
    return segment > 0 and window % segment == segment - 1


def complete_windows(sample_count):
    return max(0, (sample_count - (WINDOW_STEPS - HEAD_STEPS)) // KEPT_STEPS + 1)


def window_samples(samples, window, segment):
    samples = np.asarray(samples, dtype=np.int32)
    first = KEPT_STEPS * window - HEAD_STEPS
    out = np.zeros((WINDOW_STEPS, 2), dtype=np.int32)

    for step in range(WINDOW_STEPS):
        index = first + step
        if index < 0:
            continue
        if step < HEAD_STEPS and first_of_segment(window, segment):
            continue
        if step > KEPT_LAST and last_of_segment(window, segment):
            continue
        out[step] = samples[index]

    return out


def decode_symbols(samples, config, windows=None):
    """Decided symbol indices (a, b) for every sample of the complete windows."""
    if windows is None:
        windows = complete_windows(len(samples))
    blocks = np.stack([window_samples(samples, window, config.segment)
                       for window in range(windows)])
    entries, best = engine_windows(blocks, config.taps)

    decisions = []
    for window in range(windows):
        decisions.extend(traceback(entries[window], best[window]))
    return decisions


def pack_groups(decisions):
    groups = []
    for first in range(0, len(decisions), GROUP_SAMPLES):
        value = 0
        for index, (symbol_a, symbol_b) in enumerate(decisions[first:first + GROUP_SAMPLES]):
            value |= (gray(symbol_a) | gray(symbol_b) << 2) << (4 * index)
        groups.append(value)
    return groups


def decode_stream(samples, config, windows=None):
    return pack_groups(decode_symbols(samples, config, windows))


def pack_samples(group):
    value = 0
    for index, (sample_a, sample_b) in enumerate(group):
        value |= ((sample_a & 0x7F) | (sample_b & 0x7F) << 7) << (14 * index)
    return value
