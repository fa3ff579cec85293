# ============================================================================
# fault_vt_mix.tcl  Bad input for the Vt mix check: RVT to SLVT
# ============================================================================

# openroad -exit scripts/fault_vt_mix.tcl, with DMMU_ODB the database to copy
# and DMMU_FAULT_ODB the doctored copy to write.

read_db $::env(DMMU_ODB)
set db [ord::get_db]

# Every RVT cell that has an SLVT twin is swapped to it, which puts about
# two thirds of the cells on SLVT.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "fault: $swapped RVT cells swapped to SLVT"

write_db $::env(DMMU_FAULT_ODB)
