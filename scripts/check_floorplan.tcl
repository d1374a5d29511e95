# Floorplan and scan targets of hacksaw_dbf, checked on a placed database
#
#   FLOORPLAN_ODB=build/flow/results/asap7/hacksaw_dbf/base/3_place.odb openroad -exit scripts/check_floorplan.tcl

set odb_file [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "build/flow/results/asap7/hacksaw_dbf/base/3_place.odb"}]
set config_file [expr {[info exists ::env(FLOORPLAN_CONFIG)] ? $::env(FLOORPLAN_CONFIG) : "flow/config.mk"}]
if {![file exists $odb_file] || ![file exists $config_file]} {
  puts "FAIL inputs: $odb_file or $config_file is missing"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
  global failures
  puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc setting {name} {
  global config_file
  set text [read [open $config_file]]
  if {[regexp -line "^export\\s+$name\\s*\\??=\\s*(.*)$" $text -> value]} {
    return [string trim $value]
  }
  return ""
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_middle [expr {($core_left + $core_right) / 2.0}]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Outline: 1.6:1, long edges north and south
set aspect [expr {$core_width / $core_height}]
result outline [expr {abs($aspect - 1.6) <= 0.016}] \
  [format "core %.2f x %.2f um, aspect %.3f (1.6 within 1%%)" $core_width $core_height $aspect]

# Utilization of cells and macros. The core is sized for 53% after routing, and the
# tree, its balancing buffers and the repairs add about 4 points after placement.
set cell_area 0.0
set macro_area 0.0
set macros {}
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    incr taps
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
result utilization [expr {$utilization >= 0.46 && $utilization <= 0.54}] \
  [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2; 46%% to 54%% before the tree)" \
     [expr {100 * $utilization}] $cell_area $macro_area]

# Macros: all 22 present, placed and fixed, unrotated, on the grid, inside the core,
# apart from each other
set kinds [dict create fakeram_256x128 0 fakeregfile_128x64 0]
set legal 1
set notes {}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  dict incr kinds [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set legal 0
    lappend notes "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    set legal 0
    lappend notes "$name is turned [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    set legal 0
    lappend notes "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set legal 0
    lappend notes "$name leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      set legal 0
      lappend notes "$name overlaps [$other getName]"
    }
  }
}
set complete [expr {[dict get $kinds fakeram_256x128] == 12 && [dict get $kinds fakeregfile_128x64] == 10}]
result macros [expr {$legal && $complete}] \
  [expr {$legal && $complete ? "12 row and 10 statistics SRAMs, fixed, R0 or MY, on grid, inside the core, no overlap" : [join [concat [list "[dict get $kinds fakeram_256x128] row and [dict get $kinds fakeregfile_128x64] statistics SRAMs"] $notes] "; "]}]

# Macro arrangement: every row SRAM flush south, the deblocked rows east of the
# pre-filter row, statistics east of the middle, and every pin edge facing at least
# 8 um of room. SRAMs standing in the north band (or two rows overlapping in x) leave
# east-west routes only M6 over them, which overflowed in global routing.
set edge_tolerance 0.3
set wrong {}
set pre_right 0.0
set dbk_left 1e9
foreach inst $macros {
  set name [$inst getName]
  if {[string match u_row_store.u_pre_* $name]} {
    set pre_right [expr {max($pre_right, [um [[$inst getBBox] xMax]])}]
  } elseif {[string match u_row_store.u_dbk_row_* $name]} {
    set dbk_left [expr {min($dbk_left, [um [[$inst getBBox] xMin]])}]
  }
}
if {$dbk_left < $pre_right} {
  lappend wrong "the deblocked rows start at x $dbk_left um, west of the pre-filter row's end at $pre_right um"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set left [um [$box xMin]]
  set right [um [$box xMax]]
  set bottom [um [$box yMin]]
  set top [um [$box yMax]]
  if {[string match u_row_store.u_pre_* $name] && $bottom - $core_bottom > $edge_tolerance} {
    lappend wrong "$name is not on the south edge"
  }
  if {[string match u_row_store.u_dbk_row_* $name] && $bottom - $core_bottom > $edge_tolerance} {
    lappend wrong "$name is not on the south edge"
  }
  if {[string match u_stat_accumulate.* $name] && $left < $core_middle} {
    lappend wrong "$name is not in the eastern half"
  }
  if {[$inst getOrient] eq "R0"} {
    set face_from [expr {$left - 8.0}]
    set face_to $left
  } else {
    set face_from $right
    set face_to [expr {$right + 8.0}]
  }
  if {$face_from < $core_left - 0.01 || $face_to > $core_right + 0.01} {
    lappend wrong "$name faces the core edge"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {$other ne $inst && [um [$them xMin]] < $face_to && [um [$them xMax]] > $face_from && [um [$them yMin]] < $top && [um [$them yMax]] > $bottom} {
      lappend wrong "$name faces [$other getName] across less than 8 um"
    }
  }
}
result arrangement [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong "; "] : "row SRAMs south, deblocked rows east of the pre-filter row, statistics east, every pin edge facing a channel"}]

# Keep-outs: no cell within the row halo of a macro, and a soft blockage at the mouth of
# every channel between facing pin edges
set halo [setting MACRO_ROWS_HALO_X]
set halo_dbu [ord::microns_to_dbu [expr {$halo eq "" ? 0 : $halo}]]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_dbu && [$keep xMin] - $halo_dbu < [$box xMax] && [$box yMin] < [$keep yMax] + $halo_dbu && [$keep yMin] - $halo_dbu < [$box yMax]} {
      incr intruders
      break
    }
  }
}
set channels 0
set covered 0
foreach inst $macros {
  if {[$inst getOrient] ne "MY"} continue
  set box [$inst getBBox]
  foreach other $macros {
    set them [$other getBBox]
    if {[$other getOrient] ne "R0" || [$them yMin] != [$box yMin] || [$them xMin] <= [$box xMax] || [um [expr {[$them xMin] - [$box xMax]}]] > 40.0} continue
    incr channels
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$blockage isSoft] && [$area xMin] >= [$box xMax] && [$area xMax] <= [$them xMin]} {
        incr covered
        break
      }
    }
  }
}
result keep-outs [expr {$intruders == 0 && $channels > 0 && $covered == $channels}] \
  "$intruders cells inside a ${halo} um macro halo; $covered of $channels pin-facing channels have a soft blockage at the mouth"

# Pin sides
set sides {
  {^(rec|org|side)_} west 0.0 1.0
  {^dbk_} east 0.0 1.0
  {^par_} north 0.5 1.0
  {^(clk|rst_n)$} north 0.45 0.55
  {^reg_} south 0.5 1.0
  {^(test_mode|scan_en|scan_in|scan_out)} south 0.0 1.0
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge [expr {$x < 0.5 ? "west" : $x > $die_width - 0.5 ? "east" : $y < 0.5 ? "south" : $y > $die_height - 0.5 ? "north" : "inside"}]
  set along [expr {$edge in {north south} ? $x / $die_width : $y / $die_height}]
  set wanted ""
  foreach {pattern side from to} $sides {
    if {[regexp $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq "" || $edge ne $wanted || $along < $from || $along > $to} {
    lappend misplaced "$name on $edge"
  }
}
result pins [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] "; "] : "$pins signal pins on their planned edges"}]

# Link input registers near the west pins
proc is_register {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm QN] ne "NULL"}]
}
proc first_registers {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_register $master]} {
      lappend found $inst
    } elseif {$depth < 3 && ![$master isBlock]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[first_registers [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}
set farthest 0.0
set farthest_pin ""
foreach bterm [$block getBTerms] {
  if {![regexp {^(rec|org|side)_(valid|data)} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set box [$bterm getBBox]
  foreach flop [first_registers [$bterm getNet]] {
    set place [$flop getBBox]
    set distance [um [expr {abs([$place xMin] - [$box xMin]) + abs([$place yMin] - [$box yMin])}]]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_pin [$bterm getName]
    }
  }
}
result inputs [expr {$farthest_pin ne "" && $farthest <= 20.0}] [format "link input registers within %.1f um of their west pins (20 um at most; %s)" $farthest $farthest_pin]

# Scan: every flop has its scan twin, with SE on scan_en; chains traced once stitched
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master]} {
    incr plain
  }
}
proc driven_by_port {iterm port} {
  set net [$iterm getNet]
  for {set hops 0} {$net ne "NULL" && $hops < 64} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return 0
}
set loose_enable 0
set stitched 0
foreach flop $scan_flops {
  if {![driven_by_port [$flop findITerm SE] scan_en]} {
    incr loose_enable
  }
  if {[[$flop findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
result scan-flops [expr {$plain == 0 && [llength $scan_flops] > 0 && $loose_enable == 0}] \
  "[llength $scan_flops] SDFH flops, $plain without a scan twin, $loose_enable with SE not on scan_en"
# Clock port behind a clock pin, through gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set ::chain_flops {}
proc chain_length {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set ::chain_flops {}
  while {$net ne "NULL" && $length < 100000} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        return $length
      }
    }
    # The next SI pin, through any buffers that repair put on the link
    set next "NULL"
    set frontier [list $net]
    set seen {}
    while {[llength $frontier] && $next eq "NULL"} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [[$inst findITerm QN] getNet]
          lappend ::chain_flops $inst
          incr length
          break
        }
        if {[string match BUF* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
          dict set seen [$inst getName] 1
          lappend frontier [[$inst findITerm Y] getNet]
        }
      }
      if {$next eq "NULL"} {
        foreach bterm [$current getBTerms] {
          if {[$bterm getName] eq "scan_out\[$index\]"} {
            return $length
          }
        }
      }
    }
    set net $next
  }
  return -1
}
if {$stitched == 0} {
  puts "NOTE scan-chains  not stitched yet: no SI pin is connected"
} else {
  set lengths {}
  set mixed {}
  set bad_ends {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend lengths [chain_length $block $chain]
    set wanted [expr {$chain == 15 ? "reg_clk" : "clk"}]
    set step [expr {max(1, [llength $::chain_flops] / 50)}]
    for {set i 0} {$i < [llength $::chain_flops]} {incr i $step} {
      set port [clock_port [[lindex $::chain_flops $i] findITerm CLK]]
      if {$port ne $wanted} {
        lappend mixed "$chain:[[lindex $::chain_flops $i] getName]:$port"
        break
      }
    }
    if {[llength $::chain_flops] && [string match *.meta_q* [[lindex $::chain_flops end] getName]]} {
      lappend bad_ends $chain
    }
  }
  result scan-clocks [expr {[llength $mixed] == 0 && [llength $bad_ends] == 0}] \
    "chains 0-14 on clk and 15 on reg_clk (every 50th flop sampled): [expr {[llength $mixed] ? $mixed : {as planned}}]; chains ending on a synchronizer first stage: [expr {[llength $bad_ends] ? $bad_ends : {none}}]"

  set total [tcl::mathop::+ {*}$lengths]
  result scan-chains [expr {-1 ni $lengths && $total == [llength $scan_flops]}] \
    "chain lengths $lengths (-1 is broken), $total of [llength $scan_flops] flops"
}

# Routing layers: signals up to M7, M8 and M9 for the supply alone
set top_signal [setting MAX_ROUTING_LAYER]
set bad_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] ni {POWER GROUND} && $layer in {M8 M9}} {
        lappend bad_layers "pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    lappend bad_layers "special wire on signal net [$net getName]"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9}} {
        lappend bad_layers "[$net getName] routed on M8 or M9"
        break
      }
    }
  }
}
set mesh 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        incr mesh
      }
    }
  }
}
result layers [expr {$top_signal eq "M7" && [llength $bad_layers] == 0 && $mesh > 0}] \
  [expr {[llength $bad_layers] ? [join [lrange $bad_layers 0 4] "; "] : "signals up to $top_signal, $mesh supply straps on M8 and M9 and nothing else there"}]

# Supply pins: every supply pin of every instance on VDD or VSS, and both nets pinned out
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    lappend unconnected "$name has no block pin"
  }
}
result supply [expr {[llength $unconnected] == 0}] \
  [expr {[llength $unconnected] ? "[llength $unconnected] open: [join [lrange $unconnected 0 4] {; }]" : "every supply pin on VDD or VSS, both nets pinned out"}]

puts [expr {$failures ? "FLOORPLAN FAIL ($failures)" : "FLOORPLAN PASS"}]
exit [expr {$failures ? 1 : 0}]
