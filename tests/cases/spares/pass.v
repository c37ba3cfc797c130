module case (a,
    y);
 input a;
 output y;

 wire spare_0_low_0;

 INVx2_ASAP7_75t_L _100_ (.A(a),
    .Y(y));
 NAND2x1_ASAP7_75t_L spare_0_nand2_0 (.A(spare_0_low_0),
    .B(spare_0_low_0));
 SDFHx1_ASAP7_75t_L spare_0_sdfh_0 (.CLK(spare_0_low_0),
    .D(spare_0_low_0),
    .SE(spare_0_low_0),
    .SI(spare_0_low_0));
 TIELOx1_ASAP7_75t_L spare_0_tie_0 (.L(spare_0_low_0));
endmodule
