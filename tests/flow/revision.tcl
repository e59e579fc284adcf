# revision_check (check_spares.tcl) on a placed top (RWB_IN) as it is, and on copies spoilt one
# way each: it must pass on the first and fail on every other. Run by make test-revision-check.
source $::env(RWB_SCRIPTS)/check_spares.tcl
source [file dirname [info script]]/copies.tcl
set pattern $::env(RWB_REVISION)

proc cell {block bit which} {
  $block findInst [string map [list * "g_bit\\\[$bit\\\].$which"] $::pattern]
}
proc expect {want label block} {
  puts "-- $label"
  judge "revision check" $want $label [revision_check $block $::pattern $::env(RWB_REVISION_VALUE)]
}
proc free {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

expect pass "as placed" [fresh]

# bit 0's net moved from its tie-low cell to its tie-high cell, as a metal revision would
set block [fresh]
set low [cell $block 0 u_low]
set high [cell $block 0 u_high]
free $low
free $high
set net [[$low findITerm L] getNet]
[$low findITerm L] disconnect
[$high findITerm H] disconnect
[$high findITerm H] connect $net
$low setDoNotTouch 1
$high setDoNotTouch 1
expect fail "bit 0 moved to its tie-high cell" $block

# bit 3's tie-high cell removed
set block [fresh]
set high [cell $block 3 u_high]
free $high
odb::dbInst_destroy $high
expect fail "a tie cell missing" $block

# bit 5's cells apart
set block [fresh]
set high [cell $block 5 u_high]
lassign [$high getLocation] x y
$high setDoNotTouch 0
$high setPlacementStatus PLACED
$high setLocation [expr {$x + 4 * [$block getDbUnitsPerMicron]}] $y
$high setDoNotTouch 1
expect fail "cells apart" $block

exit $status
