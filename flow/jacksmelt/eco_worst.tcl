# Last endpoints of run rel2 at sign-off

# The repairs above work in the flow's merged constraints, which read the fold
# RAM write paths up to 0.4 ns better and the scan input holds up to 0.1 ns
# better than the func and shift modes at sign-off. Each change below was
# judged on rel2's sign-off netlist and parasitics, one mode and one corner a
# session (probe eco-top-7): func setup -0.124 ns to +0.080 ns, hold at the
# fast corner -0.007 ns to +0.055 ns in every mode.
proc eco_worst_instance { name master } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "ECO: no instance $name in this layout"
  }
  if { [[$inst getMaster] getName] ne $master } {
    error "ECO: $name is [[$inst getMaster] getName], not $master"
  }
  return $inst
}
proc eco_worst_resize { name from to } {
  set inst [eco_worst_instance $name $from]
  replace_cell [get_cells [$inst getName]] $to
  puts "ECO: $name $from -> $to"
}

# Fold RAM 2's write data fanout
# A drive-1 buffer drove 131 fF to five write data cones with 0.83 ns of slew.
eco_worst_resize place17629 sg13g2_buf_1 sg13g2_buf_4

# Hold delays on the fold RAM write paths
# Each endpoint keeps at least 0.157 ns of hold at the fast corner.
foreach name {hold27280 hold27239 hold27278 hold27264 hold27290 hold27294 hold27185 hold27021} {
  eco_worst_resize $name sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1
}

# Gate sizes on the paths within 0.12 ns of missing setup
# The resizer's choices in the func mode at the slow corner, sizes only, so
# that every other wire keeps its parasitics; the hold delays it shortened
# kept their hold at the fast corner in every mode.
foreach {name from to} {
  _36757_ sg13g2_inv_1 sg13g2_inv_2
  _37341_ sg13g2_nand2_1 sg13g2_nand2_2
  _37371_ sg13g2_nand2_1 sg13g2_nand2_2
  _37672_ sg13g2_nor2_1 sg13g2_nor2_2
  _38164_ sg13g2_inv_1 sg13g2_inv_2
  _38315_ sg13g2_nand2_1 sg13g2_nand2_2
  rebuffer25169 sg13g2_buf_1 sg13g2_buf_2
  place17717 sg13g2_buf_4 sg13g2_buf_8
  _41698_ sg13g2_inv_1 sg13g2_inv_2
  _41715_ sg13g2_inv_4 sg13g2_inv_8
  place17626 sg13g2_buf_8 sg13g2_buf_16
  place17591 sg13g2_buf_2 sg13g2_buf_8
  place17593 sg13g2_buf_8 sg13g2_buf_16
  place17556 sg13g2_buf_1 sg13g2_buf_2
  place17491 sg13g2_buf_1 sg13g2_buf_2
  place17487 sg13g2_buf_4 sg13g2_buf_8
  place17484 sg13g2_buf_2 sg13g2_buf_4
  place17482 sg13g2_buf_4 sg13g2_buf_8
  _44618_ sg13g2_inv_1 sg13g2_inv_2
  _47312_ sg13g2_nand2_1 sg13g2_nand2_2
  fanout22252 sg13g2_buf_1 sg13g2_buf_2
  _47351_ sg13g2_a21oi_1 sg13g2_a21oi_2
  place21118 sg13g2_buf_1 sg13g2_buf_2
  place19883 sg13g2_buf_2 sg13g2_buf_4
  place19506 sg13g2_buf_1 sg13g2_buf_2
  _54972_ sg13g2_and2_1 sg13g2_and2_2
  place19243 sg13g2_buf_4 sg13g2_buf_8
  _56534_ sg13g2_nand2_1 sg13g2_nand2_2
  _56536_ sg13g2_a21oi_1 sg13g2_a21oi_2
  {u_fold_engine.g_ram\[0\].u_fold_ram.read_data\[32\]$_DFF_P_} sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  {u_fold_engine.g_ram\[0\].u_fold_ram.read_data\[33\]$_DFF_P_} sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  {u_fold_engine.product_re\[3\]\[0\]$_DFFE_PP_} sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  {u_fold_engine.product_re\[3\]\[1\]$_DFFE_PP_} sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  {u_solver.folded\[239\]$_DFFE_PN0P_} sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  hold27020 sg13g2_dlygate4sd3_1 sg13g2_buf_1
  hold27029 sg13g2_dlygate4sd3_1 sg13g2_buf_1
  hold27066 sg13g2_dlygate4sd3_1 sg13g2_buf_1
  hold27093 sg13g2_dlygate4sd3_1 sg13g2_buf_1
  hold27097 sg13g2_dlygate4sd3_1 sg13g2_buf_1
  hold27145 sg13g2_dlygate4sd3_1 sg13g2_buf_1
  hold27229 sg13g2_buf_1 sg13g2_buf_8
  hold27282 sg13g2_dlygate4sd3_1 sg13g2_buf_1
  hold27467 sg13g2_dlygate4sd3_1 sg13g2_buf_1
} {
  eco_worst_resize $name $from $to
}

# Earlier launch of product_re[2][1]
# Its own trim chain held it 0.32 ns after fold RAM 2's write data registers;
# the shorter delay cell moves it 0.38 ns earlier.
eco_worst_resize skew_delay_104223685 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1

# Scan input hold within 0.06 ns at the fast corner
# Neighbours in a chain on leaves up to 0.45 ns apart; a delay cell at each
# scan input, where shift setup has more than 4 ns to spare.
foreach name {
  {u_fold_engine.product_first\[0\]\[15\]$_DFF_P_}
  {u_fold_engine.product_second\[0\]\[14\]$_DFF_P_}
  {u_fold_engine.product_second\[0\]\[11\]$_DFF_P_}
  {u_solver.sum_im\[23\]$_DFFE_PN0P_}
  {u_solver.folded\[147\]$_DFFE_PN0P_}
  {u_fold_engine.g_ram\[1\].u_fold_ram.read_data\[29\]$_DFF_P_}
  {u_fold_engine.g_ram\[3\].u_fold_ram.write_data_q\[2\]$_DFF_P_}
  {u_fold_engine.g_ram\[2\].u_fold_ram.write_data_q\[51\]$_SDFF_PN0_}
  {u_solver.offset\[42\]$_DFFE_PN0P_}
  {u_solver.model\[9\]$_DFFE_PN0P_}
  {u_solver.sum_im\[49\]$_DFFE_PN0P_}
  {u_fold_engine.g_ram\[1\].u_fold_ram.read_data\[31\]$_DFF_P_}
  {u_fold_engine.g_ram\[3\].u_fold_ram.write_data_q\[48\]$_DFF_P_}
  {u_solver.model\[42\]$_DFFE_PN0P_}
  {u_solver.u_cordic.z\[12\]$_DFFE_PN0P_}
  {u_fold_engine.g_ram\[3\].u_fold_ram.read_data\[10\]$_DFF_P_}
  {u_fold_engine.product_re\[2\]\[7\]$_DFFE_PP_}
} {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "ECO: no instance $name in this layout"
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins "[$inst getName]/SCD"] \
    -buffer_name eco_scan_input_hold
  puts "ECO: sg13g2_dlygate4sd1_1 before $name/SCD"
}

# Lane clock branch east of the channels' junction
# The lane registers' branch buffer stood west of the junction, whose
# horizontal tracks are full, so its wire ran 3.75 mm round u_chan0 (probe
# detour-1). It moves beside the seventh-level node east of the junction and
# takes its clock from there; its wire then runs down the centre channel.
proc eco_lane_net_unroute { net } {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set block [ord::get_db_block]
set lane_branch [eco_worst_instance clkbuf_7_86_0_core_clk_regs sg13g2_buf_16]
set lane_source [eco_worst_instance clkbuf_7_77_0_core_clk_regs sg13g2_buf_16]
set lane_wire [eco_worst_instance wire22598 sg13g2_buf_16]
set old_input [[$lane_branch findITerm A] getNet]
set new_input [[$lane_source findITerm X] getNet]
set branch_net [[$lane_branch findITerm X] getNet]
if { [llength [$branch_net getITerms]] != 2 } {
  error "ECO: [$branch_net getName] drives more than the lane repair buffer"
}
foreach net [list $old_input $new_input $branch_net] {
  eco_lane_net_unroute $net
}
[$lane_branch findITerm A] disconnect
[$lane_branch findITerm A] connect $new_input
lassign [$lane_source getLocation] x y
$lane_branch setLocation $x [expr { $y - 40000 }]
puts "ECO: [$lane_branch getName] from [$old_input getName] to [$new_input getName]"

# Lane branch length after routing
# Down the centre channel the branch's two nets take about 1.1 mm; round
# u_chan0 they took 3.75 mm. A longer route stops the ECO.
proc eco_routed_lane_branch { } {
  set limit 1400.0
  set block [ord::get_db_block]
  set names {}
  foreach name {clkbuf_7_86_0_core_clk_regs wire22598} {
    lappend names [[[[$block findInst $name] findITerm X] getNet] getName]
  }
  set file $::env(REPORTS_DIR)/eco_lane_branch.csv
  report_wire_length -net $names -detailed_route -file $file
  set total 0.0
  set found 0
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^drt: (\S+) ([0-9.]+) } $line -> name length] && $name in $names } {
      set total [expr { $total + $length }]
      incr found
    }
  }
  close $stream
  if { $found != [llength $names] } {
    error "ECO: routed lengths of $found of the [llength $names] lane branch nets"
  }
  puts [format "ECO: lane branch routed over %.1f um (%s), limit %.0f um" $total $names $limit]
  if { $total > $limit } {
    error "ECO: the lane branch runs [format %.1f $total] um, more than $limit um"
  }
}

# Hold after the earlier lane clock
# Judged with the moved branch's wire taken as ideal, at the fast corner: up
# to 0.263 ns short at 24 endpoints, each given delay cells for 0.06 ns of
# margin (drive-1 delay cells of about 0.09 and 0.235 ns there).
foreach {name pin cells} {
  {u_adc_capture.lane_pipe\[0\]\[46\]$_DFF_P_} D {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}
  {u_adc_capture.lane_pipe\[0\]\[38\]$_DFF_P_} SCD {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
  {u_adc_capture.lane_pipe\[3\]\[36\]$_DFF_P_} D {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
  {u_chan0} adc_sample[6] {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}
  {u_adc_capture.lane_pipe\[0\]\[7\]$_DFF_P_} D {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
  {u_chan0} adc_sample[4] {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}
  {u_chan0} adc_sample[5] {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}
  {u_adc_capture.lane_pipe\[0\]\[50\]$_DFF_P_} SCD {sg13g2_dlygate4sd3_1}
  {u_adc_capture.lane_pipe\[3\]\[43\]$_DFF_P_} D {sg13g2_dlygate4sd3_1}
  {u_adc_capture.lane_pipe\[3\]\[45\]$_DFF_P_} D {sg13g2_dlygate4sd3_1}
  {u_adc_capture.lane_pipe\[3\]\[50\]$_DFF_P_} SCD {sg13g2_dlygate4sd3_1}
  {u_adc_capture.lane_pipe\[0\]\[8\]$_DFF_P_} SCD {sg13g2_dlygate4sd3_1}
  {u_adc_capture.lane_pipe\[0\]\[16\]$_DFF_P_} SCD {sg13g2_dlygate4sd3_1}
  {u_adc_capture.lane_pipe\[3\]\[17\]$_DFF_P_} D {sg13g2_dlygate4sd3_1}
  {u_adc_capture.lane_pipe\[3\]\[30\]$_DFF_P_} D {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}
  {u_adc_capture.lane_pipe\[3\]\[26\]$_DFF_P_} D {sg13g2_dlygate4sd1_1}
  {u_adc_capture.lane_pipe\[2\]\[27\]$_DFF_P_} SCD {sg13g2_dlygate4sd1_1}
  {u_adc_capture.lane_pipe\[2\]\[40\]$_DFF_P_} D {sg13g2_dlygate4sd1_1}
  {u_adc_capture.lane_pipe\[3\]\[24\]$_DFF_P_} D {sg13g2_dlygate4sd1_1}
  {u_adc_capture.lane_pipe\[3\]\[29\]$_DFF_P_} D {sg13g2_dlygate4sd1_1}
  {u_adc_capture.lane_pipe\[2\]\[24\]$_DFF_P_} D {sg13g2_dlygate4sd1_1}
  {u_adc_capture.lane_pipe\[2\]\[41\]$_DFF_P_} D {sg13g2_dlygate4sd1_1}
  {u_adc_capture.lane_pipe\[3\]\[35\]$_DFF_P_} SCD {sg13g2_dlygate4sd1_1}
  {u_adc_capture.lane_pipe\[2\]\[33\]$_DFF_P_} SCD {sg13g2_dlygate4sd1_1}
} {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "ECO: no instance $name in this layout"
  }
  set iterm [$inst findITerm $pin]
  set load "[$inst getName]/[string map {[ \\[ ] \\]} $pin]"
  foreach cell [lreverse $cells] {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $load] -buffer_name eco_lane_clock_hold
    set added [[[$iterm getNet] getFirstOutput] getInst]
    puts "ECO: [[$added getMaster] getName] before $load"
    set iterm [$added findITerm A]
    set load "[$added getName]/A"
  }
}

# Setup of two lane 1 inputs after the move
# In trial lane-1 lane 1's branch wire came out 0.39 ns faster, and the last
# of four hold delays before lane_pipe[1][50] and lane_pipe[1][52] left setup
# at -0.110 and +0.107 ns; as shorter delay cells they keep more than
# 0.58 ns of hold.
eco_worst_resize hold25226 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1
eco_worst_resize hold25220 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
