# Fill every free site of the rows, supplies joined

read_db $::env(RWB_IN)

# Each Vt flavour's rows take fill of their own implant.
set fillers {}
foreach vt $::env(RWB_VT) {
  set tag [string map {VT ""} $vt]
  foreach cell {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
global_connect
check_placement

write_db $::env(RWB_OUT)
