# Clock tree balancing after the tree is built

# The tree builder balances gated branches against free ones only coarsely, so
# leaf nets of clk come out up to 200 ps apart at SS. We delay each early leaf
# by buffers in front of its driver until its mean arrival is near the target.
# Late leaves stay as built: hanging one a level or two higher up the tree loads
# a trunk net with a long branch, and in run 19 that made three leaves of the
# free clock net 120 ps later and the hoisted SRAM gate copies 110 ps later. The
# SRAM clock pins are placed ahead of the flops by 25 ps at FF, which is 44 ps at
# SS.
#
# Arrivals are read at both corners, the late one at SS and the early one at FF.
# Wire delay does not scale with the corner as buffer delay does, so a leaf
# balanced at SS alone by buffers came out early at FF against leaves behind
# long wires (run 17). Each early leaf gets the buffer count that leaves the
# larger of its two errors smallest, and a leaf late at either corner stays as
# it is.
set ::balance_buffer BUFx2_ASAP7_75t_L
set balance_tolerance 8.0
set sram_lead {44.0 25.0}
set balance_rounds 5
set buffer_delay {20.0 11.5}
set ::balance_index 0

# The leaf nets that set the spread are routed on M2 and M3, whose resistance is
# near the platform's clock wire figure, so balancing and repair read the clock
# wires at that figure, as the skew check does, and not at M5's used to build
# the tree.
source $::env(PLATFORM_DIR)/setRC.tcl

# The tree builder spaces its buffers by M5's figure, and at the platform's one
# net of the free clock tree, driving eleven leaf buffers spread over 85 x 60 um,
# gave 348 ps of slew against 320 (run 19). Clock wires longer than 40 um are
# buffered again here, before the arrivals are read.
repair_clock_nets -max_wire_length 40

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
    set slow [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    if {$slow eq "" || $fast eq ""} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend groups "$kind $net" [list [get_full_name $pin] $slow $fast]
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
  foreach load $loads {
    set iterm [sta::sta_to_db_pin [get_pins $load]]
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out

  # The buffer goes beside the leaf driver and drives the leaf's own wire. Placed
  # at the centroid of spread sinks, it added a star of long wires and overshot by
  # up to 50 ps (run 19).
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$count > 1} {
    delay_driver [$buffer findITerm A] [expr {$count - 1}]
  }
}

# Mean arrival of a group at a corner (1 slow, 2 fast)
proc group_mean {members corner} {
  set sum 0.0
  foreach member $members {
    set sum [expr {$sum + [lindex $member $corner]}]
  }
  return [expr {$sum / [llength $members]}]
}

# The flop target at a corner is the latest flop, unless the last percent of
# flops spreads over more than 15 ps, and then the 99th percentile.
proc flop_target {groups corner} {
  set arrivals {}
  dict for {key members} $groups {
    if {[lindex $key 0] eq "flop"} {
      foreach member $members {
        lappend arrivals [lindex $member $corner]
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  set tail [lindex $arrivals [expr {int(0.99 * [llength $arrivals])}]]
  if {[lindex $arrivals end] - $tail <= 15.0} {
    return [lindex $arrivals end]
  }
  return $tail
}

# Buffer count for a leaf that needs the given delays at SS and FF
proc buffer_count {needs delays} {
  lassign $needs slow fast
  lassign $delays slow_step fast_step
  set best 0
  set best_error [expr {max(abs($slow), abs($fast))}]
  set limit [expr {1 + max($slow / $slow_step, $fast / $fast_step)}]
  for {set count 1} {$count <= $limit} {incr count} {
    set error [expr {max(abs($slow - $count * $slow_step), abs($fast - $count * $fast_step))}]
    if {$error < $best_error} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

proc report_spread {label groups} {
  foreach kind {flop sram} {
    foreach corner {1 2} name {SS FF} {
      set arrivals {}
      dict for {key members} $groups {
        if {[lindex $key 0] ne $kind} {
          continue
        }
        foreach member $members {
          lappend arrivals [lindex $member $corner]
        }
      }
      set arrivals [lsort -real $arrivals]
      set count [llength $arrivals]
      set percentiles {}
      foreach share {0.01 0.5 0.99} {
        lappend percentiles [lindex $arrivals [expr {int($share * ($count - 1))}]]
      }
      utl::info FLW 920 [format "%s: %d %s clock pins arrive at %s from %.1f to %.1f ps (1%%, 50%%, 99%%: %.1f %.1f %.1f)." \
        $label $count $kind $name [lindex $arrivals 0] [lindex $arrivals end] {*}$percentiles]
    }
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set groups [leaf_groups]
report_spread "Before balancing" $groups
set targets [list [flop_target $groups 1] [flop_target $groups 2]]
utl::info FLW 921 [format "Flop target arrival %.1f ps at SS and %.1f ps at FF, SRAM target %.1f and %.1f ps." \
  {*}$targets [expr {[lindex $targets 0] - [lindex $sram_lead 0]}] [expr {[lindex $targets 1] - [lindex $sram_lead 1]}]]

set inserted 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  set changed 0
  set delayed {}
  dict for {key members} $groups {
    lassign $key kind net
    set needs {}
    foreach corner {1 2} target $targets lead $sram_lead {
      set goal [expr {$kind eq "sram" ? $target - $lead : $target}]
      lappend needs [expr {$goal - [group_mean $members $corner]}]
    }
    if {min([lindex $needs 0], [lindex $needs 1]) < -$balance_tolerance} {
      continue
    }
    set count [buffer_count $needs $buffer_delay]
    if {$count == 0} {
      continue
    }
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
