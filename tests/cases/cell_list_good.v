// ============================================================================
// cell_list_good.v : netlist of approved cells only
// ============================================================================

module cell_list_good (clk, rst_n, a, b, c, d, select, y, q);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  input d;
  input [1:0] select;
  output y;
  output q;

  wire low_pair;
  wire high_pair;
  wire tie_high;
  wire \sum[0] ;

  sg13g2_tiehi tie (.L_HI(tie_high));
  sg13g2_mux2_2 low_mux (.A0(a), .A1(b), .S(select[0]), .X(low_pair));
  sg13g2_mux2_2 high_mux (.A0(c), .A1(d), .S(select[0]), .X(high_pair));
  sg13g2_mux2_2 final_mux (.A0(low_pair), .A1(high_pair), .S(select[1]), .X(\sum[0] ));
  sg13g2_buf_2 hold_fix (.A(\sum[0] ), .X(y));
  sg13g2_dfrbpq_1 capture (.CLK(clk), .D(y), .RESET_B(rst_n), .Q(q));
  sg13g2_fill_2 filler ();
  sg13g2_antennanp diode (.A(a));
endmodule
