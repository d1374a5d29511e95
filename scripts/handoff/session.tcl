# Shared setup of the hand-off sessions

# One corner's Liberty, the files that sign-off reads: the kit's cells in the
# three flavours and the SRAMs' single typical view. Extra arguments go to
# read_liberty (-corner). The names are spelled out as sign-off spells them,
# because SIMPLE_RVT_FF_nldm_211120 links to a 250407 file that a glob would
# read a second time.
proc read_corner {corner args} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {RVT LVT SLVT} {
    foreach file [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                    OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
                    SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
      read_liberty {*}$args $lib_dir/asap7sc7p5t_$file
    }
  }
  read_liberty {*}$args $lib_dir/fakeram_256x128.lib
  read_liberty {*}$args $lib_dir/fakeregfile_128x64.lib
}

# Runs a script at global level and returns what it printed. Unlike
# with_output_to_variable, which catches errors and drops them, it passes an
# error on.
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} result options]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    return -options $options $result
  }
  return $output
}

# Fails unless every driver of a net with loads has its parasitics. Drivers
# that drive no net (unused outputs) are left out.
proc check_annotation {} {
  set report [capture { report_parasitic_annotation -report_unannotated }]
  if {![regexp {Found \d+ unannotated drivers} $report]} {
    error "no annotation report: $report"
  }
  set missing {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # a port's net carries the port's name in this flat netlist
      get_ports $name
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net in {"" NULL}} {
      continue
    }
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    error "no parasitics on [llength $missing] loaded nets, first at [lindex $missing 0]"
  }
  puts "parasitics: every loaded net annotated"
}

# A committed SDC read as sign-off reads it on the final layout: tree built,
# clocks propagated. FLOW_FREE_TEST_PORTS frees the test ports for the flow
# alone, so it is cleared and the functional mode keeps its case analysis.
proc read_constraints {sdc} {
  unset -nocomplain ::env(FLOW_FREE_TEST_PORTS)
  set ::clock_tree_built 1
  set messages [capture [list source $sdc]]
  if {[regexp -line {^\[WARNING STA-\d+\] .* not found\.$} $messages missing]} {
    error "$sdc names an object that the design lacks: $missing"
  }
  set_propagated_clock [all_clocks]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# The file's first line names the script that wrote it
proc mark_generated {path line} {
  exec sed -i "1i $line" $path
}
