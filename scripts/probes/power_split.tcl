# Window power of a tree database split by cell class, classes taken by walking the clock
# network from its ports: FLOW_HOME=... ODB=4_cts.odb SAIF=idle.saif openroad -no_init -exit scripts/probes/power_split.tcl
# Optional: SPEF (else placement estimate), WHATIF=1 for the sizing trial on free BUFx12.
source [file join [file dirname [info script]] .. checks session.tcl]
read_corner TT
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
read_layout $::env(ODB) $spef
set block [ord::get_db_block]

# Walk one clock port. Every buffer or inverter on the way is a tree cell, named free until a
# clock gate is passed. klass: inst name -> class; serves: net -> {gates free_sinks gated_sinks}
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

set klass [dict create]
set stops [dict create]
set free_nets {}
proc walk {net gated domain} {
  global klass stops free_nets
  if {!$gated && $domain eq "clk"} { lappend free_nets $net }
  set gates 0
  set free_sinks 0
  set gated_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    set pin [[$iterm getMTerm] getName]
    if {[is_sink $inst $pin]} {
      if {![$master isBlock]} {
        dict set klass $name [expr {$gated ? "flop_gated" : "flop_free"}]
        if {$domain ne "clk"} { dict set klass $name flop_$domain }
      }
      if {$gated} { incr gated_sinks } else { incr free_sinks }
      continue
    }
    if {[string match ICG* [$master getName]] && $pin eq "CLK"} {
      dict set klass $name [expr {$gated ? "icg_nested" : "icg"}]
      set below 1
      set next_gated 1
      incr gates
    } elseif {[is_repeater $master]} {
      set balance [string match clock_balance_* $name]
      if {$gated} {
        set k [expr {$balance ? "balance_gated" : "tree_gated"}]
      } else {
        set k [expr {$balance ? "balance_free" : "tree_free"}]
      }
      dict set klass $name $k
      set below 0
      set next_gated $gated
    } else {
      # clock reaching a data or enable pin
      dict lappend stops "[$master getName]/$pin" $name
      continue
    }
    if {$domain ne "clk"} { dict set klass $name tree_$domain }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lassign [walk [$out getNet] $next_gated $domain] g f s
        incr gates $g
        incr free_sinks $f
        incr gated_sinks $s
        dict set ::serves $name [list $g $f $s]
      }
    }
  }
  return [list $gates $free_sinks $gated_sinks]
}
set serves [dict create]
set units [dict create]
foreach port {clk reg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} continue
  puts "WALK $port [walk [$bterm getNet] 0 $port]"
}
dict for {k v} $stops { puts "STOP $k [llength $v] [lrange $v 0 2]" }

# Activity
read_saif -scope power_top/bench/dut $::env(SAIF)
report_activity_annotation

proc report_split {tag} {
  global klass serves
  set sums [dict create]
  set counts [dict create]
  set masters [dict create]
  set serve_sums [dict create]
  foreach inst [get_cells *] {
    # The database escapes the brackets of flat names, STA does not
    set name [string map {\\ {}} [get_full_name $inst]]
    set ref [get_property $inst ref_name]
    if {[string match fake* $ref]} continue
    if {[dict exists $klass $name]} {
      set k [dict get $klass $name]
    } elseif {[string match hold* $name]} {
      set k hold
    } elseif {[string match ICG* $ref]} {
      set k icg_offtree
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $ref]} {
      set k flop_offtree
    } else {
      set k logic
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    dict incr counts $k
    foreach part {internal switching leakage total} {
      dict set sums $k $part [expr {([dict exists $sums $k $part] ? [dict get $sums $k $part] : 0) + [set $part]}]
    }
    if {[string match tree_* $k] || [string match balance_* $k] || [string match icg* $k]} {
      set key "$k [regsub {_ASAP7.*} $ref {}]"
      dict set masters $key n [expr {([dict exists $masters $key n] ? [dict get $masters $key n] : 0) + 1}]
      dict set masters $key p [expr {([dict exists $masters $key p] ? [dict get $masters $key p] : 0) + $total}]
    }
    if {$k eq "flop_free"} {
      regexp {^([^.]+)} $name -> unit
      dict set ::units $tag $unit n [expr {([dict exists $::units $tag $unit n] ? [dict get $::units $tag $unit n] : 0) + 1}]
      dict set ::units $tag $unit p [expr {([dict exists $::units $tag $unit p] ? [dict get $::units $tag $unit p] : 0) + $total}]
    }
    # what the free tree feeds: only gates, only free sinks, or both
    if {($k eq "tree_free" || $k eq "balance_free") && [dict exists $serves $name]} {
      lassign [dict get $serves $name] g f s
      set kind [expr {$g == 0 ? "free_sinks_only" : ($f == 0 ? "gates_only" : "both")}]
      dict set serve_sums $kind n [expr {([dict exists $serve_sums $kind n] ? [dict get $serve_sums $kind n] : 0) + 1}]
      dict set serve_sums $kind p [expr {([dict exists $serve_sums $kind p] ? [dict get $serve_sums $kind p] : 0) + $total}]
      # share of this cell by its leaf count, gates against free sinks
      if {$g + $f > 0} {
        dict set serve_sums share_gates p [expr {([dict exists $serve_sums share_gates p] ? [dict get $serve_sums share_gates p] : 0) + $total * $g / double($g + $f)}]
        dict set serve_sums share_free p [expr {([dict exists $serve_sums share_free p] ? [dict get $serve_sums share_free p] : 0) + $total * $f / double($g + $f)}]
      }
    }
  }
  set all 0
  dict for {k v} $sums { set all [expr {$all + [dict get $v total]}] }
  foreach k [lsort [dict keys $sums]] {
    set v [dict get $sums $k]
    puts [format "SPLIT %s %-14s %7d cells  int %.3f  sw %.3f  leak %.3f  total %.3f mW  %.1f%%" $tag $k [dict get $counts $k] \
      [expr {[dict get $v internal] * 1e3}] [expr {[dict get $v switching] * 1e3}] [expr {[dict get $v leakage] * 1e3}] \
      [expr {[dict get $v total] * 1e3}] [expr {100 * [dict get $v total] / $all}]]
  }
  puts [format "SPLIT %s %-14s %7s        total %.3f mW" $tag all "" [expr {$all * 1e3}]]
  foreach key [lsort [dict keys $masters]] {
    puts [format "MASTER %s %-28s %6d cells %.3f mW" $tag $key [dict get $masters $key n] [expr {[dict get $masters $key p] * 1e3}]]
  }
  if {[dict exists $::units $tag]} {
    dict for {unit v} [dict get $::units $tag] {
      puts [format "FREEFLOPS %s %-40s %5d flops %.3f mW" $tag $unit [dict get $v n] [expr {[dict get $v p] * 1e3}]]
    }
  }
  dict for {kind v} $serve_sums {
    puts [format "SERVES %s %-16s %6s cells %.3f mW" $tag $kind [expr {[dict exists $v n] ? [dict get $v n] : "-"}] [expr {[dict get $v p] * 1e3}]]
  }
}
report_split base

# Free-running clock nets: wire and pin load, and what the loads are
set wire 0
set pins 0
set loads [dict create]
foreach net $free_nets {
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} { puts "NOTE no STA net [$net getName]"; continue }
  set wire [expr {$wire + [$sta_net wire_capacitance [sta::cmd_scene] max]}]
  set pins [expr {$pins + [$sta_net pin_capacitance [sta::cmd_scene] max]}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set key "[regsub {_ASAP7.*} [[[$iterm getInst] getMaster] getName] {}]/[[$iterm getMTerm] getName]"
    dict incr loads $key
  }
}
puts [format "FREENETS %d nets  wire %.1f fF  pins %.1f fF" [llength $free_nets] [expr {$wire * 1e15}] [expr {$pins * 1e15}]]
dict for {key n} $loads { puts "FREELOAD $key $n" }

# Gates by the number of sinks behind them
set bins [dict create]
dict for {name k} $klass {
  if {![string match icg* $k] || ![dict exists $serves $name]} continue
  set s [lindex [dict get $serves $name] 2]
  set bin [expr {$s <= 4 ? "1-4" : ($s <= 16 ? "5-16" : ($s <= 64 ? "17-64" : ($s <= 256 ? "65-256" : "257+")))}]
  dict incr bins $bin
  if {[string match *_tile_* $name]} { dict incr bins "tile_copy $bin" }
}
dict for {bin n} $bins { puts "GATESINKS $bin $n" }

# Sizing trial: every free-running BUFx12 and BUFx16 of the tree swapped for smaller
# buffers, same activity. Slew and timing are not repaired, so this bounds the gain.
if {[info exists ::env(WHATIF)] && $::env(WHATIF) ne ""} {
  foreach size [list $::env(WHATIF)] {
    set swapped 0
    foreach inst [get_cells *] {
      set name [string map {\\ {}} [get_full_name $inst]]
      if {![dict exists $klass $name] || [dict get $klass $name] ne "tree_free"} continue
      set ref [get_property $inst ref_name]
      if {[regexp {^BUFx(12|16)f?_ASAP7_75t_(\w+)$} $ref -> x vt]} {
        set lib_cell [lindex [get_lib_cells */BUFx${size}_ASAP7_75t_$vt] 0]
        if {$lib_cell eq ""} { set lib_cell [lindex [get_lib_cells */BUFx${size}f_ASAP7_75t_$vt] 0] }
        replace_cell $inst $lib_cell
        incr swapped
      }
    }
    puts "WHATIF BUFx$size: $swapped free tree buffers swapped"
    read_saif -scope power_top/bench/dut $::env(SAIF)
    report_split x$size
  }
}
