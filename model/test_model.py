#!/usr/bin/env python3
# Model self-checks

import random
import sys

import numpy as np

import scenarios
import tables
import whinchat as model

failures = 0


def check(name, condition, detail=""):
    global failures
    print(f"{'pass' if condition else 'FAIL'}  {name}{'  ' + detail if detail else ''}", flush=True)
    failures += not condition


# Check rounding, saturation and wrap
check("rne ties to even", [model.rne(v, 1) for v in (5, 7, -5, -7, 6)] == [2, 4, -2, -4, 3])
check("rne above and below half", (model.rne(13, 3), model.rne(11, 3), model.rne(-13, 3)) == (2, 1, -2))
check("sat", (model.sat(600, 10), model.sat(-600, 10), model.sat(5, 10)) == (511, -512, 5))
check("wrap", (model.wrap(1 << 21, 22), model.wrap(-1, 22) & 0x3FFFFF) == (-(1 << 21), 0x3FFFFF))

# Check the tables
try:
    tables.check()
    check("tables", True)
except AssertionError as error:
    check("tables", False, str(error))

# Compare the integer Jones matrix with the ideal one
generator = random.Random(7)
worst = 0.0
for _ in range(500):
    angles = tuple(generator.randrange(1 << 22) for _ in range(3))
    matrix = model.jones_matrix(*angles)
    integer = np.array([[complex(*matrix[0]), complex(*matrix[1])],
                        [complex(*matrix[2]), complex(*matrix[3])]]) / 256
    worst = max(worst, float(np.abs(integer - scenarios.ideal_jones(angles)).max()))
check("Jones matrix against J3 J2 J1", worst < 0.012, f"largest error {worst:.4f}")

# Check the identity and the three-multiplier product
sample = model.pack_sample((-64, 63, 17, -5), 7)
check("identity doubles the input",
      model.rotate_word(sample, model.IDENTITY_COEFFICIENTS) == model.pack_sample((-128, 126, 34, -10), 8))
coefficients = model.jones_coefficients(123456, 2345678, 3456789)
matrix = model.jones_matrix(123456, 2345678, 3456789)
x, y = complex(-64, 63), complex(17, -5)
a, b, c, d = (complex(*k) for k in matrix)
direct = [a * x + b * y, c * x + d * y]
expected = tuple(model.sat(model.rne(int(v), 7), 8) for z in direct for v in (z.real, z.imag))
check("three-multiplier product", model.rotate(model.unpack_sample(sample, 7), coefficients) == expected)

# Check the rotator latency and the held output
block = model.Block()
outputs = []
for cycle in range(12):
    valid = 1 if cycle in (2, 3, 6) else 0
    outputs.append(block.step(in_data=cycle * 0x1010101, in_valid=valid))
valid_cycles = [cycle for cycle, (_, valid) in enumerate(outputs) if valid]
check("out_valid five cycles after in_valid", valid_cycles == [7, 8, 11], str(valid_cycles))
check("out_data held while out_valid is low", outputs[9][0] == outputs[8][0] and outputs[9][1] == 0)

# Measure the residual scale of each axis with the loop open
for axis in range(3):
    direction = [0.0, 0.0, 0.0]
    direction[axis] = 1.0
    collected = []
    original = model.window_residual

    def recorder(sums):
        value = original(sums)
        collected.append(value)
        return value

    model.window_residual = recorder
    angle = 0.1
    scenario = scenarios.Scenario("scale", 4000, scenarios.Fiber(axis=tuple(direction),
                                                                 stokes_angle=lambda c: angle),
                                  64, config=model.Config(track_enable=0))
    scenarios.run(scenario)
    model.window_residual = original
    units = angle / 2 * scenarios.UNITS_PER_RADIAN
    # A turn of the fiber about S1 or S2 gives a negative residual with these Stokes signs
    sign = -1 if axis < 2 else 1
    scale = sign * np.mean([value[axis] for value in collected[5:]]) / units
    check(f"residual scale of axis {axis + 1}", 0.9 < scale < 1.1, f"{scale:.3f}")

# Close the loop on a fixed fiber
scenario = scenarios.Scenario("lock", 6000, scenarios.Fiber(angles=lambda c: (40000, 25000, -30000)),
                              64)
residual, angles = scenarios.run(scenario)
floor = float(np.sqrt(np.mean(residual[-2000:] ** 2)))
check("closed loop locks on a fixed fiber", floor < 30, f"floor {floor:.1f} mrad")

print(f"test_model: {failures} failures")
sys.exit(1 if failures else 0)
