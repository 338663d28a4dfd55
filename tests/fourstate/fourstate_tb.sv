// ============================================================================
// fourstate_tb.sv : unknown values at the ports after reset
// ============================================================================

`timescale 1ns / 1ps

module fourstate_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_HALF      = 4.3475;
  localparam real PCLK_HALF     = 10.0;
  localparam real PCLK_OFFSET   = 3.1;
  localparam real DRIVE_DELAY   = 1.0;
  localparam int  RESET_CYCLES  = 4;
  localparam int  RESET_LATENCY = 2;
  localparam int  IDLE_CYCLES   = 400;
  localparam int  APB_WATCHDOG  = 16;
  localparam int  REPORT_LIMIT  = 20;

  // every register, one unmapped and one misaligned address
  localparam int               READ_COUNT     = 7;
  localparam logic [83:0]      READ_ADDRESSES = {12'h002, 12'h014, 12'h010, 12'h00C, 12'h008, 12'h004, 12'h000};

  // ==========================================================================
  // Design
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

  aberration_corrector dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_last   (in_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  // no phase relation to clk
  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int  failures      = 0;
  int  clk_samples   = 0;
  int  pclk_samples  = 0;
  int  clk_edges     = -1;
  int  pclk_edges    = -1;
  bit  core_in_reset = 0;
  bit  apb_in_reset  = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("FOURSTATE FAIL  %0.3f ns  %s", $realtime, message);
    end
  endfunction

  // Each reset reaches its registers through two synchronizer stages, so the
  // values sampled from the third edge after it falls are the reset's own.
  always @(posedge clk) begin
    if (clk_edges >= 0) begin
      clk_edges++;
    end
    if (clk_edges > RESET_LATENCY) begin
      clk_samples++;
      if ($isunknown(in_ready)) fail($sformatf("in_ready is %b", in_ready));
      if ($isunknown(out_valid)) fail($sformatf("out_valid is %b", out_valid));
      if ($isunknown(out_last)) fail($sformatf("out_last is %b", out_last));
      if (out_valid === 1'b1 && $isunknown(out_data)) fail($sformatf("out_data is %h with out_valid high", out_data));
      if (core_in_reset && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
        fail($sformatf("in_ready %b and out_valid %b during the core reset", in_ready, out_valid));
      end
    end
  end

  always @(posedge pclk) begin
    if (pclk_edges >= 0) begin
      pclk_edges++;
    end
    if (pclk_edges > RESET_LATENCY) begin
      pclk_samples++;
      if ($isunknown(pready)) fail($sformatf("pready is %b", pready));
      if ($isunknown(pslverr)) fail($sformatf("pslverr is %b", pslverr));
      if (pready === 1'b1 && $isunknown(prdata)) fail($sformatf("prdata is %h with pready high", prdata));
      if (apb_in_reset && pready !== 1'b0) fail($sformatf("pready is %b during the APB reset", pready));
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Payloads stay unknown while their valid or select is low.
  task automatic idle_inputs();
    in_valid  = 1'b0;
    in_data   = 'x;
    in_last   = 1'bx;
    out_ready = 1'b1;
    psel      = 1'b0;
    penable   = 1'b0;
    pwrite    = 1'bx;
    paddr     = 'x;
    pwdata    = 'x;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = 'x;
  endtask

  task automatic core_reset();
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n         = 1'b0;
    core_in_reset = 1'b1;
    clk_edges     = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n         = 1'b1;
    core_in_reset = 1'b0;
  endtask

  task automatic apb_reset();
    @(posedge pclk);
    #(DRIVE_DELAY);
    presetn      = 1'b0;
    apb_in_reset = 1'b1;
    pclk_edges   = 0;
    repeat (RESET_CYCLES) @(posedge pclk);
    #(DRIVE_DELAY);
    presetn      = 1'b1;
    apb_in_reset = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address);
    int waited;
    @(posedge pclk);
    #(DRIVE_DELAY);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = address;
    @(posedge pclk);
    #(DRIVE_DELAY);
    penable = 1'b1;
    waited  = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < APB_WATCHDOG);
    if (pready !== 1'b1) begin
      fail($sformatf("read of 0x%03h not answered in %0d cycles", address, APB_WATCHDOG));
    end
    #(DRIVE_DELAY);
    idle_inputs();
  endtask

  initial begin
    rst_n   = 1'b1;
    presetn = 1'b1;
    idle_inputs();

    // power-up state, then both resets at their minimum length
    repeat (3) @(posedge clk);
    fork
      core_reset();
      apb_reset();
    join

    repeat (IDLE_CYCLES) @(posedge clk);

    for (int i = 0; i < READ_COUNT; i++) begin
      apb_read(READ_ADDRESSES[12*i +: 12]);
    end
    repeat (4) @(posedge pclk);

    $display("FOURSTATE clk edges %0d, pclk edges %0d, failures %0d", clk_samples, pclk_samples, failures);
    if (failures == 0 && clk_samples > IDLE_CYCLES && pclk_samples > 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $display("FOURSTATE FAIL  watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
