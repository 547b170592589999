# Warrigal-ENC: the specification's limits for level warrigal_enc, 166.7 MHz grade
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

# Clocks: functional mode, 166.7 MHz core and 83.3 MHz AXI
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.0
uncertainty_ns = [0.06, 0.225]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.06, 0.225]

# Clocks: scan shift mode
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.06, 0.225]

# Ports: functional mode, the neighbours' delays as at 133 MHz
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

# Outline of the released revisions: die 2664.00 x 892.08 um
[[goal]]
figure = "die_area_um2"
max = 2376600
