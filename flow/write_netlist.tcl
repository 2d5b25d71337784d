# ----------------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a saved stage
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE_SDC)

# Taps and fill hold no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
