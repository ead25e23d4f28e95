# ============================================================================
# cal_engine.toml    sign-off configuration of the calibration engine
# ============================================================================

include = "signoff/cal_engine.limits.toml"
design  = "design.json"
patience = 4

# The final layout's folder; a layout made in another work folder is signed
# off with -D final=FOLDER.
[vars]
final = "build/flow/results/sky130hd/cal_engine/base"

[files]
synth = "build/flow/results/sky130hd/cal_engine/base/1_2_yosys.v"
odb   = "$final/6_final.odb"
gds   = "$final/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cal_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cal_engine_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros, run-time LEF copies with antenna gate area on the inputs
# ----------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["u_xfer*.u_macro/addr*", "u_xfer*.u_macro/wmask*", "u_target.u_macro/addr*", "u_target.u_macro/wmask*", "u_solver_store.u_macro/addr*", "u_solver_store.u_macro/wmask*", "u_coef_store.u_macro/addr*", "u_coef_store.u_macro/wmask*"]
reason = "the kit's SRAM Liberty sets a 0.04 ns slew limit on address and mask pins that no standard cell meets; held to the SDC's max transition"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Yosys reads the divider's blocking assignments as a plain flop, whose
# output then rises after the core_clk flops have updated, so the register
# file would take core values one bus cycle early in every mutant run.
[[mutants.keep]]
module = "cal_clock_div"
reason = "its blocking divider assignments raise axil_clk before any core_clk flop updates, as the chip and timing do, and Yosys's reading loses that order"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

# ----------------------------------------------------------------------------
# Ports outside the locked budgets
# ----------------------------------------------------------------------------

# Scan ports are quiet in functional mode; each is timed on its own chain's
# clock with 30% of that period outside
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "sky130_fd_sc_hd__buf_4"
load_ff    = 10

# Bus clock phase, core_clk: launched by the chip's divider one core_clk
# period before the sample, so 7.0 ns of the 12 ns period are outside and the
# hold delay for the 0 ns minimum is inside (Calibration Engine Interface,
# section 1.6)
[[timing.port]]
name     = "axil_phase"
modes    = ["func"]
input_ns = [0.0, 7.0]
driver   = "sky130_fd_sc_hd__buf_4"

# Shift mode times every data port on scan_clk with 30% of its period outside
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# Clock, reset and mode pins carry no budget; their driver is the chip's
[[timing.port]]
name   = "*_clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "*_rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "test_mode"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "scan_en"
driver = "sky130_fd_sc_hd__buf_4"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp", "s_axil_rdata[17]", "s_axil_rdata[18]", "s_axil_rdata[19]",
          "s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[23]", "s_axil_rdata[26]", "s_axil_rdata[27]",
          "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "every access answers OKAY, and these read bits are 0 in every register of the map, the ID word included"

[[allow]]
what   = "constant_output"
names  = ["tap_addr[0]", "tap_addr[7]"]
reason = "tap_addr is {0, channel, first tap index}, and a beat always starts on an even tap"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset of the address is ignored"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_nco.dwell_ack", "u_result_fifo.read_gray", "u_result_fifo.write_gray", "u_sequencer.dwell_req",
          "u_sequencer.lanes_on"]
reason = "dwell handshake, result FIFO Gray pointers and the lanes enable, each bit from one register through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_result_fifo.storage"]
to     = ["u_table_write.xw_wdata"]
reason = "a FIFO word is read only once the synchronized write pointer shows it, and it stays until the read pointer passes it"

[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.dwell_index", "u_sequencer.dwell_step", "u_sequencer.dwell_shift", "u_sequencer.dwell_len_m1"]
to     = ["u_nco.window_index", "u_nco.step", "u_nco.result_shift", "u_nco.len_m1"]
reason = "dwell data held by the sequencer from the request until the acknowledge, loaded after the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["ddc_rst_n"]
to     = ["u_ddc_rst_sync.sync_stage1", "u_ddc_rst_sync.sync_stage2", "u_ddc_rst_core_sync.sync_stage1"]
reason = "asserted asynchronously, released through a two-flop synchronizer in each domain that it resets"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_rst_sync.sync_stage1", "u_core_rst_sync.sync_stage2", "u_core_rst_ddc_sync.sync_stage1",
          "u_clock_div.u_joint_core_sync.sync_stage1"]
reason = "asserted asynchronously, released through a two-flop synchronizer in each domain that it resets; the divider's clear samples it through a synchronizer of its own"

[[crossing]]
scheme = "reset"
from   = ["axil_rst_n"]
to     = ["u_axil_rst_sync.sync_stage1", "u_axil_rst_sync.sync_stage2", "u_axil_rst_core_sync.sync_stage1",
          "u_clock_div.u_joint_axil_sync.sync_stage1"]
reason = "asserted asynchronously, released through a two-flop synchronizer in each domain that it resets; the divider's clear samples it through a synchronizer of its own"

