# Limits of the queue-occupancy tracker, from its specification.
# The outline joins these at RTL freeze.

kind = "block"
kit = "asap7"
cells = 98000                        # a ceiling: twice the planned 49,000

[limits]
ir_drop_pct = 2                      # static drop per rail
size_ratio = 1.0                     # synthesized cells at most the setting above

[routing]
top_layer = "M7"                     # M8 and M9 carry power only

[power]
macro_mw.fakeregfile_128x64 = 1.5    # each counter-table macro
macro_mw.fakeram_256x64 = 2.0        # the snapshot ring

[timing]
max_delay_ns = 1.1765                # asynchronous reset inputs to their synchronizers

# Clocks by mode; the divided clock has its own entry

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.1765                   # 850 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.353                    # 425 MHz, core clock divided by 2
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0                     # 100 MHz
uncertainty_ns = [0.010, 0.035]

# Port budgets by interface, functional mode

[[timing.port]]
name = "enq_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "deq_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "tlm_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan shift mode: every port

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput on uniformly hashed traffic, from the workload run

[[goal]]
figure = "bench_updates_per_cycle"
min = 1.75

# Outline at RTL freeze: 53% utilization at about 1.4:1, die 162.00 x 118.80 um

[[goal]]
figure = "die_area_um2"
max = 19250
