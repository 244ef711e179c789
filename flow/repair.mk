# Repair margins, read by the stages from legalization on

# Slew: at run 13's global route the extracted slew of the nine pins that
# missed 320 ps was 1.30 to 1.44 times the estimate (252 ps estimated,
# 361 ps extracted at the worst), on long wires from AO22x1 mux outputs.
# Repaired to a 20% margin (256 ps) they all passed the estimate; at 30%
# (224 ps) none of run 13's pins would have missed, and 32% (218 ps) leaves
# room for the highest ratio seen on a pin above 200 ps (1.46).
# Load: the extracted load at placement repair buffers was up to 21% over
# the estimate (run 12).
export SLEW_MARGIN = 32
export CAP_MARGIN = 20

# Timing. On the critical path classes the global-route estimate reads up
# to 57.7 ps more setup slack than sign-off's extraction at the 95th
# percentile (run 12's netlist), so setup is repaired to a 60 ps margin.
# Run 13 used 45 ps and reached +2.7 ps at sign-off.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 60
