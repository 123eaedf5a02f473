#!/usr/bin/env python3
"""usage: groups.py LAYOUT GROUPS RADIUS AREA OUT"""

import math
import sys

BIN = 2.0
WINDOW = 3
NEAR = 4.0


def read_layout(path):
    core = None
    excluded = []
    bins = {}
    free = {}
    wires = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "core" and len(fields) == 5:
                core = [float(value) for value in fields[1:]]
            elif fields[0] == "exclude" and len(fields) == 5:
                excluded.append([float(value) for value in fields[1:]])
            elif fields[0] == "cell" and len(fields) == 3:
                key = (int(float(fields[1]) // BIN), int(float(fields[2]) // BIN))
                bins[key] = bins.get(key, 0) + 1
            elif fields[0] == "free" and len(fields) == 4:
                free[(int(fields[1]), int(fields[2]))] = float(fields[3])
            elif fields[0] == "wires" and len(fields) == 4:
                wires[(int(fields[1]), int(fields[2]))] = int(fields[3])
            else:
                sys.exit(f"groups: line not understood in {path}: {line.rstrip()}")
    if core is None or not bins:
        sys.exit(f"groups: {path} holds no core or no cells")
    points = [((i + 0.5) * BIN, (j + 0.5) * BIN, weight) for (i, j), weight in sorted(bins.items())]
    return core, excluded, points, free, wires


def nearest(point, centres):
    return min(math.hypot(point[0] - x, point[1] - y) for x, y in centres)


def centroid(points):
    total = sum(weight for _, _, weight in points)
    return (sum(x * weight for x, _, weight in points) / total, sum(y * weight for _, y, weight in points) / total)


def cover(points, radius, place):
    # The centroid of the cells within the radius of the farthest one stays within the radius of it, and the
    # place found for the group near it must cover that cell too.
    centres = []
    middle = centroid(points)
    far = max(points, key=lambda point: (math.hypot(point[0] - middle[0], point[1] - middle[1]), point))
    while far is not None:
        near = [point for point in points
                if math.hypot(point[0] - far[0], point[1] - far[1]) <= radius and
                (not centres or nearest(point, centres) > radius)]
        centres.append(place(centroid(near), far, radius))
        distances = [(nearest(point, centres), point) for point in points]
        distance, point = max(distances)
        far = point if distance > radius else None
    return centres


def densify(points, fixed, count, rounds=40):
    # weighted k-means over the free centres, the covering ones held
    free = []
    for _ in range(count):
        centres = fixed + free
        best = max(points, key=lambda point: (point[2] * nearest(point, centres) ** 2, point))
        free.append((best[0], best[1]))
    for _ in range(rounds):
        members = [[] for _ in free]
        for point in points:
            distances = [math.hypot(point[0] - x, point[1] - y) for x, y in fixed + free]
            index = distances.index(min(distances))
            if index >= len(fixed):
                members[index - len(fixed)].append(point)
        moved = [centroid(group) if group else centre for group, centre in zip(members, free)]
        if moved == free:
            break
        free = moved
    return free


def window_sums(values):
    sums = {}
    for (i, j), value in values.items():
        for di in range(-WINDOW, WINDOW + 1):
            for dj in range(-WINDOW, WINDOW + 1):
                sums[(i + di, j + dj)] = sums.get((i + di, j + dj), 0) + value
    return sums


def placer(core, excluded, free, wires, area, margin=1.0):
    # Free area and M2 and M3 wire shapes in the square of 2 * WINDOW + 1 um around each 1 um bin. A group needs
    # twice its own cells' area there, or its cells scatter, and takes the least wired place within NEAR of where
    # it is wanted, since its tie nets are routed around every existing wire.
    room = window_sums(free)
    crowding = window_sums(wires)

    def allowed(i, j):
        x, y = i + 0.5, j + 0.5
        if not (core[0] + margin <= x <= core[2] - margin and core[1] + margin <= y <= core[3] - margin):
            return False
        return not any(x1 - margin < x < x2 + margin and y1 - margin < y < y2 + margin
                       for x1, y1, x2, y2 in excluded)

    sites = sorted(key for key, value in room.items() if value >= 2 * area and allowed(*key))
    if not sites:
        sys.exit("groups: no place has room for a group")

    def place(centre, anchor=None, radius=None):
        candidates = sites
        if anchor is not None:
            candidates = [key for key in sites
                          if math.hypot(key[0] + 0.5 - anchor[0], key[1] + 0.5 - anchor[1]) <= radius - 1.0]
            if not candidates:
                sys.exit(f"groups: no room for a group within {radius} um of ({anchor[0]:.1f}, {anchor[1]:.1f})")
        def distance(key):
            return math.hypot(key[0] + 0.5 - centre[0], key[1] + 0.5 - centre[1])

        closest = min(distance(key) for key in candidates)
        near = [key for key in candidates if distance(key) <= max(NEAR, closest)]
        i, j = min(near, key=lambda key: (crowding.get(key, 0), distance(key), key))
        return i + 0.5, j + 0.5

    return place


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    layout, count, radius, area, out = sys.argv[1], int(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
    core, excluded, points, free, wires = read_layout(layout)
    place = placer(core, excluded, free, wires, area)

    covering = cover(points, radius, place)
    dense = [place(centre) for centre in densify(points, covering, max(0, count - len(covering)))]
    kinds = ["cover"] * len(covering) + ["density"] * len(dense)
    centres = covering + dense

    worst = max(nearest(point, centres) for point in points) + BIN / math.sqrt(2)
    if worst > radius + BIN:
        sys.exit(f"groups: a cell lies {worst:.1f} um from the nearest centre")
    order = sorted(range(len(centres)), key=lambda index: (round(centres[index][1], 1), centres[index][0]))
    with open(out, "w") as stream:
        for number, index in enumerate(order):
            x, y = centres[index]
            stream.write(f"group {number} {x:.3f} {y:.3f} {kinds[index]}\n")
    print(f"groups: {len(covering)} covering within {radius} um, {len(dense)} by density, "
          f"farthest cell {worst:.1f} um from a centre")


if __name__ == "__main__":
    main()
