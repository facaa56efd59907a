#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : floorplan picture of a placed DEF
# ============================================================================

import argparse
import fnmatch
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay


class Fault(Exception):
    pass


# ---------------------------------------------------------------- LEF reader
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None


def read_lef(path, masters, sites):
    macro = None
    site = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = Master(words[1])
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "END" and len(words) == 2:
                if macro is not None and words[1] == macro.name:
                    if macro.width is None:
                        raise Fault(f"{path}: macro {macro.name} has no SIZE")
                    masters[macro.name] = macro
                    macro = None
                elif words[1] == site:
                    site = None
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None and macro.width is None:
                    macro.width, macro.height = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "CLASS" and macro is not None and macro.kind is None:
                macro.kind = " ".join(words[1:]).rstrip(" ;")


def category(master):
    kind = master.kind or "CORE"
    if kind.startswith("BLOCK") or kind.startswith("RING"):
        return "macros"
    if kind in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL") or kind.startswith("ENDCAP"):
        return "fillers"
    return "cells"


# ---------------------------------------------------------------- DEF reader
class Instance:
    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient


class Pin:
    def __init__(self, name, x, y):
        self.name = name
        self.x = x
        self.y = y


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def statements(lines):
    words = []
    for line in lines:
        words.extend(line.split())
        while ";" in words:
            cut = words.index(";")
            yield words[:cut + 1]
            words = words[cut + 1:]
    if words:
        yield words


def placements(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words) and words[index + 1] == "(":
            yield int(round(float(words[index + 2]))), int(round(float(words[index + 3]))), words[index + 5]


def read_def(path):
    design = {"units": 1000, "die": None, "rows": [], "instances": [], "pins": [], "unplaced": 0}
    section = None
    block = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is not None:
                if stripped.startswith("END " + section):
                    if section == "COMPONENTS":
                        read_components(block, design)
                    elif section == "PINS":
                        read_pins(block, design)
                    section = None
                    block = []
                elif section in ("COMPONENTS", "PINS"):
                    block.append(line)
                continue
            words = stripped.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = [float(word) for word in words if re.fullmatch(r"-?[0-9.]+", word)]
                xs, ys = points[0::2], points[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS",
                              "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "NONDEFAULTRULES",
                              "PINPROPERTIES", "STYLES", "SLOTS", "PROPERTYDEFINITIONS"):
                section = words[0]
    if design["die"] is None:
        raise Fault(f"{path}: no DIEAREA")
    return design


def read_components(lines, design):
    for words in statements(lines):
        if words[0] != "-":
            continue
        place = next(placements(words), None)
        if place is None:
            design["unplaced"] += 1
            continue
        design["instances"].append(Instance(unescape(words[1]), words[2], *place))


def read_pins(lines, design):
    for words in statements(lines):
        if words[0] != "-":
            continue
        if "SPECIAL" in words or any(words[i] == "USE" and words[i + 1] in ("POWER", "GROUND")
                                     for i in range(len(words) - 1)):
            continue
        for x, y, _orient in placements(words):
            design["pins"].append(Pin(unescape(words[1]), x, y))


# ---------------------------------------------------------------- picture
LONG_SIDE = 1400

# Name, fill, frame, hollow and line width, from the bottom of the drawing up
LAYERS = [
    ("die",           0x000000, 0x000000, 1, 2),
    ("core",          0x808080, 0x808080, 1, 1),
    ("fillers",       0xf4f4f4, 0xf4f4f4, 0, 1),
    ("cells",         0xc3c8cf, 0xc3c8cf, 0, 1),
    ("macros",        0x9dbbe0, 0x1f4e8c, 0, 2),
    ("macro_names",   0x0b2a55, 0x0b2a55, 1, 2),
    ("clock",         0x1f9e3a, 0x1f9e3a, 0, 1),
    ("marked",        0xe00000, 0xe00000, 0, 1),
    ("mark_clusters", 0xd00000, 0xd00000, 1, 2),
    ("pins",          0x7b2d8e, 0x7b2d8e, 0, 1),
    ("overflow",      0xff4000, 0xa00000, 0, 1),
    ("title",         0x000000, 0x000000, 1, 2),
]


def oriented_size(master, orient, units):
    width = int(round(master.width * units))
    height = int(round(master.height * units))
    if orient in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


def row_box(words, sites, units):
    name, site, x, y = words[1], words[2], float(words[3]), float(words[4])
    if site not in sites:
        raise Fault(f"row {name} uses site {site}, which no LEF gives")
    count_x = count_y = 1
    step_x = step_y = 0.0
    if "DO" in words:
        at = words.index("DO")
        count_x, count_y = int(words[at + 1]), int(words[at + 3])
        if "STEP" in words:
            at = words.index("STEP")
            step_x, step_y = float(words[at + 1]), float(words[at + 2])
    site_width, site_height = (size * units for size in sites[site])
    orient = words[5]
    if orient in ("E", "W", "FE", "FW"):
        site_width, site_height = site_height, site_width
    return db.Box(int(x), int(y),
                  int(round(x + (count_x - 1) * step_x + site_width)),
                  int(round(y + (count_y - 1) * step_y + site_height)))


# A single cell is a pixel or two at this scale, so a highlighted one is
# drawn at least a few pixels wide to stay visible.
def at_least(box, size):
    grow_x = max(0, int((size - box.width()) / 2))
    grow_y = max(0, int((size - box.height()) / 2))
    return box.enlarged(grow_x, grow_y)


def cluster_key(name, pattern):
    prefix = re.split(r"[*?\[]", pattern, maxsplit=1)[0]
    rest = re.split(r"[_./\[]", name[len(prefix):], maxsplit=1)[0]
    return prefix + rest


# Each macro is named by the shortest tail of its hierarchical name that no
# other macro shares, after dropping a last level common to all of them.
def macro_labels(names):
    paths = [name.split(".") for name in names]
    if len(paths) > 1 and all(len(path) > 1 for path in paths) and len({path[-1] for path in paths}) == 1:
        paths = [path[:-1] for path in paths]
    labels = {}
    for name, path in zip(names, paths):
        for depth in range(1, len(path) + 1):
            tail = path[-depth:]
            if sum(1 for other in paths if other[-depth:] == tail) == 1:
                break
        labels[name] = ".".join(tail)
    return labels


def text(string, size, center, upright=False):
    label = db.Text(string, db.Trans(db.Trans.R90 if upright else db.Trans.R0, center.to_v()))
    label.size = int(size)
    label.halign = db.Text.HAlignCenter
    label.valign = db.Text.VAlignCenter
    return label


# The stick font's characters are about 0.8 of the text size wide.
def text_width(string, size):
    return 0.8 * size * len(string)


# Along the long side of the macro, shrunk to fit, or above it when it would
# drop below a readable size
def place_label(shapes, string, box, pixel):
    upright = box.height() > box.width()
    length, across = (box.height(), box.width()) if upright else (box.width(), box.height())
    size = 12 * pixel
    fit = min(1.0, 0.9 * length / text_width(string, size), 0.6 * across / size)
    if fit * 12 >= 8:
        shapes.insert(text(string, size * fit, box.center(), upright))
    else:
        above = db.Point(box.center().x, box.top + int(12 * pixel))
        shapes.insert(text(string, 10 * pixel, above))


# ---------------------------------------------------------------- congestion
# The global router's congestion report lists each gcell edge over its
# adjusted capacity as a block of four lines; any other line is refused.
# Capacity and usage are summed over the layers of the edge's direction,
# and the congestion figure is the tracks over capacity on its layers.
CONGESTION_BLOCK = [
    re.compile(r"violation type: (Horizontal|Vertical) congestion"),
    re.compile(r"\s+srcs:( net:\S+)*"),
    re.compile(r"\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)"),
    re.compile(r"\s+bbox = \((-?[0-9.]+), (-?[0-9.]+)\) - \((-?[0-9.]+), (-?[0-9.]+)\) on Layer \S+"),
]


def read_congestion(path):
    edges = []
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report if line.strip()]
    if len(lines) % len(CONGESTION_BLOCK):
        raise Fault(f"{path}: {len(lines)} lines do not make whole blocks of {len(CONGESTION_BLOCK)}")
    for start in range(0, len(lines), len(CONGESTION_BLOCK)):
        found = []
        for offset, pattern in enumerate(CONGESTION_BLOCK):
            match = pattern.fullmatch(lines[start + offset])
            if not match:
                raise Fault(f"{path}:{start + offset + 1}: unparsed line: {lines[start + offset]}")
            found.append(match)
        excess = int(found[2].group(3))
        if excess < 1:
            raise Fault(f"{path}:{start + 3}: an edge listed with no congestion")
        edges.append((found[0].group(1), tuple(float(value) for value in found[3].groups()), excess))
    return edges


def build(design, masters, sites, options):
    units = design["units"]
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("floorplan")
    layer = {}
    for number, (name, *_rest) in enumerate(LAYERS, 1):
        layer[name] = layout.layer(db.LayerInfo(number, 0, name))

    die = db.Box(*(int(round(value)) for value in design["die"]))
    top.shapes(layer["die"]).insert(die)

    # View box with a band above the die for the title
    margin = max(die.width(), die.height()) // 40
    view_box = db.Box(die.left - margin, die.bottom - margin, die.right + margin, die.top + 3 * margin)
    scale = LONG_SIDE / max(view_box.width(), view_box.height())
    pixel = 1.0 / scale

    # Core outline
    core = db.Box()
    for words in design["rows"]:
        core += row_box(words, sites, units)
    if not core.empty():
        top.shapes(layer["core"]).insert(core)

    # Instances
    missing = sorted({inst.master for inst in design["instances"] if inst.master not in masters})
    if missing:
        raise Fault(f"no LEF gives {len(missing)} master(s) of the DEF: {' '.join(missing[:10])}"
                    + (" ..." if len(missing) > 10 else ""))
    labels = macro_labels([inst.name for inst in design["instances"] if category(masters[inst.master]) == "macros"])
    counts = {"macros": 0, "cells": 0, "fillers": 0, "clock": 0, "marked": 0}
    clusters = {}
    for inst in design["instances"]:
        master = masters[inst.master]
        width, height = oriented_size(master, inst.orient, units)
        box = db.Box(inst.x, inst.y, inst.x + width, inst.y + height)
        kind = category(master)
        if kind == "macros":
            top.shapes(layer["macros"]).insert(box)
            place_label(top.shapes(layer["macro_names"]), labels[inst.name], box, pixel)
        elif options.mark and fnmatch.fnmatchcase(inst.name, options.mark):
            kind = "marked"
            top.shapes(layer["marked"]).insert(at_least(box, 3 * pixel))
            key = cluster_key(inst.name, options.mark)
            clusters[key] = clusters.get(key, db.Box()) + box
        elif kind == "cells" and options.clock and fnmatch.fnmatchcase(inst.name, options.clock):
            kind = "clock"
            top.shapes(layer["clock"]).insert(at_least(box, 3 * pixel))
        else:
            top.shapes(layer[kind]).insert(box)
        counts[kind] += 1
    if options.mark and not counts["marked"]:
        raise Fault(f"--mark {options.mark} matches no placed cell")

    # Gcell edges over their adjusted capacity, a few pixels wide at least
    counts["overflow"] = 0
    for _kind, (x0, y0, x1, y1), _excess in options.edges:
        box = db.Box(int(round(x0 * units)), int(round(y0 * units)), int(round(x1 * units)), int(round(y1 * units)))
        top.shapes(layer["overflow"]).insert(at_least(box, 4 * pixel))
        counts["overflow"] += 1

    # Cluster markers, kept a few pixels clear of their cells
    for box in clusters.values():
        top.shapes(layer["mark_clusters"]).insert(box.enlarged(int(4 * pixel), int(4 * pixel)))

    # Pin marks pointing in from the nearest die edge
    length = int(9 * pixel)
    half = int(1.5 * pixel)
    for pin in design["pins"]:
        edges = {
            "west": pin.x - die.left, "east": die.right - pin.x,
            "south": pin.y - die.bottom, "north": die.top - pin.y,
        }
        edge = min(edges, key=edges.get)
        if edge == "west":
            mark = db.Box(die.left, pin.y - half, die.left + length, pin.y + half)
        elif edge == "east":
            mark = db.Box(die.right - length, pin.y - half, die.right, pin.y + half)
        elif edge == "south":
            mark = db.Box(pin.x - half, die.bottom, pin.x + half, die.bottom + length)
        else:
            mark = db.Box(pin.x - half, die.top - length, pin.x + half, die.top)
        top.shapes(layer["pins"]).insert(mark)

    if options.title:
        size = 20 * pixel
        corner = db.Point(die.left + int(text_width(options.title, size) / 2), die.top + 2 * margin)
        top.shapes(layer["title"]).insert(text(options.title, size, corner))

    return layout, view_box, scale, counts, clusters


def render(layout, view_box, scale, path):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, (name, fill, frame, hollow, width) in enumerate(LAYERS, 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(view_box.to_dtype(layout.dbu))
    width = int(round(view_box.width() * scale))
    height = int(round(view_box.height() * scale))
    view.save_image_with_options(path, width, height, 0, 2, 0, db.DBox(), False)
    return width, height


# The picture records its generator and source in a PNG text chunk, placed
# after the header chunk.
def stamp(path, comment):
    with open(path, "rb") as image:
        data = image.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        raise Fault(f"{path} is not a PNG")
    header_end = 8 + 4 + 4 + struct.unpack(">I", data[8:12])[0] + 4
    body = b"tEXt" + b"Comment\0" + comment.encode("latin-1", "replace")
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    with open(path, "wb") as image:
        image.write(data[:header_end] + chunk + data[header_end:])


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a placed DEF as a PNG.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--mark", default="spare_*")
    parser.add_argument("--clock", default="clkbuf_*")
    parser.add_argument("--title", default="")
    parser.add_argument("--congestion", help="global route congestion report whose edges are drawn")
    options = parser.parse_args()
    options.edges = []

    try:
        masters, sites = {}, {}
        for path in options.lef:
            read_lef(path, masters, sites)
        design = read_def(options.def_file)
        if options.congestion:
            options.edges = read_congestion(options.congestion)
        layout, view_box, scale, counts, clusters = build(design, masters, sites, options)
        width, height = render(layout, view_box, scale, options.output)
        stamp(options.output, f"Generated by scripts/layout_picture.py from {os.path.basename(options.def_file)}"
              + (f" and {os.path.basename(options.congestion)}" if options.congestion else "")
              + (f" ({options.title})" if options.title else ""))
    except (Fault, OSError) as error:
        print(f"FAIL layout_picture: {error}", file=sys.stderr)
        return 1

    print(f"macros {counts['macros']}, cells {counts['cells']}, fillers and taps {counts['fillers']}, "
          f"clock buffers {counts['clock']}, pins {len(design['pins'])}, unplaced {design['unplaced']}")
    print(f"marked {counts['marked']} instances in {len(clusters)} clusters ({options.mark})")
    if options.congestion:
        print(f"overflow {counts['overflow']} gcell edges of the report, {sum(edge[2] for edge in options.edges)} tracks"
              f" over the adjusted capacity ({os.path.basename(options.congestion)})")
    print(f"wrote {options.output} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
