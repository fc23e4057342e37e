# Turned history RAM
# The floorplan check must fail on this database: the history RAM stands in R90 instead of MX.

read_db build/flow/channelizer/placed.odb

# Turn the RAM
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *history*u_macro [$inst getName]]} {
        puts "turning [$inst getName] to R90"
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus $status
    }
}

write_db build/flow/channelizer/placed.odb
