# Final report setup

# Give M8 and M9 the extraction rules' resistance, which the platform lacks.
# The value is stored in the final database.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Skip the flow's own drop analysis. It assumes the flow's default activity
# on every net (161 mW on the base), where sign-off's ir check takes the
# workload's activity and the specified macro power.
unset -nocomplain ::env(PWR_NETS_VOLTAGES) ::env(GND_NETS_VOLTAGES)
