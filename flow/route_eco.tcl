# Timing ECO on the routed database: threshold-voltage swaps only
#
# Runs at the start of the fill stage (PRE_FILLCELL_TCL), on the detailed
# router's database before fill, against parasitics extracted from its wires.
# A cell and its twins in the other threshold flavors share one footprint and
# one pin layout, so a swap needs no placement or routing change: each swap is
# a change of master in the database (dbInst swapMaster), which the timer
# follows, and the wires stay as the detailed router left them.
#
# Clock: the buffers of each clock leaf move its flops towards their median
# arrival. Setup: every cell on the worst path of each violating endpoint that
# is not already SLVT becomes SLVT (clock network and kept cells excepted),
# for a few passes, within the specification's SLVT share. Hold: a cell on
# the shortest path of each hold-violating endpoint moves one flavor slower
# (SLVT, LVT, RVT) where its worst setup slack covers the change.
#
# Neither the resizer's repair nor its replace_cell is used, and the global
# router is not set up. Run 29's ECO swapped through replace_cell inside the
# global router's incremental mode; closing that mode took away the detailed
# wires of every net that a swap had touched, and 16,383 nets reached the
# final database unwired. Its extraction, in the same session, also dropped
# all 387,625 of the router's patch shapes (counted on run 29's 5_2_route.odb
# against its 5_3_fillcell.odb), so parasitics now come from a session of
# their own. Before that, the resizer's own repair stopped the program on each
# move on a detail-routed database (in the global router's record of changed
# nets, or in RSZ-0074 when building trees from the detailed routes).
#
# Each corner reads the extracted parasitics under its own name, as sign-off
# times one corner at a time.

set ::route_eco_dir [file dirname [file normalize [info script]]]
set_propagated_clock [all_clocks]

# Nets with detailed wires, and the router's patch shapes in them: the ECO
# changes masters only, so both counts must come out as they went in
proc route_eco_wires {} {
  set nets 0
  set patches 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr nets
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while 1 {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $::odb::dbWireDecoder_RECT} {
        incr patches
      }
    }
  }
  return [list $nets $patches]
}

proc route_eco_report {label} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_75t_(L|R|SL)$} $master]} {
      incr cells
      if {[string match *_75t_SL $master]} {
        incr slvt
      }
    }
  }
  puts "route_eco $label: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps\
    (TNS [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps),\
    hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
    SLVT [format %.2f [expr {100.0 * $slvt / $cells}]]% of $cells cells"
  return [expr {double($slvt) / $cells}]
}

# The twin of a master in another flavor, or "" where the kit has none
proc route_eco_twin {master flavor} {
  if {![regexp {^(.*_75t_)(L|R|SL)$} $master -> stem]} {
    return ""
  }
  set name $stem$flavor
  if {[[ord::get_db] findMaster $name] eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

# Cells on a path's data part, each with its output pin there: clock nets,
# kept cells, macros and cells without a flavor are left alone
proc route_eco_path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set inst [$iterm getInst]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$inst isDoNotTouch]
        || ![regexp {_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
      continue
    }
    lappend cells [list $inst $pin]
  }
  return $cells
}

# A change of master in the database; the timer follows it by callback
proc route_eco_swap_master {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

proc route_eco_swap {pin master} {
  route_eco_swap_master [[sta::sta_to_db_pin $pin] getInst] $master
}

set ::route_eco_wires_before [route_eco_wires]
utl::info FLW 979 "Route ECO: [lindex $::route_eco_wires_before 0] nets with detailed wires, [lindex $::route_eco_wires_before 1] patch shapes."

# Parasitics come from a separate session on the routed database
# (route_eco_extract.tcl), since extraction rewrites the wires of the session
# that runs it and loses the router's patch shapes.
set ::route_eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
exec env ECO_ODB=$::env(RESULTS_DIR)/5_2_route.odb ECO_SPEF=$::route_eco_spef \
  ECO_RULES=$::env(PLATFORM_DIR)/rcx_patterns.rules \
  $::env(OPENROAD_EXE) -exit -no_init -threads 1 [file join $::route_eco_dir route_eco_extract.tcl] \
  >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::route_eco_spef
}

route_eco_report before

# Clock balance on the routed wires
#
# Balancing after the tree evens out the flops' clock arrivals against
# placement estimates; once routed they spread again. Each leaf buffer and the
# balancing buffers that feed it alone are swapped: to SLVT where the leaf's
# flops arrive late, to RVT (balancing buffers only, to keep the flops' clock
# slew) where they arrive early.

# Leaf driver of every flop, with the flops' mean arrival at the loaded slow
# corner
proc clock_eco_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set pin [sta::Instance_find_pin [sta::find_instance [$inst getName]] CLK]
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      dict lappend leaves [$driver getName] $arrival
    }
  }
  return $leaves
}

# Buffers that feed only this leaf driver, nearest first
proc clock_eco_chain {driver} {
  set chain {}
  set current $driver
  while 1 {
    set net [[$current findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set upstream ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set upstream [$iterm getInst]
      }
    }
    if {$upstream eq "" || [$upstream isDoNotTouch]
        || ![string match BUF* [[$upstream getMaster] getName]]} {
      break
    }
    lappend chain $upstream
    set current $upstream
  }
  return $chain
}

proc clock_eco_swap {inst flavor} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_75t_)(L|R|SL)$} $master -> stem current] || $current eq $flavor} {
    return 0
  }
  set twin $stem$flavor
  set cell [lindex [get_lib_cells -quiet */$twin] 0]
  if {$cell eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} {
    return 0
  }
  route_eco_swap_master $inst $twin
  return 1
}

proc clock_eco_spread {leaves label} {
  set arrivals {}
  foreach {driver values} $leaves {
    lappend arrivals {*}$values
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set low [lindex $arrivals [expr {int(0.01 * $count)}]]
  set high [lindex $arrivals [expr {int(0.99 * $count)}]]
  set median [lindex $arrivals [expr {$count / 2}]]
  utl::info FLW 975 [format "Clock ECO %s: %d flops from %.1f to %.1f ps at SS (1%%, 50%%, 99%%: %.1f %.1f %.1f)." \
    $label $count [lindex $arrivals 0] [lindex $arrivals end] $low $median $high]
  return $median
}

# A swap moves a leaf by about 4 ps (to SLVT) or 5 ps (to RVT) a buffer at SS.
# One pass: on run 27 it took the flops' 1% to 99% spread from 61 to 22 ps,
# and a second overshot (31 ps). Leaves more than 100 ps early belong to the
# register clock.
set leaves [clock_eco_leaves]
set target [clock_eco_spread $leaves before]
set todo {}
foreach {driver values} $leaves {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  set leaf [[ord::get_db_block] findInst $driver]
  if {$mean > $target + 4.0} {
    set flavor SL
    set count [expr {int(ceil(($mean - $target) / 4.0))}]
    set candidates [concat [list $leaf] [clock_eco_chain $leaf]]
  } elseif {$mean < $target - 4.0 && $mean > $target - 100.0} {
    set flavor R
    set count [expr {int(ceil(($target - $mean) / 5.0))}]
    set candidates [clock_eco_chain $leaf]
  } else {
    continue
  }
  foreach inst $candidates {
    if {$count > 0 && ![string match *_75t_$flavor [[$inst getMaster] getName]]} {
      lappend todo $inst $flavor
      incr count -1
    }
  }
}
set swapped 0
foreach {inst flavor} $todo {
  incr swapped [clock_eco_swap $inst $flavor]
}
utl::info FLW 976 "Clock ECO: $swapped buffers swapped."
set median [clock_eco_spread [clock_eco_leaves] after]

# SRAM clock pins: the tree stage sets each one ahead of the flops' median by
# the plan's lead (44 ps at SS, clock_balance.tcl). Routed, run 29's
# deblocked-row SRAMs arrived up to 30 ps later than that and failed hold at
# their data inputs at FF in sign-off, and other SRAM pins came early. The
# buffers between a pin and its gate copy that feed that pin alone are swapped
# as for the flops, the last one included (it drives a single pin).
proc clock_eco_sram_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name ni {clk rclk wclk}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      set pin [sta::Instance_find_pin [sta::find_instance [$inst getName]] $name]
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        continue
      }
      set exclusive [expr {[llength [$net getITerms]] == 2 && $driver ne ""
        && [string match BUF* [[$driver getMaster] getName]]}]
      lappend pins [list [$inst getName]/$name $arrival [expr {$exclusive ? [$driver getName] : ""}]]
    }
  }
  return $pins
}

proc clock_eco_sram_report {pins goal label} {
  set arrivals [lsort -real [lmap pin $pins {lindex $pin 1}]]
  utl::info FLW 977 [format "Clock ECO SRAM pins %s: %d from %.1f to %.1f ps at SS, goal %.1f." \
    $label [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $goal]
}

set sram_lead 44.0
set sram_goal [expr {$median - $sram_lead}]
set sram_pins [clock_eco_sram_pins]
clock_eco_sram_report $sram_pins $sram_goal before
set todo {}
foreach pin $sram_pins {
  lassign $pin name arrival driver
  if {$driver eq ""} {
    continue
  }
  set leaf [[ord::get_db_block] findInst $driver]
  if {$arrival > $sram_goal + 4.0} {
    set flavor SL
    set count [expr {int(ceil(($arrival - $sram_goal) / 4.0))}]
  } elseif {$arrival < $sram_goal - 4.0} {
    set flavor R
    set count [expr {int(ceil(($sram_goal - $arrival) / 5.0))}]
  } else {
    continue
  }
  foreach inst [concat [list $leaf] [clock_eco_chain $leaf]] {
    if {$count > 0 && ![string match *_75t_$flavor [[$inst getMaster] getName]]} {
      lappend todo $inst $flavor
      incr count -1
    }
  }
}
set swapped 0
foreach {inst flavor} $todo {
  incr swapped [clock_eco_swap $inst $flavor]
}
utl::info FLW 978 "Clock ECO: $swapped buffers swapped at SRAM clock pins."
clock_eco_sram_report [clock_eco_sram_pins] $sram_goal after

set slvt_limit 0.20
set slvt_share [route_eco_report "after the clock"]

# Each pass reads its paths first and swaps afterwards, since a swap
# invalidates the paths that timing returned (the program stopped on them).

# Setup passes
for {set pass 1} {$pass <= 4} {incr pass} {
  set todo {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack] {
    foreach cell [route_eco_path_cells $path_end] {
      lassign $cell inst pin
      set master [[$inst getMaster] getName]
      if {[string match *_75t_SL $master] || [dict exists $todo [$inst getName]]} {
        continue
      }
      set twin [route_eco_twin $master SL]
      if {$twin ne ""} {
        dict set todo [$inst getName] [list $pin $twin]
      }
    }
  }
  set swapped 0
  set cells [llength [[ord::get_db_block] getInsts]]
  foreach {name change} $todo {
    if {$slvt_share >= $slvt_limit} {
      break
    }
    route_eco_swap {*}$change
    incr swapped
    set slvt_share [expr {$slvt_share + 1.0 / $cells}]
  }
  utl::info FLW 971 "Route ECO setup pass $pass: $swapped cells to SLVT."
  route_eco_report "setup pass $pass"
  if {$swapped == 0} {
    break
  }
}

# Hold passes: one cell of each path one flavor slower, where setup slack
# through the cell allows
set slower {SL L L R R R}
for {set pass 1} {$pass <= 3} {incr pass} {
  # Paths are read in full before any further timing query, which would
  # invalidate them too.
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack] {
    lappend paths [list [expr {-[get_property $path_end slack]}] [route_eco_path_cells $path_end]]
  }
  set todo {}
  foreach path $paths {
    lassign $path need cells
    foreach cell $cells {
      lassign $cell inst pin
      set master [[$inst getMaster] getName]
      regexp {_75t_(L|R|SL)$} $master -> flavor
      set next [dict get $slower $flavor]
      if {$next eq $flavor || [dict exists $todo [$inst getName]]} {
        continue
      }
      # Slacks from get_property are in ps; the cell's setup slack must cover
      # three times the hold miss and keep 20 ps
      set setup_slack [get_property $pin slack_max]
      if {$setup_slack eq "" || ($setup_slack ne "INF" && $setup_slack < 20.0 + 3.0 * $need)} {
        continue
      }
      set twin [route_eco_twin $master $next]
      if {$twin ne ""} {
        dict set todo [$inst getName] [list $pin $twin]
        break
      }
    }
  }
  set swapped 0
  foreach {name change} $todo {
    route_eco_swap {*}$change
    incr swapped
  }
  utl::info FLW 972 "Route ECO hold pass $pass: $swapped cells one flavor slower."
  route_eco_report "hold pass $pass"
  if {$swapped == 0} {
    break
  }
}

route_eco_report after
set wires_after [route_eco_wires]
utl::info FLW 979 "Route ECO: [lindex $wires_after 0] nets with detailed wires, [lindex $wires_after 1] patch shapes."
if {$wires_after ne $::route_eco_wires_before} {
  utl::error FLW 980 "Route ECO changed the detailed wires ($::route_eco_wires_before before, $wires_after after)."
}
