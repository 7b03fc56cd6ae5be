# ==========================================================================
# mau_func.sdc
# Functional mode constraints, core clock at 800 MHz
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

set core_period 1250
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

# Functional mode: the reset synchronizers are in use and scan_out is 0.
# test_mode is a static level, held here at 0, so every macro enable passes
# its test-mode gate and is timed to the macro pin.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: every scan flop captures D and every clock gate follows
# its enable.
set_case_analysis 0 [get_ports scan_en]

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

# Core port
set core_inputs  [get_ports {req_valid req_thread[*] req_addr[*] req_data[*]}]
set core_outputs [get_ports {req_ready rsp_valid rsp_thread[*] rsp_data[*]}]
set_input_delay  {*}$core_clock -max 500  $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 500  $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# Completion interrupts
set_output_delay {*}$core_clock -max 625  [get_ports {irq[*]}]
set_output_delay {*}$core_clock -min 0    [get_ports {irq[*]}]

# APB
set apb_inputs  [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay  {*}$apb_clock  -max 5000 $apb_inputs
set_input_delay  {*}$apb_clock  -min 0    $apb_inputs
set_output_delay {*}$apb_clock  -max 5000 $apb_outputs
set_output_delay {*}$apb_clock  -min 0    $apb_outputs

# Scan outputs, held at 0 by test_mode and timed against their chain's clock
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] \
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -max 500  $core_scan_outputs
set_output_delay {*}$core_clock -min 0    $core_scan_outputs
set_output_delay {*}$apb_clock  -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock  -min 0    [get_ports {scan_out[8]}]

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# rst_n is asynchronous to clk. With test_mode low it reaches only the first
# stage of its reset synchronizer, and is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer resolves rst_n, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous to pclk and reaches only its reset synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]

# The synchronizer resolves presetn, so it has no hold requirement.
set_false_path -hold -from [get_ports presetn]

# --------------------------------------------------------------------------
# Scan inputs
# --------------------------------------------------------------------------

set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] \
                                 scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay 0 -clock clk  $core_scan_inputs
set_input_delay 0 -clock pclk [get_ports {scan_in[8]}]

# With scan_en low no flop captures SI, so the scan inputs carry no data in
# this mode and have no budget. They are bounded like the resets.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]

# Nothing is captured from the scan inputs, so they have no hold requirement.
set_false_path -hold -from [get_ports {scan_in[*]}]

# --------------------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------------------

# clk and pclk are asynchronous. Every crossing ends in a two-flop
# synchronizer or in a register that loads behind one, so each path is held
# to one core period to bound the skew across a held bus.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The crossings have no hold relation, since the clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
