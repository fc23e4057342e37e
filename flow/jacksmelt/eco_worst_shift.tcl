# Group 0's shift window on run rel3's layout

# Group 0 takes shift_clk0 through the func trees below their muxes, so every
# trim made for func setup spends its shift skew (0.916 ns at the slow corner
# in rel3, limit 0.6 ns). Each change below swaps a trim cell already on the
# tree for a master no wider, so no cell has to move and only the swapped
# cells' nets are routed again. The changes were judged on rel3's sign-off
# netlist and parasitics, one mode and one corner a session (probe
# window-1): group 0 within 0.498 ns at the slow corner and 0.311 ns at the
# fast one, func setup +0.080 ns, hold +0.065 ns at the fast corner in every
# mode, port register skew 0.212 ns in func and 0.326 ns in capture at the
# slow corner. eco_worst_resize comes from eco_worst.tcl, which runs first.

# Delay the lane clock branch
# Each of the four lane leaves' trim buffers becomes a delay cell, so the 31
# lane registers move about 0.21 ns later at the slow corner together. Hold
# into the lane registers keeps 0.17 ns at the fast corner, so the lane inputs
# need no delay cells of their own.
foreach name {skew_delay_80723450 skew_delay_80623449 skew_delay_4222685 skew_delay_3922682} {
  eco_worst_resize $name sg13g2_buf_8 sg13g2_dlygate4sd1_1
}

# Delay product_re[2][1]
# Its fold accumulate path keeps about 0.1 ns of setup after the 0.28 ns move.
eco_worst_resize skew_delay_172924372 sg13g2_buf_8 sg13g2_dlygate4sd2_1
eco_worst_resize skew_delay_104223685 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1

# Delay the early fold and timebase leaves
eco_worst_resize skew_delay_162724270 sg13g2_buf_8 sg13g2_dlygate4sd1_1
eco_worst_resize skew_delay_route_270 sg13g2_buf_8 sg13g2_buf_2

# Speed up the register file branch
eco_worst_resize skew_delay_route_165 sg13g2_dlygate4sd1_1 sg13g2_buf_2

# Speed up the late leaves
# Each late leaf's own delay cell becomes the weakest buffer that brings it
# under 7.78 ns at the slow corner, which keeps the hold it costs small.
foreach {name from to} {
  skew_delay_43823081 sg13g2_dlygate4sd1_1 sg13g2_buf_2
  skew_delay_5122694 sg13g2_dlygate4sd1_1 sg13g2_buf_2
  skew_delay_49223135 sg13g2_dlygate4sd1_1 sg13g2_buf_2
  skew_delay_74823391 sg13g2_dlygate4sd1_1 sg13g2_buf_2
  skew_delay_7422717 sg13g2_dlygate4sd1_1 sg13g2_buf_2
  skew_delay_65723300 sg13g2_dlygate4sd1_1 sg13g2_buf_2
  skew_delay_64823291 sg13g2_dlygate4sd1_1 sg13g2_buf_2
  skew_delay_64623289 sg13g2_dlygate4sd1_1 sg13g2_buf_2
  skew_delay_57023213 sg13g2_dlygate4sd1_1 sg13g2_buf_2
  skew_delay_72223365 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_73023373 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_73323376 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_55623199 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_72823371 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_73423377 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_74923392 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_58123224 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_56723210 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_72923372 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_5422697 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_64723290 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_67723320 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_73223375 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_6022703 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_69823341 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_70523348 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_9622739 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_56823211 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_67823321 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_53223175 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_28822931 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_28522928 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_26522908 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_55423197 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_route_237 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_26322906 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_66523308 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_67623319 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_8922732 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_53823181 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_54123184 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_9022733 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_59823241 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_8622729 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_56023203 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_75223395 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_route_258 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  skew_delay_43323076 sg13g2_dlygate4sd1_1 sg13g2_buf_1
} {
  eco_worst_resize $name $from $to
}
