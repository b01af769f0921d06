kind = "block"
kit = "ihp-sg13g2"
cells = 66000                  # ceiling: twice the planned 33,000 placed cells

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "Metal5"           # TopMetal2 belongs to the top level
top_supply_layer = "TopMetal1"

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.982              # 143.22 MHz
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# PORTS

[[timing.port]]
name = "dump_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 20                   # the processor is across the die

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# THROUGHPUT

[[goal]]
figure = "bench_epoch_cycles"  # FIGURE epoch_cycles of the workload run
max = 14322                    # 100 us at 143.22 MHz
