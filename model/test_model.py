import random

import pytest

from burst_source import burst_symbols, random_channel, transmit
from silverbell_model import (
    MOD_16QAM,
    MOD_32QAM,
    Settings,
    TRAINING_CODES,
    all_labels,
    decode_burst,
    derotate,
    estimate,
    label_to_point,
    pack_sample,
    point_to_label,
    rsqrt,
    subset_points,
    traceback,
    unpack_sample,
)


def decisions_by_period(outcome):
    result = {}
    for word in outcome.words:
        result[(word >> 9) & 0xFF] = (word & 31, (word >> 5) & 15)
    return result


def test_training_codes_have_ideal_autocorrelation():
    for code in TRAINING_CODES:
        signs = [1 - 2 * bit for bit in code]
        for shift in range(-3, 4):
            total = sum(signs[5 + i] * signs[5 + i + shift] for i in range(16))
            assert total == (16 if shift == 0 else 0)


@pytest.mark.parametrize("modulation", [MOD_16QAM, MOD_32QAM])
def test_labels_cover_the_constellation(modulation):
    labels = all_labels(modulation)
    assert len(labels) == (16 if modulation == MOD_16QAM else 32)
    points = {label_to_point(modulation, label) for label in labels}
    assert len(points) == len(labels)
    for label in labels:
        vi, vq = label_to_point(modulation, label)
        assert point_to_label(modulation, vi, vq) == label
    # points of one subset are at least 4 apart on the grid
    for subset in range(4):
        pts = subset_points(modulation, subset)
        for a in pts:
            for b in pts:
                if a != b:
                    assert (a[0] - b[0]) ** 2 + (a[1] - b[1]) ** 2 >= 16


@pytest.mark.parametrize("modulation", [MOD_16QAM, MOD_32QAM])
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_noise_free_channel_decodes_without_error(modulation, seed):
    rng = random.Random(seed * 10 + modulation)
    code = rng.randrange(8)
    symbols = burst_symbols(rng, 156, code, modulation)
    channel = random_channel(rng)
    amplitude = 180.0 if modulation == MOD_16QAM else 120.0
    words = transmit(symbols, modulation, channel, amplitude)
    outcome = decode_burst(words, code | (modulation << 3), Settings(), 0)
    decided = decisions_by_period(outcome)
    assert [decided[k][0] for k in range(156)] == symbols


def test_reliability_comes_from_the_comparison_two_steps_later():
    rng = random.Random(7)
    modulation = MOD_32QAM
    code = 3
    symbols = burst_symbols(rng, 156, code, modulation)
    channel = random_channel(rng)
    words = transmit(symbols, modulation, channel, 120.0, noise_std=60.0, correlation=0.5, rng=rng)
    outcome = decode_burst(words, code | (modulation << 3), Settings(), 0)
    result = outcome.trellis
    count = len(result.point_word)
    path = [0] * count
    state = result.final_state
    for k in range(count - 1, -1, -1):
        path[k] = state
        state = ((state & 3) << 2) | result.pred_word[k][state]
    decided = decisions_by_period(outcome)
    reliabilities = set()
    for k in range(count - 2):
        # the choice at step k + 2 is between paths that differ in the subset of symbol k
        assert result.pred_word[k + 2][path[k + 2]] == decided[k][0] >> 3
        assert decided[k][1] == result.margin_word[k + 2][path[k + 2]]
        reliabilities.add(decided[k][1])
    assert decided[count - 1][1] == 0
    assert decided[count - 2][1] == 0
    # the burst is noisy enough that the reliabilities spread
    assert len(reliabilities) > 5


@pytest.mark.parametrize("modulation", [MOD_16QAM, MOD_32QAM])
def test_full_scale_derotation_fits_twelve_bits(modulation):
    corners = [(2047, 2047), (-2048, -2048), (2047, -2048), (-2048, 2047), (-2048, 0), (0, -2048)]
    seen_max = 0
    for period in range(16):
        for re, im in corners:
            word = pack_sample((re, im, im, re))
            out = unpack_sample(derotate(word, period, modulation))
            for value in out:
                assert -2048 <= value <= 2047
                seen_max = max(seen_max, abs(value))
    # the odd periods turn (2047, 2047) onto an axis at full scale
    assert seen_max >= 2047
    odd = unpack_sample(derotate(pack_sample((2047, 2047, 0, 0)), 1, MOD_16QAM))
    assert odd[:2] == [2047, 0]


def test_derotation_sign_of_even_quarter_turns():
    # -2048 negated at an even period would be +2048: the 1/sqrt(2) gain keeps it in range
    out = unpack_sample(derotate(pack_sample((-2048, 0, 0, 0)), 4, MOD_16QAM))
    assert out[0] == 1448


@pytest.mark.parametrize("case", ["noiseless", "identical", "zero"])
def test_singular_covariance_gives_a_defined_whitening(case):
    rng = random.Random(11)
    modulation = MOD_16QAM
    code = 5
    symbols = burst_symbols(rng, 156, code, modulation)
    channel = random_channel(rng)
    if case == "zero":
        words = [0] * 156
    else:
        words = transmit(symbols, modulation, channel, 180.0, identical_branches=(case == "identical"))
    samples = [derotate(w, p, modulation) for p, w in enumerate(words)]
    for noise_floor in (0, 1, 16, 255):
        params = estimate(samples, code, noise_floor)
        assert params.pivot0 >= max(noise_floor, 0)
        assert params.pivot1 >= 1
        assert 0 < params.w00 <= 1 << 20
        assert 0 < params.w11 <= 1 << 20
    outcome = decode_burst(words, code | (modulation << 3), Settings(), 0)
    assert outcome.status == "decoded"
    assert len(outcome.words) == 156
    if case == "noiseless":
        decided = decisions_by_period(outcome)
        assert [decided[k][0] for k in range(156)] == symbols


def test_rsqrt_is_the_floor_of_the_exact_value():
    for value in [1, 2, 3, 4, 15, 16, 17, 1000, 65535, 1 << 24, (1 << 26) - 1]:
        result = rsqrt(value)
        assert result * result * value <= 1 << 40
        assert (result + 1) * (result + 1) * value > 1 << 40


@pytest.mark.parametrize("length,status,truncated", [
    (1, "dropped", False), (86, "dropped", False), (87, "decoded", False),
    (160, "decoded", False), (161, "decoded", True)])
def test_burst_length_rules(length, status, truncated):
    rng = random.Random(length)
    symbols = burst_symbols(rng, length, 0, MOD_16QAM)
    words = transmit(symbols, MOD_16QAM, random_channel(rng), 180.0)
    outcome = decode_burst(words, 0, Settings(), 4)
    assert outcome.status == status
    if status == "decoded":
        assert len(outcome.words) == min(length, 160)
        assert outcome.words[-1] >> 9 & 0xFF == 0
        assert all(((w >> 18) & 1) == int(truncated) for w in outcome.words)
        assert all(((w >> 19) & 31) == 4 for w in outcome.words)
