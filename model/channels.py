"""Jones channels for tests and cases"""

import cmath
import math
import random

import pmon_model as model

FULL_SCALE = (1 << (model.BEAT_BITS - 1)) - 1
DGD_UNIT = math.pi / 32768


class Source:
    """Seeded random numbers built on random() alone, whose sequence Python keeps stable."""

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def uniform(self, low, high):
        return low + (high - low) * self.generator.random()

    def gauss(self, sigma):
        u1 = 1.0 - self.generator.random()
        u2 = self.generator.random()
        return sigma * math.sqrt(-2.0 * math.log(u1)) * math.cos(2.0 * math.pi * u2)


# 2x2 complex matrices as (h11, h12, h21, h22)

def matmul(x, y):
    return (x[0] * y[0] + x[1] * y[2], x[0] * y[1] + x[1] * y[3],
            x[2] * y[0] + x[3] * y[2], x[2] * y[1] + x[3] * y[3])


def adjugate(x):
    return (x[3], -x[1], -x[2], x[0])


def hermitian(x):
    return (x[0].conjugate(), x[2].conjugate(), x[1].conjugate(), x[3].conjugate())


def scale(x, factor):
    return tuple(factor * value for value in x)


def unitary(alpha, beta, gamma):
    return (cmath.exp(1j * alpha) * math.cos(beta), cmath.exp(1j * gamma) * math.sin(beta),
            -cmath.exp(-1j * gamma) * math.sin(beta), cmath.exp(-1j * alpha) * math.cos(beta))


def random_unitary(source):
    return unitary(source.uniform(-math.pi, math.pi), source.uniform(0, math.pi / 2),
                   source.uniform(-math.pi, math.pi))


def retarder(phase):
    return (cmath.exp(0.5j * phase), 0, 0, cmath.exp(-0.5j * phase))


def loss(pdl_db, axis):
    element = (1, 0, 0, 10 ** (-pdl_db / 20))
    return matmul(matmul(axis, element), hermitian(axis))


# Channel across the bins

def pmd_channel(deltas, pdl_db=0.0, outer=None, inner=None, axis=None,
                common=None, gains=None, start=0.0):
    """Bins whose pair k has the eigenvalue phase difference deltas[k] (rad)."""
    identity = (1, 0, 0, 1)
    outer = outer or identity
    inner = inner or identity
    element = loss(pdl_db, axis or identity)
    common = common or [0.0] * model.BINS
    gains = gains or [1.0] * model.BINS

    matrices = []
    phase = start
    for k in range(model.BINS):
        h = matmul(element, matmul(outer, matmul(retarder(phase), inner)))
        matrices.append(scale(h, gains[k] * cmath.exp(1j * common[k])))
        if k < len(deltas):
            phase += deltas[k]
    return matrices


def quantize(matrices, amplitude, source=None, noise=0.0):
    frame = []
    for h in matrices:
        beat = []
        for value in h:
            for part in (value.real, value.imag):
                if source and noise:
                    part = part * amplitude + source.gauss(noise)
                else:
                    part = part * amplitude
                beat.append(max(-FULL_SCALE - 1, min(FULL_SCALE, round(part))))
        frame.append(beat)
    return frame


# Floating-point ideal results from sums

def matrix(components):
    return tuple(complex(components[2 * i], components[2 * i + 1]) for i in range(4))


def ideal_pair_dgd(sums_a, sums_b):
    """Eigenvalue phase difference of B adj(A), in DGD units."""
    m = matmul(matrix(sums_b), adjugate(matrix(sums_a)))
    t = (m[0] + m[3]) / 2
    s = cmath.sqrt(((m[0] - m[3]) / 2) ** 2 + m[1] * m[2])
    product = (t + s) * (t - s).conjugate()
    if product == 0:
        return 0.0
    return abs(cmath.phase(product)) / DGD_UNIT


def ideal_pdl(sums):
    """Eigenvalue ratio of H^H H in dB, inf where the smaller is not positive."""
    a = matrix(sums)
    g = matmul(hermitian(a), a)
    p, q, r = g[0].real, g[3].real, g[1]
    h = (p + q) / 2
    rho = math.hypot((p - q) / 2, abs(r))
    if h == 0:
        return 0.0
    if h - rho <= 0:
        return math.inf
    return 10 * math.log10((h + rho) / (h - rho))


def ideal_results(sums):
    dgd = [ideal_pair_dgd(sums[k], sums[k + 1]) for k in range(model.BINS - 1)]
    pdl = [ideal_pdl(s) for s in sums]
    return dgd, pdl
