// ============================================================================
// peak_interpolator.sv : parabolic peak refinement shared by the lanes
// ============================================================================

module peak_interpolator (
  input  logic               clk,
  input  logic               rst_n,

  // lane peaks, all lanes finish a slot together
  input  logic               peak_ready,
  input  logic [2:0]         peak_slot,
  input  logic [7:0]         lane_valid,
  input  logic [7:0][5:0]    lane_lag,
  input  logic [7:0][23:0]   lane_value,
  input  logic [7:0][23:0]   lane_left,
  input  logic [7:0][23:0]   lane_right,

  // refined peak to the profile unit
  output logic               refine_valid,
  input  logic               refine_ready,
  output logic [5:0]         refine_channel,
  output logic signed [13:0] refine_offset,
  output logic               refine_has_peak
);

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    LOAD,
    COMBINE,
    ABSOLUTE,
    DIVIDE,
    FINISH
  } state_t;

  state_t     state;
  logic [2:0] slot;
  logic [2:0] lane;

  // --------------------------------------------------------------------------
  // Leg registers
  // --------------------------------------------------------------------------

  // One register per leg on the way from the lanes to the corner.
  logic [5:0]  west_lag;
  logic [23:0] west_value;
  logic [23:0] west_left;
  logic [23:0] west_right;
  logic [5:0]  south_lag;
  logic [23:0] south_value;
  logic [23:0] south_left;
  logic [23:0] south_right;

  always_ff @(posedge clk) begin
    west_lag    <= lane_lag[{1'b0, lane[1:0]}];
    west_value  <= lane_value[{1'b0, lane[1:0]}];
    west_left   <= lane_left[{1'b0, lane[1:0]}];
    west_right  <= lane_right[{1'b0, lane[1:0]}];
    south_lag   <= lane_lag[{1'b1, lane[1:0]}];
    south_value <= lane_value[{1'b1, lane[1:0]}];
    south_left  <= lane_left[{1'b1, lane[1:0]}];
    south_right <= lane_right[{1'b1, lane[1:0]}];
  end

  // --------------------------------------------------------------------------
  // Numerator and denominator
  // --------------------------------------------------------------------------

  logic signed [5:0]  picked_lag;
  logic signed [23:0] picked_value;
  logic signed [23:0] picked_left;
  logic signed [23:0] picked_right;
  logic               edge_lag;

  always_comb begin
    if (lane[2]) begin
      picked_lag   = south_lag;
      picked_value = south_value;
      picked_left  = south_left;
      picked_right = south_right;
    end else begin
      picked_lag   = west_lag;
      picked_value = west_value;
      picked_left  = west_left;
      picked_right = west_right;
    end
  end

  // With a = C(Lp) - C(Lp-1) and b = C(Lp) - C(Lp+1), N = a - b and D = a + b.
  // Each of LOAD, COMBINE and ABSOLUTE holds one carry chain.
  logic signed [24:0] rise;
  logic signed [24:0] fall;

  assign rise     = 25'(picked_value) - 25'(picked_left);
  assign fall     = 25'(picked_value) - 25'(picked_right);
  assign edge_lag = (picked_lag == -6'sd16) || (picked_lag == 6'sd16);

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------

  // |N| <= D for a peak, so the quotient floor(128 |N| / D) has one integer
  // bit and seven fraction bits, one per step.
  logic [26:0]       remainder;
  logic [25:0]       divisor;
  logic [7:0]        quotient;
  logic [2:0]        step;
  logic              negative;
  logic              on_edge;
  logic              skip;
  logic              has_peak;
  logic signed [5:0] lag;
  logic [26:0]       partial;
  logic [26:0]       reduced;

  logic signed [26:0] signed_remainder;
  logic signed [25:0] signed_divisor;

  assign signed_remainder = remainder;
  assign signed_divisor   = divisor;
  assign partial          = (step == 3'd0) ? remainder : (remainder << 1);
  assign reduced          = partial - {1'b0, divisor};

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic              output_free;
  logic signed [8:0] delta;

  assign output_free = !refine_valid || refine_ready;
  assign delta       = skip ? 9'sd0 : (negative ? -9'(quotient) : 9'(quotient));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      slot      <= '0;
      lane      <= '0;
      remainder <= '0;
      divisor   <= '0;
      quotient  <= '0;
      step      <= '0;
      negative  <= 1'b0;
      on_edge   <= 1'b0;
      skip      <= 1'b0;
      has_peak  <= 1'b0;
      lag       <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (peak_ready) begin
            slot  <= peak_slot;
            lane  <= '0;
            state <= SELECT;
          end
        end

        SELECT: begin
          state <= LOAD;
        end

        LOAD: begin
          remainder <= 27'(rise);
          divisor   <= 26'(fall);
          on_edge   <= edge_lag;
          has_peak  <= picked_value > 24'sd0;
          lag       <= picked_lag;
          state     <= COMBINE;
        end

        COMBINE: begin
          remainder <= 27'(signed_remainder - 27'(signed_divisor));
          divisor   <= 26'(signed_remainder) + signed_divisor;
          state     <= ABSOLUTE;
        end

        ABSOLUTE: begin
          remainder <= signed_remainder[26] ? 27'(-signed_remainder) : remainder;
          negative  <= signed_remainder[26];
          skip      <= on_edge || signed_divisor[25] || (divisor == 26'd0);
          quotient  <= '0;
          step      <= '0;
          state     <= DIVIDE;
        end

        DIVIDE: begin
          if (!reduced[26]) begin
            remainder <= reduced;
            quotient  <= {quotient[6:0], 1'b1};
          end else begin
            remainder <= partial;
            quotient  <= {quotient[6:0], 1'b0};
          end
          step <= step + 3'd1;
          if (step == 3'd7) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (output_free) begin
            lane <= lane + 3'd1;
            if (lane == 3'd7) begin
              state <= IDLE;
            end else begin
              state <= SELECT;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic load_output;

  assign load_output = (state == FINISH) && output_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refine_valid    <= 1'b0;
      refine_channel  <= '0;
      refine_offset   <= '0;
      refine_has_peak <= 1'b0;
    end else if (load_output) begin
      refine_valid    <= 1'b1;
      refine_channel  <= {slot, lane};
      refine_offset   <= {lag, 8'h00} + 14'(delta);
      refine_has_peak <= has_peak;
    end else if (refine_ready) begin
      refine_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
`ifdef SYNTHESIS
  // A lane keeps its peak until the walk of its next channel, about one pass
  // later. The eight reads of a slot must fit in that window.
  always_ff @(posedge clk) begin
    if (rst_n && (state == SELECT)) begin
      peak_still_held : assert (lane_valid[lane]);
    end
    if (rst_n && peak_ready) begin
      slot_not_missed : assert (state == IDLE);
    end
  end
`else
  // In simulation the checks count from the first core reset: before it, a
  // random initial state (as a simulator's random reset gives) is no state
  // of the design. Synthesis reads the checks as they were, so that its
  // netlist stays the release's.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A lane keeps its peak until the walk of its next channel, about one pass
  // later. The eight reads of a slot must fit in that window.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && (state == SELECT)) begin
      peak_still_held : assert (lane_valid[lane]);
    end
    if (reset_seen && rst_n && peak_ready) begin
      slot_not_missed : assert (state == IDLE);
    end
  end
`endif

endmodule
