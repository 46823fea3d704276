import numpy as np

from . import covariance, factor, fft, pilot
from .top import GRID, Receiver


def forward(L, b):
    """L^-1 b by forward substitution over bins, L complex[n, 4, 4], b complex[n, 4]."""
    x = np.zeros_like(b)
    for i in range(4):
        x[:, i] = (b[:, i] - np.sum(L[:, i, :i] * x[:, :i], axis=1)) / L[:, i, i]
    return x


def decide(symbols, modulation):
    """Nearest odd level per axis, clipped to the constellation, zero where unallocated."""
    q = np.clip(modulation, 1, 4)
    top = 2.0 ** q - 1

    def level(value):
        return np.clip(2 * np.floor(value * 2.0 ** q / 2) + 1, -top, top)
    d = level(symbols.real) + 1j * level(symbols.imag)
    return np.where(modulation > 0, d, 0), q


def combine_exact(y, L, h, modulation, layers):
    """Whitened MMSE with exact division: symbols, linear SINR and residual."""
    with np.errstate(divide="ignore", invalid="ignore"):
        v = forward(L, y)
        u = [forward(L, h[layer]) for layer in range(layers)]
        beta = [np.sum(np.abs(w) ** 2, axis=1) for w in u]
        z = [np.sum(np.conj(w) * v, axis=1) for w in u]
        if layers == 1:
            sinr = [beta[0]]
            symbols = [z[0] / beta[0]]
        else:
            rho = np.sum(np.conj(u[0]) * u[1], axis=1)
            sinr = [beta[0] - np.abs(rho) ** 2 / (beta[1] + 1), beta[1] - np.abs(rho) ** 2 / (beta[0] + 1)]
            symbols = [(z[0] - rho * z[1] / (beta[1] + 1)) / sinr[0],
                       (z[1] - np.conj(rho) * z[0] / (beta[0] + 1)) / sinr[1]]
    symbols = np.nan_to_num(np.array(symbols))
    residual = y.copy()
    for layer in range(layers):
        d, q = decide(symbols[layer], modulation[layer])
        residual = residual - h[layer] * (d * 2.0 ** -q)[:, None]
    return symbols, np.nan_to_num(np.array(sinr)), residual


class FloatReceiver(Receiver):
    """The receiver's passes, banks and event rules in float64 arithmetic."""

    def init_state(self):
        bins, layers = GRID, self.cfg.layers
        self.cov = np.zeros((bins, 4, 4), dtype=np.complex128)
        self.fac = np.tile(np.eye(4, dtype=np.complex128), (bins, 1, 1))
        self.est = np.zeros((2, layers, bins, 4), dtype=np.complex128)
        self.first_pilot = np.zeros((2, bins, 4), dtype=np.complex128)

    def bins_of(self, adc_symbol, symbol, band):
        td = np.concatenate([self.front[u].symbol_float(adc_symbol[2 * u:2 * u + 2], symbol) for u in (0, 1)])
        spectrum = fft.fft1024_float(td, self.cfg.fft_scale)
        return spectrum[:, self.fft_bins[band]].T.copy()

    def combine(self, y, fac, h, modulation):
        symbols, sinr, e = combine_exact(y, fac, h, modulation, self.cfg.layers)
        return np.zeros((self.cfg.layers, len(y)), dtype=np.int64), symbols, sinr, e

    def estimate(self, y0, y1, band):
        return pilot.estimate_float(y0, y1, self.sequence[band], self.cfg.layers)

    def update(self, cov, e, enable):
        pairs = np.stack([e.real, e.imag], axis=-1) if np.iscomplexobj(e) else e
        return covariance.update_float(cov, pairs, self.cfg.cov_mu, enable)

    def factorize(self, cov):
        return factor.factor_float(cov, self.cfg.loading, self.cfg.pivot_floor)
