#!/usr/bin/env python3
"""Vectors for the input unit bench: a sample stream, and what the model expects of it."""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from burst_source import burst_symbols, random_channel, rotation, transmit  # noqa: E402
from silverbell_model import (  # noqa: E402
    MAX_SAMPLES,
    MIN_SAMPLES,
    MOD_16QAM,
    MOD_32QAM,
    derotate,
    estimate,
    label_to_point,
    pack_sample,
    rsqrt,
    saturate,
    whiten_sample,
)

FULL_SCALE = [(2047, 2047), (-2048, -2048), (2047, -2048), (-2048, 2047)]


class Burst:
    def __init__(self, words, code, modulation, noise_floor=16, shift=0):
        self.words = words
        self.code = code
        self.modulation = modulation
        self.noise_floor = noise_floor
        self.shift = shift
        self.gaps = [0] * len(words)
        self.reset_before = 0
        self.reset_at = None
        self.enable_off = False


def channel_burst(rng, length, code, modulation, noise_std, correlation=0.0, identical=False, amplitude=None):
    symbols = burst_symbols(rng, length, code, modulation)
    if amplitude is None:
        amplitude = 180.0 if modulation == MOD_16QAM else 120.0
    return transmit(symbols, modulation, random_channel(rng), amplitude, noise_std=noise_std,
                    correlation=correlation, rng=rng, identical_branches=identical)


def coupled_burst(rng, length, code, modulation, alpha, noise, amplitude, mirrored):
    """Branch 1 carries alpha times the noise of branch 0, which drives the whitening to its limits."""
    symbols = burst_symbols(rng, length, code, modulation)
    if mirrored:
        first = [cmath.exp(1j * rng.uniform(0, 2 * math.pi))]
        second = [-first[0]]
    else:
        first = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) * 0.5 ** tap for tap in range(4)]
        second = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) * 0.5 ** tap for tap in range(4)]
    words = []
    for period in range(length):
        received = [0j, 0j]
        for tap in range(len(first)):
            if period - tap >= 0:
                vi, vq = label_to_point(modulation, symbols[period - tap])
                sent = complex(vi, vq) * rotation(period - tap, modulation) * amplitude
                received[0] += first[tap] * sent
                received[1] += second[tap] * sent
        error = complex(rng.choice([-noise, 0, noise]), rng.choice([-noise, 0, noise]))
        received[0] += error
        received[1] += alpha * error
        parts = []
        for value in received:
            parts.append(saturate(int(math.floor(value.real + 0.5)), 12))
            parts.append(saturate(int(math.floor(value.imag + 0.5)), 12))
        words.append(pack_sample(parts))
    return words


def clamped(params, target):
    """True when the model's result sits on the limit of its clamp."""
    if target == "g":
        return any(abs(value + 0.5) == 8191.5 for row in params.whitened_taps for tap in row for value in tap)
    if target == "t":
        return any(abs(value + 0.5) == (1 << 23) - 0.5 for value in params.trace["t"])
    return any(abs(value + 0.5) == (1 << 21) - 0.5 for value in params.w10)


def clamping_burst(rng, code, modulation, shape, target):
    for _ in range(50):
        burst = Burst(coupled_burst(rng, 156, code, modulation, *shape), code, modulation, 0)
        if clamped(expected_burst(burst)[1], target):
            return burst
    raise RuntimeError("no burst reaches the %s clamp" % target)


def tie_burst(rng, target):
    """A burst and noise floor whose t or w10 product sits exactly half way between two results."""
    for trial in range(200):
        code = rng.randrange(8)
        modulation = rng.randrange(2)
        words = channel_burst(rng, 156, code, modulation, 30.0 + trial, correlation=0.5)
        samples = [derotate(word, period, modulation) for period, word in enumerate(words)]
        for noise_floor in range(256):
            params = estimate(samples, code, noise_floor)
            if target == "t":
                products = [value * params.w00 for value in params.trace["l10"]]
                shift = 8
            else:
                products = [value * params.w11 for value in params.trace["t"]]
                shift = 14
            if any((value + (1 << (shift - 1))) % (1 << shift) == 0 for value in products):
                return Burst(words, code, modulation, noise_floor)
    raise RuntimeError("no rounding tie found for %s" % target)


def full_scale_burst(length):
    words = []
    for period in range(length):
        first = FULL_SCALE[period % 4]
        second = FULL_SCALE[(period // 4) % 4]
        words.append(pack_sample((first[0], first[1], second[0], second[1])))
    return words


def random_burst(rng, length):
    return [pack_sample([rng.randrange(-2048, 2048) for _ in range(4)]) for _ in range(length)]


def scenario(rng):
    bursts = []

    # the tail of a burst that precedes the first TLAST after reset
    tail = Burst(random_burst(rng, 40), 3, MOD_16QAM)
    bursts.append(tail)

    for code in range(8):
        modulation = code % 2
        floor = [16, 0, 255, 1, 100, 16, 7, 200][code]
        bursts.append(Burst(channel_burst(rng, 156 + code % 2, code, modulation, 20.0 + 10 * code,
                                          correlation=0.6), code, modulation, floor, code % 4))
    bursts.append(Burst(channel_burst(rng, 156, 2, MOD_16QAM, 0.0), 2, MOD_16QAM, 0))
    bursts.append(Burst(channel_burst(rng, 156, 6, MOD_32QAM, 0.0), 6, MOD_32QAM, 16))
    bursts.append(Burst(channel_burst(rng, 156, 1, MOD_16QAM, 30.0, identical=True), 1, MOD_16QAM, 0))
    bursts.append(Burst(channel_burst(rng, 157, 4, MOD_32QAM, 30.0, identical=True), 4, MOD_32QAM, 16))
    bursts.append(Burst([0] * 156, 0, MOD_16QAM, 0))
    bursts.append(Burst([0] * 156, 7, MOD_32QAM, 255))
    bursts.append(Burst(full_scale_burst(160), 5, MOD_16QAM, 16))
    bursts.append(Burst(full_scale_burst(160), 3, MOD_32QAM, 0))
    bursts.append(Burst(random_burst(rng, 156), 6, MOD_16QAM, 0))
    bursts.append(Burst(random_burst(rng, 157), 0, MOD_32QAM, 255))
    bursts.append(Burst(channel_burst(rng, 156, 3, MOD_16QAM, 2.0, correlation=0.99, amplitude=1400.0),
                        3, MOD_16QAM, 0))

    # clamps of the whitened taps (g), of t and of w10
    bursts.append(clamping_burst(rng, 4, MOD_32QAM, (2, 20, 1400.0, True), "g"))
    bursts.append(clamping_burst(rng, 4, MOD_32QAM, (1000, 1, 300.0, True), "t"))
    bursts.append(clamping_burst(rng, 3, MOD_16QAM, (100, 3, 200.0, False), "w10"))
    bursts.append(tie_burst(rng, "t"))
    bursts.append(tie_burst(rng, "w10"))

    # lengths around the limits, with gaps in the stream
    for length in (1, 86, 87, 160, 161, 200):
        code = rng.randrange(8)
        modulation = rng.randrange(2)
        burst = Burst(channel_burst(rng, length, code, modulation, 25.0), code, modulation, rng.randrange(256), 3)
        burst.gaps = [rng.choice([0, 0, 0, 1, 3]) for _ in range(length)]
        bursts.append(burst)

    # a burst held back by ENABLE, then a core reset inside a burst
    held = Burst(channel_burst(rng, 120, 5, MOD_32QAM, 15.0), 5, MOD_32QAM, 42, 1)
    held.enable_off = True
    bursts.append(held)
    cut = Burst(channel_burst(rng, 156, 2, MOD_16QAM, 15.0), 2, MOD_16QAM, 16)
    cut.reset_at = 70
    bursts.append(cut)
    for code in (1, 6):
        bursts.append(Burst(channel_burst(rng, 156, code, code % 2, 35.0, correlation=-0.5), code, code % 2,
                            rng.randrange(256), 2))
    return bursts


def expected_burst(burst):
    kept = burst.words[:MAX_SAMPLES]
    samples = [derotate(word, period, burst.modulation) for period, word in enumerate(kept)]
    params = estimate(samples, burst.code, burst.noise_floor)
    whitened = [whiten_sample(params, word) for word in samples]
    return samples, params, whitened


def mask(value, bits):
    return value & ((1 << bits) - 1)


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out_dir")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out_dir, exist_ok=True)

    bursts = scenario(rng)
    beats = []
    info = []
    stored_words = []
    stored_params = []
    stored_z = []
    epoch = 0
    number = 0
    discarding = True
    for burst in bursts:
        length = len(burst.words)
        for index, word in enumerate(burst.words):
            beat = word
            beat |= (burst.code | (burst.modulation << 3)) << 48
            beat |= int(index == length - 1) << 52
            beat |= burst.shift << 53
            beat |= burst.noise_floor << 55
            beat |= burst.gaps[index] << 63
            beat |= int(index == 0 and burst.enable_off) << 71
            beat |= int(burst.reset_at == index) << 72
            beats.append(beat)
            if burst.reset_at == index:
                epoch += 1
                number = 0
                discarding = True
        if discarding:
            discarding = False
            continue
        dropped = length < MIN_SAMPLES
        truncated = length > MAX_SAMPLES
        record = int(dropped) | (int(truncated) << 1) | (min(length, MAX_SAMPLES) << 2)
        record |= (burst.code << 10) | (burst.modulation << 13) | (number << 14)
        record |= (burst.shift << 19) | (burst.noise_floor << 21) | (epoch << 29)
        info.append(record)
        number = (number + 1) % 32
        if dropped:
            continue
        samples, params, whitened = expected_burst(burst)
        stored_words.extend(samples + [0] * (MAX_SAMPLES - len(samples)))
        values = [params.w00, params.w11, mask(params.w10[0], 22), mask(params.w10[1], 22)]
        for branch in range(2):
            for tap in range(4):
                values.append(mask(params.whitened_taps[branch][tap][0], 14))
                values.append(mask(params.whitened_taps[branch][tap][1], 14))
        values.append(params.energy)
        stored_params.extend(values)
        for (z0, z1) in whitened:
            stored_z.append(mask(z0[0], 14) | (mask(z0[1], 14) << 14) | (mask(z1[0], 14) << 28)
                            | (mask(z1[1], 14) << 42))
        stored_z.extend([0] * (MAX_SAMPLES - len(whitened)))

    roots = [0, 1, 2, 3, 4, 255, 256, 257, (1 << 24) - 1, 1 << 24, (1 << 26) - 1, (1 << 26) - 2]
    roots += [rng.randrange(1, 1 << 26) for _ in range(40)]
    roots += [rng.randrange(1, 1 << 12) for _ in range(20)]
    root_words = [value | (rsqrt(value) << 26) for value in roots]

    write_hex(os.path.join(args.out_dir, "beats.hex"), beats, 19)
    write_hex(os.path.join(args.out_dir, "info.hex"), info, 8)
    write_hex(os.path.join(args.out_dir, "words.hex"), stored_words, 12)
    write_hex(os.path.join(args.out_dir, "params.hex"), stored_params, 8)
    write_hex(os.path.join(args.out_dir, "z.hex"), stored_z, 14)
    write_hex(os.path.join(args.out_dir, "roots.hex"), root_words, 12)
    write_hex(os.path.join(args.out_dir, "counts.hex"),
              [len(beats), len(info), len(stored_params) // 21, len(root_words)], 8)


if __name__ == "__main__":
    main()
