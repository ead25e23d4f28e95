#!/usr/bin/env python3
# ============================================================================
# check_handover.py    Register bus and core handover cones in a netlist
# ============================================================================

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from check_gated_flops import ClockTracer, NetlistError, kit_pins, read_design, sequential_cells  # noqa: E402

MISS = 1
CANNOT_RUN = 2

# Registers that one reset clears at any instant, with the only flop of the
# other clock that may have each of them in its input cone. The names are
# matched against flat instance names, with any suffix that synthesis adds.
HANDOVER = [
    ("u_regs.cmd_valid",        "u_sequencer.cmd_sample"),
    ("u_regs.cmd_fit",          "u_sequencer.cmd_fit_sample"),
    ("u_regs.tgt_valid",        "u_target_load.valid_sample"),
    ("u_sequencer.cmd_ack",     "u_regs.cmd_ack_seen"),
    ("u_target_load.tgt_ack",   "u_regs.tgt_ack_seen"),
]

DOMAIN_OF_ROOT = {"core_clk": "core_clk", "axil_clk": "axil_clk", "ddc_clk": "ddc_clk"}
DOMAIN_OF_GATE = {"table": "core_clk", "gram": "core_clk", "solver": "core_clk", "coef": "core_clk",
                  "lanes": "ddc_clk"}

# Scan data and clock gate enables are not data paths of the function.
SCAN_PINS = {"SCD", "SCE"}


def register_pattern(name):
    """A register name followed only by what synthesis appends to it."""
    return re.compile(re.escape(name) + r"(_reg)?(\[0\])?(\$\S*)?$")


def find_register(flops, name, missing_ok=False):
    pattern = register_pattern(name)
    found = [flop for flop in flops if pattern.match(flop)]
    if not found and missing_ok:
        return None
    if len(found) != 1:
        raise NetlistError(f"{len(found)} flops match {name}, one expected")
    return found[0]


def output_nets(netlist, instance, cell_outputs):
    cell, pins = netlist.instances[instance]
    nets = []
    for pin, bits in pins.items():
        if pin in cell_outputs[cell]:
            nets += [netlist.resolve(bit) for bit in bits]
    return nets


def cone_sinks(netlist, start, sequential, cell_outputs, loads):
    """Sequential instances and macros whose data inputs the start flop reaches."""
    sinks = set()
    seen_nets = set()
    pending = output_nets(netlist, start, cell_outputs)
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for instance, pin in loads.get(net, []):
            cell = netlist.instances[instance][0]
            if instance in sequential or cell.startswith("sky130_sram_"):
                if pin not in SCAN_PINS:
                    sinks.add(instance)
            elif cell_outputs[cell]:
                pending += output_nets(netlist, instance, cell_outputs)
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--top", default="cal_engine")
    args = parser.parse_args()

    try:
        netlist, pins, drivers, loads = read_design(args.netlist, args.top)
        flops = sequential_cells(netlist, pins)
        cell_outputs, _ = kit_pins()
    except NetlistError as error:
        print(f"check_handover: cannot read {args.netlist}: {error}")
        return CANNOT_RUN

    # Clock domain of every flop
    tracer = ClockTracer(netlist, drivers)
    domain = {}
    for name, _, clock in flops:
        net = netlist.pin_net(name, clock)
        kind, where, _ = tracer.trace(net) if net else ("open", "unconnected clock pin", None)
        if kind == "root":
            domain[name] = DOMAIN_OF_ROOT.get(where, where)
        elif kind == "gate":
            domain[name] = DOMAIN_OF_GATE[where]
        else:
            domain[name] = f"unresolved ({where})"
    sequential = set(domain)

    print(f"check_handover: {args.netlist}")
    failures = []
    try:
        for source_name, capture_name in HANDOVER:
            source = find_register(sequential, source_name)
            capture = find_register(sequential, capture_name, missing_ok=True)
            source_domain = domain[source]
            sinks = cone_sinks(netlist, source, sequential, cell_outputs, loads)
            foreign = sorted(sink for sink in sinks if domain.get(sink, "macro") != source_domain)
            others = [sink for sink in foreign if sink != capture]
            by_domain = collections.Counter(domain.get(sink, "macro") for sink in foreign)
            counts = ", ".join(f"{count} on {name}" for name, count in sorted(by_domain.items())) or "none"
            print(f"{source_name:<24}{source_domain:<10}flops of other clocks in its cone: {counts}")
            if capture is None:
                failures.append(f"{source_name} has no capture flop {capture_name}")
            elif capture not in foreign:
                failures.append(f"{source_name} does not reach its capture flop {capture_name}")
            for sink in others:
                failures.append(f"{source_name} ({source_domain}) reaches {sink} ({domain.get(sink, 'macro')}),"
                                f" which is not its capture flop {capture_name}")
    except NetlistError as error:
        print(f"check_handover: cannot check {args.netlist}: {error}")
        return CANNOT_RUN

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_handover: FAIL, {len(failures)} misses")
        return MISS
    print("check_handover: PASS, every handover register reaches the other clock through its capture flop only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
