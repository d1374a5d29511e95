# Scan stitching by clock branch and location: 15 chains on clk, chain 15 on reg_clk

# Runs after global placement, so the chain follows the placed flops and the
# resizer that comes next buffers the new SI nets. SDFH has only QN, so every
# stage inverts; the shift test predicts the polarity from the chain length.
set block [ord::get_db_block]
set core_chains 15
set reg_chain 15

# Clock port that a clock pin hangs on, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Clock net that a flop's gate drives, or the free clock net of an ungated flop.
# An SI hop between flops of one branch sees almost no skew at any corner, while a
# hop between branches sees their whole difference, up to 218 ps at FF in run 17.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stitch units: a synchronizer's two stages stay together, first stage first,
# so that no chain ends on a first stage and the first stage feeds only its own
# second stage.
set units {core {} reg_clk {}}
set first_stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^(.*)\.meta_q\$} $name -> prefix]} {
    dict set first_stages $prefix $inst
  }
}

set paired {}
set tile [ord::microns_to_dbu 60.0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^(.*)\.meta_q\$} $name]} {
    continue
  }
  set members [list $inst]
  if {[regexp {^(.*)\.(sync_q|q)\$} $name -> prefix] && [dict exists $first_stages $prefix]} {
    set members [list [dict get $first_stages $prefix] $inst]
    lappend paired $prefix
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq "reg_clk"} {
    set domain reg_clk
  } elseif {$root eq "clk"} {
    set domain core
  } else {
    utl::error FLW 910 "Flop $name has no clock port in its clock fan-in."
  }
  # Groups are also cut into tiles 60 um square, since the free clock net and some
  # gate nets spread over much of the die.
  lassign [location $inst] x y
  set group "[clock_branch [$inst findITerm CLK]] [expr {$x / $tile}] [expr {$y / $tile}]"
  dict lappend units $domain [list $x $y $members $group]
}
if {[llength $paired] != [dict size $first_stages]} {
  utl::error FLW 911 "[dict size $first_stages] synchronizer first stages, [llength $paired] paired."
}

# Branch groups, each a list of units, with the centroid of the group
proc branch_groups {units} {
  set members {}
  foreach unit $units {
    dict lappend members [lindex $unit 3] $unit
  }
  set groups {}
  dict for {branch list} $members {
    set sum_x 0
    set sum_y 0
    foreach unit $list {
      incr sum_x [lindex $unit 0]
      incr sum_y [lindex $unit 1]
    }
    set count [llength $list]
    lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $list]
  }
  return $groups
}

# A group in strips 5 um high, the strips taken upward or downward and each strip
# swept in x, alternating, starting from the end nearer the previous flop.
proc order_group {group upward previous_x} {
  set strip [ord::microns_to_dbu 5.0]
  set rows {}
  foreach unit [lindex $group 2] {
    dict lappend rows [expr {[lindex $unit 1] / $strip}] $unit
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set x $previous_x
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {abs([lindex $row 0 0] - $x) > abs([lindex $row end 0] - $x)} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set x [lindex $row end 0]
  }
  return $order
}

# Serpentine order of the groups inside a vertical band: up the west half, down the
# east half, so both chain ends lie at the south edge with the scan pins.
proc serpentine {groups} {
  set groups [lsort -integer -index 0 $groups]
  set half [expr {[llength $groups] / 2}]
  set up [lsort -integer -index 1 [lrange $groups 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $groups $half end]]
  set order {}
  set x [expr {[llength $groups] ? [lindex $groups 0 0] : 0}]
  foreach group $up {
    lappend order {*}[order_group $group 1 $x]
    set x [lindex $order end 0]
  }
  foreach group $down {
    lappend order {*}[order_group $group 0 $x]
    set x [lindex $order end 0]
  }
  return $order
}

# Cut the groups, ordered by centroid x, into bands of equal flop counts. A group
# on a band edge is split by x.
proc bands {groups count} {
  set groups [lsort -integer -index 0 $groups]
  set total 0
  foreach group $groups {
    incr total [llength [lindex $group 2]]
  }
  set bands {}
  set band {}
  set filled 0
  set index 0
  foreach group $groups {
    set list [lsort -integer -index 0 [lindex $group 2]]
    while {[llength $list] > 0} {
      set size [expr {($index + 1) * $total / $count - $filled}]
      if {$index == $count - 1 || [llength $list] <= $size} {
        lappend band [lreplace $group 2 2 $list]
        incr filled [llength $list]
        set list {}
      } else {
        if {$size > 0} {
          lappend band [lreplace $group 2 2 [lrange $list 0 [expr {$size - 1}]]]
          incr filled $size
        }
        set list [lrange $list $size end]
      }
      if {$index < $count - 1 && $filled == ($index + 1) * $total / $count} {
        lappend bands $band
        set band {}
        incr index
      }
    }
  }
  lappend bands $band
  return $bands
}

# Timing-driven global placement can leave a scan port without a net, since its
# virtual repair removes the tie buffers on scan_out.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create [ord::get_db_block] "scan_port_$name"]
  }
  return [$bterm getNet]
}

# Connect one chain from scan_in[index] to scan_out[index].
proc stitch {index order} {
  set block [ord::get_db_block]

  # The flow buffered its input ports before the chains existed, so each scan input
  # gets its own buffer here, kept from repair. Run 27 left scan_in[15] wired straight
  # to its first flop.
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$input_buffer findITerm A] connect [port_net "scan_in\[$index\]"]
  set previous [odb::dbNet_create $block "scan_in_link_$index"]
  [$input_buffer findITerm Y] connect $previous
  set pin_box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  $input_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + [ord::microns_to_dbu 2.0]}]
  $input_buffer setPlacementStatus PLACED
  # global_connect passes over don't-touch cells, so the supply pins are joined here.
  foreach supply {VDD VSS} {
    [$input_buffer findITerm $supply] connect [$block findNet $supply]
  }
  $input_buffer setDoNotTouch 1
  set length 0
  foreach unit $order {
    foreach flop [lindex $unit 2] {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_link_[$flop getName]"]
      }
      set previous [$output getNet]
      incr length
    }
  }

  # The output port is driven by a buffer from a tie cell until now.
  set out_net [port_net "scan_out\[$index\]"]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  # After timing-driven global placement the tie cell may drive the port itself.
  if {$driver ne "NULL" && [$driver findITerm A] eq "NULL"} {
    odb::dbInst_destroy $driver
    set driver NULL
  }
  if {$driver eq "NULL"} {
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set driver [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$driver findITerm Y] connect $out_net
    set last [lindex [lindex $order end] 2 end]
    $driver setLocation {*}[lrange [location $last] 0 1]
    $driver setPlacementStatus PLACED
  }
  set input [$driver findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  $input connect $previous
  return $length
}

# Each chain ends on the core flop nearest its scan_out pin, so that the port path
# is short. Those flops leave their groups.
set core_units [dict get $units core]
set tails {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set best_distance 0
  for {set i 0} {$i < [llength $core_units]} {incr i} {
    set unit [lindex $core_units $i]
    set distance [expr {abs([lindex $unit 0] - $pin_x) + abs([lindex $unit 1] - $pin_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  lappend tails [lindex $core_units $best]
  set core_units [lreplace $core_units $best $best]
}

# Core chains by equal shares of vertical bands, west to east
set chain 0
foreach band [bands [branch_groups $core_units] $core_chains] {
  set order [serpentine $band]
  lappend order [lindex $tails $chain]
  set length [stitch $chain $order]
  utl::info FLW 912 "Scan chain $chain on clk: $length flops in [llength $band] branch groups."
  incr chain
}
set length [stitch $reg_chain [serpentine [branch_groups [dict get $units reg_clk]]]]
utl::info FLW 912 "Scan chain $reg_chain on reg_clk: $length flops."
