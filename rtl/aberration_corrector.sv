// ============================================================================
// aberration_corrector.sv : block top level
// ============================================================================

module aberration_corrector #(
  parameter int MACS_PER_LANE = 4
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // beamformer stream
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,

  // result stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic         out_last,

  // APB3 slave
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic presetn_sync;

  reset_synchronizer core_reset (
    .clk          (clk),
    .reset_n_raw  (rst_n),
    .scan_mode    (scan_mode),
    .reset_n_sync (core_rst_n)
  );

  reset_synchronizer apb_reset (
    .clk          (pclk),
    .reset_n_raw  (presetn),
    .scan_mode    (scan_mode),
    .reset_n_sync (presetn_sync)
  );

  // chains are stitched during implementation
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // APB registers and crossing
  // --------------------------------------------------------------------------

  logic [8:0]  register_gain;
  logic [15:0] register_threshold;
  logic [2:0]  register_iteration_limit;
  logic        register_write;
  logic [31:0] apb_status;
  logic [13:0] apb_cycles;
  logic [8:0]  config_gain;
  logic [15:0] config_threshold;
  logic [2:0]  config_iteration_limit;
  logic        config_valid;
  logic        segment_done_pulse;
  logic [2:0]  status_iterations;
  logic        status_converged;
  logic [13:0] status_cycles;
  logic        frame_error_pulse;

  apb_registers registers (
    .pclk                     (pclk),
    .presetn_sync             (presetn_sync),
    .psel                     (psel),
    .penable                  (penable),
    .pwrite                   (pwrite),
    .paddr                    (paddr),
    .pwdata                   (pwdata),
    .prdata                   (prdata),
    .pready                   (pready),
    .pslverr                  (pslverr),
    .register_gain            (register_gain),
    .register_threshold       (register_threshold),
    .register_iteration_limit (register_iteration_limit),
    .register_write           (register_write),
    .apb_status               (apb_status),
    .apb_cycles               (apb_cycles)
  );

  config_crossing crossing (
    .pclk                     (pclk),
    .presetn_sync             (presetn_sync),
    .register_gain            (register_gain),
    .register_threshold       (register_threshold),
    .register_iteration_limit (register_iteration_limit),
    .register_write           (register_write),
    .apb_status               (apb_status),
    .apb_cycles               (apb_cycles),
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .config_gain              (config_gain),
    .config_threshold         (config_threshold),
    .config_iteration_limit   (config_iteration_limit),
    .config_valid             (config_valid),
    .segment_done_pulse       (segment_done_pulse),
    .status_iterations        (status_iterations),
    .status_converged         (status_converged),
    .status_cycles            (status_cycles),
    .frame_error_pulse        (frame_error_pulse)
  );

  // --------------------------------------------------------------------------
  // Input stage and segment store
  // --------------------------------------------------------------------------

  logic         store_release_pulse;
  logic         segment_loaded_pulse;
  logic         bank_write;
  logic [8:0]   bank_write_address;
  logic         bank_write_upper;
  logic [127:0] bank_write_data;

  input_stage input_port (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .in_data              (in_data),
    .in_last              (in_last),
    .config_valid         (config_valid),
    .store_release_pulse  (store_release_pulse),
    .segment_loaded_pulse (segment_loaded_pulse),
    .frame_error_pulse    (frame_error_pulse),
    .bank_write           (bank_write),
    .bank_write_address   (bank_write_address),
    .bank_write_upper     (bank_write_upper),
    .bank_write_data      (bank_write_data)
  );

  logic [7:0]       reform_read;
  logic [7:0][8:0]  reform_address;
  logic [7:0][31:0] gather_data;
  logic [7:0]       lane_read;
  logic [7:0][8:0]  lane_address;
  logic [7:0][31:0] lane_data;

  for (genvar b = 0; b < 8; b++) begin : bank
    segment_bank store (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .write          (bank_write),
      .write_address  (bank_write_address),
      .write_upper    (bank_write_upper),
      .write_data     (bank_write_data[16*b +: 16]),
      .reform_read    (reform_read[b]),
      .reform_address (reform_address[b]),
      .gather_data    (gather_data[b]),
      .lane_read      (lane_read[b]),
      .lane_address   (lane_address[b]),
      .read_data      (lane_data[b])
    );
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic              packet_start_pulse;
  logic              packet_done_pulse;
  logic [8:0]        gain;
  logic [15:0]       threshold;
  logic              reform_start;
  logic              reform_done;
  logic [2:0]        reform_slot;
  logic              profile_clear;
  logic              iteration_start;
  logic              update_done;
  logic              converged;
  logic [2:0]        shift_slot;
  logic              correlation_enable;
  logic              pass_start;
  logic signed [5:0] pass_base;
  logic [2:0]        pass_slot;
  logic              pass_channel_first;
  logic              pass_channel_last;
  logic              correlation_read;
  logic [7:0]        correlation_address;

  sequencer #(
    .MACS_PER_LANE (MACS_PER_LANE)
  ) control (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .segment_loaded_pulse   (segment_loaded_pulse),
    .packet_done_pulse      (packet_done_pulse),
    .store_release_pulse    (store_release_pulse),
    .packet_start_pulse     (packet_start_pulse),
    .config_valid           (config_valid),
    .config_gain            (config_gain),
    .config_threshold       (config_threshold),
    .config_iteration_limit (config_iteration_limit),
    .gain                   (gain),
    .threshold              (threshold),
    .segment_done_pulse     (segment_done_pulse),
    .status_iterations      (status_iterations),
    .status_converged       (status_converged),
    .status_cycles          (status_cycles),
    .reform_start           (reform_start),
    .reform_done            (reform_done),
    .reform_slot            (reform_slot),
    .profile_clear          (profile_clear),
    .iteration_start        (iteration_start),
    .update_done            (update_done),
    .converged              (converged),
    .shift_slot             (shift_slot),
    .correlation_enable     (correlation_enable),
    .pass_start             (pass_start),
    .pass_base              (pass_base),
    .pass_slot              (pass_slot),
    .pass_channel_first     (pass_channel_first),
    .pass_channel_last      (pass_channel_last),
    .beamsum_read           (correlation_read),
    .beamsum_read_address   (correlation_address)
  );

  // --------------------------------------------------------------------------
  // Profile
  // --------------------------------------------------------------------------

  logic [7:0][5:0]    row_shift;
  logic               refine_valid;
  logic               refine_ready;
  logic [5:0]         refine_channel;
  logic signed [13:0] refine_offset;
  logic               refine_has_peak;
  logic [5:0]         profile_read_channel;
  logic [15:0]        profile_read_value;

  profile_unit profile (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clear           (profile_clear),
    .iteration_start (iteration_start),
    .gain            (gain),
    .threshold       (threshold),
    .update_done     (update_done),
    .converged       (converged),
    .shift_slot      (shift_slot),
    .row_shift       (row_shift),
    .refine_valid    (refine_valid),
    .refine_ready    (refine_ready),
    .refine_channel  (refine_channel),
    .refine_offset   (refine_offset),
    .refine_has_peak (refine_has_peak),
    .read_channel    (profile_read_channel),
    .read_value      (profile_read_value)
  );

  // --------------------------------------------------------------------------
  // Reformer and beamsum store
  // --------------------------------------------------------------------------

  logic        reform_write;
  logic [7:0]  reform_write_address;
  logic [31:0] reform_write_data;
  logic        result_read;
  logic [7:0]  result_read_address;
  logic [31:0] beamsum_read_data;
  logic [7:0]  broadcast_west;
  logic [7:0]  broadcast_south;

  beam_reformer reformer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .start           (reform_start),
    .done            (reform_done),
    .shift_slot      (reform_slot),
    .row_shift       (row_shift),
    .bank_read       (reform_read),
    .bank_address    (reform_address),
    .gather_data     (gather_data),
    .beamsum_write   (reform_write),
    .beamsum_address (reform_write_address),
    .beamsum_data    (reform_write_data)
  );

  beamsum_store beamsum (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .reform_write        (reform_write),
    .reform_address      (reform_write_address),
    .reform_data         (reform_write_data),
    .correlation_read    (correlation_read),
    .correlation_address (correlation_address),
    .result_read         (result_read),
    .result_address      (result_read_address),
    .read_data           (beamsum_read_data),
    .broadcast_west      (broadcast_west),
    .broadcast_south     (broadcast_south)
  );

  // --------------------------------------------------------------------------
  // Correlator lanes
  // --------------------------------------------------------------------------

  logic [7:0]       peak_ready;
  logic [7:0]       peak_valid;
  logic [7:0][2:0]  peak_slot;
  logic [7:0][5:0]  peak_lag;
  logic [7:0][23:0] peak_value;
  logic [7:0][23:0] peak_left;
  logic [7:0][23:0] peak_right;

  // lanes 0 to 3 in the west leg, 4 to 7 in the south leg
  for (genvar l = 0; l < 8; l++) begin : lane
    logic [7:0] leg_sample;

    if (l < 4) begin : west
      assign leg_sample = broadcast_west;
    end else begin : south
      assign leg_sample = broadcast_south;
    end

    correlator_lane #(
      .MACS_PER_LANE (MACS_PER_LANE)
    ) correlator (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .scan_mode          (scan_mode),
      .correlation_enable (correlation_enable),
      .pass_start         (pass_start),
      .pass_base          (pass_base),
      .pass_slot          (pass_slot),
      .pass_channel_first (pass_channel_first),
      .pass_channel_last  (pass_channel_last),
      .row_shift          (row_shift[l]),
      .beamsum_sample     (leg_sample),
      .bank_read          (lane_read[l]),
      .bank_address       (lane_address[l]),
      .bank_data          (lane_data[l]),
      .peak_ready         (peak_ready[l]),
      .peak_valid         (peak_valid[l]),
      .peak_slot          (peak_slot[l]),
      .peak_lag           (peak_lag[l]),
      .peak_value         (peak_value[l]),
      .peak_left          (peak_left[l]),
      .peak_right         (peak_right[l])
    );
  end

  // --------------------------------------------------------------------------
  // Peak interpolator
  // --------------------------------------------------------------------------

  // The lanes run in lockstep, so lane 0 announces every slot.
  peak_interpolator interpolator (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .peak_ready      (peak_ready[0]),
    .peak_slot       (peak_slot[0]),
    .lane_valid      (peak_valid),
    .lane_lag        (peak_lag),
    .lane_value      (peak_value),
    .lane_left       (peak_left),
    .lane_right      (peak_right),
    .refine_valid    (refine_valid),
    .refine_ready    (refine_ready),
    .refine_channel  (refine_channel),
    .refine_offset   (refine_offset),
    .refine_has_peak (refine_has_peak)
  );

  // --------------------------------------------------------------------------
  // Result output
  // --------------------------------------------------------------------------

  result_output result_port (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .packet_start_pulse   (packet_start_pulse),
    .packet_done_pulse    (packet_done_pulse),
    .profile_read_channel (profile_read_channel),
    .profile_read_value   (profile_read_value),
    .beamsum_read         (result_read),
    .beamsum_read_address (result_read_address),
    .beamsum_read_data    (beamsum_read_data),
    .out_valid            (out_valid),
    .out_ready            (out_ready),
    .out_data             (out_data),
    .out_last             (out_last)
  );

endmodule
