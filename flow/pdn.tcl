# Power grid: M1 and M2 rails, M5, M6 and M7 straps, M8 and M9 mesh

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The mesh comes down to the M6 straps through M7 straps. Stacks from M5 straight to
# M8 put an M6 landing every 5.4 um on the tracks under each M8 strap, which took about
# a sixth of M6's tracks out of long east-west routes in run 22's congested centre,
# while M7 is the least used layer there.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0

# M8 and M9 carry nothing else, so the mesh is as dense as the deck allows: 2 um straps,
# the widest it takes, 1 um apart. The statistics columns at the east edge need it, since
# no VDD bump lies east of them.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays on V6, V7 and V8 break the deck's cut spacing, so each
# connection gets a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps cross each macro, land on its M4 supply rails and stack straight up to
# every M8 strap above it. pdngen then leaves the core's M6 straps off the macros. Over the
# pre-filter row, four cut rows a stack leave M6 to the east-west traffic.
define_pdn_grid -name srams -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

# The statistics register files draw about 5 mW each in an 8 by 34 um outline, so their
# stacks keep every cut row
define_pdn_grid -name regfiles -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M8} -cut_pitch 0.078
