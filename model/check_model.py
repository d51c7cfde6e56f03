#!/usr/bin/env python3
# =============================================================================
# check_model.py  Self-test of the reference model
# =============================================================================

import argparse
import math
import random
import sys

import numpy

import gen_cases
import mde_model as model

# =============================================================================
# Bounds
# =============================================================================

LOG_BOUND       = 4.5 / 256
C_BOUND_LSB     = 4.0
C_BOUND_COND    = 2.0 ** -17
K_BOUND_LSB     = 32.0
CONDITION_LIMIT = 1.0e4
SOLVE_LAMBDA    = 0x0010
SOLVE_PIXELS    = 2000

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:34s} {detail}")
    if not passed:
        failures.append(name)

# =============================================================================
# Weighted least squares against floating point
# =============================================================================


def float_solution(trace, cal_words, tile, lambda_):
    sens = numpy.array([model.unpack_signed(cal_words[k], model.BINS, 16) for k in range(model.BASES)]).T / 4096.0
    weights = numpy.array([2.0 ** (w - 1) if w else 0.0 for w in model.tile_fields(tile)[1]])
    y = numpy.array(trace.y) / 256.0
    normal = sens.T @ numpy.diag(weights) @ sens
    system = normal + trace.n * lambda_ / 256.0 * numpy.eye(3)
    inverse = numpy.linalg.inv(system)
    return inverse @ (sens.T @ (weights * y)), lambda_ / 256.0 * inverse, numpy.linalg.cond(system)


def check_solve(rng):
    calibration = gen_cases.Calibration(rng)
    worst_c, worst_k, worst_ratio, worst_condition = 0.0, 0.0, 0.0, 0.0
    used, skipped, product_counts = 0, 0, set()
    while used < SOLVE_PIXELS:
        index = rng.randrange(model.FRAME_BEATS)
        truth = [rng.uniform(0, 30), rng.uniform(0, 2), rng.uniform(0, 4)]
        counts = []
        for b in range(model.BINS):
            attenuation = sum(calibration.sens[index][k][b] * truth[k] for k in range(model.BASES))
            counts.append(min(65535, gen_cases.poisson(rng, calibration.air[index][b] * 2.0 ** -attenuation)))
        cal_words = [calibration.planes[k][index] for k in range(4)]
        tile = model.tile_word(model.pack(counts, 16))
        n = rng.choice((2, 3, 4))
        trace = model.solve_pixel(cal_words, tile, SOLVE_LAMBDA, n)
        product_counts.add(trace.products)
        solution, gain, condition = float_solution(trace, cal_words, tile, SOLVE_LAMBDA)
        if condition > CONDITION_LIMIT or trace.singular:
            skipped += 1
            continue
        used += 1
        worst_condition = max(worst_condition, condition)
        # M' keeps 22 bits of the largest diagonal entry only, so the error
        # grows with the condition
        allowed = C_BOUND_LSB + C_BOUND_COND * condition * max(abs(solution)) * 4096
        for i in range(model.BASES):
            error = abs(trace.c[i] - solution[i] * 4096)
            worst_c = max(worst_c, error)
            worst_ratio = max(worst_ratio, error / allowed)
        K = model.symmetric(trace.K)
        for i, j in model.PAIRS:
            worst_k = max(worst_k, abs(K[i][j] - gain[i][j] * 2 ** 20))
    check("solve c against float", worst_ratio <= 1.0,
          f"{used} pixels, condition of M up to {worst_condition:.0f}, {skipped} skipped, "
          f"worst {worst_c:.1f} LSB ({worst_c / 4096:.4f} units), worst share of bound {worst_ratio:.2f}")
    check("solve K against float", worst_k <= K_BOUND_LSB, f"worst {worst_k:.1f} LSB, bound {K_BOUND_LSB:.0f} LSB")
    check("products per pixel", product_counts == {model.PRODUCTS_PER_PIXEL}, f"{sorted(product_counts)}")

# =============================================================================
# Log lane against log2
# =============================================================================


def check_log_lane():
    worst, at = 0.0, 0
    for count in range(1, 65536):
        level, weight = model.log_lane(count)
        error = abs(level / 256 - math.log2(count))
        if error > worst:
            worst, at = error, count
        if weight != min(count.bit_length(), 15):
            check("log lane weight", False, f"N = {count} gives W = {weight}")
            return
    zero = model.log_lane(0) == (0, 0)
    check("log lane against log2", worst <= LOG_BOUND and zero,
          f"worst {worst:.5f} ({worst * 256:.2f}/256) at N = {at}, bound {LOG_BOUND:.5f}")

# =============================================================================
# Known answer: zero counts
# =============================================================================


def check_zero_counts(rng):
    engine = model.Engine(model.Config(lambda_=0x0100))
    for plane in range(4):
        words = [rng.getrandbits(128) for _ in range(model.FRAME_BEATS)]
        for beat in gen_cases.frame_beats(plane + 1, words):
            engine.push_beat(*model.split_beat(beat))
    words = []
    for beat in gen_cases.frame_beats(0, [0] * model.FRAME_BEATS):
        words += engine.push_beat(*model.split_beat(beat))
    wrong = 0
    for piece in engine.slices:
        for address in range(model.SLICE_PIXELS):
            diagonal = round(2 ** 20 / model.neighbor_count(address))
            expected = (diagonal, 0, 0, diagonal, 0, diagonal)
            wrong += piece.k[address] != expected or any(piece.c[address]) or any(piece.x[address])
    wrong += sum((word & ((1 << 44) - 1)) != 0 for word in words)
    check("zero counts, LAMBDA 0x0100", wrong == 0 and len(words) == model.FRAME_BEATS,
          f"K = 2^20/n on the diagonal, c = 0, x = 0 and map 0 ({wrong} pixels wrong)")

# =============================================================================
# Main
# =============================================================================


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model.")
    parser.add_argument("--bad-corr", metavar="INDEX=VALUE",
                        help="replace one CORR entry, to see the checks fail")
    args = parser.parse_args()
    if args.bad_corr:
        index, value = (int(part) for part in args.bad_corr.split("="))
        table = list(model.CORR)
        table[index] = value
        model.CORR = tuple(table)
        print(f"CORR[{index}] set to {value}")

    rng = random.Random(31)
    check_solve(rng)
    check_log_lane()
    check_zero_counts(rng)
    print("check_model:", "FAIL " + ", ".join(failures) if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
