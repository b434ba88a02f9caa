#!/usr/bin/env python3
# Closed-loop scenarios

import argparse
import math
import sys
import time
from dataclasses import dataclass, field, replace

import numpy as np

import whinchat as model

TURN = 1 << 22
UNITS_PER_RADIAN = TURN / (2 * math.pi)
LEVELS = np.array([-48, -16, 16, 48])
LANES = 3
PIPELINE = 5
SETTLE_LIMIT_MRAD = 100.0
RAMP_CYCLES = 4000

# The core copy of the registers holds their reset values through core
# reset and takes the scenario's values in this cycle, as in the testbench
SHADOW_LOAD_CYCLE = 5


# Fiber

def ideal_jones(angles):
    phi1, phi2, phi3 = (2 * math.pi * a / TURN for a in angles)
    j1 = np.diag([np.exp(-1j * phi1), np.exp(1j * phi1)])
    j2 = np.array([[math.cos(phi2), -math.sin(phi2)], [math.sin(phi2), math.cos(phi2)]])
    j3 = np.array([[math.cos(phi3), -1j * math.sin(phi3)], [-1j * math.sin(phi3), math.cos(phi3)]])
    return j3 @ j2 @ j1


def axis_rotation(axis, stokes_angle):
    # Rotate about a Stokes axis, S1 from diag, S2 from the real and S3 from
    # the imaginary off-diagonal part
    n1, n2, n3 = np.asarray(axis, float) / np.linalg.norm(axis)
    generator = np.array([[n1, n2 - 1j * n3], [n2 + 1j * n3, -n1]])
    half = stokes_angle / 2
    return math.cos(half) * np.eye(2) - 1j * math.sin(half) * generator


def residual_mrad(matrix):
    half = math.acos(min(1.0, abs(np.trace(matrix).real) / 2))
    return 2000 * half


@dataclass
class Fiber:
    """Fiber Jones matrix per cycle: the inverse of the block's matrix at
    `angles(cycle)`, then a turn about `axis` by `stokes_angle(cycle)`."""
    angles: object = lambda cycle: (0, 0, 0)
    axis: tuple = (1.0, 0.6, -0.8)
    stokes_angle: object = lambda cycle: 0.0

    def matrix(self, cycle):
        base = ideal_jones(self.angles(cycle)).conj().T
        return axis_rotation(self.axis, self.stokes_angle(cycle)) @ base


def transmitted(count, rng):
    return LEVELS[rng.integers(0, 4, size=(count, 4))]


def received_samples(fiber, cycles, noise, seed, valid, lanes=LANES):
    """Input words for every cycle. The samples are numbered over the valid
    cycles only, at two a symbol: an even sample is the symbol itself and an
    odd one the mean of its two neighbours. Idle cycles carry zero."""
    rng = np.random.default_rng(seed)
    valid_cycles = [cycle for cycle in range(cycles) if valid[cycle]]
    sample_count = len(valid_cycles) * lanes
    symbol_count = sample_count // 2 + 2
    symbols = transmitted(symbol_count, rng)
    complex_symbols = np.stack([symbols[:, 0] + 1j * symbols[:, 1],
                                symbols[:, 2] + 1j * symbols[:, 3]], axis=1)
    rotated = np.empty_like(complex_symbols)
    matrices = {}
    for k in range(symbol_count):
        position = min(2 * k // lanes, len(valid_cycles) - 1) if valid_cycles else 0
        cycle = valid_cycles[position] if valid_cycles else 0
        if cycle not in matrices:
            matrices[cycle] = fiber.matrix(cycle)
        rotated[k] = matrices[cycle] @ complex_symbols[k]
    samples = np.empty((2 * symbol_count - 1, 2), complex)
    samples[0::2] = rotated
    samples[1::2] = (rotated[:-1] + rotated[1:]) / 2
    samples = samples[:sample_count]
    parts = np.stack([samples[:, 0].real, samples[:, 0].imag,
                      samples[:, 1].real, samples[:, 1].imag], axis=1)
    parts = parts + rng.normal(0.0, noise, parts.shape)
    quantized = np.clip(np.rint(parts), -64, 63).astype(np.int64) & 0x7F
    lane_words = (quantized[:, 0] | (quantized[:, 1] << 7) | (quantized[:, 2] << 14)
                  | (quantized[:, 3] << 21)).reshape(-1, lanes).tolist()
    words = [0] * cycles
    for cycle, parts_of_cycle in zip(valid_cycles, lane_words):
        words[cycle] = model.pack_lanes(parts_of_cycle, 7)
    return words


# Equalizer

def decide(value):
    if value >= 64:
        return 96
    if value >= 0:
        return 32
    if value >= -64:
        return -32
    return -96


def decide_symbol(word):
    return model.pack_sample([decide(v) for v in model.unpack_sample(word & 0xFFFFFFFF, 8)], 8)


def on_time_lanes(valid_count, lanes=LANES):
    return [lane for lane in range(lanes) if (lanes * valid_count + lane) % 2 == 0]


class Equalizer:
    """Fixed delay of `cycles`, identity matrix, hard decisions of the
    on-time output samples. The word of cycle t holds the decisions of
    output cycle t - cycles, the first on-time sample in the low slot and
    the second, if any, in the high one. An equalizer that frames its
    words the other way (`odd`) puts the first on-time sample in the high
    slot and the last one of the cycle before in the low slot."""

    def __init__(self, cycles, odd=0, lanes=LANES):
        self.cycles = cycles
        self.odd = odd
        self.lanes = lanes
        self.valid_count = 0
        self.history = []

    def push(self, out_data, out_valid):
        data = out_data or 0
        lanes = on_time_lanes(self.valid_count, self.lanes)
        decisions = [decide_symbol(data >> (32 * lane)) for lane in lanes]
        first = decisions[0]
        second = decisions[1] if len(decisions) > 1 else 0
        self.history.append((first, second, decisions[-1], out_valid))
        self.valid_count += out_valid

    def word(self, cycle):
        newest = cycle - self.cycles
        if newest < 0:
            return 0, 0
        first, second, _, valid = self.history[newest]
        if not self.odd:
            return first | (second << 32), valid
        older = self.history[newest - 1][2] if newest >= 1 else 0
        return older | (first << 32), valid

    @property
    def block_delay(self):
        return self.cycles + PIPELINE

    @property
    def return_slot(self):
        return self.odd


# Scenarios

@dataclass
class Scenario:
    name: str
    cycles: int
    fiber: Fiber
    delay: int
    odd: int = 0
    config: model.Config = field(default_factory=model.Config)
    events: dict = field(default_factory=dict)
    eq_gate: object = None
    in_gate: object = None
    event_cycle: int = 0
    noise: float = 3.0
    seed: int = 1
    lanes: int = LANES


def equalizer_for(scenario):
    return Equalizer(scenario.delay - PIPELINE, scenario.odd, scenario.lanes)


def config_for(scenario, **fields):
    equalizer = equalizer_for(scenario)
    return scenario.config.changed(delay=equalizer.block_delay,
                                   return_slot=equalizer.return_slot, **fields)


def run(scenario, trace=None):
    """Run the block against the fiber and equalizer; return the residual
    angle (mrad Stokes) of every cycle's input sample."""
    valid = [1 if scenario.in_gate is None else int(scenario.in_gate(cycle))
             for cycle in range(scenario.cycles)]
    inputs = received_samples(scenario.fiber, scenario.cycles, scenario.noise, scenario.seed, valid,
                              scenario.lanes)
    equalizer = equalizer_for(scenario)
    config = config_for(scenario)
    reset_config = model.Config()
    block = model.Block(scenario.lanes)
    block.reset(reset_config)
    angles = []
    residual = []
    for cycle in range(scenario.cycles):
        if cycle in scenario.events:
            config = config.changed(**scenario.events[cycle])
        shadow = config if cycle >= SHADOW_LOAD_CYCLE else reset_config
        eq_data, eq_valid = equalizer.word(cycle)
        if scenario.eq_gate is not None and not scenario.eq_gate(cycle):
            eq_valid = 0
        in_valid = valid[cycle]
        angles.append(block.angles())
        out_data, out_valid = block.step(inputs[cycle], in_valid, eq_data, eq_valid, shadow)
        equalizer.push(out_data, out_valid)
        if trace is not None:
            trace.append((cycle, inputs[cycle], in_valid, eq_data, eq_valid, shadow,
                          out_data, out_valid))
        used = angles[cycle - 4] if cycle >= 4 else (0, 0, 0)
        matrix = (np.eye(2) if config.identity else ideal_jones(used)) @ scenario.fiber.matrix(cycle)
        residual.append(residual_mrad(matrix))
    return np.array(residual), angles


def summarize(scenario, residual):
    window = 16
    count = len(residual) // window
    per_window = residual[:count * window].reshape(count, window).mean(axis=1)
    start = scenario.event_cycle // window
    above = np.nonzero(per_window[start:] > SETTLE_LIMIT_MRAD)[0]
    settled = start + (above[-1] + 1 if len(above) else 0)
    tail = residual[-len(residual) // 4:]
    floor = float(np.sqrt(np.mean(tail ** 2)))
    settle = settled - start if settled < count - 4 else None
    return settle, floor, float(per_window.max())


def rotation(rate_mrad_per_ns, speed_up=RAMP_CYCLES):
    """Stokes angle of a turn that speeds up evenly from rest to its rate."""
    rate = rate_mrad_per_ns * 1e-3

    def angle(cycle):
        if cycle < speed_up:
            return rate * cycle * cycle / (2 * speed_up)
        return rate * (cycle - speed_up / 2)
    return angle


def move(target, acceleration):
    """Move of one angle from rest at 0 to rest at target, speeding up and
    slowing down evenly; returns the angle and the cycle at which it ends."""
    half = math.sqrt(abs(target) / acceleration)
    sign = 1 if target >= 0 else -1

    def angle(cycle):
        if cycle >= 2 * half:
            return target
        if cycle < half:
            return sign * acceleration * cycle * cycle / 2
        rest = 2 * half - cycle
        return target - sign * acceleration * rest * rest / 2
    return angle, int(2 * half)


# 1 Mrad/s of Stokes rotation is 1 mrad per ns, which is 334 angle units per
# cycle on the half-angle. Every scenario reaches that speed in 4 us at the
# fastest, because with 1 us of loop delay no tracker follows a sudden start.
FAST = 1e-3 / 2 * UNITS_PER_RADIAN
ACCELERATION = FAST / RAMP_CYCLES


def window_config(code):
    """Scale q with the cube of the window length, which keeps the same
    acceleration noise per microsecond as the default at WINDOW 16."""
    default = model.Config()
    return default.changed(window_code=code, q=default.q * (model.WINDOW_LENGTHS[code] // 16) ** 3)


S1 = (1.0, 0.0, 0.0)
GENERIC = (1.0, 0.6, -0.8)


def scenario_list(quick=False):
    length = 12000 if quick else 20000
    items = []
    third, third_end = move(1 << 20, ACCELERATION)
    second, second_end = move((1 << 19) + (1 << 18), ACCELERATION)
    for delay in (64, 1024):
        tag = f"D{delay}"
        items.append(Scenario(f"rotation_s1_{tag}", length,
                              Fiber(axis=S1, stokes_angle=rotation(1.0)), delay))
        items.append(Scenario(f"rotation_generic_{tag}", length,
                              Fiber(axis=GENERIC, stokes_angle=rotation(1.0)), delay))
        items.append(Scenario(f"step_0.5rad_{tag}", length,
                              Fiber(angles=lambda c: (20000, -15000, 30000),
                                    stokes_angle=lambda c: 0.5 if c >= 6000 else 0.0),
                              delay, event_cycle=6000))
        items.append(Scenario(f"angle3_start_{tag}", length,
                              Fiber(angles=lambda c: (0, 0, third(c))),
                              delay, event_cycle=third_end))
        items.append(Scenario(f"angle2_cross_{tag}", length,
                              Fiber(angles=lambda c: (30000, second(c), -20000)),
                              delay, event_cycle=second_end))
    items.append(Scenario("offset_start_D1024", length,
                          Fiber(angles=lambda c: (60000, 40000, -50000)), 1024))
    items.append(Scenario("odd_delay_slot1_D64", length, Fiber(axis=S1, stokes_angle=rotation(1.0)),
                          64, odd=1))
    items.append(Scenario("odd_delay_slot1_D1024", length,
                          Fiber(axis=S1, stokes_angle=rotation(1.0)),
                          1024, odd=1))
    items.append(Scenario("missing_pairs_D64", length, Fiber(axis=S1, stokes_angle=rotation(1.0)),
                          64,
                          eq_gate=lambda c: not ((c // 8) % 3 == 1 or (c // 16) % 7 == 3)))
    for code, size in ((1, 32), (2, 64)):
        items.append(Scenario(f"window{size}_D64", length, Fiber(axis=S1, stokes_angle=rotation(1.0)),
                              64, config=window_config(code)))
    items.append(Scenario("hold_release_D64", length, Fiber(axis=S1, stokes_angle=rotation(0.5)),
                          64, events={8000: {"hold": 1}, 8400: {"hold": 0}},
                          event_cycle=8400))
    items.append(Scenario("clear_D64", length,
                          Fiber(angles=lambda c: (40000, 25000, -30000)),
                          64, events={8000: {"clear": 1}, 8004: {"clear": 0}},
                          event_cycle=8004))
    return items


def main():
    parser = argparse.ArgumentParser(description="Closed-loop scenarios of the model")
    parser.add_argument("--only", help="run the scenarios whose name contains this text")
    parser.add_argument("--quick", action="store_true", help="shorter runs")
    parser.add_argument("--lanes", type=int, default=LANES, choices=(3, 4, 5), help="lane count")
    arguments = parser.parse_args()

    rows = []
    failed = 0
    for scenario in scenario_list(arguments.quick):
        if arguments.only and arguments.only not in scenario.name:
            continue
        scenario = replace(scenario, lanes=arguments.lanes)
        began = time.time()
        residual, _ = run(scenario)
        settle, floor, worst = summarize(scenario, residual)
        ok = settle is not None and floor < SETTLE_LIMIT_MRAD
        failed += not ok
        settle_text = "none" if settle is None else str(settle)
        print(f"{scenario.name:26s} settle {settle_text:>5s} windows  floor {floor:7.1f} mrad  "
              f"peak {worst:7.1f} mrad  {'ok' if ok else 'FAIL'}  ({time.time() - began:.1f} s)",
              flush=True)
        rows.append((scenario, settle_text, floor, worst))
    print(f"scenarios: {len(rows) - failed} of {len(rows)} settled")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
