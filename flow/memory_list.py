#!/usr/bin/env python3
"""Reduced memory list"""

import argparse
import gzip
import json
import os
import re
import sys
from pathlib import Path

# The memory release withdraws the 256x128 single-port shape. The flow takes
# every memory view from the lists written here, never from the platform.
WITHDRAWN_SHAPES = {(256, 128)}
MEMORY_PREFIXES = ("fakeram", "fakeregfile")


def fail(message):
    print(f"memory_list: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse_lef(path):
    text = read_text(path)
    macros = {}
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not size:
            fail(f"{path}: macro {name} has no SIZE")
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
            use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
            layers = sorted(set(re.findall(r"\bLAYER\s+(\w+)", pin.group(2))))
            pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "layers": layers}
        properties = dict(re.findall(r"\bPROPERTY\s+(\w+)\s+(\d+)\s*;", body))
        macros[name] = {
            "width_um": float(size.group(1)),
            "height_um": float(size.group(2)),
            "pins": pins,
            "properties": properties,
        }
    return macros


def bus_bits(names):
    """Map bus names to bit counts: rd_out[3] counts towards rd_out."""
    counts = {}
    for name in names:
        base = re.sub(r"\[\d+\]$", "", name)
        counts[base] = counts.get(base, 0) + 1
    return counts


def parse_liberty(path):
    text = read_text(path)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text, re.M))
    buses = {}
    for bus in re.finditer(r"^\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M):
        buses[bus.group(1)] = None
    time_unit = re.search(r"time_unit\s*:\s*\"([^\"]+)\"", text)
    corners = re.findall(r"operating_conditions\s*\(\s*\"?([\w.]+)\"?\s*\)", text)
    return {
        "cells": cells,
        "pins": pins,
        "buses": set(buses),
        "time_unit": time_unit.group(1) if time_unit else None,
        "operating_conditions": corners,
    }


def parse_verilog_ports(path):
    text = read_text(path)
    module = re.search(r"\bmodule\s+(\w+)", text)
    if not module:
        return None, {}
    widths = {}
    for decl in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[[^\]]+\])?\s*([\w\s,]+?)\s*[;,)]", text):
        names = [n.strip() for n in decl.group(3).split(",") if n.strip()]
        width = 1
        if decl.group(2):
            bounds = re.match(r"\[\s*(\w+)\s*-\s*1\s*:\s*0\s*\]|\[\s*(\d+)\s*:\s*(\d+)\s*\]", decl.group(2))
            if bounds and bounds.group(1):
                width = None
            elif bounds:
                width = abs(int(bounds.group(2)) - int(bounds.group(3))) + 1
            else:
                width = None
        for name in names:
            widths[name] = width
    return module.group(1), widths


def shape_of(name):
    match = re.search(r"_(\d+)x(\d+)$", name)
    if not match:
        return None
    return int(match.group(1)), int(match.group(2))


def collect(platform):
    lef_dir = platform / "lef"
    lib_dir = platform / "lib" / "NLDM"
    verilog_dir = platform / "verilog"
    for folder in (lef_dir, lib_dir, verilog_dir):
        if not folder.is_dir():
            fail(f"{folder} is missing")

    memories = {}
    withdrawn = []
    lef_files = sorted(p for p in lef_dir.iterdir() if p.name.startswith(MEMORY_PREFIXES) and p.suffix == ".lef")
    if not lef_files:
        fail(f"no memory LEF in {lef_dir}")
    for lef in lef_files:
        for name, macro in parse_lef(lef).items():
            shape = shape_of(name)
            if shape is None:
                fail(f"{lef}: cannot read the shape of {name}")
            entry = {
                "name": name,
                "kind": "regfile" if name.startswith("fakeregfile") else "sram",
                "words": shape[0],
                "bits": shape[1],
                "width_um": macro["width_um"],
                "height_um": macro["height_um"],
                "area_um2": round(macro["width_um"] * macro["height_um"], 4),
                "lef": str(lef),
                "lib": None,
                "verilog": None,
                "signal_pins": sorted(p for p, v in macro["pins"].items() if v["use"] == "SIGNAL"),
                "pin_layers": sorted({l for v in macro["pins"].values() for l in v["layers"]}),
                "supply_pins": sorted(p for p, v in macro["pins"].items() if v["use"] in ("POWER", "GROUND")),
                "notes": [],
            }
            if shape in WITHDRAWN_SHAPES:
                withdrawn.append(name)
                continue
            memories[name] = entry

    for name, entry in memories.items():
        lib = lib_dir / f"{name}.lib"
        if lib.is_file():
            liberty = parse_liberty(lib)
            if name not in liberty["cells"]:
                entry["notes"].append(f"{lib.name} has no cell {name}")
            else:
                entry["lib"] = str(lib)
                entry["lib_time_unit"] = liberty["time_unit"]
                entry["lib_conditions"] = liberty["operating_conditions"]
                lef_buses = bus_bits(entry["signal_pins"])
                lib_names = {re.sub(r"\[\d+\]$", "", p) for p in liberty["pins"]} | liberty["buses"]
                missing = sorted(set(lef_buses) - lib_names)
                if missing:
                    entry["notes"].append(f"Liberty lacks pins {missing}")
        else:
            entry["notes"].append("no Liberty view")
        for suffix in (".v", ".sv"):
            model = verilog_dir / f"{name}{suffix}"
            if not model.is_file():
                continue
            module, ports = parse_verilog_ports(model)
            if module != name:
                entry["notes"].append(f"{model.name} declares no module {name}")
                continue
            lef_buses = bus_bits(entry["signal_pins"])
            if not ports or set(ports) != set(lef_buses):
                entry["notes"].append(f"{model.name} ports differ from the LEF (stub or wrong ports)")
                continue
            if not re.search(r"\b(always|assign)\b", read_text(model)):
                entry["notes"].append(f"{model.name} is an empty stub")
                continue
            entry["verilog"] = str(model)
            break
        if entry["verilog"] is None and not entry["notes"]:
            entry["notes"].append("no Verilog model")
        entry["complete"] = bool(entry["lib"] and entry["verilog"] and not entry["notes"])
    return memories, withdrawn


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", required=True, help="output folder, such as build/memories")
    parser.add_argument("--use", action="append", default=[], help="a macro that the design instantiates")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    print(f"memory_list: reading memory views in {platform}")
    memories, withdrawn = collect(platform)
    print(f"memory_list: {len(memories)} shapes listed, withdrawn and left out: {', '.join(withdrawn) or 'none'}")

    # Check the shapes that the design uses
    used = []
    for name in args.use:
        if shape_of(name) in WITHDRAWN_SHAPES:
            fail(f"{name} is a withdrawn shape")
        if name not in memories:
            fail(f"{name} is not in the reduced list")
        if not memories[name]["complete"]:
            fail(f"{name} has incomplete views: {'; '.join(memories[name]['notes'])}")
        used.append(memories[name])

    listing = {
        "platform": str(platform),
        "withdrawn_shapes": [f"{w}x{b}" for w, b in sorted(WITHDRAWN_SHAPES)],
        "withdrawn_macros": withdrawn,
        "used": [m["name"] for m in used],
        "memories": [memories[name] for name in sorted(memories)],
    }
    (out / "memories.json").write_text(json.dumps(listing, indent=2) + "\n")

    # Write run-time file lists of the used views
    (out / "lef.list").write_text("".join(m["lef"] + "\n" for m in used))
    (out / "lib.list").write_text("".join(m["lib"] + "\n" for m in used))
    (out / "verilog.list").write_text("".join(m["verilog"] + "\n" for m in used))
    (out / "macros.list").write_text("".join(m["name"] + "\n" for m in used))
    (out / "allowed.list").write_text("".join(name + "\n" for name in sorted(memories)))
    with open(out / "memories.tcl", "w") as tcl:
        tcl.write("# written by flow/memory_list.py\n")
        tcl.write(f"set memory_macros {{{' '.join(m['name'] for m in used)}}}\n")
        tcl.write(f"set memory_lefs {{{' '.join(m['lef'] for m in used)}}}\n")
        tcl.write(f"set memory_libs {{{' '.join(m['lib'] for m in used)}}}\n")
    for m in used:
        print(f"memory_list: {m['name']}: {m['width_um']} x {m['height_um']} um, pins on {', '.join(m['pin_layers'])}")
    print(f"memory_list: wrote {out / 'memories.json'}")


if __name__ == "__main__":
    main()
