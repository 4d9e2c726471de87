#!/usr/bin/env python3
import argparse
import os
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

ORIENTATIONS = {
    "N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}

REGISTER_MASTER = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_INSTANCE = re.compile(r"^(clkbuf|clkload)_")  # buffers and dummy loads of the clock tree
CLOCK_MASTER = re.compile(r"^ICG")
SPARE_INSTANCE = re.compile(r"^spare_(\d+)_")
MACRO_GATE_INSTANCE = re.compile(r"u_(key|info|status|quota)_ram\.u_(read_|write_)?clock_gate\.u_cell$")
CLUSTER_MARK_UM = 10.0
GATE_MARK_UM = 6.0
STRAP_LAYER = re.compile(r"^M(\d+)$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

# Layer, fill, frame, dither pattern (0 solid, 1 hollow), line width in pixels
STYLES = {
    "logic": ((10, 0), "#c4c0b6", "#c4c0b6", 0, 0),
    "register": ((11, 0), "#8fae8b", "#8fae8b", 0, 0),
    "clock": ((12, 0), "#e07b1f", "#e07b1f", 0, 0),
    "macro": ((20, 0), "#a9bfdc", "#3d5f8a", 0, 1),
    "label": ((21, 0), "#1f3552", "#1f3552", 0, 0),
    "strap": ((30, 0), "#bbb2e0", "#bbb2e0", 1, 1),
    "grid": ((31, 0), "#5b4ba8", "#5b4ba8", 1, 1),
    "pin": ((40, 0), "#c0392b", "#c0392b", 0, 0),
    "spare": ((41, 0), "#d1187a", "#d1187a", 0, 0),
    "cluster": ((42, 0), "#ffffff", "#d1187a", 1, 2),
    "gate": ((43, 0), "#ffffff", "#0a7d2c", 1, 2),
    "core": ((50, 0), "#ffffff", "#808080", 1, 1),
    "die": ((51, 0), "#ffffff", "#202020", 1, 2),
    "legend": ((60, 0), "#202020", "#202020", 0, 0),
}

LEGEND = [
    ("macro", "macro"),
    ("logic", "logic"),
    ("register", "register"),
    ("clock", "clock tree"),
    ("strap", "M5-M7 strap"),
    ("grid", "M8-M9 grid"),
    ("pin", "pin"),
]


# LEF MASTERS AND SITES
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        block = None
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if block is None and words[0] in ("MACRO", "SITE") and len(words) == 2:
                    block, name = words
                    entry = {"class": "", "size": (0.0, 0.0)}
                elif block is not None and words[0] == "END" and words[1:2] == [name]:
                    (masters if block == "MACRO" else sites)[name] = entry
                    block = None
                elif block is not None and words[0] == "CLASS":
                    entry["class"] = " ".join(w for w in words[1:] if w != ";")
                elif block is not None and words[0] == "SIZE":
                    entry["size"] = (float(words[1]), float(words[3]))
    return masters, sites


# DEF STATEMENTS
def def_statements(path):
    section = None
    text = []
    with open(path) as design:
        for line in design:
            stripped = line.strip()
            if section == "NETS":
                if stripped.startswith("END NETS"):
                    section = None
                continue
            if section is None:
                words = stripped.split()
                if words and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    continue
                if words and words[0] in ("UNITS", "DIEAREA", "ROW"):
                    yield None, stripped
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            text.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(text)
                text = []


def coordinate(token, previous):
    return previous if token == "*" else int(token)


def read_def(path, masters, sites):
    design = {"units": 1000, "die": None, "rows": [], "cells": [], "pins": [], "straps": []}
    for section, statement in def_statements(path):
        words = statement.split()

        if section is None and words[0] == "UNITS":
            design["units"] = int(words[3])
        elif section is None and words[0] == "DIEAREA":
            corners = [(int(x), int(y)) for x, y in POINT.findall(statement)]
            design["die"] = db.Box(db.Point(*corners[0]), db.Point(*corners[1]))
        elif section is None and words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            if words[2] not in sites:
                raise SystemExit(f"{path}: row site {words[2]} is in no LEF file")
            height = round(sites[words[2]]["size"][1] * design["units"])
            design["rows"].append(db.Box(x, y, x + count * step, y + height))

        elif section == "COMPONENTS":
            placement = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if not placement:
                continue
            instance, master = words[1], words[2]
            if master not in masters:
                raise SystemExit(f"{path}: {instance} is a {master}, which no LEF file defines")
            width, height = (round(v * design["units"]) for v in masters[master]["size"])
            if placement.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(placement.group(1)), int(placement.group(2))
            design["cells"].append((instance, master, db.Box(x, y, x + width, y + height)))

        elif section == "PINS":
            if re.search(r"\+ USE (POWER|GROUND)", statement):
                continue
            shapes = []
            for part in re.split(r"\+ PORT", statement):
                rects = re.findall(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", part)
                placement = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", part)
                if not placement:
                    continue
                move = db.Trans(int(placement.group(1)), int(placement.group(2))) * ORIENTATIONS[placement.group(3)]
                shapes += [db.Box(*map(int, rect)).transformed(move) for rect in rects]
            design["pins"] += shapes

        elif section == "SPECIALNETS":
            for segment in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
                fields = segment.split()
                layer = STRAP_LAYER.match(fields[0]) if fields else None
                if not layer or int(layer.group(1)) < 5 or not fields[1].isdigit() or int(fields[1]) == 0:
                    continue
                points = POINT.findall(segment)
                if len(points) != 2 or re.search(r"\)\s+[A-Za-z]", segment):
                    continue
                x1, y1 = int(points[0][0]), int(points[0][1])
                x2, y2 = coordinate(points[1][0], x1), coordinate(points[1][1], y1)
                kind = "grid" if int(layer.group(1)) >= 8 else "strap"
                design["straps"].append((kind, db.Edge(x1, y1, x2, y2)))
    return design


# MACRO LABELS
def macro_label(instance, master):
    path = instance.replace("\\", "").split(".")
    rams = [level for level in path if level.endswith("_ram")]
    if not rams:
        return master
    label = re.sub(r"^u_|_ram$", "", rams[-1])
    index = re.search(r"\[(\d+)\]", instance.replace("\\", ""))
    return f"{label} {index.group(1)}" if index else label


# The default font's capitals are 0.7 of its nominal size, so the size is scaled to give the
# requested letter height.
def text_region(text, dbu, height, vertical=False):
    region = db.TextGenerator.default_generator().text(text, dbu, height / 0.7)
    if vertical:
        region.transform(db.Trans.R90)
    return region.moved(-region.bbox().left, -region.bbox().bottom)


# PLAN LAYOUT
def build_plan(design, masters, label_height, pin_length, pin_width, legend_height, spares=False, gates=False):
    layout = db.Layout()
    layout.dbu = 1.0 / design["units"]
    top = layout.create_cell("ct_slice_plan")
    index = {name: layout.layer(*style[0]) for name, style in STYLES.items()}
    um = design["units"]

    die = design["die"]
    top.shapes(index["die"]).insert(die)
    core = db.Box()
    for row in design["rows"]:
        core += row
    top.shapes(index["core"]).insert(core)

    clusters = {}
    gate_marks = []
    for instance, master, box in design["cells"]:
        if gates and MACRO_GATE_INSTANCE.search(instance.replace("\\", "")):
            gate_marks.append(box.center())
        kind = masters[master]["class"]
        spare = SPARE_INSTANCE.match(instance) if spares else None
        if spare:
            top.shapes(index["spare"]).insert(box)
            clusters.setdefault(spare.group(1), []).append(box.center())
        elif kind.startswith("BLOCK"):
            top.shapes(index["macro"]).insert(box)
            label = macro_label(instance, master)
            text = text_region(label, layout.dbu, label_height)
            if text.bbox().width() > box.width() * 0.85:
                text = text_region(label, layout.dbu, label_height, vertical=True)
            centre = box.center() - text.bbox().center()
            top.shapes(index["label"]).insert(text.moved(centre.x, centre.y))
        elif kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP"):
            continue
        elif CLOCK_INSTANCE.match(instance.replace("\\", "")) or CLOCK_MASTER.match(master):
            top.shapes(index["clock"]).insert(box)
        elif REGISTER_MASTER.match(master):
            top.shapes(index["register"]).insert(box)
        else:
            top.shapes(index["logic"]).insert(box)

    for kind, edge in design["straps"]:
        top.shapes(index[kind]).insert(edge)

    # Each spare cluster gets a square about the centre of its cells.
    half_mark = round(CLUSTER_MARK_UM * um / 2)
    for points in clusters.values():
        x = round(sum(point.x for point in points) / len(points))
        y = round(sum(point.y for point in points) / len(points))
        top.shapes(index["cluster"]).insert(db.Box(x - half_mark, y - half_mark, x + half_mark, y + half_mark))

    # Each macro clock gate gets a square about itself, since the cell is far smaller than a pixel.
    half_mark = round(GATE_MARK_UM * um / 2)
    for point in gate_marks:
        top.shapes(index["gate"]).insert(db.Box(point.x - half_mark, point.y - half_mark,
                                                point.x + half_mark, point.y + half_mark))

    # Pins are drawn as ticks outside the die edge they sit on, because their own shapes are far
    # smaller than a pixel.
    length = round(pin_length * um)
    half = round(pin_width * um / 2)
    for pin in design["pins"]:
        centre = pin.center()
        gaps = {
            "left": centre.x - die.left, "right": die.right - centre.x,
            "bottom": centre.y - die.bottom, "top": die.top - centre.y,
        }
        side = min(gaps, key=gaps.get)
        if side == "left":
            mark = db.Box(die.left - length, centre.y - half, die.left, centre.y + half)
        elif side == "right":
            mark = db.Box(die.right, centre.y - half, die.right + length, centre.y + half)
        elif side == "bottom":
            mark = db.Box(centre.x - half, die.bottom - length, centre.x + half, die.bottom)
        else:
            mark = db.Box(centre.x - half, die.top, centre.x + half, die.top + length)
        top.shapes(index["pin"]).insert(mark)

    # LEGEND
    swatch = round(legend_height * um)
    x = die.left
    y = die.bottom - length - 3 * swatch
    legend = LEGEND + ([("spare", "spare cell"), ("cluster", "spare cluster")] if spares else [])
    legend += [("gate", "macro clock gate")] if gates else []
    for kind, caption in legend:
        if kind in ("strap", "grid"):
            top.shapes(index[kind]).insert(db.Edge(x, y + swatch // 2, x + swatch, y + swatch // 2))
            top.shapes(index[kind]).insert(db.Edge(x + swatch // 2, y, x + swatch // 2, y + swatch))
        else:
            top.shapes(index[kind]).insert(db.Box(x, y, x + swatch, y + swatch))
        text = text_region(caption, layout.dbu, legend_height).moved(x + swatch + swatch // 2, y)
        top.shapes(index["legend"]).insert(text)
        x = text.bbox().right + 2 * swatch

    return layout, top


# RENDERING
def render(layout, top, image, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name in ("strap", "logic", "register", "clock", "macro", "label", "grid", "pin", "spare", "cluster", "gate", "core",
                 "die", "legend"):
        (layer, datatype), fill, frame, dither, line = STYLES[name]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        properties.width = line
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    area = top.dbbox()
    margin = 0.02 * area.width()
    area = area.enlarged(margin, margin)
    height = round(width * area.height() / area.width())
    view.save_image_with_options(image, width, height, 0, 2, 0, area, False)


def note_source(image, source):
    with open(image, "rb") as png:
        data = png.read()
    text = b"Comment\0" + f"Generated by scripts/layout_plan_picture.py from {source}".encode()
    chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
    header_end = 8 + 25  # signature and IHDR chunk
    with open(image, "wb") as png:
        png.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("--spares", action="store_true", help="mark the spare cells and their clusters")
    parser.add_argument("--macro-gates", action="store_true", help="mark the macro clock gates")
    args = parser.parse_args()

    lefs = [path for entry in args.lef for path in entry.split()]
    masters, sites = read_lef(lefs)
    design = read_def(args.design, masters, sites)
    layout, top = build_plan(design, masters, label_height=2.4, pin_length=4.0, pin_width=0.3,
                             legend_height=3.5, spares=args.spares, gates=args.macro_gates)
    render(layout, top, args.out, args.width)
    note_source(args.out, os.path.basename(args.design))


if __name__ == "__main__":
    main()
