// ============================================================================
// beam_reformer.sv : delay-shifted beamsum of all 64 channels
// ============================================================================

module beam_reformer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             scan_mode,

  // control
  input  logic             start,
  output logic             done,

  // profile row of the slot in flight
  output logic [2:0]       shift_slot,
  input  logic [7:0][5:0]  row_shift,

  // bank gather
  output logic [7:0]       bank_read,
  output logic [7:0][8:0]  bank_address,
  input  logic [7:0][31:0] gather_data,

  // beamsum writes
  output logic             beamsum_write,
  output logic [7:0]       beamsum_address,
  output logic [31:0]      beamsum_data
);

  localparam int READS_PER_SLOT = 9;

  // --------------------------------------------------------------------------
  // Read schedule
  // --------------------------------------------------------------------------

  // Each block of 16 depths takes 8 slots of 9 reads. Read t of a slot gives
  // bank b the word floor((16k - s)/2) + t of its channel 8g + b.
  logic       issuing;
  logic [2:0] block;
  logic [2:0] slot;
  logic [3:0] step;
  logic       step_last;

  assign step_last = step == 4'(READS_PER_SLOT - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      block   <= '0;
      slot    <= '0;
      step    <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      block   <= '0;
      slot    <= '0;
      step    <= '0;
    end else if (issuing) begin
      if (!step_last) begin
        step <= step + 4'd1;
      end else begin
        step <= '0;
        slot <= slot + 3'd1;
        if (slot == 3'd7) begin
          block <= block + 3'd1;
          if (block == 3'd7) begin
            issuing <= 1'b0;
          end
        end
      end
    end
  end

  assign shift_slot = slot;

  // wait for the profile row
  logic       issuing_select;
  logic [2:0] block_select;
  logic [2:0] slot_select;
  logic [3:0] step_select;
  logic       issuing_row;
  logic [2:0] block_row;
  logic [2:0] slot_row;
  logic [3:0] step_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing_select <= 1'b0;
      block_select   <= '0;
      slot_select    <= '0;
      step_select    <= '0;
      issuing_row    <= 1'b0;
      block_row      <= '0;
      slot_row       <= '0;
      step_row       <= '0;
    end else begin
      issuing_select <= issuing;
      block_select   <= block;
      slot_select    <= slot;
      step_select    <= step;
      issuing_row    <= issuing_select;
      block_row      <= block_select;
      slot_row       <= slot_select;
      step_row       <= step_select;
    end
  end

  // --------------------------------------------------------------------------
  // Bank addresses
  // --------------------------------------------------------------------------

  // A word outside 0 to 63 is not read, so it never reaches another channel.
  logic signed [8:0] block_start;
  logic signed [8:0] step_offset;
  logic [7:0]        word_valid;
  logic [7:0][5:0]   word_index;
  logic [7:0]        word_parity;
  logic [7:0]        parity_address;

  assign block_start = {2'b00, block_row, 4'b0000};
  assign step_offset = {5'b00000, step_row};

  for (genvar b = 0; b < 8; b++) begin : bank_word
    logic signed [5:0] shift;
    logic signed [8:0] first_sample;
    logic signed [8:0] first_word;
    logic signed [8:0] word;

    assign shift          = row_shift[b];
    assign first_sample   = block_start - 9'(shift);
    assign first_word     = first_sample >>> 1;
    assign word           = first_word + step_offset;
    assign word_valid[b]  = issuing_row && (word >= 0) && (word <= 9'sd63);
    assign word_index[b]  = word[5:0];
    assign word_parity[b] = shift[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read      <= '0;
      bank_address   <= '0;
      parity_address <= '0;
    end else begin
      bank_read      <= word_valid;
      parity_address <= word_parity;
      for (int b = 0; b < 8; b++) begin
        bank_address[b] <= {slot_row, word_index[b]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control pipeline to the adder trees
  // --------------------------------------------------------------------------

  // Five stages cover the bank-side register, the macro, its capture
  // register, the gather register and the input register below.
  localparam int GATHER_STAGES = 5;

  logic [GATHER_STAGES-1:0]      pair_pipe;
  logic [GATHER_STAGES-1:0]      reload_pipe;
  logic [GATHER_STAGES-1:0]      block_end_pipe;
  logic [GATHER_STAGES-1:0][2:0] block_pipe;
  logic [GATHER_STAGES-1:0][7:0] parity_pipe;

  logic       pair_address;
  logic       reload_address;
  logic       block_end_address;
  logic [2:0] block_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_address      <= 1'b0;
      reload_address    <= 1'b0;
      block_end_address <= 1'b0;
      block_address     <= '0;
    end else begin
      pair_address      <= issuing_row && (step_row != 4'd0);
      reload_address    <= slot_row == 3'd0;
      block_end_address <= issuing_row && (slot_row == 3'd7) && (step_row == 4'(READS_PER_SLOT - 1));
      block_address     <= block_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_pipe      <= '0;
      reload_pipe    <= '0;
      block_end_pipe <= '0;
      block_pipe     <= '0;
      parity_pipe    <= '0;
    end else begin
      pair_pipe[0]      <= pair_address;
      reload_pipe[0]    <= reload_address;
      block_end_pipe[0] <= block_end_address;
      block_pipe[0]     <= block_address;
      parity_pipe[0]    <= parity_address;
      for (int i = 1; i < GATHER_STAGES; i++) begin
        pair_pipe[i]      <= pair_pipe[i-1];
        reload_pipe[i]    <= reload_pipe[i-1];
        block_end_pipe[i] <= block_end_pipe[i-1];
        block_pipe[i]     <= block_pipe[i-1];
        parity_pipe[i]    <= parity_pipe[i-1];
      end
    end
  end

  logic       pair_tree;
  logic       reload_tree;
  logic       block_end_tree;
  logic [2:0] block_tree;
  logic       pair_sum;
  logic       reload_sum;
  logic       block_end_sum;
  logic [2:0] block_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_tree      <= 1'b0;
      reload_tree    <= 1'b0;
      block_end_tree <= 1'b0;
      block_tree     <= '0;
      pair_sum       <= 1'b0;
      reload_sum     <= 1'b0;
      block_end_sum  <= 1'b0;
      block_sum      <= '0;
    end else begin
      pair_tree      <= pair_pipe[GATHER_STAGES-1];
      reload_tree    <= reload_pipe[GATHER_STAGES-1];
      block_end_tree <= block_end_pipe[GATHER_STAGES-1];
      block_tree     <= block_pipe[GATHER_STAGES-1];
      pair_sum       <= pair_tree;
      reload_sum     <= reload_tree;
      block_end_sum  <= block_end_tree;
      block_sum      <= block_tree;
    end
  end

  // --------------------------------------------------------------------------
  // Gated datapath
  // --------------------------------------------------------------------------

  logic busy;
  logic sum_clk;

  clock_gate sum_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .gated_clk (sum_clk)
  );

  // input register and the word before it
  logic [7:0][31:0] current;
  logic [7:0][31:0] previous;

  always_ff @(posedge sum_clk) begin
    current  <= gather_data;
    previous <= current;
  end

  // Even s puts depths 2t and 2t+1 in word t. Odd s puts depth 2t in the
  // upper half of word t and depth 2t+1 in the lower half of word t+1.
  logic [7:0][15:0] even_sample;
  logic [7:0][15:0] odd_sample;
  logic [7:0]       parity;

  assign parity = parity_pipe[GATHER_STAGES-1];

  for (genvar b = 0; b < 8; b++) begin : bank_sample
    logic [31:0] current_word;
    logic [31:0] previous_word;

    assign current_word   = current[b];
    assign previous_word  = previous[b];
    assign even_sample[b] = parity[b] ? previous_word[31:16] : previous_word[15:0];
    assign odd_sample[b]  = parity[b] ? current_word[15:0] : previous_word[31:16];
  end

  // adder trees, registered after two levels
  logic signed [17:0] even_low;
  logic signed [17:0] even_high;
  logic signed [17:0] odd_low;
  logic signed [17:0] odd_high;
  logic signed [18:0] even_total;
  logic signed [18:0] odd_total;

  function automatic logic signed [17:0] add_four(input logic [3:0][15:0] samples);
    logic signed [16:0] low;
    logic signed [16:0] high;
    low      = 17'(signed'(samples[0])) + 17'(signed'(samples[1]));
    high     = 17'(signed'(samples[2])) + 17'(signed'(samples[3]));
    add_four = 18'(low) + 18'(high);
  endfunction

  always_ff @(posedge sum_clk) begin
    even_low  <= add_four(even_sample[3:0]);
    even_high <= add_four(even_sample[7:4]);
    odd_low   <= add_four(odd_sample[3:0]);
    odd_high  <= add_four(odd_sample[7:4]);
  end

  always_ff @(posedge sum_clk) begin
    even_total <= 19'(even_low) + 19'(even_high);
    odd_total  <= 19'(odd_low) + 19'(odd_high);
  end

  // --------------------------------------------------------------------------
  // Accumulator ring
  // --------------------------------------------------------------------------

  // Eight pairs of accumulators (depths 2t and 2t+1) and one bubble pair turn
  // once per slot of 9 reads. The bubble takes the idle first read of every
  // slot, so the ring runs every cycle of a reform without a hold enable.
  localparam int RING_PAIRS = 8;

  logic [RING_PAIRS:0][21:0] even_ring;
  logic [RING_PAIRS:0][21:0] odd_ring;
  logic signed [21:0]        even_base;
  logic signed [21:0]        odd_base;

  assign even_base = reload_sum ? 22'sd0 : even_ring[RING_PAIRS];
  assign odd_base  = reload_sum ? 22'sd0 : odd_ring[RING_PAIRS];

  always_ff @(posedge sum_clk) begin
    even_ring[0] <= even_base + 22'(even_total);
    odd_ring[0]  <= odd_base + 22'(odd_total);
    for (int i = 1; i <= RING_PAIRS; i++) begin
      even_ring[i] <= even_ring[i-1];
      odd_ring[i]  <= odd_ring[i-1];
    end
  end

  // --------------------------------------------------------------------------
  // Holding register and drain
  // --------------------------------------------------------------------------

  // A finished block moves to the holding register one cycle before pair 0
  // of the next block reloads, and drains over the next block's 72 reads.
  logic              move;
  logic [2:0]        move_block;
  logic              draining;
  logic [3:0]        drain_count;
  logic [2:0]        drain_block;
  logic [15:0][21:0] holding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move       <= 1'b0;
      move_block <= '0;
    end else begin
      move       <= block_end_sum;
      move_block <= block_sum;
    end
  end

  // After the last pair of a block, pair t sits at ring position 7 - t.
  always_ff @(posedge sum_clk) begin
    if (move) begin
      for (int t = 0; t < RING_PAIRS; t++) begin
        holding[2*t]   <= even_ring[RING_PAIRS-1-t];
        holding[2*t+1] <= odd_ring[RING_PAIRS-1-t];
      end
    end else begin
      for (int j = 0; j < 15; j++) begin
        holding[j] <= holding[j+1];
      end
      holding[15] <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining    <= 1'b0;
      drain_count <= '0;
      drain_block <= '0;
    end else if (move) begin
      draining    <= 1'b1;
      drain_count <= '0;
      drain_block <= move_block;
    end else if (draining) begin
      drain_count <= drain_count + 4'd1;
      if (drain_count == 4'd15) begin
        draining <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Guard words and beamsum writes
  // --------------------------------------------------------------------------

  // The 32 guard words (0 to 15 and 144 to 159) are written as zeros at the
  // start of every reform, long before the first block drains.
  logic       guarding;
  logic [4:0] guard_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guarding    <= 1'b0;
      guard_count <= '0;
    end else if (start) begin
      guarding    <= 1'b1;
      guard_count <= '0;
    end else if (guarding) begin
      guard_count <= guard_count + 5'd1;
      if (guard_count == 5'd31) begin
        guarding <= 1'b0;
      end
    end
  end

  logic [7:0] guard_address;

  assign guard_address = guard_count[4] ? {3'b100, guard_count} : {3'b000, guard_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beamsum_write   <= 1'b0;
      beamsum_address <= '0;
      beamsum_data    <= '0;
    end else begin
      beamsum_write <= draining | guarding;
      if (draining) begin
        beamsum_address <= 8'd16 + {1'b0, drain_block, drain_count};
        beamsum_data    <= {{10{holding[0][21]}}, holding[0]};
      end else begin
        beamsum_address <= guard_address;
        beamsum_data    <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Busy and done
  // --------------------------------------------------------------------------

  logic finish;

  assign finish = draining && (drain_count == 4'd15) && (drain_block == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // A finished block must reach the holding register before pair 0 of the
  // next block reloads its accumulators.
  logic block_unmoved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_unmoved <= 1'b0;
    end else if (block_end_sum) begin
      block_unmoved <= 1'b1;
    end else if (move) begin
      block_unmoved <= 1'b0;
    end
  end
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && pair_sum && reload_sum) begin
      reload_after_move : assert (!block_unmoved);
    end
  end
`else
  // In simulation the check counts from the first core reset: before it, a
  // random initial state (as a simulator's random reset gives) is no state
  // of the design. Synthesis reads the check as it was, so that its netlist
  // stays the release's.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && pair_sum && reload_sum) begin
      reload_after_move : assert (!block_unmoved);
    end
  end
`endif

endmodule
