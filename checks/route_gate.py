#!/usr/bin/env python3
"""Route gate of one level"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
JUDGED = ("routing", "antenna", "slack")
FIGURE = r"(-?\d+(?:\.\d+)?)"

# The finish stage times the functional constraints alone, so its slack
# items are those of mode func.
MODE = "func"


class Report:
    def __init__(self):
        self.failed = 0
        self.missed = set()

    def item(self, passed, name, figure):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}", flush=True)
        if not passed:
            self.failed += 1


def read_pending(path, report):
    """Return the rows of the pending list as (key, reason) pairs."""
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = re.match(r"^(\S+)\s+(\S.*)$", line)
        if not match:
            report.item(False, "pending", f"{path} line {number} has no reason: {line.strip()}")
            continue
        rows.append((match.group(1), match.group(2).strip()))
    return rows


def listing_row(rows, level, check, item):
    """Find the row whose key lists one miss, as LEVEL:CHECK or LEVEL:CHECK:ITEM."""
    for key, reason in rows:
        parts = key.split(":")
        if len(parts) not in (2, 3) or not fnmatch.fnmatchcase(level, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 3 and not (item and fnmatch.fnmatchcase(item, parts[2])):
            continue
        return key, reason
    return None


def stage_lines(path, level, stage, report):
    """Return the messages that the flow logged for one stage of one level."""
    if not path.is_file():
        report.item(False, f"log {stage}", f"{path} is missing")
        return None
    prefix = f"flow: {level} {stage}: "
    lines = [line[len(prefix):].rstrip() for line in path.read_text(errors="replace").splitlines()
             if line.startswith(prefix)]
    if not lines:
        report.item(False, f"log {stage}", f"{path} has no line of {level} {stage}")
        return None
    return lines


def one_figure(lines, pattern, name, path, report):
    """Return the figure of the one line that matches, or None."""
    found = [match.group(1) for match in (re.fullmatch(pattern, line) for line in lines) if match]
    if len(found) != 1:
        report.item(False, name, f"{len(found)} lines of it in {path}, where one is expected")
        return None
    return found[0]


def judge(report, rows, level, check, item, name, failed, figure):
    """Pass a figure that meets its limit, or a miss that the pending list holds."""
    if not failed:
        report.item(True, name, figure)
        return
    report.missed.add(check)
    row = listing_row(rows, level, check, item)
    if row:
        report.item(True, name, f"{figure}, listed in pending under {row[0]}")
    else:
        report.item(False, name, f"{figure}, and no pending row {level}:{check} lists it")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--route-stage", default="10_eco", help="last stage that routes on the tracks")
    parser.add_argument("--finish-stage", default="11_finish")
    parser.add_argument("--route-log", type=Path, help="log of the route stage, if not in the level's logs")
    parser.add_argument("--finish-log", type=Path, help="log of the finish stage, if not in the level's logs")
    parser.add_argument("--pending", default="signoff/pending", type=Path)
    options = parser.parse_args()

    level = options.level
    route_stage = options.route_stage
    finish_stage = options.finish_stage
    route_log = options.route_log or options.build / level / "logs" / f"{route_stage}.log"
    finish_log = options.finish_log or options.build / level / "logs" / f"{finish_stage}.log"
    report = Report()
    print(f"route gate of {level}: {route_log}, {finish_log}, {options.pending}", flush=True)

    # Read the pending list
    rows = []
    if options.pending.is_file():
        rows = read_pending(options.pending, report)
        print(f"read {len(rows)} pending rows", flush=True)
    else:
        report.item(False, "pending", f"{options.pending} is missing")

    # Judge the router's violations
    # The stage must have saved its checkpoint, or its counts belong to a
    # route that did not finish.
    lines = stage_lines(route_log, level, route_stage, report)
    if lines is not None:
        if not any(re.fullmatch(rf"wrote \S*/{route_stage}\.odb", line) for line in lines):
            report.item(False, f"log {route_stage}", f"{route_log} has no line of the saved checkpoint")
        violations = one_figure(lines, r"router violations (\d+), report in \S+", "routing", route_log, report)
        if violations is not None:
            count = int(violations)
            judge(report, rows, level, "routing", None, "routing", count > 0, f"{count} router violations")
        antennas = one_figure(lines, r"antenna violations (\d+)", "antenna", route_log, report)
        if antennas is not None:
            count = int(antennas)
            judge(report, rows, level, "antenna", None, "antenna", count > 0, f"{count} antenna violations")

    # Judge the setup and hold slack of each corner
    # The finish must have opened the route stage's checkpoint, and a finish
    # log older than the route's belongs to an earlier route.
    lines = stage_lines(finish_log, level, finish_stage, report)
    if lines is not None:
        if not any(re.fullmatch(rf"opened \S*/{route_stage}\.odb", line) for line in lines):
            report.item(False, f"log {finish_stage}", f"{finish_log} has no line of opening {route_stage}.odb")
        if route_log.is_file() and finish_log.stat().st_mtime < route_log.stat().st_mtime:
            report.item(False, f"log {finish_stage}", f"{finish_log} is older than {route_log}")
        for corner in CORNERS:
            for check in ("setup", "hold"):
                name = f"slack {check} {corner}"
                slack = one_figure(lines, rf"{check}_ps_{corner} {FIGURE}", name, finish_log, report)
                if slack is None:
                    continue
                judge(report, rows, level, "slack", f"{check}/{MODE}/{corner}", name,
                      float(slack) < 0, f"{float(slack):.1f} ps")

    # Name the rows that no longer list a miss
    for key, reason in rows if not report.failed else []:
        parts = key.split(":")
        if len(parts) >= 2 and fnmatch.fnmatchcase(level, parts[0]) and parts[1] in JUDGED and parts[1] not in report.missed:
            print(f"note: pending row {key} lists no miss of this gate", flush=True)

    print(f"route gate of {level}: {'FAIL' if report.failed else 'PASS'}, {report.failed} items failed", flush=True)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
