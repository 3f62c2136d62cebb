#!/usr/bin/env python3
"""Properties of the model that the specification states."""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import core
from core import (Config, Core, DEFAULT_REGISTERS, from_field, pack_pair, pack_tap_set, reset_accumulators, sat,
                  tap_width, unpack_tap_set)
from mgmt import DONE, READ, WRITE, Mgmt, packet
from channel import Channel
import generate_cases

QPSK = (1 + 1j, -1 + 1j, -1 - 1j, 1 - 1j)


def control(force_dd=0, freeze=0, mu=0):
    return force_dd | (freeze << 1) | (mu << 2)


def point(symbol, phase=0.0, amplitude=16):
    value = amplitude * symbol * cmath.exp(1j * phase)
    return sat(math.floor(value.real + 0.5), 6), sat(math.floor(value.imag + 0.5), 6)


def run(core, pairs):
    """Drives one pair a cycle (None for an idle cycle) and returns the outputs by cycle."""
    outputs = [(0, 0, 0)]
    for pair in pairs:
        if pair is None:
            outputs.append(core.step(1, 0, 0, 0))
        else:
            outputs.append(core.step(1, 1, 0, pair))
    return outputs


def soft_values(data):
    return [from_field(data >> (6 * index), 6) for index in range(8)]


def qpsk_pairs(rng, count, phase=lambda n: 0.0):
    pairs = []
    sent = []
    for n in range(count):
        symbols = [rng.choice(QPSK) for _ in range(4)]
        x = [point(symbols[0], phase(2 * n)), point(symbols[2], phase(2 * n + 1))]
        y = [point(symbols[1], phase(2 * n)), point(symbols[3], phase(2 * n + 1))]
        pairs.append(pack_pair(x, y))
        sent.append(symbols)
    return pairs, sent


def test_identity_diagonals():
    rng = random.Random(1)
    core = Core(3, {"control": control(force_dd=1, freeze=1)})
    pairs, sent = qpsk_pairs(rng, 200)
    outputs = run(core, pairs + [None] * 24)
    for n in range(10, 200):
        valid, _, data = outputs[n + 20]
        assert valid
        values = soft_values(data)
        # centre tap 1 delays the filter output by one symbol
        order = [sent[n - 1][2], sent[n - 1][3], sent[n][0], sent[n][1]]
        for index in range(4):
            i, q = values[2 * index], values[2 * index + 1]
            assert abs(i) == abs(q) and i != 0, (n, values)
            assert (i < 0) == (order[index].real < 0) and (q < 0) == (order[index].imag < 0)


def test_unwrap_follows_ramp():
    rng = random.Random(2)
    core = Core(2, {"control": control(force_dd=1, freeze=1)})
    step = 2 * math.pi / 4000
    pairs, sent = qpsk_pairs(rng, 3000, lambda n: 0.3 + step * n)
    phases = []
    for pair in pairs:
        core.step(1, 1, 0, pair)
        estimate = core.find(core.edge - 2)
        if estimate is not None:
            phases.append((estimate.edge, estimate.phase[1], estimate.rotated))
    travelled = 0
    previous = phases[0][1]
    for edge, phase, rotated in phases[20:]:
        true = (0.3 + step * (2 * edge + 1)) * 1024 / (2 * math.pi)
        error = (phase - true + 512) % 1024 - 512
        assert abs(error) < 6, (edge, phase, true)
        travelled += (phase - previous + 512) % 1024 - 512
        previous = phase
        symbol = sent[edge][3]
        r = rotated[1][1]
        assert (r[0] < 0) == (symbol.real < 0) and (r[1] < 0) == (symbol.imag < 0)
    assert travelled > 1024


def test_accumulator_saturation():
    rng = random.Random(3)
    core = Core(3, {"control": control(force_dd=1, mu=7), "dd_amplitude": 63})
    pairs, _ = qpsk_pairs(rng, 300)
    seen = set()
    for pair in pairs:
        core.step(1, 1, 0, pair)
        for f in core.acc:
            for tap in f:
                for value in tap:
                    assert -32768 <= value <= 32767
                    seen.add(value)
    assert 32767 in seen or -32768 in seen
    assert sat(40000, 16) == 32767 and sat(-40000, 16) == -32768


def test_loop_latency():
    # one pair with a large error, then pairs that the filter maps to zero
    core = Core(3, {"control": control(force_dd=1, mu=7), "dd_amplitude": 63})
    start = pack_pair([(31, 31), (31, 31)], [(31, 31), (31, 31)])
    quiet = 0
    snapshots = []
    for cycle in range(40):
        core.step(1, 1, 0, start if cycle == 0 else quiet)
        snapshots.append([[list(c) for c in f] for f in core.acc])
    reset = reset_accumulators(3)
    for cycle in range(25):
        assert snapshots[cycle] == reset, cycle
    assert snapshots[25] != reset


def test_output_latency():
    core = Core(3, {"control": control(force_dd=1, freeze=1)})
    pairs = [None] * 5 + [pack_pair([(16, 16), (16, -16)], [(-16, 16), (-16, -16)])] + [None] * 30
    outputs = run(core, pairs)
    valid = [cycle for cycle, out in enumerate(outputs) if out[0]]
    assert valid == [25]


def test_gaps_keep_filter_inputs():
    rng = random.Random(4)
    pairs, _ = qpsk_pairs(rng, 100)
    spaced = []
    for pair in pairs:
        spaced += [pair] + [None] * rng.randint(0, 3)
    outputs = []
    for stream in (pairs, spaced):
        core = Core(3, {"control": control(freeze=1)})
        fir = []
        for pair in stream:
            core.step(1, pair is not None, 0, pair or rng.getrandbits(48))
            if pair is not None:
                fir.append(core.flight[-1].fir)
        outputs.append(fir)
    assert outputs[0] == outputs[1]


def test_core_reset_synchronizer():
    core = Core(3, {"control": control(force_dd=1, freeze=1)})
    pair = pack_pair([(16, 16), (16, 16)], [(16, 16), (16, 16)])
    pins = [1] * 10 + [0] * 3 + [1] * 40
    captured = []
    for cycle, pin in enumerate(pins):
        core.step(pin, 1, 0, pair)
        if core.flight and core.flight[-1].edge == cycle:
            captured.append(cycle)
    # pin low in cycles 10 to 12, reset at the edges ending cycles 12 to 14
    assert 11 in captured and 12 not in captured and 14 not in captured and 15 in captured


def test_tap_set_packing():
    rng = random.Random(5)
    for taps in (2, 3, 4):
        width = tap_width(taps)
        assert 8 * taps * width <= 256
        acc = [[[rng.randint(-32768, 32767) for _ in range(2)] for _ in range(taps)] for _ in range(4)]
        word = pack_tap_set(acc, taps)
        assert word < 1 << 256
        if taps == 3:
            assert word >> 240 == 0
        for f in range(4):
            for k in range(taps):
                for c in range(2):
                    a = 2 * (taps * f + k) + c
                    bits = (word >> (width * a)) & ((1 << width) - 1)
                    assert bits == (acc[f][k][c] & 0xFFFF) >> (16 - width), (taps, f, k, c)
        restored = unpack_tap_set(word, taps)
        for f in range(4):
            for k in range(taps):
                for c in range(2):
                    step = 1 << (16 - width)
                    assert restored[f][k][c] == (acc[f][k][c] // step) * step
        assert pack_tap_set(restored, taps) == word


def test_restore_replaces_gradient():
    core = Core(3, {"control": control(force_dd=1, freeze=1)})
    acc = reset_accumulators(3)
    acc[1][0] = [-1024, 4096]
    word = pack_tap_set(acc, 3)
    core.restore(word)
    core.step(1, 0, 0, 0)
    assert core.acc == unpack_tap_set(word, 3)
    assert core.store() == word


def management(stream):
    mgmt = Mgmt(3)
    out = []
    for valid, last, data in stream + [(0, 0, 0)] * 20:
        out.append(mgmt.step(valid, last, data))
    return mgmt, out


def frame(content, gap=2, last_at=7):
    return [(1, int(i == last_at), value) for i, value in enumerate(content)] + [(0, 0, 0)] * gap


def test_management():
    write = packet(0, WRITE, 0x04, 0x15)
    mgmt, out = management(frame(write))
    assert [o for o in out[:10] if o[0]] == []
    assert [o[2] for o in out[10:18]] == [0xFF, WRITE | DONE, 0, 4, 0, 0, 0, 0x15]
    assert out[17][1] == 1 and mgmt.registers["control"] == 0x15

    stream = frame(packet(0, READ, 0), gap=0) + frame(packet(3, WRITE, 0x04, 1))
    mgmt, out = management(stream)
    assert [o[2] for o in out[10:18]] == [0xFF, READ | DONE, 0, 0, 0x41, 0x53, 0x01, 0x03]
    assert out[18][2] == 2 and out[19][2] == WRITE and mgmt.registers["control"] == 8

    seven = frame(write[:7], last_at=6)
    nine = frame(write + [0], last_at=8)
    gap = frame(write[:3], gap=1, last_at=9) + frame(write[3:], last_at=4)
    for stream in (seven, nine, gap):
        mgmt, out = management(stream)
        assert not any(o[0] for o in out) and mgmt.registers["control"] == 8


def rotation_run(seed, degrees):
    draw = random.Random(seed * 1000 + int(degrees * 10))
    phi = draw.uniform(-math.pi, math.pi)
    noise = draw.choice((0.0, 0.4, 1.0))
    channel = Channel(seed, theta=math.radians(degrees), phi=phi, phase=draw.uniform(0, 6),
                      frequency=1e-4, walk=0.003, noise=noise)
    registers = {"control": generate_cases.control(mu=draw.choice((2, 3))), "switch_count": 2500}
    case = generate_cases.Case("rotation", registers, channel, 4000, seed)
    case.steady = (3000, case.cycles - generate_cases.DRAIN)
    words, sent = generate_cases.stimulus(case, 2)
    core, responses = generate_cases.simulate(case, 2, words)
    return generate_cases.errors(case, responses, sent)


def test_rotation_sweep():
    # at 45 degrees these starts put both outputs on X when Y adapts from its reset taps
    runs = [(10, 45), (11, 45), (14, 45), (0, 0), (1, 22.5), (2, 67.5), (3, 90), (4, 42.5)]
    for seed, degrees in runs:
        decided, exact, ambiguous = rotation_run(seed, degrees)
        assert ambiguous <= decided // 100, (seed, degrees, ambiguous)


def test_y_start_load():
    taps = 2
    accumulators = reset_accumulators(taps)
    accumulators[0][0] = [12000, -3000]
    accumulators[0][1] = [500, 700]
    accumulators[1][0] = [-32768, 4000]
    accumulators[1][1] = [900, -100]
    accumulators[2][1] = [1234, 4321]
    core = Core(taps=taps, registers={"control": control(freeze=1), "switch_count": 8},
                accumulators=accumulators)
    rng = random.Random(5)
    pairs, _ = qpsk_pairs(rng, 40)
    held = [[list(c) for c in f] for f in core.acc]
    loaded = False
    for n, pair in enumerate(pairs):
        core.step(1, 1, 0, pair)
        if core.acc != held:
            assert not loaded
            loaded = True
            assert core.acc[0:2] == held[0:2]
            assert core.acc[2] == [[32767, 4000], [0, 0]]
            assert core.acc[3] == [[12000, 3000], [0, 0]]
            assert n == 25 + 4
            held = [[list(c) for c in f] for f in core.acc]
    assert loaded


def test_y_start_from_reset():
    # four of these starts at 45 degrees lose a polarization with a switch count of 256
    assert DEFAULT_REGISTERS["switch_count"] == 0x2000
    for seed, phase in ((25, 2.0), (27, 2.0), (27, 4.0), (22, 0.7), (34, 5.2)):
        case = generate_cases.acquisitions("y_start", seed, ((45, 0.9, phase),))
        words, sent = generate_cases.stimulus(case, 2)
        core, responses = generate_cases.simulate(case, 2, words)
        decided, exact, ambiguous = generate_cases.errors(case, responses, sent)
        assert ambiguous * 100 < decided, (seed, phase, ambiguous, decided)


def test_mu_taken_once_per_pair():
    # one pair alone, so that only its gradient reaches the accumulators
    start = pack_pair([(31, -20), (25, 31)], [(-31, 9), (31, 31)])
    before = {"control": control(force_dd=1, mu=0), "dd_amplitude": 63}
    after = Config(dict(before, control=control(force_dd=1, mu=5)))
    steps = {}
    for change in range(18, 30):
        core = Core(2, before)
        for cycle in range(40):
            if cycle == change:
                core.config = after
            core.step(1, int(cycle == 0), 0, start)
        steps[change] = [value - reset for f, reset_f in zip(core.acc, reset_accumulators(2))
                         for tap, reset_tap in zip(f, reset_f) for value, reset in zip(tap, reset_tap)]
    # the pair took mu at edge 23: the new one when the change came before it
    for change in range(18, 30):
        assert steps[change] == steps[18 if change <= 23 else 29], change
    assert steps[18] != steps[29]
    assert any(value != 0 for value in steps[29])


def test_frame_marks_same_pair():
    rng = random.Random(7)
    pairs, sent = qpsk_pairs(rng, 200)
    marked = {17, 40, 41, 90, 150}
    core = Core(taps=2)
    stream = []
    for n, pair in enumerate(pairs):
        stream.append((1, int(n in marked), pair))
        if n % 23 == 5:
            stream.append((0, 0, 0))
    outputs = []
    for valid, mark, pair in stream + [(0, 0, 0)] * 30:
        outputs.append(core.step(1, valid, mark, pair))
    signs_in = [tuple(v < 0 for v in soft_values(pairs[n])) for n in sorted(marked)]
    signs_out = [tuple(v < 0 for v in soft_values(out[2])) for out in outputs if out[0] and out[1]]
    assert signs_out == signs_in


# planted faults, each with the test that must catch it

def plant_latency():
    core.PIN_TO_UPDATE -= 1


def plant_saturation():
    correct = core.sat
    core.sat = lambda value, bits: correct(value, 15 if bits == 16 else bits)


def plant_packing():
    global pack_tap_set
    correct = core.pack_tap_set

    def swapped(acc, taps):
        return correct([[[im, re] for re, im in f] for f in acc], taps)

    core.pack_tap_set = swapped
    pack_tap_set = swapped


def plant_y_start():
    correct = core.Core.select

    # yx and yy adapt from the first pair, on their reset taps
    def select(self, edge):
        correct(self, edge)
        pair = self.find(edge - core.PIN_TO_SELECT)
        if pair is not None and not pair.y_adapt:
            pair.y_adapt = True
            pair.y_load = not self.y_loaded
            self.y_loaded = True

    core.Core.select = select


def plant_mu_stage():
    correct = core.Core.gradient
    shift_mu = {}

    # release 2.0 took the shift one edge after the rounding term, so a change of mu
    # between the two gave one pair both values
    def gradient(self, edge):
        correct(self, edge)
        pair = self.find(edge - core.PIN_TO_GRADIENT - 1)
        if pair is not None:
            shift_mu[pair] = self.config.mu

    def accumulator_step(value, pair):
        return ((value + (8 >> pair.mu)) << shift_mu[pair]) >> 4

    core.Core.gradient = gradient
    core.accumulator_step = accumulator_step


PLANTS = {
    "latency": (plant_latency, "test_loop_latency"),
    "saturation": (plant_saturation, "test_accumulator_saturation"),
    "packing": (plant_packing, "test_tap_set_packing"),
    "y_start": (plant_y_start, "test_y_start_load"),
    "mu_stage": (plant_mu_stage, "test_mu_taken_once_per_pair"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plant", choices=sorted(PLANTS),
                        help="plant a fault and run only the test that must catch it")
    args = parser.parse_args()
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    if args.plant:
        plant, name = PLANTS[args.plant]
        plant()
        tests = [globals()[name]]

    # exit 1 for a failed property and 2 for a test that could not run
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            print(f"FAIL {test.__name__} {error}")
            failed += 1
            continue
        except Exception as error:
            print(f"ERROR {test.__name__} {type(error).__name__}: {error}")
            sys.exit(2)
        print("pass", test.__name__)
    if failed:
        print(f"{failed} of {len(tests)} tests failed")
        sys.exit(1)
    print(f"{len(tests)} tests passed")


if __name__ == "__main__":
    main()
