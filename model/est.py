# ============================================================================
# est.py : scrambling codes, covariance and channel sums
# ============================================================================

import numpy as np

RADIO_CHIPS = 38400
SLOT_CHIPS = 2560
DECISION_DELAY = 8

COV_LAGS = 16
COV_ENTRIES = 250
COV_SHIFT = 11
BATCH_CHIPS = 16
BATCH_PERIOD = 20
BATCHES = SLOT_CHIPS // BATCH_PERIOD
BANK_W = 24
CHANNEL_TAPS = 16
STREAMS = 4

LFSR_BITS = 18
LFSR_PERIOD = (1 << LFSR_BITS) - 1
Q_OFFSET = 131072

# Q branch taps of the 18-bit state window x(i..i+17), y(i..i+17)
X_Q_TAPS = (4, 6, 15)
Y_Q_TAPS = (5, 6, 8, 9, 10, 11, 12, 13, 14, 15)


# ----------------------------------------------------------------------------
# Scrambling code generators
# ----------------------------------------------------------------------------

def x_sequence(x0, length):
    bits = [(x0 >> k) & 1 for k in range(LFSR_BITS)]
    while len(bits) < length:
        i = len(bits) - LFSR_BITS
        bits.append(bits[i + 7] ^ bits[i])
    return bits[:length]


def y_sequence(length):
    bits = [1] * LFSR_BITS
    while len(bits) < length:
        i = len(bits) - LFSR_BITS
        bits.append(bits[i + 10] ^ bits[i + 7] ^ bits[i + 5] ^ bits[i])
    return bits[:length]


def code_bits(x0, length, x_taps=X_Q_TAPS, y_taps=Y_Q_TAPS):
    """(z_I, z_Q) for i = 0..length-1 of one sequence run, from the tap form."""
    x = x_sequence(x0, length + LFSR_BITS)
    y = y_sequence(length + LFSR_BITS)
    bits = []
    for i in range(length):
        z_i = x[i] ^ y[i]
        z_q = 0
        for tap in x_taps:
            z_q ^= x[i + tap]
        for tap in y_taps:
            z_q ^= y[i + tap]
        bits.append((z_i, z_q))
    return bits


def shifted_q_bits(x0, length):
    """z_Q from its definition z(i + 131072) on the plain sequences."""
    x = x_sequence(x0, Q_OFFSET + length)
    y = y_sequence(Q_OFFSET + length)
    return [x[Q_OFFSET + i] ^ y[Q_OFFSET + i] for i in range(length)]


def scrambling_code(x0, length):
    """c(i) = (1 - 2 z_I) + j (1 - 2 z_Q); the generators restart every radio frame."""
    frame = code_bits(x0, min(length, RADIO_CHIPS))
    code = []
    for i in range(length):
        z_i, z_q = frame[i % RADIO_CHIPS]
        code.append(complex(1 - 2 * z_i, 1 - 2 * z_q))
    return code


def despread_factor(c):
    """g = (1 - j) conj(c) / 2, one of 1, -1, j, -j."""
    g = (1 - 1j) * c.conjugate() / 2
    return complex(round(g.real), round(g.imag))


# ----------------------------------------------------------------------------
# Generator jump to the start of the despreading window
# ----------------------------------------------------------------------------

def x_jump_masks(steps):
    """Bit b of mask k is set when x(steps + k) depends on x(b)."""
    masks = [1 << k for k in range(LFSR_BITS)]
    while len(masks) < steps + LFSR_BITS:
        i = len(masks) - LFSR_BITS
        masks.append(masks[i + 7] ^ masks[i])
    return masks[steps:steps + LFSR_BITS]


def y_jump_state(steps):
    bits = y_sequence(steps + LFSR_BITS)[steps:]
    return sum(bit << k for k, bit in enumerate(bits))


def x_jump_state(x0, steps):
    state = 0
    for k, mask in enumerate(x_jump_masks(steps)):
        state |= (bin(mask & x0).count("1") & 1) << k
    return state


# ----------------------------------------------------------------------------
# Numbers
# ----------------------------------------------------------------------------

def saturate(value, bits=BANK_W):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def saturate_complex(z, bits=BANK_W):
    return complex(saturate(int(z.real), bits), saturate(int(z.imag), bits))


def rnd11(value):
    return (value + (1 << (COV_SHIFT - 1))) >> COV_SHIFT


def bank_word(z):
    """48-bit bank word {re[23:0], im[23:0]}."""
    mask = (1 << BANK_W) - 1
    return ((int(z.real) & mask) << BANK_W) | (int(z.imag) & mask)


def channel_address(buffer, k, u):
    return (buffer << 6) | (k << 2) | u


# ----------------------------------------------------------------------------
# Covariance entries
# ----------------------------------------------------------------------------

def covariance_entries():
    """(lag, u, v) of entries e = 0..249."""
    entries = []
    for u in range(STREAMS):
        for v in range(u, STREAMS):
            entries.append((0, u, v))
    for lag in range(1, COV_LAGS):
        for u in range(STREAMS):
            for v in range(STREAMS):
                entries.append((lag, u, v))
    return entries


def _stream_array(s, first, count):
    re = np.zeros((STREAMS, count), dtype=np.int64)
    im = np.zeros((STREAMS, count), dtype=np.int64)
    for u in range(STREAMS):
        for n in range(count):
            z = s[u][first + n]
            re[u, n] = int(z.real)
            im[u, n] = int(z.imag)
    return re, im


def batch_covariance(s, first_chip, plan=(BATCH_CHIPS, BATCH_PERIOD)):
    """Exact batch sums, [batch][entry], before any saturation.

    plan is the batch (B chips, period P frames) of the lane count, 16 / 20 at
    14 lanes; batch j covers the slot-relative chips [Pj, Pj + B).
    """
    batch_chips, period = plan
    batches = SLOT_CHIPS // period
    history = COV_LAGS - 1
    re, im = _stream_array(s, first_chip - history, SLOT_CHIPS + history)
    chips = np.array([history + period * j + i
                      for j in range(batches) for i in range(batch_chips)])
    sums = []
    for lag, u, v in covariance_entries():
        a_re = re[u, chips]
        a_im = im[u, chips]
        b_re = re[v, chips - lag]
        b_im = im[v, chips - lag]
        p_re = rnd11(a_re * b_re + a_im * b_im)
        p_im = rnd11(a_im * b_re - a_re * b_im)
        p_re = p_re.reshape(batches, batch_chips).sum(axis=1)
        p_im = p_im.reshape(batches, batch_chips).sum(axis=1)
        sums.append([complex(int(x), int(y)) for x, y in zip(p_re, p_im)])
    return [[sums[e][j] for e in range(COV_ENTRIES)] for j in range(batches)]


def slot_covariance(s, first_chip, plan=(BATCH_CHIPS, BATCH_PERIOD)):
    """Slot sums of the 250 entries, saturated to 24 bits per component."""
    batches = batch_covariance(s, first_chip, plan)
    totals = [sum(batch[e] for batch in batches) for e in range(COV_ENTRIES)]
    return [saturate_complex(z) for z in totals]


def full_covariance(R):
    """64 x 64 matrix in the solver's vector order i = 2t + a, t = 2k + 1 - p."""
    index = {entry: e for e, entry in enumerate(covariance_entries())}
    size = 2 * 2 * CHANNEL_TAPS
    matrix = np.zeros((size, size), dtype=complex)
    for i in range(size):
        t_i, a_i = divmod(i, 2)
        k_i, q_i = divmod(t_i, 2)
        u_i = 2 * (1 - q_i) + a_i
        for j in range(size):
            t_j, a_j = divmod(j, 2)
            k_j, q_j = divmod(t_j, 2)
            u_j = 2 * (1 - q_j) + a_j
            lag = k_j - k_i
            if lag > 0 or (lag == 0 and u_i <= u_j):
                matrix[i, j] = R[index[(lag, u_i, u_j)]]
            else:
                matrix[i, j] = R[index[(-lag, u_j, u_i)]].conjugate()
    return matrix


# ----------------------------------------------------------------------------
# Channel vector
# ----------------------------------------------------------------------------

def slot_channel(s, code, first_chip):
    """h[4k + u] = sum over the slot of s_u[m] g(m + k - D), exact."""
    factors = [despread_factor(c) for c in code[:RADIO_CHIPS]]
    h = [0j] * (CHANNEL_TAPS * STREAMS)
    for m in range(first_chip, first_chip + SLOT_CHIPS):
        for k in range(CHANNEL_TAPS):
            g = factors[(m + k - DECISION_DELAY) % RADIO_CHIPS]
            for u in range(STREAMS):
                h[4 * k + u] += s[u][m] * g
    return [complex(int(z.real), int(z.imag)) for z in h]
