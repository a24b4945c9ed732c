// Stand-in for che_tap_sum with the same three register stages on the same clock, each loaded
// on every edge. It carries the operands and taps whole, so equal stages mean equal sums.
module che_tap_sum #(
  parameter int TAPS = 10
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic [TAPS*16-1:0]   operands,
  input  logic [TAPS*12-1:0]   taps,
  output logic [15:0]          estimate
);
  logic [TAPS*28-1:0] product;
  logic [TAPS*28-1:0] rows;
  logic [TAPS*28-1:0] final_stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product <= '0;
    end else begin
      product <= {taps, operands};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rows <= '0;
    end else begin
      rows <= product;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      final_stage <= '0;
    end else begin
      final_stage <= rows;
    end
  end

  assign estimate = final_stage[15:0];
endmodule
