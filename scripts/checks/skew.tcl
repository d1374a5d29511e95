# Global skew of the core clock over every flop and SRAM clock pin, one corner a session

source [file dirname [info script]]/session.tcl

set corner $::env(CORNER)
read_corner $corner
read_layout $::env(ODB) $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Skew is the spread of one analysis, so the SDC's OCV derates are set back to 1.
# Sign-off applies them to the timing checks themselves.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Arrivals for the whole graph first. After read_spef, get_property alone
# finds no timing graph and crashes in pinVertices.
report_worst_slack -max

set sinks [dict get [clock_network clk] sinks]
set earliest ""
set latest ""
set srams 0
foreach name $sinks {
  set pin [sta_pin $name]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "ERROR no clock arrival at $name"
    exit 1
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $name]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $name]
  }
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    incr srams
  }
}

set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "sinks %d (SRAM clock pins %d)" [llength $sinks] $srams]
puts [format "earliest %.1f ps at %s" {*}$earliest]
puts [format "latest %.1f ps at %s" {*}$latest]
puts [format "SKEW %s %.1f" $corner $skew]
