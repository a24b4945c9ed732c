// One transmitter's lane. The time interpolator blends each pilot's despread value D into the
// carrier's history from the store's current word, writes the result back and returns the error
// to the pilot extractor. Every pilot-bearing carrier's history then enters the frequency
// interpolator, which holds the window of each symbol in flight.
module che_lane #(
  parameter int TAPS = 10
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 test_enable,

  // read schedule
  input  logic                 read_request,
  input  logic [11:0]          read_word,
  input  logic                 word0_capture,
  input  logic                 current_load,
  input  logic                 current_load_word0,
  output logic                 overflow,

  // time interpolation, stage 2 and 3
  input  logic                 pilot_select,
  input  logic [15:0]          d_re,
  input  logic [15:0]          d_im,
  input  logic                 history_update,
  input  logic                 history_first,
  input  logic [11:0]          pilot_word,
  input  logic                 pilot_half,
  input  logic                 pilot_tag,
  input  logic                 window_load,
  input  logic                 window_start,
  input  logic                 tail_shift,
  input  logic                 tail_tag,
  input  logic [1:0]           history_run,
  input  logic [2:0]           blend_a,

  // error to the noise power, stage 4
  output logic [11:0]          error_re,
  output logic [11:0]          error_im,

  // output pair, stage 4
  input  logic                 pair_estimate,
  input  logic                 pair_tag,
  input  logic                 pair_offset0,
  input  logic                 pair_offset1,
  input  logic [TAPS*12-1:0]   taps0,
  input  logic [TAPS*12-1:0]   taps1,

  // estimates, stage 8
  output logic [15:0]          est_re0,
  output logic [15:0]          est_im0,
  output logic [15:0]          est_re1,
  output logic [15:0]          est_im1
);

  function automatic logic [11:0] saturate12(input logic signed [16:0] value);
    if (value[16:11] != {6{value[16]}}) begin
      saturate12 = {value[16], {11{~value[16]}}};
    end else begin
      saturate12 = value[11:0];
    end
  endfunction

  // history store
  logic [63:0] history_current;
  logic        write_request;
  logic [11:0] write_word;
  logic        write_half;
  logic [31:0] write_data;
  logic        write_tag;

  che_store u_store (
    .clock              (clock),
    .reset_n            (reset_n),
    .read_request       (read_request),
    .read_word          (read_word),
    .word0_capture      (word0_capture),
    .current_load       (current_load),
    .current_load_word0 (current_load_word0),
    .current_word       (history_current),
    .write_request      (write_request),
    .write_enable       (history_run[write_tag]),
    .write_word         (write_word),
    .write_half         (write_half),
    .write_data         (write_data),
    .write_bits         (32'hFFFFFFFF),
    .write_tag          (write_tag),
    .overflow           (overflow)
  );

  // The history is taken from the current word a cycle before the blend, because a carrier 0
  // right after a symbol's last pair replaces the current word while that pilot is in stage 3.
  logic [31:0] old_entry;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      old_entry <= 32'd0;
    end else begin
      old_entry <= pilot_select ? history_current[63:32] : history_current[31:0];
    end
  end

  // blend, stage 4
  wire signed [16:0] old_re = $signed({old_entry[15], old_entry[15:0]});
  wire signed [16:0] old_im = $signed({old_entry[31], old_entry[31:16]});
  wire signed [16:0] error_full_re = $signed({d_re[15], d_re}) - old_re;
  wire signed [16:0] error_full_im = $signed({d_im[15], d_im}) - old_im;
  wire [15:0] blend_re = 16'(old_re + (error_full_re >>> blend_a));
  wire [15:0] blend_im = 16'(old_im + (error_full_im >>> blend_a));
  wire [15:0] new_re = history_first ? d_re : blend_re;
  wire [15:0] new_im = history_first ? d_im : blend_im;
  wire [31:0] new_entry = {new_im, new_re};

  // window moves, a bit per window
  wire [1:0] load_next = {window_load & pilot_tag, window_load & ~pilot_tag};
  wire [1:0] fill_next = load_next & {2{window_start}};
  wire [1:0] step_next = load_next & {2{~window_start}};
  wire [1:0] tail_next = ~load_next & {tail_shift & tail_tag, tail_shift & ~tail_tag};

  // The operand selects get copies of the moves of their own, so that their trees stay apart
  // from the windows' load enables.
  logic [1:0]  window_fill;
  logic [1:0]  window_step;
  logic [1:0]  window_tail;
  logic [1:0]  select_fill;
  logic [1:0]  select_step;
  logic [1:0]  select_tail;
  logic [31:0] window_value;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_request <= 1'b0;
      write_word <= 12'd0;
      write_half <= 1'b0;
      write_data <= 32'd0;
      write_tag <= 1'b0;
      error_re <= 12'd0;
      error_im <= 12'd0;
      window_fill <= 2'd0;
      window_step <= 2'd0;
      window_tail <= 2'd0;
      select_fill <= 2'd0;
      select_step <= 2'd0;
      select_tail <= 2'd0;
      window_value <= 32'd0;
    end else begin
      write_request <= history_update;
      write_word <= pilot_word;
      write_half <= pilot_half;
      write_data <= new_entry;
      write_tag <= pilot_tag;
      error_re <= saturate12(error_full_re);
      error_im <= saturate12(error_full_im);
      window_fill <= fill_next;
      window_step <= step_next;
      window_tail <= tail_next;
      select_fill <= fill_next;
      select_step <= step_next;
      select_tail <= tail_next;
      window_value <= history_update ? new_entry : old_entry;
    end
  end

  // frequency interpolator, stages 5 to 8
  che_freq_interp #(
    .TAPS (TAPS)
  ) u_fi (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .window_fill (window_fill),
    .window_step (window_step),
    .window_tail (window_tail),
    .select_fill (select_fill),
    .select_step (select_step),
    .select_tail (select_tail),
    .shift_value (window_value),
    .real_pair   (pair_estimate),
    .real_tag    (pair_tag),
    .offset0     (pair_offset0),
    .offset1     (pair_offset1),
    .taps0       (taps0),
    .taps1       (taps1),
    .est_re0     (est_re0),
    .est_im0     (est_im0),
    .est_re1     (est_re1),
    .est_im1     (est_im1)
  );

endmodule
