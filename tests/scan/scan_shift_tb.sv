// ============================================================================
// scan_shift_tb.sv : shift a marker and a pattern through every chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  parameter int CHAINS        = 16;
  parameter int APB_CHAIN     = 15;
  parameter int MAX_LENGTH    = 20000;
  parameter int PATTERN_EXTRA = 64;
  parameter int SEED          = 1;

  localparam real HALF_PERIOD  = 20.0;
  localparam real PCLK_OFFSET  = 7.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  REPORT_LIMIT = 20;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              clk;
  logic              pclk;
  logic              rst_n;
  logic              presetn;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each clock runs only while its own chains shift, so a flop on the other
  // clock shows as a chain that loses or repeats bits.
  bit run_clk  = 1'b0;
  bit run_pclk = 1'b0;

  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = run_clk ? ~clk : 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever begin
      #(HALF_PERIOD);
      pclk = run_pclk ? ~pclk : 1'b0;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  int failures     = 0;
  int random_state = SEED;
  int lengths [CHAINS];
  int mismatches [CHAINS];

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("SCAN FAIL  %0.3f ns  %s", $realtime, message);
    end
  endfunction

  function automatic bit on_pclk(int chain);
    return chain == APB_CHAIN;
  endfunction

  function automatic string clock_name(bit apb);
    if (apb) begin
      return "pclk";
    end
    return "clk";
  endfunction

  task automatic wait_falling(bit apb);
    if (apb) begin
      @(negedge pclk);
    end else begin
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Shift of one clock domain
  // ==========================================================================

  // Bits enter scan_in after each falling edge and scan_out is read before
  // the next drive, so a chain of n flops returns bit j at sample j + n.
  task automatic shift_domain(bit apb);
    int                longest;
    int                pattern_length;
    int                cycle;
    int                pending;
    bit                pattern [];
    logic [CHAINS-1:0] held;
    logic              expected;

    held = scan_out;

    // marker
    pending = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_pclk(chain) == apb) begin
        lengths[chain] = -1;
        pending++;
      end
    end
    cycle = 0;
    while (pending > 0 && cycle <= MAX_LENGTH) begin
      wait_falling(apb);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_pclk(chain) == apb && lengths[chain] < 0 && cycle > 0 && scan_out[chain] === 1'b1) begin
          lengths[chain] = cycle;
          pending--;
        end
        if (on_pclk(chain) == apb) begin
          scan_in[chain] = cycle == 0;
        end
      end
      cycle++;
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_pclk(chain) == apb) begin
        if (lengths[chain] < 0) begin
          fail($sformatf("chain %0d is broken: no marker within %0d cycles, scan_out is %b",
                         chain, MAX_LENGTH, scan_out[chain]));
        end else if (lengths[chain] > longest) begin
          longest = lengths[chain];
        end
      end
    end

    // alternating bits, then random bits that differ between chains
    pattern_length = longest + PATTERN_EXTRA;
    pattern = new[CHAINS * pattern_length];
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
        if (bit_index < pattern_length / 2) begin
          pattern[chain * pattern_length + bit_index] = (bit_index + chain) % 2;
        end else begin
          pattern[chain * pattern_length + bit_index] = $random(random_state);
        end
      end
    end

    // pattern
    for (cycle = 0; cycle < pattern_length + longest; cycle++) begin
      wait_falling(apb);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_pclk(chain) != apb || lengths[chain] < 0) begin
          continue;
        end
        if (cycle >= lengths[chain] && cycle - lengths[chain] < pattern_length) begin
          expected = pattern[chain * pattern_length + cycle - lengths[chain]];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            fail($sformatf("chain %0d bit %0d reads %b, %b was shifted in",
                           chain, cycle - lengths[chain], scan_out[chain], expected));
          end
        end else if (cycle < lengths[chain] && scan_out[chain] !== 1'b0) begin
          mismatches[chain]++;
          fail($sformatf("chain %0d reads %b before the pattern, the zeros behind the marker were lost",
                         chain, scan_out[chain]));
        end
        scan_in[chain] = cycle < pattern_length ? pattern[chain * pattern_length + cycle] : 1'b0;
      end
    end

    // chains of the stopped clock must hold
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_pclk(chain) != apb && scan_out[chain] !== held[chain]) begin
        fail($sformatf("chain %0d moved from %b to %b while its clock was stopped",
                       chain, held[chain], scan_out[chain]));
      end
    end
    $display("SCAN %s chains shifted %0d bits of pattern", clock_name(apb), pattern_length);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int shortest;
    int longest;

    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
    end

    // Scan mode bypasses the reset synchronizers, so the resets act at once.
    scan_mode = 1'b1;
    scan_en   = 1'b0;
    scan_in   = '0;
    rst_n     = 1'b0;
    presetn   = 1'b0;
    run_clk   = 1'b1;
    run_pclk  = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b1;

    run_pclk = 1'b0;
    repeat (2) @(posedge clk);
    shift_domain(1'b0);

    run_clk  = 1'b0;
    run_pclk = 1'b1;
    repeat (2) @(posedge pclk);
    shift_domain(1'b1);
    run_pclk = 1'b0;

    shortest = MAX_LENGTH + 1;
    longest  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d %s length %0d mismatches %0d",
               chain, clock_name(on_pclk(chain)), lengths[chain], mismatches[chain]);
      if (lengths[chain] >= 0) begin
        shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
        longest  = lengths[chain] > longest ? lengths[chain] : longest;
      end
    end
    $display("SCAN chains %0d, lengths %0d to %0d, failures %0d", CHAINS, shortest, longest, failures);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
