"""Test bursts for the bench and the model's own tests: symbols, channel, noise and rotation."""

import cmath
import math
import random

from silverbell_model import (
    MOD_16QAM,
    TRAINING_LENGTH,
    TRAINING_START,
    all_labels,
    label_to_point,
    pack_sample,
    point_to_label,
    saturate,
    training_symbol,
)


def burst_symbols(rng, length, code, modulation):
    """Random payload labels with the training code at periods 61 to 86."""
    labels = all_labels(modulation)
    symbols = [rng.choice(labels) for _ in range(length)]
    for index in range(TRAINING_LENGTH):
        period = TRAINING_START + index
        if period < length:
            vi, vq = training_symbol(code, index)
            symbols[period] = point_to_label(modulation, vi, vq)
    return symbols


def rotation(period, modulation):
    angle = math.pi / 4 if modulation == MOD_16QAM else -math.pi / 4
    return cmath.exp(1j * angle * period)


def random_channel(rng, taps=4, decay=0.5):
    channel = []
    for branch in range(2):
        row = []
        for tap in range(taps):
            scale = decay ** tap
            row.append(complex(rng.gauss(0, scale), rng.gauss(0, scale)))
        power = sum(abs(c) ** 2 for c in row)
        row = [c / math.sqrt(power) for c in row]
        channel.append(row)
    return channel


def transmit(symbols, modulation, channel, amplitude, noise_std=0.0, correlation=0.0,
             rng=None, identical_branches=False):
    """Raw 48-bit s_axis words: channel, spatially correlated noise, rounding and saturation."""
    words = []
    for period in range(len(symbols)):
        received = []
        for branch in range(2):
            acc = 0j
            for tap, gain in enumerate(channel[branch]):
                source = period - tap
                if source < 0:
                    continue
                vi, vq = label_to_point(modulation, symbols[source])
                acc += gain * complex(vi, vq) * rotation(source, modulation)
            received.append(acc * amplitude)
        if noise_std > 0.0:
            n0 = complex(rng.gauss(0, noise_std), rng.gauss(0, noise_std))
            n_free = complex(rng.gauss(0, noise_std), rng.gauss(0, noise_std))
            n1 = correlation * n0 + math.sqrt(max(0.0, 1 - correlation ** 2)) * n_free
            received[0] += n0
            received[1] += n1
        if identical_branches:
            received[1] = received[0]
        parts = []
        for value in received:
            parts.append(saturate(int(math.floor(value.real + 0.5)), 12))
            parts.append(saturate(int(math.floor(value.imag + 0.5)), 12))
        words.append(pack_sample(parts))
    return words
