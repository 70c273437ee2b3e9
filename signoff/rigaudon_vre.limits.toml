# Rigaudon-VRE: the specification's limits for the flat block

kind = "block"
kit = "asap7"
cells = 96000                  # ceiling: twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 3                # static drop on each rail

[timing]
max_delay_ns = 0.938           # asynchronous reset inputs to their synchronizers

# core clock, 1.066 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

# AXI4-Lite clock, divided 2:1 inside the block
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.876
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# load port: DMA across the die
[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ray setup port
[[timing.port]]
name = "setup_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# result port
[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Lite, timed against axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every other port in functional mode (test ports held or idle)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

# two samples per cycle with both lanes full
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.95

# outline frozen with the RTL: die 287.442 x 207.360 um around a core of 283.122 x 203.040 um
# (52% utilization of the frozen netlist, 1.4:1 east-west); it never grows
[[goal]]
figure = "die_area_um2"
max = 59604
