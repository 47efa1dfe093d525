# 8x8 reconstruction

from model.mde_interp import check_width, clip_pixel

T = (
    (8, 8, 8, 8, 8, 8, 8, 8),
    (10, 9, 6, 2, -2, -6, -9, -10),
    (10, 4, -4, -10, -10, -4, 4, 10),
    (9, -2, -10, -6, 6, 10, 2, -9),
    (8, -8, -8, 8, 8, -8, -8, 8),
    (6, -10, 2, 9, -9, -2, 10, -6),
    (4, -10, 10, -4, -4, 10, -10, 4),
    (2, -6, 9, -10, 10, -9, 6, -2),
)
QM = (13107, 11916, 10082, 9362, 8192, 7282)
DQ = (12, 13, 15, 17, 19, 21)
QP_MAX = 51
W_MIN = -2048
W_MAX = 2047


def limit_qp(qp):
    return min(qp, QP_MAX)


def _flat(matrix):
    return [value for row in matrix for value in row]


def forward(residual):
    # Transform rows, then columns
    a = [[(sum(r * t for r, t in zip(row, basis)) + 4) >> 3 for basis in T]
         for row in residual]
    check_width(_flat(a), 12, "a")
    c = [[(sum(T[i][k] * a[k][j] for k in range(8)) + 32) >> 6 for j in range(8)]
         for i in range(8)]
    check_width(_flat(c), 12, "c")
    return c


def quantize(c, qp):
    shift = 15 + qp // 6
    scale = QM[qp % 6]
    rounding = (1 << shift) // 3
    levels = []
    for row in c:
        out = []
        for value in row:
            magnitude = (abs(value) * scale + rounding) >> shift
            out.append(-magnitude if value < 0 else magnitude)
        levels.append(out)
    check_width(_flat(levels), 11, "level")
    return levels


def dequantize(levels, qp):
    scale = DQ[qp % 6]
    shift = qp // 6
    w = []
    for row in levels:
        out = []
        for level in row:
            # Shift left by qp / 6 first, then round and drop two bits
            value = (((level * scale) << shift) + 2) >> 2
            out.append(min(max(value, W_MIN), W_MAX))
        w.append(out)
    return w


def inverse(w):
    # Inverse rows, then columns
    e = [[(sum(w[i][k] * T[k][j] for k in range(8)) + 4) >> 3 for j in range(8)]
         for i in range(8)]
    check_width(_flat(e), 15, "e")
    g = [[(sum(T[k][i] * e[k][j] for k in range(8)) + 32) >> 6 for j in range(8)]
         for i in range(8)]
    check_width(_flat(g), 15, "g")
    return g


def reconstruct_residual(residual, qp):
    qp = limit_qp(qp)
    return inverse(dequantize(quantize(forward(residual), qp), qp))


def reconstruct_block(original, prediction, qp):
    residual = [[o - p for o, p in zip(orig_row, pred_row)]
                for orig_row, pred_row in zip(original, prediction)]
    g = reconstruct_residual(residual, qp)
    return [[clip_pixel(p + r) for p, r in zip(pred_row, g_row)]
            for pred_row, g_row in zip(prediction, g)]
