module woad_sfb (clk,
    in_valid,
    scan_in,
    out_valid,
    in_data);
 input clk;
 input in_valid;
 input scan_in;
 output out_valid;
 input [1:0] in_data;

 wire q1;
 wire q2;
 wire one;
 wire zero;

 sg13g2_tiehi tie_high (.L_HI(one));
 sg13g2_tielo tie_low (.L_LO(zero));
 sg13g2_sdfrbpq_1 first_q (.Q(q1),
    .CLK(clk),
    .D(d1),
    .RESET_B(one),
    .SCD(scan_in),
    .SCE(zero));
 sg13g2_sdfrbpq_1 second_q (.Q(q2),
    .CLK(clk),
    .D(d2),
    .RESET_B(one),
    .SCD(q1),
    .SCE(zero));
 sg13g2_dlygate4sd3_1 hold1 (.A(in_data[0]),
    .X(n1));
 sg13g2_buf_1 hold2 (.A(n1),
    .X(d1));
 sg13g2_dlygate4sd1_1 hold3 (.A(q1),
    .X(n3));
 sg13g2_dlygate4sd2_1 hold4 (.A(n3)
    .X(d2));
 sg13g2_dlygate4sd9_1 hold5 (.A(q2),
    .X(n5));
 sg13g2_dlygate4sd1_1 hold6 (.A(q2),
    .Y(n6));
 sg13g2_dlygate4sd1_1 hold7 (.A(floating),
    .X(out_valid));
 sg13g2_dlygate4sd2_1 hold8 (.A(n9),
    .X(n8));
 sg13g2_buf_1 hold9 (.A(n8),
    .X(n9));
 sg13g2_dlygate4sd2_1 hold10 (.A(in_valid),
    .X(n10));
 sg13g2_nand2_1 gate (.A(n10),
    .B(q2),
    .Y(n11));
 sg13g2_inv_1 inverter (.A(n11),
    .Y(n12));
endmodule
