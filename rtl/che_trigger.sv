// Output triggers. An accepted pair j >= A triggers output pair j - A of its symbol, a completed
// symbol is followed by A virtual pairs that trigger its tail and repeat the edge pilot into its
// window, and an abandoned symbol flushes its untriggered pairs with zeros, one a cycle. When
// several triggers meet in one cycle the oldest symbol's pair goes down the output pipeline and
// the others are lost. The pipeline then picks coefficient rows, window offsets and the noise
// power of the nearest pilot for each carrier of the pair.
module che_trigger #(
  parameter int TAPS = 10
) (
  input  logic        clock,
  input  logic        reset_n,

  // accepted pair in the input register
  input  logic        pair_valid,
  input  logic [12:0] pair_number,
  input  logic [4:0]  pair_phase,
  input  logic        pair_last,
  input  logic        abandon,
  input  logic [12:0] abandon_pairs,
  input  logic [7:0]  abandon_symbol,
  input  logic [2:0]  abandon_code,
  input  logic        abandon_run,

  // symbol of that pair
  input  logic        symbol_active,
  input  logic [2:0]  symbol_code,
  input  logic        symbol_fft,
  input  logic [7:0]  symbol_number,
  input  logic        symbol_tag,
  input  logic        symbol_run,
  input  logic        symbol_estimate,
  input  logic        symbol_weight,

  // noise power of each pilot-bearing carrier, stage 6
  input  logic        power_shift,
  input  logic        power_tag,
  input  logic [7:0]  power_value,

  // tail window shifts, stage 3
  output logic        tail_shift,
  output logic        tail_tag,

  // frequency interpolator, stage 4
  output logic        pair_estimate,
  output logic        pair_tag,
  output logic        pair_offset0,
  output logic        pair_offset1,
  output logic [4:0]  select_row0,
  output logic [4:0]  select_row1,
  output logic        select_reverse0,
  output logic        select_reverse1,

  // combiner, stage 7
  output logic        out_valid,
  output logic [13:0] out_index,
  output logic [7:0]  out_symbol,
  output logic        out_estimate,
  output logic        out_weight,
  output logic        out_single,
  output logic [7:0]  out_power0,
  output logic [7:0]  out_power1,

  output logic        event_drop,
  output logic        busy
);

  localparam int HALF = TAPS / 2;
  localparam int CHAIN = HALF + 2;

  // Every live flush outlasts all younger live ones together, because each younger symbol had to
  // accept its pairs inside the older flush, so log2 of the longest flush bounds their number.
  localparam int QUEUE = $clog2(8 * TAPS + 1);

  // At Dx = 3 the trigger pair sits 2A carriers after the output pair, so the output phase is the
  // trigger phase less 2A mod 3, and the newest pilot is one further on for some phases.
  localparam int SPAN3 = (3 * TAPS + 3) / 4;
  localparam int ROTATE3 = 3 - (2 * SPAN3) % 3;
  localparam logic OFFSET3_0 = 1'((2 * SPAN3 + 1) / 3 - HALF);
  localparam logic OFFSET3_1 = 1'((2 * SPAN3 + 2) / 3 - HALF);
  localparam logic OFFSET3_2 = 1'((2 * SPAN3 + 3) / 3 - HALF);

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

  function automatic logic [6:0] trigger_span(input logic [2:0] code);
    case (code)
      3'd0:    trigger_span = 7'((3 * TAPS + 3) / 4);
      3'd1:    trigger_span = 7'((4 * TAPS + 3) / 4);
      3'd2:    trigger_span = 7'((6 * TAPS + 3) / 4);
      3'd3:    trigger_span = 7'((8 * TAPS + 3) / 4);
      3'd4:    trigger_span = 7'((12 * TAPS + 3) / 4);
      3'd5:    trigger_span = 7'((16 * TAPS + 3) / 4);
      3'd6:    trigger_span = 7'((24 * TAPS + 3) / 4);
      default: trigger_span = 7'((32 * TAPS + 3) / 4);
    endcase
  endfunction

  function automatic logic [4:0] phase_step(input logic [4:0] phase, input logic [5:0] spacing);
    logic [5:0] sum;
    sum = {1'b0, phase} + 6'd2;
    if (sum >= spacing) begin
      sum = sum - spacing;
    end
    phase_step = sum[4:0];
  endfunction

  function automatic logic [7:0] near_power(input logic [CHAIN-1:0][7:0] chain, input logic [1:0] distance);
    case (distance)
      2'd0:    near_power = chain[HALF - 1];
      2'd1:    near_power = chain[HALF];
      default: near_power = chain[HALF + 1];
    endcase
  endfunction

  // current symbol
  wire [6:0]  symbol_span = trigger_span(symbol_code);
  wire        pair_go = pair_valid & (pair_number >= {6'd0, symbol_span});
  wire [12:0] pair_output = pair_number - {6'd0, symbol_span};

  // abandoned symbol, first flushed pair
  wire [6:0]  abandon_span = trigger_span(abandon_code);
  wire        abandon_full = (abandon_pairs >= {6'd0, abandon_span});
  wire [12:0] abandon_first = abandon_full ? abandon_pairs - {6'd0, abandon_span} : 13'd0;
  wire [6:0]  abandon_count = abandon_full ? abandon_span : abandon_pairs[6:0];
  wire [6:0]  abandon_rest = abandon_count - 7'd1;

  // tail context
  logic [6:0]  tail_left;
  logic [12:0] tail_pair;
  logic [4:0]  tail_phase;
  logic [2:0]  tail_code;
  logic        tail_fft;
  logic [7:0]  tail_symbol;
  logic        tail_context_tag;
  logic        tail_run;
  logic        tail_estimate;
  logic        tail_weight;

  wire        tail_go = (tail_left != 7'd0);
  wire [5:0]  tail_spacing = pilot_spacing(tail_code);
  wire        tail_bearing = tail_go & ((tail_phase == 5'd0) | ({1'b0, tail_phase} == tail_spacing - 6'd1));
  wire        tail_load = pair_valid & pair_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tail_left <= 7'd0;
      tail_pair <= 13'd0;
      tail_phase <= 5'd0;
      tail_code <= 3'd0;
      tail_fft <= 1'b0;
      tail_symbol <= 8'd0;
      tail_context_tag <= 1'b0;
      tail_run <= 1'b0;
      tail_estimate <= 1'b0;
      tail_weight <= 1'b0;
    end else if (tail_load) begin
      tail_left <= symbol_span;
      tail_pair <= pair_number + 13'd1 - {6'd0, symbol_span};
      tail_phase <= phase_step(pair_phase, pilot_spacing(symbol_code));
      tail_code <= symbol_code;
      tail_fft <= symbol_fft;
      tail_symbol <= symbol_number;
      tail_context_tag <= symbol_tag;
      tail_run <= symbol_run;
      tail_estimate <= symbol_estimate;
      tail_weight <= symbol_weight;
    end else if (tail_go) begin
      tail_left <= tail_left - 7'd1;
      tail_pair <= tail_pair + 13'd1;
      tail_phase <= phase_step(tail_phase, tail_spacing);
    end
  end

  // flush queue, oldest at index 0
  logic [QUEUE-1:0]       queue_valid;
  logic [QUEUE-1:0][6:0]  queue_left;
  logic [QUEUE-1:0][12:0] queue_pair;
  logic [QUEUE-1:0][7:0]  queue_symbol;
  logic [QUEUE-1:0]       queue_run;

  // remaining triggers of the latest-ending visible context, and of hidden ones
  logic [6:0] cover_left;
  logic [6:0] hidden_left;

  wire [6:0] cover_after = (cover_left != 7'd0) ? cover_left - 7'd1 : 7'd0;
  wire [6:0] hidden_after = (hidden_left != 7'd0) ? hidden_left - 7'd1 : 7'd0;
  wire       flush_push = abandon & (abandon_rest > cover_after);
  wire       flush_hide = abandon & (abandon_rest != 7'd0) & ~flush_push;
  wire       queue_go = queue_valid[0];
  wire       queue_pop = queue_valid[0] & (queue_left[0] == 7'd1);

  logic [QUEUE:0]       padded_valid;
  logic [QUEUE:0][6:0]  padded_left;
  logic [QUEUE:0][12:0] padded_pair;
  logic [QUEUE:0][7:0]  padded_symbol;
  logic [QUEUE:0]       padded_run;
  logic [QUEUE-1:0]       queue_valid_next;
  logic [QUEUE-1:0][6:0]  queue_left_next;
  logic [QUEUE-1:0][12:0] queue_pair_next;
  logic [QUEUE-1:0][7:0]  queue_symbol_next;
  logic [QUEUE-1:0]       queue_run_next;
  logic                   queue_placed;

  always_comb begin
    padded_valid = {1'b0, queue_valid};
    padded_left = {7'd0, queue_left};
    padded_pair = {13'd0, queue_pair};
    padded_symbol = {8'd0, queue_symbol};
    padded_run = {1'b0, queue_run};
    queue_placed = 1'b0;
    for (int i = 0; i < QUEUE; i++) begin
      if (queue_pop) begin
        queue_valid_next[i] = padded_valid[i + 1];
        queue_left_next[i] = padded_left[i + 1] - 7'd1;
        queue_pair_next[i] = padded_pair[i + 1] + 13'd1;
        queue_symbol_next[i] = padded_symbol[i + 1];
        queue_run_next[i] = padded_run[i + 1];
      end else begin
        queue_valid_next[i] = padded_valid[i];
        queue_left_next[i] = padded_left[i] - 7'd1;
        queue_pair_next[i] = padded_pair[i] + 13'd1;
        queue_symbol_next[i] = padded_symbol[i];
        queue_run_next[i] = padded_run[i];
      end
      if (flush_push & ~queue_placed & ~queue_valid_next[i]) begin
        queue_valid_next[i] = 1'b1;
        queue_left_next[i] = abandon_rest;
        queue_pair_next[i] = abandon_first + 13'd1;
        queue_symbol_next[i] = abandon_symbol;
        queue_run_next[i] = abandon_run;
        queue_placed = 1'b1;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_valid <= '0;
      queue_left <= '0;
      queue_pair <= '0;
      queue_symbol <= '0;
      queue_run <= '0;
      cover_left <= 7'd0;
      hidden_left <= 7'd0;
    end else begin
      queue_valid <= queue_valid_next;
      queue_left <= queue_left_next;
      queue_pair <= queue_pair_next;
      queue_symbol <= queue_symbol_next;
      queue_run <= queue_run_next;
      if (tail_load) begin
        cover_left <= symbol_span;
      end else if (flush_push) begin
        cover_left <= abandon_rest;
      end else begin
        cover_left <= cover_after;
      end
      if (flush_hide & (abandon_rest > hidden_after)) begin
        hidden_left <= abandon_rest;
      end else begin
        hidden_left <= hidden_after;
      end
    end
  end

  // output slot: tail, then flush queue, then a new flush, then the current symbol
  wire hidden_go = (hidden_left != 7'd0);
  wire claim = tail_go | queue_go | abandon | pair_go;
  wire lost = hidden_go | queue_valid[1] | (tail_go & (queue_go | abandon | pair_go)) | (queue_go & (abandon | pair_go)) | (abandon & pair_go);

  logic        output2_valid;
  logic        output2_estimate;
  logic        output2_weight;
  logic        output2_run;
  logic        output2_tag;
  logic [7:0]  output2_symbol;
  logic [12:0] output2_pair;
  logic [4:0]  output2_phase;
  logic [2:0]  output2_code;
  logic        output2_fft;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      output2_valid <= 1'b0;
      output2_estimate <= 1'b0;
      output2_weight <= 1'b0;
      output2_run <= 1'b0;
      output2_tag <= 1'b0;
      output2_symbol <= 8'd0;
      output2_pair <= 13'd0;
      output2_phase <= 5'd0;
      output2_code <= 3'd0;
      output2_fft <= 1'b0;
      event_drop <= 1'b0;
    end else begin
      output2_valid <= claim;
      event_drop <= lost;
      if (tail_go) begin
        output2_estimate <= tail_estimate;
        output2_weight <= tail_weight;
        output2_run <= tail_run;
        output2_tag <= tail_context_tag;
        output2_symbol <= tail_symbol;
        output2_pair <= tail_pair;
        output2_phase <= tail_phase;
        output2_code <= tail_code;
        output2_fft <= tail_fft;
      end else if (queue_go) begin
        output2_estimate <= 1'b0;
        output2_weight <= 1'b0;
        output2_run <= queue_run[0];
        output2_tag <= 1'b0;
        output2_symbol <= queue_symbol[0];
        output2_pair <= queue_pair[0];
        output2_phase <= 5'd0;
        output2_code <= 3'd0;
        output2_fft <= 1'b0;
      end else if (abandon) begin
        output2_estimate <= 1'b0;
        output2_weight <= 1'b0;
        output2_run <= abandon_run;
        output2_tag <= 1'b0;
        output2_symbol <= abandon_symbol;
        output2_pair <= abandon_first;
        output2_phase <= 5'd0;
        output2_code <= 3'd0;
        output2_fft <= 1'b0;
      end else begin
        output2_estimate <= pair_go & symbol_estimate;
        output2_weight <= pair_go & symbol_weight;
        output2_run <= pair_go & symbol_run;
        output2_tag <= symbol_tag;
        output2_symbol <= symbol_number;
        output2_pair <= pair_output;
        output2_phase <= pair_phase;
        output2_code <= symbol_code;
        output2_fft <= symbol_fft;
      end
    end
  end

  // virtual pairs of the tail, stages 2 to 5
  logic [5:2] virtual_bearing;
  logic [3:2] virtual_estimate;
  logic [5:2] virtual_weight;
  logic [5:2] virtual_tag;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      virtual_bearing <= '0;
      virtual_estimate <= '0;
      virtual_weight <= '0;
      virtual_tag <= '0;
    end else begin
      virtual_bearing <= {virtual_bearing[4:2], tail_bearing};
      virtual_estimate <= {virtual_estimate[2], tail_estimate};
      virtual_weight <= {virtual_weight[4:2], tail_weight};
      virtual_tag <= {virtual_tag[4:2], tail_context_tag};
    end
  end

  assign tail_shift = virtual_bearing[3] & virtual_estimate[3];
  assign tail_tag = virtual_tag[3];

  // carrier phases of the output pair, stage 3
  wire [5:0] spacing2 = pilot_spacing(output2_code);
  wire       spacing3 = (output2_code == 3'd0);
  wire [2:0] rotate_sum = {1'b0, output2_phase[1:0]} + 3'(ROTATE3);
  wire [1:0] rotate_wrapped = 2'((rotate_sum >= 3'd3) ? rotate_sum - 3'd3 : rotate_sum);
  wire [4:0] phase0 = spacing3 ? {3'd0, rotate_wrapped} : output2_phase;
  wire       band_wrap = ({1'b0, phase0} + 6'd1 == spacing2);
  wire [4:0] phase1 = band_wrap ? 5'd0 : phase0 + 5'd1;
  wire       reverse0 = ({phase0, 1'b0} > spacing2);
  wire       reverse1 = ({phase1, 1'b0} > spacing2);
  wire [4:0] mirror0 = 5'(spacing2 - {1'b0, phase0});
  wire [4:0] mirror1 = 5'(spacing2 - {1'b0, phase1});
  wire [4:0] row0 = reverse0 ? mirror0 : phase0;
  wire [4:0] row1 = reverse1 ? mirror1 : phase1;

  logic offset3;
  always_comb begin
    case (phase0[1:0])
      2'd0:    offset3 = OFFSET3_0;
      2'd1:    offset3 = OFFSET3_1;
      default: offset3 = OFFSET3_2;
    endcase
  end

  wire       offset0 = spacing3 & offset3;
  wire       offset1 = offset0 & ~band_wrap;
  wire       near0 = ({1'b0, phase0} > {1'b0, spacing2[5:1]});
  wire       near1 = ({1'b0, phase1} > {1'b0, spacing2[5:1]});
  // distance from the newest pilot to the nearest one, less HALF - 1 (0 to 2)
  wire [1:0] distance0 = 2'd1 + {1'b0, offset0} - {1'b0, near0};
  wire [1:0] distance1 = 2'd1 + {1'b0, offset1} - {1'b0, near1};
  wire       single = (output2_pair == (output2_fft ? 13'd6912 : 13'd3456));

  // output pipeline, stages 3 to 7
  logic        output3_valid;
  logic        output3_estimate;
  logic        output3_weight;
  logic        output3_run;
  logic        output3_tag;
  logic [7:0]  output3_symbol;
  logic [12:0] output3_pair;
  logic        output3_single;
  logic [4:0]  output3_row0;
  logic [4:0]  output3_row1;
  logic        output3_reverse0;
  logic        output3_reverse1;
  logic        output3_offset0;
  logic        output3_offset1;
  logic [1:0]  output3_distance0;
  logic [1:0]  output3_distance1;

  logic        output4_valid;
  logic        output4_estimate;
  logic        output4_weight;
  logic        output4_run;
  logic        output4_tag;
  logic [7:0]  output4_symbol;
  logic [12:0] output4_pair;
  logic        output4_single;
  logic [1:0]  output4_distance0;
  logic [1:0]  output4_distance1;

  logic        output5_valid;
  logic        output5_estimate;
  logic        output5_weight;
  logic        output5_run;
  logic        output5_tag;
  logic [7:0]  output5_symbol;
  logic [12:0] output5_pair;
  logic        output5_single;
  logic [1:0]  output5_distance0;
  logic [1:0]  output5_distance1;

  logic        output6_valid;
  logic        output6_estimate;
  logic        output6_weight;
  logic        output6_run;
  logic        output6_tag;
  logic [7:0]  output6_symbol;
  logic [12:0] output6_pair;
  logic        output6_single;
  logic [1:0]  output6_distance0;
  logic [1:0]  output6_distance1;

  logic        output7_run;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      output3_valid <= 1'b0;
      output3_estimate <= 1'b0;
      output3_weight <= 1'b0;
      output3_run <= 1'b0;
      output3_tag <= 1'b0;
      output3_symbol <= 8'd0;
      output3_pair <= 13'd0;
      output3_single <= 1'b0;
      output3_row0 <= 5'd0;
      output3_row1 <= 5'd0;
      output3_reverse0 <= 1'b0;
      output3_reverse1 <= 1'b0;
      output3_offset0 <= 1'b0;
      output3_offset1 <= 1'b0;
      output3_distance0 <= 2'd0;
      output3_distance1 <= 2'd0;
    end else begin
      output3_valid <= output2_valid;
      output3_estimate <= output2_estimate;
      output3_weight <= output2_weight;
      output3_run <= output2_run;
      output3_tag <= output2_tag;
      output3_symbol <= output2_symbol;
      output3_pair <= output2_pair;
      output3_single <= single;
      output3_row0 <= row0;
      output3_row1 <= row1;
      output3_reverse0 <= reverse0;
      output3_reverse1 <= reverse1;
      output3_offset0 <= offset0;
      output3_offset1 <= offset1;
      output3_distance0 <= distance0;
      output3_distance1 <= distance1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      output4_valid <= 1'b0;
      output4_estimate <= 1'b0;
      output4_weight <= 1'b0;
      output4_run <= 1'b0;
      output4_tag <= 1'b0;
      output4_symbol <= 8'd0;
      output4_pair <= 13'd0;
      output4_single <= 1'b0;
      output4_distance0 <= 2'd0;
      output4_distance1 <= 2'd0;
      select_row0 <= 5'd0;
      select_row1 <= 5'd0;
      select_reverse0 <= 1'b0;
      select_reverse1 <= 1'b0;
      pair_offset0 <= 1'b0;
      pair_offset1 <= 1'b0;
    end else begin
      output4_valid <= output3_valid;
      output4_estimate <= output3_estimate;
      output4_weight <= output3_weight;
      output4_run <= output3_run;
      output4_tag <= output3_tag;
      output4_symbol <= output3_symbol;
      output4_pair <= output3_pair;
      output4_single <= output3_single;
      output4_distance0 <= output3_distance0;
      output4_distance1 <= output3_distance1;
      select_row0 <= output3_row0;
      select_row1 <= output3_row1;
      select_reverse0 <= output3_reverse0;
      select_reverse1 <= output3_reverse1;
      pair_offset0 <= output3_offset0;
      pair_offset1 <= output3_offset1;
    end
  end

  assign pair_estimate = output4_valid & output4_estimate;
  assign pair_tag = output4_tag;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      output5_valid <= 1'b0;
      output5_estimate <= 1'b0;
      output5_weight <= 1'b0;
      output5_run <= 1'b0;
      output5_tag <= 1'b0;
      output5_symbol <= 8'd0;
      output5_pair <= 13'd0;
      output5_single <= 1'b0;
      output5_distance0 <= 2'd0;
      output5_distance1 <= 2'd0;
      output6_valid <= 1'b0;
      output6_estimate <= 1'b0;
      output6_weight <= 1'b0;
      output6_run <= 1'b0;
      output6_tag <= 1'b0;
      output6_symbol <= 8'd0;
      output6_pair <= 13'd0;
      output6_single <= 1'b0;
      output6_distance0 <= 2'd0;
      output6_distance1 <= 2'd0;
    end else begin
      output5_valid <= output4_valid;
      output5_estimate <= output4_estimate;
      output5_weight <= output4_weight;
      output5_run <= output4_run;
      output5_tag <= output4_tag;
      output5_symbol <= output4_symbol;
      output5_pair <= output4_pair;
      output5_single <= output4_single;
      output5_distance0 <= output4_distance0;
      output5_distance1 <= output4_distance1;
      output6_valid <= output5_valid;
      output6_estimate <= output5_estimate;
      output6_weight <= output5_weight;
      output6_run <= output5_run;
      output6_tag <= output5_tag;
      output6_symbol <= output5_symbol;
      output6_pair <= output5_pair;
      output6_single <= output5_single;
      output6_distance0 <= output5_distance0;
      output6_distance1 <= output5_distance1;
    end
  end

  // noise power of the recent pilot-bearing carriers, newest at index 0
  logic [CHAIN-1:0][7:0] chain0;
  logic [CHAIN-1:0][7:0] chain1;
  wire virtual_power = virtual_bearing[5] & virtual_weight[5];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      chain0 <= '0;
      chain1 <= '0;
    end else begin
      if (power_shift & ~power_tag) begin
        chain0 <= {chain0[CHAIN-2:0], power_value};
      end else if (virtual_power & ~virtual_tag[5]) begin
        chain0 <= {chain0[CHAIN-2:0], chain0[0]};
      end
      if (power_shift & power_tag) begin
        chain1 <= {chain1[CHAIN-2:0], power_value};
      end else if (virtual_power & virtual_tag[5]) begin
        chain1 <= {chain1[CHAIN-2:0], chain1[0]};
      end
    end
  end

  wire [7:0] near_power0 = near_power(output6_tag ? chain1 : chain0, output6_distance0);
  wire [7:0] near_power1 = near_power(output6_tag ? chain1 : chain0, output6_distance1);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_index <= 14'd0;
      out_symbol <= 8'd0;
      out_estimate <= 1'b0;
      out_weight <= 1'b0;
      out_single <= 1'b0;
      out_power0 <= 8'd0;
      out_power1 <= 8'd0;
      output7_run <= 1'b0;
    end else begin
      out_valid <= output6_valid;
      out_index <= {output6_pair, 1'b0};
      out_symbol <= output6_symbol;
      out_estimate <= output6_estimate;
      out_weight <= output6_weight;
      out_single <= output6_single;
      out_power0 <= near_power0;
      out_power1 <= near_power1;
      output7_run <= output6_valid & output6_run;
    end
  end

  // A running symbol is in flight from its carrier 0 until its last pair has left this pipeline.
  // The pair in the input register counts too, because in the cycle of a last or breaking pair
  // the symbol is no longer active and neither its tail nor its flush has been loaded yet.
  assign busy = (symbol_active & symbol_run) | (pair_valid & symbol_run) | (abandon & abandon_run) | (tail_go & tail_run) | (|(queue_valid & queue_run)) | (output2_valid & output2_run) | (output3_valid & output3_run) | (output4_valid & output4_run) | (output5_valid & output5_run) | (output6_valid & output6_run) | output7_run;

endmodule
