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


def fixed_cover(buckets, points, radius, fixed):
    """Whether each point lies within the radius of a fixed site."""
    inside = [False] * len(points)
    for x, y in fixed:
        for i in buckets.near(x, y, radius):
            inside[i] = True
    return inside


def read_registers(path, region_name):
    """Placed registers of a DEF that stand in the named region, in um."""
    units, region, registers = None, None, []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = re.match(r"\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match and match.group(1) == region_name and region is None:
            region = tuple(int(v) for v in match.groups()[1:])
        match = re.match(r"\s*- (\S+) (S?DF\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match and not match.group(1).startswith("spare_"):
            registers.append((int(match.group(3)), int(match.group(4))))
    if units is None or region is None:
        sys.exit(f"spare_sites: no units or no region {region_name} in {path}")
    inside = [(x / units, y / units) for x, y in registers
              if region[0] <= x <= region[2] and region[1] <= y <= region[3]]
    if not inside:
        sys.exit(f"spare_sites: no placed register in region {region_name} of {path}")
    return inside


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


def cover(points, radius, fixed=()):
    """Greedy cover: put each group on the point that covers the most points
    not yet covered, then drop every group whose points the others cover.
    Points within the radius of a fixed site count as covered already."""
    buckets = Buckets(points, radius)
    neighbours = [list(buckets.near(x, y, radius)) for x, y in points]
    covered_before = fixed_cover(buckets, points, radius, fixed)
    covered = list(covered_before)
    gain = [sum(1 for j in near if not covered[j]) for near in neighbours]
    heap = [(-gain[i], i) for i in range(len(points))]
    heapq.heapify(heap)
    left, sites = covered.count(False), []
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
    cover_count = [1 if before else 0 for before in covered_before]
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
    parser.add_argument("--placed", help="globally placed DEF, for the groups that cover a region's registers")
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

    # A level with a register region first covers the registers placed
    # there with whole groups, at the register reach, and then covers the
    # free rows that those leave with groups of gates alone, since no
    # register of the level may stand outside the region.
    region = settings.get("spares(register_region)")
    register_sites = []
    if region:
        for name in ("spares(register_reach)", "spares(gate_cells)"):
            if name not in settings:
                sys.exit(f"spare_sites: {name} missing from {options.settings}")
        if not options.placed:
            sys.exit(f"spare_sites: spares(register_region) is set, so --placed is needed")
        register_reach = float(settings["spares(register_reach)"])
        registers = read_registers(options.placed, region)
        register_points = sorted(set((round(x / 2) * 2, round(y / 2) * 2) for x, y in registers))
        register_sites = cover(register_points, register_reach - margin)
        print(f"spare_sites: {len(registers)} registers in {region}, {len(register_sites)} whole groups "
              f"within {register_reach - margin} um of each")
    sites = cover(points, reach - margin, register_sites)
    print(f"spare_sites: {len(points)} row points every {step} um, {len(sites)} groups "
          f"within {reach - margin} um of each" + (" with the whole groups" if region else ""))
    with open(options.out, "w") as out:
        out.write(f"# spare group sites, written by flow/spare_sites.py: reach {reach} um, "
                  f"covered at {reach - margin} um\n")
        if region:
            out.write(f"# whole groups cover the registers of {region} at "
                      f"{register_reach - margin} um; groups marked gates hold no register\n")
        for x, y in register_sites:
            out.write(f"{x:.3f} {y:.3f}\n")
        for x, y in sites:
            out.write(f"{x:.3f} {y:.3f}" + (" gates" if region else "") + "\n")


if __name__ == "__main__":
    main()
