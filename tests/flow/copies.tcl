# Shared by the tests of the project's checks on spoilt copies of a placed level (RWB_IN)
set status 0

# The level read into a database of its own, so that each copy starts from the original
proc fresh {} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(RWB_IN)
  return [[$db getChip] getBlock]
}

# One line for a check's result on a copy, against the result wanted
proc judge {what want label failures} {
  global status
  set got [expr {$failures ? "fail" : "pass"}]
  if {$got eq $want} {
    puts "PASS $what, $label ($got as expected)"
  } else {
    puts "FAIL $what, $label: $got, expected $want"
    set status 1
  }
}
