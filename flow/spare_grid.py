"""Grid points of the spare groups"""

import argparse
import sys

import numpy


def read_layout(path):
    core = None
    rows = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "core":
                core = [float(word) for word in words[1:5]]
            elif words[0] == "row":
                rows.append([float(word) for word in words[1:5]])
            else:
                sys.exit(f"spare_grid: unread line in {path}: {line.strip()}")
    if core is None or not rows:
        sys.exit(f"spare_grid: no core or no rows in {path}")
    return core, numpy.array(sorted(rows, key=lambda row: (row[1], row[0])))


def covered_by_rows(rows, left, bottom, right, top):
    """True where the box lies on rows that each span it"""
    inside = (rows[:, 1] < top - 1e-6) & (rows[:, 3] > bottom + 1e-6)
    spanning = inside & (rows[:, 0] <= left + 1e-6) & (rows[:, 2] >= right - 1e-6)
    height = numpy.sum(numpy.minimum(rows[spanning, 3], top) - numpy.maximum(rows[spanning, 1], bottom))
    return height >= (top - bottom) - 1e-6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("out")
    parser.add_argument("--row-pitch", type=float, required=True)
    parser.add_argument("--group-pitch", type=float, required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--half-width", type=float, required=True)
    parser.add_argument("--half-height", type=float, required=True)
    parser.add_argument("--offset", type=float, nargs=2, default=(0.0, 0.0))
    options = parser.parse_args()
    core, rows = read_layout(options.layout)
    left, bottom, right, top = core

    def fits(x, y):
        return covered_by_rows(rows, x - options.half_width, y - options.half_height,
                               x + options.half_width, y + options.half_height)

    # Sample the standard-cell area on every other row, every 0.54 um
    step = 0.54
    samples = []
    candidates = []
    for index, (row_left, row_bottom, row_right, row_top) in enumerate(rows[::2]):
        xs = numpy.arange(row_left + step / 2, row_right, step)
        points = numpy.column_stack([xs, numpy.full(len(xs), (row_bottom + row_top) / 2)])
        samples.append(points)
        if index % 2 == 0:
            candidates.extend(point for point in points[::2] if fits(*point))
    samples = numpy.concatenate(samples)
    candidates = numpy.array(candidates)

    # Lay the staggered lattice from the south-west corner
    groups = []
    origin_x = left + options.half_width + options.offset[0]
    origin_y = bottom + options.half_height + options.offset[1]
    row_index = 0
    y = origin_y
    while y <= top - options.half_height + 1e-6:
        x = origin_x + (options.group_pitch / 2 if row_index % 2 else 0.0)
        while x <= right - options.half_width + 1e-6:
            if fits(x, y):
                groups.append((x, y, "lattice"))
            x += options.group_pitch
        y += options.row_pitch
        row_index += 1

    # Add groups where the lattice leaves points beyond the reach
    # Each extra group is the candidate that brings the most uncovered points within reach, and of those the
    # one furthest from every group, so that the edges and the rows under the SRAM keep-out get as few as
    # cover them. Distances are rectilinear, which equals the wire distance around the one blocked corner of
    # the core.
    def distance(points, centres):
        return (numpy.abs(points[:, None, 0] - centres[None, :, 0])
                + numpy.abs(points[:, None, 1] - centres[None, :, 1]))

    centres = numpy.array([(x, y) for x, y, _ in groups])
    uncovered = samples[distance(samples, centres).min(axis=1) > options.reach]
    while len(uncovered):
        gain = numpy.concatenate([(distance(chunk, uncovered) <= options.reach).sum(axis=1)
                                  for chunk in numpy.array_split(candidates, max(1, len(candidates) // 500))])
        if gain.max() == 0:
            sys.exit(f"spare_grid: {len(uncovered)} points can't be reached by any group")
        best = numpy.flatnonzero(gain == gain.max())
        spread = distance(candidates[best], centres).min(axis=1)
        x, y = candidates[best[int(numpy.argmax(spread))]]
        centres = numpy.vstack([centres, [x, y]])
        groups.append((float(x), float(y), "extra"))
        uncovered = uncovered[numpy.abs(uncovered[:, 0] - x) + numpy.abs(uncovered[:, 1] - y) > options.reach]

    # Report the worst point
    centres = numpy.array([(x, y) for x, y, _ in groups])
    worst = max(distance(chunk, centres).min(axis=1).max() for chunk in numpy.array_split(samples, 20))
    with open(options.out, "w") as file:
        for x, y, kind in groups:
            file.write(f"{x:.3f} {y:.3f} {kind}\n")
    lattice = sum(1 for group in groups if group[2] == "lattice")
    print(f"spare grid: {lattice} lattice and {len(groups) - lattice} extra groups, "
          f"farthest row point {worst:.2f} um from a grid point, {len(samples)} points sampled")


if __name__ == "__main__":
    main()
