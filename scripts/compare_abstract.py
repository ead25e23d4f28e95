#!/usr/bin/env python3
# ============================================================================
# compare_abstract.py    Liberty views against the block's port timing
# ============================================================================

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95", "tt_025C_1v80")
MISS = 1
CANNOT_RUN = 2

# A view must give the block's own figure, timed the way write_timing_model
# times it, within the hold uncertainty, the smallest margin that the block's
# port timing carries.
BOUND = 0.050

# Output load of the SDCs (set_load), in pF
LOAD = 0.010

PORTS = [
    ("tone link", ["tone_ready", "tone_valid", "tone_data[0]"]),
    ("tap link", ["tap_ready", "tap_valid", "tap_data[63]"]),
    ("sample stream", ["s_axis_tvalid", "s_axis_tdata[95]", "s_axis_tready"]),
    ("register bus", ["s_axil_awvalid", "s_axil_wdata[31]", "s_axil_rdata[0]", "s_axil_bvalid"]),
    ("bus clock phase", ["axil_phase"]),
]

REPORTS = r"""
foreach name $::env(COMPARE_PORTS) {
    set port [get_ports $name]
    set file $::env(COMPARE_WORK)/${pass}_[regsub -all {\W} $name _]
    foreach side {max min} {
        if {[get_property $port direction] eq "input"} {
            report_checks -from $port -path_delay $side -format json \
                -group_path_count 1000 -endpoint_path_count 1 > $file.$side.json
        } else {
            report_checks -to $port -path_delay $side -format json -group_path_count 10 > $file.$side.json
        }
    }
}
"""

# The block with its SPEF and the mode's SDC, timed with the SDC's derates
# and then without any, which is how write_timing_model times it.
BLOCK_SESSION = r"""
foreach lib $::env(COMPARE_LIBS) { read_liberty $lib }
read_db $::env(COMPARE_DB)
read_spef $::env(COMPARE_SPEF)
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]

set figures [open $::env(COMPARE_FIGURES) w]
foreach clock [all_clocks] {
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
    puts $figures [join [list clock [get_name $clock] [get_property $clock period] {*}$sources] \t]
}
set found {}
foreach name $::env(COMPARE_PORTS) {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        puts $figures [join [list missing $name] \t]
        continue
    }
    puts $figures [join [list port $name [get_property $port direction]] \t]
    lappend found $name
}
close $figures
set ::env(COMPARE_PORTS) $found

set pass signoff
""" + REPORTS + r"""
unset_timing_derate
set pass nominal
""" + REPORTS

# The view as the chip reads it: one instance, ideal input edges, the SDC's
# output load, clocks on the ports that carry them in the block.
VIEW_SESSION = r"""
read_liberty $::env(COMPARE_VIEW)
read_verilog $::env(COMPARE_WRAPPER)
link_design cal_engine_top
foreach {name period sources} $::env(COMPARE_CLOCKS) {
    create_clock -name $name -period $period [get_ports $sources]
}
set_propagated_clock [all_clocks]
set groups {}
foreach clock [all_clocks] { lappend groups -group $clock }
if {[llength $groups] > 2} { set_clock_groups -asynchronous {*}$groups }
set_load $::env(COMPARE_LOAD) [all_outputs]
set inputs {}
foreach name $::env(COMPARE_PORTS) {
    if {[get_property [get_ports $name] direction] eq "input"} { lappend inputs $name }
}
foreach clock [all_clocks] {
    if {[llength $inputs]} { set_input_delay 0 -clock $clock -add_delay [get_ports $inputs] }
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

set pass view
""" + REPORTS


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run(command, environment, work, label, timeout):
    log = work / f"{label}.log"
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True,
                                timeout=timeout, cwd=ROOT)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"{label}: {error}")
    log.write_text(result.stdout + result.stderr)
    errors = [line for line in result.stdout.splitlines() if line.startswith("Error")]
    if result.returncode or errors:
        raise CannotRun(f"{label}: exit {result.returncode} {' '.join(errors[:1])} (see {log})")


def wrapper(netlist, path):
    """A top with the block's ports, for the view session."""
    declarations = []
    for line in netlist.open():
        if re.match(r"\s*wire\b", line):
            break
        match = re.match(r"\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);", line)
        if match:
            declarations.append(match.groups())
    if not declarations:
        raise CannotRun(f"no port declarations in {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module cal_engine_top ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  cal_engine u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def block_session(args, mode, corner, work, ports):
    """Clocks, port directions and reports of the block."""
    work.mkdir(parents=True, exist_ok=True)
    for old in work.glob("*.json"):
        old.unlink()
    sdc_source = args.dir / f"cal_engine_{mode}.sdc"
    spef = args.dir / f"cal_engine_{corner}.spef"
    for path in (sdc_source, spef, args.db):
        if not path.is_file():
            raise CannotRun(f"no file {path}")

    # The views are written without the SDC's driving cells, so the block is
    # timed without them too.
    lines, continued = [], False
    for line in sdc_source.read_text().splitlines():
        dropped = continued or re.match(r"\s*set_driving_cell\b", line) is not None
        continued = dropped and line.endswith("\\")
        if not dropped:
            lines.append(line)
    sdc = work / f"cal_engine_{mode}.sdc"
    sdc.write_text("\n".join(lines) + "\n")

    script = work / "block.tcl"
    script.write_text(BLOCK_SESSION)
    figures = work / "figures.txt"
    figures.unlink(missing_ok=True)
    environment = dict(os.environ, COMPARE_LIBS=args.libs[corner], COMPARE_DB=str(args.db),
                       COMPARE_SPEF=str(spef), COMPARE_SDC=str(sdc), COMPARE_FIGURES=str(figures),
                       COMPARE_PORTS=" ".join(ports), COMPARE_WORK=str(work))
    run(["openroad", "-no_init", "-exit", "-threads", str(args.threads), str(script)],
        environment, work, "block", args.timeout)

    clocks, directions, missing = {}, {}, []
    for line in figures.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) >= 3:
            clocks[fields[1]] = (float(fields[2]), fields[3:])
        elif fields[0] == "port" and len(fields) == 3:
            directions[fields[1]] = fields[2]
        elif fields[0] == "missing" and len(fields) == 2:
            missing.append(fields[1])
        else:
            raise CannotRun(f"{mode} {corner}: unparsed line in {figures}: {line!r}")
    return clocks, directions, missing


def view_session(args, mode, corner, work, ports, clocks):
    view = args.dir / f"cal_engine_{mode}_{corner}.lib"
    if not view.is_file():
        raise CannotRun(f"no view {view}")
    top = work / "cal_engine_top.v"
    wrapper(args.dir / "cal_engine.v", top)
    on_ports = []
    for name, (period, sources) in clocks.items():
        if sources and all("/" not in source for source in sources):
            on_ports += [name, f"{period:g}", "{" + " ".join(sources) + "}"]
    script = work / "view.tcl"
    script.write_text(VIEW_SESSION)
    environment = dict(os.environ, COMPARE_VIEW=str(view), COMPARE_WRAPPER=str(top),
                       COMPARE_CLOCKS=" ".join(on_ports), COMPARE_LOAD=f"{LOAD:g}",
                       COMPARE_PORTS=" ".join(ports), COMPARE_WORK=str(work))
    run(["sta", "-no_init", "-no_splash", "-exit", str(script)], environment, work, "view", args.timeout)


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def read_checks(path):
    """Paths of a JSON report, with times turned from seconds into ns."""
    if not path.is_file():
        raise CannotRun(f"no report {path}")
    try:
        checks = json.loads(path.read_text()).get("checks", [])
    except json.JSONDecodeError as error:
        raise CannotRun(f"unreadable report {path}: {error}")
    for item in checks:
        for key in ("margin", "required_time", "data_arrival_time", "slack", "crpr"):
            if key in item:
                item[key] *= 1e9
        for points in ("source_path", "source_clock_path", "target_clock_path"):
            for point in item.get(points) or []:
                point["arrival"] *= 1e9
    return checks


CHECK_TYPES = ("check", "latch_check", "gated_clock")


def figures(checks, direction, check, clocks):
    """{clock: (as written, sign-off)}: the worst figure of the paths as
    write_timing_model forms it, and from the required time with uncertainty
    and CRPR (None unless launch and capture are rising edges of one clock).
    An input's figure is its setup or hold requirement at the port, counted
    from the clock edge at the clock port, and an output's is its arrival."""
    written, signoff = {}, {}
    for item in checks:
        source = item.get("source_path") or []
        if len(source) < 2:
            raise CannotRun(f"path to {item.get('endpoint')} has no points")
        if direction == "input":
            if item.get("type") not in CHECK_TYPES:
                continue
            target = item.get("target_clock_path") or []
            clock = item.get("target_clock")
            if not target or clock not in clocks:
                raise CannotRun(f"path to {item.get('endpoint')} has no capture clock path")
            data = source[-1]["arrival"] - source[0]["arrival"]
            latency = target[-1]["arrival"] - target[0]["arrival"]
            single = item.get("source_clock") == clock and item.get("source_clock_edge") == "rise" \
                and item.get("target_clock_edge") == "rise"
            if check == "setup":
                figure = data - latency + item["margin"]
                required = clocks[clock][0] - item["required_time"] + data
            else:
                figure = latency - data + item["margin"]
                required = item["required_time"] - data
            written.setdefault(clock, []).append(figure)
            signoff.setdefault(clock, []).append(required if single else None)
        else:
            launch = item.get("source_clock_path") or []
            clock = item.get("source_clock")
            if not launch or clock not in clocks:
                raise CannotRun(f"path to {item.get('endpoint')} has no launch clock path")
            arrival = source[-1]["arrival"] - launch[0]["arrival"]
            written.setdefault(clock, []).append(arrival)
            signoff.setdefault(clock, []).append(arrival)
    pick = min if check == "min" else max
    return {clock: (pick(values), None if None in signoff[clock] else pick(signoff[clock]))
            for clock, values in written.items()}


def compare(args, mode, corner):
    """Rows of one mode and corner, and the reasons that a row can't be compared."""
    ports = [port for _, members in PORTS for port in members]
    work = args.work / f"{mode}_{corner}"
    clocks, directions, missing = block_session(args, mode, corner, work, ports)
    found = [port for port in ports if port not in missing]
    view_session(args, mode, corner, work, found, clocks)

    rows, unread = [], []
    for interface, members in PORTS:
        for port in members:
            if port in missing:
                unread.append(f"{mode} {corner}: {port} is not a port of the database")
                continue
            direction = directions[port]
            name = re.sub(r"\W", "_", port)
            for check, side in ((("setup", "max"), ("hold", "min")) if direction == "input"
                                else (("max", "max"), ("min", "min"))):
                signoff = figures(read_checks(work / f"signoff_{name}.{side}.json"), direction, check, clocks)
                nominal = figures(read_checks(work / f"nominal_{name}.{side}.json"), direction, check, clocks)
                view = figures(read_checks(work / f"view_{name}.{side}.json"), direction, check, clocks)
                if not nominal:
                    unread.append(f"{mode} {corner}: no timed path {'from' if direction == 'input' else 'to'} "
                                  f"{port} ({check}) in the block")
                    continue
                for clock in sorted(nominal):
                    if clock not in view:
                        sources = " ".join(clocks[clock][1])
                        unread.append(f"{mode} {corner}: the view times no {check} path of {port} on {clock} "
                                      f"(clock source {sources})")
                        continue
                    if signoff.get(clock, (None, None))[1] is None:
                        unread.append(f"{mode} {corner}: {port} {check} on {clock}: no sign-off figure")
                        continue
                    figure, block, timed = view[clock][0], nominal[clock][0], signoff[clock][1]
                    # Positive optimism: the view asks less, or gives an output
                    # later or earlier than the block's sign-off timing.
                    optimism = figure - timed if check == "min" else timed - figure
                    rows.append(dict(mode=mode, corner=corner, interface=interface, port=port, check=check,
                                     clock=clock, view=figure, block=block, signoff=timed,
                                     error=figure - block, optimism=optimism))
    return rows, unread


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def text_table(rows):
    lines = [f"{'mode':<6}{'corner':<14}{'port':<18}{'check':<7}{'clock':<10}{'view':>8}{'block':>8}"
             f"{'error':>8}{'signoff':>9}{'optim.':>8}  result"]
    for row in rows:
        result = "ok" if abs(row["error"]) <= BOUND else "FAIL"
        lines.append(f"{row['mode']:<6}{row['corner']:<14}{row['port']:<18}{row['check']:<7}{row['clock']:<10}"
                     f"{row['view']:>8.3f}{row['block']:>8.3f}{row['error']:>+8.3f}{row['signoff']:>9.3f}"
                     f"{row['optimism']:>+8.3f}  {result}")
    return lines


def rst_excerpt(rows, unread, cases):
    lines = ["The table gives for each mode and corner the largest difference between a view",
             "and the block's own timing of the same port paths, and the largest amount by which",
             "a view is more optimistic than the block's sign-off timing (derates, uncertainty).",
             ""]
    widths = (6, 14, 5, 34, 34)
    rule = "  ".join("=" * width for width in widths)
    titles = ("Mode", "Corner", "Rows", "Largest difference (ns)", "Largest optimism (ns)")
    lines += [rule, "  ".join(f"{title:<{width}}" for title, width in zip(titles, widths)).rstrip(), rule]
    for mode, corner in cases:
        own = [row for row in rows if row["mode"] == mode and row["corner"] == corner]
        if own:
            worst = max(own, key=lambda row: abs(row["error"]))
            optimist = max(own, key=lambda row: row["optimism"])
            error = f"{worst['error']:+.3f} {worst['port']} {worst['check']}"
            optimism = f"{optimist['optimism']:+.3f} {optimist['port']} {optimist['check']}"
        else:
            error = optimism = "none compared"
        cells = (mode, corner, str(len(own)), error, optimism)
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip())
    lines += [rule, ""]
    if unread:
        lines += ["These checks could not be made:", ""]
        lines += [f"- {reason}" for reason in unread]
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", type=pathlib.Path, required=True, help="routed database of the views")
    parser.add_argument("--dir", type=pathlib.Path, required=True, help="hand-off folder")
    parser.add_argument("--libs", action="append", default=[], metavar="CORNER=LIBS",
                        help="Liberty files that the corner's views were written with")
    parser.add_argument("--work", type=pathlib.Path, help="default: DIR/logs/compare")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")
    args = parser.parse_args()
    args.libs = dict(entry.split("=", 1) for entry in args.libs)
    args.work = args.work or args.dir / "logs" / "compare"
    for corner in CORNERS:
        if corner not in args.libs:
            print(f"compare_abstract: cannot run: no --libs for {corner}")
            return CANNOT_RUN

    rows, unread = [], []
    cases = [(mode, corner) for mode in MODES for corner in CORNERS]
    for mode, corner in cases:
        try:
            found, lost = compare(args, mode, corner)
        except CannotRun as error:
            found, lost = [], [f"{mode} {corner}: {error}"]
        rows += found
        unread += lost

    misses = [row for row in rows if abs(row["error"]) > BOUND]
    lines = [f"compare_abstract: {args.db}",
             "Liberty views against the block's own timing of the same port paths, in ns.",
             "view: the view timed in sta as one instance, ideal input edges, "
             f"{LOAD * 1000:g} fF on outputs;",
             "block: the block with the corner's SPEF and the mode's SDC, timed as",
             "write_timing_model times it (propagated clocks, no derate, no uncertainty);",
             f"error: view - block, held to {BOUND} ns; signoff: the block's figure with the SDC's",
             "derates, uncertainty and CRPR; optim.: how much less the view asks, or how much",
             "later (max) or earlier (min) the block's output comes, than sign-off timing.",
             "Inputs give the setup or hold requirement at the port from the clock port's",
             "edge, outputs the clock-to-output delay.",
             ""]
    lines += text_table(rows)
    lines.append("")
    lines += [f"CANNOT {reason}" for reason in unread]
    lines += [f"FAIL {row['mode']} {row['corner']}: {row['port']} {row['check']} on {row['clock']}: view "
              f"{row['view']:.3f} ns against the block's {row['block']:.3f} ns" for row in misses]
    verdict = "CANNOT RUN" if unread else "FAIL" if misses else "PASS"
    lines.append(f"compare_abstract: {verdict}, {len(rows)} compared, {len(misses)} over {BOUND} ns, "
                 f"{len(unread)} not compared")
    args.dir.mkdir(parents=True, exist_ok=True)
    (args.dir / "compare.txt").write_text("\n".join(lines) + "\n")
    (args.dir / "compare.rst").write_text("\n".join(rst_excerpt(rows, unread, cases)))
    print("\n".join(lines))
    return CANNOT_RUN if unread else MISS if misses else 0


if __name__ == "__main__":
    sys.exit(main())
