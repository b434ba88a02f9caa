#!/usr/bin/env python3
# Kalman tracker unit vectors

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tables  # noqa: E402
import whinchat as model  # noqa: E402

COMMAND = "python3 tests/unit/gen_track_vectors.py"
STIMULUS_FILE = "tests/cases/unit/track_stimulus.hex"
EXPECTED_FILE = "tests/cases/unit/track_expected.hex"

ANGLE_MASK = (1 << 22) - 1
# The plan's start values; the RTL holds the same constants
START = (1 << 16, 0, (1 << 16) // 1024)
WINDOW_PAIRS = {0: 16, 1: 32, 2: 64, 3: 16}
GAIN_STEPS = 15


def start_covariance():
    model_start = (model.P11_START, model.P12_START, model.P22_START)
    if model_start != START:
        print(f"track vectors: warning, the model starts the covariance at {model_start}, the plan at {START}")
    return START


def check_table_fold():
    # The RTL looks up secant and tangent in the first quarter only
    for index in range(1024):
        half = index % 512
        mirror = half > 256
        folded = 512 - half if mirror else half
        secant = -tables.SEC[folded] if mirror != (index >= 512) else tables.SEC[folded]
        tangent = -tables.TAN[folded] if mirror else tables.TAN[folded]
        if secant != tables.SEC[index] or tangent != tables.TAN[index]:
            raise SystemExit(f"track vectors: the secant and tangent tables do not fold at index {index}")


class GainRecursion:
    """One gain step a close, written 16 cycles after the cycle that started it."""

    def __init__(self):
        self.start_values = start_covariance()
        self.pending = None
        self.steps_left = 0
        self.updated = self.start_values
        self.predicted = self.start_values
        self.gain_k2 = 0
        self.gain_ka = 0

    def clock(self, start, counted, restart, noise_q, noise_r, delay, code):
        write = self.pending is not None and self.steps_left == 0
        result = self.pending
        if write:
            self.pending = None
        else:
            self.steps_left -= 1

        if restart or start:
            if restart:
                origin = self.start_values
            elif counted:
                origin = self.updated
            else:
                origin = self.predicted
            pairs = WINDOW_PAIRS[code]
            self.pending = model.gain_step(origin, noise_q, noise_r, model.loop_delay(delay, pairs), pairs)
            self.steps_left = GAIN_STEPS - 1

        if restart:
            self.updated = self.start_values
            self.predicted = self.start_values
            self.gain_k2 = 0
            self.gain_ka = 0
        elif write:
            self.updated = result.updated
            self.predicted = result.predicted
            self.gain_k2 = result.k2
            self.gain_ka = result.ka


class Tracker:
    """Cycle model of the tracker: each clock() moves every register one edge."""

    def __init__(self):
        self.angle = [0, 0, 0]
        self.rate = [0, 0, 0]
        self.angle_correction = [0, 0, 0]
        self.rate_correction = [0, 0, 0]
        self.back_angle = [0, 0, 0]
        self.back_angle_next = [0, 0, 0]
        self.closed = [None] * 4
        self.counted = [False] * 4
        self.status_tracking = 0
        self.status_count = 0
        self.gains = GainRecursion()

    def outputs(self):
        angle = self.angle[0] | (self.angle[1] << 22) | (self.angle[2] << 44)
        return angle, self.status_tracking, self.status_count

    def clock(self, cycle):
        rst = cycle["rst"]
        clear = cycle["clear"]
        enable = cycle["enable"]
        hold = cycle["hold"]
        close = cycle["close"]
        count = cycle["count"]
        restart = rst or clear or not enable

        # Correction register, from the close four cycles back and the gains of the cycle before
        closed = self.closed[3]
        take = self.counted[3] and enable and not hold and not clear
        angle_correction = [0, 0, 0]
        rate_correction = [0, 0, 0]
        if take and not rst:
            turned = model.jacobian_turn(closed["residual"], closed["group"][2])
            scaled = model.jacobian_scale(turned, closed["group"][1])
            pairs = WINDOW_PAIRS[closed["length"]]
            for k in range(3):
                value = model.innovation(scaled[k], closed["offset"][k], closed["count"], pairs)
                angle_correction[k], rate_correction[k] = model.correction(
                    value, closed["gain_ka"], closed["gain_k2"], pairs)

        # Close pipeline: the offset is taken at the close, the gains in cycle 9
        stage = [None] * 4
        if close:
            group = [model.group_angle(stored) for stored in cycle["angles"]]
            stage[0] = {"residual": cycle["residual"], "group": group, "count": count,
                        "length": cycle["length"],
                        "offset": [model.stored_minus_predicted(group[k], self.angle[k], self.back_angle[k])
                                   for k in range(3)]}
        stage[1] = self.closed[0]
        stage[2] = self.closed[1]
        if self.closed[2] is not None:
            stage[3] = dict(self.closed[2], gain_ka=self.gains.gain_ka, gain_k2=self.gains.gain_k2)

        if rst or clear:
            counted = [False] * 4
        else:
            counted = [bool(close and count != 0)] + self.counted[:3]

        # The one-cycle angle loop and the rate
        if rst or clear:
            angle = [0, 0, 0]
            rate = [0, 0, 0]
        elif hold:
            angle = list(self.angle)
            rate = list(self.rate)
        else:
            angle = [(self.angle[k] + (model.wrap(self.rate[k], 32) >> 10) + self.angle_correction[k]) & ANGLE_MASK
                     for k in range(3)]
            rate = [model.wrap(self.rate[k] + self.rate_correction[k], 32) for k in range(3)]

        # Back prediction, two cycles behind the rate and the length
        pairs_now = WINDOW_PAIRS[cycle["window_code"]]
        length_now = model.loop_delay(cycle["delay"], pairs_now)
        back_angle_next = [model.back_prediction(length_now, self.rate[k]) for k in range(3)]

        self.gains.clock(close, count != 0, restart, cycle["q"], cycle["r"], cycle["delay"],
                         cycle["window_code"])

        if rst:
            self.status_tracking = 0
            self.status_count = 0
        else:
            self.status_tracking = int(enable)
            if self.closed[3] is not None:
                self.status_count = self.closed[3]["count"]

        self.angle = angle
        self.rate = rate
        self.angle_correction = angle_correction
        self.rate_correction = rate_correction
        self.back_angle = self.back_angle_next
        self.back_angle_next = back_angle_next
        self.counted = counted
        self.closed = stage


def random_residual(generator, size):
    return [generator.randint(-size, size - 1) for _ in range(3)]


def build_stimulus(seed):
    generator = random.Random(seed)
    cycles = []
    config = {"q": 0x00010, "r": 0x10000, "delay": 64, "window_code": 0, "enable": 1, "hold": 0, "clear": 0}

    # Segments: (cycles, length code, config changes, residual size, angle choice)
    segments = [
        (8, 0, {}, 0, "random"),
        (600, 0, {}, 1 << 10, "random"),
        (400, 0, {"delay": 1024}, 1 << 12, "random"),
        (300, 0, {"delay": 2000, "q": 0x00400}, 1 << 19, "random"),
        (300, 3, {"delay": 7, "r": 0x00100}, 1 << 14, "pole"),
        (640, 1, {"delay": 500, "r": 0x40000}, 1 << 12, "random"),
        (640, 2, {"delay": 1000, "q": 0xFFFFF}, 1 << 16, "random"),
        (400, 0, {"q": 0x00020, "r": 0x10000, "delay": 300}, 1 << 11, "pole"),
        (200, 0, {"hold": 1}, 1 << 11, "random"),
        (200, 0, {"hold": 0}, 1 << 11, "random"),
        (3, 0, {"clear": 1}, 1 << 11, "random"),
        (300, 0, {"clear": 0}, 1 << 11, "random"),
        (100, 0, {"enable": 0}, 1 << 11, "random"),
        (400, 0, {"enable": 1}, 1 << 13, "random"),
    ]

    reset_cycles = 4
    window_left = 16
    length = 0
    for segment, (duration, code, changes, size, angle_choice) in enumerate(segments):
        config.update(changes)
        config["window_code"] = code
        for _ in range(duration):
            cycle = dict(config)
            cycle["rst"] = int(len(cycles) < reset_cycles)
            cycle["close"] = 0
            cycle["length"] = generator.randint(0, 3)
            cycle["count"] = generator.randint(0, 127)
            cycle["residual"] = random_residual(generator, 1 << 19)
            cycle["angles"] = [generator.randint(0, 0xFFFF) for _ in range(3)]
            cycle["unknown"] = 1
            if not cycle["rst"]:
                window_left -= 1
                if window_left == 0:
                    pairs = WINDOW_PAIRS[length]
                    cycle["close"] = 1
                    cycle["length"] = length
                    cycle["count"] = generator.choice([0, pairs, generator.randint(0, pairs)])
                    cycle["residual"] = random_residual(generator, max(size, 1))
                    if angle_choice == "pole":
                        # Window angles near angle 2 = 2**19, where secant and tangent saturate
                        cycle["angles"][1] = generator.choice([0x2000, 0x1FF0, 0x2010, 0x6000, 0x5FE0])
                        cycle["angles"][2] = generator.choice([0x4000, 0x8000, 0xC000, 0x0000])
                    cycle["unknown"] = int(cycle["count"] == 0)
                    length = code
                    window_left = WINDOW_PAIRS[length]
            cycles.append(cycle)

        # Pulse hold and clear near a close inside the longer segments
        if segment in (1, 7):
            for offset in range(1, 12):
                target = len(cycles) - 200 + offset
                if offset in (5, 9):
                    cycles[target]["hold"] = 1
                if offset == 11:
                    cycles[target]["clear"] = 1

    # Hold each window's angles for the cycle before its close, as the correlator does
    for index in range(1, len(cycles)):
        if cycles[index]["close"]:
            cycles[index - 1]["angles"] = list(cycles[index]["angles"])
            cycles[index - 1]["unknown"] = cycles[index]["unknown"]
    return cycles


def pack_stimulus(cycle):
    residual = sum((cycle["residual"][k] & 0xFFFFF) << (20 * k) for k in range(3))
    angles = sum(cycle["angles"][k] << (16 * k) for k in range(3))
    fields = [
        (cycle["window_code"], 2), (cycle["rst"], 1), (cycle["close"], 1), (cycle["length"], 2), (cycle["count"], 7),
        (angles, 48), (residual, 60), (cycle["q"], 20), (cycle["r"], 20), (cycle["delay"] & 0x7FF, 11),
        (cycle["enable"], 1), (cycle["hold"], 1), (cycle["clear"], 1), (cycle["unknown"], 1),
    ]
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return f"{word:044x}"


def pack_expected(check, outputs):
    angle, tracking, count = outputs
    word = (1 << 75) | (check << 74) | (angle << 8) | (tracking << 7) | count
    return f"{word:019x}"


def main():
    parser = argparse.ArgumentParser(description="Kalman tracker unit vectors")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--corrupt", type=int, metavar="LINE",
                        help="flip one angle bit of an expected line, to see the testbench fail")
    arguments = parser.parse_args()

    check_table_fold()
    cycles = build_stimulus(arguments.seed)
    tracker = Tracker()
    expected = []
    closes = 0
    corrections = 0
    for index, cycle in enumerate(cycles):
        # Registers are known from the first edge with reset asserted
        check = int(index >= 1)
        outputs = tracker.outputs()
        if arguments.corrupt == index:
            outputs = (outputs[0] ^ (1 << 30), outputs[1], outputs[2])
        expected.append(pack_expected(check, outputs))
        tracker.clock(cycle)
        closes += cycle["close"]
        corrections += int(any(tracker.angle_correction))

    header = f"// Generated by {COMMAND}, do not edit"
    with open(os.path.join(ROOT, STIMULUS_FILE), "w") as handle:
        handle.write(header + "\n")
        handle.write("\n".join(pack_stimulus(cycle) for cycle in cycles) + "\n")
    with open(os.path.join(ROOT, EXPECTED_FILE), "w") as handle:
        handle.write(header + "\n")
        handle.write("\n".join(expected) + "\n")
    print(f"track vectors: {len(cycles)} cycles, {closes} closes, {corrections} corrections taken")
    print(f"track vectors: wrote {STIMULUS_FILE} and {EXPECTED_FILE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
