// Partition stand-in with three chains
module channelizer ();
 sg13g2_sdfrbpq_1 sample_reg ();
 sg13g2_sdfrbpq_1 tap_reg_0 ();
 sg13g2_sdfrbpq_1 tap_reg_1 ();
 sg13g2_sdfrbpq_1 tap_reg_2 ();
 sg13g2_sdfrbpq_1 tap_reg_3 ();
 sg13g2_sdfrbpq_1 tap_reg_4 ();
endmodule
