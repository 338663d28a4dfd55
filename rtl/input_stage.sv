// ============================================================================
// input_stage.sv : beamformer stream input and segment store writes
// ============================================================================

module input_stage (
  input  logic         clk,
  input  logic         rst_n,

  // beamformer stream
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,

  // core control
  input  logic         config_valid,
  input  logic         store_release_pulse,
  output logic         segment_loaded_pulse,
  output logic         frame_error_pulse,

  // bank write port
  output logic         bank_write,
  output logic [8:0]   bank_write_address,
  output logic         bank_write_upper,
  output logic [127:0] bank_write_data
);

  logic       accept;
  logic       last_position;
  logic       segment_complete;
  logic       store_full;
  logic       store_full_next;
  logic [9:0] beat_count;

  // --------------------------------------------------------------------------
  // Acceptance and framing
  // --------------------------------------------------------------------------

  assign accept           = in_valid & in_ready;
  assign last_position    = &beat_count;
  assign segment_complete = accept & last_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (accept) begin
      if (in_last | last_position) begin
        beat_count <= '0;
      end else begin
        beat_count <= beat_count + 10'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_loaded_pulse <= 1'b0;
      frame_error_pulse    <= 1'b0;
    end else begin
      segment_loaded_pulse <= segment_complete;
      frame_error_pulse    <= accept & (in_last ^ last_position);
    end
  end

  // --------------------------------------------------------------------------
  // Store occupancy and ready
  // --------------------------------------------------------------------------

  // in_ready is computed a cycle ahead from the beat count, so it falls on the
  // edge that accepts beat 1,023 and no beat is ever taken past a full store.
  always_comb begin
    if (store_full) begin
      store_full_next = ~store_release_pulse;
    end else begin
      store_full_next = segment_complete;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_full <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      store_full <= store_full_next;
      in_ready   <= config_valid & ~store_full_next;
    end
  end

  // --------------------------------------------------------------------------
  // Bank write registers
  // --------------------------------------------------------------------------

  // Beat n = 8d + g goes to word 64g + d/2, half d%2. A beat that ends a
  // segment early is written as well, because the next segment overwrites it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= 1'b0;
    end else begin
      bank_write <= accept;
    end
  end

  // The data registers load whenever in_ready is high, so in_valid drives
  // only a few flops from its pin and bank_write alone qualifies the port.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      bank_write_address <= {beat_count[2:0], beat_count[9:4]};
      bank_write_upper   <= beat_count[3];
      bank_write_data    <= in_data;
    end
  end

endmodule
