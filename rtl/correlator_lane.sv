// ============================================================================
// correlator_lane.sv : lag correlation of one bank's channels
// ============================================================================

module correlator_lane #(
  parameter int MACS_PER_LANE = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               scan_mode,

  // pass control broadcast
  input  logic               correlation_enable,
  input  logic               pass_start,
  input  logic signed [5:0]  pass_base,
  input  logic [2:0]         pass_slot,
  input  logic               pass_channel_first,
  input  logic               pass_channel_last,
  input  logic signed [5:0]  row_shift,

  // beamsum broadcast from the leg register
  input  logic signed [7:0]  beamsum_sample,

  // own segment bank
  output logic               bank_read,
  output logic [8:0]         bank_address,
  input  logic [31:0]        bank_data,

  // peak of the last finished channel
  output logic               peak_ready,
  output logic               peak_valid,
  output logic [2:0]         peak_slot,
  output logic signed [5:0]  peak_lag,
  output logic signed [23:0] peak_value,
  output logic signed [23:0] peak_left,
  output logic signed [23:0] peak_right
);

  localparam int FILL      = MACS_PER_LANE - 1;
  localparam int PASS_LAST = 127 + FILL;
  localparam int WALK_LAST = MACS_PER_LANE - 1;

  localparam logic signed [9:0] FILL_DEPTH = 10'(FILL);

  // --------------------------------------------------------------------------
  // Broadcast input registers
  // --------------------------------------------------------------------------

  logic              enable_in;
  logic              start_in;
  logic signed [5:0] base_in;
  logic [2:0]        slot_in;
  logic              first_in;
  logic              last_in;
  logic signed [5:0] shift_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_in <= 1'b0;
      start_in  <= 1'b0;
      base_in   <= '0;
      slot_in   <= '0;
      first_in  <= 1'b0;
      last_in   <= 1'b0;
      shift_in  <= '0;
    end else begin
      enable_in <= correlation_enable;
      start_in  <= pass_start;
      base_in   <= pass_base;
      slot_in   <= pass_slot;
      first_in  <= pass_channel_first;
      last_in   <= pass_channel_last;
      shift_in  <= row_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Pass counter
  // --------------------------------------------------------------------------

  logic              running;
  logic [7:0]        index;
  logic signed [5:0] base;
  logic              channel_first;
  logic              channel_last;
  logic [2:0]        slot;
  logic signed [5:0] shift;
  logic              pass_end;

  assign pass_end = running && (index == 8'(PASS_LAST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      index         <= '0;
      base          <= '0;
      channel_first <= 1'b0;
      channel_last  <= 1'b0;
      slot          <= '0;
      shift         <= '0;
    end else if (start_in) begin
      running       <= 1'b1;
      index         <= '0;
      base          <= base_in;
      channel_first <= first_in;
      channel_last  <= last_in;
      if (first_in) begin
        slot  <= slot_in;
        shift <= shift_in;
      end
    end else if (running) begin
      index <= index + 8'd1;
      if (pass_end) begin
        running <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Channel address
  // --------------------------------------------------------------------------

  // Index i reads depth d = i - FILL of the shifted channel, which is sample
  // d - s of the stored one. Samples outside 0 to 127 are not read and enter
  // the MACs as zero, so no address reaches the next channel's words.
  logic signed [9:0] index_signed;
  logic signed [9:0] depth;
  logic signed [9:0] source;
  logic              in_range;

  assign index_signed = {2'b00, index};
  assign depth        = index_signed - FILL_DEPTH;
  assign source       = depth - 10'(shift);
  assign in_range     = running && (depth >= 0) && (source >= 0) && (source <= 10'sd127);

  logic half_address;
  logic valid_address;
  logic restart_address;
  logic finish_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read       <= 1'b0;
      bank_address    <= '0;
      half_address    <= 1'b0;
      valid_address   <= 1'b0;
      restart_address <= 1'b0;
      finish_address  <= 1'b0;
    end else begin
      bank_read       <= in_range;
      bank_address    <= {slot, source[6:1]};
      half_address    <= source[0];
      valid_address   <= in_range;
      restart_address <= running && (index == 8'(FILL));
      finish_address  <= pass_end;
    end
  end

  // pass attributes kept for the peak walk
  logic signed [5:0] ending_base;
  logic              ending_first;
  logic              ending_last;
  logic [2:0]        ending_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ending_base  <= '0;
      ending_first <= 1'b0;
      ending_last  <= 1'b0;
      ending_slot  <= '0;
    end else if (pass_end) begin
      ending_base  <= base;
      ending_first <= channel_first;
      ending_last  <= channel_last;
      ending_slot  <= slot;
    end
  end

  // --------------------------------------------------------------------------
  // Bank access pipeline
  // --------------------------------------------------------------------------

  // The half and valid bits of the capture stage are kept in each MAC
  // (lag_mac), one copy each.
  logic half_memory;
  logic valid_memory;
  logic restart_memory;
  logic finish_memory;
  logic restart_capture;
  logic finish_capture;
  logic restart_product;
  logic finish_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_memory     <= 1'b0;
      valid_memory    <= 1'b0;
      restart_memory  <= 1'b0;
      finish_memory   <= 1'b0;
      restart_capture <= 1'b0;
      finish_capture  <= 1'b0;
      restart_product <= 1'b0;
      finish_product  <= 1'b0;
    end else begin
      half_memory     <= half_address;
      valid_memory    <= valid_address;
      restart_memory  <= restart_address;
      finish_memory   <= finish_address;
      restart_capture <= restart_memory;
      finish_capture  <= finish_memory;
      restart_product <= restart_capture;
      finish_product  <= finish_capture;
    end
  end

  // bits 15:8 of each sample of the word, the MAC's operand
  logic [7:0] upper_byte;
  logic [7:0] lower_byte;

  assign upper_byte = bank_data[31:24];
  assign lower_byte = bank_data[15:8];

  // --------------------------------------------------------------------------
  // Gated MAC array
  // --------------------------------------------------------------------------

  logic mac_clk;

  clock_gate mac_gate (
    .clk       (clk),
    .enable    (enable_in),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .gated_clk (mac_clk)
  );

  // lag register chain
  logic signed [MACS_PER_LANE-1:0][7:0] lag_register;

  always_ff @(posedge mac_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_register <= '0;
    end else begin
      lag_register[0] <= beamsum_sample;
      for (int k = 1; k < MACS_PER_LANE; k++) begin
        lag_register[k] <= lag_register[k-1];
      end
    end
  end

  // MAC k sees b[d + base + k] against a[d]. A pass restarts the sums at
  // its first sample, index FILL. The FILL products before it are zero, so
  // every sum holds its finished value for the MACS_PER_LANE cycles of the
  // peak walk and needs no result register.
  logic signed [MACS_PER_LANE-1:0][23:0] mac_sum;

  for (genvar k = 0; k < MACS_PER_LANE; k++) begin : mac
    lag_mac unit (
      .clk            (mac_clk),
      .select_clk     (clk),
      .rst_n          (rst_n),
      .upper_byte     (upper_byte),
      .lower_byte     (lower_byte),
      .half_memory    (half_memory),
      .valid_memory   (valid_memory),
      .beamsum_sample (lag_register[MACS_PER_LANE-1-k]),
      .restart        (restart_product),
      .sum            (mac_sum[k])
    );
  end

  // --------------------------------------------------------------------------
  // Peak tracker
  // --------------------------------------------------------------------------

  logic              walking;
  logic [2:0]        walk_count;
  logic signed [5:0] walk_lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking    <= 1'b0;
      walk_count <= '0;
      walk_lag   <= '0;
    end else if (finish_product) begin
      walking    <= 1'b1;
      walk_count <= '0;
      walk_lag   <= ending_base;
    end else if (walking) begin
      if (walk_count == 3'(WALK_LAST)) begin
        walking <= 1'b0;
      end else begin
        walk_count <= walk_count + 3'd1;
        walk_lag   <= walk_lag + 6'sd1;
      end
    end
  end

  // Lags arrive in ascending order. The last pass of a channel repeats lags
  // that an earlier pass already gave, and only the expected next lag is
  // taken. A lag replaces the best only when strictly greater, so the lowest
  // of equal lags wins.
  logic signed [5:0]  next_lag;
  logic signed [23:0] previous;
  logic               right_pending;
  logic               channel_begin;
  logic               take;
  logic               better;
  logic               channel_done;
  logic signed [23:0] value;

  assign value         = mac_sum[walk_count];
  assign channel_begin = walking && ending_first && (walk_count == 3'd0);
  assign take          = walking && (channel_begin || (walk_lag == next_lag));
  assign better        = value > peak_value;
  assign channel_done  = walking && ending_last && (walk_count == 3'(WALK_LAST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_lag      <= '0;
      previous      <= '0;
      right_pending <= 1'b0;
      peak_lag      <= '0;
      peak_value    <= '0;
      peak_left     <= '0;
      peak_right    <= '0;
    end else if (take) begin
      next_lag <= walk_lag + 6'sd1;
      previous <= value;
      if (channel_begin || better) begin
        peak_lag      <= walk_lag;
        peak_value    <= value;
        peak_left     <= channel_begin ? 24'sd0 : previous;
        right_pending <= 1'b1;
      end else if (right_pending) begin
        peak_right    <= value;
        right_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_ready <= 1'b0;
      peak_valid <= 1'b0;
      peak_slot  <= '0;
    end else begin
      peak_ready <= channel_done;
      if (channel_done) begin
        peak_valid <= 1'b1;
        peak_slot  <= ending_slot;
      end else if (channel_begin) begin
        peak_valid <= 1'b0;
      end
    end
  end

endmodule
