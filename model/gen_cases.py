#!/usr/bin/env python3
# =============================================================================
# gen_cases.py  Writes the testbench vectors into tests/cases
# =============================================================================

import argparse
import math
import os
import random
import shutil

import mde_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_OUT = os.path.join(HERE, "..", "tests", "cases")

# =============================================================================
# Detector physics
# =============================================================================

# Air counts per bin and basis attenuation per unit (log2), with the K-edge
# between bins 2 and 3
AIR     = (2400, 3900, 5100, 5600, 5200, 4300, 3100, 1900)
WATER   = (0.200, 0.170, 0.155, 0.145, 0.138, 0.132, 0.127, 0.123)
CALCIUM = (1.600, 0.950, 0.620, 0.440, 0.340, 0.280, 0.240, 0.210)
KEDGE   = (0.300, 0.210, 0.160, 0.850, 0.620, 0.470, 0.370, 0.300)


class Calibration:
    """Per-pixel sensitivities and air scan, real values and plane words."""

    def __init__(self, rng, air_scale=1.0, drift=1.0):
        self.sens = []
        self.air = []
        self.planes = [[0] * model.FRAME_BEATS for _ in range(4)]
        for index in range(model.FRAME_BEATS):
            sens = [[base[b] * drift * (1 + 0.02 * rng.gauss(0, 1)) for b in range(model.BINS)]
                    for base in (WATER, CALCIUM, KEDGE)]
            air = [AIR[b] * air_scale * (1 + 0.04 * rng.gauss(0, 1)) for b in range(model.BINS)]
            self.sens.append(sens)
            self.air.append(air)
            for k in range(model.BASES):
                self.planes[k][index] = model.pack([round(v * 4096) for v in sens[k]], 16)
            self.planes[3][index] = model.pack([min(65535, round(math.log2(a) * 256)) for a in air], 16)


def poisson(rng, mean):
    if mean < 30:
        limit = math.exp(-mean)
        count, product = 0, rng.random()
        while product > limit:
            count += 1
            product *= rng.random()
        return count
    return max(0, round(rng.gauss(mean, math.sqrt(mean))))


def disk(row, column, center_row, center_column, radius):
    return (row - center_row) ** 2 + (column - center_column) ** 2 <= radius ** 2


def phantom(rng):
    """Water body with calcium and K-edge inserts, values in basis units."""
    center_row = 15.5 + rng.uniform(-2, 2)
    center_column = 15.5 + rng.uniform(-2, 2)
    radius_row = rng.uniform(13, 17)
    radius_column = rng.uniform(13, 17)
    calcium = [(rng.uniform(6, 26), rng.uniform(6, 26), rng.uniform(2, 4), rng.uniform(0.8, 2.0))
               for _ in range(2)]
    kedge = [(rng.uniform(6, 26), rng.uniform(6, 26), rng.uniform(2, 3.5), amount)
             for amount in (rng.uniform(0.6, 1.2), rng.uniform(3.0, 4.0), rng.uniform(1.5, 3.0))]
    truth = []
    for index in range(model.FRAME_BEATS):
        row, column = divmod(index, model.MODULE_SIDE)
        radial = ((row - center_row) / radius_row) ** 2 + ((column - center_column) / radius_column) ** 2
        water = 0.5 + 29.5 * math.sqrt(max(0.0, 1 - radial))
        x = [water, 0.0, 0.0]
        for insert_row, insert_column, size, amount in calcium:
            if disk(row, column, insert_row, insert_column, size):
                x[1] += amount
        for insert_row, insert_column, size, amount in kedge:
            if disk(row, column, insert_row, insert_column, size):
                x[2] += amount
        truth.append(x)
    return truth


def count_frame(rng, calibration, truth, zero_share=0.0):
    frame = []
    for index in range(model.FRAME_BEATS):
        sens, air, x = calibration.sens[index], calibration.air[index], truth[index]
        counts = []
        for b in range(model.BINS):
            attenuation = sum(sens[k][b] * x[k] for k in range(model.BASES))
            count = min(65535, poisson(rng, air[b] * 2.0 ** -attenuation))
            if zero_share and rng.random() < zero_share:
                count = 0
            counts.append(count)
        frame.append(model.pack(counts, 16))
    return frame

# =============================================================================
# Beat streams
# =============================================================================


def frame_beats(kind, words, tuser_noise=None):
    beats = []
    last = len(words) - 1
    for beat, tdata in enumerate(words):
        tuser = (kind << 1) | 1 if beat == 0 else 0
        if beat and tuser_noise is not None:
            tuser |= tuser_noise.randrange(8) << 1
        beats.append(model.join_beat(tdata, tuser, int(beat == last)))
    return beats


def calibration_beats(calibration):
    beats = []
    for plane in range(4):
        beats += frame_beats(plane + 1, calibration.planes[plane])
    return beats


def stray_beats(rng, count):
    return [model.join_beat(rng.getrandbits(128), rng.randrange(8) << 1, rng.randrange(2))
            for _ in range(count)]

# =============================================================================
# Case writer
# =============================================================================


class Case:
    def __init__(self, name):
        self.name = name
        self.parts = []

    def part(self, config, beats):
        self.parts.append((config, beats))

    def write(self, root):
        folder = os.path.join(root, self.name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        engine = model.Engine()
        model.saturations.clear()
        summary = {"frames": 0, "singular": 0, "wide": 0, "beats": 0}
        for number, (config, beats) in enumerate(self.parts):
            suffix = "" if number == 0 else str(number + 1)
            engine.commit(config)
            outputs = []
            for value in beats:
                words = engine.push_beat(*model.split_beat(value))
                if words:
                    outputs += words
                    self._tally(engine, summary)
            write_lines(os.path.join(folder, f"beats{suffix}.hex"), [f"{v:034x}" for v in beats])
            write_lines(os.path.join(folder, f"expect{suffix}.hex"), [f"{v:016x}" for v in outputs])
            write_lines(os.path.join(folder, f"config{suffix}.hex"), [f"{v:04x}" for v in config.words()])
            summary["beats"] += len(beats)
        status = [engine.status & 0xFF, engine.frames_out, engine.frames_dropped]
        write_lines(os.path.join(folder, "status.hex"), [f"{v:04x}" for v in status])
        summary["status"] = "/".join(f"{v:04x}" for v in status)
        summary["saturated"] = dict(sorted(model.saturations.items()))
        return summary

    @staticmethod
    def _tally(engine, summary):
        summary["frames"] += 1
        for piece in engine.slices:
            summary["wide"] += piece.wide_pixels
            if piece.product_counts != {model.PRODUCTS_PER_PIXEL}:
                raise SystemExit(f"product counts {piece.product_counts}")
            summary["singular"] += piece.singular_pixels


def write_lines(path, lines):
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")

# =============================================================================
# Cases
# =============================================================================


def case_workload():
    rng = random.Random(1101)
    calibration = Calibration(rng)
    beats = calibration_beats(calibration)
    for _ in range(6):
        beats += frame_beats(0, count_frame(rng, calibration, phantom(rng)))
    case = Case("workload")
    case.part(model.DEFAULT_CONFIG, beats)
    return case


def case_cal_behind():
    rng = random.Random(1202)
    first = Calibration(rng)
    second = Calibration(rng, air_scale=0.85, drift=1.03)
    beats = calibration_beats(first)
    for _ in range(2):
        beats += frame_beats(0, count_frame(rng, first, phantom(rng)))
    beats += calibration_beats(second)
    beats += frame_beats(0, count_frame(rng, second, phantom(rng)))
    case = Case("cal_behind")
    case.part(model.DEFAULT_CONFIG, beats)
    return case


SPECIAL_PIXELS = {
    0:    [0] * 8,
    1:    [1] * 8,
    2:    [65535] * 8,
    31:   [4000] + [0] * 7,
    32:   [0, 0, 0, 0, 0, 0, 0, 3000],
    33:   [0, 2500, 0, 0, 3000, 0, 0, 0],
    527:  [1, 0, 1, 0, 1, 0, 1, 0],
    528:  [65535, 1, 65535, 1, 65535, 1, 65535, 1],
    1023: [0, 0, 5000, 5000, 5000, 0, 0, 0],
}


def mixed_frame(rng, calibration):
    frame = count_frame(rng, calibration, phantom(rng), zero_share=0.3)
    for index, counts in SPECIAL_PIXELS.items():
        frame[index] = model.pack(counts, 16)
    for index in rng.sample(range(model.FRAME_BEATS), 40):
        frame[index] = 0
    return frame


# Rows of zero counts and rows of full-scale counts in every slice, with the
# mixed pixels between them and across the row boundary of the slices.
ZERO_ROWS = (0, 1, 2, 3, 4, 27, 28, 29, 30, 31)
FULL_ROWS = (5, 6, 7, 8, 9, 10, 21, 22, 23, 24, 25, 26)


def edge_frame(rng, calibration):
    frame = mixed_frame(rng, calibration)
    for index in range(model.FRAME_BEATS):
        row = index // model.MODULE_SIDE
        if index in SPECIAL_PIXELS:
            continue
        if row in ZERO_ROWS:
            frame[index] = 0
        elif row in FULL_ROWS:
            frame[index] = (1 << 128) - 1
    for index in POWER_PIXELS:
        frame[index] = model.pack(POWER_COUNTS, 16)
    return frame


# One pixel at local row 11, column 6 of each slice has a K-edge gradient sum
# of exactly -2^26, so the negation that gives its magnitude carries through
# all 26 low bits, and that magnitude alone sets the gradient shift. Every bin
# has weight 12 and y = 2048, the K-edge sensitivities are -4096, and the
# water and calcium sums stay below 2^23.
POWER_PIXELS  = (358, 377, 646, 665)
POWER_COUNTS  = (3000,) * 8
POWER_WATER   = (400, 520, 310, 450, 290, 480, 370, 350)
POWER_CALCIUM = (300, -300, 250, -200, 280, -260, 150, -220)
POWER_KEDGE   = (-4096,) * 8


def set_power_calibration(calibration):
    offsets = [model.log_lane(count)[0] + 2048 for count in POWER_COUNTS]
    for index in POWER_PIXELS:
        for plane, values in enumerate((POWER_WATER, POWER_CALCIUM, POWER_KEDGE, offsets)):
            calibration.planes[plane][index] = model.pack(values, 16)


def case_edge_values():
    rng = random.Random(1303)
    calibration = Calibration(rng)
    set_power_calibration(calibration)
    first = calibration_beats(calibration) + frame_beats(0, edge_frame(rng, calibration))
    second = frame_beats(0, edge_frame(rng, calibration))
    case = Case("edge_values")
    case.part(model.Config(0xFFFF, 0x7FFF, 0x7FFF, 0x8000), first)
    case.part(model.Config(0x0000, 0x8000, 0x8000, 0x7FFF), second)
    return case


def case_malformed():
    rng = random.Random(1404)
    calibration = Calibration(rng)
    other = Calibration(rng, air_scale=0.5)
    frames = [count_frame(rng, calibration, phantom(rng)) for _ in range(7)]

    beats = stray_beats(rng, 5)
    beats += calibration_beats(calibration)

    # short count frame, tlast at beat 500
    short = frame_beats(0, frames[0][:501])
    beats += short + stray_beats(rng, 3)

    # first-beat flag at beat 300 starts a good frame
    beats += frame_beats(0, frames[1])[:300]
    beats += frame_beats(0, frames[2])

    # undefined kind
    beats += frame_beats(6, frames[3])

    # short plane 2 clears its valid bit and the next count frame is dropped
    beats += frame_beats(3, other.planes[2][:701])
    beats += frame_beats(0, frames[5])
    beats += frame_beats(3, calibration.planes[2])

    # beat 1023 without tlast, then a good frame
    open_end = frame_beats(0, frames[6])
    open_end[-1] &= ~(1 << 132)
    beats += open_end + stray_beats(rng, 2)
    beats += frame_beats(0, frames[0])

    case = Case("malformed")
    case.part(model.DEFAULT_CONFIG, beats)
    return case


def frame_estimates(planes, frame, lambda_):
    engine = model.Engine()
    engine.commit(model.Config(lambda_=lambda_))
    for value in planes + frame:
        engine.push_beat(*model.split_beat(value))
    return [engine.slices[position].x[address] for position, address in map(model.global_to_local,
                                                                             range(model.FRAME_BEATS))]


def rounding_edge_config(planes, frame, lambda_, water, calcium, threshold):
    """Coefficients near water and calcium that leave the VNC sum of one pixel
    one below a rounding step and of another exactly on it, so that a change of
    any single bit of the sum moves one of the two results."""
    modulus = 1 << 14
    estimates = frame_estimates(planes, frame, lambda_)
    for first in range(0, model.FRAME_BEATS, 7):
        for second in range(first + 1, model.FRAME_BEATS, 13):
            (a, b), (c, d) = estimates[first][:2], estimates[second][:2]
            determinant = a * d - b * c
            if determinant % 2 == 0:
                continue
            inverse = pow(determinant, -1, modulus)
            low = (d * 8191 - b * 8192) * inverse % modulus
            high = (a * 8192 - c * 8191) * inverse % modulus
            pick = [min((value + step * modulus for step in (-2, -1, 0, 1) if -0x8000 <= value + step * modulus < 0x8000),
                        key=lambda candidate: abs(candidate - model.to_signed(near, 16)))
                    for value, near in ((low, water), (high, calcium))]
            config = model.Config(lambda_, pick[0] & 0xFFFF, pick[1] & 0xFFFF, threshold)
            sums = [pick[0] * estimates[index][0] + pick[1] * estimates[index][1] for index in (first, second)]
            if [total % modulus for total in sums] != [8191, 8192]:
                raise SystemExit("rounding edge: solution does not hold")
            if all(abs(model.rnd(total, 14)) < (1 << 20) for total in sums):
                return config
    raise SystemExit("rounding edge: no pixel pair found")


def case_config_change():
    rng = random.Random(1505)
    calibration = Calibration(rng)
    planes = calibration_beats(calibration)
    frames = [frame_beats(0, count_frame(rng, calibration, phantom(rng))) for _ in range(2)]
    case = Case("config_change")
    case.part(rounding_edge_config(planes, frames[0], 0x0040, 0x4000, 0x1C00, 0x0040), planes + frames[0])
    case.part(rounding_edge_config(planes, frames[1], 0x0C00, 0x3000, 0xE800, 0x0200), frames[1])
    return case


def random_count(rng):
    pick = rng.random()
    if pick < 0.1:
        return 0
    if pick < 0.15:
        return 65535
    if pick < 0.35:
        return rng.randrange(1, 256)
    return rng.randrange(65536)


def random_plane_word(rng):
    """Random lanes, half of the pixels scaled down to reach large estimates."""
    if rng.random() < 0.5:
        return rng.getrandbits(128)
    lanes = [model.to_signed(rng.getrandbits(16), 16) >> rng.randrange(16) for _ in range(model.BINS)]
    return model.pack(lanes, 16)


def case_random_small():
    rng = random.Random(1606)
    planes = [[random_plane_word(rng) for _ in range(model.FRAME_BEATS)] for _ in range(4)]
    beats = []
    for plane in range(4):
        beats += frame_beats(plane + 1, planes[plane], tuser_noise=rng)
    for _ in range(3):
        frame = [model.pack([random_count(rng) for _ in range(model.BINS)], 16)
                 for _ in range(model.FRAME_BEATS)]
        beats += frame_beats(0, frame, tuser_noise=rng)
    config = model.Config(rng.randrange(0x400), rng.getrandbits(16), rng.getrandbits(16), rng.getrandbits(16))
    case = Case("random_small")
    case.part(config, beats)
    return case

# =============================================================================
# Build unit vectors
# =============================================================================


def unit_pixels(rng):
    """Returns (cal words, tile word, lambda, n) for each pixel of the build unit."""
    calibration = Calibration(rng)
    edge = []
    lanes = (0, model.pack([0x7FFF] * 8, 16), model.pack([0x8000] * 8, 16), model.pack([0x7FFF, 0x8000] * 4, 16))
    offsets = (0, model.pack([0xFFFF] * 8, 16), calibration.planes[3][0])
    counts = ([0] * 8, [1] * 8, [65535] * 8, [4000] + [0] * 7, [0, 3000, 0, 0, 0, 0, 2500, 0],
              [1, 65535] * 4, [300, 0, 0, 0, 0, 0, 0, 65535])
    for sens in lanes:
        for offset in offsets:
            for values in counts:
                for lambda_ in (0, 1, 0xFFFF):
                    edge.append(([sens, sens, sens, offset], model.tile_word(model.pack(values, 16)), lambda_,
                                 rng.choice((2, 3, 4))))
    equal_rows = []
    for _ in range(40):
        index = rng.randrange(model.FRAME_BEATS)
        words = [calibration.planes[k][index] for k in range(4)]
        words[1] = words[0]
        lambda_ = rng.choice((0, 1, 0x100))
        tile = model.tile_word(model.pack([rng.randrange(1, 6000) for _ in range(8)], 16))
        equal_rows.append((words, tile, lambda_, rng.choice((2, 3, 4))))
    for n in (2, 3, 4):
        for lambda_ in (0x100, 0x40, 0xFFFF):
            edge.append(([0] * 4, 0, lambda_, n))

    pixels = edge + equal_rows
    truth_rng = random.Random(rng.getrandbits(32))
    while len(pixels) < 1300:
        truth = phantom(truth_rng)
        frame = count_frame(truth_rng, calibration, truth)
        for index in truth_rng.sample(range(model.FRAME_BEATS), 100):
            words = [calibration.planes[k][index] for k in range(4)]
            lambda_ = truth_rng.choice((0x100, 0x100, 0x40, 0x10, truth_rng.getrandbits(16)))
            pixels.append((words, model.tile_word(frame[index]), lambda_, truth_rng.choice((2, 3, 4))))
    while len(pixels) < 1700:
        words = [rng.getrandbits(128) for _ in range(4)]
        tile = model.tile_word(model.pack([random_count(rng) for _ in range(8)], 16))
        pixels.append((words, tile, rng.getrandbits(16), rng.choice((2, 3, 4))))
    while len(pixels) < 2000:
        words = [rng.getrandbits(128) for _ in range(4)]
        pixels.append((words, rng.getrandbits(128), rng.getrandbits(16), rng.choice((2, 3, 4))))
    return pixels[:2000]


def write_unit(root):
    folder = os.path.join(root, "unit")
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(1707)
    model.saturations.clear()
    lines = []
    summary = {"pixels": 0, "singular": 0, "wide": 0}
    for words, tile, lambda_, n in unit_pixels(rng):
        trace = model.solve_pixel(words, tile, lambda_, n)
        if trace.products != model.PRODUCTS_PER_PIXEL:
            raise SystemExit(f"product count {trace.products}")
        summary["pixels"] += 1
        summary["singular"] += trace.singular
        summary["wide"] += bool(trace.wide)
        fields = [f"{w:032x}" for w in words] + [f"{tile:032x}", f"{lambda_:04x}", f"{n:x}",
                                                   f"{trace.k_word():032x}", f"{trace.c_word():016x}"]
        lines.append(" ".join(fields))
    write_lines(os.path.join(folder, "build_pixels.hex"), lines)
    return summary

# =============================================================================
# Main
# =============================================================================


CASES = (case_workload, case_cal_behind, case_edge_values, case_malformed, case_config_change,
         case_random_small)


def folder_size(path):
    return sum(os.path.getsize(os.path.join(top, name)) for top, _, names in os.walk(path) for name in names)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors.")
    parser.add_argument("--out", default=DEFAULT_OUT, help="cases folder")
    parser.add_argument("--only", action="append", help="write only this case (repeatable)")
    args = parser.parse_args()
    root = os.path.normpath(args.out)
    os.makedirs(root, exist_ok=True)

    for make in CASES:
        case = make()
        if args.only and case.name not in args.only:
            continue
        summary = case.write(root)
        print(f"{case.name:14s} beats {summary['beats']:6d}  frames out {summary['frames']:2d}  "
              f"singular {summary['singular']:5d}  wide {summary['wide']}  status {summary['status']}  "
              f"saturations {summary['saturated']}")
    if not args.only or "unit" in args.only:
        summary = write_unit(root)
        print(f"{'unit':14s} pixels {summary['pixels']}  singular {summary['singular']}  "
              f"wide {summary['wide']}  saturations {dict(sorted(model.saturations.items()))}")
    print(f"size of {root}: {folder_size(root)} bytes")


if __name__ == "__main__":
    main()
