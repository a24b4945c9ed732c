// Tap sum of one estimate component. The registered operands are multiplied by their taps, a
// tree of 3:2 compressors takes the products down to a sum row and a carry row, and the last
// stage adds the two with rounding and saturation. The tree works modulo 2^32, which holds every
// sum of up to 12 products exactly.
module che_tap_sum #(
  parameter int TAPS = 10
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic [TAPS*16-1:0]   operands,
  input  logic [TAPS*12-1:0]   taps,
  output logic [15:0]          estimate
);

  localparam int WIDTH = 32;

  // rows left after each level of 3:2 compressors
  function automatic int rows_after(input int levels);
    int rows;
    rows = TAPS;
    for (int l = 0; l < levels; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    for (int l = 0; l < TAPS; l++) begin
      if (rows_after(l) > 2) begin
        levels = l + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // products, stage 6
  logic signed [27:0] product [TAPS];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int t = 0; t < TAPS; t++) begin
        product[t] <= 28'sd0;
      end
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        product[t] <= $signed(taps[12*t +: 12]) * $signed(operands[16*t +: 16]);
      end
    end
  end

  // carry-save tree
  // Each level compresses every full group of three rows into a sum and a carry row and passes
  // the rows left over unchanged, behind the new ones.
  logic [WIDTH-1:0] tree [LEVELS+1][TAPS];
  logic [WIDTH-1:0] row_a;
  logic [WIDTH-1:0] row_b;
  logic [WIDTH-1:0] row_c;
  logic [WIDTH-2:0] majority;

  always_comb begin
    row_a = '0;
    row_b = '0;
    row_c = '0;
    majority = '0;
    for (int l = 0; l <= LEVELS; l++) begin
      for (int r = 0; r < TAPS; r++) begin
        tree[l][r] = '0;
      end
    end
    for (int t = 0; t < TAPS; t++) begin
      tree[0][t] = WIDTH'(product[t]);
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int g = 0; g < TAPS / 3; g++) begin
        if (g < rows_after(l) / 3) begin
          row_a = tree[l][3*g];
          row_b = tree[l][3*g+1];
          row_c = tree[l][3*g+2];
          majority = (row_a[WIDTH-2:0] & row_b[WIDTH-2:0])
                   | (row_a[WIDTH-2:0] & row_c[WIDTH-2:0])
                   | (row_b[WIDTH-2:0] & row_c[WIDTH-2:0]);
          tree[l+1][2*g] = row_a ^ row_b ^ row_c;
          tree[l+1][2*g+1] = {majority, 1'b0};
        end
      end
      for (int r = 0; r < TAPS; r++) begin
        if ((r >= 3 * (rows_after(l) / 3)) && (r < rows_after(l))) begin
          tree[l+1][r - rows_after(l) / 3] = tree[l][r];
        end
      end
    end
  end

  // sum and carry rows, stage 7
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_row <= '0;
      carry_row <= '0;
    end else begin
      sum_row <= tree[LEVELS][0];
      carry_row <= tree[LEVELS][1];
    end
  end

  // carry-propagate add, rounding and saturation, stage 8
  wire [21:0] scaled = 22'((sum_row + carry_row + WIDTH'(512)) >> 10);
  wire        overflow = (scaled[21:15] != {7{scaled[21]}});

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      estimate <= 16'd0;
    end else if (overflow) begin
      estimate <= {scaled[21], {15{~scaled[21]}}};
    end else begin
      estimate <= scaled[15:0];
    end
  end

endmodule
