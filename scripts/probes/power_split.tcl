# Idle or workload power of a tree database split by kind of cell, from an activity file of
# scripts/checks/idle_power.sh: FLOW_HOME=... ODB=4_cts.odb SAIF=idle.saif openroad -no_init -exit THIS
source /work/main/scripts/checks/session.tcl
read_corner TT
read_layout $::env(ODB) ""
read_saif -scope power_top/bench/dut $::env(SAIF)
set sums {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set ref [get_property $inst ref_name]
  if {[string match fake* $ref]} continue
  if {[string match clock_balance_* $name]} { set k balance
  } elseif {[regexp {^(clkbuf|delaybuf|clkload).*_(clk|clk_regs|reg_clk|reg_clk_regs)$} $name]} { set k tree_free
  } elseif {[string match clkbuf_* $name] || [string match delaybuf_* $name] || [string match clkload* $name]} { set k tree_gated
  } elseif {[string match ICG* $ref]} { set k icg
  } elseif {[string match SDF* $ref] || [string match DFF* $ref]} { set k flop
  } elseif {[string match hold* $name]} { set k hold
  } else { set k logic }
  set p [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  dict incr counts $k
  if {[dict exists $sums $k]} { dict set sums $k [expr {[dict get $sums $k] + $p}] } else { dict set sums $k $p }
}
dict for {k v} $sums { puts [format "SPLIT %-8s %6d cells %.3f mW" $k [dict get $counts $k] [expr {$v * 1e3}]] }
