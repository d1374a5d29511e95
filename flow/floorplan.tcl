# Macros, channel blockages and the link input region, from the data flow

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

set row_sram [[ord::get_db] findMaster fakeram_256x128]
set row_width [ord::dbu_to_microns [$row_sram getWidth]]
set row_height [ord::dbu_to_microns [$row_sram getHeight]]
set stat_sram [[ord::get_db] findMaster fakeregfile_128x64]
set stat_width [ord::dbu_to_microns [$stat_sram getWidth]]
set stat_height [ord::dbu_to_microns [$stat_sram getHeight]]

# Channel widths between facing pin edges
set row_channel 10.0
set stat_channel 20.0

# Both SRAM kinds have every pin on their west edge, so R0 faces its pins west and
# MY faces them east.
proc sram {wrapper master x y orient} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$wrapper.u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Expected one $master under $wrapper, found [llength $found]."
  }
  set inst [lindex $found 0]

  # place_macro puts the pins on the M4 tracks, which may move the macro a fraction of a
  # track past the core edge; one track inwards brings it back.
  set core [[ord::get_db_block] getCoreArea]
  set track 0.048
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set shift 0.0
  if {[[$inst getBBox] yMax] > [$core yMax]} {
    set shift [expr {-$track}]
  } elseif {[[$inst getBBox] yMin] < [$core yMin]} {
    set shift $track
  }
  # An x past the east edge (a column flush with it) comes back by whole sites.
  set site 0.054
  set shift_x 0.0
  if {[[$inst getBBox] xMax] > [$core xMax]} {
    set excess [ord::dbu_to_microns [expr {[[$inst getBBox] xMax] - [$core xMax]}]]
    set shift_x [expr {-ceil($excess / $site) * $site}]
  }
  if {$shift != 0.0 || $shift_x != 0.0} {
    lassign [$inst getLocation] left bottom
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$left + [ord::microns_to_dbu $shift_x]}] [expr {$bottom + [ord::microns_to_dbu $shift]}]
  }
  $inst setPlacementStatus FIRM
  return [ord::dbu_to_microns [[$inst getBBox] yMin]]
}

proc soft_blockage {left bottom right top} {
  create_blockage -region [list $left $bottom $right $top] -soft
}

# Pre-filter rows along the south edge, west to east, in pin-facing pairs. The odd
# one out ends the row and faces east.
set row_names {u_pre_luma_0 u_pre_luma_1 u_pre_luma_2 u_pre_luma_3 u_pre_luma_4
               u_pre_chroma_0 u_pre_chroma_1 u_pre_chroma_2 u_pre_chroma_3}
set x $core_left
foreach {west east} $row_names {
  sram u_row_store.$west fakeram_256x128 $x $core_bottom MY
  set mouth [expr {$x + $row_width}]
  if {$east eq ""} {
    set x [expr {$x + $row_width}]
    break
  }
  sram u_row_store.$east fakeram_256x128 [expr {$mouth + $row_channel}] $core_bottom R0
  soft_blockage $mouth [expr {$core_bottom + $row_height - 8.0}] \
    [expr {$mouth + $row_channel}] [expr {$core_bottom + $row_height + 4.0}]
  set x [expr {$mouth + $row_channel + $row_width}]
}
set row_end $x

# Deblocked rows continue the pre-filter row along the south edge. The first faces the
# last pre-filter SRAM across a channel, the second stands back to back with it, and the
# third faces the second. Standing in the north band (runs 09 to 11), they left only M6
# for the east-west traffic over them, and global routing overflowed there.
set left [expr {$row_end + $row_channel}]
sram u_row_store.u_dbk_row_0 fakeram_256x128 $left $core_bottom R0
soft_blockage $row_end [expr {$core_bottom + $row_height - 8.0}] \
  $left [expr {$core_bottom + $row_height + 4.0}]
set mouth [expr {$left + 2 * $row_width}]
sram u_row_store.u_dbk_row_1 fakeram_256x128 [expr {$left + $row_width}] $core_bottom MY
sram u_row_store.u_dbk_row_2 fakeram_256x128 [expr {$mouth + $row_channel}] $core_bottom R0
soft_blockage $mouth [expr {$core_bottom + $row_height - 8.0}] \
  [expr {$mouth + $row_channel}] [expr {$core_bottom + $row_height + 4.0}]

# Statistics in two columns of five flush with the north-east corner of the core, lane 0
# west and lane 1 east of the loop channel, chroma at the bottom. At the east edge no
# bus has to cross the columns, which close M1 to M4 over their height (run 08 overflowed
# in global routing west of columns that stood at 63-73% of the width).
set core_right [ord::dbu_to_microns [$core xMax]]
set east_column [expr {$core_right - $stat_width}]
set west_column [expr {$east_column - $stat_channel - $stat_width}]
set y [expr {$core_top - $stat_height}]
foreach {west east} {l0_b0_lo l1_b0_lo l0_b0_hi l1_b0_hi l0_b1_lo l1_b1_lo l0_b1_hi l1_b1_hi c_b0 c_b1} {
  set west_bottom [sram u_stat_accumulate.u_stat_$west fakeregfile_128x64 $west_column $y MY]
  set east_bottom [sram u_stat_accumulate.u_stat_$east fakeregfile_128x64 $east_column $y R0]
  set y [expr {min($west_bottom, $east_bottom) - $stat_height}]
}
set mouth [expr {$west_column + $stat_width}]
soft_blockage $mouth [expr {$y + $stat_height - 4.0}] [expr {$mouth + $stat_channel}] [expr {$y + $stat_height + 6.0}]

# Link input registers stay in a strip along the west edge beside their pins, above the
# pre-filter row (input_registers.tcl then takes each to its pin's row). Global
# placement lets other cells into the strip, but detailed placement keeps them out.
# Its edges lie on the site and row grid, or detailed placement leaves cells
# straddling them.
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set site_height [ord::dbu_to_microns [$site getHeight]]
set strip_right [expr {$core_left + ceil(8.0 / $site_width) * $site_width}]
set strip_bottom [expr {$core_bottom + ceil(($row_height + 4.0) / $site_height) * $site_height}]
set region [odb::dbRegion_create $block link_in]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $core_left] [ord::microns_to_dbu $strip_bottom] \
  [ord::microns_to_dbu $strip_right] [ord::microns_to_dbu $core_top]
set group [odb::dbGroup_create $region link_in]
foreach inst [$block getInsts] {
  if {[string match u_link_in.* [$inst getName]]} {
    $group addInst $inst
  }
}
