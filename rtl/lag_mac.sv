// ============================================================================
// lag_mac.sv : lag multiply-accumulate of one correlator lane
// ============================================================================

module lag_mac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [7:0]  channel_sample,
  input  logic signed [7:0]  beamsum_sample,
  input  logic               restart,
  output logic signed [23:0] sum
);

  logic signed [15:0] product;
  logic signed [23:0] accumulator;
  logic signed [23:0] product_extended;
  logic signed [23:0] base;
  logic signed [23:0] total;

  // product register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= channel_sample * beamsum_sample;
    end
  end

  // accumulate
  assign product_extended = {{8{product[15]}}, product};
  assign base             = restart ? 24'sd0 : accumulator;
  assign total            = base + product_extended;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= total;
    end
  end

  assign sum = accumulator;

endmodule
