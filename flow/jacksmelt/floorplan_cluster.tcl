# Partition cluster geometry

# Lower-left corner and size of the 2x2 partition cluster, which stands in the
# south-east of the core. The channels are whole tracks wide and whole rows
# high, so that mirrored copies keep their pins on the tracks.
proc cluster_geometry { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $::env(PARTITION_MASTER)]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set channel_x [expr {floor($::env(PARTITION_CHANNEL) / 0.48) * 0.48}]
  set channel_y [expr {floor($::env(PARTITION_CHANNEL) / 3.78) * 3.78}]
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_bottom [expr {[$core yMin] / double($dbu)}]
  set right [expr {[$core xMax] / double($dbu) - $::env(PARTITION_EAST_GAP)}]
  set left [expr {$right - 2 * $width - $channel_x}]
  set left [expr {$core_left + floor(($left - $core_left) / 0.48) * 0.48}]
  set bottom [expr {$core_bottom + ceil($::env(PARTITION_SOUTH_GAP) / 3.78) * 3.78}]
  return [dict create left $left bottom $bottom width $width height $height \
    channel_x $channel_x channel_y $channel_y centre [expr {$left + $width + $channel_x / 2.0}]]
}
