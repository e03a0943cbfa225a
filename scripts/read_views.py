#!/usr/bin/env python3
"""Summarise the block's hand-off views as the top-level integrator reads them.

Usage: read_views.py LEF SS_LIB FF_LIB [SHIFT_SS_LIB SHIFT_FF_LIB]

Prints, for the LEF: the macro size, the signal pins by edge and layer, the
supply pins with their layer and count, the obstruction layers, and every
obstruction or pin shape on M7 that lies inside the two M7 channels of
doc/integration.rst, section 4. For each Liberty file: the library and cell
name, the cell area, the pins by port group with their direction, the timing
arcs of each group by related pin and timing type, and the arcs with a value
at or below zero.

Given the shift-mode Liberty files as well, it lists their arcs at the scan,
test and reset ports with the range of their values, and compares each
corner's func and shift files arc by arc: the arcs found in one mode only,
and the arcs whose values differ by more than 0.5 ps.

This is a reading aid, not a check: it prints what it finds and gives no
verdict. It stops with an error if a file cannot be read or holds no macro,
no cell or no pin, so that an empty summary is never printed.
"""
import re
import sys
from collections import Counter, defaultdict

# Channel x ranges on M7 (um), as stated in doc/integration.rst, section 4.
CHANNELS = {"west": (7.344, 38.064), "east": (146.032, 176.752)}
GROUPS = ("clk", "ring_clk", "rst", "syn_", "wt_", "ring_in_", "ring_out_",
          "scan_", "test_")


def group_of(pin):
    base = pin.split("[")[0]
    for g in GROUPS:
        if g.endswith("_"):
            if base.startswith(g):
                return g + "*"
        elif base == g or base.startswith(g + "_"):
            return base
    return base


def read_lef(path):
    text = open(path).read()
    m = re.search(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S)
    if not m:
        sys.exit(f"read_views: no MACRO in {path}")
    body = m.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        sys.exit(f"read_views: no SIZE in {path}")
    w, h = float(size.group(1)), float(size.group(2))
    pins = re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S)
    if not pins:
        sys.exit(f"read_views: no PIN in {path}")
    signal = Counter()
    supply = {}
    m7_in_channel = []
    for name, pbody in pins:
        use = re.search(r"USE\s+(\w+)", pbody)
        use = use.group(1) if use else "SIGNAL"
        shapes = []
        layer = None
        for line in pbody.splitlines():
            lm = re.match(r"\s*LAYER\s+(\S+)", line)
            if lm:
                layer = lm.group(1)
            rm = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rm:
                shapes.append((layer, *map(float, rm.groups())))
        if not shapes:
            sys.exit(f"read_views: pin {name} has no shape in {path}")
        if use in ("POWER", "GROUND"):
            layers = sorted({s[0] for s in shapes})
            supply[name] = (use, layers, len(shapes),
                            min(s[1] for s in shapes), max(s[3] for s in shapes))
        for layer, x1, y1, x2, y2 in shapes:
            if use not in ("POWER", "GROUND"):
                edge = ("south" if y1 <= 0.0 else "north" if y2 >= h else
                        "west" if x1 <= 0.0 else "east" if x2 >= w else "inside")
                signal[(group_of(name), edge, layer)] += 1
            if layer == "M7":
                for cname, (cx1, cx2) in CHANNELS.items():
                    if x1 < cx2 and x2 > cx1:
                        m7_in_channel.append((name, cname, x1, y1, x2, y2))
    obs_layers = Counter()
    om = re.search(r"OBS(.*?)END\b", body, re.S)
    if om:
        layer = None
        for line in om.group(1).splitlines():
            lm = re.match(r"\s*LAYER\s+(\S+)", line)
            if lm:
                layer = lm.group(1)
            rm = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rm:
                obs_layers[layer] += 1
                if layer == "M7":
                    x1, y1, x2, y2 = map(float, rm.groups())
                    for cname, (cx1, cx2) in CHANNELS.items():
                        if x1 < cx2 and x2 > cx1:
                            m7_in_channel.append(("OBS", cname, x1, y1, x2, y2))
    print(f"LEF {path}: macro {m.group(1)}, {w} x {h} um, {len(pins)} pins")
    print("  signal pin shapes by group, edge and layer:")
    for (g, edge, layer), n in sorted(signal.items()):
        print(f"    {g:<12} {edge:<6} {layer:<4} {n}")
    print("  supply pins:")
    for name, (use, layers, n, x1, x2) in sorted(supply.items()):
        print(f"    {name:<4} {use:<6} on {','.join(layers)}: {n} straps, "
              f"x {x1} to {x2} um")
    print("  obstruction rectangles by layer: " +
          ", ".join(f"{k} {v}" for k, v in sorted(obs_layers.items())))
    print(f"  M7 shapes inside the channels: {len(m7_in_channel)}")
    for s in m7_in_channel[:20]:
        print("    " + " ".join(map(str, s)))


# Ports listed one by one in the shift views, and the tolerance of the
# comparison between modes (ps)
TEST_PORTS = ("scan_in", "scan_out", "scan_en", "test_mode", "rst_n", "ring_rst_n")
TOLERANCE = 0.5
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")

TOKEN = re.compile(r"(\w+)\s*\(\s*\"?([^\"()]*)\"?\s*\)\s*\{"
                   r"|(\})"
                   r"|\b(values|index_1)\s*\(([^()]*)\)\s*;"
                   r"|\b(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def parse_lib(path):
    """Library name, cell name, area, pin directions and timing arcs."""
    text = open(path).read().replace("\\\n", "")
    lm = re.search(r"\blibrary\s*\(\s*\"?(\w+)\"?\s*\)", text)
    cm = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not lm or not cm:
        sys.exit(f"read_views: no library or cell in {path}")
    am = re.search(r"\barea\s*:\s*([\d.]+)", text[cm.end():])
    if not am:
        sys.exit(f"read_views: no area in {path}")

    # Walk the groups with their nesting, so that each timing group is
    # charged to the pin or bus that holds it and each table to its timing.
    stack = []
    pins = {}
    arcs = []
    timing = None
    for t in TOKEN.finditer(text, cm.start()):
        if t.group(1):
            kind = t.group(1)
            stack.append((kind, t.group(2)))
            if kind == "timing":
                timing = {"tables": {}}
        elif t.group(3):
            if not stack:
                continue
            kind, name = stack.pop()
            if kind == "timing" and timing is not None:
                owner = next((n for k, n in reversed(stack) if k in ("pin", "bus")), None)
                if owner is not None:
                    if not any(v is not None for v in first_values(timing["tables"])):
                        sys.exit(f"read_views: timing group without values at {owner} in {path}")
                    arcs.append((owner, timing.get("related_pin", "?"),
                                 timing.get("timing_type", "combinational"),
                                 timing["tables"]))
                timing = None
            if not stack:
                break
        elif t.group(4):
            if t.group(4) == "values" and timing is not None and stack and stack[-1][0] in TABLES:
                timing["tables"][stack[-1][0]] = [float(v) for v in NUMBER.findall(t.group(5))]
        else:
            key, val = t.group(6), t.group(7).strip()
            if key == "direction":
                owner = next((n for k, n in reversed(stack) if k in ("pin", "bus")), None)
                if owner is not None:
                    pins[owner] = val
            elif timing is not None and key in ("related_pin", "timing_type"):
                timing[key] = val
    if not pins:
        sys.exit(f"read_views: no pin in {path}")
    return {"path": path, "library": lm.group(1), "cell": cm.group(1),
            "area": am.group(1), "pins": pins, "arcs": arcs}


def first_values(tables):
    """Rise and fall value of an arc: the constraint, or the delay at the first load."""
    rise = tables.get("rise_constraint", tables.get("cell_rise"))
    fall = tables.get("fall_constraint", tables.get("cell_fall"))
    return (rise[0] if rise else None, fall[0] if fall else None)


def span(values):
    values = [v for v in values if v is not None]
    if not values:
        return "-"
    low, high = min(values), max(values)
    return f"{low:.1f}" if high - low < 0.05 else f"{low:.1f}..{high:.1f}"


def read_lib(path):
    lib = parse_lib(path)
    pins, arcs = lib["pins"], lib["arcs"]
    print(f"Liberty {path}: library {lib['library']}, cell {lib['cell']}, "
          f"area {lib['area']} um2, {len(pins)} pin or bus groups")
    counts = defaultdict(Counter)
    for owner, related, kind, _ in arcs:
        counts[group_of(owner)][(related, kind)] += 1
    groups = defaultdict(list)
    for p, d in pins.items():
        groups[group_of(p)].append(d)
    for g in sorted(groups):
        dirs = ",".join(sorted(set(groups[g])))
        arc = "; ".join(f"{rp} {tt} x{n}" for (rp, tt), n in sorted(counts[g].items()))
        print(f"    {g:<12} {dirs:<7} {len(groups[g]):>3}  {arc or 'no arc'}")

    low = defaultdict(list)
    for owner, related, kind, tables in arcs:
        worst = min(v for v in first_values(tables) if v is not None)
        if worst <= 0.0:
            low[(owner.split("[")[0], related, kind)].append(worst)
    print("  arcs with a value at or below zero (ps):" + ("" if low else " none"))
    for (port, related, kind), values in sorted(low.items()):
        print(f"    {port:<14} {related:<10} {kind:<15} x{len(values):<3} lowest {min(values):.1f}")
    return lib


def list_test_ports(lib):
    """Arcs at the scan, test and reset ports, by port, clock and type."""
    print(f"  {lib['library']}: arcs at the scan, test and reset ports "
          "(ps; rise and fall constraint, or delay at the first load index)")
    print(f"    {'port':<11} {'related':<10} {'type':<15} {'pins':>4}  {'rise':<16} fall")
    for port in TEST_PORTS:
        found = defaultdict(lambda: ([], []))
        for owner, related, kind, tables in lib["arcs"]:
            if owner.split("[")[0] == port:
                rise, fall = first_values(tables)
                found[(related, kind)][0].append(rise)
                found[(related, kind)][1].append(fall)
        if not found:
            print(f"    {port:<11} no arc")
        for (related, kind), (rises, falls) in sorted(found.items()):
            print(f"    {port:<11} {related:<10} {kind:<15} {len(rises):>4}  "
                  f"{span(rises):<16} {span(falls)}")


def compare_modes(func, shift):
    """Arcs of one corner in func and shift mode, pin by pin."""
    def keyed(lib):
        table = {}
        for owner, related, kind, tables in lib["arcs"]:
            table[(owner, related, kind)] = first_values(tables)
        return table

    func_arcs, shift_arcs = keyed(func), keyed(shift)
    print(f"Modes compared: {func['path']} (func) and {shift['path']} (shift)")
    both = sorted(set(func_arcs) & set(shift_arcs))
    for title, only in (("only in func", set(func_arcs) - set(shift_arcs)),
                        ("only in shift", set(shift_arcs) - set(func_arcs))):
        grouped = Counter((o.split("[")[0], r, k) for o, r, k in only)
        print(f"  {title}:" + ("" if grouped else " none"))
        for (port, related, kind), n in sorted(grouped.items()):
            print(f"    {port:<14} {related:<10} {kind:<15} x{n}")

    differing = defaultdict(list)
    for key in both:
        deltas = [s - f for f, s in zip(func_arcs[key], shift_arcs[key])
                  if f is not None and s is not None]
        if deltas and max(abs(d) for d in deltas) > TOLERANCE:
            largest = max(deltas, key=abs)
            differing[(key[0].split("[")[0], key[1], key[2])].append((largest, key[0]))
    print(f"  in both: {len(both)}, of which {sum(len(v) for v in differing.values())} "
          f"differ by more than {TOLERANCE} ps (shift minus func):")
    for (port, related, kind), items in sorted(differing.items()):
        delta, pin = max(items, key=lambda item: abs(item[0]))
        print(f"    {port:<14} {related:<10} {kind:<15} x{len(items):<3} largest {delta:+.1f} at {pin}")


def main():
    if len(sys.argv) not in (4, 6):
        sys.exit(__doc__)
    read_lef(sys.argv[1])
    func = [read_lib(path) for path in sys.argv[2:4]]
    if len(sys.argv) == 6:
        shift = [read_lib(path) for path in sys.argv[4:6]]
        for lib in shift:
            list_test_ports(lib)
        for func_lib, shift_lib in zip(func, shift):
            compare_modes(func_lib, shift_lib)


if __name__ == "__main__":
    main()
