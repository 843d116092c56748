module slvt_share_cells (
  input  a,
  output y
);

  wire n1;
  wire n2;
  wire n3;

  INVx1_ASAP7_75t_SL u_slvt (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L u_lvt_0 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_lvt_1 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_rvt (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
  fakeregfile_128x64 u_sram ();

endmodule
