// Reset sense
module ha_reset_sense (
  input  logic clock,
  input  logic other_reset_n,
  output logic other_online
);

  // Catch the other domain's reset, however short, in a stage that it clears
  logic caught;

  always_ff @(posedge clock or negedge other_reset_n) begin
    if (!other_reset_n) begin
      caught <= 1'b0;
    end else begin
      caught <= 1'b1;
    end
  end

  // Carry it to this clock, so that its fall never reaches logic between edges
  // Leave the synchronizer out of this domain's reset, so that it shows the true level as soon as that reset ends.
  ha_sync u_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (caught),
    .data_out (other_online)
  );

endmodule
