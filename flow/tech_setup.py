#!/usr/bin/env python3
"""ASAP7 technology set-up"""

import argparse
import json
import os
import sys
from pathlib import Path

# Threshold flavours in use, the first giving flops, taps and tie cells
# RVT comes last and leaks least. Layout swaps cells to it where setup slack
# allows, since every RVT cell has the footprint of its LVT twin.
FLAVOURS = ("L", "SL", "R")
FLAVOUR_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
GROUPS = (
    ("AO", "211120", ".lib.gz"),
    ("INVBUF", "220122", ".lib.gz"),
    ("OA", "211120", ".lib.gz"),
    ("SEQ", "220123", ".lib"),
    ("SIMPLE", "211120", ".lib.gz"),
)

# Cells barred from synthesis and repair. The fractional drives follow the
# platform. RVT cells enter only by the leakage recovery after routing,
# because RVT buffers that repair put on the top's long input wires left a
# path 26 ps short of setup. Flops without a scan twin (DFFHQx4, DFFLQx4, DFFASRHQNx1) and
# latches are barred so that every flop can be swapped for an SDFH or SDFL
# cell after the floorplan. Scan flops and clock gates enter only by the scan
# swap and the RTL.
DONT_USE = (
    "*x1p*_ASAP7*",
    "*xp*_ASAP7*",
    "SDF*",
    "ICG*",
    "DFFHQx4*",
    "DFFLQx4*",
    "DFFASRHQN*",
    "DHL*",
    "DLL*",
    "*_ASAP7_75t_R",
)

# Layout may size the scan flops that the scan swap put in, so that a flop
# with a long net, such as the holding register, can drive it.
LAYOUT_DONT_USE = tuple(pattern for pattern in DONT_USE if pattern != "SDF*")

# Delay cells that layout may use for hold repair, although the fractional
# drives are barred. One of them takes the place of two or three buffers on a
# scan hop. The two longest are left out, since HB4 driving five loads took
# 122 ps with a slew of 146 ps at the slow corner on a key input.
LAYOUT_DELAY_CELLS = ("HB1xp67_ASAP7_75t_L", "HB2xp67_ASAP7_75t_L")

# Supply voltages and temperatures of the corners
CONDITIONS = {
    "slow": {"voltage": 0.63, "temperature": 100},
    "typical": {"voltage": 0.70, "temperature": 25},
    "fast": {"voltage": 0.77, "temperature": 0},
}


def fail(message):
    print(f"tech_setup: error: {message}", file=sys.stderr)
    sys.exit(1)


def existing(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return str(path)


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", required=True, help="output folder, such as build/tech")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    print(f"tech_setup: platform {platform}")

    # Collect the kit's views
    tech_lef = existing(platform / "lef" / "asap7_tech_1x_201209.lef")
    cell_lefs = [existing(platform / "lef" / f"asap7sc7p5t_28_{f}_1x_220121a.lef") for f in FLAVOURS]
    libs = {}
    for corner, tag in CORNERS.items():
        libs[corner] = []
        for flavour in FLAVOURS:
            for group, date, suffix in GROUPS:
                name = f"asap7sc7p5t_{group}_{FLAVOUR_NAMES[flavour]}_{tag}_nldm_{date}{suffix}"
                libs[corner].append(existing(platform / "lib" / "NLDM" / name))
    primary = FLAVOURS[0]
    setup = {
        "platform": str(platform),
        "tech_lef": tech_lef,
        "cell_lefs": cell_lefs,
        "libs": libs,
        "conditions": CONDITIONS,
        "site": "asap7sc7p5t",
        "tap_cell": f"TAPCELL_ASAP7_75t_{primary}",
        "tie_high": f"TIEHIx1_ASAP7_75t_{primary}",
        "tie_low": f"TIELOx1_ASAP7_75t_{primary}",
        "port_buffer": "BUFx4_ASAP7_75t_L",
        "hold_buffer": f"BUFx2_ASAP7_75t_{primary}",
        "fill_cells": [f"{c}_ASAP7_75t_{primary}" for c in
                       ("FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")],
        "dont_use": list(DONT_USE),
        "layout_dont_use": list(LAYOUT_DONT_USE),
        "tracks_tcl": existing(platform / "openRoad" / "make_tracks.tcl"),
        "rc_tcl": existing(platform / "setRC.tcl"),
        "rcx_rules": existing(platform / "rcx_patterns.rules"),
        "slvt_suffix": "_ASAP7_75t_SL",
        "lvt_suffix": "_ASAP7_75t_L",
        "rvt_suffix": "_ASAP7_75t_R",
    }
    (out / "tech.json").write_text(json.dumps(setup, indent=2) + "\n")

    # Write the Tcl view for the layout scripts
    with open(out / "tech.tcl", "w") as tcl:
        tcl.write("# written by flow/tech_setup.py\n")
        for key in ("tech_lef", "site", "tap_cell", "tie_high", "tie_low", "port_buffer", "hold_buffer",
                    "tracks_tcl", "rc_tcl", "rcx_rules", "slvt_suffix", "lvt_suffix", "rvt_suffix"):
            tcl.write(f"set tech({key}) {{{setup[key]}}}\n")
        tcl.write(f"set tech(cell_lefs) {tcl_list(cell_lefs)}\n")
        tcl.write(f"set tech(fill_cells) {tcl_list(setup['fill_cells'])}\n")
        tcl.write(f"set tech(dont_use) {tcl_list(LAYOUT_DONT_USE)}\n")
        tcl.write(f"set tech(delay_cells) {tcl_list(LAYOUT_DELAY_CELLS)}\n")
        for corner in CORNERS:
            tcl.write(f"set tech(libs,{corner}) {tcl_list(libs[corner])}\n")

    # Write the make view for synthesis
    with open(out / "tech.mk", "w") as mk:
        mk.write("# written by flow/tech_setup.py\n")
        mk.write(f"TECH_LEF := {tech_lef}\n")
        mk.write(f"CELL_LEFS := {' '.join(cell_lefs)}\n")
        for corner in CORNERS:
            mk.write(f"LIBS_{corner.upper()} := {' '.join(libs[corner])}\n")
        mk.write(f"DONT_USE := {' '.join(DONT_USE)}\n")
    print(f"tech_setup: {len(libs['slow'])} Liberty files a corner, flavours {', '.join(FLAVOUR_NAMES[f] for f in FLAVOURS)}")
    print(f"tech_setup: wrote {out / 'tech.tcl'}")


if __name__ == "__main__":
    main()
