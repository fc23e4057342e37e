# Diodes at the partitions' edges

# The partition abstract carries no antenna values, so protect every net that
# crosses its edge: a diode beside each partition input, and one beside each
# gate input that a partition output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(PARTITION_DIODE)]
set count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(PARTITION_MASTER) } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set targets [list $iterm]
    } else {
      set targets {}
      foreach load [$net getITerms] {
        if { [$load getInst] ne $inst && [$load isInputSignal] } {
          lappend targets $load
        }
      }
    }
    foreach target $targets {
      lassign [$target getAvgXY] found x y
      set cell [odb::dbInst_create $block $diode "partition_diode_$count"]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr count
    }
  }
}
puts "Antennas: $count diodes at the partition edges"
global_connect
detailed_placement
