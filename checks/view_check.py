#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import fnmatch
import hashlib
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

# Edges of the top's pins, as the floorplan places them
PIN_EDGES = [
    ("key_*", "west"),
    ("result_*", "east"),
    ("host_*", "north"),
    ("scan_*", "south"),
    ("lookup_clk", "south"),
    ("lookup_rst_n", "south"),
]
CORNERS = ("slow", "typical", "fast")
TOLERANCE = 0.0005


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read_settings(path):
    settings = {}
    for match in re.finditer(r"^\s*set\s+floorplan\((\w+)\)\s+(.+?)\s*$", path.read_text(), re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    for name in ("keepout_size", "keepout_east_offset", "keepout_inset", "keepout_layers"):
        if name not in settings:
            raise CheckError(f"{path} sets no floorplan({name})")
    return settings


def read_def(path):
    """Die area and layer blockages of a DEF, in microns."""
    units = None
    die = None
    blockages = []
    section = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if match := re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line):
                    units = int(match.group(1))
                elif line.lstrip().startswith("DIEAREA"):
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise CheckError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                    die = [int(value) for point in points for value in point]
                elif re.match(r"\s*BLOCKAGES\s+\d+\s*;", line):
                    section = []
            elif line.strip().startswith("END BLOCKAGES"):
                break
            else:
                section.append(line)
    if units is None or die is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA line")
    if section is None:
        raise CheckError(f"{path} has no BLOCKAGES section")
    for statement in "".join(section).split(";"):
        layer = re.match(r"\s*-\s+LAYER\s+(\S+)", statement)
        if not layer:
            continue
        for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            blockages.append((layer.group(1), tuple(int(value) / units for value in box)))
    return [value / units for value in die], blockages


def parse_lef(path, macro_name):
    """Size, pins and obstructions of one macro of a LEF file."""
    text = re.sub(r"#[^\n]*", " ", path.read_text())
    tokens = text.replace(";", " ; ").split()
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def shapes(owner):
        nonlocal position
        found = []
        layer = None
        while True:
            if position >= len(tokens):
                raise CheckError(f"{path}: {owner} has no END")
            if tokens[position] == "END":
                position += 1
                return found
            words = statement()
            keyword = words[0]
            if keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                values = [float(value) for value in (words[3:] if words[1] == "MASK" else words[1:])]
                if layer is None or len(values) < 4 or len(values) % 2:
                    raise CheckError(f"{path}: {owner}: unparsed shape: {' '.join(words)}")
                xs, ys = values[0::2], values[1::2]
                found.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif keyword in ("VIA", "ITERATE"):
                raise CheckError(f"{path}: {owner}: {keyword} shapes are not read by this check")
            elif keyword not in ("WIDTH", "CLASS", "DESIGNRULEWIDTH", "SPACING"):
                raise CheckError(f"{path}: {owner}: unparsed statement: {' '.join(words)}")

    while position < len(tokens) and tokens[position:position + 2] != ["MACRO", macro_name]:
        position += 1
    if position >= len(tokens):
        raise CheckError(f"{path} has no MACRO {macro_name}")
    position += 2
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
    while True:
        if position >= len(tokens):
            raise CheckError(f"{path}: MACRO {macro_name} has no END")
        word = tokens[position]
        if word == "END":
            break
        if word == "PIN":
            name = tokens[position + 1]
            position += 2
            pin = {"use": "SIGNAL", "shapes": []}
            while tokens[position:position + 2] != ["END", name]:
                if position >= len(tokens):
                    raise CheckError(f"{path}: PIN {name} has no END")
                if tokens[position] == "PORT":
                    position += 1
                    pin["shapes"] += shapes(f"PIN {name}")
                else:
                    words = statement()
                    if words[0] == "USE":
                        pin["use"] = words[1]
            position += 2
            macro["pins"][name] = pin
        elif word == "OBS":
            position += 1
            macro["obstructions"] += shapes("OBS")
        else:
            words = statement()
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
    if macro["size"] is None:
        raise CheckError(f"{path}: MACRO {macro_name} has no SIZE")
    if not macro["pins"]:
        raise CheckError(f"{path}: MACRO {macro_name} has no pins")
    return macro


def overlaps(box, other):
    return box[0] < other[2] - TOLERANCE and box[2] > other[0] + TOLERANCE and \
        box[1] < other[3] - TOLERANCE and box[3] > other[1] + TOLERANCE


def fmt(box):
    return "({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*box)


def keepout_box(settings, die):
    width, height = die[2] - die[0], die[3] - die[1]
    size = float(settings["keepout_size"][0])
    x1 = die[0] + width / 2 + float(settings["keepout_east_offset"][0]) - size / 2
    y2 = die[1] + height - float(settings["keepout_inset"][0])
    return (x1, y2 - size, x1 + size, y2)


def check_manifest(folder):
    manifest = folder / "manifest.sha256"
    if not manifest.is_file():
        raise CheckError(f"no {manifest}, so the level's hand-off is incomplete")
    listed = {}
    for line in manifest.read_text().splitlines():
        match = re.match(r"^([0-9a-f]{64})  (.+)$", line)
        if not match:
            raise CheckError(f"{manifest}: unparsed line: {line}")
        listed[match.group(2)] = match.group(1)
    present = {str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file()} - {"manifest.sha256"}
    if set(listed) != present:
        raise CheckError(f"{manifest} lists {sorted(set(listed) - present)[:5]} that are missing "
                         f"and leaves out {sorted(present - set(listed))[:5]}")
    wrong = [name for name, digest in listed.items() if sha256(folder / name) != digest]
    if wrong:
        raise CheckError(f"{len(wrong)} files differ from {manifest}: {', '.join(sorted(wrong)[:5])}")
    return f"{len(listed)} files match {manifest}"


def check_keepout_blockages(settings, die, blockages):
    box = keepout_box(settings, die)
    layers = settings["keepout_layers"]
    missing = [layer for layer in layers
               if not any(name == layer and all(abs(a - b) < TOLERANCE for a, b in zip(rect, box))
                          for name, rect in blockages)]
    if missing:
        raise CheckError(f"the DEF has no blockage {fmt(box)} um on {', '.join(missing)}")
    return box, f"keep-out {fmt(box)} um on {' '.join(layers)}, as the DEF's blockages give it"


def check_keepout_lef(macro, box, layers):
    dx, dy = macro["origin"]
    faults = []
    for kind, shapes in [("OBS", macro["obstructions"])] + \
                        [(f"PIN {name}", pin["shapes"]) for name, pin in sorted(macro["pins"].items())]:
        for layer, rect in shapes:
            placed = (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy)
            if layer in layers and overlaps(placed, box):
                faults.append(f"{kind} on {layer} {fmt(placed)}")
    if faults:
        raise CheckError(f"{len(faults)} shapes on {' '.join(layers)} reach into the keep-out: "
                         + "; ".join(faults[:4]))
    return f"no shape on {' '.join(layers)} in the keep-out"


def check_pin_edges(macro, die):
    width, height = die[2] - die[0], die[3] - die[1]
    size = macro["size"]
    if abs(size[0] - width) > TOLERANCE or abs(size[1] - height) > TOLERANCE:
        raise CheckError(f"the LEF's size {size[0]} x {size[1]} um is not the die, {width} x {height} um")
    dx, dy = macro["origin"]
    faults = []
    counts = {}
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = next((edge for pattern, edge in PIN_EDGES if fnmatch.fnmatchcase(name, pattern)), None)
        if edge is None:
            faults.append(f"{name} has no edge in the floorplan")
            continue
        if not pin["shapes"]:
            faults.append(f"{name} has no shape")
            continue
        x1 = min(rect[0] for _, rect in pin["shapes"]) + dx
        y1 = min(rect[1] for _, rect in pin["shapes"]) + dy
        x2 = max(rect[2] for _, rect in pin["shapes"]) + dx
        y2 = max(rect[3] for _, rect in pin["shapes"]) + dy
        inside = x1 > -TOLERANCE and y1 > -TOLERANCE and x2 < width + TOLERANCE and y2 < height + TOLERANCE
        touches = {"west": x1 < TOLERANCE, "east": x2 > width - TOLERANCE,
                   "south": y1 < TOLERANCE, "north": y2 > height - TOLERANCE}[edge]
        if not inside or not touches:
            faults.append(f"{name} at {fmt((x1, y1, x2, y2))} is not on the {edge} edge")
            continue
        counts[edge] = counts.get(edge, 0) + 1
    if faults:
        raise CheckError(f"{len(faults)} pins off their edge: " + "; ".join(faults[:6]))
    return ", ".join(f"{counts.get(edge, 0)} {edge}" for edge in ("west", "east", "north", "south")) + " pins"


def check_partition_views(config_path, report_path, folder, partition, root):
    config = tomllib.loads(config_path.read_text())
    entries = [macro for macro in config.get("macro", []) if macro.get("name") == partition]
    if len(entries) != 1:
        raise CheckError(f"{config_path} has {len(entries)} [[macro]] entries named {partition}")
    entry = entries[0]
    libraries = entry.get("lib", {})
    if set(libraries) != set(CORNERS) or "lef" not in entry:
        raise CheckError(f"{config_path}: {partition} lacks a LEF or a Liberty view of {', '.join(CORNERS)}")
    pairs = [(entry["lef"], folder / f"{partition}.lef")]
    pairs += [(libraries[corner], folder / f"{partition}_{corner}.lib") for corner in CORNERS]

    recorded = None
    if report_path is not None:
        if not report_path.is_file():
            raise CheckError(f"no sign-off report {report_path}")
        recorded = json.loads(report_path.read_text()).get("inputs")
        if not isinstance(recorded, dict):
            raise CheckError(f"{report_path} lists no inputs")
    faults = []
    for signed, handed in pairs:
        signed_path = root / signed
        for path in (signed_path, handed):
            if not path.is_file():
                raise CheckError(f"no {path}")
        digest = sha256(handed)
        if sha256(signed_path) != digest:
            faults.append(f"{handed.name} differs from {signed}")
        if recorded is not None and recorded.get(signed) != digest:
            faults.append(f"{handed.name} is not the {signed} that {report_path} records "
                          f"({(recorded.get(signed) or 'no sum')[:12]})")
    if faults:
        raise CheckError("; ".join(faults))
    return f"{len(pairs)} views byte-equal to those of {config_path}" + \
        (f" and to the sums in {report_path}" if recorded is not None else "")


def check_untracked(folders, root, sources, documents):
    result = subprocess.run(["git", "-C", str(root), "ls-files", "-z"], capture_output=True)
    if result.returncode != 0:
        raise CheckError(f"git ls-files failed: {result.stderr.decode(errors='replace').strip()}")
    tracked = {}
    for name in result.stdout.decode().split("\0"):
        if name:
            tracked.setdefault(Path(name).name, []).append(name)
    source_names = {Path(source).name: Path(source) for source in sources}
    files = [path for folder in folders for path in folder.rglob("*") if path.is_file() and path.name != "manifest.sha256"]
    if not files:
        raise CheckError(f"no files in {', '.join(str(folder) for folder in folders)}")
    faults = []
    for path in files:
        if path.name not in tracked or path.name in documents:
            continue
        source = source_names.get(path.name)
        if source is not None and str(source) in tracked[path.name] and (root / source).read_bytes() == path.read_bytes():
            continue
        faults.append(f"{path} is tracked as {', '.join(tracked[path.name])}")
    if faults:
        raise CheckError(f"{len(faults)} views are tracked by git: " + "; ".join(faults[:5]))
    return f"none of {len(files)} files is tracked, but for {len(source_names)} copies of tracked constraints" + \
        (f" and the generated documents {', '.join(sorted(documents))}" if documents else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True, help="hand-off folder with one folder a level")
    parser.add_argument("--top", default="lpm_top")
    parser.add_argument("--partition", default="lpm_slice")
    parser.add_argument("--top-lef", type=Path, help="abstract to check instead of the hand-off's own")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the top's final DEF")
    parser.add_argument("--settings", type=Path, required=True, help="the top's layout settings")
    parser.add_argument("--signoff-config", type=Path, required=True, help="the top's sign-off configuration")
    parser.add_argument("--signoff-report", type=Path, help="report.json of the top's sign-off run")
    parser.add_argument("--source", action="append", default=[], help="a tracked project file copied into the hand-off")
    parser.add_argument("--document", action="append", default=[],
                        help="a generated document of the hand-off that the project also commits, by file name")
    parser.add_argument("--root", type=Path, default=Path("."), help="repository root")
    args = parser.parse_args()

    top_folder = args.handoff / args.top
    partition_folder = args.handoff / args.partition
    top_lef = args.top_lef or top_folder / f"{args.top}.lef"
    results = []

    def item(name, function, *function_args):
        try:
            detail = function(*function_args)
        except (CheckError, OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
            print(f"view_check: FAIL {name}: {error}", flush=True)
            results.append(False)
            return None
        print(f"view_check: PASS {name}: {detail}", flush=True)
        results.append(True)
        return detail

    # Check that each level is complete
    print(f"view_check: hand-off in {args.handoff}", flush=True)
    for folder in (partition_folder, top_folder):
        item(f"manifest {folder.name}", check_manifest, folder)

    # Check the top's abstract against its floorplan
    print(f"view_check: reading {args.def_file} and {top_lef}", flush=True)
    floorplan = {}

    def read_floorplan():
        floorplan["settings"] = read_settings(args.settings)
        floorplan["die"], blockages = read_def(args.def_file)
        floorplan["macro"] = parse_lef(top_lef, args.top)
        floorplan["box"], detail = check_keepout_blockages(floorplan["settings"], floorplan["die"], blockages)
        return detail

    if item("floorplan", read_floorplan) is not None:
        item("keep-out in the abstract", check_keepout_lef, floorplan["macro"], floorplan["box"],
             floorplan["settings"]["keepout_layers"])
        item("pin edges", check_pin_edges, floorplan["macro"], floorplan["die"])
    else:
        print("view_check: FAIL keep-out in the abstract and pin edges: not checked without the floorplan")
        results += [False, False]

    # Compare the partition's views with the signed-off ones
    item("partition views", check_partition_views, args.signoff_config, args.signoff_report,
         partition_folder, args.partition, args.root)
    item("untracked views", check_untracked, [partition_folder, top_folder], args.root, args.source, set(args.document))

    passed = results.count(True)
    failed = results.count(False)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
