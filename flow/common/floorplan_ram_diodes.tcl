# Antenna diodes at the hardened blocks

# The RAM abstract's antenna values cover only its own pin wire, and a driver
# that joins a long net only through a high metal leaves the lower metals
# unprotected while they are etched. One fixed diode goes in the nearest row
# beside each driven RAM input, so that it joins the net at the pin and the
# placer and router work round it. Clock pins get their tree's leaf buffer
# beside them; tie cells sit beside their pins.
set ::ram_diode_master sg13g2_antennanp
set ::ram_diode_property ram_pin

proc ram_diode_wanted { iterm } {
  set net [$iterm getNet]
  if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    return 0
  }
  if { [string match *_CLK [[$iterm getMTerm] getName]] } {
    return 0
  }
  foreach driver [$net getITerms] {
    if { [$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
  }
  return 1
}

# Free site nearest to x in a row, or "" where none lies within reach
proc ram_diode_site { row x width reach taken } {
  set site [[$row getSite] getWidth]
  lassign [$row getOrigin] origin y
  set box [$row getBBox]
  set first [expr {int(round(($x - $width / 2.0 - $origin) / double($site)))}]
  set last [expr {([$box xMax] - $origin - $width) / $site}]
  for { set step 0 } { $step * $site <= $reach } { incr step } {
    foreach index [list [expr {$first + $step}] [expr {$first - $step}]] {
      if { $index < 0 || $index > $last } {
        continue
      }
      set left [expr {$origin + $index * $site}]
      set free 1
      foreach span [dict get $taken $y] {
        lassign $span used_left used_right
        if { $left < $used_right && $left + $width > $used_left } {
          set free 0
          break
        }
      }
      if { $free } {
        return $left
      }
    }
  }
  return ""
}

proc place_ram_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster $::ram_diode_master]
  set width [$diode getWidth]
  set reach [expr {int(30 * $dbu)}]

  # Rows and what already stands in them
  set rows {}
  set taken [dict create]
  foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    lappend rows $row
    if { ![dict exists $taken $y] } {
      dict set taken $y {}
    }
  }
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    dict for { y spans } $taken {
      if { [$box yMin] <= $y && [$box yMax] > $y } {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  set count 0
  foreach inst [$block getInsts] {
    if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
      continue
    }
    set macro [$inst getBBox]
    set centre [expr {([$macro yMin] + [$macro yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      if { ![ram_diode_wanted $iterm] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      # Rows on the pin's side of the RAM, nearest first
      set side {}
      foreach row $rows {
        set box [$row getBBox]
        if { $y > $centre && [$box yMin] >= [$macro yMax] } {
          lappend side [list [expr {[$box yMin] - [$macro yMax]}] $row]
        } elseif { $y <= $centre && [$box yMax] <= [$macro yMin] } {
          lappend side [list [expr {[$macro yMin] - [$box yMax]}] $row]
        }
      }
      set placed 0
      foreach entry [lsort -integer -index 0 $side] {
        lassign $entry gap row
        if { $gap > 3 * $reach } {
          break
        }
        set left [ram_diode_site $row $x $width $reach $taken]
        if { $left eq "" } {
          continue
        }
        set row_y [lindex [$row getOrigin] 1]
        set cell [odb::dbInst_create $block $diode "ram_diode_$count"]
        $cell setOrient [$row getOrient]
        $cell setLocation $left $row_y
        $cell setPlacementStatus FIRM
        [$cell findITerm A] connect [$iterm getNet]
        odb::dbStringProperty_create $cell $::ram_diode_property \
          "[$inst getName]/[[$iterm getMTerm] getName]"
        dict lappend taken $row_y [list $left [expr {$left + $width}]]
        incr count
        set placed 1
        break
      }
      if { !$placed } {
        utl::error FLW 902 "No row beside [$inst getName]/[[$iterm getMTerm] getName] for its diode"
      }
    }
  }
  puts "RAM diodes: $count"
}

# Join each diode to the net at its RAM pin again
# Repair that buffers a RAM input leaves the diode on the net before the
# buffer. Returns the nets that gained or lost a diode.
proc follow_ram_diodes {} {
  set block [ord::get_db_block]
  set changed {}
  set moved 0
  foreach cell [$block getInsts] {
    if { [[$cell getMaster] getName] ne $::ram_diode_master } {
      continue
    }
    set property [odb::dbStringProperty_find $cell $::ram_diode_property]
    if { $property eq "NULL" } {
      continue
    }
    set pin [$property getValue]
    set slash [string last / $pin]
    set ram [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if { $ram eq "NULL" } {
      utl::error FLW 903 "RAM of diode [$cell getName] ($pin) not found"
    }
    set iterm [$ram findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    set term [$cell findITerm A]
    set old [$term getNet]
    if { $net eq "NULL" || $old eq $net } {
      continue
    }
    $term disconnect
    $term connect $net
    lappend changed $net
    if { $old ne "NULL" } {
      lappend changed $old
    }
    incr moved
  }
  puts "RAM diodes: $moved joined again to their RAM pin's net"
  return $changed
}

# Diodes beside the gates at the blocks' edges
# check_antennas reads neither a partition's wires and gates nor a RAM's wire
# behind its pin, so a gate that a block output drives, or a partition input,
# can exceed the limit in the GDS once its driver joins only through a higher
# metal. Each such gate input and each partition input gets a diode placed on
# it, to be legalized beside it. The property names the guarded pin, so that
# a later buffer in front of the pin moves the diode to the pin's new net.
set ::edge_diode_property edge_pin

proc edge_diode_targets {} {
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set ram [string match RM_IHPSG13_* [$master getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      if { [$iterm isInputSignal] } {
        # RAM inputs have fixed diodes from the floorplan
        if { !$ram && [ram_diode_wanted $iterm] } {
          lappend targets $iterm
        }
      } elseif { [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          set other [[$load getInst] getMaster]
          if { [$load isInputSignal] && ![$other isBlock] && [$other getName] ne $::ram_diode_master } {
            lappend targets $load
          }
        }
      }
    }
  }
  return $targets
}

# Returns the nets that gained a diode or lost one
proc place_edge_diodes {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $::ram_diode_master]
  set guards [dict create]
  foreach cell [$block getInsts] {
    if { [[$cell getMaster] getName] ne $::ram_diode_master } {
      continue
    }
    set property [odb::dbStringProperty_find $cell $::edge_diode_property]
    if { $property ne "NULL" } {
      dict set guards [$property getValue] $cell
    }
  }
  set changed {}
  set added 0
  set joined 0
  set index 0
  foreach target [edge_diode_targets] {
    set pin "[[$target getInst] getName]/[[$target getMTerm] getName]"
    set net [$target getNet]
    if { [dict exists $guards $pin] } {
      set term [[dict get $guards $pin] findITerm A]
      set old [$term getNet]
      if { $old ne $net } {
        if { $old ne "NULL" } {
          $term disconnect
          lappend changed $old
        }
        $term connect $net
        lappend changed $net
        incr joined
      }
      continue
    }
    while { [$block findInst "edge_diode_$index"] ne "NULL" } {
      incr index
    }
    lassign [$target getAvgXY] found x y
    set cell [odb::dbInst_create $block $diode "edge_diode_$index"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    odb::dbStringProperty_create $cell $::edge_diode_property $pin
    dict set guards $pin $cell
    lappend changed $net
    incr added
  }
  puts "Edge diodes: $added placed, $joined joined again to their pin's net"
  return [lsort -unique $changed]
}
