#!/usr/bin/env python3
"""Targets outside the sign-off command"""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SLVT_SUFFIX = "_ASAP7_75t_SL"
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")

# The layout session writes the clock arrivals and update paths. The
# partition is read by its timing view there, so the arrival at its clock pin
# is the top's insertion up to the partition.
CLOCK_REPORT_TCL = r"""# Clock arrivals and update paths of the top

proc fail {message} {
    puts "FAIL targets: $message"
    exit 1
}

proc ps {value} {
    return [format %.1f $value]
}

# Ideal clocks have no insertion, while the pin's arrival property still
# follows the clock buffers, so it is read only behind a tree.
proc clock_arrival {pin edge} {
    if {$::env(TARGETS_CLOCKS) eq "ideal"} {
        return 0.0
    }
    return [get_property $pin arrival_${edge}_rise]
}

source $::env(TARGETS_BUILD)/tech/tech.tcl
source $::env(TARGETS_BUILD)/memories/memories.tcl
foreach lib [concat $tech(libs,slow) $memory_libs [list $::env(TARGETS_PARTITION_LIB)]] {
    read_liberty $lib
}
read_db $::env(TARGETS_DB)
set ::clock_tree_built [expr {$::env(TARGETS_CLOCKS) eq "propagated"}]
read_sdc $::env(TARGETS_SDC)
source $tech(rc_tcl)
estimate_parasitics -placement

set report [open $::env(TARGETS_REPORT) w]
puts $report "clocks $::env(TARGETS_CLOCKS)"

# Arrival at each partition's clock pin
set partition $::env(TARGETS_PARTITION)
set instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition"] { get_full_name $cell }]]
if {![llength $instances]} {
    fail "no instance of $partition"
}
foreach instance $instances {
    set pin [get_pins $instance/$::env(TARGETS_CLOCK_PIN)]
    if {$pin eq ""} {
        fail "no pin $instance/$::env(TARGETS_CLOCK_PIN)"
    }
    puts $report "partition_clock $instance early_ps [ps [clock_arrival $pin min]] late_ps [ps [clock_arrival $pin max]]"
}

# Arrival at the band's registers on the same clock
set count 0
set early_min ""
set late_max ""
set late_sum 0.0
foreach pin [all_registers -clock $::env(TARGETS_CLOCK) -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref eq $partition || $ref in $memory_macros} {
        continue
    }
    set early [clock_arrival $pin min]
    set late [clock_arrival $pin max]
    if {$early_min eq "" || $early < $early_min} {
        set early_min $early
    }
    if {$late_max eq "" || $late > $late_max} {
        set late_max $late
    }
    set late_sum [expr {$late_sum + $late}]
    incr count
}
if {!$count} {
    fail "no band register on $::env(TARGETS_CLOCK)"
}
puts $report "band_clock registers $count early_min_ps [ps $early_min] late_max_ps [ps $late_max] late_mean_ps [ps [expr {$late_sum / $count}]]"

# Worst setup slack into each partition's update and reset pins
foreach instance $instances {
    set pins {}
    foreach pattern $::env(TARGETS_UPDATE_PINS) {
        lappend pins {*}[get_pins -quiet $instance/$pattern]
    }
    if {![llength $pins]} {
        fail "no pins $::env(TARGETS_UPDATE_PINS) on $instance"
    }
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        fail "no timed path to the update pins of $instance"
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $report "update_path $instance slack_ps [ps [get_property $path slack]] from $start to $end"
}
close $report
puts "targets: wrote $::env(TARGETS_REPORT)"
exit 0
"""

PARTITION_CLOCK = re.compile(r"^partition_clock (\S+) early_ps (-?[\d.]+) late_ps (-?[\d.]+)$")
BAND_CLOCK = re.compile(r"^band_clock registers (\d+) early_min_ps (-?[\d.]+) late_max_ps (-?[\d.]+) late_mean_ps (-?[\d.]+)$")
UPDATE_PATH = re.compile(r"^update_path (\S+) slack_ps (-?[\d.]+) from (\S+) to (\S+)$")
CLOCKS = re.compile(r"^clocks (ideal|propagated)$")


class CheckError(Exception):
    pass


def log(message):
    print(f"targets: {message}", flush=True)


def lef_classes(lefs):
    classes = {}
    for lef in lefs:
        if not lef.is_file():
            raise CheckError(f"no LEF {lef}")
        master = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words and words[0] == "CLASS":
                classes[master] = " ".join(words[1:]).rstrip(" ;")
            elif master and words[:2] == ["END", master]:
                master = None
    if not classes:
        raise CheckError("no cell classes in the LEF files")
    return classes


def def_components(path):
    if not path.is_file():
        raise CheckError(f"no DEF {path}")
    text = path.read_text(errors="replace")
    start = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^\s*END\s+COMPONENTS", text, re.M)
    if not start or not end:
        raise CheckError(f"{path}: no COMPONENTS section")
    found = []
    for record in text[start.end():end.start()].split(";"):
        match = DEF_COMPONENT.match(record)
        if match:
            found.append(match.group(2))
        elif record.strip():
            raise CheckError(f"{path}: unparsed component '{record.strip()[:60]}'")
    if len(found) != int(start.group(1)):
        raise CheckError(f"{path}: COMPONENTS declares {start.group(1)}, {len(found)} read")
    return found


def slvt_share(path, classes):
    """Share of SLVT cells among the standard cells that carry logic."""
    masters = def_components(path)
    cells = 0
    slvt = 0
    for master in masters:
        if master not in classes:
            raise CheckError(f"{path}: {master} is in no LEF given")
        kind = classes[master]
        if kind.startswith("BLOCK") or kind in PHYSICAL_CLASSES or kind.startswith("ENDCAP") or PHYSICAL_NAMES.match(master):
            continue
        cells += 1
        slvt += master.endswith(SLVT_SUFFIX)
    if not cells:
        raise CheckError(f"{path}: no standard cells")
    share = 100.0 * slvt / cells
    return share, slvt, cells


def read_clock_report(path):
    if not path.is_file():
        raise CheckError(f"no clock report {path}")
    clocks = None
    partitions = {}
    band = None
    updates = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if match := CLOCKS.match(line):
            clocks = match.group(1)
        elif match := PARTITION_CLOCK.match(line):
            partitions[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        elif match := BAND_CLOCK.match(line):
            band = (int(match.group(1)), float(match.group(2)), float(match.group(3)), float(match.group(4)))
        elif match := UPDATE_PATH.match(line):
            updates[match.group(1)] = (float(match.group(2)), match.group(3), match.group(4))
        else:
            raise CheckError(f"{path}:{number}: unparsed line '{line[:60]}'")
    if clocks is None or band is None or not partitions or set(updates) != set(partitions):
        raise CheckError(f"{path}: a section is missing")
    return clocks, partitions, band, updates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=DEF",
                        help="placed or routed DEF of a level, for its SLVT share")
    parser.add_argument("--lef", action="append", type=Path, default=[], help="technology, cell and macro LEF")
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="largest SLVT share of cells, percent")
    parser.add_argument("--top-db", type=Path, help="database of the top, for clocks and update paths")
    parser.add_argument("--partition", default="lpm_slice")
    parser.add_argument("--partition-lib", type=Path, help="slow timing view of the partition")
    parser.add_argument("--sdc", type=Path, help="functional constraints of the top")
    parser.add_argument("--clocks", choices=["ideal", "propagated"], default="ideal")
    parser.add_argument("--clock", default="lookup_clk")
    parser.add_argument("--update-pins", default="upd_* rst_n")
    parser.add_argument("--skew-limit", type=float, default=30.0, help="largest clock skew, ps")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--layout", help="layout tool command, with {script} to fill in")
    parser.add_argument("--macro-list", type=Path, help="reduced memory list")
    parser.add_argument("--macro-file", action="append", default=[], help="netlist or DEF for the macro check")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    start = time.time()
    args.work.mkdir(parents=True, exist_ok=True)
    results = []

    def item(name, passed, figure):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}", flush=True)

    # SLVT share at each level
    if not args.defs:
        item("slvt", False, "no DEF given")
    else:
        try:
            classes = lef_classes(args.lef)
        except CheckError as error:
            classes = None
            item("slvt", False, str(error))
        for entry in args.defs if classes else []:
            level, _, path = entry.partition("=")
            try:
                share, slvt, cells = slvt_share(Path(path), classes)
                item(f"slvt:{level}", share <= args.slvt_limit,
                     f"{share:.1f}% ({slvt} of {cells} cells), limit {args.slvt_limit:.0f}%")
            except CheckError as error:
                item(f"slvt:{level}", False, str(error))

    # Clock arrivals and update paths from the layout session
    if args.top_db:
        try:
            for path, what in [(args.top_db, "database"), (args.partition_lib, "timing view"), (args.sdc, "constraints")]:
                if path is None or not path.is_file():
                    raise CheckError(f"no {what} {path}")
            if not args.layout:
                raise CheckError("no layout tool command")
            script = args.work / "clock_report.tcl"
            script.write_text("# Generated by checks/targets.py\n\n" + CLOCK_REPORT_TCL)
            report = args.work / "clock_report.txt"
            report.unlink(missing_ok=True)
            environment = dict(os.environ, TARGETS_BUILD=str(args.build), TARGETS_DB=str(args.top_db),
                               TARGETS_PARTITION=args.partition, TARGETS_PARTITION_LIB=str(args.partition_lib),
                               TARGETS_SDC=str(args.sdc), TARGETS_CLOCKS=args.clocks, TARGETS_CLOCK=args.clock,
                               TARGETS_CLOCK_PIN=args.clock, TARGETS_UPDATE_PINS=args.update_pins,
                               TARGETS_REPORT=str(report))
            session_log = args.work / "clock_report.log"
            log(f"timing {args.top_db} with {args.clocks} clocks, log in {session_log}")
            with open(session_log, "w") as output:
                result = subprocess.run(args.layout.format(script=script), shell=True, env=environment,
                                        stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
            if result.returncode != 0:
                tail = session_log.read_text(errors="replace").strip().splitlines()[-3:]
                raise CheckError(f"the layout session exited with {result.returncode}: " + " | ".join(tail))
            clocks, partitions, band, updates = read_clock_report(report)
            note = " (ideal clocks, no tree yet)" if clocks == "ideal" else ""

            lates = {name: late for name, (_, late) in partitions.items()}
            spread = max(lates.values()) - min(lates.values())
            arrivals = ", ".join(f"{name} {late:.1f}" for name, late in sorted(lates.items()))
            item("clock:partition_pins", spread <= args.skew_limit,
                 f"skew {spread:.1f} ps, insertion {arrivals} ps, limit {args.skew_limit:.0f} ps{note}")

            count, early_min, late_max, late_mean = band
            band_skew = late_max - early_min
            item("clock:band_registers", band_skew <= args.skew_limit,
                 f"skew {band_skew:.1f} ps over {count} registers, insertion {early_min:.1f} to {late_max:.1f} ps "
                 f"(mean {late_mean:.1f}), limit {args.skew_limit:.0f} ps{note}")

            for name, (slack, begin, end) in sorted(updates.items()):
                item(f"update:{name}", slack >= 0, f"worst setup slack {slack:.1f} ps from {begin} to {end}{note}")
        except subprocess.TimeoutExpired:
            item("clock", False, f"the layout session ran past {args.timeout} s")
        except (CheckError, OSError) as error:
            item("clock", False, str(error))
    else:
        item("clock", False, "no top database given")

    # No withdrawn macro
    if not args.macro_list or not args.macro_file:
        item("macros", False, "no memory list or no file to check")
    else:
        command = [sys.executable, str(Path(__file__).with_name("no_withdrawn_macro.py")), "--list", str(args.macro_list),
                   "--block", args.partition, *args.macro_file]
        result = subprocess.run(command, capture_output=True, text=True)
        for line in result.stdout.splitlines():
            if "FAIL" in line:
                print(f"  {line}")
        summary = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output"
        item("macros", result.returncode == 0, f"no 256x128 instance in {len(args.macro_file)} files ({summary})"
             if result.returncode == 0 else f"exit {result.returncode} ({summary})")

    failed = results.count(False)
    log(f"{len(results) - failed} of {len(results)} items passed in {time.time() - start:.0f} s")
    if failed:
        print(f"FAIL targets: {failed} items")
        return 1
    print("PASS targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
