# Chital-MTT limits
# Targets and budgets of the specification, flat in ASAP7.

kind = "block"
kit = "asap7"

# Ceiling on the planned size: twice the estimate of 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM is taken at 2.0 mW for IR analysis
[power.macro_mw]
fakeram7_256x32 = 2.0
fakeram_256x128 = 2.0
fakeram7_256x34 = 2.0
fakeram_256x64 = 2.0
fakeram7_64x256 = 2.0
fakeregfile_128x64 = 2.0

# Core clock, 900 MHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to the core
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Request ports
[[timing.port]]
name = "txreq_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rxreq_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Response ports
[[timing.port]]
name = "txrsp_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rxrsp_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# AXI read master, across the die from the host interface
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Fault events
[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Host-DMA write bus feedthrough
[[timing.port]]
name = "ftin_*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ftout_*"
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# APB, on its own clock
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Hit latency, without contention
[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

# Feedthrough latency
[[goal]]
figure = "bench_feedthrough_latency_cycles"
min = 2
max = 2

# One translation per cycle across both ports on hits
[[goal]]
figure = "bench_translations_per_cycle"
min = 1.0

# Outline fixed at RTL freeze: 332.64 x 166.32 um, 2:1, 52% utilisation at the floorplan
[[goal]]
figure = "die_area_um2"
min = 55324.0
max = 55325.0
