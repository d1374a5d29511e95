# Scan flop swap: every DFFHQN becomes its SDFH twin of the same drive and Vt

# scan_replace crashes on this platform, so the swap is done in odb. The chains are
# stitched later, so SI stays open and SE goes to scan_en.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach flop [$block getInsts] {
  set master [[$flop getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$flop getName]
  set group [$flop getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }

  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}

utl::info FLW 900 "Swapped $swapped flops for their scan twins."
