#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_map.py    static IR drop maps and summary by region
# -----------------------------------------------------------------------------

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(Exception):
    pass


# =============================================================================
# Inputs
# =============================================================================
def read_supply(log_path):
    if not log_path.is_file():
        raise InputError(f"{log_path}: missing")
    text = log_path.read_text(errors="replace")
    supply = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", text, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", text, re.M)
    percent = re.search(r"^Percentage drop\s*:\s*(\S+)\s*%", text, re.M)
    if not (supply and worst and percent):
        raise InputError(f"{log_path}: no IR report")
    try:
        return float(supply.group(1)), float(worst.group(1)), float(percent.group(1))
    except ValueError as error:
        raise InputError(f"{log_path}: {error}") from None


def read_voltages(csv_path):
    if not csv_path.is_file():
        raise InputError(f"{csv_path}: missing")
    names, xs, ys, volts = [], [], [], []
    with csv_path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise InputError(f"{csv_path}: header is {header}, expected {HEADER}")
        for row in reader:
            if len(row) != len(HEADER):
                raise InputError(f"{csv_path}:{reader.line_num}: {len(row)} fields")
            try:
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                volts.append(float(row[5]))
            except ValueError:
                raise InputError(f"{csv_path}:{reader.line_num}: not a number") from None
            names.append(row[0])
    if not names:
        raise InputError(f"{csv_path}: no rows")
    names = [name.replace("\\", "") for name in names]
    return np.array(names, dtype=object), np.array(xs), np.array(ys), np.array(volts)


def read_block_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        if not Path(path).is_file():
            raise InputError(f"{path}: missing")
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if re.search(r"\bCLASS\s+BLOCK\b", body) and size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if lef_paths and not sizes:
        raise InputError("no block macro in " + ", ".join(map(str, lef_paths)))
    return sizes


def read_def(def_path, sizes):
    if not Path(def_path).is_file():
        raise InputError(f"{def_path}: missing")
    text = Path(def_path).read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and components):
        raise InputError(f"{def_path}: no units, die area or components")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    macros = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
    for match in pattern.finditer(components.group(1)):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        macros.append((name.replace("\\", ""), x0, y0, x0 + width, y0 + height))

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for match in re.finditer(r"LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            blockages.append((match.group(1), *[int(value) / scale for value in match.groups()[1:]]))
    return die_box, sorted(macros), blockages


# =============================================================================
# Regions
# =============================================================================
def compass(x, y, die):
    vertical = "north" if y > (die[1] + die[3]) / 2 else "south"
    horizontal = "west" if x < (die[0] + die[2]) / 2 else "east"
    return f"{vertical}-{horizontal}"


def classify(xs, ys, die, macros, near):
    labels = np.full(xs.shape, "", dtype=object)
    if not macros:
        labels[:] = "core"
        return labels, []

    # Cells within reach of a macro go to the nearest one
    distance = np.full(xs.shape, np.inf)
    owner = np.full(xs.shape, -1)
    for index, (_, x0, y0, x1, y1) in enumerate(macros):
        dx = np.maximum(np.maximum(x0 - xs, xs - x1), 0.0)
        dy = np.maximum(np.maximum(y0 - ys, ys - y1), 0.0)
        gap = np.hypot(dx, dy)
        closer = gap < distance
        distance[closer] = gap[closer]
        owner[closer] = index
    names = [f"SRAM {name} ({compass((x0 + x1) / 2, (y0 + y1) / 2, die)})" for name, x0, y0, x1, y1 in macros]
    by_macro = distance <= near
    labels[by_macro] = np.array(names, dtype=object)[owner[by_macro]]

    # The rest by the bands between the macro columns and rows
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    west = max([m[3] for m in macros if (m[1] + m[3]) / 2 < middle_x], default=die[0])
    east = min([m[1] for m in macros if (m[1] + m[3]) / 2 >= middle_x], default=die[2])
    south = max([m[4] for m in macros if (m[2] + m[4]) / 2 < middle_y], default=die[1])
    north = min([m[2] for m in macros if (m[2] + m[4]) / 2 >= middle_y], default=die[3])
    column = np.where(xs < west, "west", np.where(xs > east, "east", "middle"))
    row = np.where(ys < south, "south", np.where(ys > north, "north", "middle"))
    band_names = {
        ("middle", "middle"): "centre",
        ("middle", "north"): "north middle",
        ("middle", "south"): "south middle",
        ("west", "middle"): "west middle",
        ("east", "middle"): "east middle",
        ("west", "north"): "north-west corner",
        ("east", "north"): "north-east corner",
        ("west", "south"): "south-west corner",
        ("east", "south"): "south-east corner",
    }
    rest = ~by_macro
    labels[rest] = [band_names[(c, r)] for c, r in zip(column[rest], row[rest])]
    order = names + [band_names[key] for key in band_names]
    return labels, order


# =============================================================================
# Picture
# =============================================================================
# Viridis, sampled at nine points
PALETTE = np.array([
    (68, 1, 84), (71, 44, 122), (59, 81, 139), (44, 113, 142), (33, 144, 141),
    (39, 173, 129), (92, 200, 99), (170, 220, 50), (253, 231, 37),
], dtype=float)

GLYPHS = {
    "0": "0E 11 13 15 19 11 0E", "1": "04 0C 04 04 04 04 0E", "2": "0E 11 01 02 04 08 1F",
    "3": "1F 02 04 02 01 11 0E", "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E",
    "6": "06 08 10 1E 11 11 0E", "7": "1F 01 02 04 08 08 08", "8": "0E 11 11 0E 11 11 0E",
    "9": "0E 11 11 0F 01 02 0C", ".": "00 00 00 00 00 0C 0C", "%": "18 19 02 04 08 13 03",
    "-": "00 00 00 1F 00 00 00", " ": "00 00 00 00 00 00 00", "(": "02 04 08 08 08 04 02",
    ")": "08 04 02 02 02 04 08", ",": "00 00 00 00 0C 04 08", "/": "00 01 02 04 08 10 00",
    "A": "0E 11 11 1F 11 11 11", "C": "0E 11 10 10 10 11 0E", "D": "1E 11 11 11 11 11 1E",
    "E": "1F 10 10 1E 10 10 1F", "I": "0E 04 04 04 04 04 0E", "M": "11 1B 15 15 11 11 11",
    "N": "11 19 15 13 11 11 11", "O": "0E 11 11 11 11 11 0E", "P": "1E 11 11 1E 10 10 10",
    "R": "1E 11 11 1E 14 12 11", "S": "0F 10 10 0E 01 01 1E", "T": "1F 04 04 04 04 04 04",
    "U": "11 11 11 11 11 11 0E", "V": "11 11 11 11 11 0A 04", "W": "11 11 11 15 15 15 0A",
    "X": "11 11 0A 04 0A 11 11", "Y": "11 11 0A 04 04 04 04", "L": "10 10 10 10 10 10 1F",
    "B": "1E 11 11 1E 11 11 1E", "H": "11 11 11 1F 11 11 11", "K": "11 12 14 18 14 12 11",
    "G": "0E 11 10 17 11 11 0F", "F": "1F 10 10 1E 10 10 10",
}


def colours(values, low, high):
    span = max(high - low, 1e-12)
    position = np.clip((values - low) / span, 0.0, 1.0) * (len(PALETTE) - 1)
    index = np.minimum(position.astype(int), len(PALETTE) - 2)
    fraction = (position - index)[..., None]
    return (PALETTE[index] * (1 - fraction) + PALETTE[index + 1] * fraction).astype(np.uint8)


def draw_text(image, x, y, text, colour, scale=2):
    for character in text.upper():
        rows = GLYPHS.get(character, GLYPHS[" "]).split()
        for row_index, row in enumerate(rows):
            bits = int(row, 16)
            for column in range(5):
                if bits & (1 << (4 - column)):
                    top = y + row_index * scale
                    left = x + column * scale
                    image[top:top + scale, left:left + scale] = colour
        x += 6 * scale


def draw_box(image, x0, y0, x1, y1, colour, dash=0):
    height, width, _ = image.shape
    x0, x1 = sorted((max(0, min(width - 1, x0)), max(0, min(width - 1, x1))))
    y0, y1 = sorted((max(0, min(height - 1, y0)), max(0, min(height - 1, y1))))
    for offset in range(2):
        for xs in range(x0, x1 + 1):
            if not dash or (xs // dash) % 2 == 0:
                image[min(y0 + offset, height - 1), xs] = colour
                image[max(y1 - offset, 0), xs] = colour
        for ys in range(y0, y1 + 1):
            if not dash or (ys // dash) % 2 == 0:
                image[ys, min(x0 + offset, width - 1)] = colour
                image[ys, max(x1 - offset, 0)] = colour


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def draw_map(path, net, xs, ys, drop_mv, die, macros, blockages, worst, bin_um, pixels):
    columns = int(np.ceil((die[2] - die[0]) / bin_um))
    rows = int(np.ceil((die[3] - die[1]) / bin_um))
    column = np.clip(((xs - die[0]) / bin_um).astype(int), 0, columns - 1)
    row = np.clip(((die[3] - ys) / bin_um).astype(int), 0, rows - 1)
    grid = np.full((rows, columns), -np.inf)
    np.maximum.at(grid, (row, column), drop_mv)

    # Bins that fall between two rails of the net take their neighbours' worst
    padded = np.pad(grid, 1, constant_values=-np.inf)
    neighbours = np.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    grid = np.where(np.isfinite(grid), grid, neighbours)
    empty = ~np.isfinite(grid)

    # Die at the top left, colour bar on the right, labels below
    margin = 20
    map_width, map_height = columns * pixels, rows * pixels
    bar_left = margin + map_width + 30
    width = bar_left + 150
    height = margin + map_height + 60
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    low, high = 0.0, float(drop_mv.max())
    tile = colours(np.where(empty, 0.0, grid), low, high)
    tile[empty] = (90, 90, 90)
    tile = np.repeat(np.repeat(tile, pixels, axis=0), pixels, axis=1)
    image[margin:margin + map_height, margin:margin + map_width] = tile

    def to_pixel(x, y):
        return (margin + int(round((x - die[0]) / bin_um * pixels)),
                margin + int(round((die[3] - y) / bin_um * pixels)))

    for layer, x0, y0, x1, y1 in blockages:
        left, top = to_pixel(x0, y1)
        right, bottom = to_pixel(x1, y0)
        draw_box(image, left, top, right, bottom, (255, 80, 200), dash=6)
    for _, x0, y0, x1, y1 in macros:
        left, top = to_pixel(x0, y1)
        right, bottom = to_pixel(x1, y0)
        draw_box(image, left, top, right, bottom, (255, 255, 255))
    draw_box(image, margin - 1, margin - 1, margin + map_width, margin + map_height, (0, 0, 0))

    # Worst point
    px, py = to_pixel(*worst)
    for step in range(-8, 9):
        for thick in (-1, 0, 1):
            for cx, cy in ((px + step, py + thick), (px + thick, py + step)):
                if 0 <= cx < width and 0 <= cy < height:
                    image[cy, cx] = (230, 0, 0)

    # Colour bar
    bar = colours(np.linspace(high, low, map_height)[:, None].repeat(24, axis=1), low, high)
    image[margin:margin + map_height, bar_left:bar_left + 24] = bar
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        value = low + fraction * (high - low)
        y = margin + int(round((1 - fraction) * (map_height - 1)))
        image[y, bar_left + 24:bar_left + 30] = (0, 0, 0)
        draw_text(image, bar_left + 34, max(0, y - 7), f"{value:.1f}", (0, 0, 0))
    draw_text(image, bar_left, margin + map_height + 8, "MV", (0, 0, 0))

    title = f"{net} STATIC DROP, WORST {high:.2f} MV AT {worst[0]:.1f},{worst[1]:.1f}"
    draw_text(image, margin, margin + map_height + 12, title, (0, 0, 0))
    draw_text(image, margin, margin + map_height + 34, "WHITE SRAM, DASHED M7 CHANNEL, GREY NO CELLS", (80, 80, 80))
    write_png(path, image)


# =============================================================================
# Summary
# =============================================================================
def summarize(net, supply, base, reported, names, xs, ys, drop_mv, labels, order, worst_count):
    lines = []
    worst = int(np.argmax(drop_mv))
    percent = 100.0 * drop_mv[worst] / (1000.0 * base)
    lines.append(f"{net}")
    lines.append(f"  net voltage       {supply:.3f} V")
    lines.append(f"  worst drop        {drop_mv[worst]:.2f} mV  {percent:.2f} % of {base:.3f} V")
    lines.append(f"  solver's report   {1000.0 * reported[0]:.2f} mV  {reported[1]:.2f} %")
    lines.append(f"  at                {xs[worst]:.3f}, {ys[worst]:.3f} um  {names[worst]}  ({labels[worst]})")
    lines.append(f"  mean drop         {drop_mv.mean():.2f} mV over {len(drop_mv)} terminals")
    lines.append("")

    lines.append(f"  {worst_count} worst terminals by region")
    top = np.argsort(-drop_mv, kind="stable")[:worst_count]
    for region in order:
        members = [index for index in top if labels[index] == region]
        if not members:
            continue
        lines.append(f"    {region}")
        for index in members:
            lines.append(f"      {drop_mv[index]:7.2f} mV  {xs[index]:8.3f} {ys[index]:8.3f}  {names[index]}")
    lines.append("")

    macros = [region for region in order if region.startswith("SRAM ")]
    if macros:
        lines.append("  macro terminals")
        for region in macros:
            instance = region.split()[1]
            hits = np.flatnonzero(names == instance)
            if hits.size:
                lines.append(f"    {instance:<40} {drop_mv[hits].max():7.2f} mV")
        lines.append("")

    lines.append("  drop by region")
    lines.append(f"    {'region':<52} {'cells':>7} {'mean':>7} {'p99':>7} {'max':>7}  {'max at':>17}")
    for region in order:
        mask = labels == region
        if not mask.any():
            continue
        values = drop_mv[mask]
        local = np.flatnonzero(mask)[int(np.argmax(values))]
        lines.append(f"    {region:<52} {mask.sum():>7d} {values.mean():>7.2f} {np.percentile(values, 99):>7.2f} "
                     f"{values.max():>7.2f}  {xs[local]:>8.2f},{ys[local]:>8.2f}")
    lines.append("")
    return lines


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="Maps and summary of the static IR drop from the sign-off solver")
    parser.add_argument("ir_dir", type=Path, help="folder with NET.voltage.csv and NET.log")
    parser.add_argument("--def", dest="def_path", type=Path, help="final DEF, for the die, macros and blockages")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="LEF with the block macros")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--near", type=float, default=6.0, help="um from a macro counted as its region")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--bin", type=float, default=0.5, help="um per map cell")
    parser.add_argument("--pixels", type=int, default=3, help="pixels per map cell")
    args = parser.parse_args()

    try:
        if not args.ir_dir.is_dir():
            raise InputError(f"{args.ir_dir}: not a folder")
        if args.def_path and not args.lef:
            raise InputError("--def needs --lef for the macro sizes")
        sizes = read_block_sizes(args.lef)
        die, macros, blockages = (None, [], [])
        if args.def_path:
            die, macros, blockages = read_def(args.def_path, sizes)
            if not macros:
                raise InputError(f"{args.def_path}: no placed block macro")

        rails = {net: read_supply(args.ir_dir / f"{net}.log") for net in args.nets}
        base = max(supply for supply, _, _ in rails.values())
        if base <= 0:
            raise InputError("no power net among " + " ".join(args.nets))
        args.out.mkdir(parents=True, exist_ok=True)

        report = []
        for net in args.nets:
            supply, *reported = rails[net]
            names, xs, ys, volts = read_voltages(args.ir_dir / f"{net}.voltage.csv")
            drop_mv = 1000.0 * (supply - volts if supply > 0 else volts)
            net_die = die or [xs.min(), ys.min(), xs.max(), ys.max()]
            labels, order = classify(xs, ys, net_die, macros, args.near)
            order = order or ["core"]
            report.extend(summarize(net, supply, base, reported, names, xs, ys, drop_mv, labels, order, args.worst))
            worst = int(np.argmax(drop_mv))
            draw_map(args.out / f"{net}_ir_map.png", net, xs, ys, drop_mv, net_die, macros, blockages,
                     (xs[worst], ys[worst]), args.bin, args.pixels)
    except (InputError, OSError) as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 1

    text = "\n".join(report)
    (args.out / "ir_summary.txt").write_text(text + "\n")
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
