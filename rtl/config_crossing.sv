// ============================================================================
// config_crossing.sv : configuration and status handshake between clocks
// ============================================================================

module config_crossing #(
  parameter int PCLK_SETTLE_CYCLES = 4,
  parameter int CLK_SETTLE_CYCLES  = 10
) (
  // APB side
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic [8:0]  register_gain,
  input  logic [15:0] register_threshold,
  input  logic [2:0]  register_iteration_limit,
  input  logic        register_write,
  output logic [31:0] apb_status,
  output logic [13:0] apb_cycles,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic [8:0]  config_gain,
  output logic [15:0] config_threshold,
  output logic [2:0]  config_iteration_limit,
  output logic        config_valid,
  input  logic        segment_done_pulse,
  input  logic [2:0]  status_iterations,
  input  logic        status_converged,
  input  logic [13:0] status_cycles,
  input  logic        frame_error_pulse
);

  localparam int PCLK_COUNT_WIDTH = $clog2(PCLK_SETTLE_CYCLES + 1);
  localparam int CLK_COUNT_WIDTH  = $clog2(CLK_SETTLE_CYCLES + 1);

  localparam logic [8:0]  GAIN_RESET       = 9'd256;
  localparam logic [15:0] THRESHOLD_RESET  = 16'd32;
  localparam logic [2:0]  ITER_LIMIT_RESET = 3'd4;

  // APB side
  logic [PCLK_COUNT_WIDTH-1:0] pclk_settle_count;
  logic                        pclk_align;
  logic                        pclk_armed;
  logic                        pclk_ready;

  logic        config_request;
  logic        config_acknowledge_synced;
  logic        config_restart_pending;
  logic        config_pending;
  logic        config_wanted;
  logic        config_start;
  logic        config_hold_restarted;
  logic [8:0]  config_hold_gain;
  logic [15:0] config_hold_threshold;
  logic [2:0]  config_hold_iteration_limit;

  logic        status_request_synced;
  logic        status_acknowledge;
  logic        status_capture;
  logic        config_answer;
  logic [2:0]  apb_iterations;
  logic        apb_converged;
  logic [7:0]  apb_segments;
  logic [7:0]  apb_frame_errors;

  // core side
  logic [CLK_COUNT_WIDTH-1:0] clk_settle_count;
  logic                       clk_align;
  logic                       clk_armed;
  logic                       clk_ready;

  logic        config_request_synced;
  logic        config_acknowledge;
  logic        config_capture;
  logic        status_answer;

  logic        status_request;
  logic        status_acknowledge_synced;
  logic        status_restart_pending;
  logic        status_pending;
  logic        status_wanted;
  logic        status_start;
  logic        status_hold_restarted;
  logic [2:0]  status_hold_iterations;
  logic        status_hold_converged;
  logic [7:0]  status_hold_segments;
  logic [7:0]  status_hold_frame_errors;
  logic [13:0] status_hold_cycles;

  logic [7:0]  segment_count;
  logic [7:0]  frame_error_count;
  logic [2:0]  last_iterations;
  logic        last_converged;
  logic [13:0] last_cycles;

  // ==========================================================================
  // APB clock domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Settle after APB reset
  // --------------------------------------------------------------------------

  // The synchronizers hold reset zeros for two edges after the release. The
  // incoming request is then acknowledged without a capture, because the other
  // side may already be loading its held bus again. A transfer lost this way is
  // sent again as the answer to this side's restarted transfer. The outgoing
  // request waits until the core has reacted to the toggle that the reset
  // cleared, which takes under four clk cycles.
  assign pclk_align = pclk_settle_count == PCLK_COUNT_WIDTH'(2);
  assign pclk_armed = pclk_settle_count > PCLK_COUNT_WIDTH'(2);
  assign pclk_ready = pclk_settle_count == PCLK_COUNT_WIDTH'(PCLK_SETTLE_CYCLES);

  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      pclk_settle_count <= '0;
    end else if (~pclk_ready) begin
      pclk_settle_count <= pclk_settle_count + PCLK_COUNT_WIDTH'(1);
    end
  end

  // --------------------------------------------------------------------------
  // Configuration request
  // --------------------------------------------------------------------------

  synchronizer config_acknowledge_synchronizer (
    .clk      (pclk),
    .rst_n    (presetn_sync),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_synced)
  );

  // A register write is visible in the registers when register_write is high,
  // so a start in that cycle already carries it.
  assign config_wanted = config_pending | config_restart_pending | config_answer | register_write;
  assign config_start  = pclk_ready & (config_request == config_acknowledge_synced) & config_wanted;

  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      config_request         <= 1'b0;
      config_restart_pending <= 1'b1;
      config_pending         <= 1'b0;
    end else begin
      if (config_start) begin
        config_request         <= ~config_request;
        config_restart_pending <= 1'b0;
      end
      config_pending <= (config_pending | config_answer | register_write) & ~config_start;
    end
  end

  // Held bus: loaded only at a transfer start and cleared by neither reset,
  // so no reset can change it while the core captures it.
  always_ff @(posedge pclk) begin
    if (config_start) begin
      config_hold_restarted       <= config_restart_pending;
      config_hold_gain            <= register_gain;
      config_hold_threshold       <= register_threshold;
      config_hold_iteration_limit <= register_iteration_limit;
    end
  end

  // --------------------------------------------------------------------------
  // Status capture
  // --------------------------------------------------------------------------

  synchronizer status_request_synchronizer (
    .clk      (pclk),
    .rst_n    (presetn_sync),
    .data_in  (status_request),
    .data_out (status_request_synced)
  );

  assign status_capture = pclk_armed & (status_request_synced != status_acknowledge);

  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      status_acknowledge <= 1'b0;
      config_answer      <= 1'b0;
      apb_iterations     <= '0;
      apb_converged      <= 1'b0;
      apb_segments       <= '0;
      apb_frame_errors   <= '0;
      apb_cycles         <= '0;
    end else begin
      if (pclk_align | status_capture) begin
        status_acknowledge <= status_request_synced;
      end
      config_answer <= status_capture & status_hold_restarted;
      if (status_capture) begin
        apb_iterations   <= status_hold_iterations;
        apb_converged    <= status_hold_converged;
        apb_segments     <= status_hold_segments;
        apb_frame_errors <= status_hold_frame_errors;
        apb_cycles       <= status_hold_cycles;
      end
    end
  end

  assign apb_status = {8'd0, apb_frame_errors, apb_segments, 4'd0, apb_converged, apb_iterations};

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Settle after core reset
  // --------------------------------------------------------------------------

  // Same sequence as on the APB side. The outgoing request waits ten cycles,
  // because the APB side needs up to four pclk cycles to see the toggle that
  // the reset cleared and acknowledge it, and that acknowledge must reach this
  // side before the held bus is loaded again. These counts hold for the clock
  // ratio and the minimum reset lengths of the specification.
  assign clk_align = clk_settle_count == CLK_COUNT_WIDTH'(2);
  assign clk_armed = clk_settle_count > CLK_COUNT_WIDTH'(2);
  assign clk_ready = clk_settle_count == CLK_COUNT_WIDTH'(CLK_SETTLE_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_settle_count <= '0;
    end else if (~clk_ready) begin
      clk_settle_count <= clk_settle_count + CLK_COUNT_WIDTH'(1);
    end
  end

  // --------------------------------------------------------------------------
  // Configuration capture
  // --------------------------------------------------------------------------

  synchronizer config_request_synchronizer (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (config_request),
    .data_out (config_request_synced)
  );

  assign config_capture = clk_armed & (config_request_synced != config_acknowledge);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_acknowledge     <= 1'b0;
      status_answer          <= 1'b0;
      config_valid           <= 1'b0;
      config_gain            <= GAIN_RESET;
      config_threshold       <= THRESHOLD_RESET;
      config_iteration_limit <= ITER_LIMIT_RESET;
    end else begin
      if (clk_align | config_capture) begin
        config_acknowledge <= config_request_synced;
      end
      status_answer <= config_capture & config_hold_restarted;
      if (config_capture) begin
        config_valid           <= 1'b1;
        config_gain            <= config_hold_gain;
        config_threshold       <= config_hold_threshold;
        config_iteration_limit <= config_hold_iteration_limit;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_count     <= '0;
      frame_error_count <= '0;
      last_iterations   <= '0;
      last_converged    <= 1'b0;
      last_cycles       <= '0;
    end else begin
      if (segment_done_pulse) begin
        segment_count   <= segment_count + 8'd1;
        last_iterations <= status_iterations;
        last_converged  <= status_converged;
        last_cycles     <= status_cycles;
      end
      if (frame_error_pulse) begin
        frame_error_count <= frame_error_count + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status request
  // --------------------------------------------------------------------------

  synchronizer status_acknowledge_synchronizer (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_synced)
  );

  // Counter events are held pending for a cycle, because the counters take
  // them at the same edge.
  assign status_wanted = status_pending | status_restart_pending | status_answer;
  assign status_start  = clk_ready & (status_request == status_acknowledge_synced) & status_wanted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request         <= 1'b0;
      status_restart_pending <= 1'b1;
      status_pending         <= 1'b0;
    end else begin
      if (status_start) begin
        status_request         <= ~status_request;
        status_restart_pending <= 1'b0;
      end
      status_pending <= ((status_pending | status_answer) & ~status_start) | segment_done_pulse | frame_error_pulse;
    end
  end

  // held bus, loaded only at a transfer start and cleared by neither reset
  always_ff @(posedge clk) begin
    if (status_start) begin
      status_hold_restarted    <= status_restart_pending;
      status_hold_iterations   <= last_iterations;
      status_hold_converged    <= last_converged;
      status_hold_segments     <= segment_count;
      status_hold_frame_errors <= frame_error_count;
      status_hold_cycles       <= last_cycles;
    end
  end

endmodule
