# Final report: resistance for the supply-only layers

# The platform gives M8 and M9 none, which stops the drop analysis (PSM-0021).
# The values are the extraction rules' sheet figures for those layers.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01

# Names of gate copies before the fix in pre_cts.tcl
# Those copies kept the backslashes of escaped brackets ("gate\_2\__u_icg"),
# which the SPEF reader stops on (STA-1670); the backslashes are dropped here.
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string first "\\_" $name] >= 0} {
    $object rename [string map {"\\_" "_"} $name]
    incr renamed
  }
}
puts "pre_final: $renamed instance and net names without backslashes"
