# Writes one line per placed instance: group x0 y0 x1 y1 (um), for scripts/layout_picture.py
read_db $::env(ODB)
set block [ord::get_db_block]
set scale [[$block getTech] getDbUnitsPerMicron]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die 0 0 [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match "*TAPCELL*" [$master getName]] || [string match "*FILLER*" [$master getName]] || [string match "*DECAP*" [$master getName]]} {
    continue
  } elseif {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    set group $unit
  } else {
    set group other
  }
  set box [$inst getBBox]
  puts $out "$group [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]"
}
close $out
