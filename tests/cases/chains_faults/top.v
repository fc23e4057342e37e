// Top stand-in with faulty chains
module jacksmelt ();
 sg13g2_sdfrbpq_1 state_reg_0 ();
 sg13g2_sdfrbpq_1 state_reg_1 ();
 sg13g2_sdfrbpq_1 state_reg_2 ();
 sg13g2_sdfrbpq_1 state_reg_3 ();
 sg13g2_sdfrbpq_1 count_reg_0 ();
 sg13g2_sdfrbpq_1 count_reg_1 ();
 sg13g2_sdfrbpq_1 count_reg_2 ();
 sg13g2_sdfrbpq_1 count_reg_3 ();
 sg13g2_sdfrbpq_1 flag_reg_0 ();
 sg13g2_sdfrbpq_1 flag_reg_1 ();
 sg13g2_sdfrbpq_1 flag_reg_2 ();
 sg13g2_sdfrbpq_1 \u_sync.u_first_stage  ();
 sg13g2_sdfrbpq_1 data_reg_0 ();
 sg13g2_sdfrbpq_1 data_reg_1 ();
 channelizer u_chan0 ();
 channelizer u_chan1 ();
 channelizer u_chan2 ();
 channelizer u_chan3 ();
endmodule
