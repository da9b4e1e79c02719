#!/usr/bin/env python3
"""Trellis unit vectors from the reference model: parameters, whitened samples and survivor words."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import silverbell_model  # noqa: E402
from burst_source import burst_symbols, random_channel, transmit  # noqa: E402
from silverbell_model import (  # noqa: E402
    MOD_16QAM,
    MOD_32QAM,
    BurstParameters,
    derotate,
    estimate,
    saturate,
    trellis,
    whiten_sample,
)


COVERAGE = {"saturated_branch_metrics": 0, "saturated_residuals": 0, "full_margins": 0, "ties": 0}
MODEL_LANE = silverbell_model.lane


def counted_lane(params, whitened, history, step, modulation):
    result = MODEL_LANE(params, whitened, history, step, modulation)
    COVERAGE["saturated_branch_metrics"] += result.branch_metrics.count((1 << 16) - 1)
    for value in result.residual:
        COVERAGE["saturated_residuals"] += sum(1 for part in value if part in (8191, -8192))
    return result


silverbell_model.lane = counted_lane


def model_case(rng, modulation, length, noise, amplitude, correlation=0.3):
    code = rng.randrange(8)
    symbols = burst_symbols(rng, length, code, modulation)
    channel = random_channel(rng)
    words = transmit(symbols, modulation, channel, amplitude, noise_std=noise,
                     correlation=correlation, rng=rng)
    samples = [derotate(word, period, modulation) for period, word in enumerate(words)]
    params = estimate(samples, code, rng.choice((1, 16, 200)))
    whitened = [whiten_sample(params, word) for word in samples]
    return params, whitened


def direct_case(rng, length, tap_range, sample_range):
    """Taps and samples drawn directly, to reach saturation and ties that bursts rarely give."""
    taps = []
    for branch in range(2):
        row = []
        for tap in range(4):
            row.append((rng.randint(-tap_range, tap_range - 1), rng.randint(-tap_range, tap_range - 1)))
        taps.append(row)
    energy = sum(g[0] * g[0] + g[1] * g[1] for g in (taps[0][0], taps[1][0]))
    params = BurstParameters(taps=None, covariance=None, pivot0=0, pivot1=0, w00=0, w11=0,
                             w10=(0, 0), whitened_taps=taps, energy=energy)
    whitened = []
    for _ in range(length):
        pair = []
        for branch in range(2):
            pair.append((saturate(rng.randint(-sample_range, sample_range - 1), 14),
                         saturate(rng.randint(-sample_range, sample_range - 1), 14)))
        whitened.append(tuple(pair))
    return params, whitened


def write_case(out, index, params, whitened, modulation, shift):
    result = trellis(params, whitened, modulation, shift)
    out.write("case %d %d %d %d\n" % (index, modulation, shift, len(whitened)))
    values = []
    for part in range(2):
        for branch in range(2):
            for tap in range(4):
                values.append(params.whitened_taps[branch][tap][part])
    out.write(" ".join(str(v) for v in values) + " %d\n" % params.energy)
    for (z0, z1) in whitened:
        out.write("%d %d %d %d\n" % (z0[0], z0[1], z1[0], z1[1]))
    for step in range(len(whitened)):
        point = 0
        pred = 0
        margin = 0
        for state in range(16):
            point |= result.point_word[step][state] << (3 * state)
            pred |= result.pred_word[step][state] << (2 * state)
            margin |= result.margin_word[step][state] << (4 * state)
        out.write("%012x %08x %016x\n" % (point, pred, margin))
    out.write("%d\n" % result.final_state)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = []
    for modulation in (MOD_16QAM, MOD_32QAM):
        amplitude = 180.0 if modulation == MOD_16QAM else 120.0
        for shift in range(4):
            length = (87, 160, 156, 100)[shift]
            noise = (0.0, 20.0, 60.0, 150.0)[shift]
            cases.append(("burst", modulation, shift, length, noise, amplitude))
        cases.append(("burst", modulation, 2, 156, 400.0, 600.0))
        cases.append(("burst", modulation, 0, 120, 5.0, 2000.0))
        cases.append(("direct", modulation, 1, 160, 8192, 8192))
        cases.append(("direct", modulation, 3, 90, 200, 3000))
        cases.append(("direct", modulation, 0, 87, 2, 3))
        cases.append(("direct", modulation, 2, 87, 0, 4))

    with open(args.output, "w") as out:
        out.write("%d\n" % len(cases))
        for index, (kind, modulation, shift, length, first, second) in enumerate(cases):
            if kind == "burst":
                params, whitened = model_case(rng, modulation, length, first, second)
            elif first == 0:
                params, whitened = direct_case(rng, length, 1, second)
                params.whitened_taps = [[(0, 0)] * 4, [(0, 0)] * 4]
                params.energy = 0
            else:
                params, whitened = direct_case(rng, length, first, second)
            result = write_case(out, index, params, whitened, modulation, shift)
            for margins in result.margin_word:
                COVERAGE["ties"] += margins.count(0)
                COVERAGE["full_margins"] += margins.count(15)
    print("%d cases, saturated branch metrics %d, saturated residuals %d, zero margins %d, full margins %d"
          % (len(cases), COVERAGE["saturated_branch_metrics"], COVERAGE["saturated_residuals"],
             COVERAGE["ties"], COVERAGE["full_margins"]))


if __name__ == "__main__":
    main()
