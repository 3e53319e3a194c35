# ============================================================================
# write_netlist.tcl
# Verilog netlist of a stored block for simulation
# ============================================================================

read_db $::env(NETLIST_DB)

# a case file may damage the block before it is written
if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
  source $::env(NETLIST_EDIT)
}

write_verilog $::env(NETLIST_OUT)
