// Proof that the estimate a lane hands the combiner one cycle after real7 is computed from the
// operands registered for that pair and the taps of the next cycle alone, through the gated
// stages. The clock gate latches its enable, the tap sums are replaced by their register stages,
// and every input comes from a flop on the clock with a free value.
module tap_pipeline #(
  parameter int TAPS = 10
) (
  input  logic              next_reset_n,
  input  logic              next_test_enable,
  input  logic [1:0]        next_fill,
  input  logic [1:0]        next_step,
  input  logic [1:0]        next_tail,
  input  logic [31:0]       next_value,
  input  logic              next_real,
  input  logic              next_tag,
  input  logic              next_offset0,
  input  logic              next_offset1,
  input  logic [TAPS*12-1:0] next_taps0,
  input  logic [TAPS*12-1:0] next_taps1
);

  // clock, one edge every global step
  (* gclk *) logic global_clock;
  logic clock = 1'b0;

  always_ff @(posedge global_clock) begin
    clock <= ~clock;
  end

  // inputs from flops on the clock
  logic              reset_n = 1'b0;
  logic              first = 1'b1;
  logic              test_enable;
  logic [1:0]        window_fill;
  logic [1:0]        window_step;
  logic [1:0]        window_tail;
  logic [31:0]       shift_value;
  logic              real_pair;
  logic              real_tag;
  logic              offset0;
  logic              offset1;
  logic [TAPS*12-1:0] taps0;
  logic [TAPS*12-1:0] taps1;

  always_ff @(posedge clock) begin
    first <= 1'b0;
    reset_n <= next_reset_n;
    test_enable <= next_test_enable;
    window_fill <= next_fill;
    window_step <= next_step;
    window_tail <= next_tail;
    shift_value <= next_value;
    real_pair <= next_real;
    real_tag <= next_tag;
    offset0 <= next_offset0;
    offset1 <= next_offset1;
    taps0 <= next_taps0;
    taps1 <= next_taps1;
  end

  logic [15:0] est_re0;
  logic [15:0] est_im0;
  logic [15:0] est_re1;
  logic [15:0] est_im1;

  che_freq_interp #(.TAPS(TAPS)) u_fi (
    .clock(clock), .reset_n(reset_n), .test_enable(test_enable),
    .window_fill(window_fill), .window_step(window_step), .window_tail(window_tail),
    .select_fill(window_fill), .select_step(window_step), .select_tail(window_tail),
    .shift_value(shift_value), .real_pair(real_pair), .real_tag(real_tag),
    .offset0(offset0), .offset1(offset1), .taps0(taps0), .taps1(taps1),
    .est_re0(est_re0), .est_im0(est_im0), .est_re1(est_re1), .est_im1(est_im1));

  // cycle after real7, with no reset since the pair
  logic       real7_before = 1'b0;
  logic [3:1] no_reset_since = 3'b000;

  always_ff @(posedge clock) begin
    real7_before <= reset_n & u_fi.real7;
    no_reset_since <= {no_reset_since[2:1], reset_n};
  end

  // reset in the first cycle, moves of one window exclusive as che_lane builds them
  always_comb begin
    assume (!first | !next_reset_n);
    assume ((next_fill & next_step) == 2'b00);
    assume ((next_fill & next_tail) == 2'b00);
    assume ((next_step & next_tail) == 2'b00);
  end

  // what the product stage would load on every edge, carried two more cycles
  logic [3:1][TAPS*28-1:0] shadow_re0;
  logic [3:1][TAPS*28-1:0] shadow_im0;
  logic [3:1][TAPS*28-1:0] shadow_re1;
  logic [3:1][TAPS*28-1:0] shadow_im1;

  always_ff @(posedge clock) begin
    shadow_re0[1] <= {taps0, u_fi.operands_re0};
    shadow_im0[1] <= {taps0, u_fi.operands_im0};
    shadow_re1[1] <= {taps1, u_fi.operands_re1};
    shadow_im1[1] <= {taps1, u_fi.operands_im1};
    for (int i = 2; i <= 3; i++) begin
      shadow_re0[i] <= shadow_re0[i-1];
      shadow_im0[i] <= shadow_im0[i-1];
      shadow_re1[i] <= shadow_re1[i-1];
      shadow_im1[i] <= shadow_im1[i-1];
    end
  end

  // final stage one cycle after real7 against the product stage's input in the real5 cycle
  // With WRONG_STAGE it is held against the cycle after, and the check must fail.
`ifdef WRONG_STAGE
  localparam int LAST = 2;
`else
  localparam int LAST = 3;
`endif

  always_comb begin
    if (!first & reset_n & real7_before & no_reset_since[3]) begin
      assert (u_fi.u_sum_re0.final_stage == shadow_re0[LAST]);
      assert (u_fi.u_sum_im0.final_stage == shadow_im0[LAST]);
      assert (u_fi.u_sum_re1.final_stage == shadow_re1[LAST]);
      assert (u_fi.u_sum_im1.final_stage == shadow_im1[LAST]);
    end
  end

endmodule
