// ============================================================================
// aberration_corrector_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module aberration_corrector_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int    INPUT_BEATS      = 1024;
  localparam int    PACKET_BEATS     = 80;
  localparam int    PROFILE_BEATS    = 16;
  localparam int    ITERATION_CYCLES = 10500;
  localparam real   PCLK_PERIOD      = 20.0;
  localparam int    SETTLE_PCLK      = 25;
  localparam int    APB_WATCHDOG     = 64;
  localparam int    FAILURE_LIMIT    = 8;
  localparam real   SAMPLE_LEAD      = 0.1;
  localparam real   DRIVE_DELAY      = 1.0;
  localparam string CASES            = "tests/cases/";

  localparam logic [11:0] ADDR_GAIN       = 12'h000;
  localparam logic [11:0] ADDR_THRESHOLD  = 12'h004;
  localparam logic [11:0] ADDR_ITER_LIMIT = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_CYCLES     = 12'h010;

  typedef struct {
    int gain;
    int threshold;
    int limit;
  } setting_t;

  localparam setting_t DEFAULT_SETTING = '{256, 32, 4};

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         in_last;
  logic         out_valid;
  logic         out_ready;
  logic [63:0]  out_data;
  logic         out_last;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  aberration_corrector dut (.*);

  // ==========================================================================
  // Failures and random numbers
  // ==========================================================================

  int          failures     = 0;
  longint      cycle_count  = 0;
  int unsigned random_state = 32'h2545_F491;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL  %0.3f ns  cycle %0d  %s", $realtime, cycle_count, message);
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL  stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(next_random() % 100000) / 100000.0;
  endfunction

  function automatic logic [127:0] random_word();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_period = 8.695;
  real pclk_slip  = 0.0;

  // Outputs are copied just ahead of each rising edge and inputs change just
  // after it. The bench then never depends on the simulator's order of
  // processes that wake on the same edge.
  logic        sampled_rst_n;
  logic        sampled_in_ready;
  logic        sampled_out_valid;
  logic [63:0] sampled_out_data;
  logic        sampled_out_last;
  logic        sampled_presetn;
  logic        sampled_pready;
  logic [31:0] sampled_prdata;
  logic        sampled_pslverr;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0 - SAMPLE_LEAD);
      sampled_rst_n     = rst_n;
      sampled_in_ready  = in_ready;
      sampled_out_valid = out_valid;
      sampled_out_data  = out_data;
      sampled_out_last  = out_last;
      #(SAMPLE_LEAD);
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  // The pclk phase is moved by stretching one low phase, as a sweep would see
  // with a free-running oscillator.
  initial begin
    pclk = 1'b0;
    #3.1;
    forever begin
      #(PCLK_PERIOD / 2.0 - SAMPLE_LEAD);
      sampled_presetn = presetn;
      sampled_pready  = pready;
      sampled_prdata  = prdata;
      sampled_pslverr = pslverr;
      #(SAMPLE_LEAD);
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      if (pclk_slip > 0.0) begin
        #(pclk_slip);
        pclk_slip = 0.0;
      end
    end
  end

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic next_clk_drive();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic next_pclk_drive();
    @(posedge pclk);
    #(DRIVE_DELAY);
  endtask

  // ==========================================================================
  // Vector files
  // ==========================================================================

  logic [127:0] hex_words[$];

  function automatic bit is_hex_digit(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
           (character >= "A" && character <= "F");
  endfunction

  function automatic string strip(string text);
    int first = 0;
    int last  = text.len() - 1;
    while (last >= 0 && (text.getc(last) == 8'h0A || text.getc(last) == 8'h0D ||
                         text.getc(last) == " " || text.getc(last) == 8'h09))
      last--;
    while (first <= last && (text.getc(first) == " " || text.getc(first) == 8'h09))
      first++;
    if (last < first)
      return "";
    return text.substr(first, last);
  endfunction

  // Every data line must hold exactly the stated number of hex digits, so a
  // short or truncated file fails here instead of reading as zeros.
  function automatic bit read_hex(string path, int digits, int count);
    int           file;
    int           line_number = 0;
    string        line;
    logic [127:0] value;
    hex_words.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    while ($fgets(line, file) > 0) begin
      line_number++;
      line = strip(line);
      if (line.len() == 0 || (line.len() >= 2 && line.substr(0, 1) == "//"))
        continue;
      for (int i = 0; i < line.len(); i++)
        if (!is_hex_digit(line.getc(i)))
          line = "";
      if (line.len() != digits) begin
        fail($sformatf("%s:%0d: expected %0d hex digits", path, line_number, digits));
        $fclose(file);
        return 0;
      end
      void'($sscanf(line, "%h", value));
      hex_words.push_back(value);
    end
    $fclose(file);
    if (hex_words.size() != count) begin
      fail($sformatf("%s: %0d words, expected %0d", path, hex_words.size(), count));
      return 0;
    end
    return 1;
  endfunction

  function automatic string case_name(string source, setting_t setting);
    return $sformatf("%s__g%0d_t%0d_l%0d", source, setting.gain, setting.threshold, setting.limit);
  endfunction

  // ==========================================================================
  // Expected packets
  // ==========================================================================

  // One expectation per segment that must produce a packet. A segment whose
  // configuration may legally be one of several carries one candidate each.
  class expectation;
    string       label;
    string       cases[$];
    logic [63:0] words[$];
    logic [3:0]  status[$];
  endclass

  expectation pending[$];

  function automatic bit add_candidate(expectation entry, string source, setting_t setting);
    string name = case_name(source, setting);
    if (!read_hex({CASES, name, ".out.hex"}, 16, PACKET_BEATS))
      return 0;
    foreach (hex_words[i])
      entry.words.push_back(hex_words[i][63:0]);
    if (!read_hex({CASES, name, ".status.hex"}, 8, 1))
      return 0;
    if (hex_words[0][31:4] != 0)
      fail($sformatf("%s.status.hex sets bits above STATUS[3:0]", name));
    entry.status.push_back(hex_words[0][3:0]);
    entry.cases.push_back(name);
    return 1;
  endfunction

  function automatic void expect_packet(string source, setting_t setting);
    expectation entry = new;
    entry.label = case_name(source, setting);
    if (add_candidate(entry, source, setting))
      pending.push_back(entry);
  endfunction

  function automatic void expect_one_of(string source, setting_t first, setting_t second,
                                        setting_t third);
    expectation entry = new;
    entry.label = $sformatf("%s, one of three settings", source);
    if (add_candidate(entry, source, first) && add_candidate(entry, source, second) &&
        add_candidate(entry, source, third))
      pending.push_back(entry);
  endfunction

  // ==========================================================================
  // Stream monitors
  // ==========================================================================

  bit          checks_armed       = 0;
  int          core_low_edges     = 0;
  int          core_resets        = 0;
  int          segments_expected  = 0;
  int          frame_errors_expected = 0;

  expectation  current;
  int          beat_number;
  bit          candidate_bad[$];
  int          first_bad_beat[$];
  logic [63:0] received[PACKET_BEATS];
  int          packets_started    = 0;
  int          packets_done       = 0;
  int          matched_index;
  string       matched_case;
  logic [3:0]  matched_status;
  longint      packet_latency     = 0;
  longint      packet_start_cycle = 0;
  longint      packet_cycles      = 0;
  int          overlap_beats      = 0;
  int          packet_overlap     = 0;
  longint      last_beat_cycle    = 0;

  logic        held_valid         = 0;
  logic [63:0] held_data;
  logic        held_last;

  function automatic string describe_beat(int beat);
    if (beat < PROFILE_BEATS)
      return $sformatf("beat %0d (profile channels %0d to %0d)", beat, 4 * beat, 4 * beat + 3);
    return $sformatf("beat %0d (beamsum depths %0d and %0d)", beat, 2 * (beat - PROFILE_BEATS),
                     2 * (beat - PROFILE_BEATS) + 1);
  endfunction

  function automatic void close_packet();
    matched_index = -1;
    if (beat_number == PACKET_BEATS)
      for (int c = 0; c < current.cases.size(); c++)
        if (!candidate_bad[c] && matched_index < 0)
          matched_index = c;
    if (matched_index < 0) begin
      for (int c = 0; c < current.cases.size(); c++) begin
        int beat = first_bad_beat[c];
        if (beat >= 0)
          $display("  %s: first difference at %s: expected %h, received %h", current.cases[c],
                   describe_beat(beat), current.words[c * PACKET_BEATS + beat], received[beat]);
      end
      fail($sformatf("packet %0d (%s) does not match after %0d beats", packets_done,
                     current.label, beat_number));
      matched_case   = current.cases[0];
      matched_status = current.status[0];
    end else begin
      matched_case   = current.cases[matched_index];
      matched_status = current.status[matched_index];
    end
    packets_done++;
    segments_expected++;
    packet_overlap   = overlap_beats;
    packet_cycles    = cycle_count - packet_start_cycle + 1;
    current = null;
  endfunction

  function automatic void take_result_beat(logic [63:0] data, logic last);
    if (current == null) begin
      if (pending.size() == 0) begin
        fail($sformatf("result beat with no segment pending (out_data %h, out_last %b)", data,
                       last));
        return;
      end
      current = pending.pop_front();
      beat_number = 0;
      candidate_bad.delete();
      first_bad_beat.delete();
      foreach (current.cases[c]) begin
        candidate_bad.push_back(0);
        first_bad_beat.push_back(-1);
      end
      packets_started++;
      packet_latency     = cycle_count - last_beat_cycle;
      packet_start_cycle = cycle_count;
      overlap_beats      = 0;
    end
    received[beat_number] = data;
    foreach (current.cases[c])
      if (!candidate_bad[c] && data !== current.words[c * PACKET_BEATS + beat_number]) begin
        candidate_bad[c]  = 1;
        first_bad_beat[c] = beat_number;
      end
    if (last !== (beat_number == PACKET_BEATS - 1))
      fail($sformatf("out_last is %b on beat %0d", last, beat_number));
    beat_number++;
    if (beat_number == PACKET_BEATS || last === 1'b1)
      close_packet();
  endfunction

  // A core reset drops every segment that is loaded, in processing or in
  // output, and clears the core's status counters.
  function automatic void core_reset_acted();
    if (current != null)
      $display("  packet %s dropped by core reset after %0d beats", current.label, beat_number);
    current = null;
    pending.delete();
    segments_expected     = 0;
    frame_errors_expected = 0;
    held_valid            = 0;
    core_resets++;
  endfunction

  real last_clk_edge = 0.0;

  always @(posedge clk) begin
    cycle_count++;
    last_clk_edge = $realtime;
    if (!sampled_rst_n)
      core_low_edges++;
    else
      core_low_edges = 0;

    if (checks_armed) begin
      // ports closed in reset
      if (core_low_edges >= 3 && (sampled_in_ready !== 1'b0 || sampled_out_valid !== 1'b0))
        fail($sformatf("in_ready %b, out_valid %b while the core is in reset", sampled_in_ready,
                       sampled_out_valid));

      // held result beat
      if (held_valid && sampled_rst_n && core_low_edges == 0 &&
          (sampled_out_valid !== 1'b1 || sampled_out_data !== held_data ||
           sampled_out_last !== held_last))
        fail($sformatf("result beat changed before acceptance: out_valid %b, out_data %h",
                       sampled_out_valid, sampled_out_data));
      held_valid = sampled_out_valid === 1'b1 && out_ready === 1'b0 && sampled_rst_n &&
                   core_low_edges == 0;
      held_data  = sampled_out_data;
      held_last  = sampled_out_last;

      // beats
      if (in_valid && sampled_in_ready === 1'b1 && current != null)
        overlap_beats++;
      if (sampled_out_valid === 1'b1 && out_ready)
        take_result_beat(sampled_out_data, sampled_out_last);

      if (core_low_edges == 2)
        core_reset_acted();
    end
  end

  // ==========================================================================
  // Result stream backpressure
  // ==========================================================================

  int ready_percent = 100;
  bit ready_manual  = 0;
  int ready_stall   = 0;

  initial begin
    forever begin
      next_clk_drive();
      if (!ready_manual) begin
        if (ready_stall > 0) begin
          ready_stall--;
          out_ready = 1'b0;
        end else if (ready_percent < 100 && random_range(0, 999) < 3) begin
          ready_stall = random_range(20, 300);
          out_ready = 1'b0;
        end else begin
          out_ready = random_range(0, 99) < ready_percent;
        end
      end
    end
  end

  // ==========================================================================
  // Input stream
  // ==========================================================================

  logic [127:0] segment_words[$];
  bit           sender_active      = 0;
  bit           hold_last_beat     = 0;
  bit           last_beat_waiting  = 0;
  int           beats_sent         = 0;
  int           segments_sent      = 0;

  task automatic idle_input(int cycles);
    in_valid = 1'b0;
    in_last  = 1'b0;
    in_data  = random_word();
    repeat (cycles) next_clk_drive();
  endtask

  // Sends beats 0 to beats - 1 of a segment, with in_last on last_index (-1
  // for none). A core reset that acts during the segment ends it early.
  task automatic send_segment(string source, int gap_percent = 0, int beats = INPUT_BEATS,
                              int last_index = INPUT_BEATS - 1, bit hold_last = 0);
    int resets;
    wait (!sender_active);
    sender_active = 1;
    resets = core_resets;
    if (!read_hex({CASES, source, ".in.hex"}, 32, INPUT_BEATS)) begin
      sender_active = 0;
      return;
    end
    segment_words  = hex_words;
    beats_sent     = 0;
    hold_last_beat = hold_last;
    next_clk_drive();

    for (int n = 0; n < beats && core_resets == resets; n++) begin
      // gaps
      if (gap_percent > 0 && random_range(0, 99) < gap_percent) begin
        if (random_range(0, 99) < 3)
          idle_input(random_range(20, 200));
        else
          idle_input(random_range(1, 4));
        if (core_resets != resets)
          break;
      end

      // held last beat
      if (hold_last && n == beats - 1) begin
        in_valid = 1'b0;
        in_last  = 1'b0;
        last_beat_waiting = 1;
        wait (!hold_last_beat || core_resets != resets);
        last_beat_waiting = 0;
        if (core_resets != resets)
          break;
        next_clk_drive();
      end

      // beat
      in_valid = 1'b1;
      in_data  = segment_words[n];
      in_last  = n == last_index;
      do
        next_clk_drive();
      while (sampled_in_ready !== 1'b1 && core_resets == resets);
      if (core_resets == resets)
        beats_sent++;
    end

    if (core_resets == resets) begin
      last_beat_cycle = cycle_count;
      segments_sent++;
    end
    in_valid = 1'b0;
    in_last  = 1'b0;
    in_data  = random_word();
    sender_active = 0;
  endtask

  // ==========================================================================
  // APB master and register model
  // ==========================================================================

  bit          apb_busy       = 0;
  int          apb_low_edges  = 0;
  int          apb_high_edges = 0;
  int          apb_resets     = 0;
  int          apb_waits      = 0;
  logic [31:0] gain_register;
  logic [31:0] threshold_register;
  logic [31:0] limit_register;

  function automatic void restore_register_model();
    gain_register      = 32'd256;
    threshold_register = 32'd32;
    limit_register     = 32'd4;
  endfunction

  function automatic void store_register(logic [11:0] address, logic [31:0] data);
    case (address)
      ADDR_GAIN:       gain_register      = (data[8:0] > 9'd256) ? 32'd256 : {23'd0, data[8:0]};
      ADDR_THRESHOLD:  threshold_register = {16'd0, data[15:0]};
      ADDR_ITER_LIMIT: limit_register     = (data[2:0] > 3'd4) ? 32'd4 : {29'd0, data[2:0]};
      default: ;
    endcase
  endfunction

  function automatic setting_t programmed_setting();
    return '{int'(gain_register), int'(threshold_register), int'(limit_register)};
  endfunction

  always @(posedge pclk) begin
    if (!sampled_presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
    end else begin
      apb_low_edges = 0;
      apb_high_edges++;
    end
    if (checks_armed) begin
      if (apb_low_edges >= 3 && sampled_pready !== 1'b0)
        fail("pready high while the APB logic is in reset");
      if (apb_high_edges >= 3 && sampled_pready === 1'b1 && !(psel && penable))
        fail("pready high outside an access phase");
      // A transfer that completes on the second low edge still belongs to the
      // state before the reset, so the model follows one edge later.
      if (apb_low_edges == 3) begin
        restore_register_model();
        apb_resets++;
      end
    end
  end

  // One transfer. The master gives up when presetn is low at an edge without
  // pready, unless told to hold the access phase through the reset.
  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] read_data,
                              output bit error, output bit done, input int max_waits = 0,
                              input bit hold_through_reset = 0);
    int waits = 0;
    wait (!apb_busy);
    apb_busy = 1;
    next_pclk_drive();
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    next_pclk_drive();
    penable = 1'b1;
    done = 0;
    forever begin
      next_pclk_drive();
      if (sampled_pready === 1'b1) begin
        done = 1;
        break;
      end
      if (!sampled_presetn && !hold_through_reset)
        break;
      waits++;
      if (waits > max_waits + APB_WATCHDOG) begin
        fail($sformatf("APB %s of 0x%03h not answered after %0d wait states",
                       write ? "write" : "read", address, waits));
        break;
      end
    end
    read_data = sampled_prdata;
    error     = sampled_pslverr;
    apb_waits = waits;
    if (done && waits > max_waits)
      fail($sformatf("APB %s of 0x%03h took %0d wait states, at most %0d allowed",
                     write ? "write" : "read", address, waits, max_waits));
    if (done && write && !error)
      store_register(address, data);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = next_random() % 2 == 0;
    paddr   = 12'(next_random());
    pwdata  = next_random();
    apb_busy = 0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, bit expect_error = 0,
                                int max_waits = 0);
    logic [31:0] unused;
    bit          error;
    bit          done;
    apb_transfer(1'b1, address, data, unused, error, done, max_waits);
    if (!done)
      fail($sformatf("APB write of 0x%03h abandoned", address));
    else if (error !== expect_error)
      fail($sformatf("APB write of 0x%08h to 0x%03h: pslverr %b, expected %b", data, address,
                     error, expect_error));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value,
                               input int max_waits = 0);
    bit error;
    bit done;
    apb_transfer(1'b0, address, 32'h0, value, error, done, max_waits);
    if (!done)
      fail($sformatf("APB read of 0x%03h abandoned", address));
    else if (address <= ADDR_CYCLES && address[1:0] == 2'b00 && error !== 1'b0)
      fail($sformatf("APB read of 0x%03h: pslverr %b", address, error));
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected,
                                input int max_waits = 0);
    logic [31:0] value;
    read_register(address, value, max_waits);
    if (value !== expected)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  task automatic check_settings();
    check_register(ADDR_GAIN, gain_register);
    check_register(ADDR_THRESHOLD, threshold_register);
    check_register(ADDR_ITER_LIMIT, limit_register);
  endtask

  task automatic configure(setting_t setting);
    if (gain_register != setting.gain)
      write_register(ADDR_GAIN, setting.gain);
    if (threshold_register != setting.threshold)
      write_register(ADDR_THRESHOLD, setting.threshold);
    if (limit_register != setting.limit)
      write_register(ADDR_ITER_LIMIT, setting.limit);
  endtask

  // ==========================================================================
  // Status
  // ==========================================================================

  logic [31:0] last_cycles = 0;

  function automatic logic [31:0] status_word(logic [3:0] low, int segments, int frames);
    return {8'h00, 8'(frames), 8'(segments), 4'h0, low};
  endfunction

  task automatic check_status();
    logic [31:0] status;
    logic [31:0] cycles;
    logic [31:0] expected = status_word(matched_status, segments_expected, frame_errors_expected);
    read_register(ADDR_STATUS, status);
    read_register(ADDR_CYCLES, cycles);
    if (status !== expected)
      fail($sformatf("STATUS 0x%08h after %s, expected 0x%08h", status, matched_case, expected));
    if (cycles[31:14] != 0)
      fail($sformatf("CYCLES 0x%08h sets bits above 13", cycles));
    if ((matched_status[2:0] == 0) != (cycles == 0))
      fail($sformatf("CYCLES %0d after a segment of %0d iterations", cycles, matched_status[2:0]));
    last_cycles = cycles;
  endtask

  task automatic check_status_cleared();
    check_register(ADDR_STATUS, 32'h0);
    check_register(ADDR_CYCLES, 32'h0);
  endtask

  task automatic wait_packets(int count, int timeout_cycles);
    longint deadline = cycle_count + timeout_cycles;
    while (packets_done < count) begin
      @(posedge clk);
      if (cycle_count > deadline) begin
        fail($sformatf("packet %0d not complete after %0d cycles (%0d pending)", count,
                       timeout_cycles, pending.size()));
        return;
      end
    end
  endtask

  function automatic int segment_timeout(int limit);
    return 3 * (INPUT_BEATS + (limit + 1) * ITERATION_CYCLES + 2 * PACKET_BEATS) + 20000;
  endfunction

  // A segment run alone: load, processing, packet and status.
  task automatic run_segment(string source, setting_t setting, int gap_percent = 0);
    int target = packets_done + 1;
    configure(setting);
    expect_packet(source, setting);
    send_segment(source, gap_percent);
    wait_packets(target, segment_timeout(setting.limit));
    check_status();
    $display("  %-30s status %h  CYCLES %0d  latency %0d cycles", matched_case, matched_status,
             last_cycles, packet_latency);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pulse_core_reset(real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(real length);
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;
  endtask

  // rst_n alone at its minimum length. The next segment is offered from the
  // cycle after the reset acts, so in_valid is high through the release.
  task automatic core_reset_then_send(string source, setting_t setting, bit read_after = 1);
    int resets = core_resets;
    fork
      pulse_core_reset(4.0 * clk_period);
      begin
        wait (core_resets != resets);
        expect_packet(source, setting);
        send_segment(source);
      end
      if (read_after) begin
        @(posedge rst_n);
        check_register(ADDR_GAIN, gain_register);
        wait_pclk(SETTLE_PCLK);
        check_status_cleared();
        check_settings();
      end
    join
  endtask

  // presetn alone at its minimum length, with a write in the first pclk cycle
  // after the release.
  task automatic apb_reset_then_write(logic [11:0] address, logic [31:0] data);
    fork
      pulse_apb_reset(4.0 * PCLK_PERIOD);
      begin
        @(posedge presetn);
        write_register(address, data, 0, 1);
      end
    join
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  task automatic power_up();
    rst_n     = 1'b0;
    presetn   = 1'b0;
    in_valid  = 1'b0;
    in_last   = 1'b0;
    in_data   = '0;
    out_ready = 1'b1;
    psel      = 1'b0;
    penable   = 1'b0;
    pwrite    = 1'b0;
    paddr     = '0;
    pwdata    = '0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = '0;
    restore_register_model();
    #(8 * PCLK_PERIOD);
    checks_armed = 1;
    #3.3;
    presetn = 1'b1;
    #5.9;
    rst_n = 1'b1;
    wait_pclk(SETTLE_PCLK);
    check_settings();
    check_status_cleared();
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    string  sources[4] = '{"planted_int", "noise", "planted_frac", "late2"};
    int     longest    = 0;
    fork
      foreach (sources[i]) begin
        expect_packet(sources[i], DEFAULT_SETTING);
        send_segment(sources[i]);
      end
      for (int i = 0; i < 4; i++) begin
        wait_packets(i + 1, segment_timeout(4));
        check_status();
        $write("  %-26s status %h  CYCLES %0d  latency %0d  ", matched_case, matched_status,
               last_cycles, packet_latency);
        $display("packet %0d cycles, %0d beats loaded meanwhile", packet_cycles, packet_overlap);
        if (i < 3 && packet_overlap == 0)
          fail("no input beat was accepted while the packet was sent");
        if (last_cycles > packet_latency ||
            last_cycles * matched_status[2:0] + 2500 < packet_latency)
          fail($sformatf("CYCLES %0d does not fit %0d iterations in %0d cycles", last_cycles,
                         matched_status[2:0], packet_latency));
        if (last_cycles > longest)
          longest = last_cycles;
      end
    join
    $display("FIGURE iteration_cycles %0d", longest);
  endtask

  // ==========================================================================
  // Run: stalls
  // ==========================================================================

  task automatic run_stalls();
    string    sources[6]  = '{"planted_int", "zero", "planted_int", "fullscale", "late2",
                              "planted_int"};
    setting_t settings[6] = '{'{256, 32, 0}, DEFAULT_SETTING, '{128, 32, 1}, DEFAULT_SETTING,
                              DEFAULT_SETTING, '{256, 32, 0}};
    configure(settings[0]);
    ready_percent = 55;

    // The next segment's setting is written once the current packet has
    // started, because the current segment captured its own at its reform.
    fork
      foreach (sources[i]) begin
        expect_packet(sources[i], settings[i]);
        send_segment(sources[i], 35);
      end
      for (int i = 0; i < 6; i++) begin
        wait (packets_started > i);
        if (i < 5)
          configure(settings[i + 1]);
        wait_packets(i + 1, segment_timeout(4));
        check_status();
        $display("  %-30s status %h  CYCLES %0d", matched_case, matched_status, last_cycles);
      end
    join
    ready_percent = 100;
  endtask

  // ==========================================================================
  // Run: config
  // ==========================================================================

  task automatic check_write(logic [11:0] address, logic [31:0] data, logic [31:0] expected);
    write_register(address, data);
    check_register(address, expected);
  endtask

  // With scan_mode high both resets bypass their synchronizers. A presetn
  // pulse between two pclk edges must then clear the registers, and a setup
  // phase sampled at the first edge after a release must need no wait state.
  task automatic check_scan_resets();
    int waited;

    next_clk_drive();
    scan_mode = 1'b1;
    write_register(ADDR_GAIN, 32'd128);
    check_register(ADDR_GAIN, 32'd128);

    // presetn between edges
    @(posedge pclk);
    #(5.0);
    presetn = 1'b0;
    #(5.0);
    presetn = 1'b1;
    restore_register_model();
    check_register(ADDR_GAIN, 32'd256);

    // access in the first cycle after presetn
    write_register(ADDR_THRESHOLD, 32'd77);
    presetn = 1'b0;
    wait_pclk(4);
    fork
      begin
        @(posedge pclk);
        #(DRIVE_DELAY + 1.0);
        presetn = 1'b1;
      end
      check_register(ADDR_THRESHOLD, 32'd32);
    join
    check_settings();

    // rst_n mid-cycle
    wait_pclk(SETTLE_PCLK);
    if (sampled_in_ready !== 1'b1)
      fail("in_ready low before the scan mode core reset");
    @(posedge clk);
    #(clk_period / 2.0);
    rst_n = 1'b0;
    #(1.0);
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fail($sformatf("scan mode rst_n leaves in_ready %b, out_valid %b", in_ready, out_valid));
    wait_clk(4);
    #(clk_period / 2.0);
    rst_n = 1'b1;
    waited = 0;
    while (sampled_in_ready !== 1'b1 && waited < 20 * PCLK_PERIOD / clk_period) begin
      @(posedge clk);
      waited++;
    end
    if (sampled_in_ready !== 1'b1)
      fail("in_ready still low 20 pclk cycles after a scan mode core reset");
    $display("  scan mode: presetn and rst_n act directly, in_ready back after %0d cycles",
             waited);

    // back to functional mode through both resets
    rst_n   = 1'b0;
    presetn = 1'b0;
    wait_pclk(2);
    scan_mode = 1'b0;
    wait_pclk(4);
    rst_n   = 1'b1;
    #(3.3);
    presetn = 1'b1;
    wait_pclk(SETTLE_PCLK);
    check_settings();
    check_status_cleared();
  endtask

  task automatic run_config();
    logic [11:0] unmapped[6]   = '{12'h014, 12'h018, 12'h020, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] misaligned[6] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h00A, 12'h00F};
    logic [31:0] value;
    bit          error;
    bit          done;
    int          target;

    check_scan_resets();

    // clamps and field widths
    check_write(ADDR_GAIN, 32'h0000_0000, 32'h0000_0000);
    check_write(ADDR_GAIN, 32'h0000_0080, 32'h0000_0080);
    check_write(ADDR_GAIN, 32'h0000_0100, 32'h0000_0100);
    check_write(ADDR_GAIN, 32'h0000_01FF, 32'h0000_0100);
    check_write(ADDR_GAIN, 32'h0000_0101, 32'h0000_0100);
    check_write(ADDR_GAIN, 32'h0000_0200, 32'h0000_0000);
    check_write(ADDR_GAIN, 32'hFFFF_FE80, 32'h0000_0080);
    check_write(ADDR_THRESHOLD, 32'h0000_0000, 32'h0000_0000);
    check_write(ADDR_THRESHOLD, 32'h0000_FFFF, 32'h0000_FFFF);
    check_write(ADDR_THRESHOLD, 32'hA5A5_1234, 32'h0000_1234);
    for (int limit = 0; limit < 8; limit++)
      check_write(ADDR_ITER_LIMIT, limit, limit > 4 ? 4 : limit);
    check_write(ADDR_ITER_LIMIT, 32'hFFFF_FFF9, 32'h0000_0001);
    check_write(ADDR_ITER_LIMIT, 32'h0000_0008, 32'h0000_0000);

    // refused writes change nothing
    write_register(ADDR_GAIN, 32'h55);
    write_register(ADDR_THRESHOLD, 32'h1234);
    write_register(ADDR_ITER_LIMIT, 32'h3);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF, 1);
    write_register(ADDR_CYCLES, 32'hFFFF_FFFF, 1);
    foreach (unmapped[i])
      write_register(unmapped[i], 32'hFFFF_FFFF, 1);
    foreach (misaligned[i])
      write_register(misaligned[i], 32'h0000_0000, 1);
    check_settings();
    check_status_cleared();

    // reads of holes return zero
    foreach (unmapped[i]) begin
      apb_transfer(1'b0, unmapped[i], 32'h0, value, error, done);
      if (!done || value !== 32'h0)
        fail($sformatf("read of unmapped 0x%03h returns 0x%08h", unmapped[i], value));
    end
    foreach (misaligned[i]) begin
      apb_transfer(1'b0, misaligned[i], 32'h0, value, error, done);
      if (!done || value !== 32'h0)
        fail($sformatf("read of misaligned 0x%03h returns 0x%08h", misaligned[i], value));
    end

    // clamped writes reach the core
    write_register(ADDR_GAIN, 32'h1FF);
    write_register(ADDR_THRESHOLD, 32'h0);
    write_register(ADDR_ITER_LIMIT, 32'h7);
    check_settings();

    // A write during processing must wait for the next segment.
    target = packets_done + 1;
    expect_packet("planted_int", '{256, 0, 4});
    send_segment("planted_int");
    wait_clk(3000);
    configure('{0, 32, 4});
    wait_packets(target, segment_timeout(4));
    check_status();
    $display("  %-30s status %h  CYCLES %0d", matched_case, matched_status, last_cycles);
    run_segment("planted_int", '{0, 32, 4});

    // A write 20 pclk cycles ahead of the reform takes effect.
    target = packets_done + 1;
    expect_packet("planted_int", '{128, 32, 1});
    fork
      send_segment("planted_int", 0, INPUT_BEATS, INPUT_BEATS - 1, 1);
      begin
        wait (last_beat_waiting);
        write_register(ADDR_GAIN, 32'd128);
        write_register(ADDR_ITER_LIMIT, 32'd1);
        wait_pclk(20);
        hold_last_beat = 0;
      end
    join
    wait_packets(target, segment_timeout(1));
    check_status();
    $display("  %-30s status %h  CYCLES %0d", matched_case, matched_status, last_cycles);

    run_segment("planted_int", '{256, 65535, 4});
    run_segment("planted_int", '{256, 32, 0});
    run_segment("planted_int", '{256, 32, 2});
    check_settings();
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================

  // After a core reset the first configuration copy that the core takes
  // raises in_ready, so a write in the recovery window shows the edge count of
  // a transfer at the port. The transfer starts at the pclk edge after the one
  // that completes the write, the core sees its toggle at the second clk edge
  // and captures at the third, and in_ready follows at the fourth.
  localparam int  READY_EDGES = 4;
  localparam real ALIGN_PHASE = 3.47;

  // The write's transfer starts 104 ns after the release, when the crossing
  // is idle again and well ahead of the restart exchange, and 4.4 ns after a
  // clk edge.
  task automatic check_write_to_ready(setting_t programmed);
    real phase;
    real slip;
    real release_time;
    real start_time;
    int  edges = 0;
    int  rise  = -1;

    // pclk edges ALIGN_PHASE after a clk edge
    @(posedge pclk);
    phase = $realtime - last_clk_edge;
    slip  = ALIGN_PHASE - phase - PCLK_PERIOD;
    while (slip < 0.0)
      slip += clk_period;
    while (slip >= clk_period)
      slip -= clk_period;
    pclk_slip = slip;
    @(posedge pclk);

    fork
      begin
        #(DRIVE_DELAY);
        pulse_core_reset(4.0 * clk_period);
        release_time = $realtime;
      end
      begin
        wait_pclk(3);
        write_register(ADDR_GAIN, programmed.gain);
      end
    join

    // transfer start, then clk edges to in_ready
    @(posedge pclk);
    start_time = $realtime;
    phase      = start_time - last_clk_edge;
    while (rise < 0 && edges < 40) begin
      @(posedge clk);
      edges++;
      if (sampled_in_ready === 1'b1)
        rise = edges - 1;
    end
    $write("  write after rst_n: transfer start %0.1f ns after the release, ",
           start_time - release_time);
    $display("%0.2f ns after a clk edge, in_ready at clk edge %0d", phase, rise);
    if (rise < 0)
      fail($sformatf("in_ready still low %0d clk edges after the transfer start", edges));
    else if (rise != READY_EDGES)
      fail($sformatf("in_ready rose at clk edge %0d after the transfer start, expected %0d", rise,
                     READY_EDGES));
    wait_pclk(SETTLE_PCLK);
    check_status_cleared();
    check_settings();
  endtask

  task automatic run_reset_core();
    setting_t programmed = '{128, 32, 1};
    run_segment("planted_int", programmed);

    // write in the recovery window of a core reset
    check_write_to_ready(programmed);

    // mid-load
    beats_sent = 0;
    fork
      send_segment("noise");
      begin
        wait (beats_sent >= 500);
        #(random_real(0.5, clk_period - 0.5));
        core_reset_then_send("planted_int", programmed);
      end
    join
    wait_packets(packets_done + 1, segment_timeout(1));
    check_status();
    $display("  mid-load reset, then %-20s status %h", matched_case, matched_status);

    // mid-processing
    send_segment("noise");
    wait_clk(random_range(200, 9000));
    #(random_real(0.5, clk_period - 0.5));
    core_reset_then_send("planted_int", programmed);
    wait_packets(packets_done + 1, segment_timeout(1));
    check_status();
    $display("  mid-processing reset, then %-14s status %h", matched_case, matched_status);

    // mid-output
    expect_packet("planted_int", programmed);
    send_segment("planted_int");
    ready_percent = 70;
    wait (current != null && beat_number >= 40);
    #(random_real(0.5, clk_period - 0.5));
    core_reset_then_send("planted_int", programmed);
    ready_percent = 100;
    wait_packets(packets_done + 1, segment_timeout(1));
    check_status();
    $display("  mid-output reset, then %-18s status %h", matched_case, matched_status);
    check_settings();
  endtask

  // ==========================================================================
  // Run: reset_apb
  // ==========================================================================

  // presetn pulsed around one transfer. The transfer must complete, and what
  // it read or wrote must fit the side of the reset on which it completed.
  task automatic transfer_across_apb_reset(bit write, real reset_delay);
    logic [31:0] value;
    bit          error;
    bit          done;
    int          resets = apb_resets;
    int          resets_at_completion;
    int          waits;
    write_register(ADDR_THRESHOLD, 32'h5A);
    fork
      begin
        if (reset_delay < 0.0)
          #(-reset_delay);
        apb_transfer(write, ADDR_THRESHOLD, 32'h77, value, error, done, 40, 1);
        resets_at_completion = apb_resets;
        waits = apb_waits;
      end
      begin
        if (reset_delay > 0.0)
          #(reset_delay);
        pulse_apb_reset(4.0 * PCLK_PERIOD);
      end
    join
    if (!done)
      fail("APB transfer across presetn never completed");
    wait_pclk(SETTLE_PCLK);
    if (!write && value !== (resets_at_completion == resets ? 32'h5A : 32'h20))
      fail($sformatf("read across presetn returns 0x%08h", value));
    check_settings();
    $display("  %s across presetn at +%0.1f ns: %0d wait states, completed %s the reset",
             write ? "write" : "read", reset_delay, waits,
             resets_at_completion == resets ? "before" : "after");
  endtask

  task automatic run_reset_apb();
    logic [31:0] status;
    logic [31:0] cycles;
    int          target;

    // even number of writes
    write_register(ADDR_GAIN, 32'd128);
    wait_pclk(SETTLE_PCLK);
    write_register(ADDR_ITER_LIMIT, 32'd1);
    wait_pclk(SETTLE_PCLK);
    run_segment("planted_int", '{128, 32, 1});
    read_register(ADDR_STATUS, status);
    read_register(ADDR_CYCLES, cycles);
    wait_pclk(random_range(1, 9));
    #(random_real(0.5, 19.5));
    fork
      pulse_apb_reset(4.0 * PCLK_PERIOD);
      begin
        @(posedge presetn);
        check_register(ADDR_GAIN, 32'd256, 1);
      end
      begin
        @(posedge presetn);
        expect_packet("planted_int", DEFAULT_SETTING);
        send_segment("planted_int");
      end
      begin
        @(posedge presetn);
        wait_pclk(SETTLE_PCLK);
        check_register(ADDR_STATUS, status);
        check_register(ADDR_CYCLES, cycles);
        check_settings();
      end
    join
    wait_packets(packets_done + 1, segment_timeout(4));
    check_status();
    $display("  even writes, presetn, then %-14s status %h", matched_case, matched_status);

    // odd number of writes, presetn during processing
    write_register(ADDR_GAIN, 32'd128);
    wait_pclk(SETTLE_PCLK);
    write_register(ADDR_THRESHOLD, 32'd32);
    wait_pclk(SETTLE_PCLK);
    write_register(ADDR_ITER_LIMIT, 32'd1);
    wait_pclk(SETTLE_PCLK);
    target = packets_done + 1;
    expect_packet("planted_int", '{128, 32, 1});
    send_segment("planted_int");
    wait_clk(random_range(1500, 6000));
    #(random_real(0.5, 19.5));
    apb_reset_then_write(ADDR_GAIN, 32'd0);
    wait_packets(target, segment_timeout(1));
    check_status();
    $display("  presetn in processing kept %-14s status %h", matched_case, matched_status);
    check_settings();
    run_segment("planted_int", '{0, 32, 4});

    // transfers across presetn
    transfer_across_apb_reset(0, -50.0);
    transfer_across_apb_reset(0, 7.0);
    transfer_across_apb_reset(0, 27.0);
    transfer_across_apb_reset(0, 47.0);
    transfer_across_apb_reset(1, -50.0);
    transfer_across_apb_reset(1, 7.0);
    transfer_across_apb_reset(1, 27.0);
    transfer_across_apb_reset(1, 47.0);

    // presetn swept over three clk cycles after a write. The segment that
    // starts inside the window may use the old, the new or the default
    // setting, but never a mix of them.
    for (int k = 0; k < 12; k++) begin
      bit       threshold_case = k % 2 == 1;
      setting_t old_setting    = threshold_case ? '{256, 0, 4} : '{256, 32, 2};
      setting_t new_setting    = threshold_case ? '{256, 65535, 4} : '{256, 32, 0};
      configure(old_setting);
      wait_pclk(SETTLE_PCLK);
      pclk_slip = random_real(0.0, 9.0);
      target = packets_done + 1;
      expect_one_of("planted_int", old_setting, new_setting, DEFAULT_SETTING);
      fork
        send_segment("planted_int", 0, INPUT_BEATS, INPUT_BEATS - 1, 1);
        begin
          wait (last_beat_waiting);
          if (threshold_case)
            write_register(ADDR_THRESHOLD, 32'd65535);
          else
            write_register(ADDR_ITER_LIMIT, 32'd0);
          #(k * clk_period / 4.0 + 0.37);
          fork
            pulse_apb_reset(4.0 * PCLK_PERIOD);
          join_none
          wait_pclk(1 + k % 3);
          hold_last_beat = 0;
        end
      join
      wait_packets(target, segment_timeout(4));
      wait_pclk(SETTLE_PCLK);
      check_settings();
      check_status();
      $display("  presetn %0.2f ns after a write: segment used %s", k * clk_period / 4.0 + 0.37,
               matched_case);
    end
  endtask

  // ==========================================================================
  // Run: reset_both
  // ==========================================================================

  logic [31:0] poll_allowed[$];
  bit          poll_running = 0;
  int          poll_reads   = 0;

  // Every STATUS value read during a transfer between the clocks must be one
  // of the whole values that the segment can show.
  task automatic poll_status();
    logic [31:0] value;
    bit          error;
    bit          done;
    while (poll_running) begin
      if (!presetn || apb_high_edges < 4) begin
        @(posedge pclk);
        continue;
      end
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, value, error, done, 1);
      if (done) begin
        bit allowed = 0;
        poll_reads++;
        foreach (poll_allowed[i])
          if (value === poll_allowed[i])
            allowed = 1;
        if (!allowed)
          fail($sformatf("STATUS reads 0x%08h during a status transfer", value));
      end
    end
  endtask

  task automatic run_reset_both();
    setting_t cheap    = '{256, 32, 0};
    setting_t choices[3] = '{'{256, 32, 0}, '{128, 32, 1}, '{256, 32, 2}};
    longint   latency;
    int       sent;
    logic [31:0] status_before;
    logic [31:0] status_after;

    // both resets from a random state
    for (int p = 0; p < 3; p++) begin
      setting_t setting    = choices[random_range(0, 2)];
      int       span       = 2 * INPUT_BEATS + setting.limit * ITERATION_CYCLES + 1000;
      real      skew       = p == 0 ? 0.0 : random_real(-40.0, 40.0);
      real      core_time  = 4.0 * clk_period + (p == 0 ? 0.0 : random_real(0.0, 30.0));
      real      apb_time   = 4.0 * PCLK_PERIOD + (p == 0 ? 0.0 : random_real(0.0, 30.0));
      int       resets     = core_resets;
      configure(setting);
      wait_pclk(SETTLE_PCLK);
      ready_percent = 60;
      expect_packet("planted_int", setting);
      fork
        send_segment("planted_int", 25);
        begin
          wait_clk(random_range(50, span));
          #(random_real(0.5, clk_period - 0.5));
          fork
            begin
              if (skew > 0.0)
                #(skew);
              pulse_core_reset(core_time);
            end
            begin
              if (skew < 0.0)
                #(-skew);
              pulse_apb_reset(apb_time);
            end
            begin
              wait (!presetn);
              @(posedge presetn);
              write_register(ADDR_ITER_LIMIT, 32'd0, 0, 1);
              wait_pclk(SETTLE_PCLK);
              check_status_cleared();
              check_settings();
            end
            begin
              wait (core_resets != resets);
              expect_packet("planted_int", cheap);
              send_segment("planted_int");
            end
          join
        end
      join
      ready_percent = 100;
      wait_packets(packets_done + 1, segment_timeout(4));
      check_status();
      $display("  both resets (skew %0.1f ns) during %s, then %s", skew,
               case_name("planted_int", setting), matched_case);
    end

    // rst_n over a configuration transfer
    for (int k = 0; k < 16; k++) begin
      write_register(ADDR_ITER_LIMIT, 32'd2);
      wait_pclk(SETTLE_PCLK);
      pclk_slip = random_real(0.0, 9.0);
      write_register(ADDR_ITER_LIMIT, 32'd0);
      #(k * clk_period + random_real(0.3, clk_period - 0.3));
      core_reset_then_send("planted_int", cheap);
      wait_packets(packets_done + 1, segment_timeout(0));
      check_status();
    end
    $display("  rst_n over 16 cycles of a configuration transfer: recovered");

    // presetn over a configuration transfer
    for (int k = 0; k < 8; k++) begin
      write_register(ADDR_ITER_LIMIT, 32'd2);
      wait_pclk(SETTLE_PCLK);
      pclk_slip = random_real(0.0, 9.0);
      write_register(ADDR_ITER_LIMIT, 32'd0);
      #(k * PCLK_PERIOD + random_real(0.3, 19.7));
      apb_reset_then_write(ADDR_ITER_LIMIT, 32'd0);
      wait_pclk(SETTLE_PCLK);
      check_settings();
      run_segment("planted_int", cheap);
    end
    $display("  presetn over 8 cycles of a configuration transfer: recovered");

    // calibration of the status transfer time
    run_segment("planted_int", cheap);
    latency = packet_latency;

    // rst_n over a status transfer
    for (int k = -12; k <= 6; k++) begin
      read_register(ADDR_STATUS, status_before);
      status_after = status_word(4'h0, segments_expected + 1, frame_errors_expected);
      poll_allowed = '{status_before, status_after, 32'h0};
      sent = segments_sent;
      expect_packet("planted_int", cheap);
      fork
        send_segment("planted_int");
        begin
          wait (segments_sent != sent);
          wait_clk(int'(latency) - 40);
          poll_running = 1;
          wait_clk(40 + k);
          #(random_real(0.3, clk_period - 0.3));
          core_reset_then_send("planted_int", cheap, 0);
        end
        begin
          wait (poll_running);
          poll_status();
        end
        begin
          wait (poll_running);
          @(posedge rst_n);
          wait_pclk(SETTLE_PCLK);
          poll_running = 0;
        end
      join
      check_status_cleared();
      wait_packets(packets_done + 1, segment_timeout(0));
      check_status();
    end
    $display("  rst_n over 19 cycles of a status transfer: %0d STATUS reads, all whole",
             poll_reads);

    // presetn over a status transfer
    poll_reads = 0;
    for (int k = -4; k <= 3; k++) begin
      int target;
      read_register(ADDR_STATUS, status_before);
      status_after = status_word(4'h0, segments_expected + 1, frame_errors_expected);
      poll_allowed = '{status_before, status_after, 32'h0};
      target = packets_done + 1;
      sent = segments_sent;
      expect_packet("planted_int", cheap);
      fork
        send_segment("planted_int");
        begin
          wait (segments_sent != sent);
          wait_clk(int'(latency) - 40);
          poll_running = 1;
          #(40.0 * clk_period + k * PCLK_PERIOD + random_real(0.3, 19.7));
          apb_reset_then_write(ADDR_ITER_LIMIT, 32'd0);
          wait_pclk(SETTLE_PCLK);
          poll_running = 0;
        end
        begin
          wait (poll_running);
          poll_status();
        end
      join
      wait_packets(target, segment_timeout(0));
      check_status();
      check_settings();
    end
    $display("  presetn over 8 cycles of a status transfer: %0d STATUS reads, all whole",
             poll_reads);

    // rst_n released while presetn is still held
    held_apb_reset('{128, 32, 1});
  endtask

  // The core leaves reset while the APB logic stays in reset for longer than a
  // segment load. No configuration can be copied to the core meanwhile, so
  // in_ready must stay low until presetn is released, and the segment offered
  // from the core release must run with the reset values.
  task automatic held_apb_reset(setting_t programmed);
    real apb_time = (2 * INPUT_BEATS + 8) * clk_period;
    int  resets   = core_resets;
    int  early    = 0;

    configure(programmed);
    wait_pclk(SETTLE_PCLK);
    fork
      pulse_apb_reset(apb_time);
      begin
        wait_pclk(2);
        #(random_real(0.5, clk_period - 0.5));
        pulse_core_reset(4.0 * clk_period);
      end
      begin
        wait (core_resets != resets);
        expect_packet("planted_int", DEFAULT_SETTING);
        send_segment("planted_int");
      end
      begin
        wait (core_resets != resets);
        while (!presetn) begin
          @(posedge clk);
          if (sampled_in_ready === 1'b1 && !sampled_presetn)
            early++;
        end
      end
    join
    if (early > 0)
      fail($sformatf("in_ready high in %0d cycles while presetn was held low", early));
    wait_packets(packets_done + 1, segment_timeout(4));
    check_settings();
    check_status();
    $display("  rst_n released under a held presetn, then %s", matched_case);
  endtask

  // ==========================================================================
  // Run: framing
  // ==========================================================================

  task automatic run_framing();
    setting_t cheap = '{256, 32, 0};
    configure(cheap);

    // in_last early, then a whole segment
    send_segment("noise", 0, 301, 300);
    frame_errors_expected++;
    run_segment("planted_int", cheap);

    // in_last on the first beat, then a whole segment at once
    send_segment("noise", 0, 1, 0);
    frame_errors_expected++;
    run_segment("planted_int", cheap);

    // in_last missing on beat 1023, then the next segment back to back
    expect_packet("planted_int", cheap);
    expect_packet("planted_int", cheap);
    fork
      begin
        send_segment("planted_int", 0, INPUT_BEATS, -1);
        frame_errors_expected++;
        send_segment("planted_int");
      end
      begin
        wait_packets(packets_done + 1, segment_timeout(0));
        check_status();
        wait_packets(packets_done + 1, segment_timeout(0));
        check_status();
      end
    join

    // in_last on beat 1022, with gaps, while the previous packet drains
    ready_percent = 40;
    expect_packet("planted_int", cheap);
    fork
      begin
        send_segment("planted_int", 20);
        send_segment("planted_int", 30, INPUT_BEATS - 1, INPUT_BEATS - 2);
        frame_errors_expected++;
        expect_packet("planted_int", cheap);
        send_segment("planted_int", 30);
      end
      begin
        wait_packets(packets_done + 1, segment_timeout(0));
        wait_packets(packets_done + 1, segment_timeout(0));
      end
    join
    ready_percent = 100;
    check_status();
    $display("  %0d segments processed, %0d framing errors counted", segments_expected,
             frame_errors_expected);
  endtask

  // ==========================================================================
  // Runs: fractional, edges, signs, extremes
  // ==========================================================================

  function automatic int profile_entry(int channel);
    logic [63:0] beat = received[channel / 4];
    return int'($signed(beat[16 * (channel % 4) +: 16]));
  endfunction

  function automatic int beamsum_entry(int depth);
    logic [63:0] beat = received[PROFILE_BEATS + depth / 2];
    return int'($signed(beat[32 * (depth % 2) +: 32]));
  endfunction

  task automatic run_fractional();
    run_segment("planted_frac", DEFAULT_SETTING);
    if (matched_status !== 4'b1010)
      fail({$sformatf("planted_frac at gain 256 gives STATUS[3:0] %b, ", matched_status),
            "expected convergence after iteration 2"});
    run_segment("planted_frac", '{192, 16, 4});
    run_segment("planted_frac", '{256, 0, 4});
  endtask

  task automatic run_edges();
    int planted[3] = '{10, 37, 60};
    int sign[3]    = '{-1, 1, -1};
    run_segment("edges", DEFAULT_SETTING);
    foreach (planted[i])
      if (sign[i] * profile_entry(planted[i]) < 3500)
        fail($sformatf("channel %0d profile %0d, expected near %0d", planted[i],
                       profile_entry(planted[i]), sign[i] * 4096));
    run_segment("edges", '{256, 0, 4});
  endtask

  task automatic run_signs();
    int sum = 0;
    int low = 32767;
    int high = -32768;
    int relative;
    run_segment("late2", DEFAULT_SETTING);
    for (int channel = 0; channel < 64; channel++)
      if (channel != 5) begin
        sum += profile_entry(channel);
        if (profile_entry(channel) < low)
          low = profile_entry(channel);
        if (profile_entry(channel) > high)
          high = profile_entry(channel);
      end
    relative = profile_entry(5) - sum / 63;
    $display("  channel 5 profile %0d, %0d against the mean of the others", profile_entry(5),
             relative);
    if (relative > -460 || relative < -564 || high - low > 32)
      fail({$sformatf("late channel 5 reported at %0d against the others ", relative),
            $sformatf("(spread %0d), expected about -512", high - low)});

    // Channel 5 fourteen samples late puts its peak near the lowest lags in the
    // first iteration and gives it a shift unlike its neighbours' afterwards.
    run_segment("late14", DEFAULT_SETTING);
    sum = 0;
    for (int channel = 0; channel < 64; channel++)
      if (channel != 5)
        sum += profile_entry(channel);
    relative = profile_entry(5) - sum / 63;
    $display("  channel 5 profile %0d, %0d against the mean of the others", profile_entry(5),
             relative);
    if (relative > -3520 || relative < -3648)
      fail($sformatf("channel 5 fourteen samples late reported at %0d, expected about -3584",
                     relative));
  endtask

  task automatic run_extremes();
    int low = 0;
    int high = 0;
    run_segment("zero", DEFAULT_SETTING);
    foreach (received[i])
      if (received[i] !== 64'h0)
        fail($sformatf("zero input gives %h on %s", received[i], describe_beat(i)));
    run_segment("fullscale", DEFAULT_SETTING);
    for (int depth = 0; depth < 128; depth++) begin
      if (beamsum_entry(depth) < low)
        low = beamsum_entry(depth);
      if (beamsum_entry(depth) > high)
        high = beamsum_entry(depth);
    end
    $display("  fullscale beamsum from %0d to %0d", low, high);
    if (low != -2097152 || high != 2097088)
      fail("fullscale beamsum does not reach 64 x -32768 and 64 x 32767");
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic run_backpressure();
    string  sources[3] = '{"planted_int", "late2", "planted_int"};
    foreach (sources[i])
      expect_packet(sources[i], DEFAULT_SETTING);
    ready_manual = 1;
    out_ready = 1'b1;
    fork
      begin
        send_segment(sources[0]);
        send_segment(sources[1]);
        send_segment(sources[2]);
      end
      begin
        wait (packets_started == 1);
        #(DRIVE_DELAY);
        out_ready = 1'b0;
        wait_clk(3000);
        if (segments_sent < 2)
          fail("second segment not loaded while the first packet was held");
        if (packets_done != 0 || beat_number != 1)
          fail($sformatf("%0d beats of the first packet taken with out_ready low", beat_number));
        #(DRIVE_DELAY);
        out_ready = 1'b1;
      end
      for (int i = 0; i < 3; i++) begin
        wait_packets(i + 1, segment_timeout(4) + 3000);
        check_status();
        $display("  %-30s status %h  CYCLES %0d", matched_case, matched_status, last_cycles);
        if (i == 0 && (segments_sent > 2 || (segments_sent == 2 && beats_sent > 0)))
          fail("third segment accepted before the first packet was complete");
      end
    join
    ready_manual = 0;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string  test;
    int     seed;
    real    limit_us;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed) && seed != 0)
      random_state = seed;

    case (test)
      "workload":     limit_us = 3000.0;
      "stalls":       limit_us = 3000.0;
      "config":       limit_us = 3000.0;
      "reset_core":   limit_us = 2000.0;
      "reset_apb":    limit_us = 4000.0;
      "reset_both":   limit_us = 4000.0;
      "framing":      limit_us = 1000.0;
      "fractional":   limit_us = 3000.0;
      "edges":        limit_us = 2000.0;
      "signs":        limit_us = 1000.0;
      "extremes":     limit_us = 1000.0;
      "backpressure": limit_us = 3000.0;
      default: begin
        fail($sformatf("unknown test '%s'", test));
        $finish;
      end
    endcase

    fork
      begin
        #(limit_us * 1000.0);
        $display("BENCH FAIL  watchdog: %s still running after %0.0f us", test, limit_us);
        $finish;
      end
    join_none

    $display("  test %s, seed %0d, clk %0.3f ns", test, random_state, clk_period);
    power_up();
    case (test)
      "workload":     run_workload();
      "stalls":       run_stalls();
      "config":       run_config();
      "reset_core":   run_reset_core();
      "reset_apb":    run_reset_apb();
      "reset_both":   run_reset_both();
      "framing":      run_framing();
      "fractional":   run_fractional();
      "edges":        run_edges();
      "signs":        run_signs();
      "extremes":     run_extremes();
      "backpressure": run_backpressure();
      default: ;
    endcase

    wait_clk(200);
    if (current != null || pending.size() != 0)
      fail($sformatf("%0d expected packets never arrived", pending.size() + (current != null)));
    $display("  %0d packets checked, %0.1f us simulated", packets_done, $realtime / 1000.0);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL  %0d failures", failures);
    $finish;
  end

endmodule
