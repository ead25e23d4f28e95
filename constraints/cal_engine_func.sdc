# ==============================================================================
# cal_engine_func.sdc    functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 12.000 [get_ports core_clk]
create_clock -name ddc_clk  -period 16.276 [get_ports ddc_clk]

# axil_clk is defined on the test clock mux output, after the divider flop, so
# that the divider's own output carries no clock for the tree builder.
create_generated_clock -name axil_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_clock_div.u_mux.u_cell/X]

set_clock_uncertainty -setup 0.360 [get_clocks core_clk]
set_clock_uncertainty -setup 0.720 [get_clocks axil_clk]
set_clock_uncertainty -setup 0.488 [get_clocks ddc_clk]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk axil_clk ddc_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: the divider drives axil_clk and every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops capture through D.
set_case_analysis 0 [get_ports scan_en]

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
set_max_transition -clock_path 0.220 [get_clocks {core_clk axil_clk ddc_clk}]

source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core_clk]
set axil_io [at_mean_arrival axil_clk]
set ddc_io  [at_mean_arrival ddc_clk]

# ------------------------------------------------------------------------------
# Sample stream, ddc_clk
# ------------------------------------------------------------------------------

set stream_in  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid}]
set stream_out [get_ports s_axis_tready]

set_input_delay  {*}$ddc_io -max 6.500 $stream_in
set_input_delay  {*}$ddc_io -min 0.000 $stream_in
set_output_delay {*}$ddc_io -max 6.500 $stream_out
set_output_delay {*}$ddc_io -min 0.000 $stream_out

# ------------------------------------------------------------------------------
# Tone link, core_clk
# ------------------------------------------------------------------------------

set tone_in  [get_ports tone_ready]
set tone_out [get_ports {tone_data[*] tone_valid}]

set_input_delay  {*}$core_io -max 6.600 $tone_in
set_input_delay  {*}$core_io -min 0.000 $tone_in
set_output_delay {*}$core_io -max 6.600 $tone_out
set_output_delay {*}$core_io -min 0.000 $tone_out

# ------------------------------------------------------------------------------
# Tap link, core_clk
# ------------------------------------------------------------------------------

set tap_in  [get_ports tap_ready]
set tap_out [get_ports {tap_data[*] tap_addr[*] tap_valid}]

set_input_delay  {*}$core_io -max 4.800 $tap_in
set_input_delay  {*}$core_io -min 0.000 $tap_in
set_output_delay {*}$core_io -max 4.800 $tap_out
set_output_delay {*}$core_io -min 0.000 $tap_out

# ------------------------------------------------------------------------------
# Register bus, axil_clk
# ------------------------------------------------------------------------------

set axil_in  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                         s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid
                         s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                         s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]

set_input_delay  {*}$axil_io -max 12.000 $axil_in
set_input_delay  {*}$axil_io -min  0.000 $axil_in
set_output_delay {*}$axil_io -max 12.000 $axil_out
set_output_delay {*}$axil_io -min  0.000 $axil_out

# ------------------------------------------------------------------------------
# Bus clock phase, core_clk
# ------------------------------------------------------------------------------

set phase_in [get_ports axil_phase]

# The chip's divider launches the phase one core_clk period before the sample,
# so the budget is a share of core_clk and not of the bus clock. The maximum
# leaves room inside for the hold delay that the minimum needs at ff, as the
# Calibration Engine Interface derives (section 1.6).
set_input_delay {*}$core_io -max 7.000 $phase_in
set_input_delay {*}$core_io -min 0.000 $phase_in

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The chains are quiet in this mode. Each port is timed on its own chain's
# clock with the shift budget's share (30%), so that no endpoint stays open.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set ddc_scan_in   [get_ports {scan_in[4] scan_in[5] scan_in[6]}]
set ddc_scan_out  [get_ports {scan_out[4] scan_out[5] scan_out[6]}]
set axil_scan_in  [get_ports scan_in[7]]
set axil_scan_out [get_ports scan_out[7]]

set_input_delay  {*}$core_io -max 3.600 $core_scan_in
set_input_delay  {*}$core_io -min 0.000 $core_scan_in
set_output_delay {*}$core_io -max 3.600 $core_scan_out
set_output_delay {*}$core_io -min 0.000 $core_scan_out
set_input_delay  {*}$ddc_io  -max 4.883 $ddc_scan_in
set_input_delay  {*}$ddc_io  -min 0.000 $ddc_scan_in
set_output_delay {*}$ddc_io  -max 4.883 $ddc_scan_out
set_output_delay {*}$ddc_io  -min 0.000 $ddc_scan_out
set_input_delay  {*}$axil_io -max 7.200 $axil_scan_in
set_input_delay  {*}$axil_io -min 0.000 $axil_scan_in
set_output_delay {*}$axil_io -max 7.200 $axil_scan_out
set_output_delay {*}$axil_io -min 0.000 $axil_scan_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set resets [get_ports {core_rst_n axil_rst_n ddc_rst_n}]

# Each reset pin is launched by its own domain's clock, so that the foreign
# reset synchronizers that sample it as data see an arrival at all.
set_input_delay 0.000 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.000 -clock axil_clk [get_ports axil_rst_n]
set_input_delay 0.000 -clock ddc_clk  [get_ports ddc_rst_n]

# Resets are asserted asynchronously and released through a synchronizer in
# each domain, so the ports are bounded to one core period and carry no hold.
set_max_delay 12.000 -ignore_clock_latency -from $resets
# Reset ports: asynchronous assertion, no hold relation to any clock.
set_false_path -hold -from $resets

# The divider's lock joins axil_rst_n ahead of the register bus reset
# synchronizer, which takes its release at any time through two flops. The
# path is bounded as the pin is, and its removal check is dropped.
set bus_lock       [get_pins u_clock_div.phase_locked*/CLK]
set bus_reset_sync [get_pins u_axil_rst_sync.sync_stage*/RESET_B]
set_max_delay 12.000 -ignore_clock_latency -from $bus_lock -to $bus_reset_sync
# Lock into the bus reset synchronizer: released through two flops, no hold relation.
set_false_path -hold -from $bus_lock -to $bus_reset_sync

# ------------------------------------------------------------------------------
# ddc_clk and core_clk crossings
# ------------------------------------------------------------------------------

# Receiving pins on the core_clk side: the FIFO write pointer and dwell
# acknowledge synchronizers, and table_write's data register, which takes the
# FIFO word that the synchronized pointer has qualified.
set ddc_to_core [get_pins {u_result_fifo.gen_write_sync*.u_sync.sync_stage1*/D
                           u_sequencer.u_dwell_ack_sync.sync_stage1*/D
                           u_table_write.xw_wdata*/D}]

# Receiving pins on the ddc_clk side: the FIFO read pointer, dwell request and
# lanes enable synchronizers, and the NCO registers that load the dwell data
# held by the sequencer until the acknowledge.
set core_to_ddc [get_pins {u_result_fifo.gen_read_sync*.u_sync.sync_stage1*/D
                           u_nco.u_request_sync.sync_stage1*/D
                           u_lanes_en_sync.sync_stage1*/D
                           u_nco.step*/D
                           u_nco.len_m1*/D
                           u_nco.result_shift*/D
                           u_nco.window_index*/D}]

# The clocks are asynchronous. Gray pointers and synchronized handshakes
# tolerate any skew, so each crossing is bounded to one core period without
# clock latency, and its hold check is dropped.
set_max_delay 12.000 -ignore_clock_latency -from [get_clocks ddc_clk] -to $ddc_to_core
# ddc_clk into core_clk: synchronized or qualified, no hold relation.
set_false_path -hold -from [get_clocks ddc_clk] -to $ddc_to_core
# core_clk into ddc_clk: bounded as above.
set_max_delay 12.000 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_ddc
# core_clk into ddc_clk: synchronized or qualified, no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ddc
