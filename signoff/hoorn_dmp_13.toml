# Hoorn-DMP release 1.3 sign-off configuration: a new layout of the patched RTL
include = "signoff/hoorn_dmp.limits.toml"
design = "build/r13/design.json"
patience = 3

[files]
synth = "build/r13/flow/1_synth.v"
def = "build/r13/flow/6_1_finish.def"
gds = "build/r13/flow/hoorn_dmp.gds"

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

# Hand-off views: each committed copy must equal the view that make views has just built from the final layout.
# The manifest carries the checksums of the GDS, netlist, parasitics and chain order, which are not committed.
[[rebuilt]]
committed = "handoff/1.3/hoorn_dmp.lef"
built = "build/r13/views/hoorn_dmp.lef"

[[rebuilt]]
committed = "handoff/1.3/hoorn_dmp_*.lib"
built = "build/r13/views/hoorn_dmp_*.lib"

[[rebuilt]]
committed = "handoff/1.3/hoorn_dmp_*.sdc"
built = "build/r13/views/hoorn_dmp_*.sdc"

[[rebuilt]]
committed = "handoff/1.3/hoorn_dmp_pin_order.txt"
built = "build/r13/views/hoorn_dmp_pin_order.txt"

[[rebuilt]]
committed = "handoff/1.3/MANIFEST"
built = "build/r13/views/MANIFEST"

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

# Release 1.0's layout. The new layout keeps its ports, pin shapes, pin order and outline, as the ECOs of
# releases 1.1 and 1.2 did, so chip integration sees the same macro. Every cell is placed and routed anew.
[frozen]
start = "build/flow/6_1_finish.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the patched RTL in the frozen outline: the ready-window queue adds about 13,000 cells, more than an ECO on the routed layout can place among its locked cells"

# Clock slew kept at release 1.2's goal. Release 1.2's skew goals (40 ps, 20 ps at the ports) belonged to its
# clock ECO on release 1.1's tree; this tree is new, and its skew is a figure of the release notes.
[[goal]]
figure = "clock_slew_ps"
max = 35
