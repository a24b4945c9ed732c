// Coefficient table of 17 rows of TAPS signed taps, its staging row, and the
// tap selection for the two carriers of an output pair. A COMMIT copies the
// staging row into a row only while CTRL.run is 0 and no running symbol is in
// flight, waits while one drains, and is rejected at once while CTRL.run is 1.
// Each row sits behind a clock gate of its own that opens only for its copy.
module che_coef_table #(
  parameter int TAPS = 10
) (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_enable,
  input  logic              run,
  input  logic              busy,

  input  logic              coef_request,
  input  logic              coef_write,
  input  logic [9:0]        coef_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]       coef_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              coef_done,
  output logic [15:0]       coef_read_data,
  output logic              event_reject,

  input  logic [4:0]        select_row0,
  input  logic [4:0]        select_row1,
  input  logic              select_reverse0,
  input  logic              select_reverse1,
  output logic [TAPS*12-1:0] lane1_taps0,
  output logic [TAPS*12-1:0] lane1_taps1,
  output logic [TAPS*12-1:0] lane2_taps0,
  output logic [TAPS*12-1:0] lane2_taps1
);

  localparam int ROWS = 17;
  localparam int WIDTH = TAPS * 12;

  // address decode
  logic [4:0] row_index;
  logic [3:0] tap_index;
  logic       tap_in_range;
  logic       stage_hit;
  logic       commit_hit;
  logic       table_hit;

  assign row_index = coef_address[9] ? 5'd16 : {1'b0, coef_address[7:4]};
  assign tap_index = coef_address[3:0];
  assign tap_in_range = 32'(tap_index) < TAPS;
  assign stage_hit = (coef_address[9:4] == 6'h01) & tap_in_range;
  assign commit_hit = coef_address == 10'h020;
  assign table_hit = ((coef_address[9:8] == 2'b01) | (coef_address[9:4] == 6'h20)) & tap_in_range;

  // staging row and COMMIT register
  logic [WIDTH-1:0] staging;
  logic [4:0]       commit_row;
  logic             stage_write;
  logic             stage_clock;

  assign stage_write = coef_request & coef_write & (stage_hit | commit_hit);

  // The gates also open during reset, so that a simulator that starts with
  // reset already low still applies the reset values on a clock edge.
  che_clock_gate u_stage_gate (
    .clock       (clock),
    .enable      (stage_write | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (stage_clock)
  );

  always_ff @(posedge stage_clock or negedge reset_n) begin
    if (!reset_n) begin
      staging <= '0;
      commit_row <= '0;
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        if (stage_write & stage_hit & (tap_index == 4'(t))) begin
          staging[12*t +: 12] <= coef_write_data[11:0];
        end
      end
      if (stage_write & commit_hit) begin
        commit_row <= coef_write_data[4:0];
      end
    end
  end

  // commit
  logic            commit_start;
  logic            commit_pending;
  logic            commit_copy;
  logic [ROWS-1:0] copy_row;
  logic [4:0]      copy_select;

  assign commit_start = coef_request & coef_write & commit_hit & ~run & (coef_write_data[4:0] <= 5'd16);
  // A COMMIT that finds nothing in flight copies in its access cycle, while
  // the COMMIT register still holds the previous row.
  assign commit_copy = (commit_start | commit_pending) & ~busy;
  assign copy_select = commit_start ? coef_write_data[4:0] : commit_row;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      copy_row[r] = commit_copy & (copy_select == 5'(r));
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      commit_pending <= 1'b0;
      coef_done <= 1'b0;
      event_reject <= 1'b0;
    end else begin
      commit_pending <= (commit_start | commit_pending) & busy;
      coef_done <= (coef_request & ~commit_start) | commit_copy;
      event_reject <= coef_request & coef_write & commit_hit & run;
    end
  end

  // table rows
  // A row's flops take the staging row on every edge of their gated clock, so
  // they need no enable of their own.
  logic [WIDTH-1:0] table_rows [ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : gen_row
    logic             row_clock;
    logic [WIDTH-1:0] row_taps;

    che_clock_gate u_row_gate (
      .clock       (clock),
      .enable      (copy_row[r] | ~reset_n),
      .test_enable (scan_enable),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock or negedge reset_n) begin
      if (!reset_n) begin
        row_taps <= '0;
      end else begin
        row_taps <= staging;
      end
    end

    assign table_rows[r] = row_taps;
  end

  // read-back
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (stage_hit & (tap_index == 4'(t))) begin
        read_value = {{4{staging[12*t+11]}}, staging[12*t +: 12]};
      end
    end
    if (commit_hit) begin
      read_value = {11'b0, commit_row};
    end
    for (int r = 0; r < ROWS; r++) begin
      for (int t = 0; t < TAPS; t++) begin
        if (table_hit & (row_index == 5'(r)) & (tap_index == 4'(t))) begin
          read_value = {{4{table_rows[r][12*t+11]}}, table_rows[r][12*t +: 12]};
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      coef_read_data <= '0;
    end else if (coef_request) begin
      coef_read_data <= read_value;
    end
  end

  // tap selection
  logic [WIDTH-1:0] selected0;
  logic [WIDTH-1:0] selected1;
  logic [WIDTH-1:0] reversed0;
  logic [WIDTH-1:0] reversed1;

  always_comb begin
    selected0 = '0;
    selected1 = '0;
    for (int r = 0; r < ROWS; r++) begin
      selected0 = selected0 | (table_rows[r] & {WIDTH{select_row0 == 5'(r)}});
      selected1 = selected1 | (table_rows[r] & {WIDTH{select_row1 == 5'(r)}});
    end
  end

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      reversed0[12*t +: 12] = selected0[12*(TAPS-1-t) +: 12];
      reversed1[12*t +: 12] = selected1[12*(TAPS-1-t) +: 12];
    end
  end

  // Each lane gets its own copy of the selected taps, so that the registers
  // sit beside that lane's multipliers and the long wire from the table comes
  // before them, not in the multiply cycle.
  logic [WIDTH-1:0] next_taps0;
  logic [WIDTH-1:0] next_taps1;

  assign next_taps0 = select_reverse0 ? reversed0 : selected0;
  assign next_taps1 = select_reverse1 ? reversed1 : selected1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lane1_taps0 <= '0;
      lane1_taps1 <= '0;
      lane2_taps0 <= '0;
      lane2_taps1 <= '0;
    end else begin
      lane1_taps0 <= next_taps0;
      lane1_taps1 <= next_taps1;
      lane2_taps0 <= next_taps0;
      lane2_taps1 <= next_taps1;
    end
  end

endmodule
