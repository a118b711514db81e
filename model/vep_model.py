#!/usr/bin/env python3
# =============================================================================
# vep_model.py : bit-exact reference model of the cluster
# =============================================================================

import argparse
import sys

import numpy as np

TILE_COUNT = 16
DATA_BITS = 1024
CELL_BITS = 360
RESULT_BITS = 264

# -----------------------------------------------------------------------------
# Record layouts

# (name, width, signed), from bit 0 upwards
CELL_LAYOUT = (
    ("vx",    24, True),
    ("vz",    24, True),
    ("txx",   24, True),
    ("tzz",   24, True),
    ("txz",   24, True),
    ("rxx0",  16, True),
    ("rxx1",  16, True),
    ("rxx2",  16, True),
    ("rzz0",  16, True),
    ("rzz1",  16, True),
    ("rzz2",  16, True),
    ("rxz0",  16, True),
    ("rxz1",  16, True),
    ("rxz2",  16, True),
    ("bx",    16, False),
    ("bz",    16, False),
    ("pm",    16, False),
    ("sm",    16, False),
    ("tp",    16, False),
    ("ts",    16, False),
)

RESULT_LAYOUT = CELL_LAYOUT[:14]

CONFIG_LAYOUT = (
    ("a0",    18, True),
    ("a1",    18, True),
    ("a2",    18, True),
    ("b0",    18, True),
    ("b1",    18, True),
    ("b2",    18, True),
    ("dt",    16, False),
    ("e_vx",   6, True),
    ("e_vz",   6, True),
    ("e_txx",  6, True),
    ("e_tzz",  6, True),
    ("e_txz",  6, True),
    ("e_r",    6, True),
    ("q_v",    6, False),
    ("q_s",    6, False),
    ("q_r",    6, False),
    ("bnd_w",  1, False),
    ("bnd_e",  1, False),
    ("bnd_f",  1, False),
    ("bnd_l",  1, False),
    ("rows",  16, False),
)

CELL_NAMES = tuple(name for name, _, _ in CELL_LAYOUT)
RESULT_NAMES = tuple(name for name, _, _ in RESULT_LAYOUT)
CONFIG_NAMES = tuple(name for name, _, _ in CONFIG_LAYOUT)


def field_range(width, signed):
    if signed:
        return -(1 << (width - 1)), (1 << (width - 1)) - 1
    return 0, (1 << width) - 1


def unpack(word, layout):
    values = {}
    position = 0
    for name, width, signed in layout:
        value = (word >> position) & ((1 << width) - 1)
        if signed and value >> (width - 1):
            value -= 1 << width
        values[name] = value
        position += width
    return values


def pack(values, layout):
    word = 0
    position = 0
    for name, width, signed in layout:
        value = int(values.get(name, 0))
        low, high = field_range(width, signed)
        if not low <= value <= high:
            raise ValueError(f"{name} = {value} outside {low}..{high}")
        word |= (value & ((1 << width) - 1)) << position
        position += width
    return word


# -----------------------------------------------------------------------------
# Narrowing

def nrs(x, s, w):
    """Round to nearest, ties away from zero, then saturate to w bits.

    Works on Python integers and on NumPy int64 arrays alike.
    """
    if s > 0:
        x = (x + (1 << (s - 1)) - (x < 0)) >> s
    low, high = field_range(w, True)
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return min(max(x, low), high)


def clamp(x, low, high):
    return min(max(x, low), high)


SHIFT_LIMITS = {
    "s_x_txx": 31,
    "s_x_txz": 31,
    "s_z_txz": 31,
    "s_z_tzz": 31,
    "s_vx":    31,
    "s_vz":    31,
    "k_vx":    47,
    "k_vz":    47,
    "k_xx":    47,
    "k_zz":    47,
    "k_xz":    47,
    "k_th":    47,
    "u_xx":    31,
    "u_zz":    31,
    "u_xz":    31,
}


def unclamped_shifts(config):
    e_vx = config["e_vx"]
    e_vz = config["e_vz"]
    e_txx = config["e_txx"]
    e_tzz = config["e_tzz"]
    e_txz = config["e_txz"]
    e_r = config["e_r"]
    m_x = max(e_txx, e_txz)
    m_z = max(e_txz, e_tzz)
    m_d = max(e_vx, e_vz)
    return {
        "s_x_txx": 4 + m_x - e_txx,
        "s_x_txz": 4 + m_x - e_txz,
        "s_z_txz": 4 + m_z - e_txz,
        "s_z_tzz": 4 + m_z - e_tzz,
        "s_vx":    4 + m_d - e_vx,
        "s_vz":    4 + m_d - e_vz,
        "k_vx":    config["q_v"] + e_vx - m_x,
        "k_vz":    config["q_v"] + e_vz - m_z,
        "k_xx":    config["q_s"] + e_txx - m_d,
        "k_zz":    config["q_s"] + e_tzz - m_d,
        "k_xz":    config["q_s"] + e_txz - m_d,
        "k_th":    config["q_r"] + e_r - m_d,
        "u_xx":    e_txx - e_r,
        "u_zz":    e_tzz - e_r,
        "u_xz":    e_txz - e_r,
    }


def derived_shifts(config):
    return {name: clamp(value, 0, SHIFT_LIMITS[name])
            for name, value in unclamped_shifts(config).items()}


class Tally:
    """Counts ties and saturations of every named narrowing."""

    KINDS = ("tie+", "tie-", "sat+", "sat-")

    def __init__(self):
        self.counts = {}

    def add(self, name, x, s, w, live):
        entry = self.counts.setdefault(name, dict.fromkeys(self.KINDS, 0))
        if s > 0:
            tie = (x & ((1 << s) - 1)) == (1 << (s - 1))
            entry["tie+"] += int(np.count_nonzero(tie & (x > 0) & live))
            entry["tie-"] += int(np.count_nonzero(tie & (x < 0) & live))
        rounded = nrs(x, s, 64)
        low, high = field_range(w, True)
        entry["sat+"] += int(np.count_nonzero((rounded > high) & live))
        entry["sat-"] += int(np.count_nonzero((rounded < low) & live))

    def saturations(self):
        return sum(entry["sat+"] + entry["sat-"] for entry in self.counts.values())

    def ties(self):
        return sum(entry["tie+"] + entry["tie-"] for entry in self.counts.values())


# -----------------------------------------------------------------------------
# Strip arithmetic

def neighbour(f, row_offset, column_offset):
    """Value at (k + row_offset, i + column_offset), zero outside the strip."""
    height, width = f.shape
    g = np.zeros_like(f)
    k0 = max(0, -row_offset)
    k1 = min(height, height - row_offset)
    i0 = max(0, -column_offset)
    i1 = min(width, width - column_offset)
    if k0 < k1 and i0 < i1:
        g[k0:k1, i0:i1] = f[k0 + row_offset:k1 + row_offset, i0 + column_offset:i1 + column_offset]
    return g


def difference(f0, f1, f2, f3):
    return 27 * (f2 - f1) - (f3 - f0)


def dp_x(f):
    return difference(neighbour(f, 0, -1), f, neighbour(f, 0, 1), neighbour(f, 0, 2))


def dm_x(f):
    return difference(neighbour(f, 0, -2), neighbour(f, 0, -1), f, neighbour(f, 0, 1))


def dp_z(f):
    return difference(neighbour(f, -1, 0), f, neighbour(f, 1, 0), neighbour(f, 2, 0))


def dm_z(f):
    return difference(neighbour(f, -2, 0), neighbour(f, -1, 0), f, neighbour(f, 1, 0))


def held_cells(config, rows, columns):
    held = np.zeros((rows, columns), dtype=bool)
    if config["bnd_w"]:
        held[:, 0] = True
    if config["bnd_e"]:
        held[:, columns - 1] = True
    if config["bnd_f"]:
        held[0, :] = True
    if config["bnd_l"]:
        held[rows - 1, :] = True
    return held


def compute_strip(config, cells, tally=None):
    """New fields and memory variables of one strip.

    cells maps every name of CELL_LAYOUT to an int64 array (rows, columns).
    """
    rows, columns = cells["vx"].shape
    shift = derived_shifts(config)
    held = held_cells(config, rows, columns)
    live = ~held

    def narrow(name, x, s, w):
        if tally is not None:
            tally.add(name, x, s, w, live)
        return nrs(x, s, w)

    c = {name: np.asarray(cells[name], dtype=np.int64) for name in CELL_NAMES}

    # coefficients
    dt = config["dt"]
    cvx = narrow("cvx", c["bx"] * dt, 14, 18)
    cvz = narrow("cvz", c["bz"] * dt, 14, 18)
    cp = narrow("cp", c["pm"] * dt, 14, 18)
    cs = narrow("cs", c["sm"] * dt, 14, 18)
    rp = narrow("rp", c["pm"] * c["tp"], 14, 18)
    rs = narrow("rs", c["sm"] * c["ts"], 14, 18)

    # velocity operands
    ox = narrow("ox", narrow("ox_txx", dp_x(c["txx"]), shift["s_x_txx"], 24)
                + narrow("ox_txz", dm_z(c["txz"]), shift["s_x_txz"], 24), 0, 24)
    oz = narrow("oz", narrow("oz_txz", dm_x(c["txz"]), shift["s_z_txz"], 24)
                + narrow("oz_tzz", dp_z(c["tzz"]), shift["s_z_tzz"], 24), 0, 24)

    # velocities, held where the boundary holds them
    vx = narrow("vx", c["vx"] + narrow("dvx", cvx * ox, shift["k_vx"], 24), 0, 24)
    vz = narrow("vz", c["vz"] + narrow("dvz", cvz * oz, shift["k_vz"], 24), 0, 24)
    vx = np.where(held, c["vx"], vx)
    vz = np.where(held, c["vz"], vz)

    # strain operands
    exx = narrow("exx", dm_x(vx), shift["s_vx"], 24)
    ezz = narrow("ezz", dm_z(vz), shift["s_vz"], 24)
    div = narrow("div", exx + ezz, 0, 24)
    exz = narrow("exz", narrow("exz_vx", dp_z(vx), shift["s_vx"], 24)
                 + narrow("exz_vz", dp_x(vz), shift["s_vz"], 24), 0, 24)

    # strain terms and elastic increments
    theta = {
        "xx": narrow("thxx", rp * div - 2 * rs * ezz, shift["k_th"], 24),
        "zz": narrow("thzz", rp * div - 2 * rs * exx, shift["k_th"], 24),
        "xz": narrow("thxz", rs * exz, shift["k_th"], 24),
    }
    elastic = {
        "xx": narrow("elxx", cp * div - 2 * cs * ezz, shift["k_xx"], 24),
        "zz": narrow("elzz", cp * div - 2 * cs * exx, shift["k_zz"], 24),
        "xz": narrow("elxz", cs * exz, shift["k_xz"], 24),
    }

    # memory variables and stresses
    result = {"vx": vx, "vz": vz}
    for component in ("xx", "zz", "xz"):
        total = np.zeros((rows, columns), dtype=np.int64)
        for mechanism in range(3):
            name = f"r{component}{mechanism}"
            a = config[f"a{mechanism}"]
            b = config[f"b{mechanism}"]
            memory = narrow(name, a * c[name] + b * theta[component], 17, 16)
            result[name] = memory
            total += memory
        relaxation = narrow(f"m{component}", total, shift[f"u_{component}"], 24)
        stress = f"t{component}"
        result[stress] = narrow(stress, c[stress] + elastic[component] + relaxation, 0, 24)

    for name in RESULT_NAMES:
        result[name] = np.where(held, c[name], result[name])
    return result


# -----------------------------------------------------------------------------
# Stream framing

class Strip:
    def __init__(self, config, columns):
        self.config = config
        self.columns = columns
        self.rows = []
        self.row = []

    def add_beat(self, data):
        for half in range(2):
            self.row.append((data >> (half * CELL_BITS)) & ((1 << CELL_BITS) - 1))

    def close_row(self):
        self.row.extend([0] * (self.columns - len(self.row)))
        self.rows.append(self.row)
        self.row = []

    def cells(self):
        arrays = {name: np.zeros((len(self.rows), self.columns), dtype=np.int64)
                  for name in CELL_NAMES}
        for k, row in enumerate(self.rows):
            for i, record in enumerate(row):
                for name, value in unpack(record, CELL_LAYOUT).items():
                    arrays[name][k, i] = value
        return arrays


def parse_stream(beats, columns=TILE_COUNT):
    """Split (tuser, tlast, tdata) beats into strips.

    Returns the finished strips and the strip still open at the end of the
    input, if any.
    """
    strips = []
    config = None
    dropping_config = False
    dropping_data = False
    strip = None

    for user, last, data in beats:
        if user:
            if dropping_config:
                dropping_config = not last
            elif last:
                config = unpack(data, CONFIG_LAYOUT)
            else:
                dropping_config = True
            continue

        if dropping_data:
            dropping_data = not last
            continue

        if strip is None:
            if config is None:
                dropping_data = not last
                continue
            strip = Strip(config, columns)

        strip.add_beat(data)
        if len(strip.row) == columns or last:
            strip.close_row()
            limit = strip.config["rows"]
            if last or len(strip.rows) == limit:
                strips.append(strip)
                strip = None
                dropping_data = not last

    return strips, strip


def strip_output(strip, tally=None):
    """Output beats (tlast, tdata) of one strip."""
    result = compute_strip(strip.config, strip.cells(), tally)
    rows = len(strip.rows)
    beats = []
    for k in range(rows):
        for b in range(strip.columns // 2):
            data = 0
            for half in range(2):
                values = {name: int(result[name][k, 2 * b + half]) for name in RESULT_NAMES}
                data |= pack(values, RESULT_LAYOUT) << (half * RESULT_BITS)
            last = int(k == rows - 1 and b == strip.columns // 2 - 1)
            beats.append((last, data))
    return beats


def run_stream(beats, columns=TILE_COUNT, tally=None):
    strips, open_strip = parse_stream(beats, columns)
    output = []
    for strip in strips:
        output.extend(strip_output(strip, tally))
    return output, open_strip


# -----------------------------------------------------------------------------
# Hex files

def read_input_hex(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            value = int(line, 16)
            beats.append((value >> (DATA_BITS + 1) & 1, value >> DATA_BITS & 1,
                          value & ((1 << DATA_BITS) - 1)))
    return beats


def input_line(user, last, data):
    return f"{user << (DATA_BITS + 1) | last << DATA_BITS | data:0257x}"


def output_line(last, data):
    return f"{last << DATA_BITS | data:0257x}"


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description="Expected output of a gunma-vep input stream.")
    parser.add_argument("input", help="input beats, one {tuser, tlast, tdata} per line")
    parser.add_argument("output", help="expected output beats, one {tlast, tdata} per line")
    parser.add_argument("--columns", type=int, default=TILE_COUNT, choices=(12, 16))
    arguments = parser.parse_args()

    beats = read_input_hex(arguments.input)
    output, open_strip = run_stream(beats, arguments.columns)
    write_lines(arguments.output, [output_line(last, data) for last, data in output])

    # An open strip has no defined output until its tlast arrives.
    if open_strip is not None:
        print(f"warning: input ends inside a strip ({len(open_strip.rows)} rows), "
              f"which gives no output", file=sys.stderr)
    print(f"{len(beats)} input beats, {len(output)} output beats")


if __name__ == "__main__":
    main()
