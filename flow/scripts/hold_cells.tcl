# Hold cells of a level and where they sit: each hold buffer or delay cell that repair added
# (instances named hold*) is followed through its chain of hold cells, buffers and inverters to
# the pins that the chain feeds, and counted by the kind of the first of those pins: an SRAM
# input, a hardened slice's input, a flop's scan input (SI), a flop's data or enable input, an
# output port, or other logic.
#
# RWB_IN database. Prints one line for each kind and one for each master, and fails on a
# database without any instance or on a chain that ends nowhere.

read_db $::env(RWB_IN)
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
  puts "FAIL hold cells: no instance in $::env(RWB_IN)"
  exit 1
}

proc is_hold {inst} {
  string match hold* [$inst getName]
}

# Kind of the pins that a hold cell's output reaches past further hold cells
proc chain_kind {inst} {
  set todo [list $inst]
  set seen 0
  while {[llength $todo] && $seen < 1000} {
    set todo [lassign $todo cell]
    incr seen
    set net [[$cell findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      return port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[is_hold $load] || [string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        lappend todo $load
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match fakeram* [$master getName]]} {
          return sram
        }
        return block
      }
      if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]] \
          || [string match DLL* [$master getName]]} {
        return [expr {$pin eq "SI" ? "scan" : "flop"}]
      }
      return logic
    }
  }
  return none
}

set kinds [dict create]
set masters [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  dict incr masters [[$inst getMaster] getName]
  dict incr kinds [chain_kind $inst]
}
if {[dict exists $kinds none]} {
  puts "FAIL hold cells: [dict get $kinds none] chains of hold cells reach no pin"
  exit 1
}
puts "hold cells: $total"
foreach {kind label} {sram "SRAM inputs" block "slice inputs" scan "scan inputs (SI)" flop "flop data and enable inputs" port "output ports" logic "other logic"} {
  if {[dict exists $kinds $kind]} {
    puts [format "  %-28s %6d" $label [dict get $kinds $kind]]
  }
}
dict for {master count} $masters {
  puts [format "  %-28s %6d" $master $count]
}
