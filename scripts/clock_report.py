#!/usr/bin/env python3
# ============================================================================
# clock_report.py    Clock latency and skew per region, modes and corners
# ============================================================================

import argparse
import collections
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd"
MISS = 1
CANNOT_RUN = 2

# The SRAMs have a typical view only, which each corner reads as it is.
SRAM_LIBS = [KIT / "sky130_sram_macros/lib" / f"{name}_TT_1p8V_25C.lib"
             for name in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")]
CORNERS = {
    "ss_100C_1v60": [KIT / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib", *SRAM_LIBS],
    "ff_n40C_1v95": [KIT / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib", *SRAM_LIBS],
    "tt_025C_1v80": [KIT / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib", *SRAM_LIBS],
}
LEFS = [PLATFORM / "lef/sky130_fd_sc_hd.tlef", PLATFORM / "lef/sky130_fd_sc_hd_merged.lef"]

# Insertion, skew and the gate window are judged at the slow corner in every
# mode; the typical and fast corners are reported. Clock slew is judged in
# every run.
JUDGED_CORNER = "ss_100C_1v60"
TREES = {"core_clk": ("core_clk+axil_clk", 3.5, 0.6), "ddc_clk": ("ddc_clk", 3.0, 0.5)}
GATE_WINDOW = (1.2, 1.6)
REGIONS = ["table", "gram", "solver", "coef", "lanes"]
UNGATED = ["none", "axil"]
LISTED_MISSES = 10


def measure(args, mode, sdc, corner, work):
    """One openroad session; the figures file it writes, parsed."""
    figures = work / f"{mode}_{corner}.txt"
    figures.unlink(missing_ok=True)
    environment = dict(os.environ, CLOCK_MODE=mode, CLOCK_CORNER=corner, CLOCK_SDC=str(sdc),
                       CLOCK_LIBS=" ".join(map(str, CORNERS[corner])), CLOCK_FIGURES=str(figures),
                       CLOCK_SPEF=str(args.spef.get(corner, "")),
                       CLOCK_SLEW_LIMIT="" if args.clock_slew_limit is None else str(args.clock_slew_limit))
    if args.db:
        environment["CLOCK_DB"] = str(args.db)
    else:
        environment.update(CLOCK_VERILOG=str(args.verilog), CLOCK_TOP=args.top,
                           CLOCK_LEFS=" ".join(map(str, LEFS)))
    log = work / f"{mode}_{corner}.log"
    command = ["openroad", "-no_init", "-exit", "-threads", "4", str(ROOT / "scripts/clock_report.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True,
                                timeout=args.timeout, cwd=ROOT)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise RuntimeError(f"{mode} at {corner}: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode or not figures.is_file():
        lines = [line for line in result.stdout.splitlines() if "clock_report" in line or "Error" in line]
        raise RuntimeError(f"{mode} at {corner}: openroad exit {result.returncode}: "
                           f"{' '.join(lines[-3:])} (see {log})")
    run = {"sinks": [], "gates": [], "slews": [], "unclocked": [], "nolimit": [], "notes": {}}
    for line in figures.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] in ("sink", "gate") and len(fields) == 6:
            root, region, late, early, pin = fields[1:]
            late, early = (None, None) if late == "-" else (float(late), float(early))
            run[fields[0] + "s"].append((root, region, late, early, pin))
        elif fields[0] == "slew" and len(fields) == 4:
            slew, limit, pin = fields[1:]
            run["slews"].append((float(slew), None if limit == "-" else float(limit), pin))
        elif fields[0] in ("unclocked", "nolimit") and len(fields) == 2:
            run[fields[0]].append(fields[1])
        elif fields[0] in ("design", "parasitics") and len(fields) == 2:
            run["notes"][fields[0]] = fields[1]
        else:
            raise RuntimeError(f"{mode} at {corner}: unparsed line in {figures}: {line!r}")
    if not run["sinks"]:
        raise RuntimeError(f"{mode} at {corner}: no clock sinks found")
    if not run["slews"]:
        raise RuntimeError(f"{mode} at {corner}: no clock tree pins found")
    return run


def spread(sinks):
    """Largest late latency with its pin, smallest early latency, and skew."""
    latest = max(sinks, key=lambda sink: sink[0])
    earliest = min(sink[1] for sink in sinks)
    middles = [(late + early) / 2 for late, early, _ in sinks]
    return latest, earliest, max(middles) - min(middles)


def summarize(run, judged, failures, label):
    """Report lines of one run; misses appended to failures."""
    lines = []
    where = " ".join(label.split())
    trees = collections.defaultdict(lambda: collections.defaultdict(list))
    for root, region, late, early, pin in run["sinks"]:
        trees[root][region].append((late, early, pin))
    for root, regions in sorted(trees.items()):
        name, insertion_limit, skew_limit = TREES.get(root, (root, None, None))
        sinks = [sink for region, members in regions.items() if region != "divider" for sink in members]
        if sinks:
            latest, earliest, skew = spread(sinks)
            lines.append(f"{label}  {name:<18}{len(sinks):>6}{latest[0]:>9.3f}{earliest:>9.3f}{skew:>9.3f}")
        for region in [*REGIONS, *UNGATED, *sorted(set(regions) - set(REGIONS) - set(UNGATED) - {"divider"})]:
            if region in regions:
                part_latest, part_earliest, part_skew = spread(regions[region])
                lines.append(f"{label}    {region:<16}{len(regions[region]):>6}{part_latest[0]:>9.3f}"
                             f"{part_earliest:>9.3f}{part_skew:>9.3f}")
        for late, early, pin in regions.get("divider", []):
            lines.append(f"{label}    {'divider':<16}{1:>6}{late:>9.3f}{early:>9.3f}{'-':>9}  {pin}")
        if not judged or not sinks:
            continue
        if insertion_limit is None:
            failures.append(f"{where}: {len(sinks)} sinks trace to {root}, outside both trees")
            continue
        if latest[0] > insertion_limit:
            failures.append(f"{where}: {name} insertion {latest[0]:.3f} ns at {latest[2]} "
                            f"is over {insertion_limit} ns")
        if skew > skew_limit:
            failures.append(f"{where}: {name} skew {skew:.3f} ns is over {skew_limit} ns")
    by_region = collections.defaultdict(list)
    for root, region, late, early, pin in run["gates"]:
        by_region[region].append((late, early, pin, root))
    for region in REGIONS:
        cells = by_region.get(region, [])
        timed = [cell for cell in cells if cell[0] is not None]
        if timed:
            latest = max(cell[0] for cell in timed)
            earliest = min(cell[1] for cell in timed)
            roots = ",".join(sorted({cell[3] for cell in cells}))
            lines.append(f"{label}  gate {region:<13}{len(cells):>6}{latest:>9.3f}{earliest:>9.3f}"
                         f"{latest - earliest:>9.3f}  {roots}")
        else:
            lines.append(f"{label}  gate {region:<13}{len(cells):>6}{'-':>9}{'-':>9}{'-':>9}")
        if not judged:
            continue
        if len(timed) < len(cells) or not cells:
            failures.append(f"{where}: regional gate u_gate_{region} {'untimed' if cells else 'not found'}")
        elif earliest < GATE_WINDOW[0] or latest > GATE_WINDOW[1]:
            failures.append(f"{where}: gate {region} clock arrives {earliest:.3f} to {latest:.3f} ns, "
                            f"outside {GATE_WINDOW[0]} to {GATE_WINDOW[1]} ns")
    if judged and run["unclocked"]:
        failures.append(f"{where}: sinks without a clock, {', '.join(run['unclocked'][:5])}")

    # Clock slew, judged in every run
    worst = max(run["slews"])
    limits = sorted({limit for _, limit, _ in run["slews"] if limit is not None})
    shown = "/".join(f"{limit:g}" for limit in limits) or "-"
    lines.append(f"{label}  clock slew {len(run['slews']):>13}{worst[0]:>9.3f}{shown:>9}{'':>9}  {worst[2]}")
    for clock in run["nolimit"]:
        failures.append(f"{where}: no set_max_transition -clock_path limit for {clock}")
    over = [(slew, limit, pin) for slew, limit, pin in run["slews"] if limit is not None and slew > limit]
    for slew, limit, pin in sorted(over, reverse=True)[:LISTED_MISSES]:
        failures.append(f"{where}: clock slew {slew:.3f} ns at {pin} is over {limit:g} ns")
    if len(over) > LISTED_MISSES:
        failures.append(f"{where}: clock slew over the limit at {len(over) - LISTED_MISSES} more pins")
    return lines


def gate_cells(runs):
    """One line for each gate cell with its arrival in every run."""
    labels = list(runs)
    lines = [f"{'gate cell':<34}" + "".join(f"{label:>22}" for label in labels)]
    arrivals = collections.defaultdict(dict)
    for label, run in runs.items():
        for root, region, late, early, pin in run["gates"]:
            arrivals[pin][label] = "-" if late is None else f"{early:.3f} to {late:.3f}"
    for pin in sorted(arrivals):
        lines.append(f"{pin:<34}" + "".join(f"{arrivals[pin].get(label, '-'):>22}" for label in labels))
    return lines


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", type=pathlib.Path, help="database after clock tree synthesis or routing")
    source.add_argument("--verilog", type=pathlib.Path, help="netlist read with the kit's LEF, unplaced")
    parser.add_argument("--top", default="cal_engine")
    parser.add_argument("--mode", action="append", metavar="NAME=SDC",
                        help="mode and its SDC; default func and shift from constraints/")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=SPEF")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/checks/clock")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")
    parser.add_argument("--clock-slew-limit", type=float, metavar="NS",
                        help="clock path slew limit where the SDC sets none, or a tighter one")
    args = parser.parse_args()

    modes = dict(entry.split("=", 1) for entry in args.mode) if args.mode else {
        "func": ROOT / "constraints/cal_engine_func.sdc", "shift": ROOT / "constraints/cal_engine_shift.sdc"}
    args.spef = dict(entry.split("=", 1) for entry in args.spef)
    design = args.db or args.verilog
    needed = [design, *map(pathlib.Path, modes.values()), *args.spef.values(), *LEFS,
              *(lib for libs in CORNERS.values() for lib in libs)]
    for path in needed:
        if not pathlib.Path(path).is_file():
            print(f"clock_report: cannot run: no file {path}")
            return CANNOT_RUN
    unknown = set(args.spef) - set(CORNERS)
    if unknown:
        print(f"clock_report: cannot run: unknown corner {', '.join(unknown)}")
        return CANNOT_RUN
    args.work.mkdir(parents=True, exist_ok=True)

    # Measure
    failures = []
    lines = []
    runs = {}
    parasitics = {}
    judged_runs = 0
    try:
        for mode, sdc in modes.items():
            for corner in CORNERS:
                run = measure(args, mode, pathlib.Path(sdc).resolve(), corner, args.work)
                judged = corner == JUDGED_CORNER
                judged_runs += judged
                runs[f"{mode} {corner}"] = run
                parasitics[corner] = run["notes"].get("parasitics", "?")
                lines += summarize(run, judged, failures, f"{mode:<6}{corner:<14}")
    except (RuntimeError, ValueError) as error:
        print(f"clock_report: cannot run: {error}")
        return CANNOT_RUN
    if not judged_runs:
        print(f"clock_report: cannot run: no run at {JUDGED_CORNER} to judge")
        return CANNOT_RUN

    # Report
    print(f"clock_report: {design}")
    for corner, text in parasitics.items():
        print(f"parasitics at {corner}: {text}")
    print("latency in ns from the root port's rising edge; skew is the spread of each sink's mean")
    print(f"of its early and late latency; limits are judged at {JUDGED_CORNER}, clock slew everywhere")
    print(f"{'mode':<6}{'corner':<14}  {'region':<18}{'sinks':>6}{'max':>9}{'min':>9}{'skew':>9}")
    print("\n".join(lines))
    print()
    print("gate clock arrival, early to late, ns")
    print("\n".join(gate_cells(runs)))
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"clock_report: {'FAIL' if failures else 'PASS'}")
    return MISS if failures else 0


if __name__ == "__main__":
    sys.exit(main())
