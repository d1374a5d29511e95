# Clock tree balancing after the tree is built

# The tree builder balances gated branches against free ones only coarsely, so
# leaf nets of clk come out up to 200 ps apart at SS. We delay each early leaf
# by buffers in front of its driver until its mean arrival is near the target,
# the 99th percentile of the flop arrivals, and hang a late SRAM gate copy up
# to two buffer levels higher up the tree. Moving late flop leaves up the same
# way loads the upper nets and made the tail worse, so those stay as built. The
# SRAM clock pins are placed ahead of the flops by 25 ps at FF, which is 44 ps
# at SS. Arrivals are read at the slow corner.
set ::balance_buffer BUFx2_ASAP7_75t_L
set balance_tolerance 8.0
set sram_lead 44.0
set balance_rounds 5
set buffer_delay 20.0
set ::balance_index 0

proc leaf_groups {} {
  set groups {}
  foreach pin [get_pins -hierarchical {*/CLK */clk */rclk */wclk}] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match SDFH* $ref]} {
      set kind flop
    } elseif {[string match fake* $ref]} {
      set kind sram
    } else {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] full_name] ne "clk"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend groups "$kind $net" [list [get_full_name $pin] $arrival]
  }
  return $groups
}

# Delay buffers go in front of the leaf driver's clock input, each driving one pin, so
# that every buffer adds about the same delay whatever the leaf's load. A buffer in
# front of the sinks themselves (run 09) slowed large leaves by far more than planned.
# Done in the database, since insert_buffer takes minutes a call at this size.
proc leaf_driver {net_name} {
  set net [sta::sta_to_db_net [get_nets $net_name]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![regexp {^(SDFH|fake)} [[[$iterm getInst] getMaster] getName]]} {
      return NULL
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      # Buffers in front of a clock gate would toggle while the gate is shut, so a
      # gated leaf is delayed behind its gate instead.
      if {[string match ICG* [[$driver getMaster] getName]]} {
        return NULL
      }
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL"} {
          return $input
        }
      }
    }
  }
  return NULL
}

proc delay_driver {input count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::balance_buffer]
  lassign [[$input getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    incr ::balance_index
    set upper [$input getNet]
    set buffer [odb::dbInst_create $block $master "clock_balance_$::balance_index"]
    set out [odb::dbNet_create $block "clock_balance_net_$::balance_index"]
    $out setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $upper
    [$buffer findITerm Y] connect $out
    $input connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# A leaf net that is driven by a clock gate or also feeds further tree cells is
# split: the group's sinks move to a buffer of their own, sized by their number,
# with the rest of the delay in front of it.
proc delay_sinks {net_name loads count} {
  set block [ord::get_db_block]
  set net [sta::sta_to_db_net [get_nets $net_name]]
  # An SRAM clock pin loads a buffer like fifty flops (25 fF): a BUFx2 there
  # overshot by up to 150 ps in run 11.
  set size [expr {[llength $loads] <= 4 ? 2 : [llength $loads] <= 12 ? 4 : 8}]
  foreach load $loads {
    if {[string match fake* [get_property [get_cells -of_objects [get_pins $load]] ref_name]]} {
      set size 8
      set count [expr {$count - 1}]
    }
  }
  set master [[ord::get_db] findMaster [expr {$size == 2 ? "BUFx2_ASAP7_75t_L" : $size == 4 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]]
  incr ::balance_index
  set buffer [odb::dbInst_create $block $master "clock_balance_$::balance_index"]
  set out [odb::dbNet_create $block "clock_balance_net_$::balance_index"]
  $out setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    set iterm [sta::sta_to_db_pin [get_pins $load]]
    set box [[$iterm getInst] getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  if {$count > 1} {
    delay_driver [$buffer findITerm A] [expr {$count - 1}]
  }
}

# Move a late group's driver one buffer level up the tree. Never past a clock
# gate, which would change what the group's clock is.
proc hoist_driver {net_name} {
  set net [sta::sta_to_db_net [get_nets $net_name]]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    return 0
  }
  set input [$driver findITerm CLK]
  if {$input eq "NULL"} {
    set input [$driver findITerm A]
  }
  set upper [$input getNet]
  set parent NULL
  foreach iterm [$upper getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [$iterm getInst]
    }
  }
  if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} {
    return 0
  }
  $input disconnect
  $input connect [[$parent findITerm A] getNet]
  return 1
}

proc group_mean {members} {
  set sum 0.0
  foreach member $members {
    set sum [expr {$sum + [lindex $member 1]}]
  }
  return [expr {$sum / [llength $members]}]
}

proc flop_target {groups} {
  set arrivals {}
  dict for {key members} $groups {
    if {[lindex $key 0] eq "flop"} {
      foreach member $members {
        lappend arrivals [lindex $member 1]
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {int(0.99 * [llength $arrivals])}]]
}

proc report_spread {label groups} {
  foreach kind {flop sram} {
    set arrivals {}
    dict for {key members} $groups {
      if {[lindex $key 0] ne $kind} {
        continue
      }
      foreach member $members {
        lappend arrivals [lindex $member 1]
      }
    }
    set arrivals [lsort -real $arrivals]
    set count [llength $arrivals]
    set percentiles {}
    foreach share {0.01 0.5 0.99} {
      lappend percentiles [lindex $arrivals [expr {int($share * ($count - 1))}]]
    }
    utl::info FLW 920 [format "%s: %d %s clock pins arrive from %.1f to %.1f ps (1%%, 50%%, 99%%: %.1f %.1f %.1f)." \
      $label $count $kind [lindex $arrivals 0] [lindex $arrivals end] {*}$percentiles]
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set groups [leaf_groups]
report_spread "Before balancing" $groups
set target [flop_target $groups]
utl::info FLW 921 [format "Flop target arrival %.1f ps, SRAM target %.1f ps." $target [expr {$target - $sram_lead}]]

set inserted 0
set hoisted {}
for {set round 0} {$round < $balance_rounds} {incr round} {
  set changed 0
  set delayed {}
  dict for {key members} $groups {
    lassign $key kind net
    set goal [expr {$kind eq "sram" ? $target - $sram_lead : $target}]
    set mean [group_mean $members]
    if {$mean > $goal + $balance_tolerance} {
      if {$kind eq "sram" && (![dict exists $hoisted $net] || [dict get $hoisted $net] < 2)} {
        dict incr hoisted $net
        incr changed [hoist_driver $net]
      }
      continue
    }
    if {$mean > $goal - $balance_tolerance} {
      continue
    }
    set count [expr {max(1, int(($goal - $mean) / $buffer_delay))}]
    set input [leaf_driver $net]
    if {$input eq "NULL"} {
      set loads {}
      foreach member $members {
        lappend loads [lindex $member 0]
      }
      delay_sinks $net $loads $count
    } elseif {![dict exists $delayed [$input getInst]]} {
      dict set delayed [$input getInst] 1
      delay_driver $input $count
    } else {
      continue
    }
    incr inserted $count
    incr changed
  }
  utl::info FLW 922 "Balancing round $round: $changed leaf nets moved."
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
  set groups [leaf_groups]
}
report_spread "After balancing" $groups
detailed_placement
utl::info FLW 923 "Inserted $inserted balancing buffers."
