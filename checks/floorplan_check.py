#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level"""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

PARTITION = "lpm_slice"
WITHDRAWN = "fakeram_256x128"
ALLOWED_ORIENTS = {"N": "R0", "FN": "MY"}
DEF_ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
               "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}

# The slice's starting utilization with its macros, and the band's ceiling
TARGET_UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 4.0
MAX_CHANNEL = 12.0
CHAIN_IMBALANCE = 1

# Cells that a plain channel may hold: repeaters, clock buffers and physical cells
PLAIN_CELL = re.compile(r"^(BUF|INV|CKINV|HB\d|TAPCELL|FILLER|DECAP)")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE_NAME = re.compile(r"^spare_(\d+)_(tie|\d+)$")

# Pin sides of each level: port name pattern, edge, and where along it
TOP_PINS = [
    (r"key_", "west", None),
    (r"result_", "east", None),
    (r"host_", "north", None),
    (r"lookup_clk$", "south", "middle"),
    (r"lookup_rst_n$", "south", None),
    (r"scan_", "south", None),
]
SLICE_PINS = [
    (r"key_", "west", None),
    (r"result_", "east", None),
    (r"upd_", "north", "west"),
    (r"lookup_clk$", "north", "middle"),
    (r"(rst_n|scan_)", "north", None),
]
MIDDLE_SPAN = 0.05
WEST_SPAN = 0.25


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, passed, name, figure):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
        if not passed:
            self.failed += 1


def statements(text):
    """Split a DEF or LEF section into statements that end with ';'."""
    words = []
    for word in text.split():
        if word == ";":
            if words:
                yield words
            words = []
        elif word.endswith(";"):
            words.append(word[:-1])
            yield words
            words = []
        else:
            words.append(word)


def section(text, name):
    match = re.search(rf"^\s*{name}\b[^;]*;(.*?)^\s*END {name}\b", text, re.S | re.M)
    return match.group(1) if match else None


def read_lef(paths):
    layers, masters, order, sites = {}, {}, [], {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*LAYER (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
            name, body = match.groups()
            if re.search(r"TYPE\s+ROUTING", body):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
                layers[name] = float(width.group(1)) if width else 0.0
                order.append(name)
            elif re.search(r"TYPE\s+(CUT|MASTERSLICE)", body):
                order.append(name)
        for match in re.finditer(r"^SITE (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = float(size.group(2))
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
            masters[name] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": " ".join(part for part in kind.groups() if part) if kind else "",
                "pins": pins,
            }
    return layers, masters, order, sites


def transform(rect, orient, origin):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    points = [turn(x, y) for x, y in corners]
    xs, ys = [p[0] + origin[0] for p in points], [p[1] + origin[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_vias(text, scale):
    """Metal rectangles of each via, relative to its origin, by layer."""
    vias = {}
    body = section(text, "VIAS") or ""
    for words in statements(body):
        if not words or words[0] != "-":
            continue
        name, shapes = words[1], []
        joined = " ".join(words)
        for layer, x1, y1, x2, y2 in re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", joined):
            shapes.append((layer, tuple(float(v) / scale for v in (x1, y1, x2, y2))))
        rule = re.search(r"CUTSIZE (\d+) (\d+).*LAYERS (\S+) \S+ (\S+).*CUTSPACING (\d+) (\d+).*"
                         r"ENCLOSURE (\d+) (\d+) (\d+) (\d+).*ROWCOL (\d+) (\d+)", joined)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty, rows, cols = rule.groups()
            width = int(cols) * int(cut_x) + (int(cols) - 1) * int(space_x)
            height = int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)
            for layer, ex, ey in ((bottom, bx, by), (top, tx, ty)):
                half_x, half_y = (width / 2 + int(ex)) / scale, (height / 2 + int(ey)) / scale
                shapes.append((layer, (-half_x, -half_y, half_x, half_y)))
        vias[name] = shapes
    return vias


def routed_shapes(words, scale, widths, vias, special):
    """Wire and via rectangles of one net's routing, as (layer, rect)."""
    shapes, index = [], 0
    while index < len(words):
        if words[index] not in ("ROUTED", "FIXED", "COVER", "NEW"):
            index += 1
            continue
        index += 1
        layer = words[index]
        index += 1
        width = widths.get(layer, 0.0)
        if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
            width = float(words[index]) / scale
            index += 1
        last = None
        while index < len(words) and words[index] not in ("NEW", ";"):
            word = words[index]
            if word == "+":
                if index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                break
            if word == "(":
                values = []
                index += 1
                while words[index] != ")":
                    values.append(words[index])
                    index += 1
                x = last[0] if values[0] == "*" else float(values[0]) / scale
                y = last[1] if values[1] == "*" else float(values[1]) / scale
                point = (x, y)
                if last is not None:
                    half = width / 2
                    shapes.append((layer, (min(last[0], x) - half, min(last[1], y) - half,
                                           max(last[0], x) + half, max(last[1], y) + half)))
                last = point
            elif word == "RECT" and last is not None:
                values = [float(v) / scale for v in words[index + 2:index + 4] + words[index + 6:index + 8]]
                shapes.append((layer, (last[0] + values[0], last[1] + values[1],
                                       last[0] + values[2], last[1] + values[3])))
                index += 8
                continue
            elif word == "VIRTUAL":
                last = None
            elif word in vias and last is not None:
                for via_layer, rect in vias[word]:
                    shapes.append((via_layer, (rect[0] + last[0], rect[1] + last[1],
                                               rect[2] + last[0], rect[3] + last[1])))
            elif re.match(r"^(VIA|via)", word) and last is not None and word not in vias:
                shapes.append((layer, (last[0], last[1], last[0], last[1])))
            index += 1
    return shapes


def connections(words):
    """(instance, pin) pairs of a net statement, ahead of its options."""
    pairs, index = [], 2
    while index < len(words) and words[index] == "(" and ")" in words[index:]:
        close = words.index(")", index)
        if close - index >= 3:
            pairs.append((words[index + 1].replace("\\", ""), words[index + 2]))
        index = close + 1
    return pairs


def read_def(path, masters, widths):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"scale": scale, "die": tuple(die), "components": [], "pins": [], "wires": [], "rows": [],
              "blockages": [], "hard_blockages": [], "nets": {}, "pin_nets": {}, "regions": {}}
    for words in statements(section(text, "REGIONS") or ""):
        if words and words[0] == "-":
            boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(words))
            design["regions"][words[1]] = [tuple(float(v) / scale for v in box) for box in boxes]
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count, _, step, _ = match.groups()
        design["rows"].append((float(x) / scale, float(y) / scale, float(x) / scale + int(count) * int(step) / scale, site))
    for section_name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES"):
        if section(text, section_name) is None and section_name in ("COMPONENTS", "PINS"):
            raise SystemExit(f"FAIL def: {path} has no {section_name} section")
    for words in statements(section(text, "COMPONENTS")):
        if not words or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if master not in masters:
            raise SystemExit(f"FAIL def: component {name} has master {master}, which no LEF given defines")
        placed = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                placed = (float(words[index + 2]) / scale, float(words[index + 3]) / scale, words[index + 5])
        size = masters[master]
        box = None
        if placed:
            x, y, orient = placed
            width, height = size["width"], size["height"]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            box = (x, y, x + width, y + height)
        design["components"].append({"name": name.replace("\\", ""), "master": master, "box": box,
                                     "orient": placed[2] if placed else None, "class": size["class"],
                                     "area": size["width"] * size["height"]})
    for words in statements(section(text, "PINS")):
        if not words or words[0] != "-":
            continue
        joined = " ".join(words)
        use = re.search(r"\+ USE (\w+)", joined)
        shapes = []
        for port in re.split(r"\+ PORT", joined):
            rects = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            origin = (float(place.group(1)) / scale, float(place.group(2)) / scale)
            for layer, *values in rects:
                rect = tuple(float(v) / scale for v in values)
                shapes.append((layer, transform(rect, place.group(3), origin)))
        design["pins"].append({"name": words[1].replace("\\", ""), "use": use.group(1) if use else "SIGNAL",
                               "shapes": shapes})
    vias = read_vias(text, scale)
    for section_name, special in (("SPECIALNETS", True), ("NETS", False)):
        body = section(text, section_name) or ""
        for words in statements(body):
            if words and words[0] == "-":
                for layer, rect in routed_shapes(words, scale, widths, vias, special):
                    design["wires"].append((words[1], special, layer, rect))
                if not special:
                    name = words[1].replace("\\", "")
                    design["nets"][name] = connections(words)
                    for pair in design["nets"][name]:
                        design["pin_nets"][pair] = name
    for words in statements(section(text, "BLOCKAGES") or ""):
        joined = " ".join(words)
        kind = re.match(r"- (LAYER (\S+)|PLACEMENT)", joined)
        for values in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", joined):
            if kind:
                design["blockages"].append((kind.group(2) or "PLACEMENT", tuple(float(v) / scale for v in values)))
            if kind and not kind.group(2) and not re.search(r"\+ (SOFT|PARTIAL)", joined):
                design["hard_blockages"].append(tuple(float(v) / scale for v in values))
    return design


def read_settings(path):
    """The Tcl settings of a level: set NAME VALUE and set ARRAY(KEY) VALUE lines."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\S+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def setting(settings, name, report):
    if name not in settings:
        report.item(False, f"settings:{name}", "missing from the settings file")
        return None
    return settings[name]


def read_chains(path, report):
    """Chains as {chain: [cell, ...]} from the stitch stage's chain file.

    Every line is 'CHAIN POSITION INVERSION INSTANCE', with 'in' as the
    position of a partition output that starts the chain, 'out' as the
    position of the output gate, or a comment; any other line fails."""
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or not words[0].isdigit() or not (words[1].isdigit() or words[1] in ("in", "out")) \
                or words[2] not in ("0", "1"):
            report.item(False, "chains:file", f"line {number} of {path} is not understood: {line[:60]}")
            continue
        chain = chains.setdefault(int(words[0]), [])
        if words[1].isdigit():
            chain.append(words[3])
    return chains


def edge_of(rect, die):
    x1, y1, x2, y2 = rect
    gaps = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
    return min(gaps, key=gaps.get)


def check_pins(design, rules, report):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    for pattern, edge, where in rules:
        pins = [pin for pin in design["pins"] if re.match(pattern, pin["name"]) and pin["use"] == "SIGNAL"]
        if not pins:
            report.item(False, f"pins:{pattern.rstrip('$')}", "no such pin")
            continue
        wrong = []
        for pin in pins:
            if not pin["shapes"]:
                wrong.append(f"{pin['name']} unplaced")
                continue
            rect = pin["shapes"][0][1]
            side = edge_of(rect, die)
            along = (rect[0] + rect[2]) / 2 - die[0] if edge in ("north", "south") else (rect[1] + rect[3]) / 2 - die[1]
            span = width if edge in ("north", "south") else height
            if side != edge:
                wrong.append(f"{pin['name']} on the {side} edge")
            elif where == "middle" and abs(along - span / 2) > MIDDLE_SPAN * span:
                wrong.append(f"{pin['name']} {along:.1f} um along, not within {MIDDLE_SPAN:.0%} of the middle")
            elif where == "west" and along > WEST_SPAN * span:
                wrong.append(f"{pin['name']} {along:.1f} um along, beyond the west {WEST_SPAN:.0%}")
        place = f"{edge} edge" + (f", {where}" if where else "")
        report.item(not wrong, f"pins:{pattern.rstrip('$')}",
                    f"{len(pins)} pins on the {place}" if not wrong else f"{len(wrong)} of {len(pins)} off: {', '.join(wrong[:4])}")


def layer_index(order, name):
    return order.index(name) if name in order else None


def check_layers(design, order, signal_top, supply_top, report):
    limits = {False: signal_top, True: supply_top}
    for special in (False, True):
        top = layer_index(order, limits[special])
        kind = "supply" if special else "signal"
        high = {layer for _, is_special, layer, _ in design["wires"]
                if is_special == special and layer_index(order, layer) is not None and layer_index(order, layer) > top}
        count = sum(1 for _, is_special, _, _ in design["wires"] if is_special == special)
        report.item(not high, f"layers:{kind}_routing",
                    f"{count} {kind} shapes, none above {limits[special]}" if not high else f"shapes on {sorted(high)} above {limits[special]}")
    high = []
    for pin in design["pins"]:
        limit = supply_top if pin["use"] in ("POWER", "GROUND") else signal_top
        high += [f"{pin['name']} on {layer}" for layer, _ in pin["shapes"]
                 if layer_index(order, layer) is None or layer_index(order, layer) > layer_index(order, limit)]
    report.item(not high, "layers:pins", f"{len(design['pins'])} pins within their layers" if not high else ", ".join(high[:4]))


def check_chains(path, design, expected, groups, first_stage, report):
    if path is None or not Path(path).is_file():
        report.item(False, "chains:file", f"chain file {path} is missing")
        return
    chains = read_chains(path, report)
    names = {component["name"] for component in design["components"]}
    missing = sorted(set(range(expected)) - set(chains))
    report.item(not missing and len(chains) == expected, "chains:count",
                f"{len(chains)} chains, {expected} expected" + (f", missing {missing}" if missing else ""))
    unknown = [cell for cells in chains.values() for cell in cells if cell.replace("\\", "") not in names]
    report.item(not unknown, "chains:cells", "every chained flop is placed" if not unknown else f"{len(unknown)} not in the DEF: {unknown[:3]}")

    # Spare registers off the chains, every other register on one
    chained = {cell.replace("\\", "") for cells in chains.values() for cell in cells}
    registers = [c["name"] for c in design["components"]
                 if REGISTER_CELL.match(c["master"]) and not c["master"].startswith("ICG")]
    spares = [name for name in registers if SPARE_NAME.match(name)]
    chained_spares = [name for name in spares if name in chained]
    loose = [name for name in registers if not SPARE_NAME.match(name) and name not in chained]
    problems = ([f"registers on no chain ({len(loose)}): {loose[:3]}"] if loose else []) + \
               ([f"spare registers on a chain ({len(chained_spares)}): {chained_spares[:3]}"] if chained_spares else [])
    report.item(not problems, "chains:spares",
                f"{len(registers) - len(spares)} registers on the chains, {len(spares)} spare registers on none, "
                "since spare registers stay off the chains until a change uses them" if not problems else ", ".join(problems))

    # A chain may not end on a synchronizer's first stage, whose output must
    # reach nothing but its second stage.
    if first_stage is not None:
        ends = [cells[-1] for cells in chains.values() if cells and fnmatch.fnmatchcase(cells[-1].replace("\\", ""), first_stage)]
        report.item(not ends, "chains:ends", f"no chain ends on a {first_stage} flop" if not ends else f"{len(ends)} end on one: {ends[:3]}")
    for group, members in groups.items():
        lengths = [len(chains[chain]) for chain in members if chain in chains]
        if not lengths:
            report.item(False, f"chains:balance/{group}", "no chain of the group")
            continue
        report.item(min(lengths) > 0 and max(lengths) - min(lengths) <= CHAIN_IMBALANCE, f"chains:balance/{group}",
                    f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, at most {CHAIN_IMBALANCE} apart")


def keepout_of(design, settings, report):
    names = ["floorplan(keepout_size)", "floorplan(keepout_east_offset)", "floorplan(keepout_inset)"]
    values = [setting(settings, name, report) for name in names]
    if None in values:
        return None
    size, offset, inset = map(float, values)
    die = design["die"]
    x1 = (die[0] + die[2]) / 2 + offset - size / 2
    y2 = die[3] - inset
    return (x1, y2 - size, x1 + size, y2)


def check_top(design, settings, order, report):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.item(abs(width / height - 2.0) <= 0.01, "outline:aspect", f"{width:.3f} x {height:.3f} um, {width / height:.4f} to 1")

    keepout = keepout_of(design, settings, report)
    if keepout:
        check_keepout(design, keepout, settings, report)
    signal = setting(settings, "route(signal_layers)", report)
    if signal:
        report.item(signal.split("-")[-1] == "M7", "layers:settings", f"signal layers {signal}, top M7")
        check_layers(design, order, signal.split("-")[-1], "M9", report)
    check_pins(design, TOP_PINS, report)

    slices = sorted((c for c in design["components"] if c["master"] == PARTITION), key=lambda c: c["name"])
    names = [c["name"] for c in slices]
    report.item(names == [f"u_slice{index}" for index in range(4)] and all(c["box"] for c in slices),
                "partitions:placed", f"{len(slices)} placed: {', '.join(names)}")
    if len(slices) != 4 or not all(c["box"] for c in slices):
        return
    tops = [c["box"][3] for c in slices]
    report.item(tops == sorted(tops, reverse=True), "partitions:order", "u_slice0 north to u_slice3 south"
                if tops == sorted(tops, reverse=True) else f"tops at {tops}")

    # Channels between the band and the strips and between strips
    channel = setting(settings, "floorplan(channel)", report)
    if channel is not None:
        gaps = [float(channel)] + [slices[index]["box"][1] - slices[index + 1]["box"][3] for index in range(3)]
        report.item(max(gaps) <= MAX_CHANNEL and min(gaps) > 0, "channels:width",
                    f"band to strip {gaps[0]:.2f} um, strips {', '.join(f'{gap:.2f}' for gap in gaps[1:])} um, at most {MAX_CHANNEL:g}")
        band_bottom = slices[0]["box"][3] + gaps[0]
    else:
        band_bottom = slices[0]["box"][3]

    # Registers in the band, plain cells elsewhere
    # Spare cells may stand in any free row, so both rules pass them over.
    cells = [c for c in design["components"] if c["class"].startswith("CORE") and c["box"]]
    fixed = [c for c in cells if not SPARE_NAME.match(c["name"])]
    stray = [c["name"] for c in fixed if REGISTER_CELL.match(c["master"]) and c["box"][1] < band_bottom]
    registers = sum(1 for c in fixed if REGISTER_CELL.match(c["master"]))
    report.item(not stray and registers > 0, "band:registers",
                f"{registers} registers and clock gates, all above y = {band_bottom:.2f} um" if not stray
                else f"{len(stray)} below the band: {stray[:3]}")
    busy = [f"{c['name']} ({c['master']})" for c in fixed if c["box"][3] <= band_bottom and not PLAIN_CELL.match(c["master"])]
    report.item(not busy, "channels:plain", "channels and margins hold repeaters, clock buffers and taps only"
                if not busy else f"{len(busy)} logic cells outside the band: {busy[:3]}")

    # Band utilization against the partition's starting utilization
    band_area = width * (die[3] - band_bottom)
    macros = sum(c["area"] for c in design["components"] if c["class"].startswith("BLOCK") and c["box"] and c["box"][1] >= band_bottom)
    logic = sum(c["area"] for c in cells if c["box"][1] >= band_bottom and not PHYSICAL_CELL.match(c["master"]))
    free = band_area - macros
    if keepout:
        free -= (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    share = 100.0 * logic / free
    ceiling = TARGET_UTILIZATION + UTILIZATION_TOLERANCE
    report.item(0 < share <= ceiling, "utilization:band", f"{share:.1f}% of the free band area, at most {ceiling:g}%")


def check_keepout(design, keepout, settings, report):
    text = "({:.2f}, {:.2f}) to ({:.2f}, {:.2f}) um".format(*keepout)
    inside = [c["name"] for c in design["components"] if c["box"] and overlaps(c["box"], keepout)]
    report.item(not inside, "keepout:instances", f"no cell or macro in {text}" if not inside else f"{len(inside)} inside: {inside[:3]}")
    layers = (setting(settings, "floorplan(keepout_layers)", report) or "M1 M2 M3 M4 M5").split()
    wires = sorted({f"{net} on {layer}" for net, _, layer, rect in design["wires"] if layer in layers and overlaps(rect, keepout)})
    report.item(not wires, "keepout:routing", f"no {layers[0]} to {layers[-1]} wire or via inside" if not wires else f"{len(wires)} nets: {wires[:3]}")
    pins = [pin["name"] for pin in design["pins"] for layer, rect in pin["shapes"] if layer in layers and overlaps(rect, keepout)]
    report.item(not pins, "keepout:pins", "no pin inside" if not pins else f"{pins[:3]}")
    covered = {kind for kind, rect in design["blockages"]
               if rect[0] <= keepout[0] and rect[1] <= keepout[1] and rect[2] >= keepout[2] and rect[3] >= keepout[3]}
    absent = [kind for kind in ["PLACEMENT"] + layers if kind not in covered]
    report.item(not absent, "keepout:blockages", f"placement and {', '.join(layers)} blockages cover it" if not absent else f"no blockage on {absent}")


def check_slice(design, settings, order, report):
    die = design["die"]
    rows = design["rows"]
    if not rows:
        report.item(False, "utilization:partition", "the DEF has no rows")
    else:
        core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows))
        core_area = (core[2] - core[0]) * (die[3] - die[1])
        used = sum(c["area"] for c in design["components"] if not PHYSICAL_CELL.match(c["master"]))
        share = 100.0 * used / core_area
        report.item(abs(share - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization:partition",
                    f"{share:.1f}% with macros, {TARGET_UTILIZATION:g}% +/- {UTILIZATION_TOLERANCE:g} points")
    print("INFO channels: the partition holds no partitions, so the channel rule applies at the top")
    print("INFO keepout: the keep-out lies in the top's north band, outside every partition")
    signal = setting(settings, "route(signal_layers)", report)
    if signal:
        report.item(signal.split("-")[-1] == "M5", "layers:settings", f"signal layers {signal}, top M5")
        check_layers(design, order, signal.split("-")[-1], "M5", report)
    check_pins(design, SLICE_PINS, report)


def check_spares(design, settings, masters, sites, report):
    names = ["spares(cells)", "spares(tie_cell)", "spares(reach)", "spares(sample_step)", "spares(max_share)"]
    values = [setting(settings, name, report) for name in names]
    if None in values:
        return
    words, tie_cell = values[0].split(), values[1]
    reach, step, max_share = map(float, values[2:])

    def mix_of(cells):
        words = cells.split()
        return [master for master, count in zip(words[::2], words[1::2]) for _ in range(int(count))]

    # A whole group holds spares(cells); a level that covers a register
    # region with whole groups has groups of spares(gate_cells) elsewhere
    mixes = {"whole": mix_of(values[0])}
    region_name = settings.get("spares(register_region)")
    if region_name:
        gate_cells = setting(settings, "spares(gate_cells)", report)
        register_reach = setting(settings, "spares(register_reach)", report)
        if gate_cells is None or register_reach is None:
            return
        mixes["gates"] = mix_of(gate_cells)
        register_reach = float(register_reach)

    # Sort the spare cells into their groups
    groups, stray = {}, []
    for component in design["components"]:
        if not component["name"].startswith("spare_"):
            continue
        match = SPARE_NAME.match(component["name"])
        if not match:
            stray.append(component["name"])
            continue
        key = match.group(2) if match.group(2) == "tie" else int(match.group(2))
        groups.setdefault(int(match.group(1)), {})[key] = component

    # Count them against the placed standard cells
    spares = sum(len(members) for members in groups.values()) + len(stray)
    placed = sum(1 for c in design["components"]
                 if c["class"].startswith("CORE") and c["box"] and not PHYSICAL_CELL.match(c["master"]))
    share = 100.0 * spares / placed if placed else 100.0
    report.item(share <= max_share, "spares:count",
                f"{spares} spare cells in {len(groups)} groups, {share:.2f}% of {placed} placed standard cells, "
                f"at most {max_share:g}%")

    # Check each group's mix: its cells must be one mix's, in order
    wrong, kinds = [], {}
    for group, members in sorted(groups.items()):
        tie = members.get("tie")
        if tie is None:
            wrong.append(f"spare_{group}_tie missing")
        elif tie["master"] != tie_cell:
            wrong.append(f"spare_{group}_tie is {tie['master']}")
        count = len([key for key in members if key != "tie"])
        kind = next((name for name, mix in mixes.items() if len(mix) == count), "whole")
        kinds[group] = kind
        mix = mixes[kind]
        for index, master in enumerate(mix):
            cell = members.get(index)
            if cell is None:
                wrong.append(f"spare_{group}_{index} missing")
            elif cell["master"] != master:
                wrong.append(f"spare_{group}_{index} is {cell['master']}, not {master}")
        stray += [f"spare_{group}_{key}" for key in members if key != "tie" and key >= len(mix)]
    wrong += [f"{name} stray" for name in sorted(stray)]
    if not groups:
        wrong.append("no spare group")
    counts = ", ".join(f"{sum(1 for k in kinds.values() if k == name)} {name} groups of {len(mix)} cells"
                       for name, mix in mixes.items())
    report.item(not wrong, "spares:groups",
                f"{counts}, each with a {tie_cell}, no stray spare instance"
                if not wrong else f"{len(wrong)} found: {', '.join(wrong[:4])}")

    # Measure every free row point to its nearest group centre
    centres = {}
    for group, members in groups.items():
        boxes = [c["box"] for c in members.values() if c["box"]]
        if boxes:
            centres[group] = (sum(b[0] + b[2] for b in boxes) / (2 * len(boxes)),
                              sum(b[1] + b[3] for b in boxes) / (2 * len(boxes)))
    if not centres:
        report.item(False, "spares:reach", "no placed spare group")
    else:
        blocked = design["hard_blockages"] + [c["box"] for c in design["components"]
                                              if c["class"].startswith("BLOCK") and c["box"]]
        points, worst = 0, (-1.0, None, None)
        for x0, y, x1, site in design["rows"]:
            middle = y + sites.get(site, 0.0) / 2
            across = [b for b in blocked if b[1] <= middle <= b[3]]
            offsets = [(group, centre_x, (middle - centre_y) ** 2) for group, (centre_x, centre_y) in centres.items()]
            first = math.ceil(x0 / step - 1e-6)
            for index in range(first, math.floor(x1 / step + 1e-6) + 1):
                x = index * step
                if any(b[0] <= x <= b[2] for b in across):
                    continue
                points += 1
                distance, group = min(((x - centre_x) ** 2 + dy, group) for group, centre_x, dy in offsets)
                if distance > worst[0]:
                    worst = (distance, (x, middle), group)
        distance = math.sqrt(max(worst[0], 0.0))
        where = f"({worst[1][0]:.1f}, {worst[1][1]:.2f}) um" if worst[1] else "none"
        report.item(points > 0 and distance <= reach, "spares:reach",
                    f"{points} row points every {step:g} um, the worst at {where} is {distance:.1f} um "
                    f"from group {worst[2]}, at most {reach:g}")

    # Measure every flip-flop of the register region to its nearest whole
    # group, whose two registers a change that adds a register there takes
    if region_name:
        region = design["regions"].get(region_name)
        whole = [centres[group] for group in centres if kinds.get(group) == "whole"]
        register_masters = {name for name in masters if re.match(r"S?DF", name)}
        inside = []
        for c in design["components"]:
            if c["box"] and c["master"] in register_masters and not SPARE_NAME.match(c["name"]) \
                    and c["class"].startswith("CORE") and region:
                x, y = (c["box"][0] + c["box"][2]) / 2, (c["box"][1] + c["box"][3]) / 2
                if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in region):
                    inside.append((c["name"], x, y))
        if not region or not inside or not whole:
            report.item(False, "spares:register_reach",
                        f"region {region_name}: {'not in the DEF' if not region else ''}"
                        f"{'' if inside else ' no register in it'}{'' if whole else ' no whole group'}")
        else:
            worst = max((min(math.hypot(x - gx, y - gy) for gx, gy in whole), name) for name, x, y in inside)
            report.item(worst[0] <= register_reach, "spares:register_reach",
                        f"{len(inside)} flip-flops in {region_name}, the worst, {worst[1]}, is {worst[0]:.1f} um "
                        f"from a whole group's centre, at most {register_reach:g}")

    # Check the tie nets and the spare outputs
    problems = []
    for group, members in sorted(groups.items()):
        net = f"spare_{group}_low"
        pairs = design["nets"].get(net, [])
        drivers = [pin for inst, pin in pairs if inst == f"spare_{group}_tie"]
        if len(drivers) != 1:
            problems.append(f"{net} driven by {len(drivers)} tie pins")
        inputs = set()
        for key, cell in members.items():
            if key == "tie":
                continue
            for pin, (direction, use) in masters[cell["master"]].get("pins", {}).items():
                on = design["pin_nets"].get((cell["name"], pin))
                if direction == "INPUT" and use not in ("POWER", "GROUND"):
                    inputs.add((cell["name"], pin))
                    if on != net:
                        problems.append(f"{cell['name']}/{pin} on {on or 'no net'}, not {net}")
                elif direction == "OUTPUT" and on and len(design["nets"][on]) > 1:
                    problems.append(f"{cell['name']}/{pin} drives {on}")
        others = [f"{inst}/{pin}" for inst, pin in pairs if inst != f"spare_{group}_tie" and (inst, pin) not in inputs]
        if others:
            problems.append(f"{net} also reaches {', '.join(others[:2])}")
    if not groups:
        problems.append("no spare group")
    report.item(not problems, "spares:ties",
                f"{len(groups)} tie nets, each driven by its own tie cell and reaching only its group's inputs, "
                "no spare output connected" if not problems else f"{len(problems)} found: {', '.join(problems[:4])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["lpm_top", "lpm_slice"])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell, macro and partition LEFs")
    parser.add_argument("--settings", required=True, help="the level's layout settings")
    parser.add_argument("--chains", help="chain file of the stitch stage")
    options = parser.parse_args()

    for path in [options.def_file, options.settings] + options.lef:
        if not Path(path).is_file():
            print(f"FAIL input: {path} is missing")
            return 1
    print(f"floorplan check of {options.level}: {options.def_file}")
    report = Report()
    widths, masters, order, sites = read_lef(options.lef)
    if not order:
        print("FAIL input: no routing layers in the LEFs given")
        return 1
    design = read_def(options.def_file, masters, widths)
    settings = read_settings(options.settings)
    print(f"read {len(design['components'])} components, {len(design['pins'])} pins, {len(design['wires'])} wire and via shapes")

    withdrawn = [c["name"] for c in design["components"] if c["master"] == WITHDRAWN]
    report.item(not withdrawn, "macros:withdrawn", f"no {WITHDRAWN}" if not withdrawn else f"{len(withdrawn)}: {withdrawn[:3]}")
    blocks = [c for c in design["components"] if c["class"].startswith("BLOCK")]
    wrong = [f"{c['name']} {DEF_ORIENTS.get(c['orient'], c['orient'])}" for c in blocks if c["orient"] not in ALLOWED_ORIENTS]
    report.item(blocks and not wrong, "macros:orientation",
                f"{len(blocks)} macros in R0 or MY" if not wrong else f"{len(wrong)} of {len(blocks)}: {', '.join(wrong[:4])}")

    if options.level == "lpm_top":
        check_top(design, settings, order, report)
    else:
        check_slice(design, settings, order, report)
    check_spares(design, settings, masters, sites, report)
    chains = setting(settings, "scan(chains)", report)
    if chains is not None:
        chains = int(chains)
        groups = {"all": list(range(chains))}
        if options.level == "lpm_top":
            lookup = setting(settings, "scan(lookup_chains)", report)
            lookup = int(lookup) if lookup is not None else chains
            groups = {"lookup_clk": list(range(lookup)), "host_clk": list(range(lookup, chains))}
        check_chains(options.chains, design, chains, groups, setting(settings, "scan(sync_first_stage)", report), report)

    print(f"floorplan check of {options.level}: {'FAIL' if report.failed else 'PASS'}, {report.failed} items failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
