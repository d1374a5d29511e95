# Pin placement by interface and edge

# Every pin snaps to its nearest track, which PPL-0070 would report pin by pin.
suppress_message PPL 70

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set row_sram [[ord::get_db] findMaster fakeram_256x128]
set row_sram_height [ord::dbu_to_microns [$row_sram getHeight]]

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Spread the pins evenly and in order between two points of one edge.
proc spread {names edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
  set along $from
  foreach name $names {
    switch $edge {
      west { place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.216 0.024} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer M4 -location [list $die_width $along] -pin_size {0.216 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.216} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $along $die_height] -pin_size {0.024 0.216} -force_to_die_boundary }
    }
    set along [expr {$along + $step}]
  }
}

# West edge, above the pre-filter SRAM row, top down in link order
set west_top [expr {$die_height - 6.0}]
set west_bottom [expr {$row_sram_height + 8.0}]
set links [concat rec_valid [bus rec_data 40] rec_ready side_valid [bus side_data 32] side_ready \
             org_valid [bus org_data 40] org_ready]
spread $links west $west_top $west_bottom

# East edge, south of the statistics columns, which stand flush with the north-east
# corner and close M1 to M4 along the edge above 0.25 of the height
set dbk [concat dbk_valid [bus dbk_data 40] dbk_ready]
spread $dbk east [expr {0.23 * $die_height}] [expr {0.04 * $die_height}]

# North edge: clock and reset in the middle, parameter link at the east end, just
# west of the statistics columns
spread {rst_n clk} north [expr {0.5 * $die_width - 0.48}] [expr {0.5 * $die_width}]
set par [concat par_valid [bus par_data 64] par_ready]
spread $par north [expr {$die_width - 92.0}] [expr {$die_width - 42.0}]

# South edge, east of the row SRAMs: test ports, then the register port
set test [concat test_mode scan_en [bus scan_in 16] [bus scan_out 16]]
spread $test south [expr {0.735 * $die_width}] [expr {0.77 * $die_width}]
set register [concat reg_clk reg_rst_n reg_req reg_write [bus reg_addr 8] [bus reg_wdata 32] reg_ack [bus reg_rdata 32]]
spread $register south [expr {0.78 * $die_width}] [expr {$die_width - 6.0}]
