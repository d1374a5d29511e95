# Scan stitching by location: 15 chains on clk, chain 15 on reg_clk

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
  dict lappend units $domain [concat [location $inst] [list $members]]
}
if {[llength $paired] != [dict size $first_stages]} {
  utl::error FLW 911 "[dict size $first_stages] synchronizer first stages, [llength $paired] paired."
}

# Serpentine order inside a vertical band: up the west half, down the east half,
# so both chain ends lie at the south edge with the scan pins.
proc serpentine {band} {
  set band [lsort -integer -index 0 $band]
  set half [expr {[llength $band] / 2}]
  set up [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  return [concat $up $down]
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
  set previous [port_net "scan_in\[$index\]"]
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

# Core chains by equal shares of vertical bands, west to east
set core_units [lsort -integer -index 0 [dict get $units core]]
set total [llength $core_units]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set from [expr {$chain * $total / $core_chains}]
  set to [expr {($chain + 1) * $total / $core_chains - 1}]
  set length [stitch $chain [serpentine [lrange $core_units $from $to]]]
  utl::info FLW 912 "Scan chain $chain on clk: $length flops."
}
set length [stitch $reg_chain [serpentine [dict get $units reg_clk]]]
utl::info FLW 912 "Scan chain $reg_chain on reg_clk: $length flops."
