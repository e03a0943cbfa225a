#!/usr/bin/env python3
"""Summarise the block's hand-off views as the top-level integrator reads them.

Usage: read_views.py LEF SS_LIB FF_LIB

Prints, for the LEF: the macro size, the signal pins by edge and layer, the
supply pins with their layer and count, the obstruction layers, and every
obstruction or pin shape on M7 that lies inside the two M7 channels of
doc/integration.rst, section 4. For each Liberty file: the cell area, the
pins by port group with their direction, and the timing arcs of each group
by related pin and timing type.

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


def read_lib(path):
    text = open(path).read()
    cm = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cm:
        sys.exit(f"read_views: no cell in {path}")
    am = re.search(r"\barea\s*:\s*([\d.]+)", text[cm.end():])
    if not am:
        sys.exit(f"read_views: no area in {path}")
    # Walk pin and bus groups with their nesting so that each timing group is
    # charged to the pin or bus that holds it.
    tokens = re.finditer(r"(\b(?:pin|bus|timing)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{)|(\{)|(\})"
                         r"|\b(direction|related_pin|timing_type)\s*:\s*\"?([\w\[\]]+)\"?",
                         text[cm.end():])
    stack = []
    pins = {}
    arcs = defaultdict(Counter)
    current_timing = None
    for t in tokens:
        if t.group(1):
            kind = t.group(1).split("(")[0].strip()
            stack.append((kind, t.group(2)))
            if kind == "timing":
                current_timing = {}
        elif t.group(3):
            stack.append(("other", ""))
        elif t.group(4):
            if not stack:
                continue
            kind, name = stack.pop()
            if kind == "timing":
                owner = next((n for k, n in reversed(stack) if k in ("pin", "bus")), None)
                if owner is not None:
                    arcs[group_of(owner)][(current_timing.get("related_pin", "?"),
                                           current_timing.get("timing_type", "combinational"))] += 1
                current_timing = None
        else:
            key, val = t.group(5), t.group(6)
            if key == "direction":
                owner = next((n for k, n in reversed(stack) if k in ("pin", "bus")), None)
                if owner is not None:
                    pins[owner] = val
            elif current_timing is not None:
                current_timing[key] = val
    if not pins:
        sys.exit(f"read_views: no pin in {path}")
    print(f"Liberty {path}: cell {cm.group(1)}, area {am.group(1)} um2, "
          f"{len(pins)} pin or bus groups")
    groups = defaultdict(list)
    for p, d in pins.items():
        groups[group_of(p)].append(d)
    for g in sorted(groups):
        dirs = ",".join(sorted(set(groups[g])))
        arc = "; ".join(f"{rp} {tt} x{n}" for (rp, tt), n in sorted(arcs[g].items()))
        print(f"    {g:<12} {dirs:<7} {len(groups[g]):>3}  {arc or 'no arc'}")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    read_lef(sys.argv[1])
    read_lib(sys.argv[2])
    read_lib(sys.argv[3])


if __name__ == "__main__":
    main()
