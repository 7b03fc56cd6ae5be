# ==========================================================================
# mau_shift.sdc
# Scan shift mode constraints, both clocks at 100 MHz
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

set core_period 10000
set apb_period  10000

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 40  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks pclk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Test mode: the reset synchronizers are bypassed, so the tester drives
# rst_n and presetn as synchronous resets, and scan_out follows the chains.
# test_mode is a static level, held here at 1, so every macro enable is a
# constant 0 after its test-mode gate and has no timing path.
set_case_analysis 1 [get_ports test_mode]

# Shift: every scan flop captures SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------------------
# Port drive and load
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so their delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

# Every port carries the tester's 3.0 ns, against the clock of its chain.
set core_inputs  [get_ports {rst_n req_valid req_thread[*] req_addr[*] req_data[*] \
                             test_mode scan_en \
                             scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3] \
                             scan_in[4]  scan_in[5]  scan_in[6]  scan_in[7]}]
set core_outputs [get_ports {req_ready rsp_valid rsp_thread[*] rsp_data[*] irq[*] \
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] \
                             scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_inputs   [get_ports {presetn psel penable pwrite paddr[*] pwdata[*] scan_in[8]}]
set apb_outputs  [get_ports {prdata[*] pready pslverr scan_out[8]}]

set_input_delay  {*}$core_clock -max 3000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs
set_input_delay  {*}$apb_clock  -max 3000 $apb_inputs
set_input_delay  {*}$apb_clock  -min 0    $apb_inputs
set_output_delay {*}$apb_clock  -max 3000 $apb_outputs
set_output_delay {*}$apb_clock  -min 0    $apb_outputs

# --------------------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------------------

# clk and pclk are asynchronous, and no chain crosses between them. The
# functional crossings are held to one shift period, as in the functional
# mode they are held to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The crossings have no hold relation, since the clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
