# Top power grid

source $::env(FLOW_DIR)/common/floorplan_supplies.tcl
source $::env(FLOW_DIR)/jacksmelt/floorplan_cluster.tcl
set cluster [cluster_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set pitch $::env(TOP_STRAP_PITCH)

# Cell rails under TopMetal1 upright
# The upright straps are drawn narrow and widened after pdngen. The pattern
# puts a VSS strap just clear of the cluster's east edge, which leaves a VDD
# and a VSS strap in the centre channel, and a VDD strap flanks the cluster's
# west edge, where the pattern's own falls on the partitions.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set drawn $::env(TOP_STRAP_DRAWN_WIDTH)
set cluster_right [expr {[dict get $cluster left] + 2 * [dict get $cluster width] + \
  [dict get $cluster channel_x]}]
set flank $::env(FLANK_GAP)
set upright_offset [expr {fmod($cluster_right + $flank + $drawn / 2.0 - $core_left, $pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $drawn -pitch $pitch \
  -offset $upright_offset -spacing [expr {$pitch / 2.0 - $drawn}]

# Single VDD straps at the west edge and in the east margin, drawn as one pair
# because pdngen places no strap within a pitch of the core's far edge, and
# one beside the cluster's west edge
set west_edge [expr {1.0 + $drawn / 2.0}]
set east_edge [expr {$core_right - $core_left - 1.0 - $drawn / 2.0}]
add_pdn_stripe -grid core -layer TopMetal1 -nets VDD -width $drawn -spacing 2.0 \
  -pitch [expr {$east_edge - $west_edge}] -number_of_straps 2 -offset $west_edge
add_pdn_stripe -grid core -layer TopMetal1 -nets VDD -width $drawn -spacing 2.0 \
  -pitch [expr {$drawn + 2.0}] -number_of_straps 1 \
  -offset [expr {[dict get $cluster left] - $flank - $drawn / 2.0 - $core_left}]

# Edge straps and bands on TopMetal2
# Each band is built of straps no wider than the slit rule allows. VSS's band
# lies outside at the south edge and VDD's outside at the north edge. The
# other rail's taps sit on a narrow strap at the core edge, whose current
# crosses under the outer band on that rail's TopMetal1 straps.
set band_strap $::env(BAND_STRAP_WIDTH)
set band_gap $::env(BAND_GAP)
set band_straps $::env(BAND_STRAPS)
set band_width [expr {$band_straps * $band_strap + ($band_straps - 1) * $band_gap}]
set band_spacing $::env(BAND_SPACING)
set edge $::env(EDGE_STRAP_WIDTH)
set south [expr {$core_bottom + $band_spacing / 2.0}]
set north [expr {$core_top - $band_spacing / 2.0}]
set south_edge [expr {$south + $edge / 2.0}]
set south_outer [expr {$south + $edge + $band_spacing + $band_strap / 2.0}]
set south_inner [expr {$south_outer + $band_width + $band_spacing}]
set north_edge [expr {$north - $edge / 2.0}]
set north_outer [expr {$north - $edge - $band_spacing - $band_strap / 2.0}]
set north_inner [expr {$north_outer - $band_width - $band_spacing}]
set step [expr {$band_strap + $band_gap}]

# pdngen places no strap within a pitch of the core's far edge, so each
# northern strap is drawn as the second of a pair whose first lies on a
# southern shape of the same rail.
proc edge_pair {net width lower upper} {
  add_pdn_stripe -grid core -layer TopMetal2 -nets $net -width $width -spacing 2.0 \
    -offset [expr {$lower - $::core_bottom}] -pitch [expr {$upper - $lower}] -number_of_straps 2
}
set ::core_bottom $core_bottom
for {set strap 0} {$strap < $band_straps} {incr strap} {
  set lower [expr {$strap * $step}]
  set upper [expr {($band_straps - 1 - $strap) * $step}]
  edge_pair VSS $band_strap [expr {$south_outer + $lower}] [expr {$north_inner - $upper}]
  edge_pair VDD $band_strap [expr {$south_inner + $lower}] [expr {$north_outer - $upper}]
}
edge_pair VDD $edge $south_edge $south_inner
edge_pair VSS $edge $south_outer $north_edge

# TopMetal2 across, between the bands
set across $::env(TOP_ACROSS_WIDTH)
set first [expr {$south_inner - $band_strap / 2.0 + $band_width + $band_spacing}]
set last [expr {$north_inner + $band_strap / 2.0 - $band_width - $band_spacing}]
set pairs [expr {int(floor(($last - $first - $pitch / 2.0 - $across) / $pitch)) + 1}]
add_pdn_stripe -grid core -layer TopMetal2 -width $across -pitch $pitch \
  -offset [expr {$first - $core_bottom + $across / 2.0}] -spacing [expr {$pitch / 2.0 - $across}] \
  -number_of_straps $pairs

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions, whose supply pins are their TopMetal1 straps
define_pdn_grid -name partitions -macro -cells $::env(PARTITION_MASTER) -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Metal5 straps across the SRAMs' upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
