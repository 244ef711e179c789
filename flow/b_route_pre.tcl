# Stepping B global routing setup: the base's, and the RVT library for the
# power recovery at the end of the stage (flow/b_vt_recover.tcl). The
# library is read before the router starts: a cell swapped to a master that
# the router had not seen stopped the parasitics estimate (map::at).

source $::env(LLTX_ROOT)/flow/route_pre.tcl
if {[[ord::get_db] findMaster NAND2x1_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
