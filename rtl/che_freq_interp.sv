// Frequency interpolator of one lane. Each of the two windows holds the last TAPS + 1 histories
// of one symbol, newest first, filled with carrier 0's history at its start and fed the edge
// history again by the tail's virtual pairs. For each output pair one window is chosen, each
// carrier takes its TAPS taps at its own offset (0 or 1, only at Dx = 3), and four tap sums give
// the I and Q estimates of both carriers.
module che_freq_interp #(
  parameter int TAPS = 10
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 test_enable,

  // window shifts, stage 4
  input  logic                 shift,
  input  logic                 shift_tag,
  input  logic                 shift_fill,
  input  logic [31:0]          shift_value,
  input  logic                 tail_shift,
  input  logic                 tail_tag,

  // output pair, stage 4
  input  logic                 real_pair,
  input  logic                 real_tag,
  input  logic                 offset0,
  input  logic                 offset1,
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
  logic tag5;
  logic offset0_5;
  logic offset1_5;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      real5 <= 1'b0;
      real6 <= 1'b0;
      real7 <= 1'b0;
      tag5 <= 1'b0;
      offset0_5 <= 1'b0;
      offset1_5 <= 1'b0;
    end else begin
      real5 <= real_pair;
      real6 <= real5;
      real7 <= real6;
      tag5 <= real_tag;
      offset0_5 <= offset0;
      offset1_5 <= offset1;
    end
  end

  // The gated registers load exactly in the cycles named here: a window shift, and the product,
  // partial-sum and final stage of a pair with estimates.
  logic gated_clock;
  wire  gate_enable = shift | tail_shift | real5 | real6 | real7;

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
      if (shift & ~shift_tag) begin
        if (shift_fill) begin
          window0 <= {(TAPS + 1){shift_value}};
        end else begin
          window0 <= {window0[TAPS-1:0], shift_value};
        end
      end else if (tail_shift & ~tail_tag) begin
        window0 <= {window0[TAPS-1:0], window0[0]};
      end
      if (shift & shift_tag) begin
        if (shift_fill) begin
          window1 <= {(TAPS + 1){shift_value}};
        end else begin
          window1 <= {window1[TAPS-1:0], shift_value};
        end
      end else if (tail_shift & tail_tag) begin
        window1 <= {window1[TAPS-1:0], window1[0]};
      end
    end
  end

  // operands, tap t of a carrier at window index TAPS - 1 - t + offset
  logic [TAPS*16-1:0] operands_re0;
  logic [TAPS*16-1:0] operands_im0;
  logic [TAPS*16-1:0] operands_re1;
  logic [TAPS*16-1:0] operands_im1;
  logic [31:0]        entry0;
  logic [31:0]        entry1;

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      case ({tag5, offset0_5})
        2'b00:   entry0 = window0[TAPS - 1 - t];
        2'b01:   entry0 = window0[TAPS - t];
        2'b10:   entry0 = window1[TAPS - 1 - t];
        default: entry0 = window1[TAPS - t];
      endcase
      case ({tag5, offset1_5})
        2'b00:   entry1 = window0[TAPS - 1 - t];
        2'b01:   entry1 = window0[TAPS - t];
        2'b10:   entry1 = window1[TAPS - 1 - t];
        default: entry1 = window1[TAPS - t];
      endcase
      operands_re0[16*t +: 16] = entry0[15:0];
      operands_im0[16*t +: 16] = entry0[31:16];
      operands_re1[16*t +: 16] = entry1[15:0];
      operands_im1[16*t +: 16] = entry1[31:16];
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
