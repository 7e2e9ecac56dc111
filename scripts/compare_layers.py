#!/usr/bin/env python3
# ============================================================================
# compare_layers.py : layer-by-layer change list of two GDS layouts
# ============================================================================
"""Flattens the top cell of two GDS files and lists, for every GDS layer and
datatype found in either, the polygons and text labels added and removed.
Polygons are compared by their merged geometry (tiled boolean XOR), so a
shape written twice, split differently or carrying another cell name is no
change, and neither are header dates. Layer names come from the PDK's
KLayout files. Exits 2 on a file, cell or layer that cannot be read or
named, 1 when --metal-only is given and a base layer changed, and 1 when
--allowed is given and a layer outside that list changed, its pin and label
layers included. --plant LAYER adds a shape on that layer to the changed
layout in memory, to see the check fail."""

import argparse
import os
import re
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

THREADS = 4
TILE_UM = 40.0

METAL = re.compile(r"^M\d+$")
VIA = re.compile(r"^V\d+$")
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
LAYER_NUMBER = re.compile(r"(\d+)/(\d+)")
NUMBER_PREFIX = re.compile(r"^\s*\d+\s*/\s*\d+\s+")
MAP_ENTRY = re.compile(r"'([^':;]+?)\s*:\s*(\d+)/(\d+)'")

COLUMNS = ["layer", "gds", "group", "mask", "added", "removed", "added_um2", "removed_um2", "changed"]


class CompareError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------
class LayerName:
    def __init__(self, base, purpose):
        self.base = base.replace(" ", "_")
        self.purpose = purpose.lower()

    @property
    def label(self):
        return self.base if self.purpose == "drawing" else f"{self.base}.{self.purpose}"

    @property
    def group(self):
        if METAL.match(self.base):
            return "metal"
        if VIA.match(self.base):
            return "via"
        return "base"

    @property
    def is_mask(self):
        return self.group != "base" and self.purpose == "drawing"


def split_purpose(name, separator):
    words = name.rsplit(separator, 1)
    if len(words) == 2 and words[1].lower() in PURPOSES:
        return LayerName(words[0], words[1])
    return LayerName(name, "drawing")


def names_from_lyp(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        number = LAYER_NUMBER.match(source or "")
        if name and number:
            name = NUMBER_PREFIX.sub("", name).strip()
            names.setdefault((int(number[1]), int(number[2])), split_purpose(name, " "))
    return names


def names_from_map(path):
    """Plain layer map, one 'NAME : layer/datatype' or 'NAME layer datatype' a line."""
    names = {}
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = re.match(r"^(\S+)\s*(?::\s*|\s+)(\d+)(?:/|\s+)(\d+)$", line)
        if not words:
            raise CompareError(f"{path}: unreadable layer map line '{line}'")
        names.setdefault((int(words[2]), int(words[3])), split_purpose(words[1], "."))
    return names


def resolve_tech_file(text, lyt):
    candidate = Path(text)
    if candidate.is_absolute():
        return candidate if candidate.is_file() else None
    for folder in [lyt.parent, *lyt.parent.parents]:
        if (folder / candidate).is_file():
            return folder / candidate
    return None


def probe_def(tech, lefs, body, folder):
    """Layers that the LEF/DEF reader of the tech numbers by itself, for one DEF section."""
    options = tech.load_layout_options
    config = options.lefdef_config.dup()
    config.lef_files = [str(lef) for lef in lefs]
    options.lefdef_config = config
    units = round(1.0 / config.dbu)
    probe = Path(folder) / "probe.def"
    probe.write_text(f"VERSION 5.8 ;\nDESIGN probe ;\nUNITS DISTANCE MICRONS {units} ;\n"
                     f"DIEAREA ( 0 0 ) ( {10 * units} {10 * units} ) ;\n{body}END DESIGN\n")
    layout = db.Layout()
    layout.read(str(probe), options)
    return {(info.layer, info.datatype): info.name
            for info in map(layout.get_info, layout.layer_indexes()) if info.name}


def names_from_lyt(path):
    names = {}
    text = Path(path).read_text()
    lefdef = ElementTree.fromstring(text).find("reader-options/lefdef")
    if lefdef is None:
        return names
    for name, layer, datatype in MAP_ENTRY.findall(lefdef.findtext("layer-map") or ""):
        names.setdefault((int(layer), int(datatype)), split_purpose(name.strip(), "."))

    # The flow's stream-out gives placement blockages and regions a layer
    # number of the reader's own choosing, which depends on the LEF layers and
    # on which of the two the DEF holds, so the same reader is asked on small
    # DEFs and a number that can mean either carries both names.
    lefs = []
    for entry in lefdef.findall("lef-files"):
        lef = resolve_tech_file(entry.text.strip(), Path(path))
        if lef is None:
            raise CompareError(f"{path}: LEF file {entry.text.strip()} not found")
        lefs.append(lef)
    sections = []
    if (lefdef.findtext("produce-regions") or "").strip() == "true":
        sections.append("REGIONS 1 ;\n- probe ( 0 0 ) ( 100 100 ) + TYPE FENCE ;\nEND REGIONS\n")
    if (lefdef.findtext("produce-placement-blockages") or "").strip() == "true":
        sections.append("BLOCKAGES 1 ;\n- PLACEMENT RECT ( 0 0 ) ( 100 100 ) ;\nEND BLOCKAGES\n")
    if len(sections) > 1:
        sections.append("".join(sections))
    tech = db.Technology()
    tech.load(str(path))
    probed = {}
    with tempfile.TemporaryDirectory() as folder:
        for body in sections:
            for key, name in probe_def(tech, lefs, body, folder).items():
                probed.setdefault(key, set()).add(name)
    for key, found in probed.items():
        names.setdefault(key, LayerName("|".join(sorted(found)), "drawing"))
    return names


def read_names(files):
    names = {}
    for path in files:
        if not path.is_file():
            raise CompareError(f"layer file {path} not found")
        try:
            if path.suffix == ".lyp":
                found = names_from_lyp(path)
            elif path.suffix == ".lyt":
                found = names_from_lyt(path)
            else:
                found = names_from_map(path)
        except (ElementTree.ParseError, RuntimeError, OSError) as error:
            raise CompareError(f"layer file {path}: {error}")
        for key, name in found.items():
            names.setdefault(key, name)
    return names


def default_layer_files(platform):
    if platform is None:
        raise CompareError("no PDK folder: set PLATFORM_DIR or FLOW_HOME, or give --platform or --layers")
    files = sorted(Path(platform, "KLayout").glob("*.lyp")) + sorted(Path(platform, "KLayout").glob("*.lyt"))
    if not files:
        raise CompareError(f"no KLayout .lyp or .lyt file under {platform}/KLayout")
    return files


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def load(path, top):
    if not path.is_file():
        raise CompareError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"{path}: cannot read: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise CompareError(f"{path}: no cell {top}")
    return layout, cell


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in map(layout.get_info, layout.layer_indexes())}


def texts(layout, cell, key):
    found = Counter()
    index = layout.layer(*key)
    members = [layout.cell(member).shapes(index) for member in [cell.cell_index(), *cell.called_cells()]]
    if all(next(iter(shapes.each(db.Shapes.STexts)), None) is None for shapes in members):
        return found
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y, text.trans.rot, text.trans.is_mirror())] += 1
        shapes.next()
    return found


def plant(layout, names, label):
    """A 1 um square on the named drawing layer, at the middle of the top cell."""
    keys = [key for key, name in names.items() if name.label == label]
    if not keys:
        raise CompareError(f"no layer {label} to plant a shape on")
    box = layout[1].bbox().center()
    size = round(1.0 / layout[0].dbu)
    layout[1].shapes(layout[0].layer(*keys[0])).insert(db.Box(box.x, box.y, box.x + size, box.y + size))


# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------
def polygon_changes(base, changed, keys):
    """Merged added and removed polygons of every layer, flat and tiled."""
    processor = db.TilingProcessor()
    processor.dbu = base[0].dbu
    processor.threads = THREADS
    processor.tile_size(TILE_UM, TILE_UM)
    results = []
    script = []
    for index, key in enumerate(keys):
        added, removed = db.Region(), db.Region()
        processor.input(f"b{index}", base[1].begin_shapes_rec(base[0].layer(*key)))
        processor.input(f"c{index}", changed[1].begin_shapes_rec(changed[0].layer(*key)))
        processor.output(f"a{index}", added)
        processor.output(f"r{index}", removed)
        script.append(f"_output(a{index}, c{index} - b{index}); _output(r{index}, b{index} - c{index})")
        results.append((added, removed))
    processor.queue("; ".join(script))
    processor.execute("layer compare")
    return [(added.merged(), removed.merged()) for added, removed in results]


def compare(base, changed, names):
    if abs(base[0].dbu - changed[0].dbu) > 1e-12:
        raise CompareError(f"database units differ ({base[0].dbu} and {changed[0].dbu} um)")
    keys = layer_keys(base[0]) | layer_keys(changed[0])
    keys |= {key for key, name in names.items() if name.is_mask}
    keys = sorted(keys)
    area_scale = base[0].dbu ** 2

    rows = []
    for key, (added, removed) in zip(keys, polygon_changes(base, changed, keys)):
        base_texts, changed_texts = texts(*base, key), texts(*changed, key)
        texts_added = sum((changed_texts - base_texts).values())
        texts_removed = sum((base_texts - changed_texts).values())
        name = names.get(key)
        row = {
            "layer": name.label if name else f"unnamed_{key[0]}_{key[1]}",
            "gds": f"{key[0]}/{key[1]}",
            "group": name.group if name else "base",
            "mask": "yes" if name and name.is_mask else "no",
            "added": added.count() + texts_added,
            "removed": removed.count() + texts_removed,
            "added_um2": added.area() * area_scale,
            "removed_um2": removed.area() * area_scale,
        }
        row["changed"] = "yes" if row["added"] or row["removed"] else "no"
        rows.append(row)

    order = {"metal": 0, "via": 0, "base": 1}
    rows.sort(key=lambda row: (order[row["group"]], row["mask"] != "yes",
                               [int(part) for part in row["gds"].split("/")]))
    return rows


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table(rows):
    cells = [COLUMNS] + [[row[column] if not isinstance(row[column], float) else f"{row[column]:.4f}"
                          for column in COLUMNS] for row in rows]
    cells = [[str(cell) for cell in line] for line in cells]
    widths = [max(len(line[index]) for line in cells) for index in range(len(COLUMNS))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in cells]


def summary(rows):
    def listed(selected):
        return " ".join(row["layer"] for row in selected) or "none"

    masks_changed = [row for row in rows if row["mask"] == "yes" and row["changed"] == "yes"]
    masks_unchanged = [row for row in rows if row["mask"] == "yes" and row["changed"] == "no"]
    marks_changed = [row for row in rows if row["group"] != "base" and row["mask"] == "no" and row["changed"] == "yes"]
    base_changed = [row for row in rows if row["group"] == "base" and row["changed"] == "yes"]

    # One mask per changed metal or via layer. M1 to M3 of a real 7 nm process
    # would take several masks each (multiple patterning), but the PDK draws
    # each on one GDS layer, so each counts once here.
    return [
        f"metal and via layers changed: {listed(masks_changed)}",
        f"masks to re-cut: {len(masks_changed)}",
        f"metal and via pin or label layers changed: {listed(marks_changed)}",
        f"base layers changed: {listed(base_changed)}",
        f"metal and via layers unchanged: {listed(masks_unchanged)}",
    ], bool(base_changed)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, type=Path)
    parser.add_argument("--changed", required=True, type=Path)
    parser.add_argument("--top", default="emuwren_ord")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--layers", type=Path, action="append",
                        help="layer file (.lyp, .lyt or a NAME : layer/datatype map), repeatable")
    parser.add_argument("--platform", type=Path,
                        default=os.environ.get("PLATFORM_DIR") or (
                            os.environ.get("FLOW_HOME") and Path(os.environ["FLOW_HOME"], "platforms", "asap7")))
    parser.add_argument("--metal-only", action="store_true")
    parser.add_argument("--allowed", nargs="+", metavar="LAYER", help="the only layers that may change")
    parser.add_argument("--plant", metavar="LAYER", help="add a shape on this drawing layer to the changed layout")
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        names = read_names(arguments.layers or default_layer_files(arguments.platform))
        base = load(arguments.base, arguments.top)
        changed = load(arguments.changed, arguments.top)
        if arguments.plant:
            plant(changed, names, arguments.plant)
        rows = compare(base, changed, names)
    except CompareError as error:
        print(f"compare_layers: {error}", file=sys.stderr)
        return 2

    lines, base_changed = summary(rows)
    unnamed = [row["gds"] for row in rows if row["layer"].startswith("unnamed_")]
    if unnamed:
        lines.append(f"layers without a name in the layer files: {' '.join(unnamed)}")
    if arguments.metal_only:
        lines.append(f"metal-only change: {'FAIL' if base_changed or unnamed else 'PASS'}")
    outside = []
    if arguments.allowed:
        outside = [row["layer"] for row in rows if row["changed"] == "yes"
                   and row["layer"].split(".")[0] not in arguments.allowed]
        lines.append(f"layers outside {' '.join(arguments.allowed)} changed: {' '.join(outside) or 'none'}")
        lines.append(f"change within {' '.join(arguments.allowed)}: {'FAIL' if outside or unnamed else 'PASS'}")

    header = [f"base:    {arguments.base}", f"changed: {arguments.changed}", f"top:     {arguments.top}", ""]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(header + table(rows) + [""] + lines) + "\n")
    print("\n".join(lines))
    print(f"compare_layers: {len(rows)} layers in {time.monotonic() - start:.0f} s, report {arguments.out}")

    if unnamed:
        print(f"compare_layers: no name for layer {' '.join(unnamed)}", file=sys.stderr)
        return 2
    if arguments.metal_only and base_changed or outside:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
