"""Constant tables of the phase estimator and derotator."""

import math


def rnd(value):
    return math.floor(value + 0.5)


# quadrant angle, 256 steps a quadrant
TQ = [[0 if a == 0 and b == 0 else rnd(math.atan2(b, a) * 512 / math.pi)
       for b in range(32)] for a in range(32)]

# unit vector of the fourth power, 256 steps a turn
UC = [rnd(31 * math.cos(2 * math.pi * f / 256)) for f in range(256)]
US = [rnd(31 * math.sin(2 * math.pi * f / 256)) for f in range(256)]

# derotation, 1024 steps a turn
C = [rnd(127 * math.cos(2 * math.pi * p / 1024)) for p in range(1024)]
S = [rnd(127 * math.sin(2 * math.pi * p / 1024)) for p in range(1024)]


def quadrant(i, q):
    if i > 0 and q >= 0:
        return 0, i, q
    if i <= 0 and q > 0:
        return 1, q, -i
    if i < 0 and q <= 0:
        return 2, -i, -q
    if i >= 0 and q < 0:
        return 3, -q, i
    return 0, 0, 0


def quadrant_angle(i, q):
    """Quadrant and in-quadrant angle (0 to 256) of a vector of any width."""
    quad, a, b = quadrant(i, q)
    shift = max(0, max(a, b).bit_length() - 5)
    return quad, TQ[a >> shift][b >> shift]


def angle1024(i, q):
    quad, t = quadrant_angle(i, q)
    return (256 * quad + t) % 1024
