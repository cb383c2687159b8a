#!/usr/bin/env python3
"""Placed standard cells of a routed level by class, from its final DEF"""

import argparse
import json
import re
import sys
from pathlib import Path

PARTITION = "lpm_slice"
SECTION = re.compile(r"^\s*(COMPONENTS|NETS)\s+(\d+)\s*;\s*$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)((?:\s+\+\s+[^;+]+)*)\s*;$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+F?[NSEW]\b")
NET = re.compile(r"^-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)\s*$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN"}

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD_NAME = re.compile(r"^hold[0-9]+$")
CLOCK_NAME = re.compile(r"^(clkbuf_|clock_trunk_|clock_tap_)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)|DFF")
SYNTHESIS_NAME = re.compile(r"^_[0-9]+_$")
SPARE_NAME = re.compile(r"^spare_[0-9]+_(tie|[0-9]+)$")
FLAVOURS = {"R": "rvt_cells", "L": "lvt_cells", "SL": "slvt_cells"}
CLASSES = ("hold_cells", "clock_cells", "registers", "repair_buffers", "logic_cells", "spare_cells")
FIGURES = ("placed_cells", "hold_cells", "hold_share_pct", "clock_cells", "registers", "repair_buffers",
           "logic_cells", "spare_cells", "spare_share_pct", "rvt_cells", "lvt_cells", "slvt_cells", "other_vt_cells",
           "slvt_share_pct", "macros", "partitions", "physical_cells", "components")


def fail(message):
    print(f"FAIL cell_classes: {message}")
    sys.exit(1)


def read_def(path):
    """Components as (name, master) and the instances that drive clock nets."""
    design, counts, components, drivers = None, {}, [], set()
    section, pending, start = None, [], 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if design is None and (match := re.match(r"\s*DESIGN\s+(\S+)\s*;", line)):
                    design = match.group(1)
                if match := SECTION.match(line):
                    if match.group(1) in counts:
                        fail(f"{path} line {number}: a second {match.group(1)} section")
                    section = match.group(1)
                    counts[section] = [int(match.group(2)), 0]
                continue
            if re.match(rf"\s*END\s+{section}\s*$", line):
                if pending:
                    fail(f"{path} line {start}: {section} statement without ';'")
                section = None
                continue
            if not line.strip():
                continue
            if not pending:
                start = number
            pending.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            statement, pending = " ".join(pending), []
            counts[section][1] += 1
            if section == "COMPONENTS":
                match = COMPONENT.match(statement)
                if not match or not PLACEMENT.search(match.group(3)):
                    fail(f"{path} line {start}: unreadable or unplaced component: {statement[:80]}")
                components.append((match.group(1), match.group(2)))
                continue
            head, plus, options = statement[:-1].partition(" + ")
            match = NET.match(head)
            if not match:
                fail(f"{path} line {start}: unreadable net: {statement[:80]}")
            if re.search(r"\+\s+USE\s+CLOCK\b", plus + options):
                drivers.update(inst for inst, pin in CONNECTION.findall(match.group(2))
                               if inst not in ("PIN", "*") and pin in OUTPUT_PINS)
    if section:
        fail(f"{path} ends inside its {section} section")
    for name in ("COMPONENTS", "NETS"):
        if name not in counts:
            fail(f"{path} has no {name} section")
        declared, read = counts[name]
        if declared != read:
            fail(f"{path} declares {declared} {name} but holds {read}")
    return design, components, drivers


def classify(name, master, drivers):
    plain = name.replace("\\", "")
    if PHYSICAL.match(master):
        return "physical_cells"
    if master.startswith("fakeram"):
        return "macros"
    if master == PARTITION:
        return "partitions"
    if SPARE_NAME.match(plain):
        return "spare_cells"
    if HOLD_NAME.match(plain) or master.startswith("HB"):
        return "hold_cells"
    if name in drivers or master.startswith("ICG") or CLOCK_NAME.match(plain):
        return "clock_cells"
    if REGISTER.search(master):
        return "registers"
    if master.startswith(("BUF", "INV")) and not SYNTHESIS_NAME.match(plain) and "$" not in plain:
        return "repair_buffers"
    return "logic_cells"


def count(components, drivers):
    names = {name for name, _ in components}
    if len(names) != len(components):
        fail(f"{len(components) - len(names)} component names appear twice")
    if missing := sorted(drivers - names):
        fail(f"{len(missing)} clock net drivers are not components, first {missing[0]}")
    figures = dict.fromkeys(FIGURES, 0)
    figures["components"] = len(components)
    for name, master in components:
        kind = classify(name, master, drivers)
        figures[kind] += 1
        if kind in CLASSES:
            figures["placed_cells"] += 1
            flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            figures[FLAVOURS[flavour.group(1)] if flavour else "other_vt_cells"] += 1
    if not figures["placed_cells"]:
        fail("no placed standard cells")
    figures["hold_share_pct"] = round(100 * figures["hold_cells"] / figures["placed_cells"], 1)
    figures["spare_share_pct"] = round(100 * figures["spare_cells"] / figures["placed_cells"], 2)
    figures["slvt_share_pct"] = round(100 * figures["slvt_cells"] / figures["placed_cells"], 1)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="build/LEVEL/final.def")
    parser.add_argument("--label", help="name of the level in the output (default: the DEF's DESIGN)")
    parser.add_argument("--json", type=Path, help="write the figures here")
    parser.add_argument("--max-hold-share", type=float, metavar="PCT", help="fail above this hold-cell share")
    parser.add_argument("--max-cells", type=int, metavar="N", help="fail above this many placed cells")
    args = parser.parse_args()

    try:
        design, components, drivers = read_def(args.def_path)
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {args.def_path}: {error}")
    figures = count(components, drivers)
    label = args.label or design or args.def_path.parent.name
    print(f"label {label}")
    for name, value in figures.items():
        print(f"{name} {value}")
    if args.json:
        try:
            args.json.write_text(json.dumps({"label": label, "def": str(args.def_path), **figures}, indent=2) + "\n")
        except OSError as error:
            fail(f"cannot write {args.json}: {error}")

    failed = False
    share = 100 * figures["hold_cells"] / figures["placed_cells"]
    for limit, value, name in ((args.max_hold_share, share, "hold_share_pct"),
                               (args.max_cells, figures["placed_cells"], "placed_cells")):
        if limit is not None:
            failed |= value > limit
            print(f"{'FAIL' if value > limit else 'pass'} {label} {name} {figures[name]} (limit {limit:g})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
