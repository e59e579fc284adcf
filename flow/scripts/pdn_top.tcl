# rwb_top power grid: rails and M5/M6 straps in the spine, M7 over everything down to the
# slices' M6 straps, and a dense mesh of wide M8/M9 straps under the bump lattice

read_db $::env(RWB_IN)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, spine straps and the upper mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# M8 and M9 pairs of the deck's widest strap (2 um) repeat every eighth of the 50 um bump
# lattice, so that each 16 um bump covers two or three straps of its own rail wherever it sits.
# The lattice has a site for every 50 um of the outline, centred on it, and a pair starts one
# strap width before each site. The first routed top had 1.6 um pairs every 25 um: its drop
# (4.2%) lay in spreading along M8 and M9 from bumps 100 um apart on each strap, which a third of
# each layer for each rail cuts to about a fifth.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_pitch 50.0
set strap_width 2.0
set strap_spacing 1.0
set pair_pitch [expr {$bump_pitch / 8}]
foreach {layer low high core_low} [list \
    M9 [$die xMin] [$die xMax] [$core xMin] \
    M8 [$die yMin] [$die yMax] [$core yMin]] {
  set length [expr {($high - $low) / double($dbu)}]
  set sites [expr {round($length / $bump_pitch)}]
  set first [expr {$low / double($dbu) + ($length - ($sites - 1) * $bump_pitch) / 2}]
  set first_strap [expr {$first - $strap_width - $core_low / double($dbu)}]
  set offset [expr {fmod($first_strap, $pair_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pair_pitch}]
  }
  puts [format "%s: %d bump sites from %.3f um, straps at offset %.3f um" $layer $sites $first $offset]
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $strap_spacing \
    -pitch $pair_pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants V6 cuts 45 nm apart and V8 cuts wider apart than pdngen's default arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The slices' M6 straps take the M7 straps that cross them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rwb_slice -halo {2 2 2 2}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# The SRAMs' M4 rails meet the M5 straps that cross them.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_256x32} -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

write_db $::env(RWB_OUT)
