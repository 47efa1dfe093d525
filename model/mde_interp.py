# Quarter-pel interpolation

PATCH_SIZE = 24
TAPS = (
    (0, 8, 0, 0),
    (-1, 7, 3, -1),
    (-1, 5, 5, -1),
    (-1, 3, 7, -1),
)

# Offsets whose taps stay inside a patch for a 16x16 block
OFFSET_MIN = -12
OFFSET_MAX = 11

# Interpolated planes cover tap centres 1 to 21 of the patch
PLANE_FIRST = 1
PLANE_SIZE = 21


def clip_pixel(value):
    if value < 0:
        return 0
    if value > 255:
        return 255
    return value


def check_width(values, bits, name):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    smallest = min(values)
    largest = max(values)
    if smallest < low or largest > high:
        raise ArithmeticError(f"{name} value {smallest if smallest < low else largest} "
                              f"does not fit {bits} signed bits")


def offset_inside(dx, dy):
    return OFFSET_MIN <= dx <= OFFSET_MAX and OFFSET_MIN <= dy <= OFFSET_MAX


class PatchPlanes:

    def __init__(self, patch):
        self.patch = patch
        self.horizontal = {}
        self.planes = {}

    def _horizontal(self, fx):
        rows = self.horizontal.get(fx)
        if rows is not None:
            return rows
        t0, t1, t2, t3 = TAPS[fx]
        rows = []
        for pixels in self.patch:
            rows.append([t0 * pixels[ix - 1] + t1 * pixels[ix] + t2 * pixels[ix + 1]
                         + t3 * pixels[ix + 2]
                         for ix in range(PLANE_FIRST, PLANE_FIRST + PLANE_SIZE)])
        check_width([value for row in rows for value in row], 13, "h")
        self.horizontal[fx] = rows
        return rows

    def plane(self, fx, fy):
        key = (fx, fy)
        plane = self.planes.get(key)
        if plane is not None:
            return plane
        rows = self._horizontal(fx)
        t0, t1, t2, t3 = TAPS[fy]
        plane = []
        sums = []
        for iy in range(PLANE_FIRST, PLANE_FIRST + PLANE_SIZE):
            above, centre, below, lower = rows[iy - 1], rows[iy], rows[iy + 1], rows[iy + 2]
            vertical = [t0 * a + t1 * b + t2 * c + t3 * d
                        for a, b, c, d in zip(above, centre, below, lower)]
            sums.extend(vertical)
            plane.append([clip_pixel((v + 32) >> 6) for v in vertical])
        check_width(sums, 17, "v")
        self.planes[key] = plane
        return plane

    def block(self, dx, dy, top=0, left=0, height=16, width=16):
        if not offset_inside(dx, dy):
            raise ValueError(f"offset ({dx}, {dy}) reaches outside the patch")
        plane = self.plane(dx & 3, dy & 3)

        # Plane row and column of macroblock pixel (top, left)
        row = top + 4 + (dy >> 2) - PLANE_FIRST
        column = left + 4 + (dx >> 2) - PLANE_FIRST
        return [plane[row + y][column:column + width] for y in range(height)]


def interpolate_pixel(patch, y, x, dx, dy):
    big_x = 4 * (x + 4) + dx
    big_y = 4 * (y + 4) + dy
    ix, fx = big_x >> 2, big_x & 3
    iy, fy = big_y >> 2, big_y & 3
    horizontal = [sum(tap * patch[r][ix - 1 + i] for i, tap in enumerate(TAPS[fx]))
                  for r in range(iy - 1, iy + 3)]
    vertical = sum(tap * h for tap, h in zip(TAPS[fy], horizontal))
    return clip_pixel((vertical + 32) >> 6)


# Luma interpolation of GB/T 20090.2, used for the reconstruction of inter
# and skip blocks. Each pass applies one six-tap filter over samples -2 to 3
# around the integer position, scaled by 8 or 128.
STANDARD_TAPS = {
    "full": ((0, 0, 8, 0, 0, 0), 3),
    "half": ((0, -1, 5, 5, -1, 0), 3),
    "left": ((-1, -2, 96, 42, -7, 0), 7),
    "right": ((0, -7, 42, 96, -2, -1), 7),
}

# Widths of the row and column sums
STANDARD_ROW_BITS = 17
STANDARD_SUM_BITS = 20


def standard_filters(fx, fy):
    # Both fractions odd take the half-sample filter in both passes and add
    # the nearest integer sample
    both_odd = fx % 2 == 1 and fy % 2 == 1

    def one(fraction):
        if fraction == 0:
            return "full"
        if fraction == 2 or both_odd:
            return "half"
        return "left" if fraction == 1 else "right"

    return one(fx), one(fy), both_odd


def standard_reach(dx, dy):
    # Patch rows and columns that the standard's prediction of blocks 1 to 3
    # reads, from the taps that are not zero
    reach = []
    for offset, fraction_other in ((dx, dy), (dy, dx)):
        row_filter = standard_filters(offset & 3, fraction_other & 3)[0]
        taps = STANDARD_TAPS[row_filter][0]
        used = [index - 2 for index, tap in enumerate(taps) if tap != 0]
        first = 4 + (offset >> 2) + min(used)
        last = 4 + 15 + (offset >> 2) + max(used)
        reach.append((first, last))
    return reach


def standard_inside(dx, dy):
    if not offset_inside(dx, dy):
        return False
    return all(first >= 0 and last < PATCH_SIZE for first, last in standard_reach(dx, dy))


def standard_pixel(patch, y, x, dx, dy):
    big_x = 4 * (x + 4) + dx
    big_y = 4 * (y + 4) + dy
    ix, fx = big_x >> 2, big_x & 3
    iy, fy = big_y >> 2, big_y & 3
    row_filter, column_filter, both_odd = standard_filters(fx, fy)
    row_taps, row_shift = STANDARD_TAPS[row_filter]
    column_taps, column_shift = STANDARD_TAPS[column_filter]

    rows = {}
    for r in range(iy - 2, iy + 4):
        if column_taps[r - iy + 2] == 0:
            continue
        rows[r] = sum(tap * patch[r][ix - 2 + i] for i, tap in enumerate(row_taps) if tap != 0)
    check_width(list(rows.values()), STANDARD_ROW_BITS, "standard row sum")
    total = sum(column_taps[r - iy + 2] * value for r, value in rows.items())

    if both_odd:
        # Add the integer sample nearest to the position
        nearest = patch[iy + (fy >> 1)][ix + (fx >> 1)]
        total += 64 * nearest
        shift = 7
    else:
        shift = row_shift + column_shift
    check_width([total], STANDARD_SUM_BITS, "standard column sum")
    return clip_pixel((total + (1 << (shift - 1))) >> shift)


def standard_block(patch, dx, dy, top, left, height, width):
    if not standard_inside(dx, dy):
        raise ValueError(f"offset ({dx}, {dy}) needs samples outside the patch")
    return [[standard_pixel(patch, top + y, left + x, dx, dy) for x in range(width)]
            for y in range(height)]
