"""DP-QPSK test channel: Jones-matrix mix, laser phase, noise, 6-bit samples."""

import cmath
import math
import random

from core import sat


class Channel:
    def __init__(self, seed, amplitude=16.0, theta=0.0, theta_rate=0.0, phi=0.0,
                 phase=0.0, frequency=0.0, walk=0.0, noise=0.0):
        self.random = random.Random(seed)
        self.amplitude = amplitude
        self.theta = theta
        self.theta_rate = theta_rate
        self.phi = phi
        self.phase = phase
        self.frequency = frequency
        self.walk = walk
        self.noise = noise

    def symbol(self):
        return complex(self.random.choice((-1, 1)), self.random.choice((-1, 1)))

    def quantize(self, value):
        if self.noise:
            value += complex(self.random.gauss(0.0, self.noise), self.random.gauss(0.0, self.noise))
        return sat(math.floor(value.real + 0.5), 6), sat(math.floor(value.imag + 0.5), 6)

    def receive(self, sx, sy):
        """One symbol of each polarization through the channel, then advance it."""
        cos_t = math.cos(self.theta)
        sin_t = math.sin(self.theta)
        turn = cmath.exp(1j * self.phi)
        carrier = self.amplitude * cmath.exp(1j * self.phase)
        rx = carrier * (cos_t * sx - sin_t * sy / turn)
        ry = carrier * (sin_t * turn * sx + cos_t * sy)
        self.theta += self.theta_rate
        self.phase += self.frequency
        if self.walk:
            self.phase += self.random.gauss(0.0, self.walk)
        return self.quantize(rx), self.quantize(ry)


def decisions(sx, sy):
    """Transmitted hard decisions of one symbol, bit set for a negative component."""
    return ((sx.real < 0) | ((sx.imag < 0) << 1) | ((sy.real < 0) << 2) | ((sy.imag < 0) << 3))
