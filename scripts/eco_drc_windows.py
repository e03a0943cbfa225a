#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_drc_windows.py    ECO cells and rerouted nets in DRC windows
# -----------------------------------------------------------------------------

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

import klayout.db as kdb

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# ASAP7 GDS numbers of V1 to V7
CUT_LAYERS = (21, 25, 35, 45, 55, 65, 75)


class InputError(Exception):
    pass


# =============================================================================
# DEF reading
# =============================================================================

def def_statements(path):
    """Yield (section, tokens) for every statement of COMPONENTS and NETS."""
    section = None
    pending = []
    with open(path) as stream:
        for line in stream:
            if section is None:
                words = line.split()
                if words and words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    yield section, words
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    yield "UNITS", words
                continue
            if not pending:
                words = line.split()
                if not words:
                    continue
                if words[0] == "END":
                    if words[1:2] != [section]:
                        raise InputError(f"{path}: {' '.join(words)} inside {section}")
                    yield "END", words
                    section = None
                    continue
            pending.extend(line.replace("(", " ( ").replace(")", " ) ").split())
            if pending[-1] == ";":
                yield section, pending
                pending = []
    if section is not None or pending:
        raise InputError(f"{path}: ends inside {section or 'a statement'} (truncated?)")


def parse_wiring(tokens, keep_geometry):
    """Canonical form and geometry of one net's regular wiring."""
    canonical = []
    segments = []
    points = []
    rects = []
    wiring = []
    for token in tokens:
        if token == "NEW":
            wiring.append([])
        elif wiring:
            wiring[-1].append(token)

    for statement in wiring:
        layer = statement[0]
        items = [layer]
        previous = None
        pending_kind = "P"
        index = 1
        while index < len(statement):
            token = statement[index]
            if token == "(":
                close = statement.index(")", index)
                values = statement[index + 1:close]
                index = close + 1
                if pending_kind == "R":
                    if previous is None:
                        raise InputError(f"RECT before any point on {layer}")
                    dx1, dy1, dx2, dy2 = (int(value) for value in values)
                    items.append(("R", dx1, dy1, dx2, dy2))
                    if keep_geometry:
                        x, y = previous
                        rects.append((min(dx1, dx2) + x, min(dy1, dy2) + y, max(dx1, dx2) + x, max(dy1, dy2) + y))
                    pending_kind = "P"
                    continue
                if previous is None and "*" in values[:2]:
                    raise InputError(f"'*' in the first point on {layer}")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = values[2] if len(values) > 2 else ""
                items.append((pending_kind, x, y, extension))
                if keep_geometry and pending_kind == "P":
                    if previous is None:
                        points.append((x, y))
                    else:
                        segments.append((previous[0], previous[1], x, y))
                previous = (x, y)
                pending_kind = "P"
                continue
            if token in ("TAPERRULE", "STYLE", "SHAPE", "MASK"):
                items.append((token, statement[index + 1]))
                index += 2
                continue
            if token == "TAPER":
                items.append((token,))
            elif token == "RECT":
                pending_kind = "R"
            elif token == "VIRTUAL":
                pending_kind = "V"
            elif token in ORIENTATIONS:
                items.append(("O", token))
            else:
                items.append(("VIA", token))
            index += 1
        canonical.append(tuple(items))

    # A via sits on the first point of its statement, which is kept already
    digest = hashlib.blake2b(repr(sorted(canonical)).encode(), digest_size=16).digest()
    return digest, segments, points, rects


def read_def(path, keep_nets=None):
    """Units, placed components and per-net wiring digests of one DEF."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    units = None
    declared = {}
    components = {}
    nets = {}
    geometry = {}
    try:
        for section, tokens in def_statements(path):
            if section == "UNITS":
                units = int(tokens[3])
                continue
            if section == "END":
                continue
            if tokens[0] != "-":
                declared[section] = int(tokens[1])
                continue
            name = tokens[1]

            if section == "COMPONENTS":
                origin = None
                for index, token in enumerate(tokens):
                    if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                        origin = (int(tokens[index + 2]), int(tokens[index + 3]))
                        break
                components[name] = (tokens[2], origin)
                continue

            # Routing runs from a status keyword to the next '+' or the end
            wiring = []
            inside = False
            for index, token in enumerate(tokens):
                if token == "+" and index + 1 < len(tokens):
                    inside = tokens[index + 1] in ROUTE_STATUS
                    if inside:
                        wiring.append("NEW")
                    continue
                if inside and token not in ROUTE_STATUS and token != ";":
                    wiring.append(token)
            try:
                digest = parse_wiring(wiring, False)[0]
                if keep_nets is not None and keep_nets.get(name) != digest:
                    geometry[name] = parse_wiring(wiring, True)[1:]
            except (ValueError, IndexError, InputError) as error:
                raise InputError(f"{path}: net {name}: bad wiring ({error})") from None
            nets[name] = digest
    except (ValueError, IndexError) as error:
        raise InputError(f"{path}: unreadable statement ({error})") from None

    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    for section, found in (("COMPONENTS", components), ("NETS", nets)):
        if section not in declared:
            raise InputError(f"{path}: no {section} section")
        if declared[section] != len(found):
            raise InputError(f"{path}: {section} declares {declared[section]} entries, {len(found)} read")
    return units, components, nets, geometry


# =============================================================================
# Window reading
# =============================================================================

def read_windows(folder):
    """Drawn window boxes in um, keyed by window number."""
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise InputError(f"{report_path}: no such file")
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    for key in ("drc_violations", "drc_stock_markers"):
        if key not in figures:
            raise InputError(f"{report_path}: no {key} figure")

    paths = list((folder / "drc").glob("window*.gds"))
    paths = [path for path in paths if path.stem[6:].isdigit()]
    if not paths:
        raise InputError(f"{folder / 'drc'}: no window GDS")

    options = kdb.LoadLayoutOptions()
    layer_map = kdb.LayerMap()
    for number in CUT_LAYERS:
        layer_map.map(kdb.LayerInfo(number, 0), CUT_LAYERS.index(number))
    options.layer_map = layer_map
    options.create_other_layers = False

    windows = {}
    for path in sorted(paths, key=lambda item: int(item.stem[6:])):
        layout = kdb.Layout()
        layout.read(str(path), options)

        # Wires, cells, straps and pins that touch a window are kept whole,
        # so the extent of all small shapes overshoots by up to 2 um a side.
        # Cuts outside the window are dropped, so their extent is taken. An
        # edge with no cut near it (at a macro or the die edge) reads short.
        box = kdb.DBox()
        for top in layout.top_cells():
            for layer in layout.layer_indexes():
                box += top.dbbox_per_layer(layer)
        if box.empty():
            raise InputError(f"{path}: no V1 to V7 cut in the window, its box cannot be read")
        windows[int(path.stem[6:])] = box

    # Cross-check against the count in the DRC notes
    notes = report.get("checks", {}).get("drc", {}).get("notes", [])
    stated = None
    for note in notes:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            stated = (int(match.group(1)), int(match.group(2)))
    if stated and stated[0] != len(windows):
        raise InputError(f"{report_path}: deck ran on {stated[0]} windows, {len(windows)} window GDS found")
    return figures, windows, stated


# =============================================================================
# Geometry
# =============================================================================

def segment_meets_box(segment, box):
    x1, y1, x2, y2 = segment
    left, bottom, right, top = box
    if max(x1, x2) < left or min(x1, x2) > right or max(y1, y2) < bottom or min(y1, y2) > top:
        return False
    if x1 == x2 or y1 == y2:
        return True

    # Diagonal wire: the box misses it only if every corner is on one side
    sides = [(x2 - x1) * (y - y1) - (y2 - y1) * (x - x1)
             for x in (left, right) for y in (bottom, top)]
    return min(sides) <= 0 <= max(sides)


def boxes_meet(first, second):
    return (first[0] <= second[2] and second[0] <= first[2]
            and first[1] <= second[3] and second[1] <= first[3])


def point_in_box(point, box):
    left, bottom, right, top = box
    return left <= point[0] <= right and bottom <= point[1] <= top


# =============================================================================
# Main
# =============================================================================

def build_report(args):
    start_units, start_components, start_nets, _ = read_def(args.start_def)
    units, components, nets, geometry = read_def(args.final_def, keep_nets=start_nets)
    if units != start_units:
        raise InputError(f"DEF units differ: {start_units} and {units} per um")
    if units != 1000:
        print(f"eco_drc_windows: note, {units} DEF units per um (1000 expected)", file=sys.stderr)
    figures, windows, stated = read_windows(Path(args.signoff))

    eco_cells = {name: origin for name, (_, origin) in components.items()
                 if name not in start_components and not name.startswith("FILLER")}
    unplaced = sorted(name for name, origin in eco_cells.items() if origin is None)
    placed = {name: origin for name, origin in eco_cells.items() if origin is not None}
    new_nets = [name for name in nets if name not in start_nets]
    removed_cells = [name for name in start_components
                     if name not in components and not name.startswith("FILLER")]

    # Windows in DEF units
    boxes = {number: (round(box.left * units), round(box.bottom * units),
                      round(box.right * units), round(box.top * units))
             for number, box in windows.items()}

    rows = []
    cells_seen = set()
    nets_seen = set()
    for number, box in boxes.items():
        cells = [name for name, origin in placed.items() if point_in_box(origin, box)]
        routed = [name for name, (segments, points, rects) in geometry.items()
                  if any(segment_meets_box(segment, box) for segment in segments)
                  or any(point_in_box(point, box) for point in points)
                  or any(boxes_meet(rect, box) for rect in rects)]
        cells_seen.update(cells)
        nets_seen.update(routed)
        if cells or routed:
            rows.append((number, windows[number], len(cells), len(routed)))

    lines = []
    lines.append("# ECO cells and rerouted nets in sign-off DRC windows (scripts/eco_drc_windows.py)")
    lines.append(f"start DEF       {args.start_def}")
    lines.append(f"final DEF       {args.final_def}")
    lines.append(f"sign-off run    {args.signoff}")
    lines.append(f"DEF units       {units} per um")
    lines.append(f"components      {len(start_components)} start, {len(components)} final")
    lines.append(f"nets            {len(start_nets)} start, {len(nets)} final")
    lines.append(f"ECO cells       {len(eco_cells)} new, fillers excluded ({len(unplaced)} unplaced)")
    lines.append(f"removed cells   {len(removed_cells)}, fillers excluded")
    unwired = [name for name, shapes in geometry.items() if not any(shapes)]
    lines.append(f"rerouted nets   {len(geometry)} ({len(new_nets)} new, {len(unwired)} without wiring)")
    for key in ("cells_added", "cells_removed", "nets_rerouted"):
        if key in figures:
            lines.append(f"report.json     {key} {figures[key]:g}")
    lines.append(f"report.json     drc_violations {figures['drc_violations']:g}, "
                 f"drc_stock_markers {figures['drc_stock_markers']:g}")
    if stated:
        lines.append(f"windows drawn   {len(windows)} of the die's {stated[1]}")
    else:
        lines.append(f"windows drawn   {len(windows)} (report.json gives no total)")
    lines.append("window box      extent of the V1 to V7 cuts in each window GDS")
    lines.append("")

    lines.append(f"{'window':>6}  {'box (um)':<40}  {'ECO cells':>9}  {'rerouted nets':>13}")
    for number, box, cell_count, net_count in rows:
        text = f"({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f})"
        lines.append(f"{number:>6}  {text:<40}  {cell_count:>9}  {net_count:>13}")
    if not rows:
        lines.append("  no drawn window holds an ECO cell or a rerouted net")
    lines.append("")

    lines.append(f"windows with ECO content                  {len(rows)} of {len(windows)}")
    lines.append(f"ECO cells in a drawn window               {len(cells_seen)} of {len(eco_cells)}")
    lines.append(f"rerouted nets with a segment in a window  {len(nets_seen)} of {len(geometry)}")

    # Coverage of the ECO cell spread
    if placed:
        xs = [origin[0] for origin in placed.values()]
        ys = [origin[1] for origin in placed.values()]
        spread = kdb.Box(min(xs), min(ys), max(xs), max(ys))
        text = (f"({spread.left / units:.3f}, {spread.bottom / units:.3f}) "
                f"({spread.right / units:.3f}, {spread.top / units:.3f})")
        lines.append(f"ECO cell origins span (um)                {text}")
        if spread.area() > 0:
            drawn = kdb.Region()
            for box in boxes.values():
                drawn.insert(kdb.Box(*box))
            covered = (drawn.merged() & kdb.Region(spread)).area()
            lines.append(f"drawn windows cover                       "
                         f"{100.0 * covered / spread.area():.1f} % of that span")
        else:
            lines.append("drawn windows cover                       not defined, the span has no area")
    else:
        lines.append("ECO cell origins span                     none, no placed ECO cell")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="ECO cells and rerouted nets in sign-off DRC windows")
    parser.add_argument("--start-def", required=True, help="DEF the ECO started from")
    parser.add_argument("--def", dest="final_def", required=True, help="DEF after the ECO")
    parser.add_argument("--signoff", required=True, help="signoff --out folder with drc/ and report.json")
    parser.add_argument("--out", required=True, help="text report")
    args = parser.parse_args()

    try:
        text = build_report(args)
        Path(args.out).write_text(text)
    except (OSError, RuntimeError, ValueError, KeyError, IndexError, InputError) as error:
        print(f"eco_drc_windows: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
