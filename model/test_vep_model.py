#!/usr/bin/env python3
# =============================================================================
# test_vep_model.py : self-checks of the reference model
# =============================================================================

import pathlib
import sys
import unittest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import vep_cases as cases  # noqa: E402
import vep_model as model  # noqa: E402

COLUMNS = model.TILE_COUNT

# Coefficients are never negative. Sums narrowed with s = 0 have no ties,
# and a sum of three memory variables cannot leave 24 bits.
COEFFICIENTS = {"cvx", "cvz", "cp", "cs", "rp", "rs"}
SUMS = {"ox", "oz", "vx", "vz", "div", "exz", "txx", "tzz", "txz"}
RELAXATIONS = {"mxx", "mzz", "mxz"}


def configuration(**values):
    return dict.fromkeys(model.CONFIG_NAMES, 0) | values


def single_cell_strip():
    cells = cases.zero_cells(1)
    values = {
        "vx": 1000, "vz": -2000, "txx": 160, "tzz": -96, "txz": 32,
        "rxx0": 100, "rxx1": -7, "rxx2": 0,
        "rzz0": -50, "rzz1": 8, "rzz2": 3,
        "rxz0": 1, "rxz1": 0, "rxz2": -4,
        "bx": 3, "bz": 5, "pm": 7, "sm": 2, "tp": 1 << 14, "ts": 1 << 14,
    }
    for name, value in values.items():
        cells[name][0, 5] = value
    config = configuration(a0=1 << 16, a1=-(1 << 15), a2=3 << 15,
                           b0=1 << 16, b1=-(1 << 16), b2=1 << 15,
                           dt=1 << 14, e_r=-1, q_v=8, q_s=8, q_r=10)
    return config, cells


def scalar_strip(config, cells):
    """Cell-by-cell form of the update equations, for cross-checking."""
    rows, columns = cells["vx"].shape
    shift = model.derived_shifts(config)
    nrs = model.nrs

    def held(k, i):
        return ((config["bnd_w"] and i == 0) or (config["bnd_e"] and i == columns - 1)
                or (config["bnd_f"] and k == 0) or (config["bnd_l"] and k == rows - 1))

    def reader(table):
        return lambda k, i: int(table[k][i]) if 0 <= k < rows and 0 <= i < columns else 0

    def d(f, k, i, dk, di, start):
        return model.difference(*(f(k + dk * (start + n), i + di * (start + n)) for n in range(4)))

    old = {name: reader(cells[name]) for name in model.CELL_NAMES}
    vx = [[0] * columns for _ in range(rows)]
    vz = [[0] * columns for _ in range(rows)]
    for k in range(rows):
        for i in range(columns):
            cvx = nrs(old["bx"](k, i) * config["dt"], 14, 18)
            cvz = nrs(old["bz"](k, i) * config["dt"], 14, 18)
            ox = nrs(nrs(d(old["txx"], k, i, 0, 1, -1), shift["s_x_txx"], 24)
                     + nrs(d(old["txz"], k, i, 1, 0, -2), shift["s_x_txz"], 24), 0, 24)
            oz = nrs(nrs(d(old["txz"], k, i, 0, 1, -2), shift["s_z_txz"], 24)
                     + nrs(d(old["tzz"], k, i, 1, 0, -1), shift["s_z_tzz"], 24), 0, 24)
            vx[k][i] = nrs(old["vx"](k, i) + nrs(cvx * ox, shift["k_vx"], 24), 0, 24)
            vz[k][i] = nrs(old["vz"](k, i) + nrs(cvz * oz, shift["k_vz"], 24), 0, 24)
            if held(k, i):
                vx[k][i] = old["vx"](k, i)
                vz[k][i] = old["vz"](k, i)

    new_vx = reader(vx)
    new_vz = reader(vz)
    result = {name: np.zeros((rows, columns), dtype=np.int64) for name in model.RESULT_NAMES}
    for k in range(rows):
        for i in range(columns):
            if held(k, i):
                for name in model.RESULT_NAMES:
                    result[name][k, i] = old[name](k, i)
                continue
            pm, sm = old["pm"](k, i), old["sm"](k, i)
            cp = nrs(pm * config["dt"], 14, 18)
            cs = nrs(sm * config["dt"], 14, 18)
            rp = nrs(pm * old["tp"](k, i), 14, 18)
            rs = nrs(sm * old["ts"](k, i), 14, 18)
            exx = nrs(d(new_vx, k, i, 0, 1, -2), shift["s_vx"], 24)
            ezz = nrs(d(new_vz, k, i, 1, 0, -2), shift["s_vz"], 24)
            div = nrs(exx + ezz, 0, 24)
            exz = nrs(nrs(d(new_vx, k, i, 1, 0, -1), shift["s_vx"], 24)
                      + nrs(d(new_vz, k, i, 0, 1, -1), shift["s_vz"], 24), 0, 24)
            theta = {"xx": rp * div - 2 * rs * ezz, "zz": rp * div - 2 * rs * exx, "xz": rs * exz}
            elastic = {"xx": (cp * div - 2 * cs * ezz, "k_xx"),
                       "zz": (cp * div - 2 * cs * exx, "k_zz"),
                       "xz": (cs * exz, "k_xz")}
            result["vx"][k, i] = vx[k][i]
            result["vz"][k, i] = vz[k][i]
            for component in ("xx", "zz", "xz"):
                strain = nrs(theta[component], shift["k_th"], 24)
                total = 0
                for mechanism in range(3):
                    name = f"r{component}{mechanism}"
                    value = nrs(config[f"a{mechanism}"] * old[name](k, i)
                                + config[f"b{mechanism}"] * strain, 17, 16)
                    result[name][k, i] = value
                    total += value
                increment, key = elastic[component]
                stress = old[f"t{component}"](k, i) + nrs(increment, shift[key], 24)
                stress += nrs(total, shift[f"u_{component}"], 24)
                result[f"t{component}"][k, i] = nrs(stress, 0, 24)
    return result


class NarrowingTest(unittest.TestCase):

    def test_ties_away_from_zero(self):
        self.assertEqual(model.nrs(3, 1, 24), 2)
        self.assertEqual(model.nrs(-3, 1, 24), -2)
        self.assertEqual(model.nrs(8, 4, 24), 1)
        self.assertEqual(model.nrs(-8, 4, 24), -1)
        self.assertEqual(model.nrs(7, 4, 24), 0)
        self.assertEqual(model.nrs(-7, 4, 24), 0)
        self.assertEqual(model.nrs(-9, 4, 24), -1)
        self.assertEqual(model.nrs(3 << 16, 17, 16), 2)
        self.assertEqual(model.nrs(-3 << 16, 17, 16), -2)

    def test_saturation(self):
        self.assertEqual(model.nrs(1 << 23, 0, 24), (1 << 23) - 1)
        self.assertEqual(model.nrs(-(1 << 23) - 1, 0, 24), -(1 << 23))
        self.assertEqual(model.nrs((1 << 24) - 1, 1, 24), (1 << 23) - 1)
        self.assertEqual(model.nrs(-(1 << 24) - 1, 1, 24), -(1 << 23))
        self.assertEqual(model.nrs(-(1 << 24), 1, 24), -(1 << 23))
        self.assertEqual(model.nrs(1 << 40, 14, 18), (1 << 17) - 1)

    def test_arrays_match_integers(self):
        rng = np.random.default_rng(1)
        x = rng.integers(-(1 << 44), 1 << 44, size=2000)
        for s in (0, 1, 4, 17, 31, 47):
            expected = [model.nrs(int(value), s, 24) for value in x]
            self.assertEqual(model.nrs(x, s, 24).tolist(), expected)


class StripTest(unittest.TestCase):

    def test_zero_strip_stays_zero(self):
        rng = np.random.default_rng(2)
        cells = cases.zero_cells(6)
        cases.plausible_parameters(rng, cells)
        config = cases.plausible_config(rng)
        result = model.compute_strip(config, cells)
        for name in model.RESULT_NAMES:
            self.assertFalse(result[name].any(), name)

    def test_held_boundary_keeps_values(self):
        rng = np.random.default_rng(3)
        cells = cases.plausible_cells(rng, 5, 1 / 4)
        config = cases.plausible_config(rng, 0, (1, 1, 1, 1))
        result = model.compute_strip(config, cells)
        edge = model.held_cells(config, 5, COLUMNS)
        self.assertEqual(int(edge.sum()), 2 * 5 + 2 * (COLUMNS - 2))
        for name in model.RESULT_NAMES:
            np.testing.assert_array_equal(result[name][edge], cells[name][edge])
            self.assertTrue((result[name][~edge] != cells[name][~edge]).any(), name)

    def test_single_cell_by_hand(self):
        # Worked by hand: ox = -270 + 54, oz = 54 + 162, exx = 1682,
        # ezz = -3368, div = -1686, exz = 1686, k_th = 9, thxx = 3,
        # thzz = -36, thxz = 7, elxx = 7, elzz = -72, elxz = 13. The
        # neighbours have zero coefficients, so they stay zero.
        config, cells = single_cell_strip()
        result = model.compute_strip(config, cells)
        expected = {
            "vx": 997, "vz": -1996, "txx": 194, "tzz": -185, "txz": 44,
            "rxx0": 52, "rxx1": 0, "rxx2": 1,
            "rzz0": -43, "rzz1": 16, "rzz2": -7,
            "rxz0": 4, "rxz1": -4, "rxz2": -1,
        }
        for name, value in expected.items():
            self.assertEqual(int(result[name][0, 5]), value, name)
            others = np.delete(result[name][0], 5)
            self.assertFalse(others.any(), name)

    def test_cell_by_cell_form(self):
        rng = np.random.default_rng(4)
        for number in range(4):
            rows = int(rng.integers(1, 7))
            cells = cases.plausible_cells(rng, rows, 1 / 2)
            config = cases.plausible_config(rng, 0, cases.boundary_bits(number * 5))
            fast = model.compute_strip(config, cells)
            slow = scalar_strip(config, cells)
            for name in model.RESULT_NAMES:
                np.testing.assert_array_equal(fast[name], slow[name], name)
        for config, cells in cases.corner_strips():
            fast = model.compute_strip(config, cells)
            slow = scalar_strip(config, cells)
            for name in model.RESULT_NAMES:
                np.testing.assert_array_equal(fast[name], slow[name], name)


class StreamTest(unittest.TestCase):

    def strip(self, rows, beat_count=None):
        cells = cases.zero_cells(rows)
        cells["vx"][:] = np.arange(rows * COLUMNS).reshape(rows, COLUMNS) + 1
        return cases.strip_beats(cells, beat_count)

    def test_malformed_input(self):
        first = configuration(rows=2, e_vx=1)
        second = configuration(rows=0, e_vx=2)
        dropped = configuration(rows=5, e_vx=3)
        beats = self.strip(2)
        beats += [cases.configuration_beat(first)]
        beats += self.strip(3)
        beats += [cases.configuration_beat(dropped, 0), cases.configuration_beat(dropped, 1)]
        beats += cases.insert(self.strip(2, 12), 4, [cases.configuration_beat(second)])
        beats += self.strip(1)
        strips, open_strip = model.parse_stream(beats)
        self.assertIsNone(open_strip)
        self.assertEqual([len(strip.rows) for strip in strips], [2, 2, 1])
        self.assertEqual([strip.config["e_vx"] for strip in strips], [1, 1, 2])
        partial = strips[1].cells()["vx"]
        self.assertEqual(partial[1, :8].tolist(), list(range(17, 25)))
        self.assertFalse(partial[1, 8:].any())

    def test_output_framing(self):
        config, cells = single_cell_strip()
        beats = [cases.configuration_beat(config)] + cases.strip_beats(cells)
        output, _ = model.run_stream(beats)
        self.assertEqual([last for last, _ in output], [0] * 7 + [1])
        word = output[2][1] >> model.RESULT_BITS
        self.assertEqual(model.unpack(word, model.RESULT_LAYOUT)["txx"], 194)
        self.assertEqual(output[2][1] >> 2 * model.RESULT_BITS, 0)


class CaseTest(unittest.TestCase):

    def test_corners_cover_every_narrowing(self):
        _, tally = cases.expected(cases.corners_case())
        for name, counts in tally.counts.items():
            if name in COEFFICIENTS:
                kinds = ("tie+", "sat+")
            elif name in SUMS:
                kinds = ("sat+", "sat-")
            elif name in RELAXATIONS:
                kinds = ("tie+", "tie-")
            else:
                kinds = model.Tally.KINDS
            for kind in kinds:
                self.assertGreater(counts[kind], 0, f"{name} {kind}")

    def test_corners_clamp_every_shift(self):
        low = set()
        high = set()
        for scales in cases.CLAMP_SCALES:
            for name, value in model.unclamped_shifts(configuration(**scales)).items():
                if value < 0:
                    low.add(name)
                if value > model.SHIFT_LIMITS[name]:
                    high.add(name)
        self.assertEqual(high, set(model.SHIFT_LIMITS))
        self.assertEqual(low, {name for name in model.SHIFT_LIMITS if name[0] != "s"})

    def test_plausible_cases_do_not_saturate(self):
        for build in (cases.workload_case, cases.random_case):
            _, tally = cases.expected(build())
            self.assertEqual(tally.saturations(), 0, build.__name__)


if __name__ == "__main__":
    unittest.main()
