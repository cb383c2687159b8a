#!/usr/bin/env python3
"""Cells that a metal-only ECO's synthesis may not use

A change made in the metal layers alone can use only the spare cells that
the level already holds. Its synthesis therefore maps the patched RTL onto
the spare masters of the level's settings, the plain flip-flop that each
spare scan register stands for (the layout swaps every flip-flop for its
scan twin) and the tie cells, whose outputs the ECO stage takes from a
spare group's tie net. This script writes every other standard cell of the
libraries given, one name a line, as the synthesis's list of cells not to
use.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_\w+$")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\S+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def liberty_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return re.findall(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--settings", required=True, help="the level's layout settings")
    parser.add_argument("--change-settings", help="a change's own settings, which may bar spare masters")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    settings = read_settings(options.settings)
    if "spares(cells)" not in settings or "spares(tie_cell)" not in settings:
        sys.exit(f"spare_cells: no spares(cells) or spares(tie_cell) in {options.settings}")
    words = (settings["spares(cells)"] + " " + settings.get("spares(gate_cells)", "")).split()
    allowed = set(words[::2])
    for master in list(allowed):
        match = re.match(r"^SDF([HL])x(\d+)(_ASAP7_75t_\w+)$", master)
        if match:
            edge, drive, suffix = match.groups()
            allowed.add(f"DFF{edge}QNx{drive}{suffix}")
    if options.change_settings:
        change = read_settings(options.change_settings)
        barred_masters = change.get("eco_metal(synthesis_barred)", "").split()
        unknown = sorted(set(barred_masters) - allowed)
        if unknown:
            sys.exit(f"spare_cells: {', '.join(unknown)} barred by {options.change_settings}, but no spare master")
        allowed -= set(barred_masters)
    tie = settings["spares(tie_cell)"]
    allowed.add(tie)
    allowed.add(tie.replace("TIELO", "TIEHI"))

    cells = set()
    for path in options.liberty:
        cells.update(name for name in liberty_cells(path) if STANDARD_CELL.search(name))
    missing = sorted(allowed - cells)
    if missing:
        sys.exit(f"spare_cells: {', '.join(missing)} in no library given")
    barred = sorted(cells - allowed)
    Path(options.out).write_text("".join(f"{name}\n" for name in barred))
    print(f"spare_cells: {len(allowed)} cells allowed ({', '.join(sorted(allowed))}), "
          f"{len(barred)} barred, written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
