// Frequency interpolator of one lane. Each of the two windows holds the last TAPS + 1 histories
// of one symbol, newest first, filled with carrier 0's history at its start and fed the edge
// history again by the tail's virtual pairs. For each output pair one window is chosen, and each
// carrier's TAPS operands are registered at its own offset (0 or 1, only at Dx = 3) from that
// window as it stands after the same edge's shift. Four tap sums then give the I and Q estimates
// of both carriers.
module che_freq_interp #(
  parameter int TAPS = 10
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 test_enable,

  // window moves, a bit per window, stage 4
  input  logic [1:0]           window_fill,
  input  logic [1:0]           window_step,
  input  logic [1:0]           window_tail,
  input  logic [1:0]           select_fill,
  input  logic [1:0]           select_step,
  input  logic [1:0]           select_tail,
  input  logic [31:0]          shift_value,

  // output pair, stage 4
  input  logic                 real_pair,
  input  logic                 real_tag,
  input  logic                 offset0,
  input  logic                 offset1,

  // coefficients, stage 5
  input  logic [TAPS*12-1:0]   taps0,
  input  logic [TAPS*12-1:0]   taps1,

  // estimates, stage 8
  output logic [15:0]          est_re0,
  output logic [15:0]          est_im0,
  output logic [15:0]          est_re1,
  output logic [15:0]          est_im1
);

  // output pair control, stages 5 to 7
  logic real5;
  logic real6;
  logic real7;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      real5 <= 1'b0;
      real6 <= 1'b0;
      real7 <= 1'b0;
    end else begin
      real5 <= real_pair;
      real6 <= real5;
      real7 <= real6;
    end
  end

  // The gated registers load exactly in the cycles named here: a window shift, and the operand,
  // product, carry-save and final stage of a pair with estimates.
  logic gated_clock;
  wire  gate_enable = (|(window_fill | window_step | window_tail)) | real_pair | real5 | real6 | real7;

  che_clock_gate u_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  // windows, newest at index 0
  logic [TAPS:0][31:0] window0;
  logic [TAPS:0][31:0] window1;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      window0 <= '0;
      window1 <= '0;
    end else begin
      if (window_fill[0]) begin
        window0 <= {(TAPS + 1){shift_value}};
      end else if (window_step[0]) begin
        window0 <= {window0[TAPS-1:0], shift_value};
      end else if (window_tail[0]) begin
        window0 <= {window0[TAPS-1:0], window0[0]};
      end
      if (window_fill[1]) begin
        window1 <= {(TAPS + 1){shift_value}};
      end else if (window_step[1]) begin
        window1 <= {window1[TAPS-1:0], shift_value};
      end else if (window_tail[1]) begin
        window1 <= {window1[TAPS-1:0], window1[0]};
      end
    end
  end

  // operand selects, one-hot per carrier
  // Tap t of a carrier reads index TAPS - 1 - t + offset of its window as that window stands
  // after the coming edge, so each operand is taken one entry further back when its window moves.
  // Index 0 of a moving window is the shifted-in value, or the old entry 0 at a tail shift.
  logic [1:0]      move;
  logic [1:0]      offset;
  logic [1:0]      chosen;
  logic [1:0]      pick_value;
  logic [1:0]      pick_value_last;
  logic [1:0][1:0] pick_older;
  logic [1:0][1:0] pick_same;
  logic [1:0][1:0] pick_same_last;
  logic [1:0][1:0] pick_newer;

  assign move = select_step | select_tail;
  assign offset = {offset1, offset0};
  assign chosen = {real_tag, ~real_tag};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      pick_value[c] = |(chosen & select_fill);
      pick_value_last[c] = |(chosen & (select_fill | (select_step & {2{~offset[c]}})));
      for (int w = 0; w < 2; w++) begin
        pick_older[c][w] = chosen[w] & move[w] & ~offset[c];
        pick_same[c][w] = chosen[w] & ((~select_fill[w] & ~move[w] & ~offset[c]) | (move[w] & offset[c]));
        pick_same_last[c][w] = pick_same[c][w] | (chosen[w] & select_tail[w] & ~offset[c]);
        pick_newer[c][w] = chosen[w] & ~select_fill[w] & ~move[w] & offset[c];
      end
    end
  end

  // selected operands
  logic [1:0][TAPS-1:0][31:0] selected;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int t = 0; t < TAPS - 1; t++) begin
        selected[c][t] = ({32{pick_value[c]}} & shift_value)
                       | ({32{pick_older[c][0]}} & window0[TAPS - 2 - t])
                       | ({32{pick_same[c][0]}} & window0[TAPS - 1 - t])
                       | ({32{pick_newer[c][0]}} & window0[TAPS - t])
                       | ({32{pick_older[c][1]}} & window1[TAPS - 2 - t])
                       | ({32{pick_same[c][1]}} & window1[TAPS - 1 - t])
                       | ({32{pick_newer[c][1]}} & window1[TAPS - t]);
      end
      selected[c][TAPS-1] = ({32{pick_value_last[c]}} & shift_value)
                          | ({32{pick_same_last[c][0]}} & window0[0])
                          | ({32{pick_newer[c][0]}} & window0[1])
                          | ({32{pick_same_last[c][1]}} & window1[0])
                          | ({32{pick_newer[c][1]}} & window1[1]);
    end
  end

  // operands, stage 5
  logic [1:0][TAPS-1:0][31:0] operand;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      operand <= '0;
    end else begin
      operand <= selected;
    end
  end

  logic [TAPS*16-1:0] operands_re0;
  logic [TAPS*16-1:0] operands_im0;
  logic [TAPS*16-1:0] operands_re1;
  logic [TAPS*16-1:0] operands_im1;

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      operands_re0[16*t +: 16] = operand[0][t][15:0];
      operands_im0[16*t +: 16] = operand[0][t][31:16];
      operands_re1[16*t +: 16] = operand[1][t][15:0];
      operands_im1[16*t +: 16] = operand[1][t][31:16];
    end
  end

  // tap sums
  che_tap_sum #(
    .TAPS (TAPS)
  ) u_sum_re0 (
    .clock    (gated_clock),
    .reset_n  (reset_n),
    .operands (operands_re0),
    .taps     (taps0),
    .estimate (est_re0)
  );

  che_tap_sum #(
    .TAPS (TAPS)
  ) u_sum_im0 (
    .clock    (gated_clock),
    .reset_n  (reset_n),
    .operands (operands_im0),
    .taps     (taps0),
    .estimate (est_im0)
  );

  che_tap_sum #(
    .TAPS (TAPS)
  ) u_sum_re1 (
    .clock    (gated_clock),
    .reset_n  (reset_n),
    .operands (operands_re1),
    .taps     (taps1),
    .estimate (est_re1)
  );

  che_tap_sum #(
    .TAPS (TAPS)
  ) u_sum_im1 (
    .clock    (gated_clock),
    .reset_n  (reset_n),
    .operands (operands_im1),
    .taps     (taps1),
    .estimate (est_im1)
  );

endmodule
