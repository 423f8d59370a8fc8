# ===========================================================================
# solver.py  Gather conversion and conjugate gradient
# ===========================================================================
"""Bit-accurate solver: FP32 conversion of the gather and conjugate gradient."""

from . import fp32
from .fp32 import POSITIVE_ZERO, add, fma, mul, neg, recip
from .tile import GATHER_WORDS, STEPS, STEPS_PER_TILE, TILES

MAX_ITERATIONS = 32
DEFAULT_LOADING = 0x3C23D70A

REASON_COUNT = 0
REASON_RR_ZERO = 1
REASON_RR_NOT_FINITE = 2
REASON_PQ_ZERO = 3
REASON_PQ_NOT_FINITE = 4
REASON_RN_ZERO = 5
REASON_RN_NOT_FINITE = 6


def signed64(word):
    word &= (1 << 64) - 1
    return word - (1 << 64) if word >> 63 else word


def iteration_limit(register):
    return min(max(register, 1), MAX_ITERATIONS)


def scale_exponent(diagonal):
    largest = max(diagonal)
    return largest.bit_length() - 1 if largest > 0 else 0


def gather_from_matrix(matrix, correlations):
    """Gather words, in the order of the tiles, for a 32 x 32 integer matrix and 32 correlations."""
    mask = (1 << 64) - 1
    words = [int(matrix[g][g]) & mask for g in range(STEPS)]
    for t in range(TILES):
        rows = range(STEPS_PER_TILE * t, STEPS_PER_TILE * (t + 1))
        words += [int(matrix[g][l]) & mask for g in rows for l in range(STEPS)]
        words += [int(correlations[g]) & mask for g in rows]
    return words


def convert(words, loading):
    """Return (A, b, e) from the 1,088 gather words."""
    if len(words) != GATHER_WORDS:
        raise ValueError(f"a gather holds {GATHER_WORDS} words, got {len(words)}")
    values = [signed64(word) for word in words]
    diagonal = values[:STEPS]
    exponent = scale_exponent(diagonal)

    def conv(value):
        return fp32.from_integer(value, exponent)

    mean = conv(sum(diagonal) // STEPS)
    matrix = [[POSITIVE_ZERO] * STEPS for _ in range(STEPS)]
    vector = [POSITIVE_ZERO] * STEPS
    for t in range(TILES):
        base = STEPS + t * (STEPS_PER_TILE * STEPS + STEPS_PER_TILE)
        for k in range(STEPS_PER_TILE):
            g = STEPS_PER_TILE * t + k
            for l in range(STEPS):
                matrix[g][l] = conv(values[base + STEPS * k + l])
            matrix[g][g] = fma(loading, mean, matrix[g][g])
            vector[g] = conv(values[base + STEPS_PER_TILE * STEPS + k])
    return matrix, vector, exponent


# ---------------------------------------------------------------------------
# Vector operations
# ---------------------------------------------------------------------------

def dot(u, v):
    partial = [[POSITIVE_ZERO] * 4 for _ in range(2)]
    for i in range(STEPS):
        lane = i % 2
        slot = (i // 2) % 4
        partial[lane][slot] = fma(u[i], v[i], partial[lane][slot])
    sums = [add(add(lane[0], lane[1]), add(lane[2], lane[3])) for lane in partial]
    return add(sums[0], sums[1])


def matrix_vector(matrix, p):
    q = []
    for row in matrix:
        total = POSITIVE_ZERO
        for j in range(STEPS):
            total = fma(row[j], p[j], total)
        q.append(total)
    return q


# ---------------------------------------------------------------------------
# Conjugate gradient
# ---------------------------------------------------------------------------

def _check(value, zero_reason, infinite_reason):
    if fp32.is_zero(value):
        return zero_reason
    if not fp32.is_finite(value):
        return infinite_reason
    return None


def solve(gather_words, loading_bits=DEFAULT_LOADING, iterations=MAX_ITERATIONS):
    matrix, b, exponent = convert(gather_words, loading_bits & 0xFFFFFFFF)
    limit = iteration_limit(iterations)
    x = [POSITIVE_ZERO] * STEPS
    r = list(b)
    p = list(b)
    rr = dot(r, r)
    count = 0
    trace = []
    reason = _check(rr, REASON_RR_ZERO, REASON_RR_NOT_FINITE)

    while reason is None and count < limit:
        step = {"rr": rr}
        trace.append(step)
        q = matrix_vector(matrix, p)
        pq = dot(p, q)
        step["pq"] = pq
        reason = _check(pq, REASON_PQ_ZERO, REASON_PQ_NOT_FINITE)
        if reason is not None:
            break

        alpha = mul(rr, recip(pq))
        step["alpha"] = alpha
        x = [fma(alpha, p[i], x[i]) for i in range(STEPS)]
        r = [fma(neg(alpha), q[i], r[i]) for i in range(STEPS)]
        count += 1
        rn = dot(r, r)
        step["rn"] = rn
        reason = _check(rn, REASON_RN_ZERO, REASON_RN_NOT_FINITE)
        if reason is not None:
            break

        beta = mul(rn, recip(rr))
        step["beta"] = beta
        p = [fma(beta, p[i], r[i]) for i in range(STEPS)]
        rr = rn

    if reason is None:
        reason = REASON_COUNT
    return {"x": x, "iterations": count, "reason": reason, "exponent": exponent, "trace": trace,
            "matrix": matrix, "b": b}


def profile_words(result):
    x = result["x"]
    words = [x[2 * i] | x[2 * i + 1] << 32 for i in range(STEPS // 2)]
    words.append(result["iterations"] & 0xFF | (result["reason"] & 0xF) << 8 | (result["exponent"] & 0xFF) << 16)
    return words
