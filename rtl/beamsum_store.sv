// ============================================================================
// beamsum_store.sv : beamsum SRAM and broadcast root
// ============================================================================

module beamsum_store (
  input  logic        clk,
  input  logic        rst_n,

  // reform writes
  input  logic        reform_write,
  input  logic [7:0]  reform_address,
  input  logic [31:0] reform_data,

  // correlation reads
  input  logic        correlation_read,
  input  logic [7:0]  correlation_address,

  // result reads
  input  logic        result_read,
  input  logic [7:0]  result_address,
  output logic [31:0] read_data,

  // broadcast legs
  output logic [7:0]  broadcast_west,
  output logic [7:0]  broadcast_south
);

  // --------------------------------------------------------------------------
  // Correlation address register
  // --------------------------------------------------------------------------

  logic       correlation_stage;
  logic [7:0] correlation_address_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_stage <= 1'b0;
    end else begin
      correlation_stage <= correlation_read;
    end
  end

  always_ff @(posedge clk) begin
    correlation_address_stage <= correlation_address;
  end

  // --------------------------------------------------------------------------
  // Access multiplexer
  // --------------------------------------------------------------------------

  // Reform, correlation and result output never overlap in time.
  logic        memory_select;
  logic [7:0]  memory_address;
  logic [31:0] memory_read_data;

  assign memory_select = reform_write | correlation_stage | result_read;

  always_comb begin
    if (reform_write) begin
      memory_address = reform_address;
    end else if (correlation_stage) begin
      memory_address = correlation_address_stage;
    end else begin
      memory_address = result_address;
    end
  end

  sram_256x32 sram (
    .clk        (clk),
    .select     (memory_select),
    .write      (reform_write),
    .address    (memory_address),
    .write_data (reform_data),
    .write_mask (32'hFFFF_FFFF),
    .read_data  (memory_read_data)
  );

  // --------------------------------------------------------------------------
  // Capture and broadcast
  // --------------------------------------------------------------------------

  // The capture register at the macro pins is the root of the broadcast. The
  // macro output holds its last read, so a result read holds until the next.
  always_ff @(posedge clk) begin
    read_data <= memory_read_data;
  end

  // The legs load only words that were read, so the lag registers never see
  // the macro output from before its first read after power-up.
  logic read_memory;
  logic read_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_memory  <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      read_memory  <= memory_select & ~reform_write;
      read_capture <= read_memory;
    end
  end

  // b[d], bits 21:14 of the sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_west  <= '0;
      broadcast_south <= '0;
    end else if (read_capture) begin
      broadcast_west  <= read_data[21:14];
      broadcast_south <= read_data[21:14];
    end
  end

endmodule
