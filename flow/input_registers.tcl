# Link input registers at their west pins

# Global placement keeps the link registers in their strip but spreads them along
# it, up to 49 um from their pins. Each rec, org and side input therefore takes
# its first registers to the pin's row at the west side of the strip, and the
# port buffer and gates in front of them to the same row just east of it.
# Detailed placement legalizes them.

set block [ord::get_db_block]

# Pin, port buffer and gates up to the first registers, in signal order
proc input_cone {net depth} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm QN] ne "NULL"} {
      lappend cells $inst
    } elseif {$depth < 3 && ![$master isBlock]} {
      lappend cells $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend cells {*}[input_cone [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $cells
}

set cones {}
set strip NULL
foreach bterm [$block getBTerms] {
  if {![regexp {^(rec|org|side)_} [$bterm getName]] || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set cells [input_cone [$bterm getNet] 0]
  dict set cones $bterm $cells
  foreach cell $cells {
    if {$strip eq "NULL" && [$cell getGroup] ne "NULL"} {
      set strip [lindex [[[$cell getGroup] getRegion] getBoundaries] 0]
    }
  }
}
if {$strip eq "NULL"} {
  utl::error FLW 950 "The link input registers are in no placement region."
}

# Registers side by side from the west side of the strip, other cells from its east
# side outwards, because detailed placement keeps cells outside the strip's group
# out of it. A cell shared by two cones stays with the first.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved {}
dict for {bterm cells} $cones {
  set box [$bterm getBBox]
  set rows_up [expr {(([$box yMin] + [$box yMax]) / 2 - [$strip yMin]) / $row_height}]
  set y [expr {min([$strip yMin] + $rows_up * $row_height, [$strip yMax] - $row_height)}]
  set west [$strip xMin]
  set east [$strip xMax]
  foreach cell $cells {
    if {[dict exists $moved $cell] || [$cell isFixed]} continue
    set width [[$cell getMaster] getWidth]
    if {[$cell getGroup] eq "NULL"} {
      $cell setLocation $east $y
      set east [expr {$east + $width}]
    } else {
      $cell setLocation $west $y
      set west [expr {$west + $width}]
    }
    dict set moved $cell 1
  }
}
utl::info FLW 951 "Moved [dict size $moved] cells of [dict size $cones] link inputs to their pins."
