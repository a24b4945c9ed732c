// ATSC 3.0 MISO channel estimator, top level.
module che #(
  parameter int TAPS = 10
) (
  input  logic        clk,
  input  logic        rst_n,

  // carrier bus
  input  logic        car_valid,
  input  logic [13:0] car_index,
  input  logic [7:0]  car_symbol,
  input  logic        car_impulse,
  input  logic [11:0] car_re0,
  input  logic [11:0] car_im0,
  input  logic [11:0] car_re1,
  input  logic [11:0] car_im1,

  // estimates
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
  output logic [2:0]  est_weight1,

  // register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Scan chains are stitched after synthesis, so scan_in is unread here and scan_out stays low.
  // car_impulse is read only by revision B.
  assign scan_out = 16'd0;

  // resets
  logic core_reset_n;
  logic port_reset_n;

  che_reset_sync u_reset_clk (
    .clock       (clk),
    .reset_n_pin (rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n)
  );

  che_reset_sync u_reset_reg (
    .clock       (reg_clk),
    .reset_n_pin (reg_rst_n),
    .test_mode   (test_mode),
    .reset_n     (port_reset_n)
  );

  // registers
  logic        run;
  logic [4:0]  pattern;
  logic [2:0]  blend_a;
  logic [2:0]  blend_b;
  logic [15:0] boost;
  logic [3:0]  noise_shift;
  logic [15:0] pn_seed;
  logic [55:0] thresholds;
  logic        event_order;
  logic        event_jump;
  logic        event_overflow;
  logic        event_drop;
  logic        event_reject;
  logic        busy;
  logic        coef_request;
  logic        coef_write;
  logic [9:0]  coef_address;
  logic [15:0] coef_write_data;
  logic        coef_done;
  logic [15:0] coef_read_data;

  che_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clock            (clk),
    .reset_n          (core_reset_n),
    .reg_clock        (reg_clk),
    .reg_reset_n      (port_reset_n),
    .core_reset_pin_n (rst_n),
    .test_mode        (test_mode),
    .scan_enable      (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .run              (run),
    .pattern          (pattern),
    .blend_a          (blend_a),
    .blend_b          (blend_b),
    .boost            (boost),
    .noise_shift      (noise_shift),
    .pn_seed          (pn_seed),
    .thresholds       (thresholds),
    .event_order      (event_order),
    .event_jump       (event_jump),
    .event_overflow   (event_overflow),
    .event_drop       (event_drop),
    .event_reject     (event_reject),
    .busy             (busy),
    .coef_request     (coef_request),
    .coef_write       (coef_write),
    .coef_address     (coef_address),
    .coef_write_data  (coef_write_data),
    .coef_done        (coef_done),
    .coef_read_data   (coef_read_data)
  );

  // coefficient table
  logic [4:0]           select_row0;
  logic [4:0]           select_row1;
  logic                 select_reverse0;
  logic                 select_reverse1;
  logic [TAPS*12-1:0]   lane1_taps0;
  logic [TAPS*12-1:0]   lane1_taps1;
  logic [TAPS*12-1:0]   lane2_taps0;
  logic [TAPS*12-1:0]   lane2_taps1;

  che_coef_table #(
    .TAPS (TAPS)
  ) u_coef (
    .clock           (clk),
    .reset_n         (core_reset_n),
    .scan_enable     (scan_en),
    .run             (run),
    .busy            (busy),
    .coef_request    (coef_request),
    .coef_write      (coef_write),
    .coef_address    (coef_address),
    .coef_write_data (coef_write_data),
    .coef_done       (coef_done),
    .coef_read_data  (coef_read_data),
    .event_reject    (event_reject),
    .select_row0     (select_row0),
    .select_row1     (select_row1),
    .select_reverse0 (select_reverse0),
    .select_reverse1 (select_reverse1),
    .lane1_taps0     (lane1_taps0),
    .lane1_taps1     (lane1_taps1),
    .lane2_taps0     (lane2_taps0),
    .lane2_taps1     (lane2_taps1)
  );

  // pilot extractor
  logic        read_request;
  logic [11:0] read_word;
  logic        word0_capture;
  logic        current_load;
  logic        current_load_word0;
  logic        history1_overflow;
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
  logic [11:0] lane1_error_re;
  logic [11:0] lane1_error_im;
  logic [11:0] lane2_error_re;
  logic [11:0] lane2_error_im;
  logic        pair_estimate;
  logic        pair_tag;
  logic        pair_offset0;
  logic        pair_offset1;
  logic        out_valid;
  logic [13:0] out_index;
  logic [7:0]  out_symbol;
  logic        out_estimate;
  logic        out_weight;
  logic        out_single;
  logic [7:0]  out_power0;
  logic [7:0]  out_power1;

  che_pilot_extract #(
    .TAPS (TAPS)
  ) u_pex (
    .clock              (clk),
    .reset_n            (core_reset_n),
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

  // lanes
  logic [15:0] tx1_re0;
  logic [15:0] tx1_im0;
  logic [15:0] tx1_re1;
  logic [15:0] tx1_im1;
  logic [15:0] tx2_re0;
  logic [15:0] tx2_im0;
  logic [15:0] tx2_re1;
  logic [15:0] tx2_im1;

  che_lane #(
    .TAPS (TAPS)
  ) u_lane1 (
    .clock              (clk),
    .reset_n            (core_reset_n),
    .test_enable        (scan_en),
    .read_request       (read_request),
    .read_word          (read_word),
    .word0_capture      (word0_capture),
    .current_load       (current_load),
    .current_load_word0 (current_load_word0),
    .overflow           (history1_overflow),
    .pilot_select       (pilot_select),
    .d_re               (lane1_d_re),
    .d_im               (lane1_d_im),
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
    .error_re           (lane1_error_re),
    .error_im           (lane1_error_im),
    .pair_estimate      (pair_estimate),
    .pair_tag           (pair_tag),
    .pair_offset0       (pair_offset0),
    .pair_offset1       (pair_offset1),
    .taps0              (lane1_taps0),
    .taps1              (lane1_taps1),
    .est_re0            (tx1_re0),
    .est_im0            (tx1_im0),
    .est_re1            (tx1_re1),
    .est_im1            (tx1_im1)
  );

  che_lane #(
    .TAPS (TAPS)
  ) u_lane2 (
    .clock              (clk),
    .reset_n            (core_reset_n),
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
    .taps0              (lane2_taps0),
    .taps1              (lane2_taps1),
    .est_re0            (tx2_re0),
    .est_im0            (tx2_im0),
    .est_re1            (tx2_re1),
    .est_im1            (tx2_im1)
  );

  // combiner
  che_combiner u_comb (
    .clock        (clk),
    .reset_n      (core_reset_n),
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

endmodule
