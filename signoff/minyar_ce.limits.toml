# Minyar-CE: the specification's targets (SS 0.63 V 100 C for setup, FF for hold)
kind = "block"
kit = "asap7"

# Ceiling on synthesized logic cells: twice the estimate of 50,000
cells = 100000

# clk_half comes from the same source as clk_core, rising edges aligned at the pins
related_clocks = [["clk_core", "clk_half"]]

[limits]
ir_drop_pct = 3.0

# Signals on M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR drop is judged at the slow corner, with the stated macro powers
[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 1.5

# Clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = ["clk_core", "clk_half"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Functional port budgets
[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Scan ports: 30% of the period in either mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Every other port during scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: cycles between accepted training pairs in the sustained workload
[[goal]]
figure = "bench_pair_cycles"
max = 2400

# Latency: final repeat's last sample to the last coefficient and fit, worst run
[[goal]]
figure = "bench_max_latency_cycles"
max = 6500

# Outline at RTL freeze: 52% starting utilization, north-south 1.3 times east-west (die of 43,083.8 um2)
[[goal]]
figure = "die_area_um2"
max = 43100
