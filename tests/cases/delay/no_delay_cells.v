module woad_sfb (clk,
    in_valid,
    out_valid);
 input clk;
 input in_valid;
 output out_valid;

 wire one;
 wire zero;

 sg13g2_tiehi tie_high (.L_HI(one));
 sg13g2_tielo tie_low (.L_LO(zero));
 sg13g2_sdfrbpq_1 valid_q (.Q(out_valid),
    .CLK(clk),
    .D(in_valid),
    .RESET_B(one),
    .SCD(zero),
    .SCE(zero));
endmodule
