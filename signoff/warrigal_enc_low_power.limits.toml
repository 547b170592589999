# Warrigal-ENC: the specification's limits for level warrigal_enc, low-power revision
kind = "block"
kit = "ihp-sg13g2"
cells = 66000                    # ceiling: twice the planned 33,000

[limits]
ir_drop_pct = 3.0                # static drop on each rail

[routing]
top_layer = "Metal5"             # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"   # TopMetal2 belongs to the chip top

[timing]
max_slew_ns = 0.8                # core nets, production margin

# Clocks: functional mode, 133 MHz core and 66.7 MHz AXI
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.06, 0.225]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.06, 0.225]

# Clocks: scan shift mode
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.06, 0.225]

# Ports: functional mode
[[timing.port]]
name = "col*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "rdo_*"
modes = ["func"]
input_ns = [0.0, 3.75]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "frame_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Ports: scan shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Throughput and latency, from the testbench's workload run
[[goal]]
figure = "bench_record_rate_pct"
min = 100

[[goal]]
figure = "bench_link_rate_pct"
min = 100

[[goal]]
figure = "bench_read_to_frame_cycles"
max = 8

# Released outline: die 2664.00 x 892.08 um
[[goal]]
figure = "die_area_um2"
max = 2376600

# Power on the workload run, typical corner: the chip's budget for the encoder
[[goal]]
figure = "power_mw"
max = 72.0

# Power: the workload run in the functional mode until power_end_ns, where
# its mixed traffic has drained, as the production revision's figure
[power]
mode = "func"
workload = "test=workload"
to_ns = "power_end_ns"
