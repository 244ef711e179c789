# Gurla-LLTX sign-off configuration, revision B1: the headroom flag in
# STATUS[7], a metal-only change to stepping B

include = "signoff/lltx_b.limits.toml"
design = "eco/b1/design.json"
patience = 4

[files]
synth = "build/b1/synth/1_2_yosys.v"
odb = "build/b1/layout/6_final.odb"
gds = "build/b1/layout/6_final.gds"

# A metal-only change: the same cells in the same places (fill included),
# clock tree, frame and top-metal grid as stepping B's final database
[frozen]
start = "build/b/flow/results/asap7/lltx/base/6_final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
# The flag register is the mode group's spare flop 6, renamed in place:
# same cell, place, clock leaf and scan chain position
except = ["spare_mode_flop_6", "u_cfg_regs.headroom_seen$_SDFFE_PN0P_"]
reason = "the headroom_seen register of STATUS[7] is the mode group's spare flop 6, renamed in place: same cell, place, clock net and scan chain"

[[mode]]
name = "func"
sdc = ["constraints/lltx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lltx_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
# Power window: the sustained part of the workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Scan is stitched on the placed database
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are added by the flow after synthesis; functional mode holds scan_en at 0"

# Clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
reason = "asynchronous reset pins, each synchronized by two flops in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_level", "u_cfg_regs.ack_level"]
reason = "four-phase request and acknowledge levels of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.req_write", "u_cfg_port.req_addr", "u_cfg_port.req_wdata", "u_cfg_regs.ack_rdata"]
reason = "held stable by the handshake and captured under the synchronized request or acknowledge"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the core and management flops of one scan chain"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "write data bits 31:16 reach only reserved register bits, which ignore writes"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "read data bits 31:24 are set only by the ID register, whose value has these bits at 0"

# Committed hand-off views of revision B1, held equal to a fresh `make views-b1`
[[rebuilt]]
committed = "views/b1/*.lef"
built = "build/views/b1/*.lef"

[[rebuilt]]
committed = "views/b1/*.lib"
built = "build/views/b1/*.lib"

[[rebuilt]]
committed = "views/b1/*.sdc"
built = "build/views/b1/*.sdc"
