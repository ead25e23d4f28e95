#!/usr/bin/env python3
# ==============================================================================
# check_lef.py    hand-off LEF against the netlist's ports
# ==============================================================================

import argparse
import re
import sys

MISS = 1
CANNOT_RUN = 2

SIGNAL_LAYERS = {"met2", "met3"}
SUPPLY_LAYER = "met5"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EDGE_STEP = 1.5


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def read_lef(path, top):
    text = open(path).read()
    match = re.search(r"^MACRO %s\n(.*?)^END %s" % (re.escape(top), re.escape(top)), text, re.S | re.M)
    if not match:
        raise ValueError(f"no MACRO {top} in {path}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    kind = re.search(r"^\s*CLASS\s+(\S+)", body, re.M)
    if not size or not kind:
        raise ValueError("the macro has no SIZE or CLASS")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_body)
        use = re.search(r"USE\s+(\S+)\s*;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.S | re.M)
    if not obstruction:
        raise ValueError("the macro has no OBS section")
    blocked = [tuple(float(value) for value in rect.groups()) for rect in
               re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", obstruction.group(1))]
    if not blocked:
        raise ValueError("the OBS section holds no rectangle")
    return kind.group(1), (float(size.group(1)), float(size.group(2))), pins, blocked


def read_ports(path, top):
    text = open(path).read()
    match = re.search(r"\bmodule\s+%s\b.*?;(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        raise ValueError(f"no module {top} in {path}")
    ports = {}
    for found in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);",
                             match.group(1), re.M):
        direction, _, high, low, names = found.groups()
        for name in (item.strip() for item in names.split(",")):
            if high is None:
                ports[name] = direction.upper()
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction.upper()
    if not ports:
        raise ValueError(f"module {top} declares no port")
    return ports


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def inside(point, rects):
    x, y = point
    return any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in rects)


def on_edge(rect, blocked):
    """A pin reaches the outline when its centre lies inside the blocked L
    or on its edge and a step outward in some direction leaves it."""
    x0, y0, x1, y1 = rect
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    steps = [(EDGE_STEP, 0), (-EDGE_STEP, 0), (0, EDGE_STEP), (0, -EDGE_STEP)]
    return any(not inside((cx + dx, cy + dy), blocked) for dx, dy in steps) and \
        any(inside((cx - dx / 3, cy - dy / 3), blocked) for dx, dy in steps)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--top", default="cal_engine")
    args = parser.parse_args()

    try:
        kind, (width, height), pins, blocked = read_lef(args.lef, args.top)
        ports = read_ports(args.verilog, args.top)
    except (OSError, ValueError) as error:
        print(f"check_lef: cannot run: {error}")
        return CANNOT_RUN

    misses = []
    if kind != "BLOCK":
        misses.append(f"CLASS {kind}, BLOCK expected")
    xs = [value for rect in blocked for value in (rect[0], rect[2])]
    ys = [value for rect in blocked for value in (rect[1], rect[3])]
    if abs(max(xs) - width) > 0.01 or abs(max(ys) - height) > 0.01 or min(xs) > 0.01 or min(ys) > 0.01:
        misses.append(f"the blockages span {min(xs)} {min(ys)} {max(xs)} {max(ys)}, the SIZE {width} by {height}")
    if inside((width - 1.0, height - 1.0), blocked):
        misses.append("the blockages cover the north-east corner, where the notch lies")

    for name, direction in sorted(ports.items()):
        if name not in pins:
            misses.append(f"port {name} has no PIN")
            continue
        pin_direction, use, shapes = pins[name]
        if pin_direction != direction:
            misses.append(f"PIN {name} is {pin_direction}, the netlist's port {direction}")
        if not shapes:
            misses.append(f"PIN {name} has no shape")
        for layer, rect in shapes:
            if layer not in SIGNAL_LAYERS:
                misses.append(f"PIN {name} on {layer}, signal pins belong on {sorted(SIGNAL_LAYERS)}")
            elif not on_edge(rect, blocked):
                misses.append(f"PIN {name} at {rect} does not reach the outline")
    for name, use in SUPPLIES.items():
        if name not in pins:
            misses.append(f"no supply PIN {name}")
            continue
        _, pin_use, shapes = pins[name]
        if pin_use != use or not shapes or any(layer != SUPPLY_LAYER for layer, _ in shapes):
            misses.append(f"supply PIN {name} is not USE {use} on {SUPPLY_LAYER} alone")
    for name in sorted(set(pins) - set(ports) - set(SUPPLIES)):
        misses.append(f"PIN {name} is no port of the netlist")

    signal_pins = len(set(pins) & set(ports))
    for miss in misses[:40]:
        print(f"FAIL {miss}")
    if len(misses) > 40:
        print(f"FAIL {len(misses) - 40} more")
    print(f"check_lef: {args.lef}: {kind} {width} by {height} um, {signal_pins} of {len(ports)} ports as pins, "
          f"{len(blocked)} blockage rectangles, {len(misses)} misses")
    return MISS if misses else 0


if __name__ == "__main__":
    sys.exit(main())
