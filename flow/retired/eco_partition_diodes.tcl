# Partition edge diodes in the ECO, retired

# Part of the top's second ECO pass up to release 1.3.2 (commit 78dfb9b),
# sourced there after the pass's edits; outside the flow now. Each partition
# edge net with no diode at all gets one beside each partition input and each
# gate that a partition output drives.
proc eco_partition_diodes { } {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $::env(PARTITION_DIODE)]
  set count 0
  set index 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $::env(PARTITION_MASTER) } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set protected 0
      foreach other [$net getITerms] {
        if { [[[$other getInst] getMaster] getName] eq $::env(PARTITION_DIODE) } {
          set protected 1
        }
      }
      if { $protected } {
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
        while { [$block findInst "eco_partition_diode_$index"] ne "NULL" } {
          incr index
        }
        lassign [$target getAvgXY] found x y
        set cell [odb::dbInst_create $block $diode "eco_partition_diode_$index"]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        puts [format "ECO: diode eco_partition_diode_%d on %s at %s/%s" $index [$net getName] \
          [[$target getInst] getName] [[$target getMTerm] getName]]
        incr count
      }
    }
  }
  puts "ECO: $count diodes on partition edge nets without one"
}
eco_partition_diodes
