from decimal import Decimal, getcontext

import numpy as np
import pytest

from cambric import combiner

PAIRS = [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)]
getcontext().prec = 50


def factor_word(pivots, off=None, shift=3):
    F = np.zeros(17, dtype=np.int64)
    F[:4] = pivots
    if off is not None:
        F[4:16] = np.asarray(off).reshape(12)
    F[16] = shift
    return F


def true_factor(F):
    """2^t L with L_ii = 2^10 / p_i and L_ij = o_ij / 2^16."""
    L = np.zeros((4, 4), dtype=np.complex128)
    for i in range(4):
        L[i, i] = 1024.0 / F[i]
    for k, (i, j) in enumerate(PAIRS):
        L[i, j] = (F[4 + 2 * k] + 1j * F[5 + 2 * k]) / 65536.0
    return L * 2.0 ** F[16]


def to_complex(x):
    x = np.asarray(x)
    return x[..., 0] + 1j * x[..., 1]


def code_of(sinr):
    """clamp(round(40 log10 SINR) + 40, 0, 255) with 50-digit decimals."""
    if sinr <= 0:
        return 0
    value = Decimal(40) * (Decimal(sinr)).log10()
    return int(min(max(int(value.to_integral_value()) + 40, 0), 255))


def unpack(word):
    word = int(word)
    i = (word >> 20) & 0xFFF
    q = (word >> 8) & 0xFFF
    i -= (i >> 11) << 12
    q -= (q >> 11) << 12
    return i, q, word & 0xFF


# SLICER
def nearest_odd(symbol, q):
    """Nearest odd level of symbol * 2^(q-10), a tie taking the level above, clipped to +-(2^q - 1)."""
    value = symbol * 2 ** q                 # in units of 2^-10
    level = 2 * (value // 2048) + 1         # odd level whose interval [level - 1, level + 1) holds value
    top = 2 ** q - 1
    return max(min(level, top), -top)


@pytest.mark.parametrize("q", [1, 2, 3, 4])
def test_slicer_every_symbol(q):
    symbols = np.arange(-2048, 2048)
    got = combiner.slice_decision(symbols, q)
    expected = [nearest_odd(int(s), q) for s in symbols]
    assert list(got) == expected


def test_slicer_hand_values():
    cases = {1: [(0, 1), (-1, -1), (2047, 1), (-2048, -1)],
             2: [(511, 1), (512, 3), (-512, -1), (-513, -3), (2047, 3), (-2048, -3)],
             3: [(255, 1), (256, 3), (2047, 7), (-2048, -7), (0, 1), (-1, -1)],
             4: [(895, 13), (896, 15), (2047, 15), (-2048, -15), (64, 1), (128, 3)]}
    for q, pairs in cases.items():
        for symbol, level in pairs:
            assert combiner.slice_decision(np.array([symbol]), q)[0] == level


@pytest.mark.parametrize("q", [0, 5, 6, 7])
def test_slicer_unallocated_codes(q):
    assert np.all(combiner.slice_decision(np.arange(-2048, 2048, 17), q) == 0)


# SINR CODE
def test_sinr_code_known_points():
    points = {0: 0, 1: 0, 26979: 0, 26980: 1, 1 << 18: 40, 10 << 18: 80, 100 << 18: 120,
              60400414911: 254, 60400414912: 255, (1 << 36) - 1: 255, (1 << 37) - 1: 255}
    for sinr, code in points.items():
        assert combiner.sinr_code(np.array([sinr]))[0] == code


def test_sinr_code_thresholds_and_random():
    for k in (1, 255):
        exact = Decimal(1 << 18) * Decimal(10) ** (Decimal(2 * k - 81) / 80)
        assert int(exact.to_integral_value(rounding="ROUND_CEILING")) == {1: 26980, 255: 60400414912}[k]
    assert combiner.SINR_THRESHOLDS[0] == 26980 and combiner.SINR_THRESHOLDS[-1] == 60400414912
    rng = np.random.default_rng(1)
    sinr = np.concatenate([rng.integers(1, 1 << 37, 3000), (2.0 ** rng.uniform(14, 37, 3000)).astype(np.int64)])
    codes = combiner.sinr_code(sinr)
    for s, c in zip(sinr, codes):
        assert c == code_of(Decimal(int(s)) / (1 << 18))


# RECIPROCAL AND DIVISION
def test_reciprocal_accuracy():
    rng = np.random.default_rng(2)
    d = np.concatenate([rng.integers(1, 1 << 37, 5000), [1, 2, 3, 511, 512, 513, (1 << 37) - 1]])
    n, r = combiner.reciprocal(d)
    for dv, nv, rv in zip(d, n, r):
        assert nv == int(dv).bit_length() - 1
        assert abs(int(rv) - 2 ** (17 + int(nv)) / int(dv)) <= 2
        assert 65536 <= rv <= 131072


def test_reciprocal_of_power_of_two_is_one():
    # r = 2^17 needs 18 unsigned bits, one more than a signed multiplier port takes
    d = np.int64(1) << np.arange(37)
    n, r = combiner.reciprocal(d)
    assert np.array_equal(n, np.arange(37))
    assert np.all(r == 1 << 17)


def test_divide_by_zero_gives_zero():
    num = np.array([[123456, -654321]], dtype=np.int64)
    assert np.all(combiner.divide(num, np.array([0])) == 0)


# ONE LAYER, IDENTITY FACTOR
def one_layer(y, h, q, F):
    n = len(y)
    Fs = np.tile(F, (n, 1))
    return combiner.combine(np.asarray(y, dtype=np.int64), Fs, np.asarray(h, dtype=np.int64)[None],
                            np.asarray(q, dtype=np.int64)[None], 1)


def test_one_layer_identity_hand_case():
    # L = 8 I, h = 64 on antenna 0, y = 32 + 16j: s = conj(h) y / |h|^2 = 0.5 + 0.25j, SINR = 4096 / 64
    y = np.zeros((1, 4, 2), dtype=np.int64)
    h = np.zeros((1, 4, 2), dtype=np.int64)
    y[0, 0] = (32, 16)
    h[0, 0] = (64, 0)
    words, e = one_layer(y, h, [1], factor_word([1024] * 4))
    assert words.shape == (1, 1) and e.shape == (1, 4, 2)
    # 40 log10(64) = 72.25, code 112
    assert unpack(words[0, 0]) == (512, 256, 112)
    # QPSK decides (+1, +1), so e = y - h (1 + j) / 2
    assert e[0, 0].tolist() == [0, -16]
    assert np.all(e[0, 1:] == 0)


def test_residual_rounds_half_up():
    y = np.zeros((2, 4, 2), dtype=np.int64)
    h = np.zeros((2, 4, 2), dtype=np.int64)
    y[0, 0] = (32, 16)
    y[1, 0] = (-32, -16)
    h[:, 0] = (64, 0)
    h[:, 2] = (1, 0)
    words, e = one_layer(y, h, [1, 1], factor_word([1024] * 4))
    # antenna 2 carries y = 0 and h = 1: e = -(+-1 +-j) / 2, so -0.5 gives 0 and +0.5 gives 1
    assert e[0, 2].tolist() == [0, 0]
    assert e[1, 2].tolist() == [1, 1]
    assert e[1, 0].tolist() == [0, 16]


def test_residual_saturates():
    # antenna 1 has a huge L_11 (p = 1), so antenna 0 decides -15 at 256-QAM
    F = factor_word([1024, 1, 1024, 1024])
    y = np.zeros((2, 4, 2), dtype=np.int64)
    h = np.zeros((2, 4, 2), dtype=np.int64)
    y[:, 0] = (-512, 0)
    h[:, 0] = (512, 0)
    y[0, 1] = (32767, 0)
    h[0, 1] = (32767, 0)
    y[1, 1] = (-32768, 0)
    h[1, 1] = (-32768, 0)
    words, e = one_layer(y, h, [4, 4], F)
    # the decision is -15 + j, the imaginary part of the symbol being 0
    assert e[0, 0].tolist() == [-512 + 480, -32]
    # 32767 + 32767 * 15 / 16 and -32768 - 32768 * 15 / 16 leave s16
    assert e[0, 1].tolist() == [32767, -2048]
    assert e[1, 1].tolist() == [-32768, 2048]


@pytest.mark.parametrize("layers", [1, 2])
def test_unallocated_residual_is_y(layers):
    rng = np.random.default_rng(layers)
    n = 64
    y = rng.integers(-32768, 32768, (n, 4, 2))
    h = rng.integers(-20000, 20000, (layers, n, 4, 2))
    F = np.tile(factor_word([1500, 1800, 1300, 2000], rng.integers(-9000, 9000, 12), 12), (n, 1))
    q = rng.choice([0, 5, 6, 7], (layers, n))
    words, e = combiner.combine(y, F, h, q, layers)
    assert words.shape == (layers, n)
    assert np.array_equal(e, y)


# FLOAT COMPARISON
def random_case(rng, n, layers):
    F = np.zeros((n, 17), dtype=np.int64)
    F[:, :4] = rng.integers(1100, 3000, (n, 4))
    F[:, 4:16] = rng.integers(-16000, 16000, (n, 12))
    F[:, 16] = 6
    h = rng.integers(-1000, 1000, (layers, n, 4, 2))
    levels = np.array([-3, -1, 1, 3])
    d = rng.choice(levels, (layers, n, 2))
    x = (d[..., 0] + 1j * d[..., 1]) / 4.0
    y = np.zeros((n, 4), dtype=np.complex128)
    for layer in range(layers):
        y += to_complex(h[layer]) * x[layer][:, None]
    y += rng.normal(0, 20, (n, 4)) + 1j * rng.normal(0, 20, (n, 4))
    y = np.stack([np.round(y.real), np.round(y.imag)], axis=-1).astype(np.int64)
    return y, F, h


def float_mmse(y, F, h, layers):
    L = true_factor(F)
    v = np.linalg.solve(L, to_complex(y))
    u = [np.linalg.solve(L, to_complex(h[layer])) for layer in range(layers)]
    # whitened parts stay inside s18.9, where nothing saturates
    assert max(np.abs(np.concatenate([v] + u).view(float)).max(), 0) < 250
    beta = [np.vdot(u[layer], u[layer]).real for layer in range(layers)]
    z = [np.vdot(u[layer], v) for layer in range(layers)]
    if layers == 1:
        return [z[0] / beta[0]], beta
    rho = np.vdot(u[0], u[1])
    sinr = [beta[0] - abs(rho) ** 2 / (beta[1] + 1), beta[1] - abs(rho) ** 2 / (beta[0] + 1)]
    symbols = [(z[0] - rho * z[1] / (beta[1] + 1)) / sinr[0],
               (z[1] - np.conj(rho) * z[0] / (beta[0] + 1)) / sinr[1]]
    return symbols, sinr


@pytest.mark.parametrize("layers", [1, 2])
def test_mmse_against_float(layers):
    rng = np.random.default_rng(10 + layers)
    n = 300
    y, F, h = random_case(rng, n, layers)
    q = np.full((layers, n), 2)
    words, _ = combiner.combine(y, F, h, q, layers)
    for b in range(n):
        symbols, sinr = float_mmse(y[b], F[b], h[:, b], layers)
        for layer in range(layers):
            i, qv, code = unpack(words[layer, b])
            got = (i + 1j * qv) / 1024
            assert abs(got - symbols[layer]) <= 1 / 1024 + 1e-3 * abs(symbols[layer])
            assert abs(code - code_of(Decimal(float(sinr[layer])))) <= 1


def test_whitening_against_float():
    rng = np.random.default_rng(5)
    n = 200
    y, F, _ = random_case(rng, n, 1)
    v = combiner.whiten(y, F)
    for b in range(n):
        exact = np.linalg.solve(true_factor(F[b]), to_complex(y[b])) * 512
        assert np.all(np.abs(to_complex(v[b]) - exact) <= 4)


def test_two_layer_residual_uses_both_decisions():
    rng = np.random.default_rng(21)
    n = 100
    y, F, h = random_case(rng, n, 2)
    q = np.array([np.full(n, 2), np.full(n, 1)])
    words, e = combiner.combine(y, F, h, q, 2)
    for b in range(n):
        residual = 16 * to_complex(y[b])
        for layer, qv in ((0, 2), (1, 1)):
            i, qq, _ = unpack(words[layer, b])
            d = nearest_odd(i, qv) + 1j * nearest_odd(qq, qv)
            residual -= to_complex(h[layer, b]) * d * 2 ** (4 - qv)
        expected = np.clip(np.floor((residual + 8 + 8j).real / 16), -32768, 32767) + \
            1j * np.clip(np.floor((residual + 8 + 8j).imag / 16), -32768, 32767)
        assert np.array_equal(to_complex(e[b]), expected)


# REVIEW CASES
QAM256 = np.arange(-15, 16, 2)


def identity_factor(n, pivot=1024, shift=3):
    """Factor words with L_true = 2^shift * 1024 / pivot times the identity."""
    return np.tile(factor_word([pivot] * 4, shift=shift), (n, 1))


def to_pairs(x):
    x = np.asarray(x)
    return np.stack([np.round(x.real), np.round(x.imag)], axis=-1).astype(np.int64)


def fixed_symbols(words):
    i, q, _ = np.vectorize(unpack, otypes=[int, int, int])(words)
    return i + 1j * q


def test_two_layer_56db_decision_matches_float():
    # u1 = 222(1+j)(1,1,1,1) and u2 = 222(1+j)(1,-1,1,-1) with L_true = 8 I, so rho = 0
    # and beta = 1.504 * 2^36, which only the u37 SINR keeps unclamped
    x2 = (QAM256[:, None] + 1j * QAM256[None, :]).reshape(-1) / 16
    n = len(x2)
    x1 = np.full(n, (3 + 3j) / 16)
    h1 = np.full((n, 4), 1776 * (1 + 1j))
    h2 = h1 * np.array([1, -1, 1, -1])
    h = np.stack([to_pairs(h1), to_pairs(h2)])
    y = to_pairs(h1 * x1[:, None] + h2 * x2[:, None])
    assert np.array_equal(y[..., 0] + 1j * y[..., 1], h1 * x1[:, None] + h2 * x2[:, None])
    F = identity_factor(n)
    q = np.full((2, n), 4)
    u1 = combiner.whiten(h[0], F)
    assert np.all(u1 == 222 * 512)
    beta = (u1 * u1).sum(axis=(-1, -2))
    assert np.all(beta == 103356039168) and np.all(beta > 1 << 36)

    # |u_i| = 314 is above the y saturation limit, so only the sums x1 +- x2 that keep
    # every whitened part of y below 256 are expected to decide right
    v = combiner.whiten(y, F)
    inside = np.all(np.abs(y) * 64 < 131071, axis=(-1, -2))
    assert np.array_equal(np.any(np.abs(v) == 131071, axis=(-1, -2)), ~inside)
    assert inside.sum() == 124

    words, e = combiner.combine(y, F, h, q, 2)
    symbols, sinr, decisions, residual = combiner.combine_float(y, F, h, q, 2)
    assert np.allclose(decisions[0], 3 + 3j) and np.allclose(decisions[1], x2 * 16)
    for layer in range(2):
        got = fixed_symbols(words[layer])
        level = combiner.slice_decision(np.stack([got.real, got.imag], -1).astype(np.int64), 4)
        level = level[:, 0] + 1j * level[:, 1]
        assert np.array_equal(level[inside], decisions[layer][inside])
        assert np.all(np.abs(got.real - symbols[layer].real * 1024)[inside] <= 1)
        assert np.all(np.abs(got.imag - symbols[layer].imag * 1024)[inside] <= 1)
        assert np.all(words[layer] & 0xFF == 255)
    assert np.all(e[inside] == 0)


UNIT_WHITENED = [[1, 0, 0, 0], [1j, 0, 0, 0], [0, 0, 0, -1], [0.5, 0.5, 0.5, 0.5],
                 [0.5 + 0.5j, 0.5 - 0.5j, 0, 0], [0, -0.5 - 0.5j, 0.5, 0.5j]]


def test_power_of_two_divisor_one_layer():
    # every u has |u|^2 = 1, so beta = 2^18 and r = 2^17
    rng = np.random.default_rng(31)
    count = 400
    u = np.repeat(np.array(UNIT_WHITENED), count, axis=0)
    n = len(u)
    x = rng.uniform(-1.95, 1.95, n) + 1j * rng.uniform(-1.95, 1.95, n)
    noise = rng.normal(0, 0.02, (n, 4)) + 1j * rng.normal(0, 0.02, (n, 4))
    h = to_pairs(8 * u)
    y = to_pairs(8 * (u * x[:, None] + noise))
    F = identity_factor(n)
    q = rng.integers(1, 5, (1, n))
    uw = combiner.whiten(h, F)
    assert np.all((uw * uw).sum(axis=(-1, -2)) == 1 << 18)
    words, _ = combiner.combine(y, F, h[None], q, 1)
    symbols, _, _, _ = combiner.combine_float(y, F, h[None], q, 1)
    got = fixed_symbols(words[0])
    want = symbols[0] * 1024
    assert np.all(np.abs(got.real - want.real) <= 1) and np.all(np.abs(got.imag - want.imag) <= 1)
    clear = (np.abs(want.real) > 1) & (np.abs(want.imag) > 1)
    assert np.all(np.sign(got.real[clear]) == np.sign(want.real[clear]))
    assert np.all(np.sign(got.imag[clear]) == np.sign(want.imag[clear]))
    assert np.all(words[0] & 0xFF == 40)


THREE_WHITENED = [[1, 1, 1, 0], [1 + 1j, 1, 0, 0], [0, 1j, -1, 1j], [1 + 1j, 0, 0, -1]]


@pytest.mark.parametrize("beta2", [0, 1 << 18, 3 << 18])
def test_power_of_two_divisor_two_layers(beta2):
    # D_2 = beta_2 + 2^18 is 2^18, 2^19 or 2^20, so r_2 = 2^17 scales rho into w_1
    rng = np.random.default_rng(40 + beta2 % 97)
    n = 600
    F = identity_factor(n)
    h1 = rng.integers(-400, 400, (n, 4)) + 1j * rng.integers(-400, 400, (n, 4))
    shapes = {0: [[0, 0, 0, 0]], 1 << 18: UNIT_WHITENED, 3 << 18: THREE_WHITENED}[beta2]
    u2 = np.array(shapes)[rng.integers(0, len(shapes), n)]
    h2 = 8 * u2
    x = rng.choice(QAM256, (2, n, 2)) / 16
    x = x[..., 0] + 1j * x[..., 1]
    y = h1 * x[0][:, None] + h2 * x[1][:, None]
    y += rng.normal(0, 4, (n, 4)) + 1j * rng.normal(0, 4, (n, 4))
    h = np.stack([to_pairs(h1), to_pairs(h2)])
    y = to_pairs(y)
    q = np.full((2, n), 4)
    u = combiner.whiten(h[1], F)
    assert np.all((u * u).sum(axis=(-1, -2)) == beta2)
    words, _ = combiner.combine(y, F, h, q, 2)
    symbols, _, _, _ = combiner.combine_float(y, F, h, q, 2)

    # Layer 1 is the one whose solution goes through r_2. Layer 2 divides by its own SINR
    # near 0 dB, where the whitening rounding alone moves the symbol by several LSBs.
    got = fixed_symbols(words[0])
    want = symbols[0] * 1024
    inside = (np.abs(want.real) < 2047) & (np.abs(want.imag) < 2047)
    assert inside.sum() > n // 2
    assert np.all(np.abs(got.real - want.real)[inside] <= 1)
    assert np.all(np.abs(got.imag - want.imag)[inside] <= 1)
    clear = inside & (np.abs(want.real) > 1) & (np.abs(want.imag) > 1)
    assert np.all(np.sign(got.real[clear]) == np.sign(want.real[clear]))
    assert np.all(np.sign(got.imag[clear]) == np.sign(want.imag[clear]))
    if beta2 == 0:
        # no second layer at all, so its SINR and symbol are zero
        assert np.all(words[1] == 0)


@pytest.mark.parametrize("shift", range(3, 17))
def test_input_scaling_never_saturates(shift, monkeypatch):
    # X = x << (25 - t) for every s16 part and t = 3..16 must stay inside s38
    values = np.arange(-32768, 32768, dtype=np.int64)
    assert (32767 << (25 - shift)) <= (1 << 37) - 1 and (-32768 << (25 - shift)) >= -(1 << 37)
    clipped = []
    plain = combiner._sat

    def watch(x, bits):
        out = plain(x, bits)
        if bits == combiner.X_BITS:
            clipped.append(int(np.count_nonzero(out != x)))
        return out

    monkeypatch.setattr(combiner, "_sat", watch)
    x = np.zeros((len(values), 4, 2), dtype=np.int64)
    x[:, 0, 0] = values
    x[:, 1, 1] = values[::-1]
    x[:, 2, 0] = np.roll(values, 1)
    x[:, 3, 1] = np.roll(values, 7)
    rng = np.random.default_rng(shift)
    F = np.zeros((len(values), 17), dtype=np.int64)
    F[:, :4] = rng.integers(1, 1 << 18, (len(values), 4)) >> rng.integers(0, 17, (len(values), 4))
    F[:, 4:16] = rng.integers(-(1 << 16), 1 << 16, (len(values), 12))
    F[:, 16] = shift
    combiner.whiten(x, F)
    assert clipped and sum(clipped) == 0


def y_limit_case(h0):
    # F = diag(p = 2048) with t = 4 gives L_true = 8 I, x = (15 + 15j) / 16 at 256-QAM
    F = identity_factor(1, pivot=2048, shift=4)
    h = np.zeros((1, 1, 4, 2), dtype=np.int64)
    h[0, 0, 0] = (h0, h0)
    y = np.zeros((1, 4, 2), dtype=np.int64)
    y[0, 0] = (0, 2 * h0 * 15 // 16)
    assert 2 * h0 * 15 % 16 == 0
    q = np.full((1, 1), 4)
    words, e = combiner.combine(y, F, h, q, 1)
    symbols, sinr, decisions, residual = combiner.combine_float(y, F, h, q, 1)
    got = fixed_symbols(words[0])[0]
    fixed = combiner.slice_decision(np.array([got.real, got.imag], dtype=np.int64), 4)
    return F, y, got, fixed, symbols[0, 0], sinr[0, 0], decisions[0, 0], e, residual


def test_whitened_y_saturation_limit_48db():
    # limit test: |u_0| = 256 is above the stated 193, so the whitened y clips at 256 and
    # the corner point is compressed into the wrong decision
    F, y, got, fixed, symbol, sinr, decision, e, residual = y_limit_case(1448)
    assert 10 * np.log10(sinr) == pytest.approx(48.16, abs=0.01)
    v = combiner.whiten(y, F)
    assert v[0, 0, 1] == 131071 and 2 * 1448 * 15 / 16 / 8 * 512 > 131071
    assert decision == 15 + 15j and symbol == pytest.approx(15 / 16 * (1 + 1j))
    assert abs(got.real - 724) <= 1 and abs(got.imag - 724) <= 1
    assert tuple(fixed) == (11, 11)
    assert np.all(residual == 0) and np.any(e != 0)


def test_whitened_y_below_limit_44db():
    F, y, got, fixed, symbol, sinr, decision, e, residual = y_limit_case(896)
    assert 10 * np.log10(sinr) == pytest.approx(43.99, abs=0.01)
    assert np.abs(combiner.whiten(y, F)).max() < 131071
    assert decision == 15 + 15j
    assert got == 960 + 960j and tuple(fixed) == (15, 15)
    assert np.all(e == 0)
