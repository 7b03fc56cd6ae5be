# ==========================================================================
# mau_flow.sdc
# Implementation constraints, scan controls left free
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

# Scan chains 0 to 7 on clk, chain 8 on pclk. The functional budgets hold
# them tighter than the shift mode's 3.0 ns in 10 ns.
set core_scan_inputs  [get_ports {scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3] \
                                  scan_in[4]  scan_in[5]  scan_in[6]  scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] \
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_clock -max 500  $core_scan_inputs
set_input_delay  {*}$core_clock -min 0    $core_scan_inputs
set_output_delay {*}$core_clock -max 500  $core_scan_outputs
set_output_delay {*}$core_clock -min 0    $core_scan_outputs
set_input_delay  {*}$apb_clock  -max 5000 [get_ports {scan_in[8]}]
set_input_delay  {*}$apb_clock  -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock  -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock  -min 0    [get_ports {scan_out[8]}]

# Test controls. They are left free, so that the scan inputs and the clock
# gates are timed and shift paths get hold repair. The sign-off modes hold
# them by case analysis.
set_input_delay  {*}$core_clock -max 0 [get_ports {test_mode scan_en}]
set_input_delay  {*}$core_clock -min 0 [get_ports {test_mode scan_en}]

# test_mode is timed against clk here, and scan_out[8] against pclk with
# half its period outside, so their one-gate path would read as a crossing
# of -3.75 ns. It is a static level in every mode, and the shift mode times
# scan_out[8] from its chain.
set_false_path -from [get_ports test_mode] -to [get_ports {scan_out[8]}]

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# rst_n and presetn are asynchronous in the func mode and synchronous
# inputs of the shift mode, where the reset synchronizers are bypassed. The
# shift budget's hold is kept here, so that repair serves both modes.
set_input_delay  {*}$core_clock -max 0 [get_ports rst_n]
set_input_delay  {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay  {*}$apb_clock  -max 0 [get_ports presetn]
set_input_delay  {*}$apb_clock  -min 0 [get_ports presetn]

# rst_n reaches the first stage of its reset synchronizer and, through the
# test bypass, every clk register. The func mode takes it asynchronously, so
# its paths are bounded to one core period rather than timed to an edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]

# presetn reaches the first stage of its reset synchronizer and, through the
# test bypass, every pclk register. It is bounded in the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]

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
