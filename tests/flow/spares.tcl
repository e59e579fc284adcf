# check_spares.tcl on a placed level (RWB_IN) as it is, and on copies spoilt one way each:
# it must pass on the first and fail on every other. Run by make test-spare-check.
source $::env(RWB_SCRIPTS)/check_spares.tcl
set types [lsort -unique $::env(RWB_SPARE_CLUSTER)]
set pitch $::env(RWB_SPARE_PITCH)
set status 0

proc fresh {} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(RWB_IN)
  return [[$db getChip] getBlock]
}
proc first_spare {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no spare of $pattern"
}
proc expect {want label block} {
  global types pitch status
  puts "-- $label"
  set failures [spare_check $block $label $types $pitch]
  set got [expr {$failures ? "fail" : "pass"}]
  if {$got eq $want} {
    puts "PASS spare check, $label ($got as expected)"
  } else {
    puts "FAIL spare check, $label: $got, expected $want"
    set status 1
  }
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
