#!/usr/bin/env python3
# =============================================================================
# mde_model.py  Bit-exact reference model of the engine
# =============================================================================

import argparse
import os
import sys
from collections import Counter
from dataclasses import dataclass, field

# =============================================================================
# Constants
# =============================================================================

FRAME_BEATS   = 1024
MODULE_SIDE   = 32
SLICE_SIDE    = 16
SLICE_PIXELS  = 256
BINS          = 8
BASES         = 3
SWEEPS        = 8

PRODUCTS_PER_PIXEL = 112

CORR = (3, 9, 14, 17, 20, 21, 22, 22, 21, 20, 18, 16, 13, 10, 6, 2)

SEED = (4067204, 3834792, 3627506, 3441480, 3273603, 3121343, 2982616, 2855696,
        2739137, 2631720, 2532410, 2440322, 2354697, 2274877, 2200291, 2130440)

# symmetric entries in memory order
PAIRS = ((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2))

NW, NE, SW, SE  = 0, 1, 2, 3
SLICE_NAMES     = ("nw", "ne", "sw", "se")
SPINE_PARTNER   = (NE, NW, SE, SW)
CHANNEL_PARTNER = (SW, SE, NW, NE)

KIND_COUNTS = 0
KIND_PLANES = (1, 2, 3, 4)

STATUS_COUNT_MALFORMED = 0x1
STATUS_CAL_MALFORMED   = 0x2
STATUS_COUNT_NO_CAL    = 0x4
STATUS_KIND_ERROR      = 0x8

MASK16 = 0xFFFF
MASK21 = (1 << 21) - 1
MULTIPLIER_LIMIT = 1 << 23


@dataclass(frozen=True)
class Config:
    lambda_:         int = 0x0100
    vnc_water:       int = 0x4000
    vnc_calcium:     int = 0x4000
    kedge_threshold: int = 0x0100

    def words(self):
        return (self.lambda_, self.vnc_water, self.vnc_calcium, self.kedge_threshold)


DEFAULT_CONFIG = Config()

# =============================================================================
# Integer arithmetic
# =============================================================================


def bitlen(value):
    return value.bit_length()


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return high if value > high else low if value < low else value


# saturation events by site, for coverage tallies
saturations = Counter()


def clip(value, width, site):
    result = sat(value, width)
    if result != value:
        saturations[site] += 1
    return result


def rnd(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def shift_right(value, shift):
    return value >> shift if shift >= 0 else value << -shift


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def lane(word, index, width=16):
    return (word >> (width * index)) & ((1 << width) - 1)


def pack(values, width):
    mask = (1 << width) - 1
    word = 0
    for index, value in enumerate(values):
        word |= (value & mask) << (width * index)
    return word


def unpack_signed(word, count, width):
    return tuple(to_signed(lane(word, index, width), width) for index in range(count))

# =============================================================================
# Log lanes
# =============================================================================


def log_lane(count):
    if count <= 0:
        return 0, 0
    exponent = bitlen(count) - 1
    fraction = ((count << (15 - exponent)) >> 7) & 255
    level = min(4095, 256 * exponent + fraction + CORR[fraction >> 4])
    weight = min(exponent + 1, 15)
    return level, weight


def tile_word(tdata):
    word = 0
    for b in range(BINS):
        level, weight = log_lane(lane(tdata, b))
        word |= ((weight << 12) | level) << (16 * b)
    return word


def tile_fields(word):
    levels = [lane(word, b) & 0xFFF for b in range(BINS)]
    weights = [lane(word, b) >> 12 for b in range(BINS)]
    return levels, weights

# =============================================================================
# Pixel mapping
# =============================================================================


def global_to_local(index):
    row, column = divmod(index, MODULE_SIDE)
    south = row >= SLICE_SIDE
    east = column >= SLICE_SIDE
    position = (SW if south else NW) + (1 if east else 0)
    local_row = MODULE_SIDE - 1 - row if south else row
    local_column = MODULE_SIDE - 1 - column if east else column
    return position, local_row * SLICE_SIDE + local_column


def local_to_global(position, address):
    local_row, local_column = divmod(address, SLICE_SIDE)
    row = MODULE_SIDE - 1 - local_row if position in (SW, SE) else local_row
    column = MODULE_SIDE - 1 - local_column if position in (NE, SE) else local_column
    return row * MODULE_SIDE + column


def neighbor_count(address):
    local_row, local_column = divmod(address, SLICE_SIDE)
    return 4 - (local_row == 0) - (local_column == 0)


def is_red(address):
    local_row, local_column = divmod(address, SLICE_SIDE)
    return (local_row + local_column) % 2 == 0

# =============================================================================
# Pixel build
# =============================================================================


class Multiplier:
    """Counts products and notes any operand outside a signed 24-bit input."""

    def __init__(self):
        self.count = 0
        self.wide = []

    def __call__(self, a, b, label):
        self.count += 1
        if not (-MULTIPLIER_LIMIT <= a < MULTIPLIER_LIMIT and -MULTIPLIER_LIMIT <= b < MULTIPLIER_LIMIT):
            self.wide.append(label)
        return a * b


@dataclass
class PixelTrace:
    n:        int
    lambda_:  int
    y:        list = None
    active:   list = None
    wmax:     int = 0
    weff:     int = 1
    H:        list = None
    g:        list = None
    M:        list = None
    r_norm:   int = 0
    Mp:       list = None
    r_g:      int = 0
    gp:       list = None
    C:        list = None
    D:        int = 0
    t_d:      int = 0
    dm:       int = 0
    seed:     int = 0
    newton:   list = field(default_factory=list)
    R:        int = 0
    Q:        list = None
    K:        tuple = (0,) * 6
    c:        tuple = (0,) * 3
    singular: bool = False
    products: int = 0
    wide:     list = field(default_factory=list)

    def k_word(self):
        return pack(self.K, 21)

    def c_word(self):
        return pack(self.c, 21)


def symmetric(entries):
    matrix = [[0] * 3 for _ in range(3)]
    for (i, j), value in zip(PAIRS, entries):
        matrix[i][j] = value
        matrix[j][i] = value
    return matrix


def wrap24(value):
    """Low 24 bits of value as a signed number, as the datapath registers keep them."""
    value &= (1 << 24) - 1
    return value - (1 << 24) if value >> 23 else value


def solve_pixel(cal_words, tile, lambda_, n):
    """Build one pixel from calibration words 0..3, its tile word, LAMBDA and n.

    After a singular decision the later intermediate values are computed on
    neutral operands only to keep the product schedule whole; only K = 0 and
    c = 0 are defined for such a pixel.
    """
    mul = Multiplier()
    trace = PixelTrace(n=n, lambda_=lambda_)

    # data terms
    sens = [unpack_signed(cal_words[k], BINS, 16) for k in range(BASES)]
    offsets = [lane(cal_words[3], b) for b in range(BINS)]
    levels, weights = tile_fields(tile)
    y = [clip(offsets[b] - levels[b], 16, "y") for b in range(BINS)]
    active = [w > 0 for w in weights]
    wmax = max(weights)
    weff = max(wmax, 1)
    shifts = [wmax - w for w in weights]

    H = [0] * 6
    for slot, (i, j) in enumerate(PAIRS):
        for b in range(BINS):
            product = mul(sens[i][b], sens[j][b], "A*A")
            if active[b]:
                H[slot] += product >> shifts[b]
    g = [0] * 3
    for i in range(BASES):
        for b in range(BINS):
            product = mul(sens[i][b], y[b], "A*y")
            if active[b]:
                g[i] += product >> shifts[b]
    trace.y, trace.active, trace.wmax, trace.weff = y, active, wmax, weff
    trace.H, trace.g = symmetric(H), g

    # regularized system
    M = [row[:] for row in trace.H]
    for i in range(BASES):
        M[i][i] += n * (lambda_ << (17 - weff))
    trace.M = M
    peak = max(M[i][i] for i in range(BASES))
    singular = peak <= 0
    r_norm = bitlen(peak) - 22 if not singular else 0
    if singular:
        Mp = [[0] * 3 for _ in range(3)]
    else:
        Mp = [[clip(shift_right(M[i][j], r_norm), 24, "M'") for j in range(3)] for i in range(3)]
    r_g = max(0, bitlen(max(abs(v) for v in g)) - 23)
    gp = [v >> r_g for v in g]
    trace.r_norm, trace.Mp, trace.r_g, trace.gp = r_norm, Mp, r_g, gp

    # cofactors and determinant
    C = [[0] * 3 for _ in range(3)]
    C[0][0] = wrap24((mul(Mp[1][1], Mp[2][2], "M*M") - mul(Mp[1][2], Mp[1][2], "M*M")) >> 21)
    C[1][1] = wrap24((mul(Mp[0][0], Mp[2][2], "M*M") - mul(Mp[0][2], Mp[0][2], "M*M")) >> 21)
    C[2][2] = wrap24((mul(Mp[0][0], Mp[1][1], "M*M") - mul(Mp[0][1], Mp[0][1], "M*M")) >> 21)
    C[0][1] = wrap24((mul(Mp[0][2], Mp[1][2], "M*M") - mul(Mp[0][1], Mp[2][2], "M*M")) >> 21)
    C[0][2] = wrap24((mul(Mp[0][1], Mp[1][2], "M*M") - mul(Mp[0][2], Mp[1][1], "M*M")) >> 21)
    C[1][2] = wrap24((mul(Mp[0][1], Mp[0][2], "M*M") - mul(Mp[0][0], Mp[1][2], "M*M")) >> 21)
    C[1][0], C[2][0], C[2][1] = C[0][1], C[0][2], C[1][2]
    D = (mul(Mp[0][0], C[0][0], "M*C") + mul(Mp[0][1], C[0][1], "M*C")
         + mul(Mp[0][2], C[0][2], "M*C"))
    singular = singular or D <= 0
    trace.C, trace.D = C, D

    # reciprocal
    if singular:
        t_d, dm = 23, 1 << 22
    else:
        t_d = bitlen(D)
        dm = shift_right(D, t_d - 23)
    index = (dm >> 18) & 15
    r = SEED[index]
    trace.t_d, trace.dm, trace.seed = t_d, dm, r
    for _ in range(2):
        t = wrap24(mul(dm, r, "dm*r") >> 22)
        u = wrap24((1 << 23) - t)
        r = wrap24(mul(r, u, "r*u") >> 22)
        trace.newton.append((t, u, r))
    R = r
    trace.R = R

    # scaled inverse
    Q = [[0] * 3 for _ in range(3)]
    for i, j in PAIRS:
        Q[i][j] = wrap24(mul(C[i][j], R, "C*R") >> 22)
        Q[j][i] = Q[i][j]
    trace.Q = Q

    # outputs
    def bound(value, width, site):
        return sat(value, width) if singular else clip(value, width, site)

    k_shift = weff + t_d + r_norm - 38
    K = tuple(bound(rnd(mul(lambda_, Q[i][j], "LAMBDA*Q"), k_shift), 21, "K") for i, j in PAIRS)
    c_shift = t_d + r_norm - r_g - 17
    c = []
    for i in range(BASES):
        total = sum(mul(Q[i][j], gp[j], "Q*g") for j in range(BASES))
        c.append(bound(rnd(total, c_shift), 21, "c"))
    if singular:
        K, c = (0,) * 6, [0] * 3
    trace.K, trace.c, trace.singular = K, tuple(c), singular
    trace.products, trace.wide = mul.count, mul.wide
    return trace

# =============================================================================
# Slice
# =============================================================================


class Slice:
    def __init__(self, position):
        self.position = position
        self.calibration = [[0] * SLICE_PIXELS for _ in range(4)]
        self.tile = [0] * SLICE_PIXELS
        self.k = [(0,) * 6] * SLICE_PIXELS
        self.c = [(0,) * 3] * SLICE_PIXELS
        self.x = [(0,) * 3] * SLICE_PIXELS
        self.traces = [None] * SLICE_PIXELS
        self.wide_pixels = 0
        self.singular_pixels = 0
        self.product_counts = set()

    def build(self, lambda_, keep_traces=False):
        self.wide_pixels = 0
        self.singular_pixels = 0
        self.product_counts = set()
        for address in range(SLICE_PIXELS):
            cal_words = [self.calibration[k][address] for k in range(4)]
            trace = solve_pixel(cal_words, self.tile[address], lambda_, neighbor_count(address))
            self.k[address] = trace.K
            self.c[address] = trace.c
            self.x[address] = trace.c
            self.wide_pixels += bool(trace.wide)
            self.singular_pixels += trace.singular
            self.product_counts.add(trace.products)
            self.traces[address] = trace if keep_traces else None


def sweep_update(k, c, s):
    K = symmetric(k)
    return tuple(clip(c[i] + rnd(K[i][0] * s[0] + K[i][1] * s[1] + K[i][2] * s[2], 20), 21, "x")
                 for i in range(BASES))


def run_sweeps(slices, keep_history=False):
    history = []
    for _ in range(SWEEPS):
        # seam neighbors give their value from the end of the previous sweep
        shadow = [list(piece.x) for piece in slices]
        for red in (True, False):
            for piece in slices:
                spine = shadow[SPINE_PARTNER[piece.position]]
                channel = shadow[CHANNEL_PARTNER[piece.position]]
                for address in range(SLICE_PIXELS):
                    if is_red(address) != red:
                        continue
                    local_row, local_column = divmod(address, SLICE_SIDE)
                    neighbors = []
                    if local_row > 0:
                        neighbors.append(piece.x[address - SLICE_SIDE])
                    if local_column > 0:
                        neighbors.append(piece.x[address - 1])
                    neighbors.append(piece.x[address + 1] if local_column < SLICE_SIDE - 1 else spine[address])
                    neighbors.append(piece.x[address + SLICE_SIDE] if local_row < SLICE_SIDE - 1 else channel[address])
                    s = [sum(q[j] for q in neighbors) for j in range(BASES)]
                    piece.x[address] = sweep_update(piece.k[address], piece.c[address], s)
        if keep_history:
            history.append([list(piece.x) for piece in slices])
    return history

# =============================================================================
# Map former
# =============================================================================


def map_values(x, config):
    water = to_signed(config.vnc_water, 16)
    calcium = to_signed(config.vnc_calcium, 16)
    threshold = to_signed(config.kedge_threshold, 16)
    vnc = clip(rnd(water * x[0] + calcium * x[1], 14), 21, "vnc")
    kedge = x[2]
    flag = int(x[2] > threshold * 32)
    return vnc, kedge, flag


def map_word(x, config, index, frame_number):
    vnc, kedge, flag = map_values(x, config)
    return ((vnc & MASK21) | ((kedge & MASK21) << 21) | (flag << 42)
            | (index << 44) | ((frame_number & 1023) << 54))

# =============================================================================
# Engine
# =============================================================================


@dataclass
class FrameRecord:
    frame_number: int
    config:       Config
    words:        list
    traces:       list = None
    history:      list = None


class _Frame:
    def __init__(self, kind, action):
        self.kind = kind
        self.action = action
        self.beat = 0


class Engine:
    """Untimed model of vellum_mde as seen at its ports.

    A count frame is built, swept and drained when its last beat arrives,
    with the committed set in force at that moment. This equals the RTL's
    per-frame copy whenever a commit lands while no frame is between fill
    and drain start.
    """

    def __init__(self, config=DEFAULT_CONFIG, keep_traces=False):
        self.slices = [Slice(position) for position in range(4)]
        self.committed = config
        self.keep_traces = keep_traces
        self.output = []
        self.records = []
        self.status_bits = 0
        self.frames_out = 0
        self.frames_dropped = 0
        self.reset()

    # control
    def reset(self):
        # status and counters are core state and restart with the core
        self.status_bits = 0
        self.frames_out = 0
        self.frames_dropped = 0
        self.cal_valid = 0
        self.frame = None
        self.frame_number = 0

    def ring_reset(self):
        # the core takes a full copy of the defaults once the ring side is out
        # of reset
        self.committed = DEFAULT_CONFIG

    def commit(self, config=None, **fields):
        base = config if config is not None else self.committed
        self.committed = Config(**{**base.__dict__, **fields})

    def clear_status(self, mask):
        self.status_bits &= ~mask & 0xF

    @property
    def status(self):
        return self.status_bits | (self.cal_valid << 4)

    # detector stream
    def push_beat(self, tdata, tuser, tlast):
        produced = []
        if tuser & 1:
            if self.frame is not None:
                self._malformed()
            self.frame = self._open(tuser >> 1 & 7)
        elif self.frame is None:
            return produced
        else:
            self.frame.beat += 1

        frame = self.frame
        self._write(frame, tdata)
        if frame.beat == FRAME_BEATS - 1 and tlast:
            produced = self._complete(frame)
            self.frame = None
        elif tlast or frame.beat == FRAME_BEATS - 1:
            self._malformed()
        return produced

    def _open(self, kind):
        if kind == KIND_COUNTS:
            if self.cal_valid != 0xF:
                self.status_bits |= STATUS_COUNT_NO_CAL
                self.frames_dropped = (self.frames_dropped + 1) & MASK16
                return _Frame(kind, "drop")
            return _Frame(kind, "counts")
        if kind in KIND_PLANES:
            self.cal_valid &= ~(1 << (kind - 1)) & 0xF
            return _Frame(kind, "plane")
        self.status_bits |= STATUS_KIND_ERROR
        return _Frame(kind, "drop")

    def _write(self, frame, tdata):
        position, address = global_to_local(frame.beat)
        if frame.action == "counts":
            self.slices[position].tile[address] = tile_word(tdata)
        elif frame.action == "plane":
            self.slices[position].calibration[frame.kind - 1][address] = tdata

    def _malformed(self):
        frame = self.frame
        if frame.action == "counts":
            self.status_bits |= STATUS_COUNT_MALFORMED
            self.frames_dropped = (self.frames_dropped + 1) & MASK16
        elif frame.action == "plane":
            self.status_bits |= STATUS_CAL_MALFORMED
        self.frame = None

    def _complete(self, frame):
        if frame.action == "plane":
            self.cal_valid |= 1 << (frame.kind - 1)
            return []
        if frame.action != "counts":
            return []
        return self.solve(self.committed.lambda_, self.committed)

    # frame sequence
    def solve(self, lambda_, map_config):
        for piece in self.slices:
            piece.build(lambda_, self.keep_traces)
        traces = [list(piece.traces) for piece in self.slices] if self.keep_traces else None
        history = run_sweeps(self.slices, self.keep_traces)

        words = []
        for index in range(FRAME_BEATS):
            position, address = global_to_local(index)
            words.append(map_word(self.slices[position].x[address], map_config, index, self.frame_number))
        self.records.append(FrameRecord(self.frame_number, map_config, words, traces, history))
        if not self.keep_traces:
            self.records = self.records[-1:]
        self.output.extend(words)
        self.frame_number = (self.frame_number + 1) & 1023
        self.frames_out = (self.frames_out + 1) & MASK16
        return words

# =============================================================================
# Vector files
# =============================================================================


def read_hex(path):
    with open(path) as stream:
        return [int(line.split("//")[0], 16) for line in stream if line.split("//")[0].strip()]


def split_beat(value):
    return value & ((1 << 128) - 1), (value >> 128) & 0xF, (value >> 132) & 1


def join_beat(tdata, tuser, tlast):
    return (tlast << 132) | (tuser << 128) | tdata


def case_parts(folder):
    parts = [("beats.hex", "expect.hex", "config.hex")]
    if os.path.exists(os.path.join(folder, "beats2.hex")):
        parts.append(("beats2.hex", "expect2.hex", "config2.hex"))
    return parts


def replay_case(folder, keep_traces=False):
    engine = Engine(keep_traces=keep_traces)
    for beats, _, config in case_parts(folder):
        engine.commit(Config(*read_hex(os.path.join(folder, config))))
        for value in read_hex(os.path.join(folder, beats)):
            engine.push_beat(*split_beat(value))
    return engine

# =============================================================================
# Trace printout
# =============================================================================


def print_pixel(engine, frame, index):
    record = engine.records[frame]
    position, address = global_to_local(index)
    trace = record.traces[position][address]
    print(f"frame {frame} pixel {index}  slice {SLICE_NAMES[position]} address {address}  n {trace.n}")
    print(f"  lambda   {trace.lambda_:#06x}  wmax {trace.wmax}  weff {trace.weff}")
    print(f"  y        {trace.y}")
    print(f"  active   {[int(a) for a in trace.active]}")
    print(f"  H        {[trace.H[i][j] for i, j in PAIRS]}")
    print(f"  g        {trace.g}")
    print(f"  M        {[trace.M[i][j] for i, j in PAIRS]}")
    print(f"  r_norm   {trace.r_norm}  r_g {trace.r_g}")
    print(f"  M'       {[trace.Mp[i][j] for i, j in PAIRS]}")
    print(f"  g'       {trace.gp}")
    print(f"  C        {[trace.C[i][j] for i, j in PAIRS]}")
    print(f"  D        {trace.D}  t_d {trace.t_d}  dm {trace.dm}  seed {trace.seed}")
    print(f"  newton   {trace.newton}")
    print(f"  R        {trace.R}")
    print(f"  Q        {[trace.Q[i][j] for i, j in PAIRS]}")
    print(f"  K        {list(trace.K)}  word {trace.k_word():032x}")
    print(f"  c        {list(trace.c)}  word {trace.c_word():016x}")
    print(f"  singular {int(trace.singular)}  products {trace.products}")
    for sweep, snapshot in enumerate(record.history):
        print(f"  x sweep {sweep + 1}  {list(snapshot[position][address])}")
    print(f"  word     {record.words[index]:016x}")


def main():
    parser = argparse.ArgumentParser(description="Print the model's values for one pixel of a case.")
    parser.add_argument("case", help="case folder, for example tests/cases/workload")
    parser.add_argument("--frame", type=int, default=0, help="output frame within the case")
    parser.add_argument("--pixel", type=int, default=0, help="global pixel index 0..1023")
    args = parser.parse_args()
    engine = replay_case(args.case, keep_traces=True)
    if not 0 <= args.frame < len(engine.records):
        sys.exit(f"case has {len(engine.records)} output frames")
    print_pixel(engine, args.frame, args.pixel)


if __name__ == "__main__":
    main()
