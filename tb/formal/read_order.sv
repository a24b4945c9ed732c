// Proof that no store reads a word while a write to it waits in the write buffer
module read_order #(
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
  input  logic [TAPS*12-1:0] taps1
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

  // reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clock) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!reset_n);
    end
    assume (!scan_en);
  end

  // counters of the symbol in progress
  // A free start state can put the next expected pair past the end of its symbol, or give it a
  // pilot count that no stream reaches, so the induction needs them tied together. The pilot
  // count is then the number of pilot-bearing carriers below the expected pair.
  wire [5:0]  spacing = u_pex.current_spacing;
  wire [12:0] final_pair = u_pex.current_final_pair;
  wire [4:0]  phase = u_pex.expect_phase;
  wire [12:0] pair = u_pex.expect_pair;
  wire [12:0] pilot = u_pex.expect_pilot;
  wire [18:0] pilot_carriers = 19'(pilot) * 19'(spacing);
  wire [18:0] pair_carriers = {5'd0, pair, 1'b0} + ((phase == 5'd0) ? 19'd0 : 19'(spacing) - 19'(phase));

  always_comb begin
    if (!first & u_pex.in_symbol) begin
      assert ({1'b0, phase} < spacing);
      assert (pair <= final_pair);
      assert (u_pex.expect_last == (pair == final_pair));
      assert (pilot_carriers == pair_carriers);
    end
  end

  // one buffered write at most
  always_comb begin
    if (!first) begin
      assert (!u_pex.u_store.second_valid);
      assert (!u_lane2.u_store.second_valid);
    end
  end

endmodule
