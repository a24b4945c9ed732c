// Proofs that the trigger's pair_offset0 and virtual_weight change no output when they lose
// their reset. Each is rebuilt here as a flop without reset on the same input, beside the design
// of fill_window, and compared with the real register where it is used.
module lost_reset #(
  parameter int TAPS = 10
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               car_valid,
  input  logic [13:0]        car_index,
  input  logic [7:0]         car_symbol,
  input  logic [11:0]        car_re0,
  input  logic [11:0]        car_im0,
  input  logic [11:0]        car_re1,
  input  logic [11:0]        car_im1,
  input  logic               run,
  input  logic [4:0]         pattern,
  input  logic [2:0]         blend_a,
  input  logic [2:0]         blend_b,
  input  logic [15:0]        boost,
  input  logic [3:0]         noise_shift,
  input  logic [15:0]        pn_seed,
  input  logic               scan_en,
  input  logic               history1_overflow,
  input  logic [11:0]        lane1_error_re,
  input  logic [11:0]        lane1_error_im,
  input  logic [TAPS*12-1:0] taps0,
  input  logic [TAPS*12-1:0] taps1,
  input  logic [15:0]        tx1_re0,
  input  logic [15:0]        tx1_im0,
  input  logic [15:0]        tx1_re1,
  input  logic [15:0]        tx1_im1,
  input  logic [55:0]        thresholds
);

  fill_window #(
    .TAPS (TAPS)
  ) u_design (
    .*
  );

  // pair_offset0 without reset
  // It only reaches the operand selects of each lane's interpolator, whose operand registers
  // are held at zero during a reset. A second interpolator takes the lane's own inputs with this
  // register as offset 0, and outside a reset its selects must equal the lane's. With
  // OFFSET_STUCK it takes offset 0 stuck at 0, and the check must fail.
  logic lost_offset0;

  always_ff @(posedge clock) begin
    lost_offset0 <= u_design.u_pex.u_trigger.output3_offset0;
  end

`ifdef OFFSET_STUCK
  wire offset0 = 1'b0;
`else
  wire offset0 = lost_offset0;
`endif

  logic [15:0] lost_re0;
  logic [15:0] lost_im0;
  logic [15:0] lost_re1;
  logic [15:0] lost_im1;

  che_freq_interp #(
    .TAPS (TAPS)
  ) u_fi_lost (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (scan_en),
    .window_fill (u_design.u_lane2.u_fi.window_fill),
    .window_step (u_design.u_lane2.u_fi.window_step),
    .window_tail (u_design.u_lane2.u_fi.window_tail),
    .select_fill (u_design.u_lane2.u_fi.select_fill),
    .select_step (u_design.u_lane2.u_fi.select_step),
    .select_tail (u_design.u_lane2.u_fi.select_tail),
    .shift_value (u_design.u_lane2.u_fi.shift_value),
    .real_pair   (u_design.u_lane2.u_fi.real_pair),
    .real_tag    (u_design.u_lane2.u_fi.real_tag),
    .offset0     (offset0),
    .offset1     (u_design.u_lane2.u_fi.offset1),
    .taps0       (taps0),
    .taps1       (taps1),
    .est_re0     (lost_re0),
    .est_im0     (lost_im0),
    .est_re1     (lost_re1),
    .est_im1     (lost_im1)
  );

`ifdef OFFSET
  always_comb begin
    if (reset_n) begin
      assert (u_fi_lost.pick_value == u_design.u_lane2.u_fi.pick_value);
      assert (u_fi_lost.pick_value_last == u_design.u_lane2.u_fi.pick_value_last);
      assert (u_fi_lost.pick_older == u_design.u_lane2.u_fi.pick_older);
      assert (u_fi_lost.pick_same == u_design.u_lane2.u_fi.pick_same);
      assert (u_fi_lost.pick_same_last == u_design.u_lane2.u_fi.pick_same_last);
      assert (u_fi_lost.pick_newer == u_design.u_lane2.u_fi.pick_newer);
    end
  end
`endif

  // virtual_weight without reset
  // Its last stage is only read together with virtual_bearing[5], and must then equal the real
  // one. With WEIGHT_UNGUARDED the two are compared in every cycle after the first, which must
  // fail in the cycles just after a reset.
  logic [5:2] lost_weight;

  always_ff @(posedge clock) begin
    lost_weight <= {lost_weight[4:2], u_design.u_pex.u_trigger.tail_weight};
  end

`ifdef WEIGHT
  always_comb begin
`ifdef WEIGHT_UNGUARDED
    if (!u_design.first) begin
      assert (lost_weight[5] == u_design.u_pex.u_trigger.virtual_weight[5]);
    end
`else
    if (u_design.u_pex.u_trigger.virtual_bearing[5]) begin
      assert (lost_weight[5] == u_design.u_pex.u_trigger.virtual_weight[5]);
    end
`endif
  end
`endif

endmodule
