// ============================================================================
// segment_bank.sv : one segment store bank and its access ports
// ============================================================================

module segment_bank (
  input  logic        clk,
  input  logic        rst_n,

  // load
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic        write_upper,
  input  logic [15:0] write_data,

  // reform gather
  input  logic        reform_read,
  input  logic [8:0]  reform_address,
  output logic [31:0] gather_data,

  // correlator lane
  input  logic        lane_read,
  input  logic [8:0]  lane_address,
  output logic [31:0] read_data
);

  // --------------------------------------------------------------------------
  // Bank-side registers of the long ports
  // --------------------------------------------------------------------------

  logic        write_stage;
  logic [8:0]  write_address_stage;
  logic        write_upper_stage;
  logic [15:0] write_data_stage;
  logic        reform_stage;
  logic [8:0]  reform_address_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_stage  <= 1'b0;
      reform_stage <= 1'b0;
    end else begin
      write_stage  <= write;
      reform_stage <= reform_read;
    end
  end

  always_ff @(posedge clk) begin
    write_address_stage  <= write_address;
    write_upper_stage    <= write_upper;
    write_data_stage     <= write_data;
    reform_address_stage <= reform_address;
  end

  // --------------------------------------------------------------------------
  // Access multiplexer
  // --------------------------------------------------------------------------

  // Load, reform and correlation never overlap, so the order of the
  // multiplexer only matters for a stray request.
  logic        memory_select;
  logic [8:0]  memory_address;
  logic [31:0] memory_write_data;
  logic [31:0] memory_write_mask;
  logic [31:0] memory_read_data;

  assign memory_select     = write_stage | reform_stage | lane_read;
  assign memory_write_data = {write_data_stage, write_data_stage};
  assign memory_write_mask = write_upper_stage ? 32'hFFFF_0000 : 32'h0000_FFFF;

  always_comb begin
    if (write_stage) begin
      memory_address = write_address_stage;
    end else if (reform_stage) begin
      memory_address = reform_address_stage;
    end else begin
      memory_address = lane_address;
    end
  end

  sram_512x32 sram (
    .clk        (clk),
    .select     (memory_select),
    .write      (write_stage),
    .address    (memory_address),
    .write_data (memory_write_data),
    .write_mask (memory_write_mask),
    .read_data  (memory_read_data)
  );

  // --------------------------------------------------------------------------
  // Read capture and gather
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    read_data <= memory_read_data;
  end

  // A reform word that was not read (outside depths 0 to 127) leaves the
  // bank as zero, which is its value in the beamsum.
  logic reform_memory;
  logic reform_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reform_memory  <= 1'b0;
      reform_capture <= 1'b0;
      gather_data    <= '0;
    end else begin
      reform_memory  <= reform_stage & ~write_stage;
      reform_capture <= reform_memory;
      gather_data    <= reform_capture ? read_data : 32'd0;
    end
  end

endmodule
