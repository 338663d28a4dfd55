// ============================================================================
// reset_synchronizer.sv : reset synchronizer with scan bypass
// ============================================================================

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_raw,
  input  logic scan_mode,
  output logic reset_n_sync
);

  logic first_stage;
  logic second_stage;

  // Neither stage has a reset, so assertion is synchronous as well as release.
  // A reset that arrives inside the setup window of a register can then never
  // leave it half loaded. The clock must run for two edges to assert a reset.
  always_ff @(posedge clk) begin
    first_stage  <= reset_n_raw;
    second_stage <= first_stage;
  end

  // scan bypass
  assign reset_n_sync = scan_mode ? reset_n_raw : second_stage;

endmodule
