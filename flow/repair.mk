# Repair margins, read by the stages from legalization on

# Slew and load: the extracted load at placement repair buffers was up to
# 21% over the estimate (388 ps against the 320 ps limit, run 12)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Timing. Global routing's estimate read +0.03 ps on the endpoint that
# sign-off's extraction put at -44.7 ps (run 12), so setup is repaired to a
# 45 ps margin.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 45
