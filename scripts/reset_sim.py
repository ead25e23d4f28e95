#!/usr/bin/env python3
# ============================================================================
# reset_sim.py    Four-state reset simulation in Icarus
# ============================================================================

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
CELL_MODELS = [KIT / "sky130_fd_sc_hd/verilog/primitives.v",
               KIT / "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"]
SRAM_MODELS = [KIT / "sky130_sram_macros/verilog" / (name + ".v") for name in
               ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")]

MISS = 1
CANNOT_RUN = 2

CONTROL_OUTPUTS = ["s_axis_tready", "tone_valid", "tap_valid", "s_axil_awready",
                   "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"]

# Every phase holds its reset for the specification's minimum of 48 core_clk
# periods and then watches for as long again plus 16 periods.
TESTBENCH = """\
`timescale 1ns / 1ps

module reset_tb;

  localparam real CORE_PERIOD = 12.0;
  localparam real DDC_PERIOD = 16.276;
  localparam int RESET_PERIODS = 48;
  localparam int WATCH_PERIODS = 64;

  logic core_clk = 1'b0;
  logic ddc_clk = 1'b0;
  logic core_rst_n;
  logic axil_rst_n;
  logic ddc_rst_n;

  logic        s_axis_tready;
  logic [23:0] tone_data;
  logic        tone_valid;
  logic [63:0] tap_data;
  logic [7:0]  tap_addr;
  logic        tap_valid;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic [7:0]  scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(DDC_PERIOD / 2) ddc_clk = ~ddc_clk;
  end

  // The bus master's clock runs from the start, and axil_phase is its next
  // state, so that the register bus leaves reset once the divider is locked.
  logic bus_clk = 1'b0;
  always @(posedge core_clk) bus_clk <= ~bus_clk;

  // Idle inputs
  cal_engine dut (
    .s_axis_tdata   (96'd0),
    .s_axis_tuser   (2'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .tone_data      (tone_data),
    .tone_valid     (tone_valid),
    .tone_ready     (1'b0),
    .tap_data       (tap_data),
    .tap_addr       (tap_addr),
    .tap_valid      (tap_valid),
    .tap_ready      (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .axil_phase     (~bus_clk),
    .core_clk       (core_clk),
    .ddc_clk        (ddc_clk),
    .core_rst_n     (core_rst_n),
    .axil_rst_n     (axil_rst_n),
    .ddc_rst_n      (ddc_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Watch
  wire [7:0] control = {s_axis_tready, tone_valid, tap_valid, s_axil_awready,
                        s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};
  string phase = "none";
  bit watching = 1'b0;
  int samples = 0;
  int unknown = 0;

  task automatic sample(input string clock_name);
    samples++;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if ((control[bit_index] ^ control[bit_index]) !== 1'b0) begin
        unknown++;
        $display("UNKNOWN %s %0.3f %s %0d %b", phase, $realtime, clock_name, 7 - bit_index, control[bit_index]);
      end
    end
  endtask

  always @(negedge core_clk) if (watching) sample("core_clk");
  always @(negedge ddc_clk) if (watching) sample("ddc_clk");

  task automatic periods(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic finish_phase();
    periods(WATCH_PERIODS);
    watching = 1'b0;
    $display("PHASE %s %0d %0d %b", phase, samples, unknown, control);
    samples = 0;
    unknown = 0;
  endtask

  // Phases
  // The resets fall from X at the first falling edge, because an initial
  // value gives no edge to the asynchronous clears, and the divider holds
  // axil_clk still while all three are asserted.
  initial begin
    phase = "all";
    @(negedge core_clk);
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    ddc_rst_n = 1'b0;
    periods(RESET_PERIODS);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    ddc_rst_n = 1'b1;
    watching = 1'b1;
    finish_phase();

    phase = "core";
    watching = 1'b1;
    core_rst_n = 1'b0;
    periods(RESET_PERIODS);
    core_rst_n = 1'b1;
    finish_phase();

    phase = "ddc";
    watching = 1'b1;
    ddc_rst_n = 1'b0;
    periods(RESET_PERIODS);
    ddc_rst_n = 1'b1;
    finish_phase();

    phase = "axil";
    watching = 1'b1;
    axil_rst_n = 1'b0;
    periods(RESET_PERIODS);
    axil_rst_n = 1'b1;
    finish_phase();

    $display("END");
    $finish;
  end

endmodule
"""


def cannot_run(text):
    print(f"reset_sim: cannot run: {text}")
    sys.exit(CANNOT_RUN)


def sram_copies(work):
    """Kit SRAM models without their $display lines, which Icarus rejects."""
    copies = []
    for model in SRAM_MODELS:
        if not model.is_file():
            cannot_run(f"no SRAM model {model}")
        text = re.sub(r"\$display\(.*\);", ";", model.read_text())
        copy = work / model.name
        copy.write_text(text)
        copies.append(copy)
    return copies


def rtl_sources(work, patch):
    """Source list of rtl/files.f, from a patched copy of rtl/ when asked."""
    base = ROOT
    if patch:
        base = work / "patched"
        shutil.rmtree(base, ignore_errors=True)
        shutil.copytree(ROOT / "rtl", base / "rtl")
        result = subprocess.run(["patch", "-p1", "-d", str(base), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode:
            cannot_run(f"patch {patch} does not apply: {result.stderr.strip()}")
    listing = base / "rtl" / "files.f"
    if not listing.is_file():
        cannot_run(f"no {listing}")
    names = [line.strip() for line in listing.read_text().splitlines() if line.strip()]
    sources = [base / name for name in names]
    for source in sources:
        if not source.is_file():
            cannot_run(f"no source {source}")
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, help="gate-level netlist in place of the RTL")
    parser.add_argument("--patch", type=pathlib.Path, help="patch applied to a copy of rtl/")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/checks/reset")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and run each")
    args = parser.parse_args()

    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    for model in CELL_MODELS:
        if not model.is_file():
            cannot_run(f"no cell model {model}")
    if args.netlist:
        if not args.netlist.is_file():
            cannot_run(f"no netlist {args.netlist}")
        design = [args.netlist]
    else:
        design = rtl_sources(args.work, args.patch)
    testbench = args.work / "reset_tb.sv"
    testbench.write_text(TESTBENCH)

    # Compile
    image = args.work / "reset_tb.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "reset_tb",
               "-o", str(image), str(testbench), *map(str, design),
               *map(str, sram_copies(args.work)), *map(str, CELL_MODELS)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        cannot_run(f"iverilog: {error}")
    (args.work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]))
        cannot_run(f"iverilog exit {result.returncode}, see {args.work / 'compile.log'}")

    # Run
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                timeout=args.timeout, cwd=args.work)
    except (OSError, subprocess.TimeoutExpired) as error:
        cannot_run(f"vvp: {error}")
    output = result.stdout + result.stderr
    (args.work / "run.log").write_text(output)
    if result.returncode or "END" not in output.split():
        cannot_run(f"vvp exit {result.returncode} without the end line, see {args.work / 'run.log'}")

    # Report
    known = re.compile(r"^(PHASE .*|UNKNOWN .*|END|.*: \$finish called at \d+ .*)$")
    strange = [line for line in output.splitlines() if not known.match(line)]
    if strange:
        cannot_run(f"unparsed line in {args.work / 'run.log'}: {strange[0]}")
    phases = re.findall(r"^PHASE (\w+) (\d+) (\d+) (\S+)$", output, re.M)
    unknown = re.findall(r"^UNKNOWN (\w+) ([\d.]+) (\w+) (\d+) (\S)$", output, re.M)
    if [phase[0] for phase in phases] != ["all", "core", "ddc", "axil"]:
        cannot_run(f"phase lines missing from {args.work / 'run.log'}")
    print(f"reset_sim: {args.netlist or 'RTL'}")
    print(f"{'reset':<6}{'samples':>8}{'unknown':>8}  " + " ".join(CONTROL_OUTPUTS))
    for name, samples, count, values in phases:
        columns = " ".join(f"{value:>{len(port)}}" for value, port in zip(values, CONTROL_OUTPUTS))
        print(f"{name:<6}{samples:>8}{count:>8}  {columns}")
    first_seen = {}
    for phase, time, clock, index, value in unknown:
        first_seen.setdefault((phase, CONTROL_OUTPUTS[int(index)]), (time, clock, value))
    for (phase, port), (time, clock, value) in sorted(first_seen.items()):
        print(f"FAIL {phase} reset: {port} is {value} at {time} ns ({clock} sample)")
    if unknown:
        print(f"reset_sim: FAIL, {len(unknown)} unknown samples")
        return MISS
    print("reset_sim: PASS, every control output known after each reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
