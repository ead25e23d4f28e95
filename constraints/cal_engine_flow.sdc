# ==============================================================================
# cal_engine_flow.sdc    implementation constraints for both modes
# ==============================================================================

source constraints/cal_engine_func.sdc

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

# The flow leaves test_mode and scan_en free, so that repair sees the shift
# paths (scan data, reset bypass) beside the functional ones.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# With test_mode free, core_clk would also reach the register bus flops through
# the mux's A1 input and time them at 12 ns. It is stopped at that input, so
# that axil_clk keeps its source latency through the divider and A0. Shift
# timing through A1 is the shift SDC's.
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] [get_pins u_clock_div.u_mux.u_cell/A1]

set mode_pins [get_ports {test_mode scan_en}]

set_input_delay {*}$core_io -max 3.600 $mode_pins
set_input_delay {*}$core_io -min 0.000 $mode_pins
set_input_delay {*}$ddc_io  -max 4.883 -add_delay $mode_pins
set_input_delay {*}$ddc_io  -min 0.000 -add_delay $mode_pins

# Each clock's arrival at a mode pin times that clock's registers only, since
# core_clk and ddc_clk are asynchronous and the pins are static in each mode.
set_false_path -from [get_clocks ddc_clk] -through $mode_pins -to [get_clocks {core_clk axil_clk}]
set_false_path -from [get_clocks core_clk] -through $mode_pins -to [get_clocks ddc_clk]

# The mode pins are held by case analysis in both timed modes, so their own
# hold never binds. Without this, each of the 64 hold misses after the trees
# of run F02 is scan_en at an SCE pin (-0.77 ns at worst).
set_false_path -hold -from $mode_pins

# ------------------------------------------------------------------------------
# Register bus crossings, hold
# ------------------------------------------------------------------------------

# With both corners loaded, OpenSTA takes axil_clk's source latency through
# the divider early from the fast corner and late from the slow one, at each
# corner. Hold between core_clk and axil_clk then reads about 1.1 ns
# pessimistic in both directions, and the flow's repair filled those paths
# with delay cells that broke setup (run F03). The flow leaves these holds to
# sign-off, which times one corner at a time. Without any hold buffer they
# met hold by 0.08 ns at ff and 0.69 ns at ss after the trees of run F03.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_false_path -hold -from [get_clocks axil_clk] -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Register bus inputs, hold in shift mode
# ------------------------------------------------------------------------------

# In shift mode the functional inputs count from scan_clk's mean arrival,
# which lies earlier than axil_clk's (3.89 against 4.28 ns at ss after
# routing in run F04), so the register bus inputs' hold binds there and not
# in func: s_axil_awaddr to u_regs missed it by 0.018 ns at ss and 0.013 ns
# at ff in run F04's sign-off. The flow times those inputs' hold 0.40 ns
# earlier, so that repair covers both modes. The sign-off SDCs keep 0.
set_input_delay {*}$axil_io -min -0.400 $axil_in

# ------------------------------------------------------------------------------
# Bus clock phase, hold in shift mode
# ------------------------------------------------------------------------------

# axil_phase also counts from scan_clk's mean arrival in shift mode, which
# takes in the earlier ddc_clk sinks and so lies before core_clk's. Its hold
# is timed 0.40 ns earlier, as for the register bus inputs, so that repair
# covers both modes. The sign-off SDCs keep 0.
set_input_delay {*}$core_io -min -0.400 $phase_in
