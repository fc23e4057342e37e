# Abstract of one level

source [file join [file dirname [info script]] common.tcl]
set level [setting VIEWS_LEVEL]
set output [setting VIEWS_OUTPUT]

read_db [input [setting VIEWS_ODB]]
set block [ord::get_db_block]
if {[$block getName] ne $level} { fail "the database holds [$block getName], not $level" }
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Count the ports that the abstract must carry
set signals 0
set supplies {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        if {![llength [$port getBPins]]} { fail "supply port [$port getName] has no pin shape" }
        lappend supplies [$port getName]
    } else {
        incr signals
    }
}
if {![llength $supplies]} { fail "$level has no supply port with a pin" }
say "$level: $signals signal ports, supplies [join $supplies {, }]"

# Find keep-outs at the die's corners
set keep_outs {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set corner_x [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
    set corner_y [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
    if {$corner_x && $corner_y} {
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc overlaps {box keep_out} {
    lassign $keep_out x0 y0 x1 y1
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Check that each keep-out is empty
foreach keep_out $keep_outs {
    say "keep-out [lmap value $keep_out { expr {double($value) / $dbu} }] um"
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $keep_out]} { fail "instance [$inst getName] lies in the keep-out" }
    }
    foreach port [$block getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[overlaps $box $keep_out]} { fail "pin [$port getName] lies in the keep-out" }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[overlaps $box $keep_out]} { fail "a grid shape of [$net getName] lies in the keep-out" }
            }
        }
    }
}

# Write the abstract with obstructions over every used layer
write_abstract_lef -bloat_occupied_layers $output
input $output

# Open the keep-outs in the abstract
# The obstructions would otherwise cover them, and the parent places and
# routes there. An OVERLAP outline lets the parent place a block in them.
proc subtract {rect keep_out} {
    lassign $rect x0 y0 x1 y1
    lassign $keep_out a b c d
    if {$a >= $x1 || $c <= $x0 || $b >= $y1 || $d <= $y0} { return [list $rect] }
    set pieces {}
    if {$b > $y0} { lappend pieces [list $x0 $y0 $x1 $b] }
    if {$d < $y1} { lappend pieces [list $x0 $d $x1 $y1] }
    set low [expr {max($y0, $b)}]
    set high [expr {min($y1, $d)}]
    if {$a > $x0} { lappend pieces [list $x0 $low $a $high] }
    if {$c < $x1} { lappend pieces [list $c $low $x1 $high] }
    return $pieces
}

proc rect_line {rect} {
    set microns [lmap value $rect { format %.3f [expr {double($value) / $::dbu}] }]
    return "     RECT  [join [lmap value $microns { regsub {\.?0+$} $value {} }] { }] ;"
}

# Clear every pin shape of its own layer's obstruction
# write_abstract_lef covers the pins too, and a router that keeps out of an
# obstruction on the pin's layer cannot reach them. Each pin shape, supplies
# included, is opened with the layer's minimum spacing around it.
set clearances {}
set spacings {}
set pin_shapes {}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} { fail "pin [$port getName] has a shape without a layer" }
            set name [$layer getName]
            set spacing [$layer getSpacing]
            if {$spacing <= 0} { fail "the technology gives $name no minimum spacing" }
            dict set spacings $name $spacing
            dict incr pin_shapes $name
            dict lappend clearances $name [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
        }
    }
}

# Rewrite the obstructions
set handle [open $output]
set lines [split [read $handle] \n]
close $handle
set written {}
set in_obstructions 0
set layer ""
set cut 0
set pieces {}
foreach line $lines {
    if {[string match "  OBS*" $line]} { set in_obstructions 1 }
    if {$in_obstructions} { regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer }
    if {$in_obstructions && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        set rects [list [lmap value [list $x0 $y0 $x1 $y1] { expr {int(round($value * $dbu))} }]]
        foreach keep_out $keep_outs {
            set rects [concat {*}[lmap rect $rects { subtract $rect $keep_out }]]
        }
        if {[llength $rects] != 1} { incr cut }
        if {[dict exists $clearances $layer]} {
            foreach clearance [dict get $clearances $layer] {
                set rects [concat {*}[lmap rect $rects { subtract $rect $clearance }]]
            }
        }
        dict incr pieces $layer [llength $rects]
        foreach rect $rects { lappend written [rect_line $rect] }
        continue
    }
    if {$in_obstructions && $line eq "  END"} {
        if {[llength $keep_outs]} {
            set outline [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
            foreach keep_out $keep_outs {
                set outline [concat {*}[lmap rect $outline { subtract $rect $keep_out }]]
            }
            lappend written "    LAYER OVERLAP ;"
            foreach rect $outline { lappend written [rect_line $rect] }
        }
        set in_obstructions 0
    }
    lappend written $line
}
if {[llength $keep_outs] && !$cut} { fail "no obstruction of $output covers the keep-outs" }
set handle [open $output w]
puts -nonewline $handle [join $written \n]
close $handle
if {[llength $keep_outs]} { say "$cut obstructions cut around the keep-outs" }
dict for {name count} $pin_shapes {
    set spacing [format %.3f [expr {double([dict get $spacings $name]) / $dbu}]]
    if {![dict exists $pieces $name]} {
        say "$name: $count pin shapes, no obstruction on the layer"
        continue
    }
    say "$name: $count pin shapes cleared by $spacing um, obstruction now [dict get $pieces $name] rectangles"
}

# Read the abstract back
read_lef $output
set master [[ord::get_db] findMaster $level]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findMaster $level] ne "NULL"} { set master [$lib findMaster $level] }
}
if {$master eq "NULL"} { fail "$output defines no macro $level" }
set read_signals 0
set read_supplies 0
foreach pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} { incr read_supplies } else { incr read_signals }
}
if {$read_signals != $signals || $read_supplies != [llength $supplies]} {
    fail "$output has $read_signals signal and $read_supplies supply pins"
}
if {![llength [$master getObstructions]]} { fail "$output has no obstruction" }
say "wrote $output: $read_signals signal pins, $read_supplies supply pins, [llength [$master getObstructions]] obstructions"
