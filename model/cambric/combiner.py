import numpy as np

# FORMATS
V_BITS = 18                 # whitened components, s18.9, symmetric saturation
V_FRAC = 9
X_BITS = 38                 # scaled input, 25 fractional bits
X_FRAC = 25
A_BITS = 18                 # scaled row residual, e - 1 fractional bits
Z_BITS = 38                 # beta, z and rho carry 18 fractional bits
B_FRAC = 2 * V_FRAC
N_BITS = 38                 # numerator into the divider
S_BITS = 37                 # SINR into the divider and the code
SYMBOL_BITS = 12            # s12.10
RECIP_INDEX_BITS = 9
RECIP_ONE = 1 << 17

# off-diagonal order of the factor word
OFF_INDEX = {(1, 0): 0, (2, 0): 1, (2, 1): 2, (3, 0): 3, (3, 1): 4, (3, 2): 5}


def _sat(x, bits):
    hi = (1 << (bits - 1)) - 1
    return np.clip(x, -hi - 1, hi)


def _sat_sym(x, bits):
    hi = (1 << (bits - 1)) - 1
    return np.clip(x, -hi, hi)


def _msb(x):
    """Position of the leading one of a non-negative integer, 0 for 0."""
    x = np.asarray(x, dtype=np.int64)
    out = np.zeros(x.shape, dtype=np.int64)
    for bit in range(62, -1, -1):
        hit = (out == 0) & ((x >> bit) & 1).astype(bool)
        out = np.where(hit, bit, out)
    return out


def _shift(x, s, bits=None):
    """x * 2^s: exact for s >= 0, round half up for s < 0, then saturated."""
    x = np.asarray(x, dtype=np.int64)
    s = np.broadcast_to(np.asarray(s, dtype=np.int64), x.shape)
    left = np.clip(s, 0, 28)          # reachable shifts keep every value below 2^62
    right = np.clip(-s, 0, 62)
    up = x << left
    down = (x + np.where(right > 0, np.int64(1) << np.maximum(right - 1, 0), 0)) >> right
    out = np.where(s >= 0, up, down)
    return out if bits is None else _sat(out, bits)


def _complex_mul(a, b, conj_a=False):
    ar, ai = a[..., 0], a[..., 1]
    br, bi = b[..., 0], b[..., 1]
    if conj_a:
        ai = -ai
    return np.stack([ar * br - ai * bi, ar * bi + ai * br], axis=-1)


def _normalize17(x):
    """Smallest c >= 0 with both parts of floor(x / 2^c) in s17."""
    mag = np.maximum(np.where(x < 0, ~x, x)[..., 0], np.where(x < 0, ~x, x)[..., 1])
    need = _msb(mag) + np.where(mag > 0, 2, 1)
    c = np.maximum(need - 17, 0)
    return x >> c[..., None], c


# TABLES
def recip_table():
    """T[k] = round(2^26 / (512 + k)) for k = 0..512."""
    k = np.arange(513, dtype=np.int64)
    return ((np.int64(1) << 27) // (512 + k) + 1) >> 1


def _ceil_threshold(k):
    # smallest integer T with T >= 2^18 * 10^((2k - 81) / 80), exact
    num = 2 * k - 81
    guess = int((1 << B_FRAC) * 10.0 ** (num / 80.0))

    def at_least(t):
        if num >= 0:
            return t ** 80 >= (1 << B_FRAC) ** 80 * 10 ** num
        return t ** 80 * 10 ** (-num) >= (1 << B_FRAC) ** 80

    t = max(guess - 2, 0)
    while not at_least(t):
        t += 1
    return t


def sinr_thresholds():
    """tau[k - 1] for codes k = 1..255, SINR in units of 2^-18."""
    return np.array([_ceil_threshold(k) for k in range(1, 256)], dtype=np.int64)


RECIP_TABLE = recip_table()
SINR_THRESHOLDS = sinr_thresholds()


# PRIMITIVES
def reciprocal(d):
    """(n, r) with n the leading-one position of d > 0 and r / 2^17 close to 2^n / d."""
    d = np.asarray(d, dtype=np.int64)
    n = _msb(d)
    m = np.where(n <= 18, d << np.maximum(18 - n, 0), d >> np.maximum(n - 18, 0))
    index = (m >> 9) & 511
    frac = m & 511
    slope = RECIP_TABLE[index] - RECIP_TABLE[index + 1]
    return n, RECIP_TABLE[index] - ((slope * frac) >> 9)


def divide(num, den):
    """s12.10 quotient of num (s38) by den, both in the same units; 0 when den is 0."""
    num = np.asarray(num, dtype=np.int64)
    den = np.asarray(den, dtype=np.int64)
    n, r = reciprocal(np.maximum(den, 1))
    scaled = _shift(num, 15 - n[..., None], A_BITS)
    q = _sat((scaled * r[..., None] + (1 << 21)) >> 22, SYMBOL_BITS)
    return np.where((den > 0)[..., None], q, 0)


def sinr_code(sinr):
    """clamp(round(40 log10(sinr / 2^18)) + 40, 0, 255), exact, for sinr in units of 2^-18."""
    return np.searchsorted(SINR_THRESHOLDS, np.asarray(sinr, dtype=np.int64), side="right").astype(np.int64)


def slice_decision(symbol, modulation):
    """Odd decision level per axis of an s12.10 symbol for modulation code 0..4."""
    symbol = np.asarray(symbol, dtype=np.int64)
    q = np.asarray(modulation, dtype=np.int64)
    valid = (q >= 1) & (q <= 4)
    qc = np.clip(q, 1, 4)
    top = (np.int64(1) << qc) - 1
    d = 2 * (symbol >> (11 - qc)) + 1
    d = np.clip(d, -top, top)
    return np.where(valid, d, 0)


# WHITENING
def _factor_fields(F):
    F = np.asarray(F, dtype=np.int64)
    pivot = F[:, 0:4]
    off = F[:, 4:16].reshape(-1, 6, 2)
    shift = F[:, 16]
    return pivot, off, shift


def whiten(x, F):
    """v = L_true^-1 x in s18.9 for x int64[n, 4, 2] in y units."""
    pivot, off, shift = _factor_fields(F)
    x = np.asarray(x, dtype=np.int64)
    expo = np.clip(_msb(pivot), 10, 17)
    s = (X_FRAC - shift)[:, None, None]
    scaled = np.where(s >= 0, x << np.clip(s, 0, 40), x >> np.clip(-s, 0, 40))
    scaled = _sat(scaled, X_BITS)
    v = np.zeros_like(x)
    for i in range(4):
        acc = scaled[:, i].copy()
        for j in range(i):
            acc -= _complex_mul(off[:, OFF_INDEX[(i, j)]], v[:, j])
        k = (26 - expo[:, i])[:, None]
        a = _sat((acc + (np.int64(1) << (k - 1))) >> k, A_BITS)
        e = expo[:, i][:, None]
        prod = a * pivot[:, i][:, None]
        v[:, i] = _sat_sym((prod + (np.int64(1) << (e - 1))) >> e, V_BITS)
    return v


def _inner(a, b):
    """sum over antennas of conj(a) * b."""
    return _complex_mul(a, b, conj_a=True).sum(axis=-2)


# COMBINING
def _one_layer(beta, z):
    return divide(z, beta), beta


def _pair(beta1, beta2, z1, z2, rho):
    rho_m, c_rho = _normalize17(rho)
    z1_m, c1 = _normalize17(z1)
    z2_m, c2 = _normalize17(z2)
    n1, r1 = reciprocal(beta1 + (1 << B_FRAC))
    n2, r2 = reciprocal(beta2 + (1 << B_FRAC))
    w1 = (rho_m * r2[:, None]) >> 17
    w2 = (rho_m * r1[:, None]) >> 17
    q1 = (rho_m * w1).sum(axis=-1)
    q2 = (rho_m * w2).sum(axis=-1)
    hi = np.int64(1) << 37
    sinr1 = np.clip(beta1 - np.minimum(_shift(q1, 2 * c_rho - n2), hi), 0, (1 << S_BITS) - 1)
    sinr2 = np.clip(beta2 - np.minimum(_shift(q2, 2 * c_rho - n1), hi), 0, (1 << S_BITS) - 1)
    p1 = _complex_mul(w1, z2_m)
    p2 = _complex_mul(w2, z1_m, conj_a=True)
    num1 = _sat(z1 - _shift(p1, (c_rho + c2 - n2)[:, None], 39), N_BITS)
    num2 = _sat(z2 - _shift(p2, (c_rho + c1 - n1)[:, None], 39), N_BITS)
    return (divide(num1, sinr1), sinr1), (divide(num2, sinr2), sinr2)


def pack_word(symbol, code):
    return ((symbol[..., 0] & 0xFFF) << 20) | ((symbol[..., 1] & 0xFFF) << 8) | (code & 0xFF)


def combine(y, F, h, modulation, layers):
    """Words int64[layers, n] and residual e int64[n, 4, 2] of one pass.

    y int64[n, 4, 2], F int64[n, 17], h int64[layers, n, 4, 2], modulation int64[layers, n].
    The words are those of a valid pass; a pass whose out_valid is 0 sends zero words.
    """
    y = np.asarray(y, dtype=np.int64)
    h = np.asarray(h, dtype=np.int64)
    modulation = np.asarray(modulation, dtype=np.int64)
    v = whiten(y, F)
    u = [whiten(h[l], F) for l in range(layers)]
    beta = [(u[l] * u[l]).sum(axis=(-1, -2)) for l in range(layers)]
    z = [_inner(u[l], v) for l in range(layers)]
    if layers == 1:
        results = [_one_layer(beta[0], z[0])]
    else:
        results = list(_pair(beta[0], beta[1], z[0], z[1], _inner(u[0], u[1])))
    words = np.zeros((layers, y.shape[0]), dtype=np.int64)
    residual = y * 16
    for l, (symbol, sinr) in enumerate(results):
        words[l] = pack_word(symbol, sinr_code(sinr))
        q = modulation[l]
        d = slice_decision(symbol, q[:, None])
        level = d << np.clip(4 - q, 0, 3)[:, None]
        residual = residual - _complex_mul(h[l], level[:, None, :])
    e = _sat((residual + 8) >> 4, 16)
    return words, e


# FLOATING-POINT TWIN
def factor_matrix(F):
    """L_true = 2^t L as complex[n, 4, 4]."""
    pivot, off, shift = _factor_fields(F)
    n = pivot.shape[0]
    L = np.zeros((n, 4, 4), dtype=complex)
    for i in range(4):
        L[:, i, i] = 1024.0 / np.where(pivot[:, i] > 0, pivot[:, i], 1)
    for (i, j), k in OFF_INDEX.items():
        L[:, i, j] = (off[:, k, 0] + 1j * off[:, k, 1]) / 65536.0
    return L * (2.0 ** shift)[:, None, None]


def combine_float(y, F, h, modulation, layers):
    """Floating-point twin of combine().

    Returns (symbols complex[layers, n], sinr float[layers, n] linear,
    decisions complex[layers, n] in odd integer levels, residual complex[n, 4]).
    """
    y = np.asarray(y, dtype=np.int64)
    yc = y[..., 0] + 1j * y[..., 1]
    hc = np.asarray(h, dtype=np.int64)
    hc = hc[..., 0] + 1j * hc[..., 1]
    modulation = np.asarray(modulation, dtype=np.int64)
    L = factor_matrix(F)
    v = np.linalg.solve(L, yc[..., None])[..., 0]
    u = [np.linalg.solve(L, hc[l][..., None])[..., 0] for l in range(layers)]
    beta = [np.sum(np.abs(u[l]) ** 2, axis=-1) for l in range(layers)]
    z = [np.sum(np.conj(u[l]) * v, axis=-1) for l in range(layers)]
    with np.errstate(divide="ignore", invalid="ignore"):
        if layers == 1:
            sinr = [beta[0]]
            symbols = [z[0] / beta[0]]
        else:
            rho = np.sum(np.conj(u[0]) * u[1], axis=-1)
            sinr = [beta[0] - np.abs(rho) ** 2 / (beta[1] + 1), beta[1] - np.abs(rho) ** 2 / (beta[0] + 1)]
            symbols = [(z[0] - rho * z[1] / (beta[1] + 1)) / sinr[0],
                       (z[1] - np.conj(rho) * z[0] / (beta[0] + 1)) / sinr[1]]
    symbols = [np.nan_to_num(s) for s in symbols]
    decisions = []
    residual = yc.astype(complex)
    for l in range(layers):
        q = modulation[l]
        qc = np.clip(q, 1, 4)
        top = 2.0 ** qc - 1

        def level(x):
            return np.clip(2 * np.floor(x * 2.0 ** qc / 2) + 1, -top, top)
        valid = (q >= 1) & (q <= 4)
        d = np.where(valid, level(symbols[l].real) + 1j * level(symbols[l].imag), 0)
        decisions.append(d)
        residual = residual - hc[l] * (d * 2.0 ** -qc)[:, None]
    return np.array(symbols), np.array(sinr), np.array(decisions), residual
