# ============================================================================
# write_netlist.tcl  Verilog netlist from a flow database
# ============================================================================

# openroad -exit scripts/write_netlist.tcl, with DMMU_ODB (the database) and
# DMMU_NETLIST (the Verilog file to write)

foreach variable {DMMU_ODB DMMU_NETLIST} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
}
if {![file isfile $::env(DMMU_ODB)]} {
  error "no database $::env(DMMU_ODB)"
}

read_db $::env(DMMU_ODB)

file mkdir [file dirname $::env(DMMU_NETLIST)]
write_verilog $::env(DMMU_NETLIST)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(DMMU_NETLIST)"
