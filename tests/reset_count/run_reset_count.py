#!/usr/bin/env python3
# ============================================================================
# run_reset_count.py    Transfer cycles hit by the stepped resets
# ============================================================================

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
PERIOD_PS = {"core": 12000, "ddc": 16276}

# Transfers that the stepped resets are meant to cover, by run and reset
EXPECTED = {
    ("reset_steps", "dwell handshake 1", "core"), ("reset_steps", "dwell handshake 1", "ddc"),
    ("reset_steps", "dwell handshake 1", "joint"),
    ("reset_steps", "result push 2", "core"), ("reset_steps", "result push 2", "joint"),
    ("reset_steps", "result push 2", "ddc"),
    ("reset_steps", "lanes enable falling", "core"), ("reset_steps", "lanes enable falling", "joint"),
    ("reset_steps", "lanes enable falling", "ddc"),
    ("reset_steps", "CONTROL write", "core"), ("reset_steps", "CONTROL write", "axil"),
    ("reset_steps", "CONTROL write", "ddc"), ("reset_steps", "CONTROL write", "joint"),
    ("reset_steps", "lanes enable rising", "core"), ("reset_steps", "lanes enable rising", "axil"),
    ("reset_steps", "lanes enable rising", "ddc"), ("reset_steps", "lanes enable rising", "joint"),
    ("reset_steps", "target write", "joint"), ("reset_axil", "target write", "axil"),
    ("bus", "target write", "core"),
}


# ============================================================================
# Build and run
# ============================================================================

def build(work):
    bench = (ROOT / "tb" / "cal_engine_tb.sv").read_text()
    probe = (ROOT / "tests" / "reset_count" / "probe.sv").read_text()

    # Anchor markers at the break of align_clocks and before each stepped
    # target write, probe before endmodule
    marker = '        $display("E %0.3f anchor 1", $realtime);\n'
    pattern = re.compile(r"(task automatic align_clocks.*?\n)(\s*break;\n)", re.S)
    bench, aligned = pattern.subn(lambda match: match.group(1) + marker + match.group(2), bench, count=1)
    pattern = re.compile(r"\n(\s*fork\n\s*bus_write\(ADDRESS_TARGET \+ 12'\(4 \* [^\n]*\n\s*begin\n\s*core_cycles\()")
    bench, targets = pattern.subn(lambda match: "\n" + marker + match.group(1), bench)
    if aligned != 1 or targets != 3 or bench.count("\nendmodule") != 1:
        sys.exit("run_reset_count: align_clocks, the target write steps or endmodule not found in the bench")
    bench = bench.replace("\nendmodule", "\n" + probe + "\nendmodule")

    work.mkdir(parents=True, exist_ok=True)
    (work / "cal_engine_tb.sv").write_text(bench)

    macros = os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog")
    cells = os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "3",
        "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=#0", "--top-module", "cal_engine_tb",
        "--x-initial", "unique", "--x-assign", "unique", "-Mdir", str(work / "obj"), "-o", "sim",
        str(work / "cal_engine_tb.sv"), "-f", "rtl/files.f",
        f"{macros}/sky130_sram_2kbyte_1rw1r_32x512_8.v", f"{macros}/sky130_sram_1kbyte_1rw1r_32x256_8.v",
        f"{cells}/primitives.v", f"{cells}/sky130_fd_sc_hd.v",
    ]
    with open(work / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"run_reset_count: build failed, see {work / 'build.log'}")


def run(work, test, seed):
    command = [str(work / "obj" / "sim"), "+verilator+seed+1", f"+test={test}", "+period_ns=12"]
    if test == "reset_steps":
        command.append("+verilator+rand+reset+2")
    if seed is not None:
        command.append(f"+seed={seed}")
    log = work / f"{test}.log"
    with open(log, "w") as handle:
        subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    lines = [line for line in log.read_text().splitlines() if not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS":
        sys.exit(f"run_reset_count: {test} did not pass, see {log}")
    return log


# ============================================================================
# Events
# ============================================================================

def read_events(log):
    first = {}
    events = []
    for line in log.read_text().splitlines():
        match = re.match(r"K (\w+) (\S+)$", line)
        if match:
            first[match.group(1)] = round(float(match.group(2)) * 1000)
            continue
        match = re.match(r"E (\S+) (\w+) (\d+)$", line)
        if match:
            events.append((round(float(match.group(1)) * 1000), match.group(2), int(match.group(3))))
    return first, events


def edges(first, clock, time):
    """Rising edges of clock up to and including time."""
    if time < first[clock]:
        return 0
    return (time - first[clock]) // PERIOD_PS[clock] + 1


def read_groups(events):
    """One group for every stepped command, from its anchor, with its first reset."""
    groups = []
    for event in events:
        if event[1] == "anchor":
            groups.append({"anchor": event[0], "events": [], "reset": None})
        elif groups:
            groups[-1]["events"].append(event)
    for group in groups:
        for index, (time, name, value) in enumerate(group["events"]):
            if name in ("core", "ddc", "axil") and value == 0:
                pins = {other[1] for other in group["events"][index:]
                        if other[0] == time and other[1] in ("core", "ddc", "axil") and other[2] == 0}
                group["reset"] = (time, "joint" if len(pins) == 3 else "+".join(sorted(pins)))
                break
    return groups


def transfers(group):
    """Complete transfers before the group's reset: (name, start ps, end ps)."""
    limit = group["reset"][0]
    seen = [event for event in group["events"] if event[0] < limit]

    def times(name, value):
        return [time for time, event_name, event_value in seen if event_name == name and event_value == value]

    def next_after(candidates, time):
        return next((candidate for candidate in candidates if candidate > time), None)

    found = []

    # Dwell handshake, from the request to the core seeing the acknowledge fall
    for index, start in enumerate(times("req", 1)):
        end = next_after(times("acks", 0), start)
        if end is not None:
            found.append((f"dwell handshake {index + 1}", start, end))

    # Result push of each dwell, from its first FIFO write to the read of its last word
    acknowledges = times("ack", 1)
    writes = times("wr", 1)
    reads = times("rd", 1)
    for index, acknowledge in enumerate(acknowledges):
        following = acknowledges[index + 1] if index + 1 < len(acknowledges) else limit
        burst = [time for time in writes if acknowledge < time < following]
        words = len([time for time in writes if time <= burst[-1]]) // 2 if burst else 0
        if burst and 0 < words <= len(reads):
            found.append((f"result push {index + 1}", burst[0], reads[words - 1]))

    # Lanes enable, from lanes_on to the ddc side
    for level, name in ((1, "lanes enable rising"), (0, "lanes enable falling")):
        for start in times("lon", level):
            end = next_after(times("len", level), start)
            if end is not None:
                found.append((name, start, end))

    # CONTROL or target write, from AWVALID to the fall of the acknowledge
    # that answers its own strobe, not that of a write still ending before it
    raised = times("awv", 1)
    for name, valid, acknowledge in (("CONTROL write", "cmdv", "cmda"), ("target write", "tgtv", "tgta")):
        strobe = next_after(times(valid, 1), raised[0]) if raised else None
        if strobe is not None:
            end = next_after(times(acknowledge, 0), strobe)
            if end is not None:
                found.append((name, raised[0], end))
    return found


# ============================================================================
# Count
# ============================================================================

def count(first, groups):
    """Rows of (transfer, reset, clock, cycles, hit, missing)."""
    sequences = []
    for group in groups:
        if group["reset"] is None:
            continue
        time, kind = group["reset"]
        clock = "ddc" if kind == "ddc" else "core"
        step = edges(first, clock, time) - edges(first, clock, group["anchor"])
        group["step"] = step
        if sequences and sequences[-1]["kind"] == kind and step > sequences[-1]["groups"][-1]["step"]:
            sequences[-1]["groups"].append(group)
        else:
            sequences.append({"kind": kind, "clock": clock, "groups": [group]})

    rows = []
    for sequence in sequences:
        clock = sequence["clock"]
        period = PERIOD_PS[clock]
        steps = {group["step"] for group in sequence["groups"]}
        if len(steps) < 5:
            continue

        # A reset is asserted at the falling edge of its cycle. A transfer
        # needs every cycle whose falling edge lies less than a period before
        # its start or after its end, so one step lands on each side of it.
        spans = collections.defaultdict(set)
        for group in sequence["groups"]:
            base = edges(first, clock, group["anchor"])
            for name, start, end in transfers(group):
                cycles = [step for step in range(-5, 4000)
                          if start - period < first[clock] + (base + step - 1) * period + period // 2 < end + period]
                if cycles:
                    spans[name].add((cycles[0], cycles[-1]))

        for name, found in spans.items():
            low, high = max(found, key=lambda span: span[1] - span[0])
            need = set(range(low, high + 1))
            if len(need & steps) * 2 < len(need):
                continue
            rows.append((name, sequence["kind"], clock, len(need), len(need & steps), sorted(need - steps)))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Transfer cycles hit by the stepped resets")
    parser.add_argument("--seed", type=int, help="bench seed (default: the sign-off runs' own)")
    parser.add_argument("--work", default="build/reset_count", help="build folder")
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    arguments = parser.parse_args()

    work = ROOT / arguments.work
    if not arguments.no_build:
        build(work)
    rows = []
    for test in ("reset_steps", "reset_axil", "bus"):
        first, events = read_events(run(work, test, arguments.seed))
        rows += [(test,) + row for row in count(first, read_groups(events))]

    print(f"{'Run':12s} {'Transfer':24s} {'Reset':10s} {'Clock':6s} {'Cycles':>6s} {'Hit':>6s}  Missing")
    for test, name, kind, clock, cycles, hit, missing in rows:
        print(f"{test:12s} {name:24s} {kind:10s} {clock:6s} {cycles:6d} {hit:6d}  {missing or '-'}")
    absent = EXPECTED - {(test, name, kind) for test, name, kind, *_ in rows}
    for test, name, kind in sorted(absent):
        print(f"{test:12s} {name:24s} {kind:10s} not stepped")
    if absent or any(missing for *_, missing in rows):
        print("run_reset_count: cycles missed")
        return 1
    print("run_reset_count: every cycle hit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
