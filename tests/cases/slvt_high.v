module leaf (a, y);
 input a;
 output y;

 BUFx2_ASAP7_75t_SL u_buf (.A(a),
    .Y(y));
endmodule
module level (a, y);
 input a;
 output y;
 wire n1;
 wire n2;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 INVx1_ASAP7_75t_R u_inv (.A(a),
    .Y(n1));
 leaf u_leaf0 (.a(n1),
    .y(n2));
 leaf u_leaf1 (.a(n2),
    .y(y));
endmodule
