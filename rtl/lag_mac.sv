// ============================================================================
// lag_mac.sv : lag multiply-accumulate of one correlator lane
// ============================================================================

// Each MAC selects its own channel operand from the bank word. The half and
// valid bits of the read are captured here, once for each MAC, on the lane's
// ungated clock, as the lane captured them once for all four MACs before
// release 2.0: a copy for each MAC takes away the buffer tree from one
// select register to the 32 operand multiplexers, the largest stage of the
// lane's longest path (run grade_125). The copies stay apart because
// each MAC is a module of its own in synthesis.
module lag_mac (
  input  logic               clk,
  input  logic               select_clk,
  input  logic               rst_n,
  input  logic [7:0]         upper_byte,
  input  logic [7:0]         lower_byte,
  input  logic               half_memory,
  input  logic               valid_memory,
  input  logic signed [7:0]  beamsum_sample,
  input  logic               restart,
  output logic signed [23:0] sum
);

  // --------------------------------------------------------------------------
  // Operand select
  // --------------------------------------------------------------------------

  logic              half_capture;
  logic              valid_capture;
  logic signed [7:0] channel_sample;

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_capture  <= 1'b0;
      valid_capture <= 1'b0;
    end else begin
      half_capture  <= half_memory;
      valid_capture <= valid_memory;
    end
  end

  // 8-bit operand, bits 15:8 of the sample
  assign channel_sample = !valid_capture ? 8'sd0 : (half_capture ? upper_byte : lower_byte);

  // --------------------------------------------------------------------------
  // Multiply and accumulate
  // --------------------------------------------------------------------------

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
