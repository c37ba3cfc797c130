module case (a,
    b,
    y);
 input a;
 input b;
 output y;

 wire a_n;
 wire spare_0_low_0;

 INVx2_ASAP7_75t_L _100_ (.A(a),
    .Y(a_n));
 NAND2x1_ASAP7_75t_L spare_0_nand2_0 (.A(a_n),
    .B(b),
    .Y(y));
 SDFHx1_ASAP7_75t_L spare_0_sdfh_0 (.CLK(spare_0_low_0),
    .D(spare_0_low_0),
    .SE(spare_0_low_0),
    .SI(spare_0_low_0));
 TIELOx1_ASAP7_75t_L spare_0_tie_0 (.L(spare_0_low_0));
endmodule
