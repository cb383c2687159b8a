"""Draw a placed level with its spare cell groups marked.

The picture is an SVG, turned into a PNG by the caller: the die (black
outline), the macros and partitions (blue), the placed cells as grey
shading by their share of each 4 um bin, every spare group as a square at
its cells' centre, and the reach of each group as a circle. A group with
registers is red; on a level with a register region its circle is the
register reach, drawn darker. A group of gates alone is orange, with the
reach as a faint circle. It has no text, so that it needs no font. It
reads the placed DEF, the LEFs that size its cells and the level's
settings for the reaches.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from floorplan_check import SPARE_NAME, read_lef, read_settings  # noqa: E402

BIN_UM = 4.0
MARK_UM = 6.0


def read_placed(path, masters):
    """Die and placed components of a DEF, without its wiring."""
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        raise SystemExit(f"spare picture: {path} has no COMPONENTS section")
    components = []
    for statement in body.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1].replace("\\", ""), words[2]
        if master not in masters:
            raise SystemExit(f"spare picture: {name} has master {master}, which no LEF given defines")
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = float(words[index + 2]) / scale, float(words[index + 3]) / scale
                size = masters[master]
                width, height = size["width"], size["height"]
                if words[index + 5] in ("W", "E", "FW", "FE"):
                    width, height = height, width
                components.append({"name": name, "master": master, "class": size["class"],
                                   "box": (x, y, x + width, y + height)})
                break
    return die, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", required=True, help="the level's layout settings, for the spares' reach")
    parser.add_argument("--title", required=True)
    parser.add_argument("--svg", required=True)
    options = parser.parse_args()
    for path in [options.def_file, options.settings] + options.lef:
        if not Path(path).is_file():
            print(f"spare picture: {path} is missing")
            return 1

    settings = read_settings(options.settings)
    reach = settings.get("spares(reach)")
    if reach is None:
        print(f"spare picture: no spares(reach) in {options.settings}")
        return 1
    reach = float(reach)
    register_reach = reach
    if settings.get("spares(register_region)"):
        if "spares(register_reach)" not in settings:
            print(f"spare picture: no spares(register_reach) in {options.settings}")
            return 1
        register_reach = float(settings["spares(register_reach)"])
    _, masters, _, _ = read_lef(options.lef)
    die, components = read_placed(options.def_file, masters)
    width, height = die[2] - die[0], die[3] - die[1]
    scale = 1600.0 / max(width, height)
    pad = 40.0

    def px(x):
        return (x - die[0]) * scale + pad

    def py(y):
        return (die[3] - y) * scale + pad

    groups = defaultdict(list)
    with_registers = set()
    cells = defaultdict(float)
    blocks = []
    for component in components:
        box = component["box"]
        match = SPARE_NAME.match(component["name"])
        if match:
            groups[int(match.group(1))].append(box)
            if re.match(r"S?DF", component["master"]):
                with_registers.add(int(match.group(1)))
        elif component["class"].startswith("BLOCK"):
            blocks.append(component)
        elif component["class"].startswith("CORE") and not re.match(r"^(TAPCELL|FILLER|DECAP)", component["master"]):
            key = (int((box[0] - die[0]) // BIN_UM), int((box[1] - die[1]) // BIN_UM))
            cells[key] += (box[2] - box[0]) * (box[3] - box[1])
    if not groups:
        print(f"spare picture: no spare cells in {options.def_file}")
        return 1

    out = []
    total_w, total_h = width * scale + 2 * pad, height * scale + 2 * pad
    out.append(f'<svg xmlns="http://www.w3.org/2000/svg" width="{total_w:.0f}" height="{total_h:.0f}">')
    out.append(f'<rect x="0" y="0" width="{total_w:.0f}" height="{total_h:.0f}" fill="white"/>')
    out.append(f'<rect x="{pad}" y="{pad}" width="{width * scale:.1f}" height="{height * scale:.1f}" '
               'fill="#f4f4f4" stroke="black" stroke-width="2"/>')
    for (bx, by), area in cells.items():
        share = min(1.0, area / (BIN_UM * BIN_UM))
        shade = int(235 - 150 * share)
        x0, y0 = die[0] + bx * BIN_UM, die[1] + by * BIN_UM
        out.append(f'<rect x="{px(x0):.1f}" y="{py(y0 + BIN_UM):.1f}" width="{BIN_UM * scale:.1f}" '
                   f'height="{BIN_UM * scale:.1f}" fill="rgb({shade},{shade},{shade})"/>')
    for block in blocks:
        x0, y0, x1, y1 = block["box"]
        out.append(f'<rect x="{px(x0):.1f}" y="{py(y1):.1f}" width="{(x1 - x0) * scale:.1f}" '
                   f'height="{(y1 - y0) * scale:.1f}" fill="#c8d8f0" stroke="#3060a0" stroke-width="1"/>')
    for index in sorted(groups):
        boxes = groups[index]
        cx = sum((b[0] + b[2]) / 2 for b in boxes) / len(boxes)
        cy = sum((b[1] + b[3]) / 2 for b in boxes) / len(boxes)
        if index in with_registers and register_reach != reach:
            out.append(f'<circle cx="{px(cx):.1f}" cy="{py(cy):.1f}" r="{register_reach * scale:.1f}" fill="none" '
                       'stroke="#b00000" stroke-width="2" stroke-opacity="0.8"/>')
        else:
            out.append(f'<circle cx="{px(cx):.1f}" cy="{py(cy):.1f}" r="{reach * scale:.1f}" fill="none" '
                       'stroke="#e06060" stroke-width="1" stroke-opacity="0.5"/>')
    for index in sorted(groups):
        boxes = groups[index]
        cx = sum((b[0] + b[2]) / 2 for b in boxes) / len(boxes)
        cy = sum((b[1] + b[3]) / 2 for b in boxes) / len(boxes)
        half = MARK_UM / 2
        out.append(f'<rect x="{px(cx - half):.1f}" y="{py(cy + half):.1f}" width="{MARK_UM * scale:.1f}" '
                   f'height="{MARK_UM * scale:.1f}" fill="{"#d00000" if index in with_registers else "#f0a000"}" '
                   'stroke="black" stroke-width="1"/>')
    count = sum(len(boxes) for boxes in groups.values())
    out.append(f"<title>{options.title}: {len(groups)} spare groups ({count} cells)</title>")
    out.append("</svg>")
    Path(options.svg).write_text("\n".join(out) + "\n")
    print(f"spare picture: {len(groups)} groups, {count} cells, written to {options.svg}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
