// Register file
module ha_register_file (
  input  logic        clock,
  input  logic        reset_n,

  // Access, word address within the register page
  input  logic [9:0]  address,
  input  logic        write,
  input  logic        write_low_byte,
  input  logic [31:0] write_data,
  output logic        readable,
  output logic        writable,
  output logic        updates_control,
  output logic [31:0] read_data,

  // Control
  output logic        enable,
  output logic        bypass,
  output logic        system_60hz,
  output logic [1:0]  fll_channel,
  output logic        coefficients_valid,
  output logic        twiddles_valid,

  // Window events, clk_core
  input  logic [2:0]  events,
  output logic [2:0]  events_clear,

  // Status
  input  logic        acq_ready,
  input  logic        core_ready,
  input  logic        fll_locked,
  input  logic        fft_busy,
  input  logic [3:0]  window_status,
  input  logic [23:0] fll_step,
  input  logic [13:0] fll_period,
  input  logic [31:0] window_count,
  input  logic [15:0] transform_cycles_last,
  input  logic [15:0] transform_cycles_max,
  input  logic [7:0]  writeback_cycles_max
);

  localparam logic [9:0] ID = 10'd0;
  localparam logic [9:0] CONTROL = 10'd1;
  localparam logic [9:0] TABLES = 10'd2;
  localparam logic [9:0] STATUS = 10'd3;
  localparam logic [9:0] FLL_STEP = 10'd4;
  localparam logic [9:0] FLL_PERIOD = 10'd5;
  localparam logic [9:0] WINDOWS = 10'd6;
  localparam logic [9:0] TRANSFORM_CYCLES = 10'd7;
  localparam logic [9:0] WRITEBACK_CYCLES = 10'd8;
  localparam logic [9:0] EVENTS = 10'd9;
  localparam logic [9:0] REVISION = 10'd10;

  localparam logic [31:0] IDENTIFIER = 32'h4841_0102;

  // Decode the address
  // Only CONTROL and TABLES have copies on the acquisition side that a write must update.
  assign readable = address <= REVISION;
  assign writable = address == CONTROL || address == TABLES || address == EVENTS;
  assign updates_control = address == CONTROL || address == TABLES;

  // Clear the events whose bits are written with 1
  // The write is high for one clk_axi cycle, and the window scheduler acts on its first clk_core cycle.
  assign events_clear = write && write_low_byte && address == EVENTS ? write_data[2:0] : 3'd0;

  // Take the metal revision from its tie cells
  logic [3:0] revision;

  // Revision 2 (release 3.0): bit 1 on its high tie. A metal revision moves a bit to its other tie.
  ha_revision_bit #(.VALUE(1'b0)) u_revision_0 (
    .value (revision[0])
  );

  ha_revision_bit #(.VALUE(1'b1)) u_revision_1 (
    .value (revision[1])
  );

  ha_revision_bit #(.VALUE(1'b0)) u_revision_2 (
    .value (revision[2])
  );

  ha_revision_bit #(.VALUE(1'b0)) u_revision_3 (
    .value (revision[3])
  );

  // Write CONTROL and TABLES, whose bits all lie in the low byte
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
      bypass <= 1'b0;
      system_60hz <= 1'b0;
      fll_channel <= 2'd0;
      coefficients_valid <= 1'b0;
      twiddles_valid <= 1'b0;
    end else if (write && write_low_byte) begin
      if (address == CONTROL) begin
        enable <= write_data[0];
        bypass <= write_data[1];
        system_60hz <= write_data[2];
        fll_channel <= write_data[5:4];
      end
      if (address == TABLES) begin
        coefficients_valid <= write_data[0];
        twiddles_valid <= write_data[1];
      end
    end
  end

  // Select the read word
  always_comb begin
    case (address)
      ID:               read_data = IDENTIFIER;
      CONTROL:          read_data = {26'd0, fll_channel, 1'b0, system_60hz, bypass, enable};
      TABLES:           read_data = {30'd0, twiddles_valid, coefficients_valid};
      STATUS:           read_data = {24'd0, window_status, fft_busy, fll_locked, core_ready, acq_ready};
      FLL_STEP:         read_data = {8'd0, fll_step};
      FLL_PERIOD:       read_data = {18'd0, fll_period};
      WINDOWS:          read_data = window_count;
      TRANSFORM_CYCLES: read_data = {transform_cycles_max, transform_cycles_last};
      WRITEBACK_CYCLES: read_data = {24'd0, writeback_cycles_max};
      EVENTS:           read_data = {29'd0, events};
      REVISION:         read_data = {28'd0, revision};
      default:          read_data = 32'd0;
    endcase
  end

endmodule
