# Clock nets for the tree builder

# Name every net that clocks a register or a macro. The tree builder crashes
# (signal 11 in cloneClockGaters) when it walks the ring_clk tree through the
# ring interface's clock gate on its own, and builds it when the nets are listed.
# Move clock inverters to their registers first, as the flow does next, so
# that the nets named here still exist when the tree is built.
repair_clock_inverters

set clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] && ![$master isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isClocked] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "" || [llength [$net getITerms]] <= 2 } {
      continue
    }
    # Inverted branches belong to the tree of the net ahead of the inverter
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" && [string match *inv* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lappend clock_nets $net
  }
}
set clock_nets [lmap net [lsort -unique $clock_nets] { $net getName }]
puts "Clock nets: [llength $clock_nets]"

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -clk_nets $clock_nets]
