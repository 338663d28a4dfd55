// ============================================================================
// cell_list_bad.v : netlist with two withdrawn cells
// ============================================================================

module cell_list_bad (clk, rst_n, a, b, c, d, select, y, q);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  input d;
  input [1:0] select;
  output y;
  output q;

  wire selected;

  sg13g2_mux4_1 four_way (.A0(a), .A1(b), .A2(c), .A3(d), .S0(select[0]), .S1(select[1]), .X(selected));
  sg13g2_dlygate4sd3_1 hold_fix (.A(selected), .X(y));
  sg13g2_dfrbpq_1 capture (.CLK(clk), .D(y), .RESET_B(rst_n), .Q(q));
endmodule
