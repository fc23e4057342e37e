# Supply taps

# Each rail enters at three taps on the north edge and three on the south, in
# the west column, the centre channel and the east margin, each over one of
# the rail's TopMetal1 straps. At each edge one rail's band lies outside and
# the other rail's narrow edge strap runs between that band and the core
# edge. Every tap runs on TopMetal2 to the die edge, so that a pad ring
# reaches it with nothing of the other rail in the way: the outer rail's taps
# pass through gaps cut in the edge strap, and the inner rail's taps sit on
# the edge strap beside those gaps.
source $::env(FLOW_DIR)/common/floorplan_grid_widen.tcl
widen_straps TopMetal1 $::env(TOP_STRAP_DRAWN_WIDTH) $::env(TOP_UPRIGHT_WIDTH) 3.0

source $::env(FLOW_DIR)/jacksmelt/floorplan_cluster.tcl
global die dbu fingers finger_gap finger_width tap_width spacing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top [[ord::get_db_tech] findLayer TopMetal2]
set upright [[ord::get_db_tech] findLayer TopMetal1]
set cluster [cluster_geometry]
set die [$block getDieArea]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set cluster_right [expr {[dict get $cluster left] + 2 * [dict get $cluster width] + \
  [dict get $cluster channel_x]}]
set targets [list \
  [expr {($::env(KEEP_OUT) + [dict get $cluster left]) / 2.0}] \
  [dict get $cluster centre] \
  [expr {($cluster_right + $core_right) / 2.0}]]

# Fingers of each tap
# A tap merged with its strap into one plate would need slits, so each tap is
# drawn as fingers no wider than the slit rule allows, each a pin of its own.
set fingers $::env(TAP_FINGERS)
set finger_gap [expr {round($::env(TAP_FINGER_GAP) * $dbu)}]
set tap_width [expr {round($::env(TAP_WIDTH) * $dbu)}]
set finger_width [expr {($tap_width - ($fingers - 1) * $finger_gap) / $fingers}]
set spacing [expr {round($::env(TAP_SPACING) * $dbu)}]

# Straps of each rail on both top layers
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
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
  dict set edge_straps $net_name south [lindex $across 0]
  dict set edge_straps $net_name north [lindex $across end]
  dict set upright_straps $net_name $straps

  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  dict set tap_wires $net_name [odb::dbSWire_create $net ROUTED]
}

# Tap centre over the rail's upright strap nearest the target
# Straps whose tap would come closer than a tap width and the spacing to a
# tap already placed at this edge are passed over.
proc tap_centre {straps edge target placed} {
  set best ""
  foreach strap $straps {
    if { [$strap yMin] >= [$edge yMax] || [$strap yMax] <= [$edge yMin] } {
      continue
    }
    if { [$strap xMin] < [$edge xMin] || [$strap xMax] > [$edge xMax] } {
      continue
    }
    set centre [expr {([$strap xMin] + [$strap xMax]) / 2}]
    set centre [expr {max(min($centre, [$edge xMax] - $::tap_width / 2), \
      [$edge xMin] + $::tap_width / 2)}]
    set clear 1
    foreach other $placed {
      if { abs($centre - $other) < $::tap_width + 2 * $::spacing } {
        set clear 0
      }
    }
    if { !$clear } {
      continue
    }
    set distance [expr {abs($centre / double($::dbu) - $target)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $centre
      set best_distance $distance
    }
  }
  return $best
}

# Fingers from the die edge across the strap that the tap lands on
proc tap_fingers {net_name bterm wire edge centre side} {
  set layer [$edge getTechLayer]
  if { $side eq "south" } {
    set low [$::die yMin]
    set high [$edge yMax]
  } else {
    set low [$edge yMin]
    set high [$::die yMax]
  }
  set left [expr {$centre - $::tap_width / 2}]
  for {set finger 0} {$finger < $::fingers} {incr finger} {
    set x0 [expr {$left + $finger * ($::finger_width + $::finger_gap)}]
    set x1 [expr {$x0 + $::finger_width}]
    odb::dbSBox_create $wire $layer $x0 $low $x1 $high STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x0 $low $x1 $high
    $pin setPlacementStatus FIRM
  }
}

foreach side {south north} {
  set rails [lsort -command [list apply {{side edges a b} {
    set first [dict get $edges $a $side]
    set second [dict get $edges $b $side]
    if { $side eq "south" } {
      return [expr {[$second yMin] - [$first yMin]}]
    }
    return [expr {[$first yMax] - [$second yMax]}]
  }} $side $edge_straps] {VDD VSS}]
  lassign $rails outer inner

  # Outer rail's taps, through the inner rail's edge strap
  set gaps {}
  set band [dict get $edge_straps $outer $side]
  set bterm [$block findBTerm $outer]
  foreach target $targets {
    set centre [tap_centre [dict get $upright_straps $outer] $band $target {}]
    if { $centre eq "" } {
      utl::error FLW 921 "No $outer strap reaches the $side band near x $target"
    }
    tap_fingers $outer $bterm [dict get $tap_wires $outer] $band $centre $side
    lappend gaps $centre
  }

  # Inner rail's taps on its edge strap, clear of the gaps
  set edge [dict get $edge_straps $inner $side]
  set bterm [$block findBTerm $inner]
  set inner_taps {}
  foreach target $targets {
    set centre [tap_centre [dict get $upright_straps $inner] $edge $target $gaps]
    if { $centre eq "" } {
      utl::error FLW 922 "No $inner strap on the $side edge near x $target clears the $outer taps"
    }
    tap_fingers $inner $bterm [dict get $tap_wires $inner] $edge $centre $side
    lappend inner_taps $centre
  }

  # Gaps in the edge strap
  # The edge strap's own vias in a gap go with it. A segment left with
  # neither a tap nor a via down to TopMetal1 would float, so it is removed.
  set wire [$edge getSWire]
  set low [$edge yMin]
  set high [$edge yMax]
  set cuts {}
  foreach centre [lsort -integer $gaps] {
    lappend cuts [expr {$centre - $tap_width / 2 - $spacing}] \
      [expr {$centre + $tap_width / 2 + $spacing}]
  }
  set bounds [concat [list [$edge xMin]] $cuts [list [$edge xMax]]]
  set net [$block findNet $inner]
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] || [$sbox yMin] >= $high || [$sbox yMax] <= $low } {
        continue
      }
      set via [$sbox getBlockVia]
      if { $via eq "NULL" } {
        set via [$sbox getTechVia]
      }
      if { [[$via getTopLayer] getName] eq "TopMetal2" } {
        lappend vias $sbox
      }
    }
  }
  set kept_vias {}
  foreach via $vias {
    set inside 0
    foreach {cut_low cut_high} $cuts {
      if { [$via xMin] < $cut_high && [$via xMax] > $cut_low } {
        set inside 1
      }
    }
    if { $inside } {
      odb::dbSBox_destroy $via
    } else {
      lappend kept_vias [list [$via xMin] [$via xMax]]
    }
  }
  odb::dbSBox_destroy $edge
  set segments 0
  set dropped 0
  foreach {x0 x1} $bounds {
    if { $x1 <= $x0 } {
      continue
    }
    set held 0
    foreach centre $inner_taps {
      if { $centre > $x0 && $centre < $x1 } {
        set held 1
      }
    }
    foreach via $kept_vias {
      if { [lindex $via 0] >= $x0 && [lindex $via 1] <= $x1 } {
        set held 1
      }
    }
    if { $held } {
      odb::dbSBox_create $wire $top $x0 $low $x1 $high STRIPE
      incr segments
    } else {
      incr dropped
    }
  }
  puts "Taps: $side edge, $outer through [llength $gaps] gaps in the $inner edge strap,\
    $segments segments kept, $dropped without a tap or a via left out"
}

foreach net_name {VDD VSS} {
  puts "Taps: $net_name enters at [llength [[$block findBTerm $net_name] getBPins]] TopMetal2 fingers"
}

source $::env(FLOW_DIR)/common/floorplan_grid_check.tcl
