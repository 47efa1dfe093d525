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
    if above is not None:
        modes.append(DOWN_LEFT)
    if above is not None and left is not None and corner is not None:
        modes.append(DOWN_RIGHT)
    return modes


def predict(mode, above, left, corner):
    if mode == VERTICAL:
        return [list(above[:8]) for _ in range(8)]

    if mode == HORIZONTAL:
        return [[left[y]] * 8 for y in range(8)]

    if mode == DC:
        if above is not None and left is not None:
            value = (sum(above[:8]) + sum(left) + 8) >> 4
        elif above is not None:
            value = (sum(above[:8]) + 4) >> 3
        elif left is not None:
            value = (sum(left) + 4) >> 3
        else:
            value = 128
        return [[value] * 8 for _ in range(8)]

    if mode == DOWN_LEFT:
        return [[(above[x + y] + 2 * above[x + y + 1] + above[min(x + y + 2, 15)] + 2) >> 2
                 for x in range(8)] for y in range(8)]

    if mode == DOWN_RIGHT:
        # Index 0 holds the corner so that A[-1] and L[-1] stand for Q
        top = [corner] + list(above[:8])
        side = [corner] + list(left)
        rows = []
        for y in range(8):
            row = []
            for x in range(8):
                if x > y:
                    k = x - y
                    row.append((top[k - 1] + 2 * top[k] + top[k + 1] + 2) >> 2)
                elif x < y:
                    k = y - x
                    row.append((side[k - 1] + 2 * side[k] + side[k + 1] + 2) >> 2)
                else:
                    row.append((above[0] + 2 * corner + left[0] + 2) >> 2)
            rows.append(row)
        return rows

    raise ValueError(f"intra mode {mode} does not exist")
