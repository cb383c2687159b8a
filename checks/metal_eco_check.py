#!/usr/bin/env python3
"""Base layers of a metal-only ECO

A metal-only ECO may change wires and vias alone. This check reads the
COMPONENTS of the routed level's DEF and of the ECO's final DEF, and holds
every component of the first to the same master, placement status, place
and orientation in the second, with none added or removed. A component
may take another name (the ECO names a spare register after the register
that it becomes) when a component of the old name stood with the same
master at the same place. It prints one PASS or FAIL line an item and fails
on a DEF that it cannot read.
"""

import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?")


def read_components(path):
    """{name: (master, status, x, y, orient)} of a DEF's COMPONENTS section."""
    components, inside, declared, pending = {}, False, None, ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    inside, declared = True, int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            statement, pending = pending.strip(), ""
            match = COMPONENT.match(statement)
            if not match:
                raise SystemExit(f"FAIL input: cannot read '{statement[:80]}' in {path}")
            name, master, rest = match.groups()
            place = PLACE.search(rest)
            components[name] = (master,) + (place.groups() if place else (None, None, None, None))
    if declared is None:
        raise SystemExit(f"FAIL input: {path} has no COMPONENTS section")
    if len(components) != declared:
        raise SystemExit(f"FAIL input: {path} declares {declared} components and lists {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="DEF of the routed level before the ECO")
    parser.add_argument("--eco", required=True, help="final DEF of the metal-only ECO")
    options = parser.parse_args()
    for path in (options.base, options.eco):
        if not Path(path).is_file():
            print(f"FAIL input: {path} is missing")
            return 1

    base = read_components(options.base)
    eco = read_components(options.eco)
    print(f"metal ECO check: {len(base)} components in {options.base}, {len(eco)} in {options.eco}")
    failed = 0

    def item(passed, name, text):
        nonlocal failed
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    common = set(base) & set(eco)

    # Pair a new name with a lost one at the same master and place
    lost = {base[name]: name for name in removed}
    renamed = []
    for name in list(added):
        old = lost.pop(eco[name], None)
        if old is not None:
            renamed.append((old, name))
            added.remove(name)
            removed.remove(old)
    item(True, "cells:renamed", f"{len(renamed)} components took another name at the same master and place"
         + (f": {', '.join(f'{old} -> {new}' for old, new in renamed[:4])}" if renamed else ""))
    resized = sorted(name for name in common if base[name][0] != eco[name][0])
    moved = sorted(name for name in common if base[name][1:] != eco[name][1:])
    item(not added, "cells:added", f"{len(added)} components added" + (f", such as {added[:3]}" if added else ""))
    item(not removed, "cells:removed", f"{len(removed)} removed" + (f", such as {removed[:3]}" if removed else ""))
    item(not resized, "cells:resized",
         f"{len(resized)} with another master" + (f", such as {resized[:3]}" if resized else ""))
    item(not moved, "cells:moved",
         f"{len(moved)} with another place, status or orientation" + (f", such as {moved[:3]}" if moved else ""))
    print(f"metal ECO check: {'FAIL' if failed else 'PASS'}, {failed} items failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
