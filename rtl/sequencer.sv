// ============================================================================
// sequencer.sv : segment phases, iterations and correlation passes
// ============================================================================

module sequencer #(
  parameter int MACS_PER_LANE = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  // segment handshakes
  input  logic              segment_loaded_pulse,
  input  logic              packet_done_pulse,
  output logic              store_release_pulse,
  output logic              packet_start_pulse,

  // configuration copy and captured values
  input  logic              config_valid,
  input  logic [8:0]        config_gain,
  input  logic [15:0]       config_threshold,
  input  logic [2:0]        config_iteration_limit,
  output logic [8:0]        gain,
  output logic [15:0]       threshold,

  // status
  output logic              segment_done_pulse,
  output logic [2:0]        status_iterations,
  output logic              status_converged,
  output logic [13:0]       status_cycles,

  // reformer
  output logic              reform_start,
  input  logic              reform_done,
  input  logic [2:0]        reform_slot,

  // profile unit
  output logic              profile_clear,
  output logic              iteration_start,
  input  logic              update_done,
  input  logic              converged,
  output logic [2:0]        shift_slot,

  // correlation passes
  output logic              correlation_enable,
  output logic              pass_start,
  output logic signed [5:0] pass_base,
  output logic [2:0]        pass_slot,
  output logic              pass_channel_first,
  output logic              pass_channel_last,
  output logic              beamsum_read,
  output logic [7:0]        beamsum_read_address
);

  localparam int PASSES    = (33 + MACS_PER_LANE - 1) / MACS_PER_LANE;
  localparam int PASS_LAST = 127 + MACS_PER_LANE - 1;
  localparam int SETTLE    = 4;

  localparam logic signed [5:0] FIRST_BASE = -6'sd16;
  localparam logic signed [5:0] LAST_BASE  = 6'(17 - MACS_PER_LANE);
  localparam logic signed [5:0] BASE_STEP  = 6'(MACS_PER_LANE);

  // --------------------------------------------------------------------------
  // Segment state
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    REFORM,
    SETTLE_ROW,
    CORRELATE,
    UPDATE,
    FINAL_REFORM
  } state_t;

  state_t      state;
  logic        segment_pending;
  logic        packet_pending;
  logic [2:0]  iteration_limit;
  logic [2:0]  iterations;
  logic        stopped_converged;
  logic [13:0] cycles;
  logic [13:0] longest;
  logic [2:0]  settle_count;
  logic        stream_done;
  logic        start_segment;
  logic        last_iteration;

  assign start_segment  = (state == IDLE) && segment_pending && !packet_pending && config_valid;
  assign last_iteration = converged || ((iterations + 3'd1) == iteration_limit);

  // loaded segment and packet in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_pending <= 1'b0;
      packet_pending  <= 1'b0;
    end else begin
      if (segment_loaded_pulse) begin
        segment_pending <= 1'b1;
      end else if (start_segment) begin
        segment_pending <= 1'b0;
      end
      if (packet_start_pulse) begin
        packet_pending <= 1'b1;
      end else if (packet_done_pulse) begin
        packet_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= IDLE;
      gain                <= '0;
      threshold           <= '0;
      iteration_limit     <= '0;
      iterations          <= '0;
      stopped_converged   <= 1'b0;
      longest             <= '0;
      settle_count        <= '0;
      reform_start        <= 1'b0;
      profile_clear       <= 1'b0;
      iteration_start     <= 1'b0;
      correlation_enable  <= 1'b0;
      store_release_pulse <= 1'b0;
      packet_start_pulse  <= 1'b0;
      segment_done_pulse  <= 1'b0;
      status_iterations   <= '0;
      status_converged    <= 1'b0;
      status_cycles       <= '0;
    end else begin
      reform_start        <= 1'b0;
      profile_clear       <= 1'b0;
      iteration_start     <= 1'b0;
      store_release_pulse <= 1'b0;
      packet_start_pulse  <= 1'b0;
      segment_done_pulse  <= 1'b0;

      case (state)
        IDLE: begin
          if (start_segment) begin
            gain              <= config_gain;
            threshold         <= config_threshold;
            iteration_limit   <= config_iteration_limit;
            iterations        <= '0;
            stopped_converged <= 1'b0;
            longest           <= '0;
            profile_clear     <= 1'b1;
            reform_start      <= 1'b1;
            if (config_iteration_limit == 3'd0) begin
              state <= FINAL_REFORM;
            end else begin
              iteration_start <= 1'b1;
              state           <= REFORM;
            end
          end
        end

        REFORM: begin
          if (reform_done) begin
            correlation_enable <= 1'b1;
            settle_count       <= '0;
            state              <= SETTLE_ROW;
          end
        end

        // slot 0 row reaches the lanes before the first pass
        SETTLE_ROW: begin
          settle_count <= settle_count + 3'd1;
          if (settle_count == 3'(SETTLE - 1)) begin
            state <= CORRELATE;
          end
        end

        CORRELATE: begin
          if (stream_done) begin
            state <= UPDATE;
          end
        end

        UPDATE: begin
          if (update_done) begin
            correlation_enable <= 1'b0;
            iterations         <= iterations + 3'd1;
            if (cycles > longest) begin
              longest <= cycles;
            end
            reform_start <= 1'b1;
            if (last_iteration) begin
              stopped_converged <= converged;
              state             <= FINAL_REFORM;
            end else begin
              iteration_start <= 1'b1;
              state           <= REFORM;
            end
          end
        end

        FINAL_REFORM: begin
          if (reform_done) begin
            store_release_pulse <= 1'b1;
            packet_start_pulse  <= 1'b1;
            segment_done_pulse  <= 1'b1;
            status_iterations   <= iterations;
            status_converged    <= stopped_converged;
            status_cycles       <= longest;
            state               <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Iteration length
  // --------------------------------------------------------------------------

  // Edges from the reform start pulse of an iteration to its update done
  // pulse, saturating at the 14-bit status field.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (iteration_start) begin
      cycles <= 14'd1;
    end else if (cycles != 14'h3FFF) begin
      cycles <= cycles + 14'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Correlation stream
  // --------------------------------------------------------------------------

  // Passes run back to back, PASSES per slot. Pass j covers lags base to
  // base + MACS_PER_LANE - 1 with base = min(-16 + j M, 17 - M), and reads
  // beamsum words 16 + base + i for i = 0 to PASS_LAST.
  logic              streaming;
  logic [2:0]        slot;
  logic [3:0]        pass;
  logic [7:0]        index;
  logic signed [5:0] base;
  logic              index_last;
  logic              pass_last;
  logic signed [5:0] base_next;

  assign index_last = index == 8'(PASS_LAST);
  assign pass_last  = pass == 4'(PASSES - 1);
  assign base_next  = (base > LAST_BASE - BASE_STEP) ? LAST_BASE : base + BASE_STEP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming   <= 1'b0;
      slot        <= '0;
      pass        <= '0;
      index       <= '0;
      base        <= FIRST_BASE;
      stream_done <= 1'b0;
    end else begin
      stream_done <= 1'b0;
      if ((state == SETTLE_ROW) && (settle_count == 3'(SETTLE - 1))) begin
        streaming <= 1'b1;
        slot      <= '0;
        pass      <= '0;
        index     <= '0;
        base      <= FIRST_BASE;
      end else if (streaming) begin
        if (!index_last) begin
          index <= index + 8'd1;
        end else begin
          index <= '0;
          if (!pass_last) begin
            pass <= pass + 4'd1;
            base <= base_next;
          end else begin
            pass <= '0;
            base <= FIRST_BASE;
            slot <= slot + 3'd1;
            if (slot == 3'd7) begin
              streaming   <= 1'b0;
              stream_done <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start           <= 1'b0;
      pass_base            <= '0;
      pass_slot            <= '0;
      pass_channel_first   <= 1'b0;
      pass_channel_last    <= 1'b0;
      beamsum_read         <= 1'b0;
      beamsum_read_address <= '0;
    end else begin
      pass_start           <= streaming && (index == 8'd0);
      pass_base            <= base;
      pass_slot            <= slot;
      pass_channel_first   <= pass == 4'd0;
      pass_channel_last    <= pass_last;
      beamsum_read         <= streaming;
      beamsum_read_address <= 8'd16 + 8'(base) + index;
    end
  end

  // The lanes take their shifts at the first pass of a slot. The row of the
  // next slot is selected as soon as the last pass of a slot starts.
  logic [2:0] correlation_slot;

  assign correlation_slot = (streaming && pass_last) ? slot + 3'd1 : slot;
  assign shift_slot       = ((state == REFORM) || (state == FINAL_REFORM)) ? reform_slot : correlation_slot;

endmodule
