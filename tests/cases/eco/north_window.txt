# Edge, start as a share of the edge's length, pitch in um, then the ports in order.
# South edge from west to east, west and east edges from south to north. A range lists bits in its own order.
east  0.450 9.6 out_valid out_data[0:31]
south 0.020 9.6 in_valid in_superframe in_bin[0:5] in_data[0:23] in_credit[0:3]
south 0.500 9.6 clk rst_n
west  0.020 5.04 ring_clk ring_rst_n ring_in_frame ring_in_data ring_out_frame ring_out_data
west  0.060 5.04 scan_en scan_mode scan_in[7] scan_out[7] scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6]
