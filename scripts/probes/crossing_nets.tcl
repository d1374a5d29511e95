# Nets of a placed database that cross x = 212 um with every pin north of y = 143 um, and the
# units of their named pins on each side: ODB=3_place.odb openroad -no_init -exit THIS
read_db $::env(ODB)
set block [ord::get_db_block]
set x0 [ord::microns_to_dbu 212.0]
set x1 [ord::microns_to_dbu 264.0]
set y0 [ord::microns_to_dbu 143.0]
array set west {}; array set east {}
proc unit {nm} { if {[regexp {^(u_[a-z_]+)\.} $nm -> u]} { return $u } ; return other }
# per unit flop/cell counts by region: north band west of wall (x 150-203), east of wall (x 264-326)
array set cw {}; array set ce {}
foreach inst [$block getInsts] {
  set b [$inst getBBox]; set x [expr {([$b xMin]+[$b xMax])/2}]; set y [expr {([$b yMin]+[$b yMax])/2}]
  if {$y < $y0} continue
  set u [unit [$inst getName]]
  if {$x > [ord::microns_to_dbu 150] && $x < [ord::microns_to_dbu 203]} { incr cw($u) }
  if {$x > $x1 && $x < [ord::microns_to_dbu 326]} { incr ce($u) }
}
puts "west band cells: [lsort -stride 2 -index 1 -integer -decreasing [array get cw]]"
puts "east band cells: [lsort -stride 2 -index 1 -integer -decreasing [array get ce]]"
set n 0
foreach net [$block getNets] {
  set st [$net getSigType]
  if {$st eq "POWER" || $st eq "GROUND" || $st eq "CLOCK"} continue
  set its [$net getITerms]
  set xmin 1e12; set xmax -1e12; set ymin 1e12
  foreach it $its {
    set b [[$it getInst] getBBox]; set x [expr {([$b xMin]+[$b xMax])/2}]; set y [expr {([$b yMin]+[$b yMax])/2}]
    set xmin [expr {min($xmin,$x)}]; set xmax [expr {max($xmax,$x)}]; set ymin [expr {min($ymin,$y)}]
  }
  if {!($xmin < $x0 && $xmax > $x0 && $ymin > $y0)} continue
  incr n
  foreach it $its {
    set inst [$it getInst]
    set b [$inst getBBox]
    set u [unit [$inst getName]]
    if {([$b xMin]+[$b xMax])/2 < $x0} { incr west($u) } else { incr east($u) }
  }
}
puts "crossing nets $n"
puts "west pins: [lsort -stride 2 -index 1 -integer -decreasing [array get west]]"
puts "east pins: [lsort -stride 2 -index 1 -integer -decreasing [array get east]]"
