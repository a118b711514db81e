#!/usr/bin/env python3
# =============================================================================
# vep_cases.py : writes tests/cases, run as python3 model/vep_cases.py
# =============================================================================

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import vep_model as model  # noqa: E402

COLUMNS = model.TILE_COUNT
BEATS_PER_ROW = COLUMNS // 2
FIELD_MAX = (1 << 23) - 1
FIELD_MIN = -(1 << 23)
MEMORY_MAX = (1 << 15) - 1
MEMORY_MIN = -(1 << 15)
PARAMETER_MAX = (1 << 16) - 1
COEFFICIENT_MAX = (1 << 17) - 1
COEFFICIENT_MIN = -(1 << 17)

FIELD_NAMES = ("vx", "vz", "txx", "tzz", "txz")
MEMORY_NAMES = model.RESULT_NAMES[5:]
PARAMETER_NAMES = model.CELL_NAMES[14:]

# Target floors of the product shifts in plausible configurations. They
# keep the increments of smooth fields well inside 24 bits and the strain
# terms small enough that the 16-bit memory variables do not saturate.
VELOCITY_SHIFT = 17
ELASTIC_SHIFT = 17
STRAIN_SHIFT = 19


# -----------------------------------------------------------------------------
# Beats

def configuration_beat(config, last=1):
    return (1, last, model.pack(config, model.CONFIG_LAYOUT))


def strip_beats(cells, beat_count=None):
    """Data beats of a strip in row order, tlast on the final one kept."""
    rows = cells["vx"].shape[0]
    beats = []
    for k in range(rows):
        for b in range(BEATS_PER_ROW):
            data = 0
            for half in range(2):
                record = {name: int(cells[name][k, 2 * b + half]) for name in model.CELL_NAMES}
                data |= model.pack(record, model.CELL_LAYOUT) << (half * model.CELL_BITS)
            beats.append((0, 0, data))
    if beat_count is not None:
        beats = beats[:beat_count]
    user, _, data = beats[-1]
    beats[-1] = (user, 1, data)
    return beats


def insert(beats, position, extra):
    return beats[:position] + list(extra) + beats[position:]


# -----------------------------------------------------------------------------
# Cell values

def zero_cells(rows):
    return {name: np.zeros((rows, COLUMNS), dtype=np.int64) for name in model.CELL_NAMES}


def smooth(rng, rows, amplitude, noise, shortest=8.0, longest=40.0):
    """Sum of three plane waves plus uniform noise, rounded to integers."""
    k = np.arange(rows)[:, None]
    i = np.arange(COLUMNS)[None, :]
    total = np.zeros((rows, COLUMNS))
    weights = rng.uniform(0.3, 1.0, size=3)
    for weight in weights:
        wavelength_x = rng.uniform(shortest, longest) * rng.choice((-1, 1))
        wavelength_z = rng.uniform(shortest, longest) * rng.choice((-1, 1))
        phase = rng.uniform(0, 2 * np.pi)
        total += weight * np.sin(2 * np.pi * (i / wavelength_x + k / wavelength_z) + phase)
    total *= amplitude / weights.sum()
    total += rng.integers(-noise, noise, size=(rows, COLUMNS), endpoint=True)
    return np.rint(total).astype(np.int64)


def plausible_parameters(rng, cells):
    shape = cells["vx"].shape
    cells["bx"] = rng.integers(8000, 30000, size=shape, endpoint=True)
    cells["bz"] = rng.integers(8000, 30000, size=shape, endpoint=True)
    cells["pm"] = rng.integers(16000, 56000, size=shape, endpoint=True)
    cells["sm"] = np.rint(cells["pm"] * rng.uniform(0.15, 0.45, size=shape)).astype(np.int64)
    cells["tp"] = rng.integers(400, 4000, size=shape, endpoint=True)
    cells["ts"] = rng.integers(400, 4000, size=shape, endpoint=True)


def plausible_cells(rng, rows, noise_fraction):
    """Smooth fields of about 2^20 and memory variables of about 2^12."""
    cells = zero_cells(rows)
    field_amplitude = 1 << 20
    memory_amplitude = 1 << 12
    for name in FIELD_NAMES:
        cells[name] = smooth(rng, rows, field_amplitude, int(field_amplitude * noise_fraction))
    for name in MEMORY_NAMES:
        cells[name] = smooth(rng, rows, memory_amplitude, int(memory_amplitude * noise_fraction))
    plausible_parameters(rng, cells)
    return cells


# -----------------------------------------------------------------------------
# Configurations

def time_step(rng):
    while True:
        dt = int(rng.integers(2000, 12000))
        if dt & (dt - 1):
            return dt


def plausible_config(rng, rows=0, boundary=(0, 0, 0, 0)):
    """Scales near one another and product shifts at or above the floors."""
    e_vx, e_vz = (int(e) for e in rng.integers(-10, -7, size=2, endpoint=True))
    e_txx, e_tzz, e_txz = (int(e) for e in rng.integers(2, 5, size=3, endpoint=True))
    e_r = min(e_txx, e_tzz, e_txz) - int(rng.integers(2, 4, endpoint=True))
    m_x = max(e_txx, e_txz)
    m_z = max(e_txz, e_tzz)
    m_d = max(e_vx, e_vz)
    config = {
        "dt":    time_step(rng),
        "e_vx":  e_vx,
        "e_vz":  e_vz,
        "e_txx": e_txx,
        "e_tzz": e_tzz,
        "e_txz": e_txz,
        "e_r":   e_r,
        "q_v":   VELOCITY_SHIFT + max(m_x - e_vx, m_z - e_vz),
        "q_s":   ELASTIC_SHIFT + m_d - min(e_txx, e_tzz, e_txz),
        "q_r":   STRAIN_SHIFT + m_d - e_r,
        "rows":  rows,
    }
    for mechanism in range(3):
        config[f"a{mechanism}"] = int(rng.uniform(0.75, 0.99) * (1 << 17))
        config[f"b{mechanism}"] = int(rng.uniform(0.01, 0.12) * (1 << 17)) * int(rng.choice((-1, 1)))
    for name, bit in zip(("bnd_w", "bnd_e", "bnd_f", "bnd_l"), boundary):
        config[name] = int(bit)
    return config


def complete(config):
    return dict.fromkeys(model.CONFIG_NAMES, 0) | config


def boundary_bits(number):
    return tuple((number >> side) & 1 for side in range(4))


# -----------------------------------------------------------------------------
# Cases

def workload_case():
    rng = np.random.default_rng(101)
    beats = []
    for boundary in ((1, 1, 1, 1), (0, 0, 0, 0), (1, 0, 0, 1), (0, 1, 1, 0)):
        rows_field = int(rng.choice((0, 32)))
        beats.append(configuration_beat(plausible_config(rng, rows_field, boundary)))
        beats += strip_beats(plausible_cells(rng, 32, 1 / 16))
    return beats


def random_case():
    rng = np.random.default_rng(202)
    beats = []
    for number in rng.permutation(16):
        rows = int(rng.integers(1, 12, endpoint=True))
        rows_field = int(rng.choice((0, rows, rows + int(rng.integers(1, 20)))))
        beats.append(configuration_beat(plausible_config(rng, rows_field, boundary_bits(number))))
        beats += strip_beats(plausible_cells(rng, rows, 1 / 4))
    return beats


def saturation_strip(rng, rows):
    """Full-scale fields of both signs, maximum coefficients, zero shifts."""
    cells = zero_cells(rows)
    shape = (rows, COLUMNS)
    for name in FIELD_NAMES:
        extremes = rng.choice((FIELD_MIN, FIELD_MAX, FIELD_MIN + 1, FIELD_MAX - 1), size=shape)
        random = rng.integers(FIELD_MIN, FIELD_MAX, size=shape, endpoint=True)
        cells[name] = np.where(rng.random(shape) < 0.75, extremes, random)
    for name in MEMORY_NAMES:
        extremes = rng.choice((MEMORY_MIN, MEMORY_MAX), size=shape)
        random = rng.integers(MEMORY_MIN, MEMORY_MAX, size=shape, endpoint=True)
        cells[name] = np.where(rng.random(shape) < 0.75, extremes, random)
    for name in PARAMETER_NAMES:
        random = rng.integers(0, PARAMETER_MAX, size=shape, endpoint=True)
        cells[name] = np.where(rng.random(shape) < 0.5, PARAMETER_MAX, random)
    config = {
        "a0": COEFFICIENT_MAX, "a1": COEFFICIENT_MIN, "a2": 1 << 16,
        "b0": COEFFICIENT_MAX, "b1": COEFFICIENT_MIN, "b2": -(1 << 16) - 1,
        "dt": PARAMETER_MAX,
        "e_vx": 0, "e_vz": 0, "e_txx": 0, "e_tzz": 0, "e_txz": 0, "e_r": 0,
        "q_v": 0, "q_s": 0, "q_r": 0,
        "bnd_f": 1,
    }
    return complete(config), cells


def tie_strip(rng, rows, sign):
    """Small values with shifts of 1 to 4 so that ties are frequent.

    With dt = 3 * 2^13 every odd buoyancy or modulus gives a tie in its
    coefficient, and so does an odd modulus against a relaxation strength of
    an odd multiple of 2^13. a_l = +-2^16 with b_l = -2^17 makes the memory
    variable recursion a tie for every odd old value.
    """
    cells = zero_cells(rows)
    shape = (rows, COLUMNS)
    for name in FIELD_NAMES:
        cells[name] = rng.integers(-600, 600, size=shape, endpoint=True)
    for name in MEMORY_NAMES:
        cells[name] = rng.integers(-3000, 3000, size=shape, endpoint=True)
    cells["bx"] = 2 * rng.integers(0, 7, size=shape, endpoint=True) + 1
    cells["bz"] = 2 * rng.integers(0, 7, size=shape, endpoint=True) + 1
    cells["pm"] = 2 * rng.integers(0, 7, size=shape, endpoint=True) + 1
    cells["sm"] = 2 * rng.integers(0, 3, size=shape, endpoint=True) + 1
    cells["tp"] = (1 << 13) * rng.choice((1, 3), size=shape)
    cells["ts"] = (1 << 13) * rng.choice((1, 3), size=shape)
    config = {
        "a0": sign * (1 << 16), "a1": -sign * (1 << 16), "a2": 1 << 16,
        "b0": COEFFICIENT_MIN, "b1": COEFFICIENT_MIN, "b2": COEFFICIENT_MIN,
        "dt": 3 << 13,
        "e_vx": 0, "e_vz": 0, "e_txx": 1, "e_tzz": 1, "e_txz": 1, "e_r": 0,
        "q_v": 3, "q_s": 2, "q_r": 4,
    }
    return complete(config), cells


# Each of these scale sets drives some derived shifts past an end of their
# range (section 2.4); together they reach both ends of every shift that
# can be clamped.
CLAMP_SCALES = (
    {"e_vx": -32, "e_vz": 31, "e_txx": -32, "e_tzz": 31, "e_txz": 0, "e_r": 31,
     "q_v": 0, "q_s": 63, "q_r": 0},
    {"e_vx": 31, "e_vz": -32, "e_txx": 31, "e_tzz": -32, "e_txz": 0, "e_r": -32,
     "q_v": 63, "q_s": 0, "q_r": 63},
    {"e_vx": -32, "e_vz": -32, "e_txx": 31, "e_tzz": -32, "e_txz": 31, "e_r": 0,
     "q_v": 0, "q_s": 63, "q_r": 63},
    {"e_vx": 31, "e_vz": 31, "e_txx": -32, "e_tzz": 31, "e_txz": -32, "e_r": -32,
     "q_v": 63, "q_s": 0, "q_r": 0},
)


# Scale sets whose derived shifts pass the upper limit by more than the
# field holds (k of 64 and more, s and u of 32 and more), so a missing clamp
# gives a small shift instead of the limit.
WRAP_SCALES = (
    {"e_vx": -20, "e_vz": -20, "e_txx": 0, "e_tzz": 1, "e_txz": -5, "e_r": -32,
     "q_v": 40, "q_s": 63, "q_r": 30},
    {"e_vx": -20, "e_vz": 15, "e_txx": -20, "e_tzz": -20, "e_txz": 15, "e_r": -32,
     "q_v": 55, "q_s": 60, "q_r": 63},
)


def relaxation_strip(rng, rows, depth):
    """Memory-variable sums that pass through unchanged, built for rounding.

    With a_l = 2^17 - 1 and b_l = 0 every memory variable keeps its value, so
    the sum narrowed by u is set here. Every sum is -(2^(u-1) - 2^j): the
    half bit and bit j are the only ones set below the quotient, which rounds
    to zero only when bit j is seen. j steps along the rows and columns.
    """
    config = plausible_config(rng, 0, (0, 0, 0, 0))
    e_r = min(config["e_txx"], config["e_tzz"], config["e_txz"]) - depth
    config.update({"e_r": e_r, "q_r": STRAIN_SHIFT + max(config["e_vx"], config["e_vz"]) - e_r})
    for mechanism in range(3):
        config[f"a{mechanism}"] = COEFFICIENT_MAX
        config[f"b{mechanism}"] = 0
    cells = plausible_cells(rng, rows, 1 / 4)
    shape = (rows, COLUMNS)
    position = np.arange(rows)[:, None] + np.arange(COLUMNS)[None, :]
    shifts = model.derived_shifts(config)
    for offset, component in enumerate(("xx", "zz", "xz")):
        u = shifts[f"u_{component}"]
        bit = (position + 3 * offset) % (u - 1)
        total = (1 << bit) - (1 << (u - 1))
        first = rng.integers(-6000, 6000, size=shape, endpoint=True)
        second = rng.integers(-6000, 6000, size=shape, endpoint=True)
        cells[f"r{component}0"] = total - first - second
        cells[f"r{component}1"] = first
        cells[f"r{component}2"] = second
    return config, cells


def corner_strips():
    rng = np.random.default_rng(303)
    strips = []

    config, cells = saturation_strip(rng, 6)
    strips.append((config, cells))
    config, cells = saturation_strip(rng, 3)
    config.update({"a0": COEFFICIENT_MIN, "a1": COEFFICIENT_MAX, "b0": COEFFICIENT_MIN,
                   "b1": COEFFICIENT_MAX, "bnd_f": 0, "bnd_e": 1})
    strips.append((config, cells))

    for sign in (1, -1):
        strips.append(tie_strip(rng, 8, sign))

    for number, scales in enumerate(CLAMP_SCALES):
        config = plausible_config(rng, 0, boundary_bits(1 << number))
        config.update(scales)
        strips.append((config, plausible_cells(rng, 4, 1 / 4)))

    # zero and maximum parameters and constants
    config = plausible_config(rng, 5, (0, 0, 0, 1))
    config.update({"dt": PARAMETER_MAX, "a0": COEFFICIENT_MAX, "a1": COEFFICIENT_MIN, "a2": 0,
                   "b0": 0, "b1": COEFFICIENT_MAX, "b2": COEFFICIENT_MIN})
    cells = plausible_cells(rng, 5, 1 / 8)
    choice = rng.integers(0, 3, size=(5, COLUMNS))
    for name in PARAMETER_NAMES:
        cells[name] = np.where(choice == 0, 0, np.where(choice == 1, PARAMETER_MAX, cells[name]))
    strips.append((config, cells))

    config = plausible_config(rng, 0, (0, 0, 0, 0))
    config.update({"dt": 0, "q_v": 0, "q_s": 0})
    strips.append((config, plausible_cells(rng, 4, 1 / 8)))

    config = plausible_config(rng, 1, (1, 1, 1, 1))
    strips.append((config, plausible_cells(rng, 1, 1 / 4)))

    for scales in WRAP_SCALES:
        config = plausible_config(rng, 0, (0, 0, 0, 0))
        config.update(scales)
        strips.append((config, plausible_cells(rng, 6, 1 / 4)))

    for depth in (7, 12):
        strips.append(relaxation_strip(rng, 8, depth))
    return strips


def corners_case():
    beats = []
    for config, cells in corner_strips():
        beats.append(configuration_beat(config))
        beats += strip_beats(cells)
    return beats


def midpacket_case():
    rng = np.random.default_rng(404)
    first = plausible_config(rng, 6, (1, 0, 0, 0))
    second = plausible_config(rng, 4, (0, 1, 1, 0))
    third = plausible_config(rng, 0, (0, 0, 0, 1))
    beats = [configuration_beat(first)]
    beats += insert(strip_beats(plausible_cells(rng, 6, 1 / 4)),
                    2 * BEATS_PER_ROW + 3, [configuration_beat(second)])
    beats += insert(strip_beats(plausible_cells(rng, 4, 1 / 4)),
                    2 * BEATS_PER_ROW, [configuration_beat(third)])
    beats += strip_beats(plausible_cells(rng, 5, 1 / 4))
    return beats


def malformed_case():
    rng = np.random.default_rng(505)
    beats = []

    # data before any configuration
    beats += strip_beats(plausible_cells(rng, 2, 1 / 4))
    beats.append(configuration_beat(plausible_config(rng, 0, (0, 0, 1, 1))))
    beats += strip_beats(plausible_cells(rng, 4, 1 / 4))

    # configuration beats up to one with tlast, all dropped
    for last in (0, 0, 1):
        beats.append(configuration_beat(plausible_config(rng, 2, (1, 1, 0, 0)), last))
    beats += strip_beats(plausible_cells(rng, 4, 1 / 4))

    # strip shorter than rows
    beats.append(configuration_beat(plausible_config(rng, 6, (0, 0, 0, 1))))
    beats += strip_beats(plausible_cells(rng, 4, 1 / 4))
    beats += strip_beats(plausible_cells(rng, 6, 1 / 4))

    # strip longer than rows
    beats.append(configuration_beat(plausible_config(rng, 3, (0, 1, 0, 1))))
    beats += strip_beats(plausible_cells(rng, 5, 1 / 4))
    beats += strip_beats(plausible_cells(rng, 3, 1 / 4))

    # partial last rows
    beats.append(configuration_beat(plausible_config(rng, 0, (1, 0, 0, 1))))
    beats += strip_beats(plausible_cells(rng, 4, 1 / 4), 3 * BEATS_PER_ROW + 5)
    beats += strip_beats(plausible_cells(rng, 3, 1 / 4), 2 * BEATS_PER_ROW + 1)
    beats += strip_beats(plausible_cells(rng, 3, 1 / 4))
    return beats


def rowend_case():
    rng = np.random.default_rng(606)
    beats = [configuration_beat(plausible_config(rng, 8))]
    for column in (2, 3, 4, 5):
        cells = plausible_cells(rng, 8, 1 / 4)
        for name in FIELD_NAMES + MEMORY_NAMES:
            cells[name][:, np.arange(COLUMNS) != column] = 0
        beats += strip_beats(cells)
    return beats


def sets_case():
    rng = np.random.default_rng(707)
    beats = []
    for rows, boundary in ((12, (1, 0, 1, 0)), (8, (0, 1, 0, 1)), (8, (1, 1, 1, 1))):
        beats.append(configuration_beat(plausible_config(rng, rows, boundary)))
        beats += strip_beats(plausible_cells(rng, rows, 1 / 4))
    return beats


def pause_case():
    rng = np.random.default_rng(808)
    beats = []
    for boundary in ((0, 0, 1, 1), (1, 1, 0, 0)):
        beats.append(configuration_beat(plausible_config(rng, 16, boundary)))
        beats += strip_beats(plausible_cells(rng, 16, 1 / 4))
    return beats


def after_reset_case():
    rng = np.random.default_rng(909)
    beats = []
    for rows, boundary in ((3, (0, 1, 1, 0)), (5, (1, 0, 0, 1))):
        beats.append(configuration_beat(plausible_config(rng, 0, boundary)))
        beats += strip_beats(plausible_cells(rng, rows, 1 / 4))
    return beats


CASES = {
    "workload":    workload_case,
    "random":      random_case,
    "corners":     corners_case,
    "midpacket":   midpacket_case,
    "malformed":   malformed_case,
    "rowend":      rowend_case,
    "sets":        sets_case,
    "pause":       pause_case,
    "after_reset": after_reset_case,
}


# -----------------------------------------------------------------------------
# 12-wide cases

NARROW_COLUMNS = 12
NARROW_SUFFIX = f"_c{NARROW_COLUMNS}"


def rowend_narrow_case():
    """Single-column strips on both turns of a 12-wide strip (3 to 4 east, 7 to 8 west)."""
    rng = np.random.default_rng(616)
    beats = [configuration_beat(plausible_config(rng, 8))]
    for column in range(2, 10):
        cells = plausible_cells(rng, 8, 1 / 4)
        for name in FIELD_NAMES + MEMORY_NAMES:
            cells[name][:, np.arange(COLUMNS) != column] = 0
        beats += strip_beats(cells)
    return beats


NARROW_CASES = {f"{name}{NARROW_SUFFIX}": case for name, case in CASES.items()}
NARROW_CASES[f"rowend{NARROW_SUFFIX}"] = rowend_narrow_case
CASES.update(NARROW_CASES)


def set_columns(name):
    """Strip width of the named case.

    The case builders and expected() read COLUMNS and BEATS_PER_ROW as module
    globals, so both are set before each case is built and checked.
    """
    global COLUMNS, BEATS_PER_ROW
    COLUMNS = NARROW_COLUMNS if name in NARROW_CASES else model.TILE_COUNT
    BEATS_PER_ROW = COLUMNS // 2


# -----------------------------------------------------------------------------
# Writing

def expected(beats):
    tally = model.Tally()
    output, open_strip = model.run_stream(beats, COLUMNS, tally)
    if open_strip is not None:
        raise RuntimeError("case ends inside a strip")
    return output, tally


def write_case(directory, name, beats):
    output, tally = expected(beats)
    model.write_lines(directory / f"{name}.in.hex",
                      [model.input_line(*beat) for beat in beats])
    model.write_lines(directory / f"{name}.out.hex",
                      [model.output_line(*beat) for beat in output])
    model.write_lines(directory / f"{name}.len.hex",
                      [f"{len(beats):08x}", f"{len(output):08x}"])
    return output, tally


def main():
    default = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser = argparse.ArgumentParser(description="Write the gunma-vep test cases.")
    parser.add_argument("--directory", type=pathlib.Path, default=default)
    parser.add_argument("cases", nargs="*", metavar="case", help=", ".join(CASES))
    arguments = parser.parse_args()
    for name in arguments.cases:
        if name not in CASES:
            parser.error(f"unknown case {name}")

    arguments.directory.mkdir(parents=True, exist_ok=True)
    print(f"{'case':12s} {'in':>6s} {'out':>6s} {'strips':>6s} {'ties':>7s} {'saturated':>9s}")
    for name in arguments.cases or CASES:
        set_columns(name)
        beats = CASES[name]()
        output, tally = write_case(arguments.directory, name, beats)
        strips = sum(last for last, _ in output)
        print(f"{name:12s} {len(beats):6d} {len(output):6d} {strips:6d} "
              f"{tally.ties():7d} {tally.saturations():9d}")


if __name__ == "__main__":
    main()
