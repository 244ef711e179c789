# LLTX scan shift mode

# Run both clocks at the tester's 100 MHz, in phase, so that the chain
# through the lockup latch into the management flops is timed as one path
set clk_period 10000
set mgmt_period 10000
set scan_shift 1
source constraints/clocks.sdc

# Hold scan on through the shift
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/core_ports.sdc
source constraints/register_port.sdc
source constraints/scan_ports.sdc

# Bound the raw resets into their synchronizers. Both resets are
# asynchronous at the port and have no clock outside the block.
set raw_resets [get_ports {rst_n mgmt_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# Take the hold checks off the D inputs of the crossing capture flops. With
# scan_en at 1 they load SI, and in functional mode these crossings are
# bounded as in the functional constraints; the chain's own SI paths keep
# their hold checks.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_pins {u_cfg_regs.req_sync.first_stage*/D u_cfg_regs.access_write*/D u_cfg_regs.access_addr*/D u_cfg_regs.access_wdata*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_cfg_port.ack_sync.first_stage*/D u_cfg_port.cfg_rdata*/D}]
