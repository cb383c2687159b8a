#!/usr/bin/env python3
"""Withdrawn macro check"""

import argparse
import gzip
import re
import sys
from pathlib import Path

WITHDRAWN = re.compile(r"^fakeram\w*_256x128$")
MEMORY = re.compile(r"^(fakeram|fakeregfile)\w*$")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "always", "initial", "begin", "end",
}
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?\s*\(", re.M)
VERILOG_MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def verilog_instances(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    defined = set(VERILOG_MODULE.findall(text))
    if not defined:
        raise ValueError("no module declaration")
    found = []
    for match in VERILOG_INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2)
        if master in KEYWORDS:
            continue
        found.append((master, name))
    return found, defined


def def_instances(text):
    start = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^\s*END\s+COMPONENTS", text, re.M)
    if not start or not end:
        raise ValueError("no COMPONENTS section")
    found = []
    for line in text[start.end():end.start()].split(";"):
        match = DEF_COMPONENT.match(line)
        if match:
            found.append((match.group(2), match.group(1)))
        elif line.strip():
            raise ValueError(f"unparsed component line: {line.strip()[:60]}")
    if len(found) != int(start.group(1)):
        raise ValueError(f"COMPONENTS declares {start.group(1)} instances, {len(found)} read")
    return found, set()


def check(path, allowed, blocks):
    print(f"no_withdrawn_macro: reading {path}")
    text = read_text(path)
    if re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M):
        instances, defined = def_instances(text)
    else:
        instances, defined = verilog_instances(text)
    if not instances:
        raise ValueError("no instances found")
    faults = []
    macros = {}
    for master, name in instances:
        if WITHDRAWN.match(master):
            faults.append(f"{name} is a withdrawn {master}")
        elif MEMORY.match(master):
            if master not in allowed:
                faults.append(f"{name} is a {master}, which the reduced memory list does not hold")
            macros[master] = macros.get(master, 0) + 1
        elif not STANDARD_CELL.match(master) and master not in defined and master not in blocks:
            faults.append(f"{name} is a {master}, neither a kit cell nor a listed macro or block")
    summary = ", ".join(f"{count} {master}" for master, count in sorted(macros.items())) or "no memories"
    return len(instances), summary, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="allowed memories, one a line (build/memories/allowed.list)")
    parser.add_argument("--block", action="append", default=[], help="a hardened block that may be instantiated")
    parser.add_argument("files", nargs="+", help="netlists (.v) and layouts (.def)")
    args = parser.parse_args()

    try:
        allowed = {line.strip() for line in Path(args.list).read_text().splitlines() if line.strip()}
    except OSError as error:
        print(f"no_withdrawn_macro: FAIL cannot read the memory list: {error}")
        return 1
    if not allowed:
        print(f"no_withdrawn_macro: FAIL the memory list {args.list} is empty")
        return 1
    withdrawn_listed = sorted(name for name in allowed if WITHDRAWN.match(name))
    if withdrawn_listed:
        print(f"no_withdrawn_macro: FAIL the memory list holds withdrawn shapes: {', '.join(withdrawn_listed)}")
        return 1

    passed = 0
    failed = 0
    for name in args.files:
        path = Path(name)
        try:
            count, summary, faults = check(path, allowed, set(args.block))
        except (OSError, UnicodeDecodeError, ValueError) as error:
            print(f"no_withdrawn_macro: FAIL {path}: cannot check: {error}")
            failed += 1
            continue
        if faults:
            for fault in faults[:20]:
                print(f"no_withdrawn_macro: FAIL {path}: {fault}")
            if len(faults) > 20:
                print(f"no_withdrawn_macro: FAIL {path}: {len(faults) - 20} more")
            failed += 1
        else:
            print(f"no_withdrawn_macro: PASS {path}: {count} instances, {summary}")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
