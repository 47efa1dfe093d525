# Hadamard SATD

def _transform_rows(orig, pred, top, left):
    rows = []
    for y in range(top, top + 4):
        o = orig[y]
        p = pred[y]
        d0 = o[left] - p[left]
        d1 = o[left + 1] - p[left + 1]
        d2 = o[left + 2] - p[left + 2]
        d3 = o[left + 3] - p[left + 3]
        s01 = d0 + d1
        m01 = d0 - d1
        s23 = d2 + d3
        m23 = d2 - d3
        rows.append((s01 + s23, m01 + m23, s01 - s23, m01 - m23))
    return rows


def satd_4x4(orig, pred, top=0, left=0):
    r0, r1, r2, r3 = _transform_rows(orig, pred, top, left)
    total = 0
    for i in range(4):
        s01 = r0[i] + r1[i]
        m01 = r0[i] - r1[i]
        s23 = r2[i] + r3[i]
        m23 = r2[i] - r3[i]
        total += abs(s01 + s23) + abs(m01 + m23) + abs(s01 - s23) + abs(m01 - m23)
    return total


def satd_8x8(orig, pred, top=0, left=0):
    return (satd_4x4(orig, pred, top, left) + satd_4x4(orig, pred, top, left + 4)
            + satd_4x4(orig, pred, top + 4, left) + satd_4x4(orig, pred, top + 4, left + 4))


def quadrant_sums(orig, pred):
    return (satd_8x8(orig, pred, 0, 0), satd_8x8(orig, pred, 0, 8),
            satd_8x8(orig, pred, 8, 0), satd_8x8(orig, pred, 8, 8))


def satd_reference(orig, pred, top, left):
    hadamard = ((1, 1, 1, 1), (1, -1, 1, -1), (1, 1, -1, -1), (1, -1, -1, 1))
    diff = [[orig[top + y][left + x] - pred[top + y][left + x] for x in range(4)]
            for y in range(4)]
    left_product = [[sum(hadamard[i][k] * diff[k][j] for k in range(4)) for j in range(4)]
                    for i in range(4)]
    return sum(abs(sum(left_product[i][k] * hadamard[k][j] for k in range(4)))
               for i in range(4) for j in range(4))
