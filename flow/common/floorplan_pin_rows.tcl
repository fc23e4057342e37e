# Pin rows along an edge

# Bus name of a port, without its bit index
proc pin_bus { name } {
  regsub {\[[0-9]+\]$} $name {} bus
  return $bus
}

# Bit index of a port, 0 for a scalar
proc pin_bit { name } {
  if { [regexp {\[([0-9]+)\]$} $name -> bit] } {
    return $bit
  }
  return 0
}

# Whether a name matches one of the patterns
proc matches_any { patterns name } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Sort ports by bus name, then by bit
proc sort_pins { names } {
  set keyed {}
  foreach name $names {
    lappend keyed [list [pin_bus $name] [pin_bit $name] $name]
  }
  set sorted {}
  foreach item [lsort -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  return $sorted
}

# Place groups of pins along an edge on its routing tracks, from track first in
# steps of step tracks (negative runs west or south), gap tracks between groups
proc place_pin_row { edge groups first step gap layer } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  switch $edge {
    north { set fixed [expr {[$die yMax] / double($dbu)}] }
    south { set fixed [expr {[$die yMin] / double($dbu)}] }
    east { set fixed [expr {[$die xMax] / double($dbu)}] }
    west { set fixed [expr {[$die xMin] / double($dbu)}] }
  }
  set upright [expr {$edge in {north south}}]
  set pitch [expr {$upright ? 0.48 : 0.42}]
  set track $first
  foreach group $groups {
    foreach name $group {
      set along [format %.2f [expr {$track * $pitch}]]
      set location [expr {$upright ? [list $along $fixed] : [list $fixed $along]}]
      set size [expr {$upright ? {0.20 1.00} : {1.00 0.20}}]
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
        -force_to_die_boundary
      incr track $step
    }
    incr track [expr {$step > 0 ? $gap : -$gap}]
  }
  return $track
}

# Track nearest a coordinate along an edge
proc pin_track { edge coordinate } {
  set pitch [expr {$edge in {north south} ? 0.48 : 0.42}]
  return [expr {int(round($coordinate / $pitch))}]
}
