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

# The routing guides and the routers' marker categories are kept in the routed
# database but nothing after routing reads them. They take 70 MB of the 428 MB
# database of run 22; the sign-off command sizes each of its OpenROAD runs by
# the database's size and runs them side by side only while the estimates fit
# the machine's memory, so the smaller database lets two run at once. The
# detailed router's markers stay in reports/5_route_drc.rpt.
set guides 0
foreach net [$block getNets] {
  incr guides [llength [$net getGuides]]
  $net clearGuides
}
set categories 0
foreach category [$block getMarkerCategories] {
  odb::dbMarkerCategory_destroy $category
  incr categories
}
puts "pre_final: $guides routing guides and $categories marker categories removed"
