# Backing-MAU sign-off limits, from the specification

kind = "block"
kit  = "asap7"
cells = 96000                        # ceiling: twice the planned 48,000 cells

[limits]
ir_drop_pct = 3.0                    # static drop per rail

[routing]
top_layer        = "M7"              # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power only

[power]
macro_mw.fakeram7_128x64     = 1.0   # thread operand bank
macro_mw.fakeregfile_128x64  = 1.6   # working bank

# Clocks by mode

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = ["pclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets by interface and mode

[[timing.port]]
name      = ["req_*", "rsp_*"]       # core port, adjacent load-store unit
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["irq"]                  # completion interrupts to the trap logic
modes     = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["*"]                    # tester at the 100 MHz shift clock
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput, latency and constant time, from the testbench

[[goal]]
figure = "mul2048_stage_cycles"      # 2,350 cycles at two digit stages, scaled by the stage count
value  = "bench_max_mul2048_cycles * bench_digit_stages"
max    = 4700

[[goal]]
figure = "mul1024_stage_cycles"      # 650 cycles at two digit stages, scaled by the stage count
value  = "bench_max_mul1024_cycles * bench_digit_stages"
max    = 1300

[[goal]]
figure = "bench_max_irq_latency_cycles"   # last result word written to interrupt
max    = 4

[[goal]]
figure = "bench_max_cycle_spread"    # cycles of one size, over random and boundary operands
max    = 0

# Outline, fixed at RTL freeze from the 52% starting utilization

[[goal]]
figure = "die_area_um2"              # die of 187.06 x 151.20 um at 51.7% starting utilization
max    = 28300
