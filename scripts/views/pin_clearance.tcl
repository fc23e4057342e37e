# Pin clearance of one abstract

source [file join [file dirname [info script]] common.tcl]
set level [setting VIEWS_LEVEL]
set abstract [input [setting VIEWS_LEF]]

# Read the kit's layers, then the abstract alone
read_lef [input "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"]
read_lef $abstract
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { fail "$abstract defines no macro $level" }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Collect the obstructions by layer
set obstructions {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} { fail "$abstract has an obstruction without a layer" }
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![dict size $obstructions]} { fail "$abstract has no obstruction" }

# Measure each pin shape against its own layer's obstructions
# A shape closer than the layer's spacing, corner to corner included, counts.
set shapes {}
set close {}
set offenders {}
foreach pin [$master getMTerms] {
    foreach access [$pin getMPins] {
        foreach box [$access getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} { fail "pin [$pin getName] of $abstract has a shape without a layer" }
            set name [$layer getName]
            set spacing [$layer getSpacing]
            if {$spacing <= 0} { fail "the technology gives $name no minimum spacing" }
            dict incr shapes $name
            if {![dict exists $obstructions $name]} continue
            foreach rect [dict get $obstructions $name] {
                lassign $rect x0 y0 x1 y1
                set dx [expr {max(0, $x0 - [$box xMax], [$box xMin] - $x1)}]
                set dy [expr {max(0, $y0 - [$box yMax], [$box yMin] - $y1)}]
                if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
                    dict incr close $name
                    set gap [expr {sqrt($dx * $dx + $dy * $dy) / $dbu}]
                    lappend offenders [format "pin %s on %s at (%.3f %.3f): obstruction (%s) %s, %.3f um needed" \
                        [$pin getName] $name [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                        [join [lmap value $rect { expr {double($value) / $dbu} }] { }] \
                        [expr {$dx == 0 && $dy == 0 ? "touches or overlaps" : [format "is %.3f um away" $gap]}] \
                        [expr {double($spacing) / $dbu}]]
                    break
                }
            }
        }
    }
}
if {![dict size $shapes]} { fail "$abstract has no pin shape" }

# Report every layer
foreach name [lsort -unique [concat [dict keys $shapes] [dict keys $obstructions]]] {
    set count [expr {[dict exists $shapes $name] ? [dict get $shapes $name] : 0}]
    set rects [expr {[dict exists $obstructions $name] ? [llength [dict get $obstructions $name]] : 0}]
    set bad [expr {[dict exists $close $name] ? [dict get $close $name] : 0}]
    say [format "%s %-9s %4d pin shapes, %4d obstruction rectangles, %d pin shapes too close" $level $name $count $rects $bad]
}
foreach line [lrange $offenders 0 9] { say $line }
if {[llength $offenders]} {
    fail "[llength $offenders] pin shapes of $abstract lie in or closer than the layer's spacing to an obstruction of their own layer"
}
say "checked $abstract: every pin shape clears the obstructions of its own layer"
