// Bad input of flow/check_targets.py: half the logic cells are SLVT and one
// fakeram_256x128 and one register file are missing.
module am_tile (clk, a, y);
 input clk;
 input a;
 output y;
 wire n1;
 wire n2;
 wire n3;

 INVx1_ASAP7_75t_SL u_one (.A(a),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_two (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_R u_three (.A(n2),
    .Y(n3));
 DFFHQNx1_ASAP7_75t_L u_four (.CLK(clk),
    .D(n3),
    .QN(y));
 FILLER_ASAP7_75t_SL FILLER_0_1 ();
 fakeram_256x128 \u_bank[0].u_macro  ();
 fakeram_256x128 \u_bank[1].u_macro  ();
 fakeram_256x128 \u_bank[2].u_macro  ();
 fakeram_256x128 \u_bank[3].u_macro  ();
 fakeram_256x128 \u_bank[4].u_macro  ();
 fakeram_256x128 \u_bank[5].u_macro  ();
 fakeram_256x128 \u_bank[6].u_macro  ();
 fakeram_256x128 \u_bank[7].u_macro  ();
 fakeram_256x128 \u_bank[8].u_macro  ();
 fakeregfile_64x64 \u_file[0].u_macro  ();
 fakeregfile_64x64 \u_file[1].u_macro  ();
 fakeregfile_64x64 \u_file[2].u_macro  ();
endmodule
