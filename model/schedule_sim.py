#!/usr/bin/env python3
# =============================================================================
# schedule_sim.py  Solver multiplier schedule check
# =============================================================================
"""Simulates the build and sweep schedules of one slice for every accepted
number of solver multipliers and checks lanes, dependencies and the frame
interval. The build schedule is computed exactly as the constant functions of
rtl/slice/mde_build.v compute it. Exits non-zero on any miss."""

import argparse
import math
import sys

PIXELS = 256
BUILD_PRODUCTS = 112
SWEEP_UPDATES = 128
SWEEP_PRODUCTS = 9
HALF_SWEEPS = 16
FRAME_PRODUCTS = 49152

# -----------------------------------------------------------------------------
# Product list
# -----------------------------------------------------------------------------
# Chain products in placement order: cofactor pairs 0..11, determinant 12..14,
# Newton steps 15..18, scaled inverse 19..24, K 25..30, c 31..39.
# Symmetric entries are indexed 00, 01, 02, 11, 12, 22.

CHAIN = 40
HG = 72
SYM = [[0, 1, 2], [1, 3, 4], [2, 4, 5]]
HG_FIRST = 3


def period(lanes):
    return (BUILD_PRODUCTS + lanes - 1) // lanes


def chain_ready(k, offset, design_latency, ii):
    if k < 12:
        return ii + design_latency + 7
    if k < 15:
        pair = k - 12
        return max(offset[2 * pair], offset[2 * pair + 1]) + design_latency + 3
    if k == 15:
        return max(offset[12:15]) + design_latency + 5
    if k < 19:
        return offset[k - 1] + design_latency + 2
    if k < 25:
        return offset[18] + design_latency + 2
    if k < 31:
        return offset[19 + k - 25] + design_latency + 2
    term = k - 31
    return offset[19 + SYM[term // 3][term % 3]] + design_latency + 2


def place(lanes, design_latency):
    ii = period(lanes)
    used = [[False] * lanes for _ in range(ii)]
    offset = [0] * CHAIN
    lane = [0] * CHAIN
    for k in range(CHAIN):
        t = chain_ready(k, offset, design_latency, ii)
        while all(used[t % ii]):
            t += 1
        free = used[t % ii].index(False)
        used[t % ii][free] = True
        offset[k] = t
        lane[k] = free
    hg_offset = []
    hg_lane = []
    for t in range(HG_FIRST, HG_FIRST + ii):
        for free in range(lanes):
            if not used[t % ii][free] and len(hg_offset) < HG:
                used[t % ii][free] = True
                hg_offset.append(t)
                hg_lane.append(free)
    return ii, offset, lane, hg_offset, hg_lane


# -----------------------------------------------------------------------------
# Register times of the build pipeline
# -----------------------------------------------------------------------------

def timeline(lanes, design_latency):
    ii, offset, lane, hg_offset, hg_lane = place(lanes, design_latency)
    lat = design_latency
    arrive = [o + lat for o in offset]
    t = {}
    t["raw"] = 1
    t["weight"] = 1 + lat
    t["prepare"] = 2 + lat
    t["p1"] = ii + lat + 4
    t["p2"] = t["p1"] + 1
    t["p3"] = t["p1"] + 2
    t["cofactor"] = [max(arrive[2 * p], arrive[2 * p + 1]) + 1 for p in range(6)]
    t["det"] = max(arrive[12:15]) + 1
    t["d1"] = t["det"] + 1
    t["d2"] = t["det"] + 2
    t["newton"] = [arrive[15 + s] for s in range(4)]
    t["inverse"] = [arrive[19 + m] for m in range(6)]
    t["k"] = [arrive[25 + m] for m in range(6)]
    t["c"] = [max(arrive[31 + 3 * i:34 + 3 * i]) + 1 for i in range(3)]
    t["round"] = max(t["k"] + t["c"]) + 1
    write = t["round"] + 11
    if write % ii == 0:
        write += 1
    t["write"] = write
    return ii, offset, lane, hg_offset, hg_lane, t


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Checker:
    def __init__(self, lanes):
        self.lanes = lanes
        self.misses = 0

    def expect(self, condition, text):
        if not condition:
            self.misses += 1
            if self.misses <= 20:
                print(f"  MISS lanes={self.lanes}: {text}")


def copy_index(load, read, ii):
    return (read - load - 1) // ii


def check_build(lanes, design_latency, latency, check):
    ii, offset, lane, hg_offset, hg_lane, t = timeline(lanes, design_latency)
    arrive = [o + latency for o in offset]
    hg_arrive = [o + latency for o in hg_offset]

    # one product per lane and cycle over the whole build
    busy = {}
    for pixel in range(PIXELS):
        base = pixel * ii
        for o, ln in list(zip(offset, lane)) + list(zip(hg_offset, hg_lane)):
            key = (base + o, ln)
            check.expect(key not in busy, f"lane {ln} twice in cycle {base + o}")
            busy[key] = pixel
    check.expect(len(busy) == PIXELS * BUILD_PRODUCTS, "product count")

    # data terms: operands from the words read at offset 0
    for o in hg_offset:
        check.expect(t["raw"] + 1 <= o - 1 <= t["raw"] + ii, f"calibration operand at {o}")
    check.expect(max(hg_offset) - min(hg_offset) < ii, "data-term window")
    for q in range(HG):
        check.expect(hg_offset[q] + design_latency >= hg_arrive[q], f"data term {q} late")
        check.expect(t["prepare"] + 1 <= hg_offset[q] + design_latency <= t["prepare"] + ii,
                     f"bin shift of data term {q}")
        check.expect(hg_arrive[q] + 2 <= t["p1"], f"data term {q} after accumulation read")
    for j in range(9):
        first = hg_offset[j] + design_latency
        check.expect(t["p1"] <= first + ii + 1, f"accumulator {j} overwritten before read")
        seen = [hg_offset[9 * b + j] for b in range(8)]
        check.expect(len(set(seen)) == 8, f"accumulator {j} twice in one cycle")

    # scaled system and g' feed the cofactors and the determinant
    scaled = t["p2"] + 1
    for k in list(range(12)) + list(range(12, 15)):
        check.expect(scaled <= offset[k] - 1 <= t["p2"] + ii, f"scaled system for product {k}")

    # post-processing after each product, at the actual latency
    for p in range(6):
        check.expect(max(arrive[2 * p], arrive[2 * p + 1]) <= t["cofactor"][p], f"cofactor {p} late")
        check.expect(t["cofactor"][p] - min(arrive[2 * p], arrive[2 * p + 1]) < ii, f"cofactor {p} span")
    for i in range(3):
        check.expect(t["cofactor"][i] + 1 <= offset[12 + i] - 1, f"determinant term {i} before C")
    check.expect(max(arrive[12:15]) <= t["det"], "determinant late")
    check.expect(t["det"] - min(arrive[12:15]) < ii, "determinant span")
    check.expect(t["d2"] + 1 <= offset[15] - 1, "t1 before seed")
    for s in range(1, 4):
        check.expect(t["newton"][s - 1] + 1 <= offset[15 + s] - 1, f"Newton product {s} before operand")
        check.expect(arrive[15 + s - 1] <= t["newton"][s - 1], f"Newton product {s - 1} late")
    check.expect(arrive[18] <= t["newton"][3], "reciprocal late")
    for m in range(6):
        check.expect(t["newton"][3] + 1 <= offset[19 + m] - 1, f"inverse {m} before R")
        check.expect(t["cofactor"][m] + 1 <= offset[19 + m] - 1, f"inverse {m} before C")
        check.expect(arrive[19 + m] <= t["inverse"][m], f"inverse {m} late")
        check.expect(t["inverse"][m] + 1 <= offset[25 + m] - 1, f"K {m} before Q")
        check.expect(arrive[25 + m] <= t["k"][m], f"K {m} late")
        check.expect(t["round"] + 8 <= t["k"][m] + ii, f"K {m} overwritten before rounding")
    for i in range(3):
        for j in range(3):
            k = 31 + 3 * i + j
            check.expect(t["inverse"][SYM[i][j]] + 1 <= offset[k] - 1, f"c {i}{j} before Q")
            check.expect(t["p3"] + 1 <= offset[k] - 1, f"c {i}{j} before g'")
            check.expect(arrive[k] <= t["c"][i], f"c {i}{j} late")
        check.expect(t["c"][i] - min(arrive[31 + 3 * i:34 + 3 * i]) < ii, f"c {i} span")
        check.expect(t["round"] + 8 <= t["c"][i] + ii, f"c {i} overwritten before rounding")

    # write: after the read of the same pixel, never with a read
    check.expect(t["write"] % ii != 0, "tile write meets a read")
    check.expect(t["write"] > 1, "write before read")

    # values carried across periods: at most four copies, never read early
    held = {}
    for p in range(6):
        held[f"C{p}"] = (t["cofactor"][p], [offset[12 + p]] if p < 3 else [])
        held[f"C{p}"][1].append(offset[19 + p])
    for j in range(3):
        held[f"g{j}"] = (t["p3"], [offset[31 + 3 * i + j] for i in range(3)])
    held["dm"] = (t["d2"], [offset[15], offset[17]])
    held["r0"] = (t["d2"], [offset[15], offset[16]])
    for s, name in enumerate(["u1", "r1", "u2", "R"]):
        users = {"u1": [16], "r1": [17, 18], "u2": [18], "R": list(range(19, 25))}[name]
        held[name] = (t["newton"][s], [offset[k] for k in users])
    for m in range(6):
        users = [25 + m] + [31 + 3 * i + j for i in range(3) for j in range(3) if SYM[i][j] == m]
        held[f"Q{m}"] = (t["inverse"][m], [offset[k] for k in users])
    held["weight"] = (t["weight"], [t["prepare"], t["p3"]])
    held["scale"] = (t["p3"], [t["d2"]])
    held["round"] = (t["d2"], [t["round"] - 1])
    for name, (load, users) in held.items():
        for issue in users:
            read = issue - 1 if name not in ("weight", "scale", "round") else issue
            check.expect(read >= load + 1, f"{name} read at {read} before its load at {load}")
            check.expect(copy_index(load, read, ii) < 4, f"{name} needs more than four copies")

    stages = max(offset) // ii + 1
    build = (PIXELS - 1) * ii + t["write"] + 2
    return ii, stages, build, t


def check_sweeps(lanes, packing, turnaround, check):
    # products of one stream are issued in order, lane-minor
    streams = 1 if packing == "frame" else HALF_SWEEPS
    products = HALF_SWEEPS * SWEEP_UPDATES * SWEEP_PRODUCTS // streams
    span = math.ceil(products / lanes)
    busy = set()
    clock = 0
    for stream in range(streams):
        for n in range(products):
            key = (clock + n // lanes, n % lanes)
            check.expect(key not in busy, f"sweep lane {key[1]} twice in cycle {key[0]}")
            busy.add(key)
        clock += span + turnaround
    return streams * span, streams * turnaround


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--latency", type=int, default=3,
                        help="multiplier latency to simulate (the RTL schedule uses 3)")
    parser.add_argument("--design-latency", type=int, default=3,
                        help="multiplier latency that the schedule is built for")
    parser.add_argument("--sweep-packing", choices=["frame", "half"], default="frame",
                        help="sweep products packed over the frame or per half-sweep")
    parser.add_argument("--sweep-turnaround", type=int, default=0,
                        help="cycles between half-sweeps")
    parser.add_argument("--sweep-prologue", type=int, default=9,
                        help="cycles from the sweep start to the first sweep product")
    parser.add_argument("--sweep-drain", type=int, default=8,
                        help="cycles from the last sweep product to the sweep done")
    parser.add_argument("--phase-turnaround", type=int, default=4,
                        help="cycles from the build done to the sweep start")
    parser.add_argument("--lanes", type=int, nargs="*", default=[5, 6, 7, 8])
    args = parser.parse_args()

    failed = False
    print(f"{'M':>2} {'II':>3} {'stages':>6} {'write':>5} {'build':>6} {'tail':>5} "
          f"{'sweeps':>6} {'turn':>5} {'frame':>6} {'limit':>6} {'result':>6}")
    for lanes in args.lanes:
        check = Checker(lanes)
        ii, stages, build, t = check_build(lanes, args.design_latency, args.latency, check)
        sweeps, gaps = check_sweeps(lanes, args.sweep_packing, args.sweep_turnaround, check)
        tail = build - PIXELS * ii
        turn = tail + args.phase_turnaround + args.sweep_prologue + gaps + args.sweep_drain
        frame = PIXELS * ii + sweeps + turn
        limit = FRAME_PRODUCTS // lanes
        check.expect(turn <= 256, f"turn-arounds {turn} above 256")
        check.expect(frame <= limit, f"frame {frame} above {limit}")
        result = "pass" if check.misses == 0 else "FAIL"
        failed |= check.misses > 0
        print(f"{lanes:>2} {ii:>3} {stages:>6} {t['write']:>5} {build:>6} {tail:>5} "
              f"{sweeps:>6} {turn:>5} {frame:>6} {limit:>6} {result:>6}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
