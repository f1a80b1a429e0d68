// Acquisition configuration
module ha_acq_config (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       bypass_request,
  input  logic       system_60hz_request,
  input  logic [1:0] fll_channel_request,
  input  logic       update,
  input  logic       lock_lost,
  output logic       bypass,
  output logic       system_60hz,
  output logic [1:0] fll_channel,
  output logic [1:0] configuration_number,
  output logic       engine_restart,
  output logic       loop_restart
);

  logic       setting_change;
  logic [1:0] number_step;

  // Compare the requests with the settings in force
  assign engine_restart = update && (bypass_request != bypass);
  assign setting_change = update && ((bypass_request != bypass) || (system_60hz_request != system_60hz));
  assign loop_restart = setting_change;

  // Step once for a new setting and once for a lost lock
  assign number_step = 2'(setting_change) + 2'(lock_lost && !bypass);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bypass <= 1'b0;
      system_60hz <= 1'b0;
      fll_channel <= 2'd0;
      configuration_number <= 2'd0;
    end else begin
      configuration_number <= configuration_number + number_step;
      if (update) begin
        bypass <= bypass_request;
        system_60hz <= system_60hz_request;
        fll_channel <= fll_channel_request;
      end
    end
  end

endmodule
