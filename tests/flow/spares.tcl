# check_spares.tcl on a placed level (RWB_IN) as it is, and on copies spoilt one way each:
# it must pass on the first and fail on every other. Run by make test-spare-check.
source $::env(RWB_SCRIPTS)/check_spares.tcl
source [file dirname [info script]]/copies.tcl
set types [lsort -unique $::env(RWB_SPARE_CLUSTER)]
set pitch $::env(RWB_SPARE_PITCH)

proc first_spare {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no spare of $pattern"
}
proc expect {want label block} {
  global types pitch
  puts "-- $label"
  judge "spare check" $want $label [spare_check $block $label $types $pitch]
}

expect pass "as placed" [fresh]

# a spare NAND2's output drives a function cell's input
set block [fresh]
set spare [first_spare $block NAND2x1*]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
  set load [$inst findITerm A]
  if {$load ne "NULL" && [$load getNet] ne "NULL"} break
}
$spare setDoNotTouch 0
set net [[$spare findITerm Y] getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block spare_test_net]
  [$spare findITerm Y] connect $net
}
$load disconnect
$load connect $net
expect fail "output loaded" $block

# one input of a spare left open
set block [fresh]
set spare [first_spare $block AOI21x1*]
$spare setDoNotTouch 0
[[$spare findITerm B] getNet] setDoNotTouch 0
[$spare findITerm B] disconnect
expect fail "input open" $block

# every AO22 spare moved to the core's lower left corner
set block [fresh]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match AO22x1* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    $inst setLocation [$core xMin] [$core yMin]
  }
}
expect fail "one type gathered in a corner" $block

# no delay cell among the spares
set block [fresh]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match HB4xp67* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
  }
}
expect fail "one type missing" $block

exit $status
