"""Bit-exact reference model of the Silverbell-EQ burst equalizer."""

import math
from dataclasses import dataclass, field

# training codes of the normal burst, TS 45.002 section 5.2.3
TRAINING_CODES = (
    (0, 0, 1, 0, 0, 1, 0, 1, 1, 1, 0, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 1, 0, 1, 1, 1),
    (0, 0, 1, 0, 1, 1, 0, 1, 1, 1, 0, 1, 1, 1, 1, 0, 0, 0, 1, 0, 1, 1, 0, 1, 1, 1),
    (0, 1, 0, 0, 0, 0, 1, 1, 1, 0, 1, 1, 1, 0, 1, 0, 0, 1, 0, 0, 0, 0, 1, 1, 1, 0),
    (0, 1, 0, 0, 0, 1, 1, 1, 1, 0, 1, 1, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 1, 1, 1, 0),
    (0, 0, 0, 1, 1, 0, 1, 0, 1, 1, 1, 0, 0, 1, 0, 0, 0, 0, 0, 1, 1, 0, 1, 0, 1, 1),
    (0, 1, 0, 0, 1, 1, 1, 0, 1, 0, 1, 1, 0, 0, 0, 0, 0, 1, 0, 0, 1, 1, 1, 0, 1, 0),
    (1, 0, 1, 0, 0, 1, 1, 1, 1, 1, 0, 1, 1, 0, 0, 0, 1, 0, 1, 0, 0, 1, 1, 1, 1, 1),
    (1, 1, 1, 0, 1, 1, 1, 1, 0, 0, 0, 1, 0, 0, 1, 0, 1, 1, 1, 0, 1, 1, 1, 1, 0, 0),
)

MOD_16QAM = 0
MOD_32QAM = 1

MAX_SAMPLES = 160
MIN_SAMPLES = 87
TRAINING_START = 61
TRAINING_LENGTH = 26
CORRELATION_START = 66
CORRELATION_LENGTH = 16
RESIDUAL_START = 66
RESIDUAL_LENGTH = 16
TAPS = 4
STATES = 16
SUBSETS = 4

SAMPLE_BITS = 12
TAP_BITS = 14
WHITENED_BITS = 14
CROSS_BITS = 22
RSQRT_FRACTION = 20
RSQRT_INPUT_BITS = 26
BRANCH_METRIC_BITS = 16
PATH_METRIC_BITS = 18
MARGIN_BITS = 4
INV_SQRT2_NUM = 181
INV_SQRT2_SHIFT = 8


def round_shift(value, shift):
    """Arithmetic right shift that rounds half up."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    """Clamp to a signed two's complement range of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def saturate_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# constellation and set partition

def axis_values(modulation):
    if modulation == MOD_16QAM:
        return (-3, -1, 1, 3)
    return (-5, -3, -1, 1, 3, 5)


def axis_class(value):
    """Parity class of an odd coordinate: class 0 holds -5, -1, 3 and class 1 holds -3, 1, 5."""
    return ((value + 1) // 2) % 2


def class_values(modulation, cls):
    return tuple(v for v in axis_values(modulation) if axis_class(v) == cls)


def excluded_corner(modulation, subset):
    """The corner of the 6 x 6 grid that 32QAM leaves out of this subset, or None."""
    if modulation == MOD_16QAM:
        return None
    class_i = subset >> 1
    class_q = subset & 1
    corner_i = -5 if class_i == 0 else 5
    corner_q = -5 if class_q == 0 else 5
    return (corner_i, corner_q)


def subset_points(modulation, subset):
    """Points of a subset in label order: increasing I, then increasing Q."""
    class_i = subset >> 1
    class_q = subset & 1
    corner = excluded_corner(modulation, subset)
    points = []
    for vi in class_values(modulation, class_i):
        for vq in class_values(modulation, class_q):
            if (vi, vq) != corner:
                points.append((vi, vq))
    return points


def label_to_point(modulation, label):
    subset = label >> 3
    point = label & 7
    points = subset_points(modulation, subset)
    if point >= len(points):
        raise ValueError("label %d is not used with this modulation" % label)
    return points[point]


def point_to_label(modulation, vi, vq):
    subset = (axis_class(vi) << 1) | axis_class(vq)
    return (subset << 3) | subset_points(modulation, subset).index((vi, vq))


def symbol_count(modulation):
    return 16 if modulation == MOD_16QAM else 32


def all_labels(modulation):
    labels = []
    for subset in range(SUBSETS):
        for point in range(len(subset_points(modulation, subset))):
            labels.append((subset << 3) | point)
    return labels


def training_symbol(code, index):
    """Training bit 0 sends (+1, +1) and bit 1 sends (-1, -1) on the block's grid."""
    sign = 1 - 2 * TRAINING_CODES[code][index]
    return (sign, sign)


# input buffer

def unpack_sample(word):
    parts = []
    for index in range(4):
        parts.append(to_signed(word >> (12 * index), 12))
    return parts


def pack_sample(parts):
    word = 0
    for index, value in enumerate(parts):
        word |= (value & 0xFFF) << (12 * index)
    return word


def derotation_step(period, modulation):
    """Multiple of pi/4 by which the sample at this symbol period is turned back."""
    if modulation == MOD_16QAM:
        return period % 8
    return (-period) % 8


def derotate_component(re, im, step):
    quarter = step >> 1
    if quarter == 1:
        re, im = im, -re
    elif quarter == 2:
        re, im = -re, -im
    elif quarter == 3:
        re, im = -im, re
    if step & 1:
        out_re = round_shift(re + im, 1)
        out_im = round_shift(im - re, 1)
    else:
        out_re = round_shift(re * INV_SQRT2_NUM, INV_SQRT2_SHIFT)
        out_im = round_shift(im * INV_SQRT2_NUM, INV_SQRT2_SHIFT)
    return saturate(out_re, SAMPLE_BITS), saturate(out_im, SAMPLE_BITS)


def derotate(word, period, modulation):
    b0i, b0q, b1i, b1q = unpack_sample(word)
    step = derotation_step(period, modulation)
    r0 = derotate_component(b0i, b0q, step)
    r1 = derotate_component(b1i, b1q, step)
    return pack_sample((r0[0], r0[1], r1[0], r1[1]))


# burst estimator

def rsqrt(value):
    """floor(2^20 / sqrt(value)) for value >= 1, as the serial divider and square root give it."""
    value = max(1, min(value, (1 << RSQRT_INPUT_BITS) - 1))
    quotient = (1 << (2 * RSQRT_FRACTION)) // value
    return math.isqrt(quotient)


@dataclass
class BurstParameters:
    taps: list            # H[branch][tap] = (re, im), two fraction bits
    covariance: tuple     # (c00, c11, c10_re, c10_im), integer sample units squared
    pivot0: int
    pivot1: int
    w00: int              # twenty fraction bits
    w11: int
    w10: tuple            # (re, im), twenty fraction bits
    whitened_taps: list   # G[branch][tap] = (re, im), two fraction bits
    energy: int           # sum over branches of |G[b][0]|^2, four fraction bits
    trace: dict = field(default_factory=dict)


def correlate(samples, code):
    """Channel estimate H[branch][tap] from the middle 16 training symbols."""
    taps = [[None] * TAPS for _ in range(2)]
    for branch in range(2):
        for tap in range(TAPS):
            acc_re = 0
            acc_im = 0
            for i in range(CORRELATION_LENGTH):
                sign = 1 - 2 * TRAINING_CODES[code][5 + i]
                parts = unpack_sample(samples[CORRELATION_START + i + tap])
                acc_re += sign * parts[2 * branch]
                acc_im += sign * parts[2 * branch + 1]
            # H = c (1 - j) / 32 with two fraction bits
            h_re = saturate(round_shift(acc_re + acc_im, 3), TAP_BITS)
            h_im = saturate(round_shift(acc_im - acc_re, 3), TAP_BITS)
            taps[branch][tap] = (h_re, h_im)
    return taps


def residuals(samples, code, taps):
    """Training residuals e[k][branch] = r - sum H t, integer sample units."""
    result = []
    for k in range(RESIDUAL_START, RESIDUAL_START + RESIDUAL_LENGTH):
        parts = unpack_sample(samples[k])
        row = []
        for branch in range(2):
            acc_re = parts[2 * branch] << 2
            acc_im = parts[2 * branch + 1] << 2
            for tap in range(TAPS):
                sign = 1 - 2 * TRAINING_CODES[code][k - tap - TRAINING_START]
                h_re, h_im = taps[branch][tap]
                # H (1 + j) for a training symbol of +-(1 + j)
                acc_re -= sign * (h_re - h_im)
                acc_im -= sign * (h_re + h_im)
            row.append((saturate(round_shift(acc_re, 2), SAMPLE_BITS),
                        saturate(round_shift(acc_im, 2), SAMPLE_BITS)))
        result.append(row)
    return result


def covariance(errors):
    s00 = 0
    s11 = 0
    s10_re = 0
    s10_im = 0
    for (e0, e1) in errors:
        s00 += e0[0] * e0[0] + e0[1] * e0[1]
        s11 += e1[0] * e1[0] + e1[1] * e1[1]
        # e1 times the conjugate of e0
        s10_re += e1[0] * e0[0] + e1[1] * e0[1]
        s10_im += e1[1] * e0[0] - e1[0] * e0[1]
    return (round_shift(s00, 4), round_shift(s11, 4),
            round_shift(s10_re, 4), round_shift(s10_im, 4))


def estimate(samples, code, noise_floor):
    taps = correlate(samples, code)
    errors = residuals(samples, code, taps)
    c00, c11, c10_re, c10_im = covariance(errors)

    pivot0 = c00 + noise_floor
    w00 = rsqrt(pivot0)

    # l10 = c10 / sqrt(pivot0), two fraction bits
    l10_re = saturate(round_shift(c10_re * w00, 18), 16)
    l10_im = saturate(round_shift(c10_im * w00, 18), 16)
    pivot1 = c11 + noise_floor - round_shift(l10_re * l10_re + l10_im * l10_im, 4)
    pivot1 = max(1, pivot1)
    w11 = rsqrt(pivot1)

    # w10 = -l10 w00 w11
    t_re = saturate(round_shift(l10_re * w00, 8), 24)
    t_im = saturate(round_shift(l10_im * w00, 8), 24)
    w10_re = saturate(-round_shift(t_re * w11, 14), CROSS_BITS)
    w10_im = saturate(-round_shift(t_im * w11, 14), CROSS_BITS)

    whitened = [[None] * TAPS for _ in range(2)]
    for tap in range(TAPS):
        h0 = taps[0][tap]
        h1 = taps[1][tap]
        g0_re = saturate(round_shift(w00 * h0[0], RSQRT_FRACTION), TAP_BITS)
        g0_im = saturate(round_shift(w00 * h0[1], RSQRT_FRACTION), TAP_BITS)
        g1_re = saturate(round_shift(w10_re * h0[0] - w10_im * h0[1] + w11 * h1[0], RSQRT_FRACTION), TAP_BITS)
        g1_im = saturate(round_shift(w10_re * h0[1] + w10_im * h0[0] + w11 * h1[1], RSQRT_FRACTION), TAP_BITS)
        whitened[0][tap] = (g0_re, g0_im)
        whitened[1][tap] = (g1_re, g1_im)

    energy = 0
    for branch in range(2):
        g_re, g_im = whitened[branch][0]
        energy += g_re * g_re + g_im * g_im

    return BurstParameters(
        taps=taps,
        covariance=(c00, c11, c10_re, c10_im),
        pivot0=pivot0,
        pivot1=pivot1,
        w00=w00,
        w11=w11,
        w10=(w10_re, w10_im),
        whitened_taps=whitened,
        energy=energy,
        trace={"errors": errors, "l10": (l10_re, l10_im), "t": (t_re, t_im)},
    )


# front end

def whiten_sample(params, word):
    r0_re, r0_im, r1_re, r1_im = unpack_sample(word)
    w10_re, w10_im = params.w10
    z0_re = saturate(round_shift(params.w00 * r0_re, 18), WHITENED_BITS)
    z0_im = saturate(round_shift(params.w00 * r0_im, 18), WHITENED_BITS)
    z1_re = saturate(round_shift(w10_re * r0_re - w10_im * r0_im + params.w11 * r1_re, 18), WHITENED_BITS)
    z1_im = saturate(round_shift(w10_re * r0_im + w10_im * r0_re + params.w11 * r1_im, 18), WHITENED_BITS)
    return ((z0_re, z0_im), (z1_re, z1_im))


# transition lane

def slice_axis(y, energy, cls, modulation):
    """Nearest coordinate of the class to y / energy; a tie goes to the larger value."""
    values = class_values(modulation, cls)
    chosen = values[0]
    for lower, upper in zip(values, values[1:]):
        threshold = (lower + upper) // 2
        if y >= threshold * energy:
            chosen = upper
    return chosen


def slice_subset(y_re, y_im, energy, subset, modulation):
    vi = slice_axis(y_re, energy, subset >> 1, modulation)
    vq = slice_axis(y_im, energy, subset & 1, modulation)
    corner = excluded_corner(modulation, subset)
    if (vi, vq) == corner:
        sign_i = 1 if vi > 0 else -1
        sign_q = 1 if vq > 0 else -1
        # both neighbours have |s|^2 = 26, so keep the axis with the larger projection
        if sign_i * y_re >= sign_q * y_im:
            vq = sign_q
        else:
            vi = sign_i
    return vi, vq


def interference(gain, symbol):
    g_re, g_im = gain
    s_re, s_im = symbol
    return (g_re * s_re - g_im * s_im, g_re * s_im + g_im * s_re)


@dataclass
class LaneResult:
    residual: list
    combined: tuple
    residual_energy: int
    points: list          # four (vi, vq), one per subset
    branch_metrics: list  # four, saturated


def lane(params, whitened, history, step, modulation):
    """Branch metrics of one state: history holds the survivor's s(k-1), s(k-2), s(k-3) as points."""
    residual = []
    for branch in range(2):
        acc_re, acc_im = whitened[branch]
        for tap in range(1, TAPS):
            if step - tap < 0:
                continue
            p_re, p_im = interference(params.whitened_taps[branch][tap], history[tap - 1])
            acc_re -= p_re
            acc_im -= p_im
        residual.append((saturate(acc_re, WHITENED_BITS), saturate(acc_im, WHITENED_BITS)))

    y_re = 0
    y_im = 0
    energy_r = 0
    for branch in range(2):
        g_re, g_im = params.whitened_taps[branch][0]
        e_re, e_im = residual[branch]
        # conjugate of g times e
        y_re += g_re * e_re + g_im * e_im
        y_im += g_re * e_im - g_im * e_re
        energy_r += e_re * e_re + e_im * e_im

    points = []
    metrics = []
    for subset in range(SUBSETS):
        vi, vq = slice_subset(y_re, y_im, params.energy, subset, modulation)
        full = energy_r - 2 * (vi * y_re + vq * y_im) + params.energy * (vi * vi + vq * vq)
        assert full >= 0
        points.append((vi, vq))
        metrics.append(saturate_unsigned(round_shift(full, 2), BRANCH_METRIC_BITS))
    return LaneResult(residual, (y_re, y_im), energy_r, points, metrics)


# add-compare-select, state bank and survivor store

def state_index(newest, older):
    return (newest << 2) | older


@dataclass
class TrellisResult:
    point_word: list      # per step, 16 point indices
    pred_word: list       # per step, 16 predecessor choices
    margin_word: list     # per step, 16 margins
    metrics: list         # per step, 16 stored path metrics
    final_state: int


def trellis(params, whitened_samples, modulation, reliability_shift):
    metric_max = (1 << PATH_METRIC_BITS) - 1
    margin_max = (1 << MARGIN_BITS) - 1
    margin_shift = 4 + reliability_shift
    metrics = [0] * STATES
    minimum = 0
    histories = [[(0, 0), (0, 0), (0, 0)] for _ in range(STATES)]
    labels = [[0, 0, 0] for _ in range(STATES)]
    result = TrellisResult([], [], [], [], 0)

    for step, whitened in enumerate(whitened_samples):
        lane_out = []
        for state in range(STATES):
            lane_out.append(lane(params, whitened, histories[state], step, modulation))

        new_metrics = [0] * STATES
        new_histories = [None] * STATES
        new_labels = [None] * STATES
        points = [0] * STATES
        preds = [0] * STATES
        margins = [0] * STATES
        for newest in range(SUBSETS):
            for older in range(SUBSETS):
                successor = state_index(newest, older)
                candidates = []
                for oldest in range(SUBSETS):
                    predecessor = state_index(older, oldest)
                    value = metrics[predecessor] - minimum + lane_out[predecessor].branch_metrics[newest]
                    candidates.append(min(value, metric_max))
                best = min(range(SUBSETS), key=lambda v: (candidates[v], v))
                ordered = sorted(candidates)
                gap = ordered[1] - ordered[0]
                predecessor = state_index(older, best)
                vi, vq = lane_out[predecessor].points[newest]
                label = point_to_label(modulation, vi, vq)
                new_metrics[successor] = candidates[best]
                new_histories[successor] = [(vi, vq)] + histories[predecessor][:2]
                new_labels[successor] = [label] + labels[predecessor][:2]
                points[successor] = label & 7
                preds[successor] = best
                margins[successor] = min(margin_max, round_shift(gap, margin_shift))
        metrics = new_metrics
        minimum = min(metrics)
        histories = new_histories
        labels = new_labels
        result.point_word.append(points)
        result.pred_word.append(preds)
        result.margin_word.append(margins)
        result.metrics.append(list(metrics))

    result.final_state = min(range(STATES), key=lambda s: (metrics[s], s))
    return result


def traceback(result):
    """Decisions newest first as (period, label, reliability)."""
    count = len(result.point_word)
    state = result.final_state
    path = [0] * count
    labels = [0] * count
    for k in range(count - 1, -1, -1):
        path[k] = state
        newest = state >> 2
        older = state & 3
        labels[k] = (newest << 3) | result.point_word[k][state]
        state = state_index(older, result.pred_word[k][state])
    decisions = []
    for k in range(count - 1, -1, -1):
        if k + 2 < count:
            reliability = result.margin_word[k + 2][path[k + 2]]
        else:
            reliability = 0
        decisions.append((k, labels[k], reliability))
    return decisions


# whole burst and stream

@dataclass
class Settings:
    enable: int = 1
    reliability_shift: int = 0
    noise_floor: int = 16


@dataclass
class BurstOutcome:
    status: str           # "decoded" or "dropped"
    truncated: bool
    words: list           # 24-bit decision words in output order
    params: BurstParameters = None
    trellis: TrellisResult = None


def decision_word(period, label, reliability, modulation, truncated, burst_number):
    return (label
            | (reliability << 5)
            | (period << 9)
            | (modulation << 17)
            | (int(truncated) << 18)
            | ((burst_number & 31) << 19))


def decode_burst(beats, tuser, settings, burst_number):
    """beats: raw 48-bit s_axis_tdata words of one burst, up to and including TLAST."""
    code = tuser & 7
    modulation = (tuser >> 3) & 1
    truncated = len(beats) > MAX_SAMPLES
    kept = beats[:MAX_SAMPLES]
    if len(kept) < MIN_SAMPLES:
        return BurstOutcome("dropped", False, [])
    samples = [derotate(word, period, modulation) for period, word in enumerate(kept)]
    params = estimate(samples, code, settings.noise_floor)
    whitened = [whiten_sample(params, word) for word in samples]
    result = trellis(params, whitened, modulation, settings.reliability_shift)
    words = []
    for period, label, reliability in traceback(result):
        words.append(decision_word(period, label, reliability, modulation, truncated, burst_number))
    return BurstOutcome("decoded", truncated, words, params, result)


def decode_stream(bursts, settings):
    """bursts: list of (beats, tuser); returns the decision stream as packets of words."""
    packets = []
    for number, (beats, tuser) in enumerate(bursts):
        outcome = decode_burst(beats, tuser, settings, number)
        if outcome.status == "decoded":
            packets.append(outcome.words)
    return packets
