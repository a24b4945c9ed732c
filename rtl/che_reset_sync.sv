// Reset synchronizer, asserted asynchronously, bypassed in test mode
module che_reset_sync (
  input  logic clock,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset_n
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clock or negedge reset_n_pin) begin
    if (!reset_n_pin) begin
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_last <= stage_first;
    end
  end

  assign reset_n = test_mode ? reset_n_pin : stage_last;

endmodule
