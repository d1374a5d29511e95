# A timing model read back in a fresh timer, its pins against the LEF abstract's

set file [open $::env(LIBERTY)]
set text [read $file]
close $file
if {![regexp {\n\s*cell\s*\("?([^")]+)"?\)} $text -> design]} {
  error "$::env(LIBERTY) has no cell"
}

read_liberty $::env(LIBERTY)
set pins [lmap pin [get_lib_pins -of_objects [get_lib_cells */$design]] {get_name $pin}]

set file [open $::env(LEF)]
set lef_pins [regexp -all -inline -line {^\s*PIN\s+(\S+)} [read $file]]
close $file
set lef_pins [lmap {line name} $lef_pins {set name}]
if {[llength $lef_pins] == 0} {
  error "$::env(LEF) has no pin"
}

foreach pin $lef_pins {
  if {$pin ni $pins} {
    error "the model has no pin $pin, which the abstract has"
  }
}
foreach pin $pins {
  if {$pin in $lef_pins} {
    continue
  }
  set bus 0
  foreach lef_pin $lef_pins {
    if {[string first "$pin\[" $lef_pin] == 0} {
      set bus 1
      break
    }
  }
  if {!$bus} {
    error "the model has a pin $pin, which the abstract lacks"
  }
}

set arcs {}
foreach kind {setup_rising hold_rising rising_edge setup_falling hold_falling falling_edge} {
  set count [regexp -all "timing_type\\s*:\\s*$kind\\M" $text]
  if {$count > 0} {
    lappend arcs "$kind $count"
  }
}
if {[llength $arcs] == 0} {
  error "$::env(LIBERTY) has no setup, hold or clock-to-output arc"
}
puts "liberty_check: $design, the abstract's [llength $lef_pins] pins, arcs [join $arcs {, }]"
