// ============================================================================
// scan_chains.v : two stitched scan chains of kit cells
// ============================================================================

// Chain 0 has five flops on clk, two of them behind a clock gate whose test
// enable is scan_en. Chain 1 has three flops on pclk. Each flop holds its
// value in functional mode, so a chain only moves through its scan path.
module scan_chains (clk, pclk, rst_n, presetn, scan_en, scan_mode, scan_in, scan_out, enable, data_in, data_out);
  input        clk;
  input        pclk;
  input        rst_n;
  input        presetn;
  input        scan_en;
  input        scan_mode;
  input  [1:0] scan_in;
  output [1:0] scan_out;
  input        enable;
  input  [1:0] data_in;
  output       data_out;

  wire       clock_root;
  wire       gated_clock;
  wire [4:0] core_q;
  wire [4:0] core_d;
  wire [2:0] apb_q;
  wire [2:0] apb_d;

  // clock tree
  sg13g2_buf_8   clock_buffer (.X(clock_root), .A(clk));
  sg13g2_slgcp_1 clock_gate   (.GCLK(gated_clock), .GATE(enable), .CLK(clock_root), .SCE(scan_en));

  // chain 0 on clk
  sg13g2_xor2_1    core_hold_0 (.X(core_d[0]), .A(core_q[0]), .B(data_in[0]));
  sg13g2_xor2_1    core_hold_1 (.X(core_d[1]), .A(core_q[1]), .B(data_in[1]));
  sg13g2_xor2_1    core_hold_2 (.X(core_d[2]), .A(core_q[2]), .B(data_in[0]));
  sg13g2_xor2_1    core_hold_3 (.X(core_d[3]), .A(core_q[3]), .B(data_in[1]));
  sg13g2_xor2_1    core_hold_4 (.X(core_d[4]), .A(core_q[4]), .B(data_in[0]));
  sg13g2_sdfrbpq_1 core_flop_0 (.Q(core_q[0]), .CLK(clock_root),  .D(core_d[0]), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 core_flop_1 (.Q(core_q[1]), .CLK(clock_root),  .D(core_d[1]), .RESET_B(rst_n), .SCD(core_q[0]),  .SCE(scan_en));
  sg13g2_sdfrbpq_1 core_flop_2 (.Q(core_q[2]), .CLK(clock_root),  .D(core_d[2]), .RESET_B(rst_n), .SCD(core_q[1]),  .SCE(scan_en));
  sg13g2_sdfrbpq_1 core_flop_3 (.Q(core_q[3]), .CLK(gated_clock), .D(core_d[3]), .RESET_B(rst_n), .SCD(core_q[2]),  .SCE(scan_en));
  sg13g2_sdfrbpq_1 core_flop_4 (.Q(core_q[4]), .CLK(gated_clock), .D(core_d[4]), .RESET_B(rst_n), .SCD(core_q[3]),  .SCE(scan_en));
  sg13g2_buf_1     core_out    (.X(scan_out[0]), .A(core_q[4]));

  // chain 1 on pclk
  sg13g2_xor2_1    apb_hold_0  (.X(apb_d[0]), .A(apb_q[0]), .B(data_in[1]));
  sg13g2_xor2_1    apb_hold_1  (.X(apb_d[1]), .A(apb_q[1]), .B(data_in[0]));
  sg13g2_xor2_1    apb_hold_2  (.X(apb_d[2]), .A(apb_q[2]), .B(data_in[1]));
  sg13g2_sdfrbpq_1 apb_flop_0  (.Q(apb_q[0]), .CLK(pclk), .D(apb_d[0]), .RESET_B(presetn), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 apb_flop_1  (.Q(apb_q[1]), .CLK(pclk), .D(apb_d[1]), .RESET_B(presetn), .SCD(apb_q[0]),   .SCE(scan_en));
  sg13g2_sdfrbpq_1 apb_flop_2  (.Q(apb_q[2]), .CLK(pclk), .D(apb_d[2]), .RESET_B(presetn), .SCD(apb_q[1]),   .SCE(scan_en));
  assign scan_out[1] = apb_q[2];

  sg13g2_or2_1     data_merge  (.X(data_out), .A(core_q[4]), .B(apb_q[2]));

endmodule
