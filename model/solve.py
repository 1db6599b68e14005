# ============================================================================
# solve.py : bit-exact conjugate-gradient weight solver
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

TAPS = 64
ITERATIONS = 8
SOLVE_SHIFT = 10
Q_MANT_W = 14
PILOT_GAIN = 128
SLOT_CHIPS = 2560
GAIN_NUMERATOR = PILOT_GAIN * SLOT_CHIPS
DIV_W = 24
MANT_W = 15


def bitlen(v):
    return (v if v >= 0 else ~v).bit_length()


def sat(v, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, v))


def rshift_round(v, s):
    if s <= 0:
        return v << -s
    return (v + (1 << (s - 1))) >> s


def vec_bitlen(values):
    top = 0
    for z in values:
        top = max(top, bitlen(z.real), bitlen(z.imag))
    return top


class Cint:
    """Complex value with integer parts, kept exact."""

    __slots__ = ("real", "imag")

    def __init__(self, real, imag):
        self.real = int(real)
        self.imag = int(imag)

    def __eq__(self, other):
        return self.real == other.real and self.imag == other.imag

    def __repr__(self):
        return f"({self.real}{self.imag:+d}j)"


def to_cint(z):
    if isinstance(z, Cint):
        return z
    return Cint(int(round(complex(z).real)), int(round(complex(z).imag)))


# ----------------------------------------------------------------------------
# Index maps
# ----------------------------------------------------------------------------

LAG0_PAIRS = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]


def element_block(i):
    """Tap block k and stream u of vector element i."""
    return i >> 2, (i & 3) ^ 2


def channel_index(i):
    """Channel entry 4k + u of vector element i."""
    k, u = element_block(i)
    return 4 * k + u


def entry_of(i, j):
    """Covariance entry index and conjugate flag for R(i, j)."""
    ki, ui = element_block(i)
    kj, uj = element_block(j)
    lag = kj - ki
    if lag > 0:
        return 10 + 16 * (lag - 1) + 4 * ui + uj, False
    if lag < 0:
        return 10 + 16 * (-lag - 1) + 4 * uj + ui, True
    if ui <= uj:
        return LAG0_PAIRS.index((ui, uj)), False
    return LAG0_PAIRS.index((uj, ui)), True


def matvec_order():
    """Request order on the solve pair: (row0, col0, row1, col1, entry, conj).

    Lane 0 takes R(row0, col0) and lane 1 the conjugate of the same value,
    which is R(row1, col1) by the block-Toeplitz structure.
    """
    order = []
    for group in range(8):
        for v in range(4):
            for kj in range(16):
                for vj in range(4):
                    row0 = 4 * group + v
                    col0 = 4 * kj + vj
                    row1 = 4 * (15 - group) + vj
                    col1 = 4 * (15 - kj) + v
                    entry, conj = entry_of(row0, col0)
                    order.append((row0, col0, row1, col1, entry, conj))
    return order


# ----------------------------------------------------------------------------
# Scalar division
# ----------------------------------------------------------------------------

def normalize_wide(value):
    """Return (mantissa, exponent) with a DIV_W-bit mantissa, truncated."""
    b = value.bit_length()
    if b > DIV_W:
        return value >> (b - DIV_W), b - DIV_W
    return value << (DIV_W - b), b - DIV_W


def divide(num, num_exp, den, den_exp):
    """Positive quotient as (M, E): M in [2^14, 2^15), value M * 2^E.

    A zero numerator or a denominator that is not positive gives M = 0.
    """
    if num <= 0 or den <= 0:
        return 0, 0
    n, n_adj = normalize_wide(num)
    d, d_adj = normalize_wide(den)
    extra = 1 if n < d else 0
    mant = (n << (MANT_W - 1 + extra)) // d
    return mant, num_exp + n_adj - den_exp - d_adj - (MANT_W - 1) - extra


# ----------------------------------------------------------------------------
# Vector steps
# ----------------------------------------------------------------------------

def axpy(a_vals, a_exp, a_bl, m, sign, b_vals, b_exp, b_top, b_shifts=None):
    """z = a * 2^a_exp + sign * m * b * 2^(b_exp + b_shift), stored 16-bit.

    b_top bounds |m * b * 2^b_shift| by 2^b_top. The result exponent leaves one
    bit of headroom above the larger term, so each term is rounded once and
    the sum saturates only at exactly 2^15.
    """
    tops = []
    if a_bl > 0:
        tops.append(a_exp + a_bl)
    if m != 0:
        tops.append(b_exp + b_top)
    if not tops:
        return [Cint(0, 0) for _ in a_vals], a_exp, 0
    res_exp = max(tops) + 1 - 15
    out = []
    for idx in range(len(a_vals)):
        a = a_vals[idx]
        b = b_vals[idx]
        extra = 0 if b_shifts is None else b_shifts[idx]
        shift_a = res_exp - a_exp
        shift_b = res_exp - b_exp - extra
        parts = []
        for av, bv in ((a.real, b.real), (a.imag, b.imag)):
            term_a = rshift_round(av, shift_a) if a_bl > 0 else 0
            term_b = rshift_round(m * bv, shift_b) if m != 0 else 0
            parts.append(sat(term_a + sign * term_b, 16))
        out.append(Cint(parts[0], parts[1]))
    return out, res_exp, vec_bitlen(out)


def to_operand(p16, p_exp, p_bl):
    """12-bit lane operand of a stored direction."""
    shift = p_bl - 11
    out = [Cint(sat(rshift_round(z.real, shift), 12), sat(rshift_round(z.imag, shift), 12)) for z in p16]
    return out, p_exp + shift


def pack_q(raw):
    """Per-element floating format: 14-bit parts and a 4-bit exponent."""
    bl = max(bitlen(raw.real), bitlen(raw.imag))
    e = min(15, max(0, bl - (Q_MANT_W - 1)))
    return Cint(sat(rshift_round(raw.real, e), Q_MANT_W), sat(rshift_round(raw.imag, e), Q_MANT_W)), e, bl


def energy(values):
    return sum(z.real * z.real + z.imag * z.imag for z in values)


# ----------------------------------------------------------------------------
# Normalization
# ----------------------------------------------------------------------------

def normalize_cov(entries):
    bl = vec_bitlen(entries)
    shift = bl - 15
    out = []
    for z in entries:
        re = max(-32767, sat(rshift_round(z.real, shift), 16))
        im = max(-32767, sat(rshift_round(z.imag, shift), 16))
        out.append(Cint(re, im))
    return out, shift


def normalize_channel(h):
    bl = vec_bitlen(h)
    shift = bl - 15
    out = [Cint(sat(rshift_round(z.real, shift), 16), sat(rshift_round(z.imag, shift), 16)) for z in h]
    return out, shift


def matvec(cov_n, p12):
    """Lane products rounded by SOLVE_SHIFT and summed exactly."""
    entry = np.zeros((TAPS, TAPS), dtype=np.int64)
    conj = np.zeros((TAPS, TAPS), dtype=bool)
    for i in range(TAPS):
        for j in range(TAPS):
            entry[i, j], conj[i, j] = entry_of(i, j)
    r_re = np.array([z.real for z in cov_n], dtype=np.int64)[entry]
    r_im = np.array([z.imag for z in cov_n], dtype=np.int64)[entry]
    r_im = np.where(conj, -r_im, r_im)
    p_re = np.array([z.real for z in p12], dtype=np.int64)[None, :]
    p_im = np.array([z.imag for z in p12], dtype=np.int64)[None, :]
    half = 1 << (SOLVE_SHIFT - 1)
    prod_re = (r_re * p_re - r_im * p_im + half) >> SOLVE_SHIFT
    prod_im = (r_re * p_im + r_im * p_re + half) >> SOLVE_SHIFT
    q_re = prod_re.sum(axis=1)
    q_im = prod_im.sum(axis=1)
    return [Cint(q_re[i], q_im[i]) for i in range(TAPS)]


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------

def solve_trace(R, h):
    """Run the solve and return every intermediate the hardware exposes."""
    cov = [to_cint(z) for z in R]
    assert len(cov) == 250 and len(h) == TAPS
    chan = [to_cint(h[channel_index(i)]) for i in range(TAPS)]
    trace = {"iterations": []}

    cov_n, cov_exp = normalize_cov(cov)
    h16, h_exp = normalize_channel(chan)
    trace["cov_exp"] = cov_exp
    trace["h_exp"] = h_exp

    x, x_exp, x_bl = [Cint(0, 0) for _ in range(TAPS)], 0, 0
    r, r_exp, r_bl = list(h16), h_exp, vec_bitlen(h16)
    p16, p_exp, p_bl = list(h16), h_exp, vec_bitlen(h16)
    rho = energy(r)

    for it in range(ITERATIONS):
        step = {}
        p12, p12_exp = to_operand(p16, p_exp, p_bl)

        # matrix-vector product on the lanes
        raw = matvec(cov_n, p12)
        q_exp = cov_exp + p12_exp + SOLVE_SHIFT
        packed = [pack_q(z) for z in raw]
        q = [z for z, _, _ in packed]
        q_e = [e for _, e, _ in packed]
        q_bl = max(bl for _, _, bl in packed)

        # step size
        sigma = sum((p12[i].real * q[i].real + p12[i].imag * q[i].imag) << q_e[i] for i in range(TAPS))
        alpha = divide(rho, 2 * r_exp, sigma, p12_exp + q_exp)
        step.update(p12=p12, p12_exp=p12_exp, raw=raw, q=q, q_e=q_e, q_bl=q_bl, sigma=sigma, rho=rho, alpha=alpha)

        # solution and residual
        x, x_exp, x_bl = axpy(x, x_exp, x_bl, alpha[0], 1, p12, alpha[1] + p12_exp, 15 + 11)
        step.update(x=x, x_exp=x_exp, x_bl=x_bl)
        if it == ITERATIONS - 1:
            trace["iterations"].append(step)
            break
        rho_exp = 2 * r_exp
        r, r_exp, r_bl = axpy(r, r_exp, r_bl, alpha[0], -1, q, alpha[1] + q_exp, 15 + q_bl, q_e)
        rho_next = energy(r)

        # next direction
        beta = divide(rho_next, 2 * r_exp, rho, rho_exp)
        p16, p_exp, p_bl = axpy(r, r_exp, r_bl, beta[0], 1, p12, beta[1] + p12_exp, 15 + 11)
        step.update(r=r, r_exp=r_exp, r_bl=r_bl, rho_next=rho_next, beta=beta, p16=p16, p_exp=p_exp, p_bl=p_bl)
        trace["iterations"].append(step)
        rho = rho_next

    # output scaling
    gamma = sum(x[i].real * h16[i].real + x[i].imag * h16[i].imag for i in range(TAPS))
    weights = [[Cint(0, 0), Cint(0, 0)] for _ in range(TAPS // 2)]
    shift = 0
    if gamma > 0 and x_bl > 0:
        gain, gain_exp = divide(GAIN_NUMERATOR, 0, gamma, 0)
        shift = max(0, min(31, h_exp - gain_exp - x_bl))
        down = max(0, h_exp - gain_exp - shift)
        for i in range(TAPS):
            re = sat(rshift_round(x[i].real * gain, down), 16)
            im = sat(-rshift_round(x[i].imag * gain, down), 16)
            weights[i >> 1][i & 1] = Cint(re, im)
        trace["gain"] = (gain, gain_exp)
    trace["gamma"] = gamma
    trace["weights"] = weights
    trace["shift"] = shift
    return trace


def solve_slot(R, h):
    """Weights [tap][antenna] as complex ints and the output shift."""
    trace = solve_trace(R, h)
    weights = [[complex(w.real, w.imag) for w in pair] for pair in trace["weights"]]
    return weights, trace["shift"]
