#!/usr/bin/env python3
# ==============================================================================
# liberty_slew_ratio.py    clock cell output slew, slow against typical
# ==============================================================================

import argparse
import math
import os
import re
import sys

CELLS = {
    "sky130_fd_sc_hd__clkbuf_4": ("A", "X"),
    "sky130_fd_sc_hd__clkbuf_8": ("A", "X"),
    "sky130_fd_sc_hd__clkbuf_16": ("A", "X"),
    "sky130_fd_sc_hd__sdlclkp_4": ("CLK", "GCLK"),
}

INPUT_SLEWS_NS = [0.05, 0.10, 0.15, 0.20, 0.25, 0.30]
LOADS_FF = [20, 50, 100, 150, 200]
TYPICAL_LIMIT_PS = 150


# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------

def group_body(text, start):
    """Text between the brace at or after start and its matching brace."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced braces")


def groups(text, kind):
    """Name and body of each group of one kind, nested ones included."""
    found = []
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind, text):
        found.append((match.group(1), group_body(text, match.end() - 1)))
    return found


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def read_table(body):
    slews = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body).group(1))
    loads = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body).group(1))
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", re.search(r"values\s*\((.*?)\)\s*;", body,
                                                                             re.S).group(1))]
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        raise ValueError("table size does not match its indices")
    return slews, loads, rows


def transition_tables(library_text, cell, input_pin, output_pin):
    """Rise and fall output transition tables of one arc of one cell."""
    match = re.search(r"\bcell\s*\(\s*\"%s\"\s*\)\s*\{" % re.escape(cell), library_text)
    if not match:
        raise ValueError(f"no cell {cell}")
    cell_text = group_body(library_text, match.end() - 1)
    for pin, pin_text in groups(cell_text, "pin"):
        if pin != output_pin:
            continue
        for _, timing in groups(pin_text, "timing"):
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", timing)
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing)
            if not related or related.group(1) != input_pin:
                continue
            if kind and kind.group(1) != "combinational":
                continue
            tables = {}
            for edge in ("rise", "fall"):
                found = groups(timing, f"{edge}_transition")
                if len(found) != 1:
                    raise ValueError(f"{cell} {input_pin} to {output_pin}: {len(found)} {edge} tables")
                tables[edge] = read_table(found[0][1])
            return tables
    raise ValueError(f"{cell}: no arc {input_pin} to {output_pin}")


# ------------------------------------------------------------------------------
# Interpolation
# ------------------------------------------------------------------------------

def bracket(index, value):
    """Lower position of the index segment used for value, with extrapolation."""
    for position in range(len(index) - 1):
        if value <= index[position + 1]:
            return position
    return len(index) - 2


def lookup(table, slew, load):
    """Bilinear interpolation of an NLDM table, as static timing reads it."""
    slews, loads, rows = table
    i = bracket(slews, slew)
    j = bracket(loads, load)
    x = (slew - slews[i]) / (slews[i + 1] - slews[i])
    y = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - x) * (1 - y) * rows[i][j] + x * (1 - y) * rows[i + 1][j]
            + (1 - x) * y * rows[i][j + 1] + x * y * rows[i + 1][j + 1])


# ------------------------------------------------------------------------------
# Ratios
# ------------------------------------------------------------------------------

def worst_edge(tables, slew, load):
    return max(lookup(tables["rise"], slew, load), lookup(tables["fall"], slew, load))


def load_at(tables, slew, target):
    """Load (pF) at which the worse edge reaches target, by bisection."""
    low, high = LOADS_FF[0] / 1000, LOADS_FF[-1] / 1000
    if not worst_edge(tables, slew, low) <= target <= worst_edge(tables, slew, high):
        return None
    for _ in range(60):
        middle = (low + high) / 2
        if worst_edge(tables, slew, middle) < target:
            low = middle
        else:
            high = middle
    return (low + high) / 2


def cell_ratios(typical, slow):
    """Ratio ranges over the grid by edge, and on the typical limit contour."""
    grid = {"rise": [], "fall": [], "worse": []}
    for slew in INPUT_SLEWS_NS:
        for load in LOADS_FF:
            for edge in ("rise", "fall"):
                grid[edge].append(lookup(slow[edge], slew, load / 1000) / lookup(typical[edge], slew, load / 1000))
            grid["worse"].append(worst_edge(slow, slew, load / 1000) / worst_edge(typical, slew, load / 1000))
    contour_loads, contour = [], []
    for slew in INPUT_SLEWS_NS:
        load = load_at(typical, slew, TYPICAL_LIMIT_PS / 1000)
        if load is not None:
            contour_loads.append(load * 1000)
            contour.append(worst_edge(slow, slew, load) * 1000 / TYPICAL_LIMIT_PS)
    return grid, contour_loads, contour


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def span(values, digits=2):
    return f"{min(values):.{digits}f} to {max(values):.{digits}f}"


def main():
    library_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/lib")
    parser = argparse.ArgumentParser()
    parser.add_argument("--typical", default=os.path.join(library_dir, "sky130_fd_sc_hd__tt_025C_1v80.lib"))
    parser.add_argument("--slow", default=os.path.join(library_dir, "sky130_fd_sc_hd__ss_100C_1v60.lib"))
    args = parser.parse_args()

    try:
        typical_text = open(args.typical).read()
        slow_text = open(args.slow).read()
        arcs = {cell: (transition_tables(typical_text, cell, *pins), transition_tables(slow_text, cell, *pins))
                for cell, pins in CELLS.items()}
    except (OSError, ValueError, AttributeError) as error:
        print(f"liberty_slew_ratio: cannot read the tables: {error}")
        sys.exit(2)

    print(f"Output transition at ss_100C_1v60 over tt_025C_1v80, input {INPUT_SLEWS_NS[0]:.2f} to "
          f"{INPUT_SLEWS_NS[-1]:.2f} ns, load {LOADS_FF[0]} to {LOADS_FF[-1]} fF")
    print()
    header = f"{'Cell':28s}  {'Rise':12s}  {'Fall':12s}  {'Worse edge':12s}  {'Load at 150 ps':14s}  {'Ratio there':12s}"
    print(header)
    print("-" * len(header))
    every, contour_all = [], []
    for cell, (typical, slow) in arcs.items():
        grid, contour_loads, contour = cell_ratios(typical, slow)
        if not contour:
            print(f"liberty_slew_ratio: {cell} does not reach {TYPICAL_LIMIT_PS} ps at tt inside the load range")
            sys.exit(2)
        every += grid["worse"]
        contour_all += contour
        print(f"{cell:28s}  {span(grid['rise']):12s}  {span(grid['fall']):12s}  {span(grid['worse']):12s}  "
              f"{span(contour_loads, 0) + ' fF':14s}  {span(contour):12s}")
    print()

    # Slow corner limit
    for label, ratio in (("smallest ratio at 150 ps", min(contour_all)),
                         ("largest ratio at 150 ps", max(contour_all)),
                         ("smallest ratio, whole range", min(every)),
                         ("largest ratio, whole range", max(every))):
        print(f"{label:28s}  {ratio:.3f}  {TYPICAL_LIMIT_PS * ratio:6.1f} ps")
    limit = math.floor(TYPICAL_LIMIT_PS * min(contour_all) / 10) * 10
    print()
    print(f"set_max_transition -clock_path at ss_100C_1v60: {limit / 1000:.3f} ns")
    print(f"(150 ps at tt_025C_1v80 times the smallest ratio at 150 ps, rounded down to 10 ps)")


if __name__ == "__main__":
    main()
