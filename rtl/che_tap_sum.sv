// Tap sum of one estimate component: products, two partial sums, then rounding and saturation.
module che_tap_sum #(
  parameter int TAPS = 10
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic [TAPS*16-1:0]   operands,
  input  logic [TAPS*12-1:0]   taps,
  output logic [15:0]          estimate
);

  localparam int HALF = TAPS / 2;

  // products, stage 6
  logic signed [27:0] product [TAPS];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int t = 0; t < TAPS; t++) begin
        product[t] <= 28'sd0;
      end
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        product[t] <= $signed(taps[12*t +: 12]) * $signed(operands[16*t +: 16]);
      end
    end
  end

  // partial sums, stage 7
  logic signed [30:0] partial_low;
  logic signed [30:0] partial_high;
  logic signed [30:0] sum_low;
  logic signed [30:0] sum_high;

  always_comb begin
    sum_low = '0;
    sum_high = '0;
    for (int t = 0; t < HALF; t++) begin
      sum_low = sum_low + 31'(product[t]);
      sum_high = sum_high + 31'(product[HALF + t]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      partial_low <= '0;
      partial_high <= '0;
    end else begin
      partial_low <= sum_low;
      partial_high <= sum_high;
    end
  end

  // rounding and saturation, stage 8
  wire signed [21:0] scaled = 22'((32'(partial_low) + 32'(partial_high) + 32'sd512) >>> 10);
  wire overflow = (scaled[21:15] != {7{scaled[21]}});

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      estimate <= 16'd0;
    end else if (overflow) begin
      estimate <= {scaled[21], {15{~scaled[21]}}};
    end else begin
      estimate <= scaled[15:0];
    end
  end

endmodule
