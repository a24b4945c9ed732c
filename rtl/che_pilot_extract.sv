// Pilot extractor. The pins are compared with the pair we expect next, so a pair is accepted,
// abandons its symbol or is dropped in the cycle it arrives, and carrier 0 latches the symbol's
// pattern, run bit and start-up phase. Each pilot is despread against the pilot of Dy symbols
// earlier from the pilot store, scaled by BOOST and sent to the lanes, and its noise power is
// updated from the lanes' errors and written back with the raw pilot. The read schedule of all
// three stores is run from here, and u_trigger schedules the output pairs.
module che_pilot_extract #(
  parameter int TAPS = 10
) (
  input  logic                 clock,
  input  logic                 reset_n,

  // carrier bus
  input  logic                 car_valid,
  input  logic [13:0]          car_index,
  input  logic [7:0]           car_symbol,
  input  logic [11:0]          car_re0,
  input  logic [11:0]          car_im0,
  input  logic [11:0]          car_re1,
  input  logic [11:0]          car_im1,

  // configuration
  input  logic                 run,
  input  logic [4:0]           pattern,
  input  logic [2:0]           blend_b,
  input  logic [15:0]          boost,
  input  logic [3:0]           noise_shift,
  input  logic [15:0]          pn_seed,

  // status
  output logic                 event_order,
  output logic                 event_jump,
  output logic                 event_overflow,
  output logic                 event_drop,
  output logic                 busy,
  input  logic                 history1_overflow,
  input  logic                 history2_overflow,

  // read schedule of all three stores
  output logic                 read_request,
  output logic [11:0]          read_word,
  output logic                 word0_capture,
  output logic                 current_load,
  output logic                 current_load_word0,

  // time interpolation, stage 2 and 3
  output logic                 pilot_select,
  output logic [15:0]          lane1_d_re,
  output logic [15:0]          lane1_d_im,
  output logic [15:0]          lane2_d_re,
  output logic [15:0]          lane2_d_im,
  output logic                 history_update,
  output logic                 history_first,
  output logic [11:0]          pilot_word,
  output logic                 pilot_half,
  output logic                 pilot_tag,
  output logic                 window_load,
  output logic                 window_start,
  output logic                 tail_shift,
  output logic                 tail_tag,
  output logic [1:0]           history_run,

  // lane errors, stage 4
  input  logic [11:0]          lane1_error_re,
  input  logic [11:0]          lane1_error_im,
  input  logic [11:0]          lane2_error_re,
  input  logic [11:0]          lane2_error_im,

  // frequency interpolation, stage 4
  output logic                 pair_estimate,
  output logic                 pair_tag,
  output logic                 pair_offset0,
  output logic                 pair_offset1,
  output logic [4:0]           select_row0,
  output logic [4:0]           select_row1,
  output logic                 select_reverse0,
  output logic                 select_reverse1,

  // combiner, stage 7
  output logic                 out_valid,
  output logic [13:0]          out_index,
  output logic [7:0]           out_symbol,
  output logic                 out_estimate,
  output logic                 out_weight,
  output logic                 out_single,
  output logic [7:0]           out_power0,
  output logic [7:0]           out_power1
);

  // pattern tables
  function automatic logic [5:0] pilot_spacing(input logic [2:0] code);
    case (code)
      3'd0:    pilot_spacing = 6'd3;
      3'd1:    pilot_spacing = 6'd4;
      3'd2:    pilot_spacing = 6'd6;
      3'd3:    pilot_spacing = 6'd8;
      3'd4:    pilot_spacing = 6'd12;
      3'd5:    pilot_spacing = 6'd16;
      3'd6:    pilot_spacing = 6'd24;
      default: pilot_spacing = 6'd32;
    endcase
  endfunction

  function automatic logic [11:0] final_word(input logic [2:0] code, input logic fft16);
    logic [11:0] word8k;
    case (code)
      3'd0:    word8k = 12'd1152;
      3'd1:    word8k = 12'd864;
      3'd2:    word8k = 12'd576;
      3'd3:    word8k = 12'd432;
      3'd4:    word8k = 12'd288;
      3'd5:    word8k = 12'd216;
      3'd6:    word8k = 12'd144;
      default: word8k = 12'd108;
    endcase
    final_word = fft16 ? {word8k[10:0], 1'b0} : word8k;
  endfunction

  function automatic logic [12:0] final_pair(input logic fft16);
    final_pair = fft16 ? 13'd6912 : 13'd3456;
  endfunction

  function automatic logic [11:0] negate_saturate(input logic [11:0] value);
    negate_saturate = (value == 12'h800) ? 12'h7FF : 12'd0 - value;
  endfunction

  function automatic logic [15:0] boost_scale(input logic signed [12:0] value, input logic [15:0] gain);
    logic signed [29:0] product;
    logic signed [17:0] scaled;
    product = value * $signed({1'b0, gain});
    scaled = 18'((product + 30'sd2048) >>> 12);
    if (scaled[17:15] != {3{scaled[17]}}) begin
      boost_scale = {scaled[17], {15{~scaled[17]}}};
    end else begin
      boost_scale = scaled[15:0];
    end
  endfunction

  function automatic logic [10:0] carrier_prbs_step2(input logic [10:0] state);
    carrier_prbs_step2 = {state[3] ^ state[1], state[2] ^ state[0], state[10:2]};
  endfunction

  function automatic logic [15:0] symbol_prbs_step(input logic [15:0] state);
    symbol_prbs_step = {state[5] ^ state[3] ^ state[2] ^ state[0], state[15:1]};
  endfunction

  // symbol in progress, latched at carrier 0
  logic        in_symbol;
  logic        first_symbol;
  logic        abandoned;
  logic [4:0]  current_pattern;
  logic        current_run;
  logic [7:0]  current_symbol;
  logic        current_tag;
  logic [3:0]  current_count;
  logic [15:0] current_sequence;
  logic        current_paired;
  logic        current_first;
  logic        current_set;
  logic        current_blend;
  logic        current_estimate;
  logic        current_weight;

  // next expected pair
  logic [12:0] expect_pair;
  logic [4:0]  expect_phase;
  logic [12:0] expect_pilot;
  logic        expect_last;

  wire [5:0]  current_spacing = pilot_spacing(current_pattern[2:0]);
  wire [11:0] current_final_word = final_word(current_pattern[2:0], current_pattern[4]);
  wire [12:0] current_final_pair = final_pair(current_pattern[4]);

  // pins decode
  wire pins_zero = car_valid & (car_index == 14'd0);
  wire pins_hit = car_valid & in_symbol & (car_index == {expect_pair, 1'b0});
  wire pins_abandon = car_valid & in_symbol & ~pins_hit;
  wire pins_accept = pins_hit | pins_zero;
  wire pins_last = pins_hit & expect_last;

  wire expect_bearing = (expect_phase == 5'd0) | ({1'b0, expect_phase} == current_spacing - 6'd1);
  wire expect_slot = (expect_phase != 5'd0);
  wire expect_word_start = (expect_phase == 5'd0) & ~expect_pilot[0];
  wire [11:0] expect_word = expect_pilot[12:1];
  wire expect_final_word = (expect_word == current_final_word);
  wire expect_before_final = (expect_word + 12'd1 == current_final_word);

  wire [5:0] phase_sum = {1'b0, expect_phase} + 6'd2;
  wire [4:0] phase_next = 5'((phase_sum >= current_spacing) ? phase_sum - current_spacing : phase_sum);

  // restart decision at carrier 0
  wire jump = ~first_symbol & (car_symbol != current_symbol + 8'd1);
  wire restart = first_symbol | abandoned | pins_abandon | (run & ~current_run) | (pattern != current_pattern) | jump;
  wire [3:0] count_next = restart ? 4'd0 : ((current_count == 4'd12) ? 4'd12 : current_count + 4'd1);

  // start-up phase of the new symbol, counted in Dy symbols since the restart
  wire [3:0] dy_once = pattern[3] ? 4'd4 : 4'd2;
  wire [3:0] dy_twice = pattern[3] ? 4'd8 : 4'd4;
  wire [3:0] dy_thrice = pattern[3] ? 4'd12 : 4'd6;
  wire       phase_paired = (count_next >= dy_once);
  wire       phase_estimate = (count_next >= dy_twice);
  wire       phase_weight = (count_next >= dy_thrice);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_symbol <= 1'b0;
      first_symbol <= 1'b1;
      abandoned <= 1'b0;
      current_pattern <= 5'd0;
      current_run <= 1'b0;
      current_symbol <= 8'd0;
      current_tag <= 1'b0;
      current_count <= 4'd0;
      current_sequence <= 16'd0;
      current_paired <= 1'b0;
      current_first <= 1'b0;
      current_set <= 1'b0;
      current_blend <= 1'b0;
      current_estimate <= 1'b0;
      current_weight <= 1'b0;
    end else begin
      in_symbol <= pins_zero | (in_symbol & ~pins_abandon & ~pins_last);
      if (pins_zero) begin
        first_symbol <= 1'b0;
        abandoned <= 1'b0;
        current_pattern <= pattern;
        current_run <= run;
        current_symbol <= car_symbol;
        current_tag <= ~current_tag;
        current_count <= count_next;
        current_sequence <= restart ? pn_seed : symbol_prbs_step(current_sequence);
        current_paired <= phase_paired;
        current_first <= phase_paired & ~phase_estimate;
        current_set <= phase_estimate & ~phase_weight;
        current_blend <= phase_weight;
        current_estimate <= run & phase_estimate;
        current_weight <= run & phase_weight;
      end else if (pins_abandon) begin
        abandoned <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      expect_pair <= 13'd0;
      expect_phase <= 5'd0;
      expect_pilot <= 13'd0;
      expect_last <= 1'b0;
    end else if (pins_zero) begin
      expect_pair <= 13'd1;
      expect_phase <= 5'd2;
      expect_pilot <= 13'd1;
      expect_last <= 1'b0;
    end else if (pins_hit) begin
      expect_pair <= expect_pair + 13'd1;
      expect_phase <= phase_next;
      expect_pilot <= expect_pilot + {12'd0, expect_bearing};
      expect_last <= (expect_pair + 13'd1 == current_final_pair);
    end
  end

  // read schedule
  // A carrier 0 that abandons a symbol reads nothing. Its read would follow the old symbol's
  // read by one cycle and could meet an old write still in the buffer, and a restarted symbol
  // uses no read data in its first Dy symbols.
  wire pins_word_start = pins_zero | (pins_hit & expect_word_start);
  wire pins_read_first = pins_zero & ~in_symbol;
  wire pins_read = pins_read_first | (pins_hit & expect_word_start & ~expect_final_word);
  wire pins_read_word0 = pins_hit & expect_word_start & expect_before_final;
  logic final_read_pending;
  logic capture_pending;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_request <= 1'b0;
      read_word <= 12'd0;
      final_read_pending <= 1'b0;
      capture_pending <= 1'b0;
      word0_capture <= 1'b0;
      current_load <= 1'b0;
      current_load_word0 <= 1'b0;
    end else begin
      read_request <= pins_read | final_read_pending;
      if (pins_read_first) begin
        read_word <= 12'd1;
      end else if (pins_read_word0) begin
        read_word <= 12'd0;
      end else if (pins_read) begin
        read_word <= expect_word + 12'd1;
      end else begin
        read_word <= current_final_word;
      end
      final_read_pending <= pins_read_word0;
      capture_pending <= final_read_pending;
      word0_capture <= capture_pending;
      current_load <= pins_word_start & ~pins_zero;
      current_load_word0 <= pins_zero;
    end
  end

  // input register, stage 1
  logic        stage1_valid;
  logic        stage1_start;
  logic        stage1_restart;
  logic        stage1_jump;
  logic [12:0] stage1_pair;
  logic [4:0]  stage1_phase;
  logic [12:0] stage1_pilot;
  logic        stage1_bearing;
  logic        stage1_slot;
  logic        stage1_last;
  logic [11:0] stage1_re0;
  logic [11:0] stage1_im0;
  logic [11:0] stage1_re1;
  logic [11:0] stage1_im1;
  logic        stage1_abandon;
  logic [12:0] stage1_abandon_pairs;
  logic [7:0]  stage1_abandon_symbol;
  logic [2:0]  stage1_abandon_code;
  logic        stage1_abandon_run;
  logic [10:0] carrier_prbs;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage1_start <= 1'b0;
      stage1_restart <= 1'b0;
      stage1_jump <= 1'b0;
      stage1_pair <= 13'd0;
      stage1_phase <= 5'd0;
      stage1_pilot <= 13'd0;
      stage1_bearing <= 1'b0;
      stage1_slot <= 1'b0;
      stage1_last <= 1'b0;
      stage1_re0 <= 12'd0;
      stage1_im0 <= 12'd0;
      stage1_re1 <= 12'd0;
      stage1_im1 <= 12'd0;
      stage1_abandon <= 1'b0;
      stage1_abandon_pairs <= 13'd0;
      stage1_abandon_symbol <= 8'd0;
      stage1_abandon_code <= 3'd0;
      stage1_abandon_run <= 1'b0;
      carrier_prbs <= 11'h7FF;
    end else begin
      stage1_valid <= pins_accept;
      stage1_start <= pins_zero;
      stage1_restart <= pins_zero & restart;
      stage1_jump <= pins_zero & jump;
      stage1_pair <= pins_zero ? 13'd0 : expect_pair;
      stage1_phase <= pins_zero ? 5'd0 : expect_phase;
      stage1_pilot <= pins_zero ? 13'd0 : expect_pilot;
      stage1_bearing <= pins_zero | (pins_hit & expect_bearing);
      stage1_slot <= ~pins_zero & expect_slot;
      stage1_last <= pins_last;
      stage1_re0 <= car_re0;
      stage1_im0 <= car_im0;
      stage1_re1 <= car_re1;
      stage1_im1 <= car_im1;
      stage1_abandon <= pins_abandon;
      stage1_abandon_pairs <= expect_pair;
      stage1_abandon_symbol <= current_symbol;
      stage1_abandon_code <= current_pattern[2:0];
      stage1_abandon_run <= current_run;
      if (pins_zero) begin
        carrier_prbs <= 11'h7FF;
      end else if (pins_hit) begin
        carrier_prbs <= carrier_prbs_step2(carrier_prbs);
      end
    end
  end

  assign event_order = stage1_abandon;
  assign event_jump = stage1_jump;

  // despread, stage 2
  wire        dy4 = current_pattern[3];
  wire [11:0] pilot_re = stage1_slot ? stage1_re1 : stage1_re0;
  wire [11:0] pilot_im = stage1_slot ? stage1_im1 : stage1_im0;
  wire        pilot_sign = (stage1_slot ? carrier_prbs[1] : carrier_prbs[0]) ^ current_sequence[0];
  wire        pilot_here = dy4 ? (stage1_pilot[1:0] == current_symbol[1:0]) : (stage1_pilot[0] == current_symbol[0]);
  wire        carries = stage1_bearing & pilot_here;

  logic        stage2_start;
  logic        stage2_restart;
  logic        stage2_run;
  logic        stage2_tag;
  logic        stage2_pilot;
  logic        stage2_update;
  logic        stage2_first;
  logic        stage2_set;
  logic        stage2_blend;
  logic [11:0] stage2_word;
  logic        stage2_half;
  logic        stage2_shift;
  logic        stage2_chain;
  logic        stage2_negate;
  logic [11:0] stage2_raw_re;
  logic [11:0] stage2_raw_im;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage2_start <= 1'b0;
      stage2_restart <= 1'b0;
      stage2_run <= 1'b0;
      stage2_tag <= 1'b0;
      stage2_pilot <= 1'b0;
      stage2_update <= 1'b0;
      stage2_first <= 1'b0;
      stage2_set <= 1'b0;
      stage2_blend <= 1'b0;
      stage2_word <= 12'd0;
      stage2_half <= 1'b0;
      stage2_shift <= 1'b0;
      stage2_chain <= 1'b0;
      stage2_negate <= 1'b0;
      stage2_raw_re <= 12'd0;
      stage2_raw_im <= 12'd0;
    end else begin
      stage2_start <= stage1_start;
      stage2_restart <= stage1_restart;
      stage2_run <= current_run;
      stage2_tag <= current_tag;
      stage2_pilot <= carries;
      stage2_update <= carries & current_paired;
      stage2_first <= current_first;
      stage2_set <= carries & current_set;
      stage2_blend <= carries & current_blend;
      stage2_word <= stage1_pilot[12:1];
      stage2_half <= stage1_pilot[0];
      stage2_shift <= stage1_bearing & current_estimate;
      stage2_chain <= stage1_bearing & current_weight;
      stage2_negate <= dy4 ? current_symbol[2] : current_symbol[1];
      stage2_raw_re <= pilot_sign ? negate_saturate(pilot_re) : pilot_re;
      stage2_raw_im <= pilot_sign ? negate_saturate(pilot_im) : pilot_im;
    end
  end

  assign pilot_select = stage2_half;

  // pilot store
  logic [63:0] pilot_current;
  logic        store_overflow;
  logic        stage6_request;
  logic [11:0] stage6_word;
  logic        stage6_half;
  logic [31:0] stage6_data;
  logic        stage6_power;
  logic        stage6_tag;
  logic [1:0]  pilot_run;

  che_store u_store (
    .clock              (clock),
    .reset_n            (reset_n),
    .read_request       (read_request),
    .read_word          (read_word),
    .word0_capture      (word0_capture),
    .current_load       (current_load),
    .current_load_word0 (current_load_word0),
    .current_word       (pilot_current),
    .write_request      (stage6_request),
    .write_enable       (pilot_run[stage6_tag]),
    .write_word         (stage6_word),
    .write_half         (stage6_half),
    .write_data         (stage6_data),
    .write_bits         ({{8{stage6_power}}, 24'hFFFFFF}),
    .write_tag          (stage6_tag),
    .overflow           (store_overflow)
  );

  // boost scaling, stage 3
  wire [31:0] previous_entry = stage2_half ? pilot_current[63:32] : pilot_current[31:0];
  wire signed [12:0] previous_re = $signed({previous_entry[11], previous_entry[11:0]});
  wire signed [12:0] previous_im = $signed({previous_entry[23], previous_entry[23:12]});
  wire signed [12:0] present_re = $signed({stage2_raw_re[11], stage2_raw_re});
  wire signed [12:0] present_im = $signed({stage2_raw_im[11], stage2_raw_im});
  wire signed [12:0] sum_re = previous_re + present_re;
  wire signed [12:0] sum_im = previous_im + present_im;
  wire signed [12:0] difference_re = stage2_negate ? previous_re - present_re : present_re - previous_re;
  wire signed [12:0] difference_im = stage2_negate ? previous_im - present_im : present_im - previous_im;

  logic        stage3_start;
  logic        stage3_restart;
  logic        stage3_run;
  logic        stage3_pilot;
  logic        stage3_set;
  logic        stage3_blend;
  logic        stage3_chain;
  logic [11:0] stage3_raw_re;
  logic [11:0] stage3_raw_im;
  logic [7:0]  stage3_power;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lane1_d_re <= 16'd0;
      lane1_d_im <= 16'd0;
      lane2_d_re <= 16'd0;
      lane2_d_im <= 16'd0;
      history_update <= 1'b0;
      history_first <= 1'b0;
      pilot_word <= 12'd0;
      pilot_half <= 1'b0;
      pilot_tag <= 1'b0;
      window_load <= 1'b0;
      window_start <= 1'b0;
      stage3_start <= 1'b0;
      stage3_restart <= 1'b0;
      stage3_run <= 1'b0;
      stage3_pilot <= 1'b0;
      stage3_set <= 1'b0;
      stage3_blend <= 1'b0;
      stage3_chain <= 1'b0;
      stage3_raw_re <= 12'd0;
      stage3_raw_im <= 12'd0;
      stage3_power <= 8'd0;
    end else begin
      lane1_d_re <= boost_scale(sum_re, boost);
      lane1_d_im <= boost_scale(sum_im, boost);
      lane2_d_re <= boost_scale(difference_re, boost);
      lane2_d_im <= boost_scale(difference_im, boost);
      history_update <= stage2_update;
      history_first <= stage2_first;
      pilot_word <= stage2_word;
      pilot_half <= stage2_half;
      pilot_tag <= stage2_tag;
      window_load <= stage2_shift;
      window_start <= stage2_start;
      stage3_start <= stage2_start;
      stage3_restart <= stage2_restart;
      stage3_run <= stage2_run;
      stage3_pilot <= stage2_pilot & ~stage1_abandon;
      stage3_set <= stage2_set;
      stage3_blend <= stage2_blend;
      stage3_chain <= stage2_chain;
      stage3_raw_re <= stage2_raw_re;
      stage3_raw_im <= stage2_raw_im;
      stage3_power <= previous_entry[31:24];
    end
  end

  // history write enables by symbol tag, stage 4
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      history_run <= 2'b00;
    end else if (stage3_start) begin
      history_run[pilot_tag] <= stage3_run;
    end
  end

  // stage 4
  logic        stage4_start;
  logic        stage4_restart;
  logic        stage4_run;
  logic        stage4_tag;
  logic        stage4_pilot;
  logic        stage4_set;
  logic        stage4_blend;
  logic        stage4_chain;
  logic [11:0] stage4_word;
  logic        stage4_half;
  logic [11:0] stage4_raw_re;
  logic [11:0] stage4_raw_im;
  logic [7:0]  stage4_power;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage4_start <= 1'b0;
      stage4_restart <= 1'b0;
      stage4_run <= 1'b0;
      stage4_tag <= 1'b0;
      stage4_pilot <= 1'b0;
      stage4_set <= 1'b0;
      stage4_blend <= 1'b0;
      stage4_chain <= 1'b0;
      stage4_word <= 12'd0;
      stage4_half <= 1'b0;
      stage4_raw_re <= 12'd0;
      stage4_raw_im <= 12'd0;
      stage4_power <= 8'd0;
    end else begin
      stage4_start <= stage3_start;
      stage4_restart <= stage3_restart;
      stage4_run <= stage3_run;
      stage4_tag <= pilot_tag;
      stage4_pilot <= stage3_pilot & ~stage1_abandon;
      stage4_set <= stage3_set;
      stage4_blend <= stage3_blend;
      stage4_chain <= stage3_chain;
      stage4_word <= pilot_word;
      stage4_half <= pilot_half;
      stage4_raw_re <= stage3_raw_re;
      stage4_raw_im <= stage3_raw_im;
      stage4_power <= stage3_power;
    end
  end

  // error energy, stage 5
  wire signed [11:0] error1_re = $signed(lane1_error_re);
  wire signed [11:0] error1_im = $signed(lane1_error_im);
  wire signed [11:0] error2_re = $signed(lane2_error_re);
  wire signed [11:0] error2_im = $signed(lane2_error_im);
  wire signed [23:0] square1_re = error1_re * error1_re;
  wire signed [23:0] square1_im = error1_im * error1_im;
  wire signed [23:0] square2_re = error2_re * error2_re;
  wire signed [23:0] square2_im = error2_im * error2_im;
  wire [24:0] energy = {1'b0, square1_re} + {1'b0, square1_im} + {1'b0, square2_re} + {1'b0, square2_im};

  logic        stage5_start;
  logic        stage5_restart;
  logic        stage5_run;
  logic        stage5_tag;
  logic        stage5_pilot;
  logic        stage5_set;
  logic        stage5_blend;
  logic        stage5_chain;
  logic [11:0] stage5_word;
  logic        stage5_half;
  logic [11:0] stage5_raw_re;
  logic [11:0] stage5_raw_im;
  logic [7:0]  stage5_power;
  logic [24:0] stage5_energy;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage5_start <= 1'b0;
      stage5_restart <= 1'b0;
      stage5_run <= 1'b0;
      stage5_tag <= 1'b0;
      stage5_pilot <= 1'b0;
      stage5_set <= 1'b0;
      stage5_blend <= 1'b0;
      stage5_chain <= 1'b0;
      stage5_word <= 12'd0;
      stage5_half <= 1'b0;
      stage5_raw_re <= 12'd0;
      stage5_raw_im <= 12'd0;
      stage5_power <= 8'd0;
      stage5_energy <= 25'd0;
    end else begin
      stage5_start <= stage4_start;
      stage5_restart <= stage4_restart;
      stage5_run <= stage4_run;
      stage5_tag <= stage4_tag;
      stage5_pilot <= stage4_pilot & ~stage1_abandon;
      stage5_set <= stage4_set;
      stage5_blend <= stage4_blend;
      stage5_chain <= stage4_chain;
      stage5_word <= stage4_word;
      stage5_half <= stage4_half;
      stage5_raw_re <= stage4_raw_re;
      stage5_raw_im <= stage4_raw_im;
      stage5_power <= stage4_power;
      stage5_energy <= energy;
    end
  end

  // noise power, stage 6
  logic [15:0] dither;
  wire [24:0] energy_shifted = stage5_energy >> noise_shift;
  wire [7:0]  noise_level = (|energy_shifted[24:8]) ? 8'd255 : energy_shifted[7:0];
  wire [7:0]  dither_mask = (8'd1 << blend_b) - 8'd1;
  wire [7:0]  dither_fraction = dither[7:0] & dither_mask;
  wire signed [9:0] power_delta = $signed({2'b00, noise_level}) - $signed({2'b00, stage5_power}) + $signed({2'b00, dither_fraction});
  wire [7:0]  power_blended = stage5_power + 8'(power_delta >>> blend_b);
  wire [7:0]  power_new = stage5_set ? noise_level : power_blended;
  wire        power_update = stage5_set | stage5_blend;
  wire [7:0]  power_value = power_update ? power_new : stage5_power;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dither <= 16'hACE1;
    end else if (stage5_restart) begin
      dither <= 16'hACE1;
    end else if (stage5_blend & stage5_run) begin
      dither <= {dither[14:0], dither[15] ^ dither[13] ^ dither[12] ^ dither[10]};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pilot_run <= 2'b00;
    end else if (stage5_start) begin
      pilot_run[stage5_tag] <= stage5_run;
    end
  end

  // An abandon drops the pilot-store writes of the pairs still in stages 2 to 5, so that the
  // writes of a broken run never crowd the next symbol's in the write buffer.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage6_request <= 1'b0;
      stage6_word <= 12'd0;
      stage6_half <= 1'b0;
      stage6_data <= 32'd0;
      stage6_power <= 1'b0;
      stage6_tag <= 1'b0;
    end else begin
      stage6_request <= stage5_pilot & ~stage1_abandon;
      stage6_word <= stage5_word;
      stage6_half <= stage5_half;
      stage6_data <= {power_new, stage5_raw_im, stage5_raw_re};
      stage6_power <= power_update;
      stage6_tag <= stage5_tag;
    end
  end

  // status
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      event_overflow <= 1'b0;
    end else begin
      event_overflow <= store_overflow | history1_overflow | history2_overflow;
    end
  end

  // output triggers
  che_trigger #(
    .TAPS (TAPS)
  ) u_trigger (
    .clock           (clock),
    .reset_n         (reset_n),
    .pair_valid      (stage1_valid),
    .pair_number     (stage1_pair),
    .pair_phase      (stage1_phase),
    .pair_last       (stage1_last),
    .abandon         (stage1_abandon),
    .abandon_pairs   (stage1_abandon_pairs),
    .abandon_symbol  (stage1_abandon_symbol),
    .abandon_code    (stage1_abandon_code),
    .abandon_run     (stage1_abandon_run),
    .symbol_active   (in_symbol),
    .symbol_code     (current_pattern[2:0]),
    .symbol_fft      (current_pattern[4]),
    .symbol_number   (current_symbol),
    .symbol_tag      (current_tag),
    .symbol_run      (current_run),
    .symbol_estimate (current_estimate),
    .symbol_weight   (current_weight),
    .power_shift     (stage5_chain),
    .power_tag       (stage5_tag),
    .power_value     (power_value),
    .tail_shift      (tail_shift),
    .tail_tag        (tail_tag),
    .pair_estimate   (pair_estimate),
    .pair_tag        (pair_tag),
    .pair_offset0    (pair_offset0),
    .pair_offset1    (pair_offset1),
    .select_row0     (select_row0),
    .select_row1     (select_row1),
    .select_reverse0 (select_reverse0),
    .select_reverse1 (select_reverse1),
    .out_valid       (out_valid),
    .out_index       (out_index),
    .out_symbol      (out_symbol),
    .out_estimate    (out_estimate),
    .out_weight      (out_weight),
    .out_single      (out_single),
    .out_power0      (out_power0),
    .out_power1      (out_power1),
    .event_drop      (event_drop),
    .busy            (busy)
  );

endmodule
