# A hand-off SDC read back in a fresh timer, with the netlist and one corner's Liberty alone

source [file dirname [info script]]/session.tcl

set file [open $::env(SDC)]
set text [read $file]
close $file
if {[regexp -line {^\s*(source|at_mean_arrival|mean_clock_arrival)\M.*$} $text line]} {
  error "$::env(SDC) is not plain SDC: $line"
}
if {![regexp -line {^current_design (\S+)$} $text -> design]} {
  error "$::env(SDC) names no design"
}

# The netlist must link without a black box
read_corner SS
set messages [capture [list read_verilog $::env(NETLIST)]]
append messages [capture [list link_design $design]]
if {[regexp -line {^.*(not found|black box).*$} $messages line]} {
  error "linking $::env(NETLIST): $line"
}

set messages [capture [list read_sdc $::env(SDC)]]
if {[regexp -line {^.*(not found|Warning|Error).*$} $messages line]} {
  error "reading $::env(SDC): $line"
}

# Written again, the file must come out as it went in, line order aside.
# Repeated lines count once: with the three corners loaded, write_sdc gives
# a derate on an SRAM once for each corner, as all three read one Liberty file.
write_sdc -no_timestamp $::env(ECHO)
set file [open $::env(ECHO)]
set echo [read $file]
close $file
set before [lsort -unique [lsearch -all -inline -not -regexp [split $text "\n"] {^#|^$}]]
set after [lsort -unique [lsearch -all -inline -not -regexp [split $echo "\n"] {^#|^$}]]
if {$before ne $after} {
  foreach line $before {
    if {$line ni $after} {
      error "$::env(SDC) changes when read and written again, first at: $line"
    }
  }
  error "$::env(SDC) changes when read and written again"
}
puts "sdc_check: $::env(SDC) read back standalone, [llength $before] lines, unchanged when written again"
