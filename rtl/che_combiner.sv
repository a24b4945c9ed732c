// Combiner: adds the two lanes' estimates, turns each carrier's noise power into a weight and
// drives the est_ registers, which are zero outside a valid pair.
module che_combiner (
  input  logic        clock,
  input  logic        reset_n,

  // output pair, stage 7
  input  logic        out_valid,
  input  logic [13:0] out_index,
  input  logic [7:0]  out_symbol,
  input  logic        out_estimate,
  input  logic        out_weight,
  input  logic        out_single,
  input  logic [7:0]  out_power0,
  input  logic [7:0]  out_power1,

  // lane estimates, stage 8
  input  logic [15:0] tx1_re0,
  input  logic [15:0] tx1_im0,
  input  logic [15:0] tx1_re1,
  input  logic [15:0] tx1_im1,
  input  logic [15:0] tx2_re0,
  input  logic [15:0] tx2_im0,
  input  logic [15:0] tx2_re1,
  input  logic [15:0] tx2_im1,

  input  logic [55:0] thresholds,

  output logic        est_valid,
  output logic [13:0] est_index,
  output logic [7:0]  est_symbol,
  output logic [15:0] est_re0,
  output logic [15:0] est_im0,
  output logic [15:0] est_re1,
  output logic [15:0] est_im1,
  output logic [15:0] est_tx1_re0,
  output logic [15:0] est_tx1_im0,
  output logic [15:0] est_tx1_re1,
  output logic [15:0] est_tx1_im1,
  output logic [15:0] est_tx2_re0,
  output logic [15:0] est_tx2_im0,
  output logic [15:0] est_tx2_re1,
  output logic [15:0] est_tx2_im1,
  output logic [2:0]  est_weight0,
  output logic [2:0]  est_weight1
);

  function automatic logic [15:0] add_saturate(input logic [15:0] a, input logic [15:0] b);
    logic signed [16:0] sum;
    sum = $signed({a[15], a}) + $signed({b[15], b});
    if (sum[16] != sum[15]) begin
      add_saturate = {sum[16], {15{~sum[16]}}};
    end else begin
      add_saturate = sum[15:0];
    end
  endfunction

  function automatic logic [2:0] weight(input logic [7:0] power, input logic [55:0] limits);
    logic [2:0] count;
    count = 3'd0;
    for (int i = 0; i < 7; i++) begin
      if (power < limits[8*i +: 8]) begin
        count = count + 3'd1;
      end
    end
    weight = count;
  endfunction

  // output pair, stage 8
  logic        valid8;
  logic [13:0] index8;
  logic [7:0]  symbol8;
  logic        estimate8;
  logic        weight8;
  logic        single8;
  logic [7:0]  power0_8;
  logic [7:0]  power1_8;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid8 <= 1'b0;
      index8 <= 14'd0;
      symbol8 <= 8'd0;
      estimate8 <= 1'b0;
      weight8 <= 1'b0;
      single8 <= 1'b0;
      power0_8 <= 8'd0;
      power1_8 <= 8'd0;
    end else begin
      valid8 <= out_valid;
      index8 <= out_valid ? out_index : 14'd0;
      symbol8 <= out_valid ? out_symbol : 8'd0;
      estimate8 <= out_valid & out_estimate;
      weight8 <= out_valid & out_weight;
      single8 <= out_single;
      power0_8 <= out_power0;
      power1_8 <= out_power1;
    end
  end

  // sum and weight, stage 9
  wire keep0 = estimate8;
  wire keep1 = estimate8 & ~single8;
  wire [15:0] tx1_re0_kept = keep0 ? tx1_re0 : 16'd0;
  wire [15:0] tx1_im0_kept = keep0 ? tx1_im0 : 16'd0;
  wire [15:0] tx1_re1_kept = keep1 ? tx1_re1 : 16'd0;
  wire [15:0] tx1_im1_kept = keep1 ? tx1_im1 : 16'd0;
  wire [15:0] tx2_re0_kept = keep0 ? tx2_re0 : 16'd0;
  wire [15:0] tx2_im0_kept = keep0 ? tx2_im0 : 16'd0;
  wire [15:0] tx2_re1_kept = keep1 ? tx2_re1 : 16'd0;
  wire [15:0] tx2_im1_kept = keep1 ? tx2_im1 : 16'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      est_valid <= 1'b0;
      est_index <= 14'd0;
      est_symbol <= 8'd0;
      est_re0 <= 16'd0;
      est_im0 <= 16'd0;
      est_re1 <= 16'd0;
      est_im1 <= 16'd0;
      est_tx1_re0 <= 16'd0;
      est_tx1_im0 <= 16'd0;
      est_tx1_re1 <= 16'd0;
      est_tx1_im1 <= 16'd0;
      est_tx2_re0 <= 16'd0;
      est_tx2_im0 <= 16'd0;
      est_tx2_re1 <= 16'd0;
      est_tx2_im1 <= 16'd0;
      est_weight0 <= 3'd0;
      est_weight1 <= 3'd0;
    end else begin
      est_valid <= valid8;
      est_index <= index8;
      est_symbol <= symbol8;
      est_re0 <= add_saturate(tx1_re0_kept, tx2_re0_kept);
      est_im0 <= add_saturate(tx1_im0_kept, tx2_im0_kept);
      est_re1 <= add_saturate(tx1_re1_kept, tx2_re1_kept);
      est_im1 <= add_saturate(tx1_im1_kept, tx2_im1_kept);
      est_tx1_re0 <= tx1_re0_kept;
      est_tx1_im0 <= tx1_im0_kept;
      est_tx1_re1 <= tx1_re1_kept;
      est_tx1_im1 <= tx1_im1_kept;
      est_tx2_re0 <= tx2_re0_kept;
      est_tx2_im0 <= tx2_im0_kept;
      est_tx2_re1 <= tx2_re1_kept;
      est_tx2_im1 <= tx2_im1_kept;
      est_weight0 <= weight8 ? weight(power0_8, thresholds) : 3'd0;
      est_weight1 <= (weight8 & ~single8) ? weight(power1_8, thresholds) : 3'd0;
    end
  end

endmodule
