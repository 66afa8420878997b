# Hoorn-DMP release 1.2 sign-off configuration: the clock ECO on the layout of release 1.1
include = ["signoff/hoorn_dmp.limits.toml", "signoff/hoorn_dmp_eco12.frozen.toml"]
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/1_synth.v"
def = "build/eco12/flow/8_4_finish.def"
gds = "build/eco12/flow/hoorn_dmp.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch on cfg_clk between the register port's flops and the core's flops in their shared scan chain, so that the chain shifts across the two clock trees"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_regport.port_request", "u_config.u_registers.core_ack", "u_config.u_registers.core_blocked", "u_config.u_registers.core_refuse", "u_port_reset_sync.stage2"]
modes = ["func"]
reason = "request, acknowledge, the core's blocked and refuse flags and the port domain's reset state each pass a two-flop synchroniser in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_regport.port_address", "u_config.u_regport.port_write", "u_config.u_regport.port_wdata", "u_config.u_registers.core_rdata"]
modes = ["func"]
reason = "address, write flag and write data are held while the synchronised request is high; read data are held while the synchronised acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_port_reset_sync.stage1", "u_port_reset_sync.stage2"]
modes = ["func"]
reason = "each reset asserts asynchronously into its reset synchroniser and is released after two edges of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "the synchroniser's asynchronous set passes the assertion on to the synchronous resets of its domain, which see it for at least two clock edges; the release reaches them only through the synchroniser"

# Hand-off views of release 1.2: each committed copy must equal the view that make eco12-views has just built from
# the clock ECO's layout, and the manifest carries the checksums of the views that are not committed.
[[rebuilt]]
committed = "handoff/1.2/hoorn_dmp.lef"
built = "build/eco12/views/hoorn_dmp.lef"

[[rebuilt]]
committed = "handoff/1.2/hoorn_dmp_*.lib"
built = "build/eco12/views/hoorn_dmp_*.lib"

[[rebuilt]]
committed = "handoff/1.2/hoorn_dmp_*.sdc"
built = "build/eco12/views/hoorn_dmp_*.sdc"

[[rebuilt]]
committed = "handoff/1.2/hoorn_dmp_pin_order.txt"
built = "build/eco12/views/hoorn_dmp_pin_order.txt"

[[rebuilt]]
committed = "handoff/1.2/MANIFEST"
built = "build/eco12/views/MANIFEST"

[power]
workload = "test=workload,cases=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Ports that the specification gives no budget: scan, clocks and resets in func, and every port in shift, where the
# tester drives them. They take the tightest stream budget in func and 2 ns at the 5 ns shift clock.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The signed-off layout of release 1.1. The clock ECO keeps its ports, pins and outline, its supply straps on M8
# and M9, its clock tree and the place of every cell but the registers that it moves onto register leaves and the
# cells that the repair resizes, which the generated file that the include names lists with their reasons.
[frozen]
start = "build/eco/flow/7_4_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
reason = "a clock ECO on the signed-off layout of release 1.1: seven registers of the functional ECO move onto register leaves of the same clock source, and the repair resizes cells"

# Size of the clock ECO: seven registers rewired, about 50 cells resized by the repair and the nets around them
# rerouted. A run that redid release 1.1's functional ECO would add about 6,600 cells, and one that rebuilt the
# block about 78,000.
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "nets_rerouted"
min = 7
max = 2000

# The clock targets of release 1.2: the balance of release 1.0's tree, which the functional ECO of release 1.1 lost
[[goal]]
figure = "clock_skew_ns"
max = 0.040

[[goal]]
figure = "port_skew_ns"
max = 0.020

[[goal]]
figure = "clock_slew_ps"
max = 35

# Setup at SS and hold (worst at FF) no lower than release 1.1's (run 15: +12.8 ps and +7.3 ps)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0128

[[goal]]
figure = "hold_slack_ns"
min = 0.0073
