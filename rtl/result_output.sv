// ============================================================================
// result_output.sv : result packet assembly and output stream
// ============================================================================

module result_output (
  input  logic        clk,
  input  logic        rst_n,

  // core control
  input  logic        packet_start_pulse,
  output logic        packet_done_pulse,

  // profile read port
  output logic [5:0]  profile_read_channel,
  input  logic [15:0] profile_read_value,

  // beamsum read port
  output logic        beamsum_read,
  output logic [7:0]  beamsum_read_address,
  input  logic [31:0] beamsum_read_data,

  // result stream
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last
);

  localparam int PROFILE_BEATS = 16;
  localparam int PACKET_BEATS  = 80;

  logic        packet_active;
  logic        fetch_active;
  logic [6:0]  beat_index;
  logic [1:0]  word_index;
  logic        profile_beat;
  logic        last_word;
  logic        last_beat;
  logic        beat_move;

  logic        profile_read;
  logic [1:0]  profile_read_slot;
  logic        profile_read_final;
  logic        profile_landing;
  logic [1:0]  profile_landing_slot;
  logic        profile_landing_final;

  logic        beamsum_read_half;
  logic        beamsum_read_final;
  logic        beamsum_wait;
  logic        beamsum_wait_half;
  logic        beamsum_wait_final;
  logic        beamsum_landing;
  logic        beamsum_landing_half;
  logic        beamsum_landing_final;

  logic [63:0] assembly_data;
  logic        assembly_last;
  logic        assembly_complete;

  // --------------------------------------------------------------------------
  // Read sequence
  // --------------------------------------------------------------------------

  // Each beat's reads are issued back to back. The next beat starts only when
  // the assembled one moves to the output register, so a late read can never
  // land on a beat that is still waiting for out_ready.
  assign profile_beat = beat_index < 7'(PROFILE_BEATS);
  assign last_beat    = beat_index == 7'(PACKET_BEATS - 1);
  assign last_word    = profile_beat ? (word_index == 2'd3) : (word_index == 2'd1);
  assign beat_move    = assembly_complete & (~out_valid | out_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
      fetch_active  <= 1'b0;
      beat_index    <= '0;
      word_index    <= '0;
    end else begin
      if (packet_start_pulse & ~packet_active) begin
        packet_active <= 1'b1;
        fetch_active  <= 1'b1;
        beat_index    <= '0;
        word_index    <= '0;
      end else if (fetch_active) begin
        word_index <= word_index + 2'd1;
        if (last_word) begin
          fetch_active <= 1'b0;
          word_index   <= '0;
        end
      end else if (beat_move) begin
        if (last_beat) begin
          packet_active <= 1'b0;
        end else begin
          fetch_active <= 1'b1;
          beat_index   <= beat_index + 7'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read port registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_read         <= 1'b0;
      profile_read_slot    <= '0;
      profile_read_final   <= 1'b0;
      profile_read_channel <= '0;
      beamsum_read         <= 1'b0;
      beamsum_read_half    <= 1'b0;
      beamsum_read_final   <= 1'b0;
      beamsum_read_address <= '0;
    end else begin
      profile_read       <= fetch_active & profile_beat;
      profile_read_slot  <= word_index;
      profile_read_final <= fetch_active & profile_beat & last_word;
      beamsum_read       <= fetch_active & ~profile_beat;
      beamsum_read_half  <= word_index[0];
      beamsum_read_final <= fetch_active & ~profile_beat & last_word;
      if (fetch_active & profile_beat) begin
        profile_read_channel <= {beat_index[3:0], word_index};
      end
      if (fetch_active & ~profile_beat) begin
        beamsum_read_address <= {beat_index, word_index[0]} - 8'd16;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Landing pipeline
  // --------------------------------------------------------------------------

  // profile data one cycle after the read, beamsum data two cycles after
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_landing       <= 1'b0;
      profile_landing_slot  <= '0;
      profile_landing_final <= 1'b0;
      beamsum_wait          <= 1'b0;
      beamsum_wait_half     <= 1'b0;
      beamsum_wait_final    <= 1'b0;
      beamsum_landing       <= 1'b0;
      beamsum_landing_half  <= 1'b0;
      beamsum_landing_final <= 1'b0;
    end else begin
      profile_landing       <= profile_read;
      profile_landing_slot  <= profile_read_slot;
      profile_landing_final <= profile_read_final;
      beamsum_wait          <= beamsum_read;
      beamsum_wait_half     <= beamsum_read_half;
      beamsum_wait_final    <= beamsum_read_final;
      beamsum_landing       <= beamsum_wait;
      beamsum_landing_half  <= beamsum_wait_half;
      beamsum_landing_final <= beamsum_wait_final;
    end
  end

  // --------------------------------------------------------------------------
  // Beat assembly
  // --------------------------------------------------------------------------

  // Each field is written by its own select rather than a variable part
  // select, whose shifter form Yosys writes out as an out-of-range slice that
  // simulators read as zero.
  always_ff @(posedge clk) begin
    if (profile_landing) begin
      case (profile_landing_slot)
        2'd0:    assembly_data[15:0]  <= profile_read_value;
        2'd1:    assembly_data[31:16] <= profile_read_value;
        2'd2:    assembly_data[47:32] <= profile_read_value;
        default: assembly_data[63:48] <= profile_read_value;
      endcase
    end
    if (beamsum_landing) begin
      if (beamsum_landing_half) begin
        assembly_data[63:32] <= beamsum_read_data;
      end else begin
        assembly_data[31:0] <= beamsum_read_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_complete <= 1'b0;
      assembly_last     <= 1'b0;
    end else begin
      if (profile_landing_final | beamsum_landing_final) begin
        assembly_complete <= 1'b1;
        assembly_last     <= last_beat;
      end else if (beat_move) begin
        assembly_complete <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      out_data  <= '0;
    end else begin
      if (beat_move) begin
        out_valid <= 1'b1;
        out_last  <= assembly_last;
        out_data  <= assembly_data;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_done_pulse <= 1'b0;
    end else begin
      packet_done_pulse <= out_valid & out_ready & out_last;
    end
  end

endmodule
