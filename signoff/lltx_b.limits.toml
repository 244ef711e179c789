# Gurla-LLTX stepping B sign-off limits

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 31,000, which the first
# synthesis set in place of the first estimate of 50,000
cells = 62000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, power alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR drop. The Liberty view gives 2.99 mW to a macro clocked at
# 1.0625 GHz and 0.13 mW of leakage to an idle one. This figure is added to
# each, so an accessed macro draws at least the specification's 3 mW and an
# idle one at least its 0.2 mW.
[power.macro_mw]
fakeram7_64x256 = 0.07

# Core and management clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Slot input from the transaction-layer arbiter
[[timing.port]]
name = ["slot_valid", "slot_kind", "slot_data"]
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "slot_ready"
modes = ["func"]
output_ns = [0.0, 0.420]

# Lanes and ready of the PHY adapter
[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "phy_ready"
modes = ["func"]
input_ns = [0.0, 0.470]

# Ack and Nak from the receive link layer
[[timing.port]]
name = ["ack_*", "nak_*"]
modes = ["func"]
input_ns = [0.0, 0.380]

# Register port on the management clock
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Other ports, scan among them, in either mode
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Sustained throughput: one full flit every four cycles
[[goal]]
figure = "bench_flit_cycles"
max = 4.0

# Load-to-use latency: slot input register to the flit's last beat on the lanes
[[goal]]
figure = "bench_latency_cycles"
max = 9

# The base's outline, which a stepping keeps: 46% starting utilization at
# 1.5:1, a die of 258.39 x 172.26 um
[[goal]]
figure = "die_area_um2"
min = 44505
max = 44515

# Power recovery of stepping B: workload power at TT at most 40.0 mW, 7.7%
# below the ECO revision's 43.37 mW
[[goal]]
figure = "power_mw"
max = 40.0
