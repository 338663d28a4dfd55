// ============================================================================
// clock_gate.sv : integrated clock gate with scan enable
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic scan_mode,
  output logic gated_clk
);

  logic gate_open;

  assign gate_open = enable | scan_mode;

  sg13g2_slgcp_1 gate (
    .CLK  (clk),
    .GATE (gate_open),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
