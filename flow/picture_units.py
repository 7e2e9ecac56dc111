#!/usr/bin/env python3
# ============================================================================
# picture_units.py : placement picture of a DEF, coloured by unit
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay
import numpy as np

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------
# legend order
GROUPS = [
    ("port0",      "ingress port 0 (g_port[0])",      0x1D3C8F),
    ("port1",      "ingress port 1 (g_port[1])",      0x7FA8F5),
    ("port2",      "ingress port 2 (g_port[2])",      0x0E7C7B),
    ("port3",      "ingress port 3 (g_port[3])",      0xB3C7FF),
    ("arbiter",    "ingress arbiter (u_arbiter)",     0x9467BD),
    ("config",     "configuration (u_config)",        0x8C8C00),
    ("rob",        "reorder buffer (u_rob)",          0xFF7F0E),
    ("banks",      "bank logic (u_rob.g_bank)",       0xD4B000),
    ("window",     "window (u_window)",               0x2CA02C),
    ("visibility", "visibility (u_visibility)",       0xE377C2),
    ("egress",     "egress (u_egress)",               0xD62728),
    ("switch",     "clock switch, clock pin buffers", 0x000000),
    ("tree",       "clock tree (clkbuf)",             0x17BECF),
    ("repair",     "repair (hold, rebuffer, remap)",  0xA8A8A8),
    ("io",         "port buffers (input, output)",    0x8C564B),
    ("other",      "top level, core reset, scan",     0x505050),
    ("tap",        "tap and end cells",               0xE4E4E4),
    ("gates",      "clock gates (ICG)",               0xFF0000),
    ("spare",      "spare cells",                     0xFF00FF),
    ("revision",   "revision cells (METAL_REV)",      0x00E5FF),
    ("used",       "spares used by a change",         0x00A000),
]

UNIT_RULES = [
    (r"^spare_", "spare"),
    (r"^u_config\.g_revision\[\d\]\.", "revision"),
    (r"^g_port\[(\d+)\]\.", lambda match: "port" + match.group(1)),
    (r"^u_arbiter\.", "arbiter"),
    (r"^u_config\.", "config"),
    (r"^u_rob\.g_bank\[\d+\]\.", "banks"),
    (r"^u_rob\.", "rob"),
    (r"^u_window\.", "window"),
    (r"^u_visibility\.", "visibility"),
    (r"^u_egress\.", "egress"),
    (r"^(u_clock_switch\.|pclk_g\d_buffer$|scan_clk_buffer$)", "switch"),
    (r"^clkbuf_", "tree"),
    (r"^(hold|rebuffer|remap|load_slew)\d+$", "repair"),
    (r"^(input|output)\d+$", "io"),
    (r"^(_\d+_$|u_core_reset\.|scan_out_buffer_)", "other"),
]
UNIT_RULES = [(re.compile(pattern), group) for pattern, group in UNIT_RULES]

FILL_MASTER = re.compile(r"^(FILLER|DECAP)")
TAP_MASTER = re.compile(r"^TAPCELL")

# pin colour by bus
PIN_RULES = [
    (r"^rp(\d)_", lambda match: "port" + match.group(1)),
    (r"^(rel|ack)\d_", "egress"),
    (r"^cfg_", "config"),
    (r"^scan_(in|out)\[", "other"),
    (r".", "switch"),
]
PIN_RULES = [(re.compile(pattern), group) for pattern, group in PIN_RULES]

PIN_LABEL = [
    (r"^(rp\d|rel\d|ack\d)_.*", r"\1"),
    (r"^scan_(in|out)\[.*", "scan_in, scan_out"),
    (r"^(cfg_self_id)\[.*", r"\1"),
    (r".*", "clocks, resets, test"),
]
PIN_LABEL = [(re.compile(pattern), label) for pattern, label in PIN_LABEL]

MACRO_FILL = 0xFBF1C8
DIMMED = 0xDCDCDC
MACRO_FRAME = 0x6B5500
BLOCKAGE = 0xBDBDBD
INK = 0x000000
CORE_FRAME = 0x808080

# ----------------------------------------------------------------------------
# Sizes in the picture (um)
# ----------------------------------------------------------------------------
PIN_LENGTH = 1.6
PIN_WIDTH = 0.3
TITLE_HEIGHT = 3.6
LABEL_HEIGHT = 2.6
LEGEND_HEIGHT = 2.2
MACRO_TEXT_HEIGHT = 2.4
LEGEND_COLUMNS = 4
LEGEND_PITCH = 5.0
GAP = 2.2
HIGHLIGHT_MARGIN = 0.8


def classify(rules, name, default=None):
    for pattern, group in rules:
        match = pattern.search(name)
        if match:
            return group(match) if callable(group) else group
    return default


def pin_label(name):
    for pattern, text in PIN_LABEL:
        match = pattern.fullmatch(name)
        if match:
            return match.expand(text)
    return name


def fail(message):
    print(f"picture_units: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------
def read_lefs(paths):
    sizes, sites, blocks = {}, {}, set()
    for path in paths:
        text = Path(path).read_text()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text,
                                           re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                target = sizes if kind == "MACRO" else sites
                target[name] = (float(size.group(1)), float(size.group(2)))
            if kind == "MACRO" and re.search(r"CLASS\s+BLOCK", body):
                blocks.add(name)
    return sizes, sites, blocks


def statements(lines):
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
    if words:
        yield words


def location(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return float(words[index + 2]), float(words[index + 3]), words[index + 5]
    return None


def read_def(path):
    design = {"components": [], "pins": [], "blockages": [], "rows": []}
    section, body, declared = None, [], {}
    with open(path) as handle:
        for line in handle:
            head = line.split(None, 1)[0] if line.strip() else ""
            if section:
                if head == "END" and line.split()[1] == section:
                    design[section] = body
                    section, body = None, []
                else:
                    body.append(line)
                continue
            if head in ("COMPONENTS", "PINS", "BLOCKAGES"):
                section = head
                declared[head] = int(line.split()[1])
            elif head == "UNITS":
                design["units"] = float(line.split()[3])
            elif head == "DESIGN":
                design["name"] = line.split()[1]
            elif head == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif head == "ROW":
                words = line.split()
                design["rows"].append((words[2], float(words[3]), float(words[4]),
                                       int(words[7]), float(words[11])))
            elif head in ("SPECIALNETS", "NETS"):
                break
    if section:
        fail(f"{path} ends inside its {section} section")

    for key in ("name", "units", "die"):
        if key not in design:
            fail(f"{path} has no {key.upper()}")
    for key in ("COMPONENTS", "PINS"):
        if key not in declared:
            fail(f"{path} has no {key} section")

    scale = design["units"]
    components = []
    for words in statements(design.pop("COMPONENTS", [])):
        if words[0] != "-":
            fail(f"unparsed component: {' '.join(words[:6])}")
        place = location(words)
        if place is None:
            fail(f"component {words[1]} is not placed")
        components.append((words[1].replace("\\", ""), words[2],
                           place[0] / scale, place[1] / scale, place[2]))
    if len(components) != declared["COMPONENTS"]:
        fail(f"read {len(components)} components, the DEF declares {declared['COMPONENTS']}")

    pins = []
    for words in statements(design.pop("PINS", [])):
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        place = location(words)
        if place is None:
            fail(f"pin {words[1]} is not placed")
        if use not in ("POWER", "GROUND"):
            pins.append((words[1].replace("\\", ""), place[0] / scale, place[1] / scale))
    if not pins:
        fail(f"{path} has no signal pins")

    blockages = []
    for words in statements(design.pop("BLOCKAGES", [])):
        if words[1] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words:
            numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
            blockages.append(numbers[:4])

    design.update(components=components, pins=pins, blockages=blockages,
                  die=[value / scale for value in design["die"]])
    return design


# ----------------------------------------------------------------------------
# Drawing helpers
# ----------------------------------------------------------------------------
class CellMap:
    # Cells are painted into a grid of sites and rows and averaged over blocks
    # of sites, so that each unit shows in proportion to its area. Drawn as
    # shapes, cells a pixel or two wide hid their neighbours on the layers
    # below.
    def __init__(self, die, site, colours):
        self.left, self.bottom = die[0], die[1]
        self.step_x, self.step_y = site
        self.block = max(1, round(self.step_y / self.step_x))
        columns = -(-round((die[2] - die[0]) / self.step_x) // self.block) * self.block
        rows = round((die[3] - die[1]) / self.step_y)
        self.owner = np.zeros((rows, columns), np.uint8)
        self.palette = np.array([[1.0, 1.0, 1.0]] + [[(colour >> shift & 0xFF) / 255 for shift in (16, 8, 0)]
                                                       for colour in colours], np.float32)

    def add(self, index, left, bottom, right, top):
        columns = [round((value - self.left) / self.step_x) for value in (left, right)]
        rows = [round((value - self.bottom) / self.step_y) for value in (bottom, top)]
        self.owner[rows[0]:rows[1], columns[0]:columns[1]] = index + 1

    def image(self):
        rows, columns = self.owner.shape
        rgb = self.palette[self.owner].reshape(rows, columns // self.block, self.block, 3).mean(axis=2)
        width, height = columns // self.block, rows
        channels = [rgb[:, :, channel].ravel().tolist() for channel in range(3)]
        image = lay.Image(width, height, db.DCplxTrans(), *channels)
        pixel_x, pixel_y = self.block * self.step_x, self.step_y
        image.matrix = db.Matrix3d(pixel_x, 0, self.left + width * pixel_x / 2,
                                   0, pixel_y, self.bottom + height * pixel_y / 2, 0, 0, 1)
        return image


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.images = []
        self.generator = db.TextGenerator.default_generator()

    def layer(self, colour, pattern=0):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((len(self.layers) + 1, colour, pattern))
        return index

    def box(self, layer, left, bottom, right, top):
        self.top.shapes(layer).insert(db.DBox(left, bottom, right, top))

    def frame(self, layer, left, bottom, right, top, width):
        outer = db.Region(db.DBox(left, bottom, right, top).to_itype(self.layout.dbu))
        inner = db.Region(db.DBox(left + width, bottom + width, right - width, top - width)
                          .to_itype(self.layout.dbu))
        self.top.shapes(layer).insert(outer - inner)

    def text_size(self, text, height):
        return len(text) * self.generator.dwidth() * height / self.generator.dheight(), height

    def text(self, layer, text, x, y, height, align="left", vertical=False):
        region = self.generator.text(text, self.layout.dbu, height / self.generator.dheight())
        width = self.text_size(text, height)[0]
        shift = {"left": 0.0, "centre": -width / 2, "right": -width}[align]
        if vertical:
            move = db.DCplxTrans(1.0, 90, False, x + height / 2, y + shift)
        else:
            move = db.DCplxTrans(1.0, 0, False, x + shift, y - height / 2)
        self.top.shapes(layer).insert(region.transformed(move.to_itrans(self.layout.dbu)))

    def save(self, path, width_px):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, colour, pattern in self.layers:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0"
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = pattern
            view.insert_layer(view.end_layers(), node)
        for image in self.images:
            view.insert_image(image)
        extent = self.top.dbbox().enlarged(3.0, 3.0)
        height_px = round(width_px * extent.height() / extent.width())
        view.save_image_with_options(str(path), width_px, height_px, 0, 3, 0, extent, False)


def spread(items, gap):
    items.sort(key=lambda item: item[0])
    placed, end = [], None
    for centre, size, payload in items:
        if end is not None and centre - size / 2 < end + gap:
            centre = end + gap + size / 2
        placed.append((centre, payload))
        end = centre + size / 2
    return placed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2000)
    parser.add_argument("--dim", action="store_true", help="grey out every group that is not highlighted")
    parser.add_argument("--highlight", nargs="*", default=[],
                        help="groups drawn framed, with every other cell grey")
    parser.add_argument("--used", help="change list whose spare rows name the spares drawn as used")
    args = parser.parse_args()
    used = set()
    if args.used:
        for line in Path(args.used).read_text().splitlines()[1:]:
            fields = line.split("\t")
            if len(fields) != 7:
                fail(f"{args.used}: line not understood: {line}")
            if fields[0] == "spare":
                used.add(fields[2])
        if not used:
            fail(f"{args.used}: no spare rows")
    unknown = set(args.highlight) - {key for key, _, _ in GROUPS}
    if unknown:
        fail(f"no group {sorted(unknown)}")

    sizes, sites, blocks = read_lefs(args.lef)
    design = read_def(args.def_file)
    die_left, die_bottom, die_right, die_top = design["die"]
    picture = Picture()

    # layers, bottom to top
    blockage_layer = picture.layer(BLOCKAGE, pattern=5)
    unit_layers = {key: picture.layer(colour) for key, _, colour in GROUPS}
    macro_layer = picture.layer(MACRO_FILL)
    macro_frame_layer = picture.layer(MACRO_FRAME)
    core_layer = picture.layer(CORE_FRAME)
    die_layer = picture.layer(INK)
    pin_layers = {key: picture.layer(colour) for key, _, colour in GROUPS}
    ink_layer = picture.layer(INK)

    # cells and macros
    counts = {key: 0 for key, _, _ in GROUPS}
    order = [key for key, _, _ in GROUPS]
    row_site = {site for site, *_ in design["rows"]}
    if len(row_site) != 1 or row_site & sites.keys() != row_site:
        fail(f"rows of one known site expected, found {sorted(row_site)}")
    site = sites[row_site.pop()]
    colours = [colour if not args.dim or key in args.highlight else DIMMED for key, _, colour in GROUPS]
    cell_map = CellMap(design["die"], site, colours)
    framed = []
    unmatched = {}
    macros = []
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if FILL_MASTER.match(master):
            continue
        if master in blocks:
            macros.append((name, master, x, y, width, height))
            continue
        if TAP_MASTER.match(master):
            group = "tap"
        elif name in used:
            group = "used"
        elif master.startswith("ICG") and not name.startswith("u_clock_switch."):
            group = "gates"
        else:
            group = classify(UNIT_RULES, name)
            if group is None:
                group = "other"
                prefix = re.sub(r"\d+", "N", re.split(r"[./]", name)[0])
                unmatched[prefix] = unmatched.get(prefix, 0) + 1
        counts[group] += 1
        cell_map.add(order.index(group), x, y, x + width, y + height)
        if group in args.highlight:
            framed.append((group, x, y, x + width, y + height))
    if not macros:
        fail("no macros in the DEF")
    picture.images.append(cell_map.image())

    for left, bottom, right, top in design["blockages"]:
        picture.box(blockage_layer, left, bottom, right, top)

    # highlighted cells get a frame that stays visible at the picture's scale
    for group, left, bottom, right, top in framed:
        picture.frame(pin_layers[group], left - HIGHLIGHT_MARGIN, bottom - HIGHLIGHT_MARGIN,
                      right + HIGHLIGHT_MARGIN, top + HIGHLIGHT_MARGIN, 0.25)

    for name, master, x, y, width, height in macros:
        picture.box(macro_layer, x, y, x + width, y + height)
        picture.frame(macro_frame_layer, x, y, x + width, y + height, 0.3)
        bank = re.search(r"g_bank\[(\d+)\]\.u_bank\.u_(\w+)\.", name)
        shape = re.search(r"(\d+x\d+)", master)
        label = f"bank {bank.group(1)} {bank.group(2)}" if bank else name
        if shape:
            label += f"  {shape.group(1)}"
        picture.text(ink_layer, label.upper(), x + width / 2 - MACRO_TEXT_HEIGHT / 2,
                     y + height / 2, MACRO_TEXT_HEIGHT, align="centre", vertical=True)

    # outlines
    rows = design["rows"]
    scale = design["units"]
    core = (min(row[1] for row in rows) / scale, min(row[2] for row in rows) / scale,
            max(row[1] + row[3] * row[4] for row in rows) / scale, max(row[2] for row in rows) / scale + site[1])
    picture.frame(core_layer, *core, 0.25)
    picture.frame(die_layer, die_left, die_bottom, die_right, die_top, 0.4)

    # pins and their labels
    spans = {}
    for name, x, y in design["pins"]:
        distance = {"W": x - die_left, "E": die_right - x, "S": y - die_bottom, "N": die_top - y}
        side = min(distance, key=distance.get)
        layer = pin_layers[classify(PIN_RULES, name)]
        half = PIN_WIDTH / 2
        if side == "W":
            picture.box(layer, die_left - PIN_LENGTH, y - half, die_left, y + half)
        elif side == "E":
            picture.box(layer, die_right, y - half, die_right + PIN_LENGTH, y + half)
        elif side == "S":
            picture.box(layer, x - half, die_bottom - PIN_LENGTH, x + half, die_bottom)
        else:
            picture.box(layer, x - half, die_top, x + half, die_top + PIN_LENGTH)
        label = pin_label(name)
        along = y if side in ("W", "E") else x
        low, high = spans.get((side, label), (along, along))
        spans[(side, label)] = (min(low, along), max(high, along))

    for side in "WESN":
        labels = [(label, low, high) for (edge, label), (low, high) in spans.items() if edge == side]
        if side in "WE":
            items = [((low + high) / 2, LABEL_HEIGHT, label) for label, low, high in labels]
            for centre, label in spread(items, 0.6):
                if side == "W":
                    picture.text(ink_layer, label.upper(), die_left - PIN_LENGTH - GAP, centre,
                                 LABEL_HEIGHT, align="right")
                else:
                    picture.text(ink_layer, label.upper(), die_right + PIN_LENGTH + GAP, centre,
                                 LABEL_HEIGHT)
        else:
            # a bus spread over most of the edge is labelled at its west end
            items = []
            for label, low, high in labels:
                width = picture.text_size(label.upper(), LABEL_HEIGHT)[0]
                centre = low + width / 2 if high - low > (die_right - die_left) / 3 else (low + high) / 2
                items.append((centre, width, label))
            for centre, label in spread(items, 3.0):
                y = (die_bottom - PIN_LENGTH - GAP - LABEL_HEIGHT / 2 if side == "S"
                     else die_top + PIN_LENGTH + GAP + LABEL_HEIGHT / 2)
                picture.text(ink_layer, label.upper(), centre, y, LABEL_HEIGHT, align="centre")

    # title
    what = ("placement by unit, " + " and ".join(
        text for key, text, _ in GROUPS if key in args.highlight) + " framed") if args.highlight else "placement by unit"
    if used:
        what = "spare cells framed, used spares green"
    title = (f"{design['name']} {what}, routing and fill hidden   "
             f"die {die_right - die_left:.2f} x {die_top - die_bottom:.2f} um   "
             f"{'/'.join(Path(args.def_file).resolve().parts[-2:])}")
    picture.text(ink_layer, title.upper(), die_left, die_top + PIN_LENGTH + 2 * GAP + LABEL_HEIGHT + TITLE_HEIGHT,
                 TITLE_HEIGHT)

    # legend
    entries = [(key, f"{text}  {counts[key]:,}") for key, text, _ in GROUPS]
    entries.append(("macro", f"SRAM macro  {len(macros)}"))
    entries.append(("blockage", "hard placement blockage"))
    legend_top = die_bottom - PIN_LENGTH - 2 * GAP - 2 * LABEL_HEIGHT
    rows_per_column = -(-len(entries) // LEGEND_COLUMNS)
    column_width = (die_right - die_left) / LEGEND_COLUMNS
    swatch = LEGEND_HEIGHT * 1.3
    for index, (key, text) in enumerate(entries):
        column, row = divmod(index, rows_per_column)
        x = die_left + column * column_width
        y = legend_top - row * LEGEND_PITCH
        if key == "macro":
            picture.box(macro_layer, x, y - swatch / 2, x + swatch, y + swatch / 2)
            picture.frame(macro_frame_layer, x, y - swatch / 2, x + swatch, y + swatch / 2, 0.3)
        elif key == "blockage":
            picture.box(blockage_layer, x, y - swatch / 2, x + swatch, y + swatch / 2)
        else:
            picture.box(unit_layers[key], x, y - swatch / 2, x + swatch, y + swatch / 2)
            if key == "tap":
                picture.frame(core_layer, x, y - swatch / 2, x + swatch, y + swatch / 2, 0.15)
        picture.text(ink_layer, text.upper(), x + swatch + 1.5, y, LEGEND_HEIGHT)

    # scale bar
    bar_y = legend_top - rows_per_column * LEGEND_PITCH
    bar_x = die_right - 20.0
    picture.box(ink_layer, bar_x, bar_y - 0.3, bar_x + 20.0, bar_y + 0.3)
    picture.text(ink_layer, "20 UM", bar_x - 1.5, bar_y, LEGEND_HEIGHT, align="right")

    # report
    for key, text, _ in GROUPS:
        print(f"{key:<12} {counts[key]:>7}  {text}")
    print(f"{'macros':<12} {len(macros):>7}")
    for prefix, count in sorted(unmatched.items(), key=lambda item: -item[1]):
        print(f"other: {count} cells named {prefix}")

    out = Path(args.out)
    picture.save(out, args.width)
    if not out.is_file() or out.stat().st_size == 0:
        fail(f"{out} was not written")
    print(f"wrote {out}")


if __name__ == "__main__":
    main()
