# ============================================================================
# checks.mk    Project checks beside sign-off, with their bad inputs
# ============================================================================

# Each check exits 1 on a miss and 2 when it cannot run. A -bad target
# passes only on exit 1, so that a bad input that stops the tool proves
# nothing.

PYTHON         ?= python3
CHECKS_RESULTS ?= build/flow/results/sky130hd/cal_engine/base
CHECKS_WORK    ?= build/checks

GATED_NETLIST  ?= $(CHECKS_RESULTS)/6_final.v
RESET_NETLIST  ?= $(CHECKS_RESULTS)/6_final.v
SCAN_NETLIST   ?= $(CHECKS_RESULTS)/6_final.v
HANDOVER_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
CLOCK_DB       ?= $(CHECKS_RESULTS)/6_final.odb
CLOCK_CTS_DB   ?= $(CHECKS_RESULTS)/4_cts.odb
CLOCK_SPEF     ?=

define expect_miss
	status=0; $(1) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "$@: the check fails on its bad input"; \
	else echo "$@: exit $$status on the bad input, 1 expected"; exit 1; fi
endef

.PHONY: checks checks-bad gated-flops gated-flops-bad reset-sim reset-sim-bad \
        scan-shift scan-shift-bad clock-report clock-report-cts clock-report-bad \
        axil-phase axil-phase-bad handover handover-bad

checks: gated-flops reset-sim scan-shift clock-report axil-phase handover

checks-bad: gated-flops-bad reset-sim-bad scan-shift-bad clock-report-bad axil-phase-bad handover-bad

# ----------------------------------------------------------------------------
# Gated flops
# ----------------------------------------------------------------------------

gated-flops:
	$(PYTHON) scripts/check_gated_flops.py $(GATED_NETLIST)

gated-flops-bad:
	$(call expect_miss,$(PYTHON) scripts/check_gated_flops.py tests/cases/gated_flops_bad.v)

# ----------------------------------------------------------------------------
# Reset simulation
# ----------------------------------------------------------------------------

reset-sim:
	status=0; \
	$(PYTHON) scripts/reset_sim.py --work $(CHECKS_WORK)/reset_rtl || status=1; \
	$(PYTHON) scripts/reset_sim.py --netlist $(RESET_NETLIST) --work $(CHECKS_WORK)/reset_netlist || status=1; \
	exit $$status

reset-sim-bad:
	$(call expect_miss,$(PYTHON) scripts/reset_sim.py --patch tests/cases/reset_lost.patch \
	    --work $(CHECKS_WORK)/reset_lost)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

scan-shift:
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --work $(CHECKS_WORK)/scan

scan-shift-bad:
	$(PYTHON) tests/cases/scan_cut.py $(SCAN_NETLIST) $(CHECKS_WORK)/scan_cut/scan_cut.v
	$(call expect_miss,$(PYTHON) scripts/scan_shift_sim.py --netlist $(CHECKS_WORK)/scan_cut/scan_cut.v \
	    --work $(CHECKS_WORK)/scan_cut)

# ----------------------------------------------------------------------------
# Clock latency and skew
# ----------------------------------------------------------------------------

clock-report:
	$(PYTHON) scripts/clock_report.py --db $(CLOCK_DB) $(foreach spef,$(CLOCK_SPEF),--spef $(spef)) \
	    --work $(CHECKS_WORK)/clock

clock-report-cts:
	$(PYTHON) scripts/clock_report.py --db $(CLOCK_CTS_DB) --work $(CHECKS_WORK)/clock_cts

# The chain case misses insertion and skew and has no clock path limit. The
# slew case loads the core tap, so its slew and the gates' window miss.
CLOCK_CHAIN_MISSES = "insertion .* is over 3.5 ns" "skew .* is over 0.6 ns" \
                     "no set_max_transition -clock_path limit"
CLOCK_SLEW_MISSES  = "clock slew .* is over 1 ns" "outside 1.2 to 1.6 ns"

clock-report-bad:
	@mkdir -p $(CHECKS_WORK)/clock_chain $(CHECKS_WORK)/clock_slew
	$(call expect_miss,$(PYTHON) scripts/clock_report.py --verilog tests/cases/clock_chain_bad.v \
	    --mode func=tests/cases/clock_chain_bad.sdc --work $(CHECKS_WORK)/clock_chain \
	    > $(CHECKS_WORK)/clock_chain/report.txt)
	$(call expect_miss,$(PYTHON) scripts/clock_report.py --verilog tests/cases/clock_chain_bad.v \
	    --mode func=tests/cases/clock_slew_bad.sdc --work $(CHECKS_WORK)/clock_slew \
	    > $(CHECKS_WORK)/clock_slew/report.txt)
	@for miss in $(CLOCK_CHAIN_MISSES); do \
	    grep -q "FAIL.*$$miss" $(CHECKS_WORK)/clock_chain/report.txt || { echo "not reported: $$miss"; exit 1; }; \
	done
	@for miss in $(CLOCK_SLEW_MISSES); do \
	    grep -q "FAIL.*$$miss" $(CHECKS_WORK)/clock_slew/report.txt || { echo "not reported: $$miss"; exit 1; }; \
	done
	@echo "clock_report.py rejects both bad cases with every expected miss"

# ----------------------------------------------------------------------------
# Bus clock phases
# ----------------------------------------------------------------------------

axil-phase:
	$(PYTHON) tests/axil_phase/run_axil_phase.py --work $(CHECKS_WORK)/axil_phase

# The patched divider inverts at the falling edge of core_clk where it should
# hold for one edge. The bench still passes, and only the phases show it.
AXIL_PHASE_MISS = FAIL .* phase from .* is shorter than 12.000 ns in func mode

axil-phase-bad:
	@mkdir -p $(CHECKS_WORK)/axil_phase_short
	$(call expect_miss,$(PYTHON) tests/axil_phase/run_axil_phase.py --patch tests/cases/axil_phase_short.patch \
	    --work $(CHECKS_WORK)/axil_phase_short > $(CHECKS_WORK)/axil_phase_short/report.txt)
	@cat $(CHECKS_WORK)/axil_phase_short/report.txt
	@grep -q "$(AXIL_PHASE_MISS)" $(CHECKS_WORK)/axil_phase_short/report.txt || \
	    { echo "not reported: $(AXIL_PHASE_MISS)"; exit 1; }
	@echo "run_axil_phase.py rejects the shortened realignment"

# ----------------------------------------------------------------------------
# Register bus and core handover
# ----------------------------------------------------------------------------

handover:
	$(PYTHON) scripts/check_handover.py $(HANDOVER_NETLIST)

# The bad case has the command strobe in the input cone of a core state flop
# and of the acknowledge, as the sequencer's handshake had before it sampled
# the strobe first.
HANDOVER_MISSES = "u_regs.cmd_valid (axil_clk) reaches u_sequencer.state" \
                  "u_regs.cmd_valid (axil_clk) reaches u_sequencer.cmd_ack"

handover-bad:
	@mkdir -p $(CHECKS_WORK)/handover_bad
	$(call expect_miss,$(PYTHON) scripts/check_handover.py tests/cases/handover_bad.v \
	    > $(CHECKS_WORK)/handover_bad/report.txt)
	@for miss in $(HANDOVER_MISSES); do \
	    grep -qF "FAIL $$miss" $(CHECKS_WORK)/handover_bad/report.txt || { echo "not reported: $$miss"; exit 1; }; \
	done
	@echo "check_handover.py rejects the bad case with every expected miss"
