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

# Dequantization shift and multiplier for qp 0 to 63
DS = (
    14, 14, 14, 14, 14, 14, 14, 14, 13, 13, 13, 13, 13, 13, 13, 13,
    13, 12, 12, 12, 12, 12, 12, 12, 11, 11, 11, 11, 11, 11, 11, 11,
    11, 10, 10, 10, 10, 10, 10, 10, 10, 9, 9, 9, 9, 9, 9, 9,
    9, 8, 8, 8, 8, 8, 8, 8, 7, 7, 7, 7, 7, 7, 7, 7,
)
DM = (
    32768, 36061, 38968, 42495, 46341, 50535, 55437, 60424,
    32932, 35734, 38968, 42495, 46177, 50535, 55109, 59933,
    65535, 35734, 38968, 42577, 46341, 50617, 55027, 60097,
    32809, 35734, 38968, 42454, 46382, 50576, 55109, 60056,
    65535, 35734, 38968, 42495, 46320, 50515, 55109, 60076,
    65535, 35744, 38968, 42495, 46341, 50535, 55099, 60087,
    65535, 35734, 38973, 42500, 46341, 50535, 55109, 60097,
    32771, 35734, 38965, 42497, 46341, 50535, 55109, 60099,
)
QP_COUNT = 64

# Squared norms of the rows of T
NORM = tuple(sum(t * t for t in row) for row in T)

A_BITS = 12
C_BITS = 12
LEVEL_BITS = 12
W_BITS = 14
E_BITS = 14
G_BITS = 12


def quant_shift(qp):
    return 11 + qp // 8


def quant_factor(i, j, qp):
    # Take the step of qp % 8 and let the shift double it every 8 qp.
    # Round half up, as floor((2 * num + den) / (2 * den)).
    step = qp % 8
    numerator = 1 << (30 + DS[step])
    denominator = NORM[i] * NORM[j] * DM[step]
    return (2 * numerator + denominator) // (2 * denominator)


# Forward quantization factors by qp, row and column
QF = tuple(tuple(tuple(quant_factor(i, j, qp) for j in range(8)) for i in range(8))
           for qp in range(QP_COUNT))


def _flat(matrix):
    return [value for row in matrix for value in row]


def forward(residual):
    # Transform rows, then columns
    a = [[(sum(r * t for r, t in zip(row, basis)) + 4) >> 3 for basis in T]
         for row in residual]
    check_width(_flat(a), A_BITS, "a")
    c = [[(sum(T[i][k] * a[k][j] for k in range(8)) + 32) >> 6 for j in range(8)]
         for i in range(8)]
    check_width(_flat(c), C_BITS, "c")
    return c


def quantize_value(value, i, j, qp):
    shift = quant_shift(qp)
    rounding = (1 << shift) // 3
    magnitude = (abs(value) * QF[qp][i][j] + rounding) >> shift
    return -magnitude if value < 0 else magnitude


def quantize(c, qp):
    levels = [[quantize_value(c[i][j], i, j, qp) for j in range(8)] for i in range(8)]
    check_width(_flat(levels), LEVEL_BITS, "level")
    return levels


def dequantize_value(level, qp):
    return (level * DM[qp] + (1 << (DS[qp] - 1))) >> DS[qp]


def dequantize(levels, qp):
    w = [[dequantize_value(level, qp) for level in row] for row in levels]
    check_width(_flat(w), W_BITS, "w")
    return w


def inverse(w):
    # Inverse rows, then columns
    e = [[(sum(w[i][k] * T[k][j] for k in range(8)) + 4) >> 3 for j in range(8)]
         for i in range(8)]
    check_width(_flat(e), E_BITS, "e")
    g = [[(sum(T[k][i] * e[k][j] for k in range(8)) + 64) >> 7 for j in range(8)]
         for i in range(8)]
    check_width(_flat(g), G_BITS, "g")
    return g


def check_qp(qp):
    if not 0 <= qp < QP_COUNT:
        raise ValueError(f"qp {qp} is outside 0 to {QP_COUNT - 1}")


def reconstruct_residual(residual, qp):
    check_qp(qp)
    return inverse(dequantize(quantize(forward(residual), qp), qp))


def reconstruct_block(original, prediction, qp):
    residual = [[o - p for o, p in zip(orig_row, pred_row)]
                for orig_row, pred_row in zip(original, prediction)]
    g = reconstruct_residual(residual, qp)
    return [[clip_pixel(p + r) for p, r in zip(pred_row, g_row)]
            for pred_row, g_row in zip(prediction, g)]
