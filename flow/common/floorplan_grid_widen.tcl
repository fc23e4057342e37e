# Wide supply straps

# Widen the drawn straps of one layer about their centres, inside the core.
# pdngen draws them narrow so that each via stack down to Metal1 keeps the
# cuts of a narrow strap, and so the Metal2 to Metal5 tracks that it blocks.
# A widened strap stops short of every other strap on the layer, of either
# rail, of blocks that obstruct the layer and of obstructions, so that no metal grows past
# the slit rule's width.
proc widen_straps {layer_name narrow wide gap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set core [$block getCoreArea]
  set narrow_dbu [expr {round($narrow * $dbu)}]
  set half [expr {round($wide * $dbu / 2.0)}]
  set gap_dbu [expr {round($gap * $dbu)}]

  # Shapes that a widened strap must clear
  set fixed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] eq $layer} {
        set box [$inst getBBox]
        lappend fixed [list {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        break
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend fixed [list {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} {
          continue
        }
        lappend fixed [list $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {[$sbox getDX] == $narrow_dbu && [$sbox getDY] > $narrow_dbu} {
          lappend straps [list $net_name $swire [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }

  set count [dict create VDD 0 VSS 0]
  foreach strap $straps {
    lassign $strap net_name swire x_min y_min x_max y_max
    set centre [expr {($x_min + $x_max) / 2}]
    set x1 [expr {max($centre - $half, [$core xMin])}]
    set x2 [expr {min($centre + $half, [$core xMax])}]
    foreach shape $fixed {
      lassign $shape other left bottom right top
      if {$top <= $y_min - $gap_dbu || $bottom >= $y_max + $gap_dbu} {
        continue
      }
      if {$other eq $net_name && $left <= $x_min && $right >= $x_max} {
        continue
      }
      if {$right <= $centre && $right + $gap_dbu > $x1} {
        set x1 [expr {$right + $gap_dbu}]
      } elseif {$left >= $centre && $left - $gap_dbu < $x2} {
        set x2 [expr {$left - $gap_dbu}]
      }
    }
    set x1 [expr {min($x1, $x_min)}]
    set x2 [expr {max($x2, $x_max)}]
    odb::dbSBox_create $swire $layer $x1 $y_min $x2 $y_max STRIPE
    lappend fixed [list $net_name $x1 $y_min $x2 $y_max]
    dict incr count $net_name

    # Pins on the layer widen with their straps
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $layer && [$box xMin] == $x_min && [$box xMax] == $x_max} {
            odb::dbBox_create $bpin $layer $x1 [$box yMin] $x2 [$box yMax]
          }
        }
      }
    }
  }
  dict for {net_name number} $count {
    puts "Grid: $number $net_name straps on $layer_name widened from $narrow um up to $wide um"
  }
}
