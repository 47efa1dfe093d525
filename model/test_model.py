# Reference model self-checks

import math
import os
import random
import sys
import tempfile
import traceback
from fractions import Fraction

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import mde_interp, mde_intra, mde_transform
from model.mde_interp import (STANDARD_ROW_BITS, STANDARD_SUM_BITS, STANDARD_TAPS, PatchPlanes,
                              check_width, clip_pixel, interpolate_pixel, offset_inside, standard_block,
                              standard_filters, standard_inside, standard_pixel)
from model.mde_model import (COST_MAX, DEFAULT_TABLE, INTER, CoreReset, Decision, Engine,
                             ColumnWord, LeftContext, Macroblock, Neighbors, Table, TableLoad,
                             decide_stream, intra_neighbors, macroblock_from_beats, mb_beats,
                             rate, ref_beats, saturate, se_bits)
from model.mde_satd import quadrant_sums, satd_4x4, satd_reference
from model.mde_stream import read_stream, synthetic_stream, write_stream
from model.mde_transform import reconstruct_residual

try:
    import pytest
    known_failure = pytest.mark.xfail(strict=True)
except ImportError:
    def known_failure(test):
        test.known_failure = True
        return test


def ramp_patch():
    return [[10 * column for column in range(24)] for _ in range(24)]


def random_patch(rng):
    return [[rng.randrange(256) for _ in range(24)] for _ in range(24)]


def flat_macroblock(**fields):
    values = dict(tag=0, mb_x=0, mb_y=0, frame_start=1, roi=0, qp=30, cand=[(0, 0), (0, 0)],
                  pixels=[[100] * 16 for _ in range(16)],
                  patches=[[[100] * 24 for _ in range(24)] for _ in range(2)])
    values.update(fields)
    return Macroblock(**values)


# Reconstruction

def test_transform_round_trip_qp0():
    # At qp 0 the reconstructed residual stays within 2 of the residual
    rng = random.Random(3)
    for index in range(200):
        if index % 2:
            residual = [[rng.choice((-255, 0, 255)) for _ in range(8)] for _ in range(8)]
        else:
            residual = [[rng.randint(-255, 255) for _ in range(8)] for _ in range(8)]
        result = reconstruct_residual(residual, 0)
        errors = [g - r for rr, gg in zip(residual, result) for r, g in zip(rr, gg)]
        assert -2 <= min(errors) and max(errors) <= 2, f"round trip error {errors} at qp 0"


def test_transform_constant_residual():
    # Pin the arithmetic on a hand-worked case (a 80, c 80, level 80, w 160, e 160, g 10)
    result = reconstruct_residual([[10] * 8 for _ in range(8)], 0)
    assert result == [[10] * 8 for _ in range(8)]


def test_transform_widths_at_extremes():
    for qp in range(64):
        for value in (255, -255):
            reconstruct_residual([[value] * 8 for _ in range(8)], qp)
        checker = [[255 if (x + y) % 2 else -255 for x in range(8)] for y in range(8)]
        reconstruct_residual(checker, qp)


def test_level_and_w_bounds():
    # Level and w grow with |c|, so each position's largest |c| gives their bounds
    row_sums = [sum(abs(t) for t in row) for row in mde_transform.T]
    a_bound = [(255 * total + 4) >> 3 for total in row_sums]
    largest_level = largest_w = 0
    for qp in range(64):
        for i in range(8):
            for j in range(8):
                c_bound = (row_sums[i] * a_bound[j] + 32) >> 6
                level = mde_transform.quantize_value(c_bound, i, j, qp)
                largest_level = max(largest_level, level)
                largest_w = max(largest_w, -mde_transform.dequantize_value(-level, qp))
    assert (max(a_bound), largest_level, largest_w) == (2040, 2040, 4145)


def inverse_bounds(qp):
    # Split w into c * 2^19 / (N[i] * N[k]) and an error, from c's rounding (under
    # 1 unit) and from the quantizer (found by going through every c)
    transform = mde_transform.T
    norm = mde_transform.NORM
    row_sums = [sum(abs(t) for t in row) for row in transform]
    a_bound = [(255 * total + 4) >> 3 for total in row_sums]
    error = [[None] * 8 for _ in range(8)]
    for i in range(8):
        for k in range(8):
            scale = norm[i] * norm[k]
            c_bound = (row_sums[i] * a_bound[k] + 32) >> 6
            worst = max(abs(mde_transform.dequantize_value(
                mde_transform.quantize_value(c, i, k, qp), qp) * scale - c * (1 << 19))
                for c in range(-c_bound, c_bound + 1))
            error[i][k] = Fraction(worst + (1 << 19), scale)

    # The exact part of e is (128 / N[i]) * (T R)[i][j] and that of g is R
    row_error = [[sum(abs(transform[m][j]) * error[i][m] for m in range(8)) for j in range(8)]
                 for i in range(8)]
    e_bound = max((Fraction(1024 * 255 * row_sums[i], norm[i]) + row_error[i][j] + 4) / 8
                  for i in range(8) for j in range(8))
    g_error = max(sum(abs(transform[k][i]) * (row_error[k][j] / 8 + Fraction(1, 2))
                      for k in range(8)) / 128 + 1 for i in range(8) for j in range(8))
    return math.floor(e_bound), math.floor(g_error)


def test_e_and_g_bounds():
    e_bound, g_error = inverse_bounds(63)
    assert (e_bound, 255 + g_error) == (6443, 1311)
    assert e_bound < 1 << (mde_transform.E_BITS - 1)
    assert 255 + g_error < 1 << (mde_transform.G_BITS - 1)
    assert inverse_bounds(0) == (4104, 13)


def test_quant_factors():
    qf = mde_transform.QF
    values = [value for table in qf for row in table for value in row]
    assert (min(values), max(values)) == (1111, 2748)

    # 2^44 / (512 * 512 * 32768) = 2048 and 2^44 / (442 * 442 * 32768) = 2748.05
    assert qf[0][0][0] == 2048 and qf[0][1][1] == 2748 and qf[0][5][3] == 2748
    # 2^44 / (512 * 512 * 60424) = 1110.62 and 2^44 / (442 * 442 * 36061) = 2497.10
    assert qf[7][0][0] == 1111 and qf[1][1][1] == 2497 and qf[63][1][1] == 1490
    for qp in range(64):
        for i in range(8):
            for j in range(8):
                assert qf[qp][i][j] == qf[qp % 8][i % 4][j % 4]


# c, position, qp and level, each worked by hand from the factors
QUANTIZATION_CASES = (
    (5, 1, 1, 0, 7),           # (5 * 2748 + 682) >> 11 = 14422 >> 11
    (7, 0, 2, 13, 2),          # (7 * 1465 + 1365) >> 12 = 11620 >> 12
    (-2040, 1, 1, 63, -11),    # (2040 * 1490 + 87381) >> 18 = 3126981 >> 18
    (149, 1, 1, 1, 181),       # (149 * 2497 + 682) >> 11 = (182 * 2048 - 1) >> 11
    (1303, 1, 1, 1, 1589),     # (1303 * 2497 + 682) >> 11 = (1589 * 2048 + 1) >> 11
    (103, 1, 2, 0, 132),       # (103 * 2618 + 682) >> 11 = (132 * 2048) >> 11
)


def check_quantizer(quantize_value):
    for c, i, j, qp, expected in QUANTIZATION_CASES:
        result = quantize_value(c, i, j, qp)
        assert result == expected, f"c {c} at ({i}, {j}) and qp {qp} gives level {result}, not {expected}"


def test_quantization_hand_values():
    check_quantizer(mde_transform.quantize_value)


def test_quantization_check_catches_errors():
    def quantizer(offset):
        def quantize_value(c, i, j, qp):
            shift = mde_transform.quant_shift(qp)
            rounding = offset((1 << shift) // 3, shift)
            magnitude = (abs(c) * mde_transform.QF[qp][i][j] + rounding) >> shift
            return -magnitude if c < 0 else magnitude
        return quantize_value

    wrong = {"f = 0": lambda f, shift: 0, "f = 2^(shift-1)": lambda f, shift: 1 << (shift - 1),
             "f + 1": lambda f, shift: f + 1, "f - 1": lambda f, shift: f - 1}
    check_quantizer(quantizer(lambda f, shift: f))
    for name, offset in wrong.items():
        try:
            check_quantizer(quantizer(offset))
        except AssertionError as error:
            print(f"  caught {name}: {error}")
        else:
            raise RuntimeError(f"rounding constant {name} was not caught")


# Level, qp and w, each worked by hand from the tables
DEQUANTIZATION_CASES = (
    (5, 0, 10),        # (5 * 32768 + 8192) >> 14 = 172032 >> 14
    (-5, 0, -10),      # -155648 >> 14
    (2, 16, 16),       # (2 * 65535 + 4096) >> 13 = 135166 >> 13
    (3, 17, 26),       # (3 * 35734 + 2048) >> 12 = 109250 >> 12
    (-7, 41, -489),    # (-7 * 35744 + 256) >> 9 = -249952 >> 9
    (1, 63, 470),      # (60099 + 64) >> 7 = 60163 >> 7
    (-1, 63, -470),    # -60035 >> 7
    (8, 41, 559),      # (8 * 35744 + 256) >> 9 = 286208 >> 9, a tie
    (-8, 41, -558),    # -285696 >> 9, a tie
)


def check_dequantizer(dequantize_value):
    for level, qp, expected in DEQUANTIZATION_CASES:
        result = dequantize_value(level, qp)
        assert result == expected, f"level {level} at qp {qp} gives w {result}, not {expected}"


def check_dequantization_table():
    # Every step lies within 1.5% of 2^(1 + qp / 8)
    for qp in range(64):
        step = mde_transform.DM[qp] / (1 << mde_transform.DS[qp])
        assert abs(step / 2 ** (1 + qp / 8) - 1) < 0.015, f"DM or DS wrong at qp {qp}"


def test_dequantization_hand_values():
    check_dequantizer(mde_transform.dequantize_value)
    check_dequantization_table()


def test_dequantization_checks_catch_errors():
    def no_rounding(level, qp):
        return (level * mde_transform.DM[qp]) >> mde_transform.DS[qp]

    def wide_rounding(level, qp):
        return (level * mde_transform.DM[qp] + (1 << mde_transform.DS[qp])) >> mde_transform.DS[qp]

    def short_rounding(level, qp):
        rounding = (1 << (mde_transform.DS[qp] - 1)) - 1
        return (level * mde_transform.DM[qp] + rounding) >> mde_transform.DS[qp]

    # Swap in one wrong multiplier at a time and expect each check to stop on it
    saved = mde_transform.DM
    bad_inputs = [(lambda: check_dequantizer(mde_transform.dequantize_value), 63, 60090),
                  (check_dequantization_table, 20, 64341)]
    try:
        for check, qp, wrong in bad_inputs:
            mde_transform.DM = saved[:qp] + (wrong,) + saved[qp + 1:]
            try:
                check()
            except AssertionError as error:
                print(f"  caught DM[{qp}] = {wrong}: {error}")
            else:
                raise RuntimeError(f"DM[{qp}] = {wrong} was not caught")
    finally:
        mde_transform.DM = saved

    for function in (no_rounding, wide_rounding, short_rounding):
        try:
            check_dequantizer(function)
        except AssertionError as error:
            print(f"  caught {function.__name__}: {error}")
        else:
            raise RuntimeError(f"{function.__name__} was not caught")


def test_qp_range():
    # Every qp up to 63 is used as it stands
    rng = random.Random(5)
    residual = [[rng.randint(-255, 255) for _ in range(8)] for _ in range(8)]
    assert reconstruct_residual(residual, 63) != reconstruct_residual(residual, 51)
    decision = decide_stream([flat_macroblock(qp=60)])[0]
    assert decision.qp == 60
    try:
        reconstruct_residual(residual, 64)
    except ValueError:
        pass
    else:
        raise AssertionError("qp 64 was accepted")


# Costs

def test_cost_width():
    assert saturate(1234) == 1234
    try:
        saturate(COST_MAX)
    except ValueError:
        pass
    else:
        raise AssertionError("a cost of all ones was accepted")
    assert rate(20, 3) == 3
    assert rate(8, 1) == 0
    assert rate(255, 50) == 796


def test_exp_golomb_lengths():
    expected = {0: 1, 1: 3, -1: 3, 2: 5, -2: 5, 3: 5, -3: 5, 4: 7, -4: 7, 7: 7, 8: 9, -8: 9,
                15: 9, 16: 11, -2067: 25}
    for value, length in expected.items():
        assert se_bits(value) == length, f"se({value})"


def test_satd_matches_matrix_form():
    rng = random.Random(7)
    for _ in range(50):
        orig = [[rng.randrange(256) for _ in range(4)] for _ in range(4)]
        pred = [[rng.randrange(256) for _ in range(4)] for _ in range(4)]
        assert satd_4x4(orig, pred) == satd_reference(orig, pred, 0, 0)
    white = [[255] * 4 for _ in range(4)]
    black = [[0] * 4 for _ in range(4)]
    assert satd_4x4(white, black) == 16 * 255


# Interpolation

def test_interpolation_fraction_zero_is_patch_pixel():
    rng = random.Random(11)
    patch = random_patch(rng)
    planes = PatchPlanes(patch)
    for dy in (-12, -8, -4, 0, 4, 8):
        for dx in (-12, -4, 0, 8):
            block = planes.block(dx, dy)
            for y in range(16):
                for x in range(16):
                    assert block[y][x] == patch[y + 4 + dy // 4][x + 4 + dx // 4]


def test_interpolation_hand_values():
    # A ramp of 10 per column gives 43, 45 and 48 a quarter, half and three quarters past 40
    planes = PatchPlanes(ramp_patch())
    assert planes.block(0, 0)[0][0] == 40
    assert planes.block(1, 0)[0][0] == 43
    assert planes.block(2, 0)[0][0] == 45
    assert planes.block(3, 0)[0][0] == 48
    assert planes.block(0, 2)[0][0] == 40


def test_interpolation_planes_match_formula():
    rng = random.Random(13)
    patch = random_patch(rng)
    planes = PatchPlanes(patch)
    for dx, dy in ((-12, -12), (11, 11), (-11, 5), (3, -7), (6, 2), (-1, -1)):
        block = planes.block(dx, dy)
        for y in range(0, 16, 3):
            for x in range(0, 16, 3):
                assert block[y][x] == interpolate_pixel(patch, y, x, dx, dy)


def test_fast_path_matches_formula():
    rng = random.Random(19)
    patch = random_patch(rng)
    pixels = [[rng.randrange(256) for _ in range(16)] for _ in range(16)]
    planes = PatchPlanes(patch)
    for dx, dy in ((0, 0), (-2, 2), (5, -3), (-12, 11)):
        slow = [[interpolate_pixel(patch, y, x, dx, dy) for x in range(16)] for y in range(16)]
        assert planes.block(dx, dy) == slow
        expected = [sum(satd_reference(pixels, slow, top + y, left + x)
                        for y in (0, 4) for x in (0, 4))
                    for top, left in ((0, 0), (0, 8), (8, 0), (8, 8))]
        assert list(quadrant_sums(pixels, slow)) == expected


def test_patch_inside_rule():
    assert offset_inside(-12, 0) and offset_inside(0, -12)
    assert offset_inside(11, 0) and offset_inside(0, 11)
    assert not offset_inside(-13, 0) and not offset_inside(0, -13)
    assert not offset_inside(12, 0) and not offset_inside(0, 12)

    # Check the outermost tap columns of pixel 0 at -12 and pixel 15 at 11
    assert (4 * 4 - 12) // 4 - 1 == 0
    assert (4 * 19 + 11) // 4 + 2 == 23
    planes = PatchPlanes(random_patch(random.Random(17)))
    for offset in ((-13, 0), (12, 0), (0, -13), (0, 12)):
        try:
            planes.block(*offset)
        except ValueError:
            continue
        raise AssertionError(f"offset {offset} was accepted")


# The luma interpolation of GB/T 20090.2 written out sample by sample, with
# P[r][c] relative to the integer sample at or above and left of the position
def literal_standard_pixel(patch, y, x, dx, dy):
    big_x = 4 * (x + 4) + dx
    big_y = 4 * (y + 4) + dy
    ix, fx = big_x >> 2, big_x & 3
    iy, fy = big_y >> 2, big_y & 3

    def P(r, c):
        return patch[iy + r][ix + c]

    def b(r, k):
        return -P(r, k - 1) + 5 * P(r, k) + 5 * P(r, k + 1) - P(r, k + 2)

    def h(r, k):
        return -P(r - 1, k) + 5 * P(r, k) + 5 * P(r + 1, k) - P(r + 2, k)

    def j(r, k):
        return -b(r - 1, k) + 5 * b(r, k) + 5 * b(r + 1, k) - b(r + 2, k)

    # Pick the formula by fraction
    if fx % 2 == 1 and fy % 2 == 1:
        return clip_pixel((64 * P(fy // 2, fx // 2) + j(0, 0) + 64) >> 7)
    formulas = {
        (0, 0): lambda: P(0, 0),
        (2, 0): lambda: (b(0, 0) + 4) >> 3,
        (0, 2): lambda: (h(0, 0) + 4) >> 3,
        (1, 0): lambda: (b(0, -1) + 56 * P(0, 0) + 7 * b(0, 0) + 8 * P(0, 1) + 64) >> 7,
        (3, 0): lambda: (8 * P(0, 0) + 7 * b(0, 0) + 56 * P(0, 1) + b(0, 1) + 64) >> 7,
        (0, 1): lambda: (h(-1, 0) + 56 * P(0, 0) + 7 * h(0, 0) + 8 * P(1, 0) + 64) >> 7,
        (0, 3): lambda: (8 * P(0, 0) + 7 * h(0, 0) + 56 * P(1, 0) + h(1, 0) + 64) >> 7,
        (2, 2): lambda: (j(0, 0) + 32) >> 6,
        (1, 2): lambda: (j(0, -1) + 56 * h(0, 0) + 7 * j(0, 0) + 8 * h(0, 1) + 512) >> 10,
        (3, 2): lambda: (8 * h(0, 0) + 7 * j(0, 0) + 56 * h(0, 1) + j(0, 1) + 512) >> 10,
        (2, 1): lambda: (j(-1, 0) + 56 * b(0, 0) + 7 * j(0, 0) + 8 * b(1, 0) + 512) >> 10,
        (2, 3): lambda: (8 * b(0, 0) + 7 * j(0, 0) + 56 * b(1, 0) + j(1, 0) + 512) >> 10,
    }
    return clip_pixel(formulas[(fx, fy)]())


class OutsidePatch(Exception):
    pass


# A patch that raises on any index outside 0 to 23. A plain list would
# silently wrap a negative index.
class GuardedPatch:

    class Row:

        def __init__(self, pixels):
            self.pixels = pixels

        def __getitem__(self, index):
            if not isinstance(index, int) or not 0 <= index < 24:
                raise OutsidePatch(f"column {index}")
            return self.pixels[index]

    def __init__(self, patch):
        self.rows = [self.Row(pixels) for pixels in patch]

    def __getitem__(self, index):
        if not isinstance(index, int) or not 0 <= index < 24:
            raise OutsidePatch(f"row {index}")
        return self.rows[index]


# Offsets whose standard prediction reads outside the patch: one component
# -11 or 11 and the other even
def standard_outside_offsets():
    outside = set()
    for far in (-11, 11):
        for other in range(-12, 12, 2):
            outside.add((far, other))
            outside.add((other, far))
    return outside


# Pixels on and next to every edge of blocks 1 to 3, and a few inside
EDGE_PIXELS = [(y, x) for y in (0, 1, 7, 8, 14, 15) for x in (0, 1, 7, 8, 14, 15) if y >= 8 or x >= 8]


def test_standard_inside_rejects_the_48_offsets():
    outside = standard_outside_offsets()
    assert len(outside) == 48
    for dy in range(-14, 14):
        for dx in range(-14, 14):
            expected = -12 <= dx <= 11 and -12 <= dy <= 11 and (dx, dy) not in outside
            assert standard_inside(dx, dy) == expected, f"offset ({dx}, {dy})"


def test_standard_filters_by_fraction():
    names = {0: "full", 1: "left", 2: "half", 3: "right"}
    for fy in range(4):
        for fx in range(4):
            both_odd = fx % 2 == 1 and fy % 2 == 1
            expected = ("half", "half", True) if both_odd else (names[fx], names[fy], False)
            assert standard_filters(fx, fy) == expected, f"fraction ({fx}, {fy})"


def test_standard_pixel_matches_literal_formulas():
    rng = random.Random(29)
    patch = GuardedPatch(random_patch(rng))
    fractions = set()
    checked = 0
    for dy in range(-12, 12):
        for dx in range(-12, 12):
            if not standard_inside(dx, dy):
                continue
            fractions.add((dx & 3, dy & 3))
            for y, x in EDGE_PIXELS:
                expected = literal_standard_pixel(patch, y, x, dx, dy)
                assert standard_pixel(patch, y, x, dx, dy) == expected, f"offset ({dx}, {dy}) pixel ({y}, {x})"
                checked += 1
    assert len(fractions) == 16
    print(f"  {checked} pixels at {len(fractions)} fractions match")


def test_standard_reads_stay_inside_the_patch():
    rng = random.Random(31)
    patch = GuardedPatch(random_patch(rng))
    outside = standard_outside_offsets()

    # Reconstruct blocks 1 to 3 in full at every allowed offset
    for dy in range(-12, 12):
        for dx in range(-12, 12):
            if (dx, dy) in outside:
                continue
            for top, left in ((0, 8), (8, 0), (8, 8)):
                standard_block(patch, dx, dy, top, left, 8, 8)

    # Each rejected offset really reads outside for some pixel of blocks 1 to 3
    for dx, dy in sorted(outside):
        for y, x in EDGE_PIXELS:
            try:
                standard_pixel(patch, y, x, dx, dy)
            except OutsidePatch:
                break
        else:
            raise AssertionError(f"offset ({dx}, {dy}) stays inside the patch")
        try:
            standard_block(patch, dx, dy, 8, 8, 8, 8)
        except ValueError:
            continue
        raise AssertionError(f"standard_block accepted offset ({dx}, {dy})")


def test_standard_sum_widths():
    # Largest row and column sums of 8-bit samples, one pass taking the patch
    # and the other the row sums
    def extremes(taps, low, high):
        return (sum(tap * (high if tap < 0 else low) for tap in taps),
                sum(tap * (low if tap < 0 else high) for tap in taps))

    rows = {name: extremes(taps, 0, 255) for name, (taps, _) in STANDARD_TAPS.items()}
    largest_row = max(max(-low, high) for low, high in rows.values())
    largest_sum = 0
    for fy in range(4):
        for fx in range(4):
            row_filter, column_filter, both_odd = standard_filters(fx, fy)
            low, high = extremes(STANDARD_TAPS[column_filter][0], *rows[row_filter])
            if both_odd:
                high += 64 * 255
            largest_sum = max(largest_sum, -low, high)
    assert (largest_row, largest_sum) == (35190, 357000)
    assert 1 << (STANDARD_ROW_BITS - 2) <= largest_row < 1 << (STANDARD_ROW_BITS - 1)
    assert 1 << (STANDARD_SUM_BITS - 2) <= largest_sum < 1 << (STANDARD_SUM_BITS - 1)

    # Reach the largest column sum in the model at fraction (1, 2), rows 8 to 11
    # taking the half filter's signs, and record what the model checks
    taps = STANDARD_TAPS["left"][0]
    patch = [[0] * 24 for _ in range(24)]
    for r, sign in ((8, -1), (9, 1), (10, 1), (11, -1)):
        for i, tap in enumerate(taps):
            patch[r][8 + i] = 255 if tap * sign > 0 else 0
    seen = {}

    def recording_check(values, bits, name):
        seen[name] = max(seen.get(name, 0), max(abs(value) for value in values))
        check_width(values, bits, name)

    mde_interp.check_width = recording_check
    try:
        assert standard_pixel(patch, 5, 6, 1, 2) == 255
    finally:
        mde_interp.check_width = check_width
    assert seen == {"standard row sum": 35190, "standard column sum": 357000}


def test_standard_interpolation_example():
    # Rows alternate 0 and 40 up to column 19, and columns 20 to 23 are 255
    patch = [[255 if column >= 20 else 40 * (row % 2) for column in range(24)] for row in range(24)]
    costing = PatchPlanes(patch).block(1, 0)
    standard = [standard_block(patch, 1, 0, top, 8, 8, 8) for top in (0, 8)]
    for y in range(16):
        assert costing[y][15] == (94 if y % 2 else 64)
        assert standard[y // 8][y % 8][7] == (99 if y % 2 else 70)

    # The two macroblocks of the example, the first predicted at (1, 0) by the costing taps
    table = Table(lambdas=[4, 4, 4, 4], width_minus_1=1)
    original = [row[:16] for row in costing]
    first = Macroblock(tag=0, mb_x=0, mb_y=0, frame_start=1, roi=1, qp=40, cand=[(0, 0), (0, 0)],
                       pixels=original, patches=[patch, patch])
    flat = [[0] * 24 for _ in range(24)]
    second = Macroblock(tag=1, mb_x=1, mb_y=0, frame_start=0, roi=1, qp=40, cand=[(0, 0), (0, 0)],
                        pixels=[[100] * 16 for _ in range(16)], patches=[flat, flat])
    left, right = decide_stream([TableLoad(table), first, second])
    assert (left.mb_type, left.partition, left.mv, left.best_cost) == (INTER, 0, [(1, 0)] * 4, 1)
    assert left.recon["right_column"] == [99 if y % 2 else 70 for y in range(16)]
    assert (right.mb_type, right.intra_modes, right.intra_cost) == (2, [2, 2, 0, 0], 1538)


def engine_with_neighbors(vector, left=None, words=None, level=100):
    engine = Engine()
    engine.restart = False
    engine.left = left or LeftContext(INTER, (0, 0), (vector, vector), [level] * 16)
    words = words or [ColumnWord(INTER, (0, 0), (vector, vector), [level] * 16)] * 3
    for column, word in enumerate(words):
        engine.columns[column] = word
    engine.held = words[0]
    return engine


def test_skip_inside_patch_at_model_level():
    # Predicted vector v and candidate c give the skip offset v - 4c
    cases = [((-1, 0), (3, 0), (-13, 0), 0), ((0, 0), (3, 0), (-12, 0), 1),
             ((0, 0), (-3, 0), (12, 0), 0), ((0, 0), (-3, 2), (12, -8), 0),
             ((-1, 0), (-3, 0), (11, 0), 0), ((-1, 2), (-3, 0), (11, 2), 0),
             ((-1, 1), (-3, 0), (11, 1), 1), ((-1, -3), (-3, 0), (11, -3), 1),
             ((1, 0), (3, 0), (-11, 0), 0), ((1, -2), (3, 2), (-11, -10), 0),
             ((1, 1), (3, 0), (-11, 1), 1), ((1, 3), (3, 3), (-11, -9), 1),
             ((0, -1), (0, -3), (0, 11), 0), ((3, -1), (0, -3), (3, 11), 1),
             ((2, 1), (0, 3), (2, -11), 0), ((-1, 1), (2, 3), (-9, -11), 1),
             ((-1, -1), (-3, -3), (11, 11), 1), ((1, 1), (3, 3), (-11, -11), 1)]
    for vector, cand, offset, tested in cases:
        engine = engine_with_neighbors(vector)
        mb = flat_macroblock(mb_x=1, mb_y=1, frame_start=0, cand=[cand, cand])
        decision = engine.push(mb)
        assert decision.recon["predicted_vector"] == vector
        assert (vector[0] - 4 * cand[0], vector[1] - 4 * cand[1]) == offset
        assert decision.skip_tested == tested, f"offset {offset}"
        if not tested:
            assert decision.skip_cost == COST_MAX

    # A foreground macroblock falls back to candidate 1
    engine = engine_with_neighbors((0, 0))
    mb = flat_macroblock(mb_x=1, mb_y=1, frame_start=0, roi=2, cand=[(4, 1), (2, 0)])
    decision = engine.push(mb)
    assert decision.skip_tested == 1
    assert decision.mb_type == 0 and decision.cand == [1] * 4

    # Offset (11, 2) in candidate 0 falls back to (7, 2) in candidate 1 only when foreground
    for roi, cand1, tested, chosen in ((2, (-2, 0), 1, 1), (2, (5, 5), 0, None), (0, (-2, 0), 0, None)):
        engine = engine_with_neighbors((-1, 2))
        mb = flat_macroblock(mb_x=1, mb_y=1, frame_start=0, roi=roi, cand=[(-3, 0), cand1])
        decision = engine.push(mb)
        assert decision.skip_tested == tested, f"roi {roi} candidate 1 {cand1}"
        if chosen is not None:
            assert decision.mb_type == 0 and decision.cand == [chosen] * 4


def test_predicted_vector_median_and_fallback():
    left = LeftContext(INTER, (0, 0), ((4, 8), (99, 99)), [100] * 16)
    above_left = ColumnWord(INTER, (0, 0), ((77, 77), (-8, 20)), [100] * 16)
    above = ColumnWord(INTER, (0, 0), ((-4, 2), (55, 55)), [100] * 16)
    above_right = ColumnWord(INTER, (0, 0), ((10, -6), (66, 66)), [100] * 16)
    mb = flat_macroblock(mb_x=1, mb_y=1, frame_start=0)

    engine = engine_with_neighbors(None, left, [above_left, above, above_right])
    assert engine.push(mb).recon["predicted_vector"] == (4, 2)

    # Without an above-right macroblock C is block 3 of the above-left one
    engine = engine_with_neighbors(None, left, [above_left, above, above_right])
    engine.active = Table(width_minus_1=1)
    assert engine.push(mb).recon["predicted_vector"] == (-4, 8)

    # An intra above-right macroblock gives (0, 0) and no fallback
    intra_right = ColumnWord(2, (0, 0), ((10, -6), (66, 66)), [100] * 16)
    engine = engine_with_neighbors(None, left, [above_left, above, intra_right])
    assert engine.push(mb).recon["predicted_vector"] == (0, 2)


def test_earlier_job_wins_a_tie():
    # Jobs 0, 4, 5 and their copies in candidate 1 tie, and job 0 must keep every part
    engine = engine_with_neighbors((-100, 0), level=0)
    mb = flat_macroblock(mb_x=1, mb_y=1, frame_start=0, roi=1)
    decision = engine.push(mb)
    assert decision.skip_tested == 0 and decision.intra_tested == 1
    assert (decision.mb_type, decision.partition) == (INTER, 0)
    assert decision.mv == [(0, 0)] * 4 and decision.cand == [0] * 4
    assert decision.inter_cost == 19


# Intra

def intra_macroblock(**fields):
    return flat_macroblock(mb_x=1, mb_y=1, frame_start=0, roi=1,
                           patches=[[[50] * 24 for _ in range(24)] for _ in range(2)], **fields)


def test_intra_lower_mode_wins_a_tie():
    engine = engine_with_neighbors((0, 0))
    engine.active = Table(lambdas=[20, 0, 12, 8])
    decision = engine.push(intra_macroblock())
    assert decision.mb_type == 2 and decision.intra_modes == [0, 0, 0, 0]
    assert decision.intra_cost == 0

    engine = engine_with_neighbors((0, 0))
    decision = engine.push(intra_macroblock())
    assert decision.mb_type == 2 and decision.intra_modes == [2, 2, 2, 2]
    assert decision.intra_cost == 9 and decision.mv == [(0, 0)] * 4


def test_intra_predicted_mode_from_neighbors():
    left = LeftContext(2, (3, 1), ((0, 0), (0, 0)), [100] * 16)
    above = ColumnWord(2, (4, 4), ((0, 0), (0, 0)), [100] * 16)
    engine = engine_with_neighbors(None, left, [above, above, above])
    decision = engine.push(intra_macroblock())
    assert decision.intra_modes == [3, 3, 1, 1]
    assert decision.intra_cost == 9


def test_intra_modes_hand_example():
    # top is 7, 10, 20, ..., 160, 160 and left is 7, 5, 15, ..., 75, then 75 nine times
    above = [10 * (index + 1) for index in range(16)]
    left = [5 + 10 * index for index in range(8)]
    corner = 7
    assert mde_intra.top_array(above, corner) == [7] + above + [160]
    assert mde_intra.left_array(left, corner) == [7] + left + [75] * 9
    assert mde_intra.top_array(above, None)[0] == 10
    assert mde_intra.left_array(left, None)[0] == 5

    vertical = mde_intra.predict(0, above, left, corner)
    assert vertical[5] == above[:8]
    horizontal = mde_intra.predict(1, above, left, corner)
    assert horizontal[6] == [65] * 8

    # DC at (0, 0): (((7 + 20 + 20 + 2) >> 2) + ((7 + 10 + 15 + 2) >> 2)) >> 1 = (12 + 8) >> 1
    dc = mde_intra.predict(2, above, left, corner)
    assert (dc[0][0], dc[0][7], dc[7][0], dc[7][7]) == (10, 44, 42, 76)
    above_only = mde_intra.predict(2, above, None, None)
    assert above_only[0][0] == 13 and above_only[5][7] == 80
    left_only = mde_intra.predict(2, None, left, None)
    assert left_only[0][0] == 8 and left_only[7][3] == 73
    assert mde_intra.predict(2, None, None, None)[0][0] == 128

    # Down left at (7, 7): (((150 + 320 + 160 + 2) >> 2) + ((75 + 150 + 75 + 2) >> 2)) >> 1
    down_left = mde_intra.predict(3, above, left, corner)
    assert (down_left[0][0], down_left[4][3], down_left[7][7]) == (17, 82, 116)
    down_right = mde_intra.predict(4, above, left, corner)
    assert (down_right[0][0], down_right[0][1], down_right[1][0]) == (7, 12, 8)
    assert (down_right[0][7], down_right[7][0], down_right[3][3]) == (70, 65, 7)

    assert mde_intra.available_modes(None, left, None) == [1, 2]
    assert mde_intra.available_modes(above, None, None) == [0, 2]
    assert mde_intra.available_modes(above, left, None) == [0, 1, 2, 3]
    assert mde_intra.available_modes(above, left, corner) == [0, 1, 2, 3, 4]


def test_intra_dc_left_only_example():
    # Block 1 of a frame's first macroblock: no above, left column 0 0 0 0 255 255 255 255
    column = [0, 0, 0, 0, 255, 255, 255, 255]
    recon = {0: [[value] * 8 for value in column]}
    row, side, corner = intra_neighbors(1, recon, Neighbors())
    assert (row, side, corner) == (None, column, None)
    assert mde_intra.available_modes(row, side, corner) == [1, 2]
    prediction = mde_intra.predict(2, row, side, corner)
    assert prediction == [[value] * 8 for value in (0, 0, 0, 64, 191, 255, 255, 255)]


def test_intra_block0_lower_left():
    # Block 0 reads all 16 pixels of the left column, the other blocks only 8
    left = LeftContext(INTER, (0, 0), ((0, 0), (0, 0)), list(range(50, 66)))
    above = ColumnWord(INTER, (0, 0), ((0, 0), (0, 0)), list(range(100, 116)))
    recon = {index: [[index * 10 + row] * 8 for row in range(8)] for index in range(3)}
    _, side, corner = intra_neighbors(0, recon, Neighbors(left=left, above=above))
    assert side == list(range(50, 66)) and corner is None
    _, side, corner = intra_neighbors(2, recon, Neighbors(left=left, above=above))
    assert side == list(range(58, 66)) and corner == 57

    # Down left at (7, 7) takes L[14], L[15] and L[15] again, or L[7] three times
    # (((114 + 230 + 115 + 2) >> 2) + ((64 + 130 + 65 + 2) >> 2)) >> 1 = (115 + 65) >> 1
    down_left = mde_intra.predict(3, list(range(100, 116)), list(range(50, 66)), None)
    assert down_left[7][7] == 90
    short = mde_intra.predict(3, list(range(100, 116)), list(range(50, 58)), None)
    assert short[7][7] == (115 + 57) >> 1


def test_intra_above_right_substitution():
    above = ColumnWord(INTER, (0, 0), ((0, 0), (0, 0)), list(range(100, 116)))
    above_right = ColumnWord(INTER, (0, 0), ((0, 0), (0, 0)), list(range(200, 216)))
    recon = {0: [[row * 8 + x for x in range(8)] for row in range(8)]}
    row, _, corner = intra_neighbors(1, recon, Neighbors(above=above))
    assert row == list(range(108, 116)) + [115] * 8 and corner == 107
    row, _, _ = intra_neighbors(1, recon, Neighbors(above=above, above_right=above_right))
    assert row == list(range(108, 116)) + list(range(200, 208))
    row, _, _ = intra_neighbors(0, recon, Neighbors(above=above, above_right=above_right))
    assert row == list(range(100, 116))


# Beats and tables

def test_table_ring():
    assert DEFAULT_TABLE.to_ring() == 0x7700000008_0C_10_14
    table = Table(lambdas=[1, 2, 3, 255], skip_threshold=0xABC, intra_threshold=0x123,
                  width_minus_1=44)
    assert Table.from_ring(table.to_ring()) == table
    assert (table.to_ring() >> 32) & 0xFFF == 0xABC


def test_beat_layout():
    patch0 = [[(row * 24 + column) % 251 for column in range(24)] for row in range(24)]
    patch1 = [[(row + column) % 256 for column in range(24)] for row in range(24)]
    pixels = [[16 * row + column for column in range(16)] for row in range(16)]
    mb = Macroblock(tag=5, mb_x=3, mb_y=2, frame_start=0, roi=2, qp=30,
                    cand=[(-1, 2), (3, -256)], pixels=pixels, patches=[patch0, patch1])
    ref = ref_beats(mb)
    assert ref[0][2] & 0xFF == patch0[0][0]
    assert (ref[0][2] >> (8 * 24)) & 0xFF == patch0[1][0]
    assert ref[17][2] >> (8 * 31) == patch0[23][23]
    assert ref[18][2] & 0xFF == patch1[0][0] and ref[18][0] == 0
    beats = mb_beats(mb)
    assert beats[0] == (1, 0x0F402035)
    assert beats[1] == (0, 0x8000C05FF)
    assert beats[2][1] & 0xFF == 0 and beats[3][1] & 0xFF == 8
    assert beats[33][1] >> 56 == 255

    decision = Decision(tag=9, mb_x=1, mb_y=2, mb_type=2, partition=0, intra_modes=[1, 2, 3, 4],
                        roi=3, qp=51, skip_tested=1, intra_tested=1, early_skip=0,
                        best_cost=7, skip_cost=COST_MAX, inter_cost=0x12345,
                        intra_cost=7, mv=[(-1, 1), (0, 0), (2047, -2048), (0, 0)],
                        cand=[1, 0, 0, 1])
    beat0, beat1 = decision.beats()
    assert beat0 & 0xFFFFF == 0x02019
    assert (beat0 >> 20) & 3 == 2 and (beat0 >> 24) & 0xFFF == 0b100011010001
    assert (beat0 >> 36) & 3 == 3 and (beat0 >> 38) & 0x3F == 51
    assert (beat0 >> 44) & 7 == 0b011
    assert (beat0 >> 48) & COST_MAX == 7 and (beat0 >> 68) & COST_MAX == COST_MAX
    assert (beat0 >> 88) & COST_MAX == 0x12345 and beat0 >> 108 == 7
    assert beat1 & 0xFFFFFF == 0x001FFF
    assert (beat1 >> 48) & 0xFFFFFF == 0x8007FF
    assert beat1 >> 96 == 0b1001


def test_beats_round_trip():
    events = synthetic_stream(6, seed=4, width=3)
    macroblocks = [event for event in events if isinstance(event, Macroblock)]
    for mb in macroblocks:
        ref = ref_beats(mb)
        beats = mb_beats(mb)
        assert len(ref) == 36 and len(beats) == 34
        assert [first for first, _, _ in ref].count(1) == 1 and ref[0][0] == 1
        assert macroblock_from_beats(ref, beats) == mb
    for decision in decide_stream(events):
        beat0, beat1 = decision.beats()
        copy = Decision.from_beats(beat0, beat1)
        for name in ("tag", "mb_x", "mb_y", "mb_type", "partition", "intra_modes", "qp",
                     "best_cost", "skip_cost", "inter_cost", "intra_cost", "mv", "cand"):
            assert getattr(copy, name) == getattr(decision, name), name


# Streams

def test_stream_consistency():
    events = synthetic_stream(60, seed=9, width=10)
    decisions = decide_stream(events)
    assert len(decisions) == 60
    types = set()
    for decision in decisions:
        types.add(decision.mb_type)
        chosen = (decision.skip_cost, decision.inter_cost, decision.intra_cost)[decision.mb_type]
        assert decision.best_cost == chosen < COST_MAX
        if decision.early_skip:
            assert decision.inter_cost == decision.intra_cost == COST_MAX
        if decision.roi == 0:
            assert not decision.intra_tested
    assert types == {0, 1, 2}, f"stream decided only types {types}"

    # Read back a written stream
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "stream.json")
        write_stream(path, events)
        again = decide_stream(read_stream(path))
    assert [d.beats() for d in again] == [d.beats() for d in decisions]


def test_table_activates_at_frame_start():
    events = synthetic_stream(20, seed=21, width=5, height=2)
    starts = [index for index, event in enumerate(events)
              if isinstance(event, Macroblock) and event.frame_start]
    second = starts[1]
    new_table = TableLoad(Table(lambdas=[60, 50, 40, 30], width_minus_1=4))
    middle = events[:4] + [new_table] + events[4:second] + [new_table] + events[second:]
    plain = decide_stream(events[:second] + events[second:])
    loaded = decide_stream(middle)
    before = sum(isinstance(event, Macroblock) for event in events[:second])
    assert [d.beats() for d in loaded[:before]] == [d.beats() for d in plain[:before]]
    assert loaded[before].beats() != plain[before].beats()


def test_core_reset_drops_neighbors_and_table():
    events = synthetic_stream(12, seed=23, width=4)
    index = next(index for index, event in enumerate(events)
                 if isinstance(event, Macroblock) and event.mb_x > 0 and event.mb_y > 0)
    target = events[index]
    after_reset = decide_stream(events[:index] + [CoreReset(), target])[-1]
    alone = decide_stream([target])[0]
    assert after_reset.beats() == alone.beats()


def run_plain():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    passed = failed = known = 0
    for name, test in tests:
        expected_failure = getattr(test, "known_failure", False)
        try:
            test()
        except Exception:
            if expected_failure:
                known += 1
                print(f"known failure {name}")
            else:
                failed += 1
                print(f"FAIL {name}")
                traceback.print_exc()
            continue
        if expected_failure:
            failed += 1
            print(f"FAIL {name} passed but is marked as a known failure")
        else:
            passed += 1
            print(f"pass {name}")
    if known:
        print(f"{known} known failures of the specification")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run_plain())
