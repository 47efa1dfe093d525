# 8x8 intra prediction

VERTICAL = 0
HORIZONTAL = 1
DC = 2
DOWN_LEFT = 3
DOWN_RIGHT = 4
MODES = (VERTICAL, HORIZONTAL, DC, DOWN_LEFT, DOWN_RIGHT)


def available_modes(above, left, corner):
    modes = []
    if above is not None:
        modes.append(VERTICAL)
    if left is not None:
        modes.append(HORIZONTAL)
    modes.append(DC)
    if above is not None and left is not None:
        modes.append(DOWN_LEFT)
    if above is not None and left is not None and corner is not None:
        modes.append(DOWN_RIGHT)
    return modes


def top_array(above, corner):
    # Index 0 holds Q, or the first pixel above when Q does not exist
    if above is None:
        return None
    first = above[0] if corner is None else corner
    return [first] + list(above[:16]) + [above[15]]


def left_array(left, corner):
    # Only block 0 gets its eight lower left pixels, the others repeat L[7]
    if left is None:
        return None
    first = left[0] if corner is None else corner
    lower = list(left[8:16]) if len(left) == 16 else [left[7]] * 8
    return [first] + list(left[:8]) + lower + [lower[7]]


def lowpass(array, index):
    return (array[index - 1] + 2 * array[index] + array[index + 1] + 2) >> 2


def predict(mode, above, left, corner):
    top = top_array(above, corner)
    side = left_array(left, corner)

    if mode == VERTICAL:
        return [top[1:9] for _ in range(8)]

    if mode == HORIZONTAL:
        return [[side[y + 1]] * 8 for y in range(8)]

    if mode == DC:
        if top is not None and side is not None:
            return [[(lowpass(top, x + 1) + lowpass(side, y + 1)) >> 1 for x in range(8)]
                    for y in range(8)]
        if top is not None:
            return [[lowpass(top, x + 1) for x in range(8)] for _ in range(8)]
        if side is not None:
            return [[lowpass(side, y + 1)] * 8 for y in range(8)]
        return [[128] * 8 for _ in range(8)]

    if mode == DOWN_LEFT:
        return [[(lowpass(top, x + y + 2) + lowpass(side, x + y + 2)) >> 1 for x in range(8)]
                for y in range(8)]

    if mode == DOWN_RIGHT:
        rows = []
        for y in range(8):
            row = []
            for x in range(8):
                if x > y:
                    row.append(lowpass(top, x - y))
                elif x < y:
                    row.append(lowpass(side, y - x))
                else:
                    row.append((side[1] + 2 * top[0] + top[1] + 2) >> 2)
            rows.append(row)
        return rows

    raise ValueError(f"intra mode {mode} does not exist")
