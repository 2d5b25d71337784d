// ----------------------------------------------------------------------------
// slvt_heavy.v : netlist with four SLVT cells in ten
// ----------------------------------------------------------------------------

module slvt_heavy (a,
    y);
 input a;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;

 INVx1_ASAP7_75t_L u_cell0 (.A(a),
    .Y(n1));
 BUFx2_ASAP7_75t_L u_cell1 (.A(n1),
    .Y(n2));
 INVx2_ASAP7_75t_L u_cell2 (.A(n2),
    .Y(n3));
 INVx1_ASAP7_75t_R u_cell3 (.A(n3),
    .Y(n4));
 BUFx2_ASAP7_75t_R u_cell4 (.A(n4),
    .Y(n5));
 INVx2_ASAP7_75t_R u_cell5 (.A(n5),
    .Y(n6));
 INVx1_ASAP7_75t_SL u_cell6 (.A(n6),
    .Y(n7));
 BUFx2_ASAP7_75t_SL u_cell7 (.A(n7),
    .Y(n8));
 INVx2_ASAP7_75t_SL u_cell8 (.A(n8),
    .Y(n9));
 BUFx4_ASAP7_75t_SL u_cell9 (.A(n9),
    .Y(y));
 TAPCELL_ASAP7_75t_R u_tap ();
 fakeram_256x128 u_ram ();
endmodule
