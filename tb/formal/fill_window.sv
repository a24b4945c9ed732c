// Proof that no pair with estimates takes its operands from a window in the cycle in which the
// first pilot of a symbol fills it. The pilot extractor, lane 2 and the combiner are wired as in
// che, with the carrier bus, the reset after the first cycle and every register value free in
// every cycle, which allows more than the register port can do.
module fill_window #(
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

  logic        read_request;
  logic [11:0] read_word;
  logic        word0_capture;
  logic        current_load;
  logic        current_load_word0;
  logic        history2_overflow;
  logic        pilot_select;
  logic [15:0] lane1_d_re;
  logic [15:0] lane1_d_im;
  logic [15:0] lane2_d_re;
  logic [15:0] lane2_d_im;
  logic        history_update;
  logic        history_first;
  logic [11:0] pilot_word;
  logic        pilot_half;
  logic        pilot_tag;
  logic        window_load;
  logic        window_start;
  logic        tail_shift;
  logic        tail_tag;
  logic [1:0]  history_run;
  logic [11:0] lane2_error_re;
  logic [11:0] lane2_error_im;
  logic        pair_estimate;
  logic        pair_tag;
  logic        pair_offset0;
  logic        pair_offset1;
  logic [4:0]  select_row0;
  logic [4:0]  select_row1;
  logic        select_reverse0;
  logic        select_reverse1;
  logic        out_valid;
  logic [13:0] out_index;
  logic [7:0]  out_symbol;
  logic        out_estimate;
  logic        out_weight;
  logic        out_single;
  logic [7:0]  out_power0;
  logic [7:0]  out_power1;
  logic        event_order;
  logic        event_jump;
  logic        event_overflow;
  logic        event_drop;
  logic        busy;

  che_pilot_extract #(
    .TAPS (TAPS)
  ) u_pex (
    .clock              (clock),
    .reset_n            (reset_n),
    .car_valid          (car_valid),
    .car_index          (car_index),
    .car_symbol         (car_symbol),
    .car_re0            (car_re0),
    .car_im0            (car_im0),
    .car_re1            (car_re1),
    .car_im1            (car_im1),
    .run                (run),
    .pattern            (pattern),
    .blend_b            (blend_b),
    .boost              (boost),
    .noise_shift        (noise_shift),
    .pn_seed            (pn_seed),
    .event_order        (event_order),
    .event_jump         (event_jump),
    .event_overflow     (event_overflow),
    .event_drop         (event_drop),
    .busy               (busy),
    .history1_overflow  (history1_overflow),
    .history2_overflow  (history2_overflow),
    .read_request       (read_request),
    .read_word          (read_word),
    .word0_capture      (word0_capture),
    .current_load       (current_load),
    .current_load_word0 (current_load_word0),
    .pilot_select       (pilot_select),
    .lane1_d_re         (lane1_d_re),
    .lane1_d_im         (lane1_d_im),
    .lane2_d_re         (lane2_d_re),
    .lane2_d_im         (lane2_d_im),
    .history_update     (history_update),
    .history_first      (history_first),
    .pilot_word         (pilot_word),
    .pilot_half         (pilot_half),
    .pilot_tag          (pilot_tag),
    .window_load        (window_load),
    .window_start       (window_start),
    .tail_shift         (tail_shift),
    .tail_tag           (tail_tag),
    .history_run        (history_run),
    .lane1_error_re     (lane1_error_re),
    .lane1_error_im     (lane1_error_im),
    .lane2_error_re     (lane2_error_re),
    .lane2_error_im     (lane2_error_im),
    .pair_estimate      (pair_estimate),
    .pair_tag           (pair_tag),
    .pair_offset0       (pair_offset0),
    .pair_offset1       (pair_offset1),
    .select_row0        (select_row0),
    .select_row1        (select_row1),
    .select_reverse0    (select_reverse0),
    .select_reverse1    (select_reverse1),
    .out_valid          (out_valid),
    .out_index          (out_index),
    .out_symbol         (out_symbol),
    .out_estimate       (out_estimate),
    .out_weight         (out_weight),
    .out_single         (out_single),
    .out_power0         (out_power0),
    .out_power1         (out_power1)
  );

  logic [15:0] tx2_re0;
  logic [15:0] tx2_im0;
  logic [15:0] tx2_re1;
  logic [15:0] tx2_im1;

  che_lane #(
    .TAPS (TAPS)
  ) u_lane2 (
    .clock              (clock),
    .reset_n            (reset_n),
    .test_enable        (scan_en),
    .read_request       (read_request),
    .read_word          (read_word),
    .word0_capture      (word0_capture),
    .current_load       (current_load),
    .current_load_word0 (current_load_word0),
    .overflow           (history2_overflow),
    .pilot_select       (pilot_select),
    .d_re               (lane2_d_re),
    .d_im               (lane2_d_im),
    .history_update     (history_update),
    .history_first      (history_first),
    .pilot_word         (pilot_word),
    .pilot_half         (pilot_half),
    .pilot_tag          (pilot_tag),
    .window_load        (window_load),
    .window_start       (window_start),
    .tail_shift         (tail_shift),
    .tail_tag           (tail_tag),
    .history_run        (history_run),
    .blend_a            (blend_a),
    .error_re           (lane2_error_re),
    .error_im           (lane2_error_im),
    .pair_estimate      (pair_estimate),
    .pair_tag           (pair_tag),
    .pair_offset0       (pair_offset0),
    .pair_offset1       (pair_offset1),
    .taps0              (taps0),
    .taps1              (taps1),
    .est_re0            (tx2_re0),
    .est_im0            (tx2_im0),
    .est_re1            (tx2_re1),
    .est_im1            (tx2_im1)
  );

  logic        est_valid;
  logic [13:0] est_index;
  logic [7:0]  est_symbol;
  logic [15:0] est_re0;
  logic [15:0] est_im0;
  logic [15:0] est_re1;
  logic [15:0] est_im1;
  logic [15:0] est_tx1_re0;
  logic [15:0] est_tx1_im0;
  logic [15:0] est_tx1_re1;
  logic [15:0] est_tx1_im1;
  logic [15:0] est_tx2_re0;
  logic [15:0] est_tx2_im0;
  logic [15:0] est_tx2_re1;
  logic [15:0] est_tx2_im1;
  logic [2:0]  est_weight0;
  logic [2:0]  est_weight1;

  che_combiner u_comb (
    .clock        (clock),
    .reset_n      (reset_n),
    .out_valid    (out_valid),
    .out_index    (out_index),
    .out_symbol   (out_symbol),
    .out_estimate (out_estimate),
    .out_weight   (out_weight),
    .out_single   (out_single),
    .out_power0   (out_power0),
    .out_power1   (out_power1),
    .tx1_re0      (tx1_re0),
    .tx1_im0      (tx1_im0),
    .tx1_re1      (tx1_re1),
    .tx1_im1      (tx1_im1),
    .tx2_re0      (tx2_re0),
    .tx2_im0      (tx2_im0),
    .tx2_re1      (tx2_re1),
    .tx2_im1      (tx2_im1),
    .thresholds   (thresholds),
    .est_valid    (est_valid),
    .est_index    (est_index),
    .est_symbol   (est_symbol),
    .est_re0      (est_re0),
    .est_im0      (est_im0),
    .est_re1      (est_re1),
    .est_im1      (est_im1),
    .est_tx1_re0  (est_tx1_re0),
    .est_tx1_im0  (est_tx1_im0),
    .est_tx1_re1  (est_tx1_re1),
    .est_tx1_im1  (est_tx1_im1),
    .est_tx2_re0  (est_tx2_re0),
    .est_tx2_im0  (est_tx2_im0),
    .est_tx2_re1  (est_tx2_re1),
    .est_tx2_im1  (est_tx2_im1),
    .est_weight0  (est_weight0),
    .est_weight1  (est_weight1)
  );

  // reset in the first cycle
  // Without it the start state is free, and the check must fail (task no_reset).
  logic first = 1'b1;

  always_ff @(posedge clock) begin
    first <= 1'b0;
  end

  always_comb begin
`ifndef NO_RESET
    if (first) begin
      assume (!reset_n);
    end
`endif
    assume (!scan_en);
  end

  // write buffer bound for every pattern and abandon stream (task buffer_bound)
`ifdef BUFFER_BOUND
  always_comb begin
    if (!first) begin
      assert (!u_pex.u_store.second_valid);
      assert (!u_lane2.u_store.second_valid);
    end
  end
`endif

  // no pair with estimates in a fill cycle of its own window
  wire [1:0] chosen = {u_lane2.u_fi.real_tag, ~u_lane2.u_fi.real_tag};

`ifndef BUFFER_BOUND
  always_comb begin
    if (!first) begin
      assert (!(u_lane2.u_fi.real_pair & (|(chosen & u_lane2.u_fi.select_fill))));
    end
  end
`endif

  // operand selects with ~select_fill[w] stuck at 1, for every carrier and window
  logic [1:0][1:0] stuck_same;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int w = 0; w < 2; w++) begin
        stuck_same[c][w] = u_lane2.u_fi.chosen[w]
                         & ((~u_lane2.u_fi.move[w] & ~u_lane2.u_fi.offset[c]) | (u_lane2.u_fi.move[w] & u_lane2.u_fi.offset[c]));
      end
    end
  end

`ifndef NO_RESET
`ifndef BUFFER_BOUND
  always_comb begin
    if (!first & u_lane2.u_fi.real_pair) begin
      assert (stuck_same == u_lane2.u_fi.pick_same);
    end
  end
`endif
`endif

  // lane estimates kept only four cycles after a pair with estimates, one after real7
  logic [4:1] real_delay;
  logic       real7_before;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      real_delay <= '0;
      real7_before <= 1'b0;
    end else begin
      real_delay <= {real_delay[3:1], u_lane2.u_fi.real_pair};
      real7_before <= u_lane2.u_fi.real7;
    end
  end

`ifndef NO_RESET
`ifndef BUFFER_BOUND
  always_comb begin
    if (!first) begin
      assert (!u_comb.keep0 | (real_delay[4] & real7_before));
      assert (!u_comb.keep1 | u_comb.keep0);
    end
  end
`endif
`endif

endmodule
