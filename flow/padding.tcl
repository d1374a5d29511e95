# Placement padding for pin-dense cells

# In run 12's first routing iteration, M1 and M2 violations touched AO221 and
# OA222 cells about once per cell, and OA22, OA211, OAI22, AO32, AO21, OR3, OR4,
# AND3, AND4 and the scan flops 0.15 to 0.45 times per cell, against 0.03 to 0.06
# for buffers and two-input gates. Their pins crowd the M2 tracks when they abut,
# so each gets one free site on either side. Padding is not kept in the database,
# so every stage that legalizes sources this first.
set padded {}
foreach pattern {AO221* AO222* OA222* AO32* AO33* OA33* OA22x* OA211* OAI22x* AO21x* OR3x* OR4x* AND3x* AND4x* SDFH*} {
  foreach master [get_lib_cells -quiet */$pattern] {
    lappend padded [get_name $master]
  }
}
set padded [lsort -unique $padded]
set_placement_padding -masters $padded -left 1 -right 1
utl::info FLW 960 "Placement padding of one site on [llength $padded] pin-dense masters."
