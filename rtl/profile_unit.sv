// ============================================================================
// profile_unit.sv : delay profile, update and convergence test
// ============================================================================

module profile_unit (
  input  logic               clk,
  input  logic               rst_n,

  // segment and iteration control
  input  logic               clear,
  input  logic               iteration_start,
  input  logic [8:0]         gain,
  input  logic [15:0]        threshold,
  output logic               update_done,
  output logic               converged,

  // whole-sample shifts of one slot
  input  logic [2:0]         shift_slot,
  output logic [7:0][5:0]    row_shift,

  // refined peaks
  input  logic               refine_valid,
  output logic               refine_ready,
  input  logic [5:0]         refine_channel,
  input  logic signed [13:0] refine_offset,
  input  logic               refine_has_peak,

  // result read port
  input  logic [5:0]         read_channel,
  output logic [15:0]        read_value
);

  localparam logic signed [16:0] PROFILE_LIMIT = 17'sd4096;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [15:0] entry [64];
  logic        write_enable;
  logic [5:0]  write_channel;
  logic [15:0] write_value;
  logic [15:0] write_bus;

  // A clear enables every entry with a zero bus, so no entry needs a clear
  // gate of its own.
  assign write_bus = clear ? 16'd0 : write_value;

  for (genvar i = 0; i < 64; i++) begin : channel
    logic load;

    assign load = clear || (write_enable && (write_channel == 6'(i)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[i] <= '0;
      end else if (load) begin
        entry[i] <= write_bus;
      end
    end
  end

  // s = floor((p + 128) / 256)
  function automatic logic [5:0] whole_shift(input logic [15:0] value);
    logic [15:0] rounded;
    rounded     = value + 16'd128;
    whole_shift = rounded[13:8];
  endfunction

  // --------------------------------------------------------------------------
  // Shift row
  // --------------------------------------------------------------------------

  logic [2:0] row_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_select <= '0;
      row_shift  <= '0;
    end else begin
      row_select <= shift_slot;
      for (int l = 0; l < 8; l++) begin
        row_shift[l] <= whole_shift(entry[{row_select, 3'(l)}]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Update sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    DIFFERENCE,
    MULTIPLY,
    ROUND,
    APPLY,
    MEAN_START,
    MEAN
  } state_t;

  state_t             state;
  logic [5:0]         work_channel;
  logic signed [13:0] offset;
  logic               has_peak;
  logic signed [15:0] old_value;
  logic signed [16:0] difference;
  logic signed [23:0] product;
  logic [3:0]         gain_bit;
  logic signed [15:0] change;
  logic [6:0]         update_count;
  logic signed [20:0] change_sum;
  logic signed [15:0] change_max;
  logic signed [15:0] change_min;
  logic signed [15:0] mean;
  logic [6:0]         mean_count;
  logic               accept;

  assign refine_ready = state == IDLE;
  assign accept       = refine_valid && refine_ready;

  // The read port looks through to an arriving refinement, so its entry is
  // there one cycle later. The result output reads only while the unit is idle.
  logic [5:0] port_channel;

  always_comb begin
    if (state == MEAN) begin
      port_channel = mean_count[5:0];
    end else if (accept) begin
      port_channel = refine_channel;
    end else begin
      port_channel = read_channel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_value <= '0;
    end else begin
      read_value <= entry[port_channel];
    end
  end

  // update of one channel: u = floor((G (256 s + e - p) + 128) / 256)
  logic signed [5:0]  read_shift;
  logic signed [16:0] shift_scaled;
  logic signed [16:0] shifted_value;
  logic signed [16:0] old_extended;
  logic signed [23:0] product_doubled;
  logic signed [23:0] product_rounded;

  assign old_extended    = 17'(signed'(read_value));
  assign read_shift      = whole_shift(read_value);
  assign shift_scaled    = {{3{read_shift[5]}}, read_shift, 8'h00};
  assign shifted_value   = shift_scaled + 17'(offset);
  assign product_doubled = product <<< 1;
  assign product_rounded = product + 24'sd128;

  // mean removal, clamped to the profile range
  logic signed [16:0] centred;
  logic signed [15:0] clamped;

  assign centred = 17'(signed'(read_value)) - 17'(mean);

  always_comb begin
    if (centred > PROFILE_LIMIT) begin
      clamped = 16'(PROFILE_LIMIT);
    end else if (centred < -PROFILE_LIMIT) begin
      clamped = 16'(-PROFILE_LIMIT);
    end else begin
      clamped = centred[15:0];
    end
  end

  // largest update after mean removal
  logic signed [20:0] sum_rounded;
  logic signed [16:0] above;
  logic signed [16:0] below;
  logic signed [16:0] largest;

  assign sum_rounded = change_sum + 21'sd32;
  assign above       = 17'(change_max) - 17'(mean);
  assign below       = 17'(mean) - 17'(change_min);
  assign largest     = (above > below) ? above : below;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      work_channel <= '0;
      offset       <= '0;
      has_peak     <= 1'b0;
      old_value    <= '0;
      difference   <= '0;
      product      <= '0;
      gain_bit     <= '0;
      change       <= '0;
      update_count <= '0;
      change_sum   <= '0;
      change_max   <= '0;
      change_min   <= '0;
      mean         <= '0;
      mean_count   <= '0;
      converged    <= 1'b0;
      update_done  <= 1'b0;
    end else begin
      update_done <= 1'b0;

      if (iteration_start) begin
        update_count <= '0;
        change_sum   <= '0;
        change_max   <= 16'sh8000;
        change_min   <= 16'sh7fff;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            work_channel <= refine_channel;
            offset       <= refine_offset;
            has_peak     <= refine_has_peak;
            state        <= DIFFERENCE;
          end
        end

        DIFFERENCE: begin
          old_value  <= read_value;
          difference <= shifted_value - old_extended;
          product    <= '0;
          gain_bit   <= 4'd8;
          state      <= MULTIPLY;
        end

        MULTIPLY: begin
          if (gain[gain_bit]) begin
            product <= product_doubled + 24'(difference);
          end else begin
            product <= product_doubled;
          end
          gain_bit <= gain_bit - 4'd1;
          if (gain_bit == 4'd0) begin
            state <= ROUND;
          end
        end

        ROUND: begin
          change <= has_peak ? 16'(product_rounded >>> 8) : 16'sd0;
          state  <= APPLY;
        end

        APPLY: begin
          change_sum   <= change_sum + 21'(change);
          update_count <= update_count + 7'd1;
          if (change > change_max) begin
            change_max <= change;
          end
          if (change < change_min) begin
            change_min <= change;
          end
          if (update_count == 7'd63) begin
            state <= MEAN_START;
          end else begin
            state <= IDLE;
          end
        end

        MEAN_START: begin
          mean       <= 16'(sum_rounded >>> 6);
          mean_count <= '0;
          state      <= MEAN;
        end

        MEAN: begin
          mean_count <= mean_count + 7'd1;
          if (mean_count == 7'd0) begin
            converged <= !largest[16] && (largest[15:0] < threshold);
          end
          if (mean_count == 7'd64) begin
            update_done <= 1'b1;
            state       <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  always_comb begin
    write_enable  = 1'b0;
    write_channel = work_channel;
    write_value   = 16'(old_value + change);
    if (state == APPLY) begin
      write_enable = 1'b1;
    end else if ((state == MEAN) && (mean_count != 7'd0)) begin
      write_enable  = 1'b1;
      write_channel = 6'(mean_count - 7'd1);
      write_value   = clamped;
    end
  end

endmodule
