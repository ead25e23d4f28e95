#!/usr/bin/env python3
# ============================================================================
# run_axil_phase.py    axil_clk phases at resets, realignments and test_mode
# ============================================================================

import argparse
import bisect
import os
import pathlib
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[2]
TESTS = ("phase_reset", "phase_error", "reset_length", "reset_steps", "reset_axil", "reset_core")
RANDOM_START = ("reset_steps",)

# The first edges are not judged by the divider's rule, because the samples
# and the joint reset synchronizers start at unknown values
WARMUP_EDGES = 4

# Interface rule of a test_mode change
TEST_MODE_EDGE = 4
RESET_CYCLES = 48

PROBE_LINE = re.compile(r"(S \S+( [01]){7}|C \S+ [01] [01]|[ADTL] \S+ [01]|R \S+ (core|axil) [01])$")
LEVELS = ("core_clk", "axil_clk", "divider", "test_mode", "core", "axil", "locked")
TAGS = {"C": "core_clk", "A": "axil_clk", "D": "divider", "T": "test_mode", "L": "locked"}


class CannotRun(Exception):
    pass


def ns(time):
    return f"{time / 1000:.3f} ns"


def within(times, start, end):
    """Whether a time of the sorted list lies after start and up to end."""
    index = bisect.bisect_right(times, start)
    return index < len(times) and times[index] <= end


# ============================================================================
# Build and run
# ============================================================================

def rtl_base(work, patch):
    """Folder holding rtl/, a patched copy when asked."""
    if not patch:
        return ROOT
    base = work / "patched"
    shutil.rmtree(base, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", base / "rtl")
    result = subprocess.run(["patch", "-p1", "-d", str(base), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    if result.returncode:
        raise CannotRun(f"patch {patch} does not apply: {(result.stdout + result.stderr).strip()}")
    print(result.stdout.strip())
    return base


def build(work, patch):
    bench = (ROOT / "tb" / "cal_engine_tb.sv").read_text()
    probe = (ROOT / "tests" / "axil_phase" / "probe.sv").read_text()
    if bench.count("\nendmodule") != 1:
        raise CannotRun("endmodule of the bench not found")
    bench = bench.replace("\nendmodule", "\n" + probe + "\nendmodule")

    work.mkdir(parents=True, exist_ok=True)
    (work / "cal_engine_tb.sv").write_text(bench)
    base = rtl_base(work, patch)

    macros = os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog")
    cells = os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    models = [f"{macros}/sky130_sram_2kbyte_1rw1r_32x512_8.v",
              f"{macros}/sky130_sram_1kbyte_1rw1r_32x256_8.v",
              f"{cells}/primitives.v", f"{cells}/sky130_fd_sc_hd.v"]
    for model in models:
        if not pathlib.Path(model).is_file():
            raise CannotRun(f"no cell model {model}")

    # files.f names rtl/ relative to the folder the build runs in
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "3",
        "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=#0", "--top-module", "cal_engine_tb",
        "--x-initial", "unique", "--x-assign", "unique", "-Mdir", str(work / "obj"), "-o", "sim",
        str(work / "cal_engine_tb.sv"), "-f", "rtl/files.f", *models,
    ]
    with open(work / "build.log", "w") as log:
        try:
            status = subprocess.run(command, cwd=base, stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            raise CannotRun(f"verilator: {error}")
    if status != 0:
        raise CannotRun(f"build failed, see {work / 'build.log'}")


def run(work, test, timeout):
    command = [str(work / "obj" / "sim"), "+verilator+seed+1", f"+test={test}", "+period_ns=12"]
    if test in RANDOM_START:
        command.append("+verilator+rand+reset+2")
    log = work / f"{test}.log"
    with open(log, "w") as handle:
        try:
            subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CannotRun(f"{test}: {error}")
    return log


# ============================================================================
# Probe lines
# ============================================================================

def read_probe(log):
    """Bench verdict and the probe's events, grouped by time, from the start levels on."""
    verdict = None
    start = None
    groups = {}
    for number, line in enumerate(log.read_text().splitlines(), 1):
        if line == "BENCH PASS" or line.startswith("BENCH FAIL run"):
            verdict = line
        if len(line) < 2 or line[0] not in "SCADTRL" or line[1] != " ":
            continue
        if not PROBE_LINE.match(line):
            raise CannotRun(f"{log.name} line {number}: probe line not understood: {line!r}")
        fields = line.split()
        try:
            time = round(float(fields[1]) * 1000)
        except ValueError:
            raise CannotRun(f"{log.name} line {number}: probe time not understood: {line!r}")
        if fields[0] == "S":
            start = (time, dict(zip(LEVELS, map(int, fields[2:]))))
        elif start is not None:
            groups.setdefault(time, []).append((fields[0], fields[2:]))
    if start is None:
        raise CannotRun(f"{log.name}: no start levels from the probe")
    return verdict, start, groups


# ============================================================================
# Checks
# ============================================================================

class Check:

    def __init__(self, name, levels):
        self.name = name
        self.level = levels
        self.misses = []
        self.rises = []
        self.samples = []
        self.joint_before = []
        self.reset_changes = set()
        self.clear_edges = []
        self.axil_edges = []
        self.mode_changes = []
        self.held_edge = None
        self.joint_start = None
        self.realignments = 0
        self.joint_resets = 0
        self.shortest = {}
        self.phases = 0
        self.unjudged = 0

    def miss(self, kind, message):
        self.misses.append((kind, message))

    # ------------------------------------------------------------------------
    # One time step
    # ------------------------------------------------------------------------

    def step(self, time, events):
        before = dict(self.level)
        sample = None
        for tag, fields in events:
            if tag == "R":
                self.level[fields[0]] = int(fields[1])
            else:
                self.level[TAGS[tag]] = int(fields[0])
                if tag == "C" and fields[0] == "1":
                    sample = int(fields[1])
        after = self.level
        rising = not before["core_clk"] and after["core_clk"]
        falling = before["core_clk"] and not after["core_clk"]
        test = before["test_mode"] or after["test_mode"]

        # Joint reset
        joint_before = not before["core"] and not before["axil"]
        joint_after = not after["core"] and not after["axil"]
        if (before["core"], before["axil"]) != (after["core"], after["axil"]):
            self.reset_changes.add(time)
        if joint_after and not joint_before:
            self.joint_start = time
            self.joint_resets += 1
        if joint_before and not joint_after:
            self.joint_released(time)

        if rising:
            self.rises.append(time)
            self.samples.append(sample)
            self.joint_before.append(joint_before)
            if test and not after["axil_clk"]:
                self.miss("test", f"axil_clk low after the core_clk rising edge at {ns(time)} in test mode")
            elif not test and len(self.rises) > WARMUP_EDGES:
                self.divider_edge(before, after)
        if falling and test and after["axil_clk"]:
            self.miss("test", f"axil_clk high after the core_clk falling edge at {ns(time)} in test mode")

        if before["test_mode"] != after["test_mode"]:
            self.mode_change(time, before, after)

        if before["axil_clk"] != after["axil_clk"]:
            self.axil_edges.append((time, before["axil_clk"], after["test_mode"]))
            if test and not (rising or falling):
                self.miss("edge", f"axil_clk edge at {ns(time)} in test mode off a core_clk edge")
            elif not test and not rising:
                self.miss("edge", f"axil_clk edge at {ns(time)} off a core_clk rising edge")

    # ------------------------------------------------------------------------
    # Divider rule at a rising edge in functional mode
    # ------------------------------------------------------------------------

    def divider_edge(self, before, after):
        edge = len(self.rises) - 1
        time = self.rises[edge]

        # The clear acts from the third edge after the later assertion to the
        # second after the earlier release. A reset change at the time of an
        # edge may be taken one edge later, so either outcome is accepted.
        clear = self.joint_before[edge - 2]
        if self.rises[edge - 2] in self.reset_changes:
            self.clear_edges.append(time)
            self.unjudged += 1
            return
        history = self.samples[edge - WARMUP_EDGES:edge]
        steady = all(first != second for first, second in zip(history, history[1:]))
        latest = history[-1]
        if clear:
            expected, rule = 0, "the joint reset clear"
            self.clear_edges.append(time)
        elif steady:
            expected, rule = 1 - latest, "the samples " + "".join(map(str, history))
        else:
            expected, rule = 1 - before["axil_clk"], "a toggle"
        if after["axil_clk"] != expected:
            self.miss("rule", f"axil_clk {after['axil_clk']} after the edge at {ns(time)}, "
                      f"{rule} gives {expected}")

        # Realignment, an edge at which the divider flop keeps its state
        if not clear and after["divider"] == before["divider"]:
            self.realignments += 1
            if before["locked"] or after["locked"]:
                self.miss("lock", f"realignment at {ns(time)} while the lock flag is set")
            if self.held_edge == edge - 1:
                self.miss("held", f"axil_clk held at {ns(self.rises[edge - 1])} and again at {ns(time)}")
            self.held_edge = edge

        # While the samples alternate the divider equals the latest sample
        if not clear and steady and self.samples[edge] != latest and after["axil_clk"] != self.samples[edge]:
            self.miss("follow", f"axil_clk {after['axil_clk']} after the edge at {ns(time)} does not follow "
                      f"the sample {self.samples[edge]}")

    # ------------------------------------------------------------------------
    # test_mode
    # ------------------------------------------------------------------------

    def mode_change(self, time, before, after):
        self.mode_changes.append(time)
        if self.joint_start is None or before["core"] or before["axil"] or after["core"] or after["axil"]:
            self.miss("mode", f"test_mode changed at {ns(time)} outside a joint reset")
        else:
            edges = len([rise for rise in self.rises if rise > self.joint_start])
            if edges < TEST_MODE_EDGE:
                self.miss("mode", f"test_mode changed at {ns(time)}, {edges} rising edges after "
                          f"the joint assertion")

        # The bench changes test_mode just after a falling edge of core_clk,
        # at the same time, so the levels after that edge are the ones judged
        if after["core_clk"]:
            self.miss("mode", f"test_mode changed at {ns(time)} while core_clk is high")
        if before["divider"] or after["divider"]:
            self.miss("mode", f"test_mode changed at {ns(time)} with the divider high")
        if after["axil_clk"]:
            self.miss("mode", f"axil_clk high after the test_mode change at {ns(time)}")

    def joint_released(self, time):
        changes = [change for change in self.mode_changes if change > self.joint_start]
        if changes:
            edges = len([rise for rise in self.rises if rise > changes[-1]])
            if edges < RESET_CYCLES:
                self.miss("mode", f"joint reset released at {ns(time)}, {edges} edges after "
                          f"the test_mode change")
        self.joint_start = None

    # ------------------------------------------------------------------------
    # Phases
    # ------------------------------------------------------------------------

    def finish(self):
        if len(self.rises) < WARMUP_EDGES + 2:
            raise CannotRun(f"{self.name}: {len(self.rises)} core_clk rising edges")
        intervals = {second - first for first, second in zip(self.rises, self.rises[1:])}
        if len(intervals) != 1:
            raise CannotRun(f"{self.name}: core_clk period not constant ({len(intervals)} values)")
        period = intervals.pop()
        if len(self.axil_edges) < 2:
            raise CannotRun(f"{self.name}: {len(self.axil_edges)} axil_clk edges seen")

        lengthened_end = None
        for (start, level, mode), (end, _, _) in zip(self.axil_edges, self.axil_edges[1:]):
            length = end - start
            test = mode or within(self.mode_changes, start - 1, end)
            key = ("test" if test else "func", "high" if level else "low")
            self.phases += 1
            self.shortest[key] = min(self.shortest.get(key, length), length)
            limit = period // 2 if test else period
            if length < limit:
                self.miss("short", f"{key[1]} phase from {ns(start)} to {ns(end)} of {ns(length)} is shorter "
                          f"than {ns(limit)} in {key[0]} mode")
                continue

            # Outside a joint reset a phase is one or two periods
            if test or start < self.rises[WARMUP_EDGES] or within(self.clear_edges, start, end):
                continue
            if length not in (period, 2 * period):
                self.miss("length", f"{key[1]} phase from {ns(start)} to {ns(end)} of {ns(length)} "
                          f"is neither one nor two core_clk periods")
            if length == 2 * period:
                if lengthened_end == start:
                    self.miss("lengthened", f"phases ending at {ns(start)} and {ns(end)} both lengthened")
                lengthened_end = end


def check_log(name, log):
    verdict, (_, levels), groups = read_probe(log)
    check = Check(name, levels)
    for time in sorted(groups):
        check.step(time, groups[time])
    check.finish()
    if verdict != "BENCH PASS":
        check.miss("bench", f"run ends in {verdict or 'no verdict'}, see {log}")
    return check


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="axil_clk phases at resets, realignments and test_mode")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/axil_phase", help="build folder")
    parser.add_argument("--patch", type=pathlib.Path, help="patch applied to a copy of rtl/")
    parser.add_argument("--tests", nargs="+", default=list(TESTS), help="bench runs")
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    parser.add_argument("--jobs", type=int, default=3, help="runs at a time")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each run")
    arguments = parser.parse_args()
    work = arguments.work.resolve()

    try:
        if not arguments.no_build:
            build(work, arguments.patch)
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            logs = list(pool.map(lambda test: run(work, test, arguments.timeout), arguments.tests))
        results = [check_log(test, log) for test, log in zip(arguments.tests, logs)]
    except CannotRun as error:
        print(f"run_axil_phase: cannot run: {error}")
        return 2

    def shortest(check, key):
        return f"{check.shortest[key] / 1000:.1f}" if key in check.shortest else "-"

    print(f"{'Run':13s} {'Edges':>6s} {'Phases':>6s} {'Func high':>9s} {'Func low':>8s} "
          f"{'Test high':>9s} {'Test low':>8s} {'Joint':>5s} {'Mode':>4s} {'Realign':>7s}  Verdict")
    for check in results:
        verdict = f"FAIL ({len(check.misses)})" if check.misses else "pass"
        print(f"{check.name:13s} {len(check.axil_edges):6d} {check.phases:6d} "
              f"{shortest(check, ('func', 'high')):>9s} {shortest(check, ('func', 'low')):>8s} "
              f"{shortest(check, ('test', 'high')):>9s} {shortest(check, ('test', 'low')):>8s} "
              f"{check.joint_resets:5d} {len(check.mode_changes):4d} {check.realignments:7d}  {verdict}")
    print("Shortest phases in ns. Joint, Mode and Realign count the joint resets, test_mode changes and")
    print("realignments of each run.")
    for check in results:
        if check.unjudged:
            print(f"{check.name}: {check.unjudged} edges with a reset change at the edge two before, "
                  f"either clear outcome accepted")

    # First miss of each kind, shortest phases first
    failed = False
    for check in results:
        first = {}
        for kind, message in check.misses:
            first.setdefault(kind, [message, 0])[1] += 1
        for kind in sorted(first, key=lambda kind: kind != "short"):
            message, count = first[kind]
            more = f" ({count - 1} more like it)" if count > 1 else ""
            print(f"FAIL {check.name}: {message}{more}")
        failed = failed or bool(check.misses)
    if failed:
        print("run_axil_phase: axil_clk misses")
        return 1
    print("run_axil_phase: every axil_clk phase and edge as specified")
    return 0


if __name__ == "__main__":
    sys.exit(main())
