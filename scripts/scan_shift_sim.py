#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py    Shift simulation through every scan chain
# ============================================================================

import argparse
import collections
import pathlib
import re
import subprocess
import sys

from check_gated_flops import (ClockTracer, NetlistError, SEQUENTIAL_CELL, TREE_CELL,
                               read_design)
from reset_sim import CELL_MODELS, sram_copies

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHAINS = 8
MISS = 1
CANNOT_RUN = 2
INVERTING = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")

# Both clock pins carry scan_clk in shift mode.
TESTBENCH = """\
`timescale 1ns / 1ps

module scan_tb;

  localparam real SCAN_PERIOD = 40.0;
  localparam int CYCLES = {cycles};

  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  logic [7:0] stimulus [CYCLES];
  // Functional inputs change every cycle, so a flop that took D in place of
  // SCD would corrupt its chain.
  logic [191:0] noise = '0;

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  cal_engine dut (
    .s_axis_tdata   (noise[95:0]),
    .s_axis_tuser   (noise[97:96]),
    .s_axis_tvalid  (noise[98]),
    .s_axis_tready  (),
    .tone_data      (),
    .tone_valid     (),
    .tone_ready     (noise[99]),
    .tap_data       (),
    .tap_addr       (),
    .tap_valid      (),
    .tap_ready      (noise[100]),
    .s_axil_awaddr  (noise[112:101]),
    .s_axil_awvalid (noise[113]),
    .s_axil_awready (),
    .s_axil_wdata   (noise[145:114]),
    .s_axil_wstrb   (noise[149:146]),
    .s_axil_wvalid  (noise[150]),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (noise[151]),
    .s_axil_araddr  (noise[163:152]),
    .s_axil_arvalid (noise[164]),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (noise[165]),
    .axil_phase     (noise[166]),
    .core_clk       (scan_clk),
    .ddc_clk        (scan_clk),
    .core_rst_n     (1'b1),
    .axil_rst_n     (1'b1),
    .ddc_rst_n      (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Drive at each falling edge, and read what the rising edge before it shifted out
  initial begin
    $readmemb("{stimulus}", stimulus);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      if (cycle > 0) $display("OUT %0d %b", cycle - 1, scan_out);
      scan_in = stimulus[cycle];
      for (int bit_index = 0; bit_index < 192; bit_index += 32) noise[bit_index +: 32] = $urandom;
    end
    @(negedge scan_clk);
    $display("OUT %0d %b", CYCLES - 1, scan_out);
    $display("END");
    $finish;
  end

endmodule
"""


# ============================================================================
# Chain tracing
# ============================================================================

def trace_chain(netlist, loads, index):
    """Flops of one chain from scan_in to scan_out, the inversion and any fault."""
    net = netlist.resolve(f"scan_in[{index}]")
    flops = []
    inverted = False
    seen = set()
    while True:
        # Follow buffers to the next SCD pin or to a scan_out port
        ends = []
        frontier = [(net, inverted)]
        while frontier:
            current, parity = frontier.pop()
            match = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if match:
                ends.append(("port", int(match.group(1)), parity))
            for instance, pin in loads.get(current, []):
                cell = netlist.instances[instance][0]
                if pin == "SCD" and SEQUENTIAL_CELL.match(cell):
                    ends.append(("flop", instance, parity))
                elif pin == "A" and TREE_CELL.match(cell):
                    output = "Y" if INVERTING.match(cell) else "X"
                    following = netlist.pin_net(instance, output)
                    if following:
                        frontier.append((following, parity ^ bool(INVERTING.match(cell))))
        if not ends:
            where = f"after {flops[-1]}" if flops else f"at scan_in[{index}]"
            return flops, inverted, f"link cut {where} (flop {len(flops)})"
        if len(ends) > 1:
            return flops, inverted, f"fork after flop {len(flops)}: {[end[1] for end in ends][:4]}"
        kind, name, inverted = ends[0]
        if kind == "port":
            if name != index:
                return flops, inverted, f"ends at scan_out[{name}]"
            return flops, inverted, None
        if name in seen:
            return flops, inverted, f"loop at {name}"
        seen.add(name)
        flops.append(name)
        net = netlist.pin_net(name, "Q")
        if net is None:
            return flops, inverted, f"Q of {name} unconnected"


def chain_domains(netlist, tracer, flops):
    """Clock roots of a chain's flops, through the regional gates."""
    roots = collections.Counter()
    for flop in flops:
        kind, region, gate = tracer.trace(netlist.pin_net(flop, "CLK"))
        if kind == "gate":
            kind, region, _ = tracer.trace(netlist.pin_net(gate, "CLK"))
        roots[region if kind == "root" else "unresolved"] += 1
    return roots


# ============================================================================
# Simulation
# ============================================================================

def patterns(length):
    """0110 repeated, then a walking one at a different place for each chain."""
    result = []
    for chain in range(CHAINS):
        bits = [0, 1, 1, 0] * 8
        walk = [0] * 32
        walk[3 * chain + 2] = 1
        bits += walk
        result.append(bits + [0] * (length - len(bits)))
    return result


def write_netlist_from_db(database, work):
    """Verilog of an OpenROAD database, for stages before the flow writes one."""
    script = work / "write_netlist.tcl"
    netlist = work / (database.stem + ".v")
    script.write_text(f"read_db {database.resolve()}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", str(script)],
                            capture_output=True, text=True)
    if result.returncode or not netlist.is_file():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        raise NetlistError(f"openroad could not write a netlist from {database}")
    return netlist


def simulate(netlist_path, work, stimulus, cycles, timeout):
    testbench = work / "scan_tb.sv"
    stimulus_file = work / "scan_stimulus.txt"
    stimulus_file.write_text("".join("".join(str(stimulus[chain][cycle]) for chain in reversed(range(CHAINS)))
                                     + "\n" for cycle in range(cycles)))
    testbench.write_text(TESTBENCH.replace("{cycles}", str(cycles)).replace("{stimulus}", str(stimulus_file)))
    image = work / "scan_tb.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_tb", "-o", str(image),
               str(testbench), str(netlist_path), *map(str, sram_copies(work)), *map(str, CELL_MODELS)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        raise NetlistError(f"iverilog exit {result.returncode}, see {work / 'compile.log'}")
    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=timeout, cwd=work)
    (work / "run.log").write_text(result.stdout + result.stderr)
    known = re.compile(r"^(OUT \d+ [01xz]{8}|END|.*: \$finish called at \d+ .*)$")
    strange = [line for line in (result.stdout + result.stderr).splitlines() if not known.match(line)]
    if strange:
        raise NetlistError(f"unparsed line in {work / 'run.log'}: {strange[0]}")
    outputs = {int(cycle): bits for cycle, bits in re.findall(r"^OUT (\d+) ([01xz]{8})$", result.stdout, re.M)}
    if result.returncode or "END" not in result.stdout.split() or len(outputs) != cycles:
        raise NetlistError(f"vvp exit {result.returncode}, {len(outputs)} of {cycles} cycles, see {work / 'run.log'}")
    return [[outputs[cycle][CHAINS - 1 - chain] for cycle in range(cycles)] for chain in range(CHAINS)]


def arrival(sent, received, inverted, pattern_length):
    """Number of shifts after which the pattern appears whole at scan_out, or None."""
    for delay in range(1, len(received) - pattern_length + 2):
        window = received[delay - 1:delay - 1 + pattern_length]
        if window == [str(bit ^ inverted) for bit in sent[:pattern_length]]:
            return delay
    return None


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=pathlib.Path, help="scan-stitched flat netlist")
    source.add_argument("--odb", type=pathlib.Path, help="OpenROAD database after scan stitching")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/checks/scan")
    parser.add_argument("--timeout", type=int, default=3000, help="seconds for compile and run each")
    args = parser.parse_args()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        if args.odb and not args.odb.is_file():
            raise NetlistError(f"no database {args.odb}")
        path = write_netlist_from_db(args.odb, work) if args.odb else args.netlist
        netlist, _, drivers, loads = read_design(path, "cal_engine")
        scan_flops = [name for name, (cell, pins) in netlist.instances.items()
                      if SEQUENTIAL_CELL.match(cell) and "SCD" in pins]
        if not scan_flops:
            raise NetlistError("no scan flops, the netlist is not scan-stitched")
    except (NetlistError, subprocess.TimeoutExpired) as error:
        print(f"scan_shift_sim: cannot run on {args.odb or args.netlist}: {error}")
        return CANNOT_RUN

    # Trace
    chains = [trace_chain(netlist, loads, index) for index in range(CHAINS)]
    lengths = [len(flops) for flops, _, _ in chains]
    pattern_length = 64
    cycles = max(lengths) + pattern_length + 8
    stimulus = patterns(cycles)

    # Shift
    try:
        received = simulate(path, work, stimulus, cycles, args.timeout)
    except (NetlistError, OSError, subprocess.TimeoutExpired) as error:
        print(f"scan_shift_sim: cannot run the simulation: {error}")
        return CANNOT_RUN

    # Report
    failures = []
    in_chains = sum(lengths)
    print(f"scan_shift_sim: {path}, {len(scan_flops)} scan flops, {cycles} shifts at 40 ns")
    print(f"{'chain':<6}{'traced':>8}{'arrived':>9}  {'domain':<24}first ... last")
    tracer = ClockTracer(netlist, drivers)
    for index, (flops, inverted, fault) in enumerate(chains):
        domains = chain_domains(netlist, tracer, flops)
        domain_text = ",".join(sorted(domains)) or "-"
        delay = arrival(stimulus[index], received[index], int(inverted), pattern_length)
        ends = f"{flops[0]} ... {flops[-1]}" if flops else "-"
        print(f"{index:<6}{len(flops):>8}{delay if delay else 'none':>9}  {domain_text:<24}{ends}")
        if fault:
            failures.append(f"chain {index}: {fault}")
        if delay != len(flops) or fault:
            seen = f"arrived after {delay} shifts" if delay else "never arrived"
            failures.append(f"chain {index}: pattern {seen}, traced length {len(flops)}")
    if in_chains != len(scan_flops):
        print(f"note: {len(scan_flops) - in_chains} scan flops lie on no traced chain")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"scan_shift_sim: {'FAIL' if failures else 'PASS'}")
    return MISS if failures else 0


if __name__ == "__main__":
    sys.exit(main())
