# Clock tree: wire model and one clock gate per SRAM clock pin

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on M4 and
# above, so M5's figure (19 ohm/um) is the closer one.
set_wire_rc -clock -layer M5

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
    regsub -all {[.\[\]]} $copy_name _ copy_name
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
detailed_placement
