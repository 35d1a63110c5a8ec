#!/usr/bin/env python3
# ============================================================================
# base_layers.py : digest of a level's placement and base layers
# ============================================================================

import argparse
import hashlib
import os
import sys
import tempfile
import time
from pathlib import Path

# ----------------------------------------------------------------------------
# ASAP7 layers
# ----------------------------------------------------------------------------

# Numbers and names as in the kit's KLayout layer properties (asap7.lyp),
# its DRC deck (asap7.lydrc) and its technology (asap7.lyt). Layer 9/0 is
# named only by the technology's connectivity, as poly.
BASE_LAYERS = [
    (1, 0, "well"),
    (2, 0, "fin"),
    (7, 0, "Gate"),
    (7, 3, "Gate net"),
    (8, 0, "Dummy"),
    (9, 0, "poly"),
    (10, 0, "GCut"),
    (11, 0, "Active"),
    (12, 0, "Nselect"),
    (13, 0, "Pselect"),
    (16, 0, "LIG"),
    (16, 3, "LIG net"),
    (16, 4, "LIG blockage"),
    (17, 0, "LISD"),
    (17, 3, "LISD net"),
    (17, 4, "LISD blockage"),
    (88, 0, "SDT"),
    (88, 4, "SDT blockage"),
    (97, 0, "SLVT"),
    (98, 0, "LVT"),
    (99, 0, "SRAMDRC"),
    (110, 0, "SRAMVT"),
]
BASE_INDEX = {(layer, datatype): name for layer, datatype, name in BASE_LAYERS}

METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9", 96: "Pad"}
VIAS = {18: "V0", 21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
MARKERS = {
    (1, 251): "well pin",
    (3, 251): "P_SUB pin",
    (7, 2): "Gate label",
    (7, 251): "Gate pin",
    (16, 2): "LIG label",
    (16, 251): "LIG pin",
    (17, 2): "LISD label",
    (17, 251): "LISD pin",
    (29, 0): "V0 label",
    (100, 0): "BOUNDARY",
    (101, 0): "TEXT",
    (235, 0): "DIEAREA",
    (235, 5): "Die Area",
}

HEADER = """\
# Base-layer digest of {design}, written by tools/base_layers.py
# DEF {def_path}
# GDS {gds_path}
#
# The base layers are the ASAP7 layers below M1, which a metal-only change
# must leave exactly as they are: well, fin, active, gate, poly and gate cut,
# the dummy, the N and P selects, the SLVT, LVT and SRAM threshold and marker
# layers, the source-drain trench (SDT), and the local interconnects LIG and
# LISD that contact gate and diffusion. Their net and blockage datatypes are
# included. Metals M1 to M9 and Pad and vias V0 to V9 are left out because a
# metal-only change may alter them. Pin, label, text, boundary and die-area
# layers are left out because they carry no mask shapes. Numbers follow the
# kit's asap7.lyp, asap7.lyt and asap7.lydrc. A GDS layer outside these
# classes fails the tool.
#   base  {base}
#
# Components are every COMPONENTS entry of the DEF, fill and tap cells
# included, as name, master, status, x, y and orientation, sorted by name.
# The GDS layers are hashed hierarchically, which is at least as strict as
# comparing the flattened layers (see the tool).
#   other layers in this GDS  {others}
"""


class DigestError(Exception):
    pass


def layer_class(layer, datatype):
    if (layer, datatype) in BASE_INDEX:
        return "base"
    if layer in METALS:
        return "metal"
    if layer in VIAS:
        return "via"
    if (layer, datatype) in MARKERS:
        return "marker"
    return None

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SOURCES = {"NETLIST", "DIST", "USER", "TIMING"}


def parse_integer(token, where):
    try:
        return int(token)
    except ValueError:
        raise DigestError(f"{where}: '{token}' is not an integer")


def parse_component(tokens, where):
    """One COMPONENTS statement, ';' excluded, as (name, record text)."""
    if len(tokens) < 3 or tokens[0] != "-":
        raise DigestError(f"{where}: a component must read '- NAME MASTER ...'")
    name, master = tokens[1], tokens[2]
    status, x, y, orient = "UNPLACED", "*", "*", "*"
    placements = 0
    position = 3
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 >= len(tokens):
            raise DigestError(f"{where}: component {name}: expected '+ KEYWORD' at '{' '.join(tokens[position:])}'")
        keyword = tokens[position + 1]
        arguments = tokens[position + 2:]
        end = next((i for i, token in enumerate(arguments) if token == "+"), len(arguments))
        arguments = arguments[:end]
        position += 2 + end
        if keyword in ("PLACED", "FIXED", "COVER"):
            if len(arguments) != 5 or arguments[0] != "(" or arguments[3] != ")" or arguments[4] not in ORIENTS:
                raise DigestError(f"{where}: component {name}: bad placement '{' '.join(arguments)}'")
            status = keyword
            x = str(parse_integer(arguments[1], where))
            y = str(parse_integer(arguments[2], where))
            orient = arguments[4]
            placements += 1
        elif keyword == "UNPLACED":
            if arguments:
                raise DigestError(f"{where}: component {name}: UNPLACED takes no arguments")
            placements += 1
        elif keyword == "SOURCE":
            if len(arguments) != 1 or arguments[0] not in SOURCES:
                raise DigestError(f"{where}: component {name}: bad SOURCE '{' '.join(arguments)}'")
        elif keyword == "WEIGHT":
            if len(arguments) != 1:
                raise DigestError(f"{where}: component {name}: bad WEIGHT")
            parse_integer(arguments[0], where)
        elif keyword in ("EEQMASTER", "REGION"):
            if len(arguments) != 1:
                raise DigestError(f"{where}: component {name}: bad {keyword}")
        elif keyword == "HALO":
            values = arguments[1:] if arguments[:1] == ["SOFT"] else arguments
            if len(values) != 4:
                raise DigestError(f"{where}: component {name}: bad HALO")
            for value in values:
                parse_integer(value, where)
        elif keyword == "ROUTEHALO":
            if len(arguments) != 3:
                raise DigestError(f"{where}: component {name}: bad ROUTEHALO")
            parse_integer(arguments[0], where)
        else:
            raise DigestError(f"{where}: component {name}: keyword '{keyword}' is not read by this tool")
    if placements > 1:
        raise DigestError(f"{where}: component {name}: more than one placement")
    return name, f"{name} {master} {status} {x} {y} {orient}"


def read_def(path):
    """DESIGN, UNITS, DIEAREA and the sorted component records of a DEF."""
    path = Path(path)
    if not path.is_file():
        raise DigestError(f"DEF {path} is missing")
    design = units = diearea = None
    declared = None
    components = {}
    sections = 0
    inside = False
    statement, start = [], 0
    diearea_tokens = None
    with open(path, encoding="ascii", errors="strict") as stream:
        try:
            lines = list(stream)
        except UnicodeDecodeError as error:
            raise DigestError(f"DEF {path} is not ASCII: {error}")
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        text = line.strip()

        # Statements before COMPONENTS
        if diearea_tokens is not None:
            diearea_tokens.extend(text.split())
            if diearea_tokens and diearea_tokens[-1] == ";":
                diearea = " ".join(diearea_tokens[:-1])
                diearea_tokens = None
            continue
        if not inside:
            tokens = text.split()
            if not tokens:
                continue
            if tokens[0] == "DESIGN" and not line[0].isspace():
                if design is not None or len(tokens) != 3 or tokens[2] != ";":
                    raise DigestError(f"{where}: cannot read DESIGN")
                design = tokens[1]
            elif tokens[0] == "UNITS" and not line[0].isspace():
                if units is not None or tokens[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(tokens) != 5 \
                        or tokens[4] != ";":
                    raise DigestError(f"{where}: cannot read UNITS")
                units = str(parse_integer(tokens[3], where))
            elif tokens[0] == "DIEAREA" and not line[0].isspace():
                if diearea is not None:
                    raise DigestError(f"{where}: a second DIEAREA")
                if tokens[-1] == ";":
                    diearea = " ".join(tokens[1:-1])
                else:
                    diearea_tokens = tokens[1:]
            elif tokens[0] == "COMPONENTS" and not line[0].isspace():
                sections += 1
                if sections > 1:
                    raise DigestError(f"{where}: a second COMPONENTS section")
                if len(tokens) != 3 or tokens[2] != ";":
                    raise DigestError(f"{where}: cannot read '{text}'")
                declared = parse_integer(tokens[1], where)
                inside = True
            continue

        # Component statements, which may run over several lines
        tokens = text.split()
        if not statement:
            if not tokens or text.startswith("#"):
                continue
            if tokens == ["END", "COMPONENTS"]:
                inside = False
                continue
            if tokens[0] != "-":
                raise DigestError(f"{where}: cannot read '{text}' in COMPONENTS")
            start = number
        statement.extend(tokens)
        if ";" in tokens:
            if tokens[-1] != ";" or tokens.count(";") != 1:
                raise DigestError(f"{where}: text after ';' in '{text}'")
            name, record = parse_component(statement[:-1], f"{path}:{start}")
            if name in components:
                raise DigestError(f"{path}:{start}: component {name} appears twice")
            components[name] = record
            statement = []

    if diearea_tokens is not None:
        raise DigestError(f"DEF {path}: DIEAREA has no closing ';'")
    if statement or inside:
        raise DigestError(f"DEF {path}: COMPONENTS has no END COMPONENTS")
    for keyword, value in (("DESIGN", design), ("UNITS", units), ("DIEAREA", diearea), ("COMPONENTS", declared)):
        if value is None:
            raise DigestError(f"DEF {path} has no {keyword}")
    if declared != len(components):
        raise DigestError(f"DEF {path}: COMPONENTS declares {declared} and lists {len(components)}")
    records = [components[name] for name in sorted(components)]
    return {"design": design, "units": units, "diearea": diearea, "records": records}


def records_hash(records):
    return hashlib.sha256("".join(record + "\n" for record in records).encode()).hexdigest()

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The GDS is hashed hierarchically. A cell's hash on one layer covers its own
# shapes there and, for each instance of a cell with shapes on that layer
# anywhere below it, that cell's hash with the instance's transformation and
# array steps. Cells are known by their hashes, never by name, and instances
# of cells without shapes on the layer, such as the router's via cells, add
# nothing. Two tops with equal hashes thus hold the same shapes at the same
# points once flattened, and a shape added, removed or moved anywhere in the
# hierarchy changes the top's hash as it would change a flat comparison. The
# converse does not hold: the same flattened layer built through another
# hierarchy, or with a polygon cut in two, hashes differently and fails. The
# check is therefore at least as strict as a flat one, and the flow never
# meets that case, because it builds the same hierarchy from the same DEF and
# cell libraries. The top flattens to about 87 million base shapes, while its
# hierarchy holds 173 cells with base shapes.


def shape_text(shape, where):
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return "polygon " + shape.polygon.to_s()
    if shape.is_text():
        return "text " + shape.text.to_s()
    if shape.is_edge():
        return "edge " + shape.edge.to_s()
    if shape.is_edge_pair():
        return "edge_pair " + shape.edge_pair.to_s()
    if shape.is_point():
        return "point " + shape.point.to_s()
    raise DigestError(f"{where}: a shape of a kind this tool does not read")


def placement_text(array):
    text = ("complex " + array.cplx_trans.to_s()) if array.is_complex() else array.trans.to_s()
    if array.is_regular_array():
        text += f" array {array.a} {array.na} {array.b} {array.nb}"
    return text


def read_gds(path):
    """Hierarchical hashes of the base layers, by layer and by cell."""
    path = Path(path)
    if not path.is_file():
        raise DigestError(f"GDS {path} is missing")
    with open(path, "rb") as stream:
        if stream.read(4) != b"\x00\x06\x00\x02":
            raise DigestError(f"GDS {path} does not begin with a GDSII HEADER record")
    try:
        import klayout.db as db
    except ImportError:
        raise DigestError("the klayout module is missing; run with $PYTHON_EXE")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        raise DigestError(f"GDS {path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DigestError(f"GDS {path} has {len(tops)} top cells: {' '.join(cell.name for cell in tops[:5])}")

    # Layers by class
    base = {}
    others = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise DigestError(f"GDS {path}: layer '{info.to_s()}' has no number")
        kind = layer_class(info.layer, info.datatype)
        if kind is None:
            raise DigestError(f"GDS {path}: layer {info.layer}/{info.datatype} is not an ASAP7 layer known to this tool")
        if kind == "base":
            base[(info.layer, info.datatype)] = index
        else:
            others.setdefault(kind, []).append(f"{info.layer}/{info.datatype}")

    # Cells bottom up, each layer as (hash, flat shape count)
    hashes = {}
    cells = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        where = f"GDS {path}, cell {cell.name}"
        own = {}
        for key, index in base.items():
            shapes = cell.shapes(index)
            if not shapes.is_empty():
                own[key] = [shape_text(shape, where) for shape in shapes.each()]
        placed = {}
        for instance in cell.each_inst():
            below = hashes[instance.cell_index]
            if not below:
                continue
            array = instance.cell_inst
            text = placement_text(array)
            copies = array.size()
            for key, (digest, count) in below.items():
                placed.setdefault(key, []).append((digest, text, count * copies))
        layers = {}
        for key in sorted(set(own) | set(placed)):
            digest = hashlib.sha256()
            shapes = sorted(own.get(key, []))
            for text in shapes:
                digest.update(f"shape {text}\n".encode())
            count = len(shapes)
            for below, text, copies in sorted(placed.get(key, [])):
                digest.update(f"cell {below} {text}\n".encode())
                count += copies
            layers[key] = (digest.hexdigest(), count)
        hashes[cell_index] = layers
        if layers:
            combined = hashlib.sha256("".join(f"{key[0]}/{key[1]} {value[0]}\n"
                                              for key, value in layers.items()).encode())
            cells[cell.name] = (sum(len(shapes) for shapes in own.values()),
                                sum(count for _, count in layers.values()), combined.hexdigest())

    top = tops[0]
    result = {}
    for layer, datatype, name in BASE_LAYERS:
        digest, count = hashes[top.cell_index()].get((layer, datatype), ("-", 0))
        result[(layer, datatype)] = (count, digest)
    return {"top": top.name, "dbu": f"{layout.dbu:.12g}", "layers": result, "cells": cells,
            "others": others}

# ----------------------------------------------------------------------------
# Digest file
# ----------------------------------------------------------------------------


def layer_line(key, count, digest):
    return f"layer {key[0]}/{key[1]} {BASE_INDEX[key].replace(' ', '_')} shapes {count} sha256 {digest}"


def digest_lines(placement, layout, brief):
    lines = ["[design]",
             f"design {placement['design']}",
             f"units {placement['units']}",
             f"diearea {placement['diearea']}",
             "",
             "[components]",
             f"count {len(placement['records'])}",
             f"sha256 {records_hash(placement['records'])}",
             "",
             "[gds]",
             f"top {layout['top']}",
             f"dbu {layout['dbu']}"]
    for layer, datatype, _ in BASE_LAYERS:
        count, digest = layout["layers"][(layer, datatype)]
        lines.append(layer_line((layer, datatype), count, digest))
    lines += ["", "[cells]"]
    for name in sorted(layout["cells"]):
        own, flat, digest = layout["cells"][name]
        lines.append(f"cell {name} own {own} flat {flat} sha256 {digest}")
    if not brief:
        lines += ["", "[component list]"] + placement["records"]
    return lines


SECTIONS = ["design", "components", "gds", "cells", "component list"]


def read_digest(path):
    path = Path(path)
    if not path.is_file():
        raise DigestError(f"digest {path} is missing")
    sections = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if not line or line.startswith("#"):
            continue
        if line.startswith("[") and line.endswith("]"):
            current = line[1:-1]
            if current not in SECTIONS or current in sections:
                raise DigestError(f"{where}: unexpected section '{line}'")
            sections[current] = []
            continue
        if current is None:
            raise DigestError(f"{where}: line outside a section")
        sections[current].append((where, line))
    for name in SECTIONS[:-1]:
        if name not in sections:
            raise DigestError(f"digest {path} has no [{name}] section")

    def keyed(name, keys):
        values = {}
        for where, line in sections[name]:
            key, _, value = line.partition(" ")
            if key not in keys or key in values or not value:
                raise DigestError(f"{where}: cannot read '{line}'")
            values[key] = value
        for key in keys:
            if key not in values:
                raise DigestError(f"digest {path}: [{name}] has no {key}")
        return values

    design = keyed("design", ["design", "units", "diearea"])
    components = keyed("components", ["count", "sha256"])

    layers = {}
    header = {}
    for where, line in sections["gds"]:
        fields = line.split()
        if len(fields) == 2 and fields[0] in ("top", "dbu") and fields[0] not in header:
            header[fields[0]] = fields[1]
            continue
        if len(fields) != 7 or fields[0] != "layer" or fields[3] != "shapes" or fields[5] != "sha256":
            raise DigestError(f"{where}: cannot read '{line}'")
        try:
            key = tuple(int(value) for value in fields[1].split("/"))
            count = int(fields[4])
        except ValueError:
            raise DigestError(f"{where}: cannot read '{line}'")
        if key not in BASE_INDEX or key in layers:
            raise DigestError(f"{where}: layer {fields[1]} is not a base layer of this tool, or repeats")
        layers[key] = (count, fields[6])
    for key in ("top", "dbu"):
        if key not in header:
            raise DigestError(f"digest {path}: [gds] has no {key}")
    if set(layers) != set(BASE_INDEX):
        missing = sorted(set(BASE_INDEX) - set(layers))
        raise DigestError(f"digest {path}: [gds] lacks layers {' '.join(f'{key[0]}/{key[1]}' for key in missing)}, "
                          "so it was written with another base-layer list")

    cells = {}
    for where, line in sections["cells"]:
        fields = line.split()
        if len(fields) != 8 or fields[0] != "cell" or fields[2] != "own" or fields[4] != "flat" \
                or fields[6] != "sha256" or fields[1] in cells:
            raise DigestError(f"{where}: cannot read '{line}'")
        try:
            cells[fields[1]] = (int(fields[3]), int(fields[5]), fields[7])
        except ValueError:
            raise DigestError(f"{where}: cannot read '{line}'")

    # A brief digest keeps the list's count and sha256 only
    records = None
    for where, line in sections.get("component list", []):
        if records is None:
            records = []
        if len(line.split()) != 6:
            raise DigestError(f"{where}: cannot read '{line}'")
        records.append(line)
    if records is not None and (str(len(records)) != components["count"] or records_hash(records) != components["sha256"]
                                or records != sorted(records, key=lambda record: record.split()[0])):
        raise DigestError(f"digest {path}: the component list does not match its count and sha256")

    return {"placement": {"design": design["design"], "units": design["units"], "diearea": design["diearea"],
                          "records": records, "count": components["count"], "sha256": components["sha256"]},
            "gds": {"top": header["top"], "dbu": header["dbu"], "layers": layers, "cells": cells}}

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------


def measure(def_path, gds_path):
    start = time.monotonic()
    placement = read_def(def_path)
    middle = time.monotonic()
    layout = read_gds(gds_path)
    end = time.monotonic()
    print(f"base_layers: read {len(placement['records'])} components in {middle - start:.1f} s, "
          f"hashed {len(BASE_LAYERS)} GDS layers over {len(layout['cells'])} cells in {end - middle:.1f} s")
    return placement, layout


def write(arguments):
    placement, layout = measure(arguments.def_path, arguments.gds_path)
    others = "  ".join(f"{kind} {' '.join(sorted(keys, key=lambda key: tuple(map(int, key.split('/')))))}"
                       for kind, keys in sorted(layout["others"].items()))
    header = HEADER.format(design=placement["design"], def_path=arguments.def_path,
                           gds_path=arguments.gds_path,
                           base=" ".join(f"{layer}/{datatype}" for layer, datatype, _ in BASE_LAYERS), others=others or "none")
    text = header + "\n" + "\n".join(digest_lines(placement, layout, arguments.brief)) + "\n"
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=out.parent, prefix=out.name + ".")
    with os.fdopen(handle, "w") as stream:
        stream.write(text)
    mask = os.umask(0)
    os.umask(mask)
    os.chmod(temporary, 0o666 & ~mask)
    os.replace(temporary, out)
    print(f"base_layers: wrote {out}")
    return 0


def compare_components(expected, found, limit):
    old = {record.split()[0]: record for record in expected}
    new = {record.split()[0]: record for record in found}
    missing = sorted(set(old) - set(new))
    extra = sorted(set(new) - set(old))
    changed = sorted(name for name in set(old) & set(new) if old[name] != new[name])
    lines = [f"  {len(missing)} missing, {len(extra)} extra, {len(changed)} changed"]
    for name in changed[:limit]:
        lines.append(f"  changed {old[name]}  ->  {new[name]}")
    for name in missing[:limit]:
        lines.append(f"  missing {old[name]}")
    for name in extra[:limit]:
        lines.append(f"  extra   {new[name]}")
    return lines


def cell_text(entry):
    return "absent" if entry is None else f"own {entry[0]} flat {entry[1]} shapes, sha256 {entry[2][:16]}"


def check(arguments):
    reference = read_digest(arguments.digest)
    placement, layout = measure(arguments.def_path, arguments.gds_path)
    limit = arguments.limit
    failures = 0
    lines = []

    def verdict(name, ok, detail, more=()):
        nonlocal failures
        lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            lines.extend(more)
            failures += 1

    # Design and die area
    expected = reference["placement"]
    for key in ("design", "units", "diearea"):
        verdict(key, expected[key] == placement[key],
                placement[key] if expected[key] == placement[key]
                else f"digest has '{expected[key]}', DEF has '{placement[key]}'")

    # Components
    records = placement["records"]
    same = str(len(records)) == expected["count"] and records_hash(records) == expected["sha256"]
    details = []
    if not same and expected["records"] is not None:
        details = compare_components(expected["records"], records, limit)
    elif not same:
        details = ["  the digest is brief, so the components that differ are not named"]
    verdict("components", same,
            f"{len(records)} components, sha256 {records_hash(records)}" if same
            else f"digest has {expected['count']} (sha256 {expected['sha256']}), "
                 f"DEF has {len(records)} (sha256 {records_hash(records)})",
            details)

    # Base layers
    gds = reference["gds"]
    for key in ("top", "dbu"):
        verdict(f"gds {key}", gds[key] == layout[key],
                layout[key] if gds[key] == layout[key] else f"digest has {gds[key]}, GDS has {layout[key]}")
    different = []
    for layer, datatype, name in BASE_LAYERS:
        old = gds["layers"][(layer, datatype)]
        new = layout["layers"][(layer, datatype)]
        if old != new:
            different.append(f"  layer {layer}/{datatype} {name}: digest has {old[0]} shapes (sha256 {old[1]}), "
                             f"GDS has {new[0]} shapes (sha256 {new[1]})")
    verdict("base layers", not different,
            f"{len(BASE_LAYERS)} layers equal" if not different
            else f"{len(different)} of {len(BASE_LAYERS)} layers differ", different)

    # Cells that hold base shapes
    old_cells, new_cells = gds["cells"], layout["cells"]
    names = sorted(set(old_cells) | set(new_cells))
    cell_lines = []
    for name in names:
        old, new = old_cells.get(name), new_cells.get(name)
        if old != new:
            cell_lines.append(f"  cell {name}: digest {cell_text(old)}, GDS {cell_text(new)}")
    verdict("cells", not cell_lines,
            f"{len(new_cells)} cells with base shapes equal" if not cell_lines
            else f"{len(cell_lines)} of {len(names)} cells with base shapes differ", cell_lines[:limit])

    lines.append(f"base_layers: {failures} failed")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Digest of a level's placement and base layers")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("write", "check"):
        command = commands.add_parser(name)
        command.add_argument("--def", dest="def_path", required=True, help="the level's 6_final.def")
        command.add_argument("--gds", dest="gds_path", required=True, help="the level's 6_final.gds")
        if name == "write":
            command.add_argument("--out", required=True, help="digest to write")
            command.add_argument("--brief", action="store_true",
                                 help="leave out the component list and keep its count and sha256")
        else:
            command.add_argument("--digest", required=True, help="digest to compare with")
            command.add_argument("--limit", type=int, default=10, help="differences listed per section")
    arguments = parser.parse_args()
    try:
        return write(arguments) if arguments.command == "write" else check(arguments)
    except DigestError as error:
        print(f"FAIL {error}")
        print("base_layers: could not run")
        return 2


if __name__ == "__main__":
    sys.exit(main())
