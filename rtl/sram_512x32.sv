// ============================================================================
// sram_512x32.sv : single-port 512x32 SRAM macro wrapper
// ============================================================================

module sram_512x32 (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  output logic [31:0] read_data
);

  logic write_enable;
  logic read_enable;

  assign write_enable = select & write;
  assign read_enable  = select & ~write;

  // BIST port tied inactive
  RM_IHPSG13_1P_512x32_c2_bm_bist memory (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
