# ==============================================================================
# cal_engine_shift.sdc    scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# One shift clock drives both trees. The test clock mux passes core_clk to the
# register bus flops, so no divided clock exists in this mode.
create_clock -name scan_clk -period 40.000 [get_ports {core_clk ddc_clk}]

set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: the divider and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every flop takes SCD and every clock gate is open through SCE.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates and electrical limits
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs carry twice the OCV derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM views allow 0.04 ns on address and mask pins, which no cell meets.
# The kit's 1.5 ns limit is set for the whole design in its place.
set_max_transition 1.500 [current_design]
# Clock pins must reach 150 ps at tt. At ss that is 0.220 ns, from the clock
# buffers' smallest ss to tt transition ratio (1.505, clkbuf_16).
set_max_transition -clock_path 0.220 [get_clocks scan_clk]

source /opt/signoff/sdc.tcl
set scan_io [at_mean_arrival scan_clk]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

set_input_delay  {*}$scan_io -max 12.000 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_io -min  0.000 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_io -max 12.000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_io -min  0.000 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------

# The functional interfaces are held by the tester during shift. They are timed
# on the shift clock with the scan ports' budget so that no endpoint stays open.
set function_in  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid tone_ready tap_ready
                             s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                             s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid
                             s_axil_rready axil_phase}]
set function_out [get_ports {s_axis_tready tone_data[*] tone_valid tap_data[*] tap_addr[*]
                             tap_valid s_axil_awready s_axil_wready s_axil_bresp[*]
                             s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*]
                             s_axil_rvalid}]

set_input_delay  {*}$scan_io -max 12.000 $function_in
set_input_delay  {*}$scan_io -min  0.000 $function_in
set_output_delay {*}$scan_io -max 12.000 $function_out
set_output_delay {*}$scan_io -min  0.000 $function_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set resets [get_ports {core_rst_n axil_rst_n ddc_rst_n}]

# The reset pins are launched by the shift clock, so that the foreign reset
# synchronizers that sample them as data see an arrival at all.
set_input_delay 0.000 -clock scan_clk $resets

# Resets reach every flop directly in this mode and are asserted
# asynchronously, so the ports are bounded to one core period without hold.
set_max_delay 12.000 -ignore_clock_latency -from $resets
# Reset ports: asynchronous assertion, no hold relation to the shift clock.
set_false_path -hold -from $resets

# ------------------------------------------------------------------------------
# Functional crossings between the two trees
# ------------------------------------------------------------------------------

# In shift every flop loads through SCD, so the D inputs of the crossing
# flops carry nothing. They still see the other tree, whose insertion delay is
# not balanced against this one, so they keep the functional bound and drop
# hold, as in functional mode.
set crossing_ends [get_pins {u_result_fifo.gen_write_sync*.u_sync.sync_stage1*/D
                             u_sequencer.u_dwell_ack_sync.sync_stage1*/D
                             u_table_write.xw_wdata*/D
                             u_result_fifo.gen_read_sync*.u_sync.sync_stage1*/D
                             u_nco.u_request_sync.sync_stage1*/D
                             u_lanes_en_sync.sync_stage1*/D
                             u_nco.step*/D
                             u_nco.len_m1*/D
                             u_nco.result_shift*/D
                             u_nco.window_index*/D}]

# Crossing flops in shift: bounded like the functional crossings.
set_max_delay 12.000 -ignore_clock_latency -to $crossing_ends
# Crossing flops in shift: their D inputs are not loaded while shifting. The
# scan shift simulation checks it, with every functional input changing each
# cycle while each chain must return its pattern exactly.
set_false_path -hold -to $crossing_ends
