# Hoorn-DMP sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram_256x128 = 4.0

# core clock, 1.125 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

# register-port clock, 250 MHz, asynchronous to clk
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# scan shift, 200 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# RE input stream
[[timing.port]]
name = "re_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# weight load
[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# phase input
[[timing.port]]
name = "cpe_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# LLR output stream
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# register port, on cfg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# the six SRAMs: two 256x64 and four 256x128
[[goal]]
figure = "macro_area_um2"
min = 7022.0
max = 7023.0

# sustained throughput of the workload run
[[goal]]
figure = "bench_re_per_cycle"
min = 2.0

# the outline fixed at RTL freeze: a 1.6:1 rectangle at 48% starting utilisation, die 242.568 x 151.470 um
[[goal]]
figure = "die_area_um2"
min = 36740.0
max = 36744.0
