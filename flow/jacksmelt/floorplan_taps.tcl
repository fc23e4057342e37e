# Supply taps

# Each rail enters at three taps on the north edge and three on the south, as
# pins as wide as a pad connection on the rail's outermost TopMetal2 strap,
# each over one of the rail's TopMetal1 straps: in the west column, the centre
# channel and the east margin
source $::env(FLOW_DIR)/common/floorplan_grid_widen.tcl
widen_straps TopMetal1 $::env(TOP_STRAP_DRAWN_WIDTH) $::env(TOP_UPRIGHT_WIDTH) 3.0

source $::env(FLOW_DIR)/jacksmelt/floorplan_cluster.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top [[ord::get_db_tech] findLayer TopMetal2]
set upright [[ord::get_db_tech] findLayer TopMetal1]
set cluster [cluster_geometry]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set cluster_right [expr {[dict get $cluster left] + 2 * [dict get $cluster width] + \
  [dict get $cluster channel_x]}]
set targets [list \
  [expr {($::env(KEEP_OUT) + [dict get $cluster left]) / 2.0}] \
  [dict get $cluster centre] \
  [expr {($cluster_right + $core_right) / 2.0}]]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # The rail's straps on both top layers
  set across {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        continue
      }
      if { [$sbox getTechLayer] eq $top } {
        lappend across $sbox
      } elseif { [$sbox getTechLayer] eq $upright } {
        lappend straps $sbox
      }
    }
  }
  set across [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $across]

  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  foreach edge [list [lindex $across 0] [lindex $across end]] {
    foreach target $targets {
      # The rail's upright strap nearest the target that reaches this edge strap
      set best ""
      foreach strap $straps {
        if { [$strap yMin] >= [$edge yMax] || [$strap yMax] <= [$edge yMin] } {
          continue
        }
        if { [$strap xMin] < [$edge xMin] || [$strap xMax] > [$edge xMax] } {
          continue
        }
        set distance [expr {abs(([$strap xMin] + [$strap xMax]) / 2.0 / $dbu - $target)}]
        if { $best eq "" || $distance < $best_distance } {
          set best $strap
          set best_distance $distance
        }
      }
      if { $best eq "" } {
        utl::error FLW 921 "No $net_name strap reaches the edge near x $target"
      }
      set centre [expr {([$best xMin] + [$best xMax]) / 2}]
      set half [expr {round($::env(TAP_WIDTH) * $dbu / 2.0)}]
      set centre [expr {max(min($centre, [$edge xMax] - $half), [$edge xMin] + $half)}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top [expr {$centre - $half}] [$edge yMin] [expr {$centre + $half}] \
        [$edge yMax]
      $pin setPlacementStatus FIRM
    }
  }
  puts "Taps: $net_name enters at [llength [$bterm getBPins]] TopMetal2 taps"
}

source $::env(FLOW_DIR)/common/floorplan_grid_check.tcl
