// ============================================================================
// apb_registers.sv : APB3 slave and configuration registers
// ============================================================================

module apb_registers (
  input  logic        pclk,
  input  logic        presetn_sync,

  // APB3 slave
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // configuration registers
  output logic [8:0]  register_gain,
  output logic [15:0] register_threshold,
  output logic [2:0]  register_iteration_limit,
  output logic        register_write,

  // status copy from the core
  input  logic [31:0] apb_status,
  input  logic [13:0] apb_cycles
);

  localparam logic [11:0] GAIN_ADDRESS       = 12'h000;
  localparam logic [11:0] THRESHOLD_ADDRESS  = 12'h004;
  localparam logic [11:0] ITER_LIMIT_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h00C;
  localparam logic [11:0] CYCLES_ADDRESS     = 12'h010;

  localparam logic [8:0]  GAIN_RESET         = 9'd256;
  localparam logic [15:0] THRESHOLD_RESET    = 16'd32;
  localparam logic [2:0]  ITER_LIMIT_RESET   = 3'd4;

  logic        setup_phase;
  logic        access_phase;
  logic        load_response;
  logic        transfer_complete;

  logic        select_gain;
  logic        select_threshold;
  logic        select_iteration_limit;
  logic        select_status;
  logic        select_cycles;
  logic        select_writable;
  logic        select_error;
  logic [31:0] read_value;

  logic        write_gain;
  logic        write_threshold;
  logic        write_iteration_limit;
  logic [8:0]  clamped_gain;
  logic [2:0]  clamped_iteration_limit;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  // a full 12-bit compare, so a misaligned address matches nothing
  assign select_gain            = paddr == GAIN_ADDRESS;
  assign select_threshold       = paddr == THRESHOLD_ADDRESS;
  assign select_iteration_limit = paddr == ITER_LIMIT_ADDRESS;
  assign select_status          = paddr == STATUS_ADDRESS;
  assign select_cycles          = paddr == CYCLES_ADDRESS;

  assign select_writable = select_gain | select_threshold | select_iteration_limit;

  always_comb begin
    if (pwrite) begin
      select_error = ~select_writable;
    end else begin
      select_error = ~(select_writable | select_status | select_cycles);
    end
  end

  always_comb begin
    read_value = '0;
    if (select_gain) begin
      read_value[8:0] = register_gain;
    end
    if (select_threshold) begin
      read_value[15:0] = register_threshold;
    end
    if (select_iteration_limit) begin
      read_value[2:0] = register_iteration_limit;
    end
    if (select_status) begin
      read_value = apb_status;
    end
    if (select_cycles) begin
      read_value[13:0] = apb_cycles;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer response
  // --------------------------------------------------------------------------

  // The response is normally loaded at the edge that samples the setup phase.
  // An access phase that finds no response loaded (its setup phase fell inside
  // a reset) loads it there instead and completes one cycle later.
  assign setup_phase       = psel & ~penable;
  assign access_phase      = psel & penable;
  assign load_response     = setup_phase | (access_phase & ~pready);
  assign transfer_complete = access_phase & pready;

  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready <= load_response;
      if (load_response) begin
        pslverr <= select_error;
        if (pwrite) begin
          prdata <= '0;
        end else begin
          prdata <= read_value;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  assign write_gain            = transfer_complete & pwrite & select_gain;
  assign write_threshold       = transfer_complete & pwrite & select_threshold;
  assign write_iteration_limit = transfer_complete & pwrite & select_iteration_limit;

  // write clamps
  always_comb begin
    if (pwdata[8] & (|pwdata[7:0])) begin
      clamped_gain = 9'd256;
    end else begin
      clamped_gain = pwdata[8:0];
    end
    if (pwdata[2] & (|pwdata[1:0])) begin
      clamped_iteration_limit = 3'd4;
    end else begin
      clamped_iteration_limit = pwdata[2:0];
    end
  end

  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      register_gain            <= GAIN_RESET;
      register_threshold       <= THRESHOLD_RESET;
      register_iteration_limit <= ITER_LIMIT_RESET;
      register_write           <= 1'b0;
    end else begin
      if (write_gain) begin
        register_gain <= clamped_gain;
      end
      if (write_threshold) begin
        register_threshold <= pwdata[15:0];
      end
      if (write_iteration_limit) begin
        register_iteration_limit <= clamped_iteration_limit;
      end
      register_write <= write_gain | write_threshold | write_iteration_limit;
    end
  end

endmodule
