// AXI4-Lite slave
module ha_axi_slave (
  input  logic        clock,
  input  logic        reset_n,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  input  logic [2:0]  axi_arprot,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Core status and twiddle table, clk_core
  input  logic        core_reset_n,
  output logic        twiddles_valid,
  output logic        control_system_60hz,
  input  logic        fft_busy,
  input  logic [31:0] window_count,
  input  logic [3:0]  window_status,
  input  logic [15:0] transform_cycles_last,
  input  logic [15:0] transform_cycles_max,
  input  logic [7:0]  writeback_cycles_max,
  input  logic [2:0]  window_events,
  output logic [2:0]  window_events_clear,
  output logic        twiddle_request,
  output logic        twiddle_write,
  output logic [7:0]  twiddle_address,
  output logic [31:0] twiddle_write_data,
  input  logic        core_twiddle_acknowledge,
  input  logic        twiddle_error,
  input  logic [31:0] twiddle_read_data,

  // Acquisition bridge, already in clk_axi
  input  logic        acq_ready_status,
  input  logic        acq_linking,
  input  logic        acq_configured,
  output logic        acq_request,
  output logic        acq_request_control,
  output logic        acq_request_write,
  output logic [8:0]  acq_request_address,
  output logic [15:0] acq_request_data,
  input  logic        acq_acknowledge,
  input  logic [15:0] acq_response_data,
  input  logic        acq_fll_locked,
  input  logic [23:0] acq_fll_step,
  input  logic [13:0] acq_fll_period
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TWIDDLE,
    COEFFICIENT,
    UPDATE,
    REFRESH,
    RESPOND
  } state_t;

  state_t state;

  // Sense the core reset, whose assertion is asynchronous
  logic core_ready;

  ha_reset_sense u_core_reset_sense (
    .clock         (clock),
    .other_reset_n (core_reset_n),
    .other_online  (core_ready)
  );

  // Register the twiddle acknowledge, which a core reset clears between clk_axi edges
  logic twiddle_acknowledge;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      twiddle_acknowledge <= 1'b0;
    end else begin
      twiddle_acknowledge <= core_twiddle_acknowledge;
    end
  end

  // Hold the transaction and the table requests without reset, so that a
  // reset of clk_axi never disturbs a word that the other side is sampling
  logic [9:0]  hold_address;
  logic [31:0] hold_data;
  logic        hold_write;
  logic        hold_low_byte;

  assign twiddle_write = hold_write;
  assign twiddle_address = hold_address[7:0];
  assign twiddle_write_data = hold_data;
  assign acq_request_write = hold_write;
  assign acq_request_address = hold_address[8:0];
  assign acq_request_data = hold_data[15:0];

  // Read and write the registers
  logic        register_write;
  logic        readable;
  logic        writable;
  logic        updates_control;
  logic [31:0] register_data;
  logic        enable;
  logic        bypass;
  logic        system_60hz;
  logic [1:0]  fll_channel;
  logic        coefficients_valid;

  ha_register_file u_register_file (
    .clock                 (clock),
    .reset_n               (reset_n),
    .address               (hold_address),
    .write                 (register_write),
    .write_low_byte        (hold_low_byte),
    .write_data            (hold_data),
    .readable              (readable),
    .writable              (writable),
    .updates_control       (updates_control),
    .read_data             (register_data),
    .enable                (enable),
    .bypass                (bypass),
    .system_60hz           (system_60hz),
    .fll_channel           (fll_channel),
    .coefficients_valid    (coefficients_valid),
    .twiddles_valid        (twiddles_valid),
    .events                (window_events),
    .events_clear          (window_events_clear),
    .acq_ready             (acq_ready_status),
    .core_ready            (core_ready),
    .fll_locked            (acq_fll_locked),
    .fft_busy              (fft_busy),
    .window_status         (window_status),
    .fll_step              (acq_fll_step),
    .fll_period            (acq_fll_period),
    .window_count          (window_count),
    .transform_cycles_last (transform_cycles_last),
    .transform_cycles_max  (transform_cycles_max),
    .writeback_cycles_max  (writeback_cycles_max)
  );

  // Decode the held address
  logic register_page;
  logic twiddle_page;
  logic coefficient_page;

  assign register_page = hold_address[9:8] == 2'b00;
  assign twiddle_page = hold_address[9:8] == 2'b01;
  assign coefficient_page = hold_address[9];
  assign register_write = state == DECODE && hold_write && writable;

  // Take a write first, and refresh the acquisition copies before any new transaction
  logic refresh;
  logic accept_write;
  logic accept_read;

  assign refresh = acq_ready_status && !acq_configured;
  assign accept_write = state == IDLE && !refresh && axi_awvalid && axi_wvalid;
  assign accept_read = state == IDLE && !refresh && axi_arvalid && !axi_awvalid;

  logic load_control_word;

  assign load_control_word = (state == UPDATE || state == REFRESH) && !acq_request && !acq_acknowledge;

  always_ff @(posedge clock) begin
    if (accept_write) begin
      hold_address <= axi_awaddr[11:2];
      hold_data <= axi_wdata;
      hold_write <= 1'b1;
      hold_low_byte <= axi_wstrb[0];
      acq_request_control <= 1'b0;
    end else if (accept_read) begin
      hold_address <= axi_araddr[11:2];
      hold_write <= 1'b0;
      acq_request_control <= 1'b0;
    end else if (load_control_word) begin
      hold_data <= {23'd0, coefficients_valid, 2'd0, fll_channel, 1'b0, system_60hz, bypass, enable};
      acq_request_control <= 1'b1;
    end
  end

  // Sequence the transaction
  logic response_error;

  assign axi_bvalid = state == RESPOND && hold_write;
  assign axi_rvalid = state == RESPOND && !hold_write;
  assign axi_bresp = {response_error, 1'b0};
  assign axi_rresp = {response_error, 1'b0};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_rdata <= 32'd0;
      response_error <= 1'b0;
      twiddle_request <= 1'b0;
      acq_request <= 1'b0;
    end else begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;

      case (state)
        IDLE: begin
          if (refresh) begin
            state <= REFRESH;
          end else if (accept_write) begin
            axi_awready <= 1'b1;
            axi_wready <= 1'b1;
            state <= DECODE;
          end else if (accept_read) begin
            axi_arready <= 1'b1;
            state <= DECODE;
          end
        end

        DECODE: begin
          axi_rdata <= 32'd0;
          response_error <= 1'b1;
          state <= RESPOND;
          if (register_page && hold_write) begin
            response_error <= !writable;
            if (updates_control && acq_ready_status) begin
              state <= UPDATE;
            end
          end else if (register_page) begin
            axi_rdata <= readable ? register_data : 32'd0;
            response_error <= !readable;
          end else if (twiddle_page && !twiddles_valid && core_ready) begin
            state <= TWIDDLE;
          end else if (coefficient_page && !coefficients_valid && (acq_ready_status || acq_linking)) begin
            state <= COEFFICIENT;
          end
        end

        TWIDDLE: begin
          if (twiddle_request && twiddle_acknowledge) begin
            twiddle_request <= 1'b0;
            axi_rdata <= hold_write || twiddle_error ? 32'd0 : twiddle_read_data;
            response_error <= twiddle_error;
            state <= RESPOND;
          end else if (!core_ready) begin
            twiddle_request <= 1'b0;
            state <= RESPOND;
          end else if (!twiddle_acknowledge) begin
            twiddle_request <= 1'b1;
          end
        end

        // Wait while the acquisition side answers a reset of this domain
        COEFFICIENT: begin
          if (acq_request && acq_acknowledge) begin
            acq_request <= 1'b0;
            axi_rdata <= hold_write ? 32'd0 : {16'd0, acq_response_data};
            response_error <= 1'b0;
            state <= RESPOND;
          end else if (!acq_ready_status && !acq_linking) begin
            acq_request <= 1'b0;
            state <= RESPOND;
          end else if (acq_ready_status && !acq_acknowledge) begin
            acq_request <= 1'b1;
          end
        end

        UPDATE, REFRESH: begin
          if (acq_request && acq_acknowledge) begin
            acq_request <= 1'b0;
            response_error <= 1'b0;
            state <= state == UPDATE ? RESPOND : IDLE;
          end else if (!acq_ready_status || (state == REFRESH && !acq_request && acq_configured)) begin
            acq_request <= 1'b0;
            response_error <= 1'b0;
            state <= state == UPDATE ? RESPOND : IDLE;
          end else if (!acq_acknowledge) begin
            acq_request <= 1'b1;
          end
        end

        RESPOND: begin
          if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Check the hazards of the table handshakes
  assert property (@(posedge clock) disable iff (!reset_n) !(twiddle_request && acq_request))
    else $error("twiddle and acquisition requests at once");

  assert property (@(posedge clock) disable iff (!reset_n)
                   !((accept_write || accept_read || load_control_word) && (twiddle_request || acq_request)))
    else $error("holding register loaded while a table request is raised");

  // Pass the system setting to the ring, which is synchronous to this clock
  assign control_system_60hz = system_60hz;

endmodule
