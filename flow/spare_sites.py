#!/usr/bin/env python3
"""Spare group sites"""

import argparse
import heapq
import math
import re
import sys


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\S+)\s+(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_free_rows(path):
    """Rows and hard placement blockages of a floorplan DEF, in um."""
    units, rows, blocked = None, [], []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", line)
        if match:
            x, y, count, step = map(int, match.groups())
            rows.append((x, y, x + count * step))
        match = re.match(r"\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            blocked.append(tuple(map(int, match.groups())))
    if units is None or not rows:
        sys.exit(f"spare_sites: no units or no rows in {path}")
    scale = 1.0 / units
    rows = [(x0 * scale, y * scale, x1 * scale) for x0, y, x1 in rows]
    blocked = [tuple(v * scale for v in box) for box in blocked]
    return rows, blocked


def sample(rows, blocked, step, row_height):
    """Points on the free rows, one every step um."""
    points = set()
    for x0, y, x1 in rows:
        centre = y + row_height / 2
        x = math.ceil(x0 / step) * step
        while x <= x1:
            if not any(b[0] <= x <= b[2] and b[1] <= centre <= b[3] for b in blocked):
                points.add((round(x, 3), round(round(centre / step) * step, 3)))
            x += step
    return sorted(points)


class Buckets:
    def __init__(self, points, size):
        self.points, self.size, self.cells = points, size, {}
        for index, (x, y) in enumerate(points):
            self.cells.setdefault((int(x // size), int(y // size)), []).append(index)

    def near(self, x, y, radius):
        reach = int(math.ceil(radius / self.size))
        cx, cy = int(x // self.size), int(y // self.size)
        for gx in range(cx - reach, cx + reach + 1):
            for gy in range(cy - reach, cy + reach + 1):
                for index in self.cells.get((gx, gy), ()):
                    px, py = self.points[index]
                    if (px - x) ** 2 + (py - y) ** 2 <= radius * radius:
                        yield index


def cover(points, radius):
    """Greedy cover: put each group on the point that covers the most points
    not yet covered, then drop every group whose points the others cover."""
    buckets = Buckets(points, radius)
    neighbours = [list(buckets.near(x, y, radius)) for x, y in points]
    gain = [len(near) for near in neighbours]
    heap = [(-gain[i], i) for i in range(len(points))]
    heapq.heapify(heap)
    covered = [False] * len(points)
    left, sites = len(points), []
    while left:
        count, best = heapq.heappop(heap)
        if -count != gain[best]:
            heapq.heappush(heap, (-gain[best], best))
            continue
        sites.append(best)
        for i in neighbours[best]:
            if not covered[i]:
                covered[i] = True
                left -= 1
                for j in neighbours[i]:
                    gain[j] -= 1

    # Drop groups that the others make redundant, the weakest first
    cover_count = [0] * len(points)
    for site in sites:
        for i in neighbours[site]:
            cover_count[i] += 1
    kept = []
    for site in sorted(sites, key=lambda s: len(neighbours[s])):
        if all(cover_count[i] > 1 for i in neighbours[site]):
            for i in neighbours[site]:
                cover_count[i] -= 1
        else:
            kept.append(site)
    return sorted(points[site] for site in kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan DEF with rows and blockages")
    parser.add_argument("--settings", required=True, help="the level's layout settings")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    settings = read_settings(options.settings)
    for name in ("spares(reach)", "spares(legalize_margin)", "spares(sample_step)"):
        if name not in settings:
            sys.exit(f"spare_sites: {name} missing from {options.settings}")
    reach = float(settings["spares(reach)"])
    margin = float(settings["spares(legalize_margin)"])
    step = float(settings["spares(sample_step)"])

    # Cover the rows with a smaller radius, so that legalizing a group keeps
    # it within reach
    rows, blocked = read_free_rows(options.def_file)
    points = sample(rows, blocked, step, 0.27)
    sites = cover(points, reach - margin)
    print(f"spare_sites: {len(points)} row points every {step} um, {len(sites)} groups "
          f"within {reach - margin} um of each")
    with open(options.out, "w") as out:
        out.write(f"# spare group sites, written by flow/spare_sites.py: reach {reach} um, "
                  f"covered at {reach - margin} um\n")
        for x, y in sites:
            out.write(f"{x:.3f} {y:.3f}\n")


if __name__ == "__main__":
    main()
