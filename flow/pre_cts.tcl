# Clock tree: wire model, and clock gate copies for each SRAM clock pin and each tile of flops

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on M4 and
# above, so M5's figure (19 ohm/um) is the closer one.
set_wire_rc -clock -layer M5

source $::env(FLOW_SCRIPTS_DIR)/padding.tcl

# One gate drives all twelve row SRAMs and each statistics gate drives five, so
# their branches span the die and can't be set ahead of the flops. Each SRAM
# clock pin gets its own copy of its gate, placed at the pin, with the same
# enable and test enable. The balancing step then sets each copy's lead.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set gate NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 930 "SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate."
    }
    set copy_name "[$gate getName]_[$inst getName]_[[$iterm getMTerm] getName]"
    regsub -all {\\?[.\[\]]} $copy_name _ copy_name
    set copy [odb::dbInst_create $block [$gate getMaster] $copy_name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set gated_net [odb::dbNet_create $block "${copy_name}_clock"]
    [$copy findITerm GCLK] connect $gated_net
    $iterm disconnect
    $iterm connect $gated_net

    # The copy goes 2 um outside the macro's pin edge, which is west for R0 and east
    # for MY.
    set pin_box [$iterm getBBox]
    set box [$inst getBBox]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
      set x [expr {[$box xMin] - [ord::microns_to_dbu 2.0] - [[$copy getMaster] getWidth]}]
    } else {
      set x [expr {[$box xMax] + [ord::microns_to_dbu 2.0]}]
    }
    set y [[$iterm getBBox] yMin]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    dict set gates [$gate getName] $gate
  }
}

# The shared gates are left with no load.
dict for {name gate} $gates {
  set out [[$gate findITerm GCLK] getNet]
  if {[llength [$out getITerms]] == 1} {
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $out
  }
}
utl::info FLW 931 "Clock gates copied for [dict size $gates] shared SRAM gates."

# Every other gate is split by location: its flops are cut into the tiles 60 um
# square that scan stitching groups by, and each tile gets its own copy of the
# gate, placed at the centroid of its flops. A gate placed between its enable
# logic and flops that spread over the die (up to 2,788 flops over 327 x 224 um)
# had a subtree of up to eight levels and 170 ps of spread behind it, and leaf
# wire delay does not scale with the corner as buffer delay does.
set tile [ord::microns_to_dbu 60.0]
set split 0
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set out [[$gate findITerm GCLK] getNet]
  if {$out eq "NULL"} {
    continue
  }
  set tiles {}
  foreach iterm [$out getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set tiles {}
      break
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" [list $iterm $x $y]
  }
  if {[dict size $tiles] == 0} {
    continue
  }

  # The largest tile keeps the gate itself.
  set keys [lsort -command [list apply {{tiles a b} {
    expr {[llength [dict get $tiles $b]] - [llength [dict get $tiles $a]]}
  }} $tiles] [dict keys $tiles]]
  set master [$gate getMaster]
  set base [$gate getName]
  regsub -all {[.\[\]\\]+} $base _ base
  foreach key $keys {
    set members [dict get $tiles $key]
    if {$key eq [lindex $keys 0]} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master "${base}_tile_[join $key _]"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${base}_tile_[join $key _]_clock"]
      [$copy findITerm GCLK] connect $net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set count [llength $members]
    $copy setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
  }
  if {[llength $keys] > 1} {
    incr split
  }
}
utl::info FLW 932 "Split $split clock gates by location into $copies more copies."

# The copies carry each enable net across the die, so the new loads are buffered
# before the tree is built.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
detailed_placement
