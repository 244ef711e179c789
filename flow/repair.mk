# Repair margins, read by the stages from legalization on

# Slew and load: the extracted load at placement repair buffers was up to
# 21% over the estimate (388 ps against the 320 ps limit, run 12)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Timing. On the critical path classes the global-route estimate reads up
# to 57.7 ps more setup slack than sign-off's extraction at the 95th
# percentile (run 12's netlist), so setup is repaired to a 60 ps margin.
# Run 13 used 45 ps and reached +2.7 ps at sign-off.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 60
