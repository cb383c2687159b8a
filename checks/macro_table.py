#!/usr/bin/env python3
"""Memory macro table"""

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Each row is a block of macros, found by the hierarchy prefix of the macro
# instances, and the registers that take the word it reads.
SLICE_ROWS = [(f"Level {level}", f"u_level{level}.", rf"u_level{level}\.node_(low|high)\[.*") for level in range(1, 7)]
TOP_ROWS = [("Staging buffer", "u_staging.", r"u_update_engine\.word\[.*")]

# The layout session counts the macros of each row and times their paths at
# the slow corner, with the database's own extracted parasitics.
TIMING_TCL = r"""# Macro rows of one level

proc fail {message} {
    puts "FAIL macro_table: $message"
    exit 1
}

proc ps {value} {
    return [format %.1f $value]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc worst_path {args} {
    return [lindex [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] 0]
}

proc path_line {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    return "slack_ps [ps [get_property $path slack]] from $start to $end"
}

source $::env(TABLE_BUILD)/tech/tech.tcl
source $::env(TABLE_BUILD)/memories/memories.tcl
foreach lib [concat $tech(libs,slow) $memory_libs $::env(TABLE_EXTRA_LIBS)] {
    read_liberty $lib
}
read_db $::env(TABLE_DB)
set ::clock_tree_built 1
read_sdc $::env(TABLE_SDC)
if {[catch {read_spef $::env(TABLE_SPEF)} message]} {
    fail "cannot read $::env(TABLE_SPEF): $message"
}

# Sort the macro instances into the rows
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $memory_macros} {
        lappend macros $inst
    }
}
set report [open $::env(TABLE_REPORT) w]
set placed {}
foreach {row prefix registers} $::env(TABLE_ROWS) {
    set names {}
    set area 0.0
    foreach inst $macros {
        if {[string first $prefix [$inst getName]] == 0} {
            set master [$inst getMaster]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            lappend names [$inst getName]
            lappend placed [$inst getName]
        }
    }
    if {![llength $names]} {
        fail "no macro under $prefix in $::env(TABLE_DB)"
    }
    puts $report "row {$row} macros [llength $names] area_um2 [format %.2f $area]"

    set clock_pins {}
    set input_pins {}
    foreach name $names {
        lappend clock_pins {*}[get_pins $name/clk]
        foreach pattern {addr_in* wd_in* we_in ce_in} {
            lappend input_pins {*}[get_pins $name/$pattern]
        }
    }
    if {[llength $clock_pins] != [llength $names] || ![llength $input_pins]} {
        fail "missing clock or input pins on the macros of $row"
    }
    set targets [get_cells -regexp $registers]
    if {![llength $targets]} {
        fail "no registers $registers for $row"
    }

    # Time the read through the bank mux into the node register
    set path [worst_path -from $clock_pins -to $targets -path_delay max]
    if {$path eq ""} {
        fail "no timed path from the macros of $row to $registers"
    }
    puts $report "read {$row} [path_line $path]"

    # Time the address, data and enables into the macros
    foreach {check delay} {setup max hold min} {
        set path [worst_path -to $input_pins -path_delay $delay]
        if {$path eq ""} {
            fail "no timed $check path into the macros of $row"
        }
        puts $report "$check {$row} [path_line $path]"
    }
}
if {[llength $placed] != [llength $macros]} {
    fail "[expr {[llength $macros] - [llength $placed]}] macros lie outside every row"
}

# Count the partitions, whose macros the top reads as one block each
if {$::env(TABLE_PARTITION) ne ""} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::env(TABLE_PARTITION)} {
            incr count
        }
    }
    if {!$count} {
        fail "no instance of $::env(TABLE_PARTITION) in $::env(TABLE_DB)"
    }
    puts $report "partitions $::env(TABLE_PARTITION) $count"
}
close $report
puts "macro_table: wrote $::env(TABLE_REPORT)"
exit 0
"""

ROW_LINE = re.compile(r"^row \{(.+)\} macros (\d+) area_um2 ([\d.]+)$")
PATH_LINE = re.compile(r"^(read|setup|hold) \{(.+)\} slack_ps (-?[\d.]+) from (\S+) to (\S+)$")
PARTITION_LINE = re.compile(r"^partitions (\w+) (\d+)$")


def fail(message):
    print(f"FAIL macro_table: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def time_level(level, rows, database, spef, sdc, extra_libs, partition, args):
    for path, what in ((database, "database"), (spef, "parasitics file"), (sdc, "constraints file"),
                       *((lib, "timing view") for lib in extra_libs)):
        if not Path(path).is_file():
            fail(f"no {what} {path} for {level}")
    report = args.work / f"{level}.rpt"
    script = args.work / "macro_table.tcl"
    script.write_text(TIMING_TCL)
    report.unlink(missing_ok=True)
    environment = dict(os.environ,
                       TABLE_BUILD=str(args.build),
                       TABLE_DB=str(database),
                       TABLE_SPEF=str(spef),
                       TABLE_SDC=str(sdc),
                       TABLE_EXTRA_LIBS=" ".join(str(lib) for lib in extra_libs),
                       TABLE_ROWS=" ".join(f"{{{name}}} {prefix} {{{registers}}}" for name, prefix, registers in rows),
                       TABLE_PARTITION=partition,
                       TABLE_REPORT=str(report))
    command = shlex.split(args.layout.format(script=script))
    log = args.work / f"{level}.log"
    print(f"macro_table: timing {level} from {database}, log in {log}", flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    except OSError as error:
        fail(f"cannot run {command[0]}: {error}")
    failures = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("FAIL")]
    for line in failures:
        print(line)
    if result.returncode != 0 or failures or not report.is_file():
        fail(f"the layout session of {level} ended with code {result.returncode}, see {log}")

    figures = {}
    partitions = None
    for line in report.read_text().splitlines():
        if match := PARTITION_LINE.match(line):
            partitions = int(match.group(2))
        elif match := ROW_LINE.match(line):
            figures.setdefault(match.group(1), {}).update(macros=int(match.group(2)), area=float(match.group(3)))
        elif match := PATH_LINE.match(line):
            figures.setdefault(match.group(2), {})[match.group(1)] = (float(match.group(3)), match.group(4), match.group(5))
        else:
            fail(f"unparsed line in {report}: {line}")
    for name, _, _ in rows:
        missing = [key for key in ("macros", "read", "setup", "hold") if key not in figures.get(name, {})]
        if missing:
            fail(f"{report} gives no {', '.join(missing)} for {name}")
        row = figures[name]
        print(f"macro_table: {level} {name}: {row['macros']} macros, {row['area']:.2f} um2, "
              f"read {row['read'][0]:.1f} ps to {row['read'][2]}, "
              f"setup {row['setup'][0]:.1f} ps, hold {row['hold'][0]:.1f} ps")
    if partition and partitions is None:
        fail(f"{report} gives no count of {partition}")
    return [(name, figures[name]) for name, _, _ in rows], partitions


def estimate(slack):
    return f"{slack:.1f} est."


def write_table(path, slice_rows, top_rows, partitions, sources, commit, dirty, run):
    lines = [
        ".. Generated by checks/macro_table.py (make macro-table) from the routed databases below.",
        "",
        f"Read from the routed databases of {run} at commit {commit}"
        f"{', with uncommitted changes in the tree' if dirty else ', with a clean tree'}:",
        "",
    ]
    for level, database, spef, sdc, digest in sources:
        lines.append(f"- ``{level}``: ``{database}`` (sha256 {digest[:16]}), ``{spef}``, ``{sdc}``")
    lines += [
        "",
        "Slacks are in ps, at the slow corner (SS cell libraries) with extracted parasitics,",
        "in the func mode with propagated clocks and the derates of the constraints. The read",
        "path runs from the macro's clock through the read data and the bank mux to the",
        "register that takes the word. The input columns time the address, write data and",
        "enable pins of the macros. Every slack marked est. rests on the typical-only view of",
        "fakeram_256x64 and is an estimate.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Block",
        "     - Macros",
        "     - Macro area (um2)",
        "     - Read path setup",
        "     - Macro input setup",
        "     - Macro input hold",
    ]
    for name, row in slice_rows + top_rows:
        lines += [
            f"   * - {name}",
            f"     - {row['macros']}",
            f"     - {row['area']:,.1f}",
            f"     - {estimate(row['read'][0])}",
            f"     - {estimate(row['setup'][0])}",
            f"     - {estimate(row['hold'][0])}",
        ]
    slice_count = sum(row["macros"] for _, row in slice_rows)
    slice_area = sum(row["area"] for _, row in slice_rows)
    top_count = partitions * slice_count + sum(row["macros"] for _, row in top_rows)
    top_area = partitions * slice_area + sum(row["area"] for _, row in top_rows)
    for name, count, area in (("``lpm_slice``", slice_count, slice_area),
                              (f"``lpm_top``, with {partitions} slices", top_count, top_area)):
        lines += [f"   * - {name}", f"     - {count}", f"     - {area:,.1f}", "     -", "     -", "     -"]
    lines.append("")
    path.parent.mkdir(parents=True, exist_ok=True)
    temporary = path.with_suffix(".tmp")
    temporary.write_text("\n".join(lines))
    temporary.replace(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True, help="build folder with tech/ and memories/")
    parser.add_argument("--slice-db", type=Path, required=True)
    parser.add_argument("--slice-spef", type=Path, required=True, help="slow corner parasitics of the slice")
    parser.add_argument("--slice-sdc", type=Path, required=True, help="functional constraints of the slice")
    parser.add_argument("--top-db", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path, required=True, help="slow corner parasitics of the top")
    parser.add_argument("--top-sdc", type=Path, required=True, help="functional constraints of the top")
    parser.add_argument("--partition", default="lpm_slice", help="hardened partition that the top places")
    parser.add_argument("--partition-lib", type=Path, required=True, help="slow timing view of the partition")
    parser.add_argument("--layout", required=True, help="layout tool command, with {script}")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText table")
    parser.add_argument("--run", default="the build folder", help="the run that built the databases")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    for path in (args.build / "tech" / "tech.tcl", args.build / "memories" / "memories.tcl"):
        if not path.is_file():
            fail(f"no {path}")
    commit = git("rev-parse", "--short", "HEAD")
    dirty = bool(git("status", "--porcelain", "--untracked-files=no"))

    slice_rows, _ = time_level("lpm_slice", SLICE_ROWS, args.slice_db, args.slice_spef, args.slice_sdc, [], "", args)
    top_rows, partitions = time_level("lpm_top", TOP_ROWS, args.top_db, args.top_spef, args.top_sdc,
                                      [args.partition_lib], args.partition, args)

    sources = [
        ("lpm_slice", args.slice_db, args.slice_spef, args.slice_sdc, sha256(args.slice_db)),
        ("lpm_top", args.top_db, args.top_spef, args.top_sdc, sha256(args.top_db)),
    ]
    write_table(args.out, slice_rows, top_rows, partitions, sources, commit, dirty, args.run)
    print(f"macro_table: wrote {args.out} at commit {commit}{' (dirty tree)' if dirty else ''}")
    print("PASS macro_table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
