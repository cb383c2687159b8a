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

# The layout session writes the clock arrivals and update paths of one
# corner. The partition is read by its timing view there, so the arrival at
# its clock pin is the top's insertion up to the partition.
CLOCK_REPORT_TCL = r"""# Clock arrivals and update paths of the top at one corner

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

proc band_pins {pins} {
    set band {}
    foreach pin $pins {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {$ref ne $::env(TARGETS_PARTITION) && $ref ni $::memory_macros} {
            lappend band $pin
        }
    }
    return $band
}

proc clock_driver {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        return port
    }
    return [get_full_name [get_cells -of_objects $driver]]
}

# Read this corner's cells and partition view alone
set corner $::env(TARGETS_CORNER)
source $::env(TARGETS_BUILD)/tech/tech.tcl
source $::env(TARGETS_BUILD)/memories/memories.tcl
if {![info exists tech(libs,$corner)]} {
    fail "no cell libraries for the $corner corner"
}
foreach lib [concat $tech(libs,$corner) $memory_libs [list $::env(TARGETS_PARTITION_LIB)]] {
    read_liberty $lib
}
read_db $::env(TARGETS_DB)
set ::clock_tree_built [expr {$::env(TARGETS_CLOCKS) eq "propagated"}]
read_sdc $::env(TARGETS_SDC)

# Parasitics of this corner, or estimates before routing
if {$::env(TARGETS_SPEF) ne ""} {
    read_spef $::env(TARGETS_SPEF)
    set parasitics extracted
} else {
    source $tech(rc_tcl)
    estimate_parasitics -placement
    set parasitics estimated
}

set report [open $::env(TARGETS_REPORT) w]
puts $report "corner $corner"
puts $report "clocks $::env(TARGETS_CLOCKS)"
puts $report "parasitics $parasitics"

set clock $::env(TARGETS_CLOCK)
set partition $::env(TARGETS_PARTITION)
set instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition"] { get_full_name $cell }]]
if {![llength $instances]} {
    fail "no instance of $partition"
}
set clock_pins [band_pins [all_registers -clock $clock -clock_pins]]
if {![llength $clock_pins]} {
    fail "no band register on $clock"
}
set falling [band_pins [all_registers -fall_clock $clock -clock_pins]]
if {[llength $falling]} {
    fail "[llength $falling] band registers take the falling edge of $clock, whose arrivals are not read"
}

# Derated arrivals at the band's registers
set early_min ""
set late_max ""
foreach pin $clock_pins {
    set early [clock_arrival $pin min]
    set late [clock_arrival $pin max]
    if {$early_min eq "" || $early < $early_min} {
        set early_min $early
    }
    if {$late_max eq "" || $late > $late_max} {
        set late_max $late
    }
}
puts $report "band_derated early_min_ps [ps $early_min] late_max_ps [ps $late_max]"

# Skew between band registers joined by a path
# The worst path from each launching register to every band endpoint gives
# one pair each. The skew is taken from the derated arrivals less the path's
# CRPR, without uncertainty, and counts positive where it eats the check's
# margin (late launch against early capture at setup, the reverse at hold).
set data_pins [band_pins [all_registers -clock $clock -data_pins]]
foreach check {setup hold} delay {max min} {
    set pairs {}
    set worst ""
    foreach launch $clock_pins {
        foreach end [find_timing_paths -from $launch -to $data_pins -path_delay $delay \
                         -endpoint_path_count 1 -group_path_count 1000000] {
            if {![$end is_check]} {
                continue
            }
            set capture [get_property $end endpoint_clock_pin]
            set crpr [expr {abs([sta::time_sta_ui [$end check_crpr]])}]
            if {$check eq "setup"} {
                set skew [expr {[clock_arrival $launch max] - [clock_arrival $capture min] - $crpr}]
            } else {
                set skew [expr {[clock_arrival $capture max] - [clock_arrival $launch min] - $crpr}]
            }
            dict set pairs "$launch $capture" 1
            if {$worst eq "" || $skew > [lindex $worst 0]} {
                set worst [list $skew $crpr [get_full_name $launch] [get_full_name $capture]]
            }
        }
    }
    if {![dict size $pairs]} {
        fail "no $check check between band registers"
    }
    lassign $worst skew crpr from to
    puts $report "band_pairs $check pairs [dict size $pairs] skew_ps [ps $skew] crpr_ps [ps $crpr] from $from to $to"
}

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

# Remove the derates for the spread
# Early and late arrivals still differ without derates, since the cells'
# pin capacitance has a range, so the spread takes late arrivals alone.
unset_timing_derate

# Arrival at each partition's clock pin
foreach instance $instances {
    set pin [get_pins $instance/$::env(TARGETS_CLOCK_PIN)]
    if {$pin eq ""} {
        fail "no pin $instance/$::env(TARGETS_CLOCK_PIN)"
    }
    puts $report "partition_clock $instance late_ps [ps [clock_arrival $pin max]]"
}

# Arrival at the band's registers without derates
set first ""
set last ""
set sum 0.0
foreach pin $clock_pins {
    set late [clock_arrival $pin max]
    if {$first eq "" || $late < [lindex $first 0]} {
        set first [list $late $pin]
    }
    if {$last eq "" || $late > [lindex $last 0]} {
        set last [list $late $pin]
    }
    set sum [expr {$sum + $late}]
}
lassign $first first_ps first_pin
lassign $last last_ps last_pin
puts $report "band_clock registers [llength $clock_pins] min_ps [ps $first_ps] max_ps [ps $last_ps]\
 mean_ps [ps [expr {$sum / [llength $clock_pins]}]] earliest [get_full_name $first_pin] via [clock_driver $first_pin]\
 latest [get_full_name $last_pin] via [clock_driver $last_pin]"
close $report
puts "targets: wrote $::env(TARGETS_REPORT)"
exit 0
"""

NUMBER = r"(-?[\d.]+)"
CORNER = re.compile(r"^corner (\S+)$")
CLOCKS = re.compile(r"^clocks (ideal|propagated)$")
PARASITICS = re.compile(r"^parasitics (extracted|estimated)$")
PARTITION_CLOCK = re.compile(rf"^partition_clock (\S+) late_ps {NUMBER}$")
BAND_CLOCK = re.compile(rf"^band_clock registers (\d+) min_ps {NUMBER} max_ps {NUMBER} mean_ps {NUMBER} "
                        r"earliest (\S+) via (\S+) latest (\S+) via (\S+)$")
BAND_DERATED = re.compile(rf"^band_derated early_min_ps {NUMBER} late_max_ps {NUMBER}$")
BAND_PAIRS = re.compile(rf"^band_pairs (setup|hold) pairs (\d+) skew_ps {NUMBER} crpr_ps {NUMBER} from (\S+) to (\S+)$")
UPDATE_PATH = re.compile(rf"^update_path (\S+) slack_ps {NUMBER} from (\S+) to (\S+)$")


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


def read_clock_report(path, corner):
    if not path.is_file():
        raise CheckError(f"no clock report {path}")
    found = {"partitions": {}, "pairs": {}, "updates": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if match := CORNER.match(line):
            found["corner"] = match.group(1)
        elif match := CLOCKS.match(line):
            found["clocks"] = match.group(1)
        elif match := PARASITICS.match(line):
            found["parasitics"] = match.group(1)
        elif match := PARTITION_CLOCK.match(line):
            found["partitions"][match.group(1)] = float(match.group(2))
        elif match := BAND_CLOCK.match(line):
            count, first, last, mean = match.group(1, 2, 3, 4)
            found["band"] = (int(count), float(first), float(last), float(mean), *match.group(5, 6, 7, 8))
        elif match := BAND_DERATED.match(line):
            found["derated"] = (float(match.group(1)), float(match.group(2)))
        elif match := BAND_PAIRS.match(line):
            found["pairs"][match.group(1)] = (int(match.group(2)), float(match.group(3)), float(match.group(4)),
                                              match.group(5), match.group(6))
        elif match := UPDATE_PATH.match(line):
            found["updates"][match.group(1)] = (float(match.group(2)), match.group(3), match.group(4))
        else:
            raise CheckError(f"{path}:{number}: unparsed line '{line[:60]}'")
    missing = [key for key in ("corner", "clocks", "parasitics", "band", "derated") if key not in found]
    missing += [f"{check} pairs" for check in ("setup", "hold") if check not in found["pairs"]]
    if not found["partitions"]:
        missing.append("partition clocks")
    if set(found["updates"]) != set(found["partitions"]):
        missing.append("update paths")
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)}")
    if found["corner"] != corner:
        raise CheckError(f"{path}: written for the {found['corner']} corner, not {corner}")
    return found


def corner_files(entries, what, corners):
    files = {}
    for entry in entries:
        corner, _, path = entry.partition("=")
        if not path or corner not in corners:
            raise CheckError(f"{what} '{entry}' names no corner of {', '.join(corners)}")
        if corner in files:
            raise CheckError(f"two {what}s for the {corner} corner")
        files[corner] = Path(path)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=DEF",
                        help="placed or routed DEF of a level, for its SLVT share")
    parser.add_argument("--lef", action="append", type=Path, default=[], help="technology, cell and macro LEF")
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="largest SLVT share of cells, percent")
    parser.add_argument("--top-db", type=Path, help="database of the top, for clocks and update paths")
    parser.add_argument("--partition", default="lpm_slice")
    parser.add_argument("--corners", default="slow,typical,fast",
                        help="corners, split by commas or spaces, each timed in a layout session of its own")
    parser.add_argument("--partition-lib", action="append", default=[], metavar="CORNER=LIB",
                        help="timing view of the partition at a corner")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=SPEF",
                        help="parasitics of the top at a corner; estimated from the placement without them")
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

    # Clock arrivals and update paths, one layout session a corner
    corners = [corner for corner in re.split(r"[,\s]+", args.corners) if corner]
    try:
        if not args.top_db:
            raise CheckError("no top database given")
        if not corners:
            raise CheckError("no corner given")
        views = corner_files(args.partition_lib, "partition view", corners)
        spefs = corner_files(args.spef, "parasitics file", corners)
        if spefs and set(spefs) != set(corners):
            raise CheckError(f"parasitics for {', '.join(sorted(spefs))} only, not every corner")
        if len(set(spefs.values())) != len(spefs):
            raise CheckError("one parasitics file is given for two corners")
        for path, what in [(args.top_db, "database"), (args.sdc, "constraints"),
                           *[(views.get(corner), f"{corner} partition view") for corner in corners],
                           *[(path, f"{corner} parasitics file") for corner, path in spefs.items()]]:
            if path is None or not path.is_file():
                raise CheckError(f"no {what} {path}")
        if not args.layout:
            raise CheckError("no layout tool command")
        script = args.work / "clock_report.tcl"
        script.write_text("# Generated by checks/targets.py\n\n" + CLOCK_REPORT_TCL)
    except (CheckError, OSError) as error:
        item("clock", False, str(error))
        corners = []

    for corner in corners:
        try:
            report = args.work / f"clock_report_{corner}.txt"
            report.unlink(missing_ok=True)
            environment = dict(os.environ, TARGETS_BUILD=str(args.build), TARGETS_DB=str(args.top_db),
                               TARGETS_CORNER=corner, TARGETS_PARTITION=args.partition,
                               TARGETS_PARTITION_LIB=str(views[corner]), TARGETS_SPEF=str(spefs.get(corner, "")),
                               TARGETS_SDC=str(args.sdc), TARGETS_CLOCKS=args.clocks, TARGETS_CLOCK=args.clock,
                               TARGETS_CLOCK_PIN=args.clock, TARGETS_UPDATE_PINS=args.update_pins,
                               TARGETS_REPORT=str(report))
            session_log = args.work / f"clock_report_{corner}.log"
            log(f"timing {args.top_db} at the {corner} corner with {args.clocks} clocks, log in {session_log}")
            with open(session_log, "w") as output:
                result = subprocess.run(args.layout.format(script=script), shell=True, env=environment,
                                        stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
            if result.returncode != 0:
                tail = session_log.read_text(errors="replace").strip().splitlines()[-3:]
                raise CheckError(f"the layout session exited with {result.returncode}: " + " | ".join(tail))
            found = read_clock_report(report, corner)
            caveats = ["ideal clocks, no tree yet"] if found["clocks"] == "ideal" else []
            if found["parasitics"] == "estimated":
                caveats.append("estimated parasitics")
            note = f" ({', '.join(caveats)})" if caveats else ""

            # Spreads under one derate, held to the limit
            lates = found["partitions"]
            spread = max(lates.values()) - min(lates.values())
            arrivals = ", ".join(f"{name} {late:.1f}" for name, late in sorted(lates.items()))
            item(f"clock:partition_pins:{corner}", spread <= args.skew_limit,
                 f"skew {spread:.1f} ps, late insertion without derates {arrivals} ps, "
                 f"limit {args.skew_limit:.0f} ps{note}")

            count, first, last, mean, earliest, early_driver, latest, late_driver = found["band"]
            item(f"clock:band_registers:{corner}", last - first <= args.skew_limit,
                 f"skew {last - first:.1f} ps over {count} registers, late insertion without derates "
                 f"{first:.1f} to {last:.1f} ps (mean {mean:.1f}), limit {args.skew_limit:.0f} ps{note}")
            log(f"{corner} earliest band register {earliest} at {first:.1f} ps behind {early_driver}, "
                f"latest {latest} at {last:.1f} ps behind {late_driver}")

            # Skew of the exchanging pairs and the derated spread, for information
            for check in ("setup", "hold"):
                pairs, skew, crpr, begin, end = found["pairs"][check]
                log(f"{corner} band pairs, {check}: worst skew {skew:.1f} ps after {crpr:.1f} ps of CRPR, "
                    f"from {begin} to {end}, over {pairs} register pairs")
            early_min, late_max = found["derated"]
            log(f"{corner} band insertion with the derates {early_min:.1f} (early) to {late_max:.1f} ps (late), "
                f"{late_max - early_min:.1f} ps apart, not judged")

            for name, (slack, begin, end) in sorted(found["updates"].items()):
                item(f"update:{name}:{corner}", slack >= 0,
                     f"worst setup slack {slack:.1f} ps from {begin} to {end}{note}")
        except subprocess.TimeoutExpired:
            item(f"clock:{corner}", False, f"the layout session ran past {args.timeout} s")
        except (CheckError, OSError) as error:
            item(f"clock:{corner}", False, str(error))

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
