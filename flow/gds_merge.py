#!/usr/bin/env python3
"""GDS merge of a routed level."""

import argparse
import fnmatch
import re
import shutil
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


def say(message):
    print(f"gds: {message}", flush=True)


def fail(message):
    print(f"gds: ERROR {message}", flush=True)
    sys.exit(1)


def macro_names(lef_files):
    names = set()
    for lef in lef_files:
        names.update(re.findall(r"^\s*MACRO\s+(\S+)", Path(lef).read_text(), re.M))
    return names


def technology_copy(lyt, lyp, lef_files, work):
    """Copy the platform's technology and layer files, with the LEF files named by absolute paths."""
    work.mkdir(parents=True, exist_ok=True)
    tree = ElementTree.parse(lyt)
    root = tree.getroot()
    root.find("base-path").text = str(work)
    root.find("layer-properties_file").text = Path(lyp).name
    lefdef = root.find("reader-options/lefdef")
    for old in lefdef.findall("lef-files"):
        lefdef.remove(old)
    for lef in lef_files:
        entry = ElementTree.SubElement(lefdef, "lef-files")
        entry.text = str(Path(lef).resolve())
    copy = work / Path(lyt).name
    tree.write(copy, encoding="utf-8", xml_declaration=True)
    shutil.copy(lyp, work / Path(lyp).name)
    return copy


def def_via_count(def_file, lef_files):
    """Count the vias that the routed and special nets of a DEF place, and name those without a definition."""
    text = Path(def_file).read_text()
    defined = set(re.findall(r"^\s*-\s+(\S+)", section(text, "VIAS"), re.M))
    for lef in lef_files:
        defined.update(re.findall(r"^\s*VIA\s+(\S+)", Path(lef).read_text(), re.M))
    keywords = {"(", ")", "NEW", "RECT", "MASK", "VIRTUAL", "+", "DO"}
    count = 0
    undefined = set()
    for name in ("SPECIALNETS", "NETS"):
        for statement in section(text, name).split(";"):
            tokens = statement.split()
            for index in range(1, len(tokens)):
                token = tokens[index]
                if tokens[index - 1] != ")" or token in keywords or re.match(r"^-?\d", token):
                    continue
                if token not in defined:
                    undefined.add(token)
                columns, rows = 1, 1
                if index + 4 < len(tokens) and tokens[index + 1] == "DO":
                    columns, rows = int(tokens[index + 2]), int(tokens[index + 4])
                count += columns * rows
    return count, undefined


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def layout_via_count(top, macros):
    """Count the via instances placed in the top cell itself."""
    count = 0
    for instance in top.each_inst():
        if instance.cell.name not in macros:
            count += instance.size()
    return count


def same_content(first, second):
    """Compare two flat cells shape by shape on every layer."""
    first_layout, second_layout = first.layout(), second.layout()
    infos = {first_layout.get_info(index) for index in first_layout.layer_indexes()}
    infos |= {second_layout.get_info(index) for index in second_layout.layer_indexes()}
    for info in infos:
        regions = []
        for cell in (first, second):
            layout = cell.layout()
            index = layout.find_layer(info)
            region = db.Region()
            if index is not None:
                region = db.Region(cell.begin_shapes_rec(index))
            regions.append(region)
        if not (regions[0] ^ regions[1]).is_empty():
            return False
    return True


def merge_cell(target, source_cell, filled, block):
    """Copy a cell tree of another layout into target, reusing the cells that target already holds."""
    name = source_cell.name
    if name in filled:
        return filled[name]
    existing = target.cell(name)
    if existing is not None and not existing.is_empty():
        if source_cell.child_cells() == 0 and not same_content(existing, source_cell):
            # A via of the block's own that shares a name with one of the level
            # but not its shape is kept under the block's name.
            name = f"{block}_{name}"
            existing = None
        else:
            filled[source_cell.name] = existing.cell_index()
            return existing.cell_index()
    cell = existing if existing is not None else target.create_cell(name)
    source = source_cell.layout()
    for index in source.layer_indexes():
        shapes = source_cell.shapes(index)
        if not shapes.is_empty():
            cell.shapes(target.layer(source.get_info(index))).insert(shapes)
    for instance in source_cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = merge_cell(target, instance.cell, filled, block)
        cell.insert(array)
    filled[source_cell.name] = cell.cell_index()
    return cell.cell_index()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--cell-gds", action="append", default=[], help="GDS of the library cells")
    parser.add_argument("--block-gds", action="append", default=[], help="GDS of a hardened block")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--allow-empty", action="append", default=[], help="cells that may have no layout")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.lyt, arguments.lyp] + arguments.lef + arguments.cell_gds \
            + arguments.block_gds:
        if not Path(path).is_file():
            fail(f"no file {path}")

    # Load the technology with every LEF named in full
    work = Path(arguments.work)
    technology_file = technology_copy(arguments.lyt, arguments.lyp, arguments.lef, work)
    technology = db.Technology()
    technology.load(str(technology_file))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in arguments.lef]
    say(f"technology {technology_file}")

    # Read the routed DEF
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    say(f"read {arguments.def_file}, top cell {top.name}")

    # Empty the cells that the LEF views drew
    macros = macro_names(arguments.lef)
    used = {layout.cell(index).name for index in top.each_child_cell()}
    for name in used & macros:
        layout.cell(name).clear()

    # Count the vias before the cells are read in
    expected_vias, undefined = def_via_count(arguments.def_file, arguments.lef)
    if undefined:
        fail(f"vias without a definition in the LEF files or the DEF: {' '.join(sorted(undefined))}")
    found_vias = layout_via_count(top, macros)
    say(f"vias: {expected_vias} in the DEF, {found_vias} in the layout")
    if expected_vias == 0 or found_vias != expected_vias:
        fail(f"the layout has {found_vias} vias where the DEF places {expected_vias}")

    # Read the library cells
    for gds in arguments.cell_gds:
        layout.read(gds)
        say(f"read {gds}")

    # Read each hardened block, reusing the library cells
    for gds in arguments.block_gds:
        block_layout = db.Layout()
        block_layout.read(gds)
        if block_layout.dbu != layout.dbu:
            fail(f"{gds} has a database unit of {block_layout.dbu}, the level {layout.dbu}")
        block_top = block_layout.top_cell()
        holder = layout.cell(block_top.name)
        if holder is None or block_top.name not in used:
            fail(f"{top.name} places no {block_top.name} from {gds}")
        holder.clear()
        filled = {}
        for name in used:
            cell = layout.cell(name)
            if name != block_top.name and not cell.is_empty():
                filled[name] = cell.cell_index()
        merge_cell(layout, block_top, filled, block_top.name)
        placed = sum(instance.size() for instance in top.each_inst() if instance.cell.name == block_top.name)
        say(f"read {gds}: {block_top.name} placed {placed} times")

    # Check that every used cell has its layout
    empty = sorted(name for name in used & macros if layout.cell(name).is_empty())
    allowed = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in arguments.allow_empty)]
    missing = [name for name in empty if name not in allowed]
    for name in allowed:
        say(f"{name} has no layout in the kit and stays empty")
    if missing:
        fail(f"no layout for {' '.join(missing)}")

    # Write the top cell and what it uses
    out = Path(arguments.out)
    temporary = out.with_suffix(".tmp.gds")
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(str(temporary), save)
    temporary.replace(out)
    say(f"wrote {out}")


if __name__ == "__main__":
    main()
