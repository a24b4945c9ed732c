// Self-checking top-level testbench of che, driven by the generated case traces
`timescale 1ns / 1ps

module che_tb;

  // run settings
  string test_name = "workload";
  string case_dir = "build/cases";
  real period_ns = 8.0;
  real half_ns = 4.0;
  real reg_phase_ns = 3.1;
  real reg_drift_ns = 0.0;
  int unsigned timeout_us = 20000;
  bit verbose = 1'b0;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  bit car_clk_rst = 1'b0;
  bit car_reg_rst = 1'b0;
  bit host_clk_rst = 1'b0;
  bit host_reg_rst = 1'b0;
  logic rst_n;
  logic reg_rst_n;

  assign rst_n = !(car_clk_rst || host_clk_rst);
  assign reg_rst_n = !(car_reg_rst || host_reg_rst);

  // DUT inputs
  logic car_valid = 1'b0;
  logic [13:0] car_index = '0;
  logic [7:0] car_symbol = '0;
  logic car_impulse = 1'b0;
  logic [11:0] car_re0 = '0;
  logic [11:0] car_im0 = '0;
  logic [11:0] car_re1 = '0;
  logic [11:0] car_im1 = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // DUT outputs
  logic est_valid;
  logic [13:0] est_index;
  logic [7:0] est_symbol;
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
  logic [2:0] est_weight0;
  logic [2:0] est_weight1;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic [15:0] scan_out;

  che dut (
    .clk(clk),
    .rst_n(rst_n),
    .car_valid(car_valid),
    .car_index(car_index),
    .car_symbol(car_symbol),
    .car_impulse(car_impulse),
    .car_re0(car_re0),
    .car_im0(car_im0),
    .car_re1(car_re1),
    .car_im1(car_im1),
    .est_valid(est_valid),
    .est_index(est_index),
    .est_symbol(est_symbol),
    .est_re0(est_re0),
    .est_im0(est_im0),
    .est_re1(est_re1),
    .est_im1(est_im1),
    .est_tx1_re0(est_tx1_re0),
    .est_tx1_im0(est_tx1_im0),
    .est_tx1_re1(est_tx1_re1),
    .est_tx1_im1(est_tx1_im1),
    .est_tx2_re0(est_tx2_re0),
    .est_tx2_im0(est_tx2_im0),
    .est_tx2_re1(est_tx2_re1),
    .est_tx2_im1(est_tx2_im1),
    .est_weight0(est_weight0),
    .est_weight1(est_weight1),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // result bookkeeping
  int errors = 0;
  int mismatches = 0;
  int checked_outputs = 0;
  int transfers = 0;
  bit finished = 1'b0;

  function automatic void finish_bench(input string reason);
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (reason != "") begin
      $display("error: %s", reason);
      errors++;
    end
    $display("summary: test %s, %0d cycles, %0d outputs checked, %0d register transfers, %0d mismatches, %0d other errors",
             test_name, cycle_count, checked_outputs, transfers, mismatches, errors);
    if (ref_open) begin
      $display("reference %s: %0d cycles and %0d transfers compared, %0d mismatches", ref_prefix,
               ref_cycles, ref_transfers, ref_mismatches);
    end
    if (errors == 0 && mismatches == 0 && ref_mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("error at %0t ps, clk cycle %0d: %s", $time, cycle_count, text);
    end
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    verbose = $test$plusargs("verbose");
    half_ns = period_ns / 2.0;
  end

  initial begin
    #0.001;
    forever begin
      #(half_ns) clk = ~clk;
    end
  end

  // A host trace may lengthen every reg_clk period a little, so that the phase
  // between the clocks drifts through every value in one run.
  initial begin
    #0.001;
    #(reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      #10.0 reg_clk = 1'b0;
      #(10.0 + reg_drift_ns);
    end
  end

  // both resets are asserted at 1 ns; the traces release them
  initial begin
    #1.0;
    car_clk_rst = 1'b1;
    host_reg_rst = 1'b1;
  end

  initial begin
    #0.01;
    #(timeout_us * 1000.0);
    finish_bench("watchdog: the run did not end in time");
  end

  // ------------------------------------------------------------------
  // transfer bookkeeping, shared by the reset drivers and the host
  bit xfer_active = 1'b0;
  bit xfer_hit = 1'b0;
  bit xfer_done_before = 1'b0;
  int car_reset_falls = 0;

  // called in the time step where a reset is asserted, before the pins move
  function automatic void note_reset(input int kind);
    if (xfer_active && !xfer_hit) begin
      xfer_hit = 1'b1;
      if ((kind & 2) != 0) begin
        xfer_done_before = !reg_req;
      end else begin
        xfer_done_before = !reg_req || reg_ack === 1'b1;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // carrier stream
  int car_fd = 0;
  int cycle_count = 0;
  int trace_cycle = -1;
  int car_marker = 0;
  int host_event = 0;
  int drain_count = 0;
  bit car_done = 1'b0;
  bit host_done = 1'b0;

  logic exp_valid = 1'b0;
  logic [13:0] exp_index = '0;
  logic [7:0] exp_symbol = '0;
  logic [2:0] exp_weight0 = '0;
  logic [2:0] exp_weight1 = '0;
  logic [15:0] exp_value [12];

  // latency measurement from the pins
  localparam int RECORDS = 4;
  int rec_dx [RECORDS];
  int rec_taps [RECORDS];
  int rec_last [RECORDS];
  int rec_number [RECORDS];
  int rec_next_in [RECORDS];
  int rec_next_out [RECORDS];
  int rec_in [RECORDS][6913];
  int rec_out [RECORDS][6913];
  bit rec_open [RECORDS];
  int rec_write = 0;
  int rec_input = -1;
  int lat_l0 [8];
  int lat_worst [8];
  int lat_tail [8];
  int lat_symbols [8];
  int first_out_cycle = -1;
  int last_out_cycle = -1;
  longint out_carriers = 0;

  function automatic int dx_slot(input int dx);
    case (dx)
      3: return 0;
      4: return 1;
      6: return 2;
      8: return 3;
      12: return 4;
      16: return 5;
      24: return 6;
      default: return 7;
    endcase
  endfunction

  function automatic void record_input(input logic [13:0] index);
    int r;
    r = rec_input;
    if (r < 0 || !rec_open[r]) begin
      return;
    end
    if (int'(index) == 2 * rec_next_in[r] && int'(index) <= rec_last[r]) begin
      rec_in[r][rec_next_in[r]] = cycle_count;
      rec_next_in[r]++;
    end
  endfunction

  function automatic void finish_record(input int r);
    int dx;
    int half_taps;
    int last;
    int band;
    int done_carrier;
    int arrive;
    int delay;
    int slot;
    int l0;
    int worst;
    int tail;
    dx = rec_dx[r];
    half_taps = rec_taps[r] / 2;
    last = rec_last[r];
    slot = dx_slot(dx);
    l0 = 0;
    worst = 0;
    tail = 0;
    for (band = 0; band * dx <= last; band++) begin
      done_carrier = (band + half_taps) * dx;
      if (done_carrier <= last) begin
        arrive = rec_in[r][done_carrier / 2];
        delay = rec_out[r][band * dx / 2] - arrive;
        if (delay > l0) begin
          l0 = delay;
        end
        for (int k = band * dx; k < (band + 1) * dx && k <= last; k++) begin
          delay = rec_out[r][k / 2] - arrive;
          if (delay > worst) begin
            worst = delay;
          end
        end
      end else begin
        arrive = rec_in[r][last / 2];
        for (int k = band * dx; k < (band + 1) * dx && k <= last; k++) begin
          delay = rec_out[r][k / 2] - arrive;
          if (delay > tail) begin
            tail = delay;
          end
        end
      end
    end
    if (l0 > lat_l0[slot]) begin
      lat_l0[slot] = l0;
    end
    if (worst > lat_worst[slot]) begin
      lat_worst[slot] = worst;
    end
    if (tail > lat_tail[slot]) begin
      lat_tail[slot] = tail;
    end
    lat_symbols[slot]++;
    rec_open[r] = 1'b0;
  endfunction

  function automatic void record_output();
    for (int i = 0; i < RECORDS; i++) begin
      int r;
      r = (rec_write + i) % RECORDS;
      if (rec_open[r] && rec_number[r] == int'(est_symbol) && 2 * rec_next_out[r] == int'(est_index)) begin
        rec_out[r][rec_next_out[r]] = cycle_count;
        rec_next_out[r]++;
        if (first_out_cycle < 0) begin
          first_out_cycle = cycle_count;
        end
        last_out_cycle = cycle_count;
        out_carriers += (est_index == rec_last[r][13:0]) ? 1 : 2;
        if (2 * (rec_next_out[r] - 1) == rec_last[r]) begin
          finish_record(r);
        end
        return;
      end
    end
  endfunction

  function automatic void compare(input string port, input logic [15:0] got, input logic [15:0] want);
    if (got !== want) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("mismatch at clk cycle %0d (trace cycle %0d): %s expected %h got %h", cycle_count,
                 trace_cycle, port, want, got);
      end
    end
  endfunction

  function automatic void compare_reference(input string port, input logic [15:0] got,
                                           input logic [15:0] want);
    if (got !== want) begin
      ref_mismatches++;
      if (ref_mismatches <= 10) begin
        $display("reference mismatch at clk cycle %0d (trace cycle %0d): %s expected %h got %h",
                 cycle_count, trace_cycle, port, want, got);
      end
    end
  endfunction

  function automatic void check_outputs();
    compare("est_valid", {15'b0, est_valid}, {15'b0, exp_valid});
    compare("est_index", {2'b0, est_index}, {2'b0, exp_index});
    compare("est_symbol", {8'b0, est_symbol}, {8'b0, exp_symbol});
    compare("est_weight0", {13'b0, est_weight0}, {13'b0, exp_weight0});
    compare("est_weight1", {13'b0, est_weight1}, {13'b0, exp_weight1});
    compare("est_re0", est_re0, exp_value[0]);
    compare("est_im0", est_im0, exp_value[1]);
    compare("est_re1", est_re1, exp_value[2]);
    compare("est_im1", est_im1, exp_value[3]);
    compare("est_tx1_re0", est_tx1_re0, exp_value[4]);
    compare("est_tx1_im0", est_tx1_im0, exp_value[5]);
    compare("est_tx1_re1", est_tx1_re1, exp_value[6]);
    compare("est_tx1_im1", est_tx1_im1, exp_value[7]);
    compare("est_tx2_re0", est_tx2_re0, exp_value[8]);
    compare("est_tx2_im0", est_tx2_im0, exp_value[9]);
    compare("est_tx2_re1", est_tx2_re1, exp_value[10]);
    compare("est_tx2_im1", est_tx2_im1, exp_value[11]);
    if (exp_valid) begin
      checked_outputs++;
      record_output();
    end
    if (ref_now) begin
      compare_reference("est_valid", {15'b0, est_valid}, {15'b0, ref_expected.valid});
      compare_reference("est_index", {2'b0, est_index}, {2'b0, ref_expected.index});
      compare_reference("est_symbol", {8'b0, est_symbol}, {8'b0, ref_expected.symbol});
      compare_reference("est_weight0", {13'b0, est_weight0}, {13'b0, ref_expected.weight0});
      compare_reference("est_weight1", {13'b0, est_weight1}, {13'b0, ref_expected.weight1});
      compare_reference("est_re0", est_re0, ref_expected.value[0]);
      compare_reference("est_im0", est_im0, ref_expected.value[1]);
      compare_reference("est_re1", est_re1, ref_expected.value[2]);
      compare_reference("est_im1", est_im1, ref_expected.value[3]);
      compare_reference("est_tx1_re0", est_tx1_re0, ref_expected.value[4]);
      compare_reference("est_tx1_im0", est_tx1_im0, ref_expected.value[5]);
      compare_reference("est_tx1_re1", est_tx1_re1, ref_expected.value[6]);
      compare_reference("est_tx1_im1", est_tx1_im1, ref_expected.value[7]);
      compare_reference("est_tx2_re0", est_tx2_re0, ref_expected.value[8]);
      compare_reference("est_tx2_im0", est_tx2_im0, ref_expected.value[9]);
      compare_reference("est_tx2_re1", est_tx2_re1, ref_expected.value[10]);
      compare_reference("est_tx2_im1", est_tx2_im1, ref_expected.value[11]);
    end
  endfunction

  function automatic void expect_idle();
    exp_valid = 1'b0;
    exp_index = '0;
    exp_symbol = '0;
    exp_weight0 = '0;
    exp_weight1 = '0;
    for (int i = 0; i < 12; i++) begin
      exp_value[i] = '0;
    end
  endfunction

  typedef struct packed {
    logic valid;
    logic [13:0] index;
    logic [7:0] symbol;
    logic [2:0] weight0;
    logic [2:0] weight1;
    logic [11:0][15:0] value;
  } outputs_t;

  // parses the expected outputs that follow a cycle's inputs in a carrier trace
  function automatic bit parse_expected(input int fd, output outputs_t want);
    int n;
    logic [7:0] tag;
    logic [15:0] field [16];
    want = '0;
    n = $fscanf(fd, " %c", tag);
    if (n != 1) begin
      return 1'b0;
    end
    if (tag == "-") begin
      return 1'b1;
    end
    if (tag == "y") begin
      n = $fscanf(fd, "%h %h", field[0], field[1]);
      if (n != 2) begin
        return 1'b0;
      end
      want.valid = 1'b1;
      want.index = field[0][13:0];
      want.symbol = field[1][7:0];
      return 1'b1;
    end
    if (tag != "o") begin
      return 1'b0;
    end
    n = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7],
                field[8], field[9], field[10], field[11], field[12], field[13], field[14], field[15]);
    if (n != 16) begin
      return 1'b0;
    end
    want.valid = 1'b1;
    want.index = field[0][13:0];
    want.symbol = field[1][7:0];
    want.weight0 = field[2][2:0];
    want.weight1 = field[3][2:0];
    for (int i = 0; i < 12; i++) begin
      want.value[i] = field[4 + i];
    end
    return 1'b1;
  endfunction

  function automatic bit read_expected();
    outputs_t want;
    if (!parse_expected(car_fd, want)) begin
      return 1'b0;
    end
    exp_valid = want.valid;
    exp_index = want.index;
    exp_symbol = want.symbol;
    exp_weight0 = want.weight0;
    exp_weight1 = want.weight1;
    for (int i = 0; i < 12; i++) begin
      exp_value[i] = want.value[i];
    end
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // A trace of revision C may name the trace of revision A or B that it must equal (an R line
  // in both of its files). That trace is read beside it: the stimulus of every counted cycle
  // must be the same, the est_ ports are checked against its expected outputs too, and the
  // host's transfers must be the same in order, with the data of CTRL and STATUS compared
  // under the line's masks and reads checked against its values. It may end before the case
  // (prefix) or must end with it (whole).
  string ref_prefix = "";
  bit ref_open = 1'b0;
  bit ref_whole = 1'b0;
  bit ref_car_end = 1'b0;
  bit ref_reg_end = 1'b0;
  bit ref_past_end = 1'b0;
  int ref_car_fd = 0;
  int ref_reg_fd = 0;
  logic [15:0] ref_ctrl_mask = '0;
  logic [15:0] ref_status_mask = '0;
  int ref_idle = 0;
  int ref_fall = 0;
  int ref_rise = 0;
  int ref_cycles = 0;
  int ref_transfers = 0;
  int ref_mismatches = 0;
  bit ref_now = 1'b0;
  outputs_t ref_expected;

  // opens one file of the reference trace after the R line of the same file of the case
  function automatic int open_reference(input int fd, input string suffix);
    string prefix;
    string mode;
    string header;
    logic [15:0] ctrl_mask;
    logic [15:0] status_mask;
    int ref_fd;
    if ($fscanf(fd, "%s %h %h %s", prefix, ctrl_mask, status_mask, mode) != 4
        || (mode != "whole" && mode != "prefix")) begin
      finish_bench("unparsed reference line");
      return 0;
    end
    ref_fd = $fopen({prefix, suffix}, "r");
    if (ref_fd == 0) begin
      finish_bench({"cannot open the reference trace ", prefix, suffix});
      return 0;
    end
    if ($fgets(header, ref_fd) == 0 || header.substr(0, 0) != "#") begin
      finish_bench({"no header line in ", prefix, suffix});
    end
    ref_prefix = prefix;
    ref_ctrl_mask = ctrl_mask;
    ref_status_mask = status_mask;
    ref_whole = mode == "whole";
    ref_open = 1'b1;
    return ref_fd;
  endfunction

  // the next counted cycle of the reference trace, checked against the case's stimulus
  function automatic void ref_step(input bit valid, input logic [13:0] index, input logic [7:0] number,
                                   input logic impulse, input logic [11:0] data [4]);
    logic [7:0] tag;
    logic [15:0] field [7];
    bit ref_valid;
    int value;
    ref_now = 1'b0;
    ref_valid = 1'b0;
    if (ref_car_fd == 0) begin
      return;
    end
    if (ref_car_end) begin
      if (ref_whole && !ref_past_end) begin
        ref_past_end = 1'b1;
        fail("the case runs on past the end of its whole reference trace");
      end
      return;
    end
    if (ref_idle > 0) begin
      ref_idle--;
      ref_expected = '0;
    end else begin
      forever begin
        if ($fscanf(ref_car_fd, " %c", tag) != 1) begin
          fail("the reference trace ends without its end line");
          ref_car_end = 1'b1;
          return;
        end
        if (tag == "p") begin
          if ($fscanf(ref_car_fd, "%h %h %h %h %h %h %h", field[0], field[1], field[2], field[3],
                      field[4], field[5], field[6]) != 7 || !parse_expected(ref_car_fd, ref_expected)) begin
            fail("unparsed carrier line in the reference trace");
            ref_car_end = 1'b1;
            return;
          end
          ref_valid = 1'b1;
          break;
        end else if (tag == "g") begin
          if (!parse_expected(ref_car_fd, ref_expected)) begin
            fail("unparsed gap line in the reference trace");
            ref_car_end = 1'b1;
            return;
          end
          break;
        end else if (tag == "z") begin
          void'($fscanf(ref_car_fd, "%d", value));
          if (value < 1) begin
            fail("unparsed idle line in the reference trace");
            ref_car_end = 1'b1;
            return;
          end
          ref_idle = value - 1;
          ref_expected = '0;
          break;
        end else if (tag == "r") begin
          void'($fscanf(ref_car_fd, "%d", ref_fall));
        end else if (tag == "u") begin
          void'($fscanf(ref_car_fd, "%d", ref_rise));
        end else if (tag == "m" || tag == "w" || tag == "d" || tag == "k") begin
          void'($fscanf(ref_car_fd, "%d", value));
        end else if (tag == "P") begin
          void'($fscanf(ref_car_fd, "%h %h %h %h", field[0], field[1], field[2], field[3]));
        end else if (tag == "e") begin
          ref_car_end = 1'b1;
          if (ref_whole) begin
            ref_past_end = 1'b1;
            fail("the case runs on past the end of its whole reference trace");
          end
          return;
        end else if (tag != "c") begin
          fail($sformatf("unknown line tag %s in the reference trace", tag));
          ref_car_end = 1'b1;
          return;
        end
      end
    end
    ref_now = 1'b1;
    ref_cycles++;
    if (ref_fall != fall_kind || ref_rise != rise_kind) begin
      fail($sformatf("resets of trace cycle %0d differ from the reference trace", trace_cycle + 1));
    end
    ref_fall = 0;
    ref_rise = 0;
    if (ref_valid != valid || (valid && (field[0][13:0] !== index || field[1][7:0] !== number
        || field[2][0] !== impulse || field[3][11:0] !== data[0] || field[4][11:0] !== data[1]
        || field[5][11:0] !== data[2] || field[6][11:0] !== data[3]))) begin
      fail($sformatf("stimulus of trace cycle %0d differs from the reference trace", trace_cycle + 1));
    end
  endfunction

  // after the case's last cycle the reference trace must have no cycle left
  function automatic void ref_car_finish();
    logic [7:0] tag;
    int value;
    logic [15:0] field [4];
    if (ref_car_fd == 0 || ref_car_end) begin
      return;
    end
    if (ref_idle > 0) begin
      fail("the reference trace has cycles beyond the end of the case");
      return;
    end
    forever begin
      if ($fscanf(ref_car_fd, " %c", tag) != 1) begin
        fail("the reference trace ends without its end line");
        return;
      end
      if (tag == "e") begin
        ref_car_end = 1'b1;
        return;
      end
      if (tag == "p" || tag == "g" || tag == "z") begin
        fail("the reference trace has cycles beyond the end of the case");
        return;
      end
      if (tag == "m" || tag == "w" || tag == "d" || tag == "k" || tag == "r" || tag == "u") begin
        void'($fscanf(ref_car_fd, "%d", value));
      end else if (tag == "P") begin
        void'($fscanf(ref_car_fd, "%h %h %h %h", field[0], field[1], field[2], field[3]));
      end
    end
  endfunction

  int fall_kind = 0;
  int rise_kind = 0;
  realtime edge_time = 0.0;
  bit car_now = 1'b0;

  // One clk cycle: drive the inputs, move the resets, check the outputs. After an
  // acknowledge wait the first cycle is the one under way, so its inputs go on the pins at
  // once and its outputs, those of the edge that began it, are checked at once.
  task automatic car_cycle(input bit valid, input logic [13:0] index, input logic [7:0] number,
                           input logic impulse, input logic [11:0] data [4], input bit counted);
    bit now;
    now = car_now;
    car_now = 1'b0;
    if (counted) begin
      ref_step(valid, index, number, impulse, data);
    end else begin
      ref_now = 1'b0;
    end
    if (now && (fall_kind != 0 || rise_kind != 0)) begin
      finish_bench("a reset line right after an acknowledge wait");
    end
    if (!now) begin
      @(posedge clk);
      edge_time = $realtime;
      cycle_count++;
    end
    if (counted) begin
      trace_cycle++;
    end
    if (!now) begin
      #1.0;
    end
    car_valid = valid;
    if (valid) begin
      car_index = index;
      car_symbol = number;
      car_impulse = impulse;
      car_re0 = data[0];
      car_im0 = data[1];
      car_re1 = data[2];
      car_im1 = data[3];
      record_input(index);
    end else begin
      car_index = 14'($urandom);
      car_symbol = 8'($urandom);
      car_impulse = 1'($urandom);
      car_re0 = 12'($urandom);
      car_im0 = 12'($urandom);
      car_re1 = 12'($urandom);
      car_im1 = 12'($urandom);
    end
    if (now) begin
      check_outputs();
      return;
    end
    #1.0;
    if (fall_kind != 0) begin
      note_reset(fall_kind);
      car_reset_falls++;
      car_clk_rst = 1'b1;
      car_reg_rst = (fall_kind & 2) != 0;
      fall_kind = 0;
    end
    #(half_ns - 2.0);
    check_outputs();
    if (rise_kind != 0) begin
      #(period_ns - 2.0 - half_ns);
      car_clk_rst = 1'b0;
      car_reg_rst = 1'b0;
      rise_kind = 0;
    end
  endtask

  // Idle until reg_ack rises in the transfer that the host names for this segment. The next
  // counted cycle is the clk cycle of the rise, so the first clk edge after the rise samples
  // its inputs. A rise less than 0.2 ns before a clk edge is taken at the edge after it.
  task automatic wait_acknowledge(input int segment);
    int waited;
    waited = 0;
    while (ack_risen < segment) begin
      car_idle(1, 1'b0);
      while (ack_risen < segment && $realtime < edge_time + period_ns - 0.2) begin
        #0.1;
      end
      waited++;
      if (waited > 100000) begin
        finish_bench($sformatf("no reg_ack came for the wait of host segment %0d", segment));
      end
    end
    car_now = 1'b1;
  endtask

  task automatic car_idle(input int count, input bit counted);
    logic [11:0] none [4];
    for (int i = 0; i < 4; i++) begin
      none[i] = '0;
    end
    for (int i = 0; i < count; i++) begin
      expect_idle();
      car_cycle(1'b0, '0, '0, 1'b0, none, counted);
    end
  endtask

  initial begin : carrier_stream
    string path;
    string header;
    int n;
    int value;
    logic [7:0] tag;
    logic [15:0] field [7];
    logic [11:0] data [4];
    for (int i = 0; i < 12; i++) begin
      exp_value[i] = '0;
    end
    for (int i = 0; i < RECORDS; i++) begin
      rec_open[i] = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      lat_l0[i] = 0;
      lat_worst[i] = 0;
      lat_tail[i] = 0;
      lat_symbols[i] = 0;
    end
    #0.01;
    path = {case_dir, "/", test_name, ".car"};
    car_fd = $fopen(path, "r");
    if (car_fd == 0) begin
      finish_bench({"cannot open ", path});
    end
    n = $fgets(header, car_fd);
    if (n == 0 || header.substr(0, 0) != "#") begin
      finish_bench({"no header line in ", path});
    end
    forever begin
      n = $fscanf(car_fd, " %c", tag);
      if (n != 1) begin
        finish_bench({"trace ends without its end line: ", path});
      end
      case (tag)
        "p": begin
          n = $fscanf(car_fd, "%h %h %h %h %h %h %h", field[0], field[1], field[2], field[3],
                      field[4], field[5], field[6]);
          if (n != 7 || !read_expected()) begin
            finish_bench($sformatf("unparsed carrier line after cycle %0d", cycle_count));
          end
          for (int i = 0; i < 4; i++) begin
            data[i] = field[3 + i][11:0];
          end
          car_cycle(1'b1, field[0][13:0], field[1][7:0], field[2][0], data, 1'b1);
        end
        "g": begin
          if (!read_expected()) begin
            finish_bench($sformatf("unparsed gap line after cycle %0d", cycle_count));
          end
          for (int i = 0; i < 4; i++) begin
            data[i] = '0;
          end
          car_cycle(1'b0, '0, '0, 1'b0, data, 1'b1);
        end
        "z": begin
          if ($fscanf(car_fd, "%d", value) != 1) begin
            finish_bench("unparsed idle line");
          end
          car_idle(value, 1'b1);
        end
        "m": begin
          if ($fscanf(car_fd, "%d", value) != 1) begin
            finish_bench("unparsed marker line");
          end
          car_marker = value;
        end
        "w": begin
          int waited;
          if ($fscanf(car_fd, "%d", value) != 1) begin
            finish_bench("unparsed wait line");
          end
          waited = 0;
          while (host_event < value) begin
            car_idle(1, 1'b0);
            waited++;
            if (waited > 200000) begin
              finish_bench($sformatf("the host did not finish segment %0d", value));
            end
          end
        end
        "k": begin
          if ($fscanf(car_fd, "%d", value) != 1) begin
            finish_bench("unparsed acknowledge wait line");
          end
          wait_acknowledge(value);
        end
        "d": begin
          if ($fscanf(car_fd, "%d", value) != 1) begin
            finish_bench("unparsed deadline line");
          end
          if (host_event < value) begin
            fail($sformatf("host segment %0d had not finished before its deadline", value));
          end
        end
        "c": begin
          drain_count++;
        end
        "r": begin
          if ($fscanf(car_fd, "%d", fall_kind) != 1) begin
            finish_bench("unparsed reset line");
          end
        end
        "u": begin
          if ($fscanf(car_fd, "%d", rise_kind) != 1) begin
            finish_bench("unparsed release line");
          end
        end
        "P": begin
          n = $fscanf(car_fd, "%h %h %h %h", field[0], field[1], field[2], field[3]);
          if (n != 4) begin
            finish_bench("unparsed symbol line");
          end
          rec_write = (rec_write + 1) % RECORDS;
          rec_dx[rec_write] = int'(field[0]);
          rec_taps[rec_write] = int'(field[1]);
          rec_last[rec_write] = int'(field[2]);
          rec_number[rec_write] = int'(field[3]);
          rec_next_in[rec_write] = 0;
          rec_next_out[rec_write] = 0;
          rec_open[rec_write] = 1'b1;
          rec_input = rec_write;
        end
        "R": begin
          ref_car_fd = open_reference(car_fd, ".car");
        end
        "e": begin
          ref_car_finish();
          car_done = 1'b1;
          break;
        end
        default: begin
          finish_bench($sformatf("unknown carrier line tag %s after cycle %0d", tag, cycle_count));
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // register host, four-phase, driving and sampling at the falling reg_clk edge
  int reg_fd = 0;
  int reg_cycle = 0;
  int ack_limit = 8;
  int drop_limit = 3;

  always @(negedge reg_clk) begin
    reg_cycle++;
  end

  // longest wait of a commit for a running symbol: one 16K symbol and its tail
  function automatic int drain_limit();
    return int'((6913.0 + 89.0 + 40.0) * period_ns / 20.0) + ack_limit;
  endfunction

  // A slow host (hold > 0) keeps reg_req high for hold more cycles after it sees reg_ack, then
  // lowers it and puts another write on the pins, which no access may pick up.
  task automatic transfer(input bit write, input logic [9:0] addr, input logic [15:0] data,
                          output logic [15:0] rdata, input int limit, input bit relaxed,
                          input int hold = 0, input logic [9:0] other_addr = '0,
                          input logic [15:0] other_data = '0);
    int waited;
    xfer_active = 1'b1;
    xfer_hit = 1'b0;
    xfer_done_before = 1'b0;
    if (!rst_n || !reg_rst_n) begin
      xfer_hit = 1'b1;
    end
    reg_addr = addr;
    reg_write = write;
    reg_wdata = data;
    reg_req = 1'b1;
    transfers++;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      waited++;
      if (!rst_n || !reg_rst_n) begin
        waited = 0;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      if (waited > limit && (!relaxed || !xfer_hit)) begin
        fail($sformatf("no reg_ack %0d reg_clk cycles after a %s of 0x%03h", waited,
                       write ? "write" : "read", addr));
        break;
      end
      if (waited > limit + 4) begin
        fail($sformatf("no reg_ack %0d reg_clk cycles after a reset during a transfer to 0x%03h",
                       waited, addr));
        break;
      end
    end
    rdata = reg_rdata;
    repeat (hold) @(negedge reg_clk);
    reg_req = 1'b0;
    if (hold > 0) begin
      reg_write = 1'b1;
      reg_addr = other_addr;
      reg_wdata = other_data;
    end
    waited = 0;
    forever begin
      @(negedge reg_clk);
      waited++;
      if (reg_ack !== 1'b1) begin
        break;
      end
      if (waited > drop_limit) begin
        fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", waited));
        break;
      end
    end
    xfer_active = 1'b0;
  endtask

  int pulses_started = 0;
  int pulses_done = 0;

  // The host names the segment of its next transfer, whose reg_ack rise the carrier stream
  // waits for, and whose effect its next read checks.
  int ack_watch = 0;
  int ack_risen = 0;
  int ack_read = 0;

  always @(posedge reg_ack) begin
    if (ack_watch != 0 && xfer_active) begin
      ack_risen = ack_watch;
      ack_watch = 0;
    end
  end

  task automatic host_reset_pulse(input int kind, input int delay_cycles);
    repeat (delay_cycles) @(negedge reg_clk);
    #3.5;
    note_reset(kind);
    host_clk_rst = (kind & 1) != 0;
    host_reg_rst = (kind & 2) != 0;
    #60.0;
    host_clk_rst = 1'b0;
    host_reg_rst = 1'b0;
    pulses_done++;
  endtask

  initial begin : register_host
    string path;
    string header;
    int n;
    logic [7:0] tag;
    logic [15:0] field [10];
    logic [15:0] theirs [10];
    logic [15:0] rdata;
    #0.01;
    path = {case_dir, "/", test_name, ".reg"};
    reg_fd = $fopen(path, "r");
    if (reg_fd == 0) begin
      finish_bench({"cannot open ", path});
    end
    n = $fgets(header, reg_fd);
    if (n == 0 || header.substr(0, 0) != "#") begin
      finish_bench({"no header line in ", path});
    end
    @(negedge reg_clk);
    forever begin
      n = $fscanf(reg_fd, " %c", tag);
      if (n != 1) begin
        finish_bench({"host trace ends without its end line: ", path});
      end
      case (tag)
        "i": begin
          if ($fscanf(reg_fd, "%d", field[0]) != 1) begin
            finish_bench("unparsed host idle line");
          end
          repeat (int'(field[0])) @(negedge reg_clk);
        end
        "v": begin
          #3.5;
          host_reg_rst = 1'b0;
          @(negedge reg_clk);
        end
        "s": begin
          int want;
          if ($fscanf(reg_fd, "%d", want) != 1) begin
            finish_bench("unparsed host sync line");
          end
          while (car_marker < want) begin
            if (car_done) begin
              finish_bench($sformatf("carrier marker %0d never came", want));
            end
            @(negedge reg_clk);
          end
        end
        "k": begin
          if ($fscanf(reg_fd, "%d", field[0]) != 1) begin
            finish_bench("unparsed host acknowledge line");
          end
          ack_watch = int'(field[0]);
          ack_read = ack_watch;
        end
        "g": begin
          if ($fscanf(reg_fd, "%d", field[0]) != 1) begin
            finish_bench("unparsed host event line");
          end
          host_event = int'(field[0]);
        end
        "w": begin
          if ($fscanf(reg_fd, "%h %h", field[0], field[1]) != 2) begin
            finish_bench("unparsed host write line");
          end
          void'(ref_transfer(tag, field, theirs));
          transfer(1'b1, field[0][9:0], field[1], rdata, ack_limit, 1'b0);
        end
        "r": begin
          bit compared;
          logic [15:0] bits;
          if ($fscanf(reg_fd, "%h %h %h", field[0], field[1], field[2]) != 3) begin
            finish_bench("unparsed host read line");
          end
          compared = ref_transfer(tag, field, theirs);
          transfer(1'b0, field[0][9:0], 16'h0000, rdata, ack_limit, 1'b0);
          if ((rdata & field[2]) !== (field[1] & field[2]) && ack_read != 0) begin
            fail($sformatf("read of 0x%03h after a clear and an event at or after its reg_ack (host segment %0d) expected %h got %h (mask %h)",
                           field[0][9:0], ack_read, field[1], rdata, field[2]));
          end else if ((rdata & field[2]) !== (field[1] & field[2])) begin
            fail($sformatf("read of 0x%03h expected %h got %h (mask %h)", field[0][9:0], field[1],
                           rdata, field[2]));
          end
          ack_read = 0;
          bits = field[2] & ~ref_bits(field[0]);
          if (compared && (rdata & bits) !== (theirs[1] & bits)) begin
            ref_mismatches++;
            $display("reference mismatch at clk cycle %0d: read of 0x%03h expected %h got %h (mask %h)",
                     cycle_count, field[0][9:0], theirs[1], rdata, bits);
          end
        end
        "R": begin
          ref_reg_fd = open_reference(reg_fd, ".reg");
        end
        "q": begin
          int drains;
          if ($fscanf(reg_fd, "%h %h", field[0], field[1]) != 2) begin
            finish_bench("unparsed host commit line");
          end
          drains = drain_count;
          void'(ref_transfer(tag, field, theirs));
          transfer(1'b1, field[0][9:0], field[1], rdata, drain_limit(), 1'b0);
          if (drain_count == drains) begin
            fail("a commit was acknowledged before the running symbol had drained");
          end
        end
        "x": begin
          if ($fscanf(reg_fd, "%d %d %h %h %h %h %h", field[0], field[1], field[2], field[3],
                      field[4], field[5], field[6]) != 7) begin
            finish_bench("unparsed host reset-transfer line");
          end
          void'(ref_transfer(tag, field, theirs));
          reset_transfer(int'(field[0]), int'($signed(field[1])), field[2][9:0], field[3][0],
                         field[4], field[5], field[6]);
        end
        "h": begin
          if ($fscanf(reg_fd, "%d %d %d %h %h %h %h %h %h %h", field[0], field[1], field[2],
                      field[3], field[4], field[5], field[6], field[7], field[8], field[9]) != 10) begin
            finish_bench("unparsed host slow reset-transfer line");
          end
          void'(ref_transfer(tag, field, theirs));
          reset_transfer(int'(field[0]), int'($signed(field[1])), field[3][9:0], field[4][0],
                         field[5], field[6], field[7], int'(field[2]), field[8][9:0], field[9]);
        end
        "y": begin
          if ($fscanf(reg_fd, "%d %h %h %h %h %h", field[0], field[1], field[2], field[3],
                      field[4], field[5]) != 6) begin
            finish_bench("unparsed host held-transfer line");
          end
          void'(ref_transfer(tag, field, theirs));
          held_transfer(int'(field[0]), field[1][9:0], field[2][0], field[3], field[4], field[5]);
        end
        "a": begin
          if ($fscanf(reg_fd, "%d %d %d %d %h %h %h", field[0], field[1], field[2], field[3],
                      field[4], field[5], field[6]) != 7) begin
            finish_bench("unparsed host reset-after-acknowledge line");
          end
          void'(ref_transfer(tag, field, theirs));
          acknowledged_reset_transfer(int'(field[0]), int'(field[1]), int'(field[2]), int'(field[3]),
                                      field[4][9:0], field[5], field[6]);
        end
        "f": begin
          if ($fscanf(reg_fd, "%d", field[0]) != 1) begin
            finish_bench("unparsed host drift line");
          end
          reg_drift_ns = real'(int'(field[0])) / 1000.0;
        end
        "e": begin
          ref_reg_finish();
          host_done = 1'b1;
          break;
        end
        default: begin
          finish_bench($sformatf("unknown host line tag %s", tag));
        end
      endcase
    end
  end

  // bits of a register's data that the reference comparison leaves out
  function automatic logic [15:0] ref_bits(input logic [15:0] addr);
    if (addr == 16'h000) begin
      return ref_ctrl_mask;
    end
    if (addr == 16'h030) begin
      return ref_status_mask;
    end
    return 16'h0000;
  endfunction

  // The next transfer of the reference host trace must be this one: the same kind and fields,
  // the data of CTRL and STATUS under the masks. Returns 1 with the reference's fields when
  // there was one to compare.
  function automatic bit ref_transfer(input logic [7:0] kind, input logic [15:0] field [10],
                                      output logic [15:0] theirs [10]);
    logic [7:0] tag;
    int count;
    int n;
    int addr_at;
    bit same;
    logic [15:0] mine_masked [10];
    logic [15:0] theirs_masked [10];
    for (int i = 0; i < 10; i++) begin
      theirs[i] = '0;
    end
    if (ref_reg_fd == 0) begin
      return 1'b0;
    end
    if (ref_reg_end) begin
      if (ref_whole && !ref_past_end) begin
        ref_past_end = 1'b1;
        fail("the host runs on past the end of its whole reference trace");
      end
      return 1'b0;
    end
    forever begin
      if ($fscanf(ref_reg_fd, " %c", tag) != 1) begin
        fail("the reference host trace ends without its end line");
        ref_reg_end = 1'b1;
        return 1'b0;
      end
      if (tag == "i" || tag == "s" || tag == "g" || tag == "f" || tag == "k") begin
        void'($fscanf(ref_reg_fd, "%d", n));
      end else if (tag == "e") begin
        ref_reg_end = 1'b1;
        if (ref_whole) begin
          ref_past_end = 1'b1;
          fail("the host runs on past the end of its whole reference trace");
        end
        return 1'b0;
      end else if (tag != "v") begin
        break;
      end
    end
    case (tag)
      "w", "q": begin
        count = 2;
        n = $fscanf(ref_reg_fd, "%h %h", theirs[0], theirs[1]);
      end
      "r": begin
        count = 3;
        n = $fscanf(ref_reg_fd, "%h %h %h", theirs[0], theirs[1], theirs[2]);
      end
      "x": begin
        count = 7;
        n = $fscanf(ref_reg_fd, "%d %d %h %h %h %h %h", theirs[0], theirs[1], theirs[2], theirs[3],
                    theirs[4], theirs[5], theirs[6]);
      end
      "h": begin
        count = 10;
        n = $fscanf(ref_reg_fd, "%d %d %d %h %h %h %h %h %h %h", theirs[0], theirs[1], theirs[2],
                    theirs[3], theirs[4], theirs[5], theirs[6], theirs[7], theirs[8], theirs[9]);
      end
      "y": begin
        count = 6;
        n = $fscanf(ref_reg_fd, "%d %h %h %h %h %h", theirs[0], theirs[1], theirs[2], theirs[3],
                    theirs[4], theirs[5]);
      end
      "a": begin
        count = 7;
        n = $fscanf(ref_reg_fd, "%d %d %d %d %h %h %h", theirs[0], theirs[1], theirs[2], theirs[3],
                    theirs[4], theirs[5], theirs[6]);
      end
      default: begin
        fail($sformatf("unknown line tag %s in the reference host trace", tag));
        ref_reg_end = 1'b1;
        return 1'b0;
      end
    endcase
    if (n != count) begin
      fail("unparsed transfer line in the reference host trace");
      ref_reg_end = 1'b1;
      return 1'b0;
    end
    ref_transfers++;
    for (int i = 0; i < 10; i++) begin
      mine_masked[i] = i < count ? field[i] : '0;
      theirs_masked[i] = i < count ? theirs[i] : '0;
    end
    case (tag)
      "x": addr_at = 2;
      "h": addr_at = 3;
      "y": addr_at = 1;
      "a": addr_at = 4;
      default: addr_at = 0;
    endcase
    for (int i = addr_at + 1; i < count; i++) begin
      if ((tag == "r" && i == 2) || (tag == "h" && i >= 8)) begin
        continue;
      end
      mine_masked[i] &= ~ref_bits(field[addr_at]);
      theirs_masked[i] &= ~ref_bits(theirs[addr_at]);
    end
    if (tag == "h") begin
      mine_masked[9] &= ~ref_bits(field[8]);
      theirs_masked[9] &= ~ref_bits(theirs[8]);
    end
    same = tag == kind;
    for (int i = 0; i < 10; i++) begin
      same &= mine_masked[i] === theirs_masked[i];
    end
    if (!same) begin
      fail($sformatf("transfer %0d (%s of 0x%03h) differs from the reference host trace (%s of 0x%03h)",
                     ref_transfers, kind, field[addr_at], tag, theirs[addr_at]));
    end
    return 1'b1;
  endfunction

  // after the case's last transfer the reference host trace must have none left
  function automatic void ref_reg_finish();
    logic [7:0] tag;
    int n;
    if (ref_reg_fd == 0 || ref_reg_end) begin
      return;
    end
    forever begin
      if ($fscanf(ref_reg_fd, " %c", tag) != 1) begin
        fail("the reference host trace ends without its end line");
        return;
      end
      if (tag == "e") begin
        ref_reg_end = 1'b1;
        return;
      end
      if (tag == "i" || tag == "s" || tag == "g" || tag == "f" || tag == "k") begin
        void'($fscanf(ref_reg_fd, "%d", n));
      end else if (tag != "v") begin
        fail("the reference host trace has transfers beyond the end of the case");
        return;
      end
    end
  endfunction

  task automatic read_check(input logic [9:0] addr, input logic [15:0] want, input logic [15:0] mask);
    logic [15:0] rdata;
    transfer(1'b0, addr, 16'h0000, rdata, ack_limit, 1'b0);
    if ((rdata & mask) !== (want & mask)) begin
      fail($sformatf("read of 0x%03h expected %h got %h (mask %h)", addr, want, rdata, mask));
    end
  endtask

  // a transfer with a reset k reg_clk cycles after the request (before it for k < 0)
  task automatic reset_transfer(input int kind, input int k, input logic [9:0] addr,
                                input bit write, input logic [15:0] data,
                                input logic [15:0] done_value, input logic [15:0] served_value,
                                input int hold = 0, input logic [9:0] other_addr = '0,
                                input logic [15:0] other_data = '0);
    logic [15:0] rdata;
    logic [15:0] want;
    bit done;
    bit after;
    pulses_started++;
    fork
      host_reset_pulse(kind, k < 0 ? 0 : k);
    join_none
    if (k < 0) begin
      repeat (-k) @(negedge reg_clk);
    end
    after = pulses_done == pulses_started;
    transfer(write, addr, data, rdata, ack_limit, 1'b1, hold, other_addr, other_data);
    while (pulses_done < pulses_started) begin
      @(negedge reg_clk);
    end
    done = after ? 1'b0 : xfer_hit ? xfer_done_before : 1'b1;
    want = done ? done_value : served_value;
    if (verbose) begin
      $display("reset kind %0d at %0d, hold %0d: %s of 0x%03h, %s", kind, k, hold,
               write ? "write" : "read", addr, done ? "done before the reset" : "served after the reset");
    end
    check_outcome(write, addr, rdata, want);
  endtask

  // A write from a slow host that holds reg_req hold cycles past reg_ack, with a reset falling
  // offset_ns into the cycle-th reg_clk cycle after reg_ack rose. The write was done before the
  // reset, so once the clk domain is out of reset the register reads its reset value (after):
  // the reset must not make the clk side perform it again.
  task automatic acknowledged_reset_transfer(input int kind, input int hold, input int cycle,
                                             input int offset_ns, input logic [9:0] addr,
                                             input logic [15:0] data, input logic [15:0] after);
    logic [15:0] rdata;
    pulses_started++;
    fork
      acknowledged_reset_pulse(kind, cycle, offset_ns);
    join_none
    transfer(1'b1, addr, data, rdata, ack_limit, 1'b1, hold, addr, data);
    while (pulses_done < pulses_started) begin
      @(negedge reg_clk);
    end
    if (verbose) begin
      $display("reset kind %0d %0d ns into cycle %0d after reg_ack, hold %0d: write of 0x%03h",
               kind, offset_ns, cycle, hold, addr);
    end
    check_outcome(1'b1, addr, rdata, after);
  endtask

  task automatic acknowledged_reset_pulse(input int kind, input int cycle, input int offset_ns);
    @(posedge reg_ack);
    repeat (cycle) @(posedge reg_clk);
    #(real'(offset_ns));
    note_reset(kind);
    host_clk_rst = (kind & 1) != 0;
    host_reg_rst = (kind & 2) != 0;
    #60.0;
    host_clk_rst = 1'b0;
    host_reg_rst = 1'b0;
    pulses_done++;
  endtask

  // a transfer that the n-th reset of the carrier stream meets
  task automatic held_transfer(input int ordinal, input logic [9:0] addr, input bit write,
                               input logic [15:0] data, input logic [15:0] done_value,
                               input logic [15:0] served_value);
    logic [15:0] rdata;
    logic [15:0] want;
    bit done;
    bit after;
    int waited;
    after = car_reset_falls >= ordinal && !car_clk_rst;
    transfer(write, addr, data, rdata, ack_limit, 1'b1);
    waited = 0;
    while (car_reset_falls < ordinal || car_clk_rst) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 1000) begin
        fail("no carrier-stream reset met a held transfer");
        return;
      end
    end
    done = after ? 1'b0 : xfer_hit ? xfer_done_before : 1'b1;
    want = done ? done_value : served_value;
    if (verbose) begin
      $display("carrier reset %0d: %s of 0x%03h, %s", ordinal, write ? "write" : "read", addr,
               done ? "done before the reset" : "served after the reset");
    end
    check_outcome(write, addr, rdata, want);
  endtask

  // a write is read back once the reset is over, a read returns the chosen value
  task automatic check_outcome(input bit write, input logic [9:0] addr, input logic [15:0] rdata,
                               input logic [15:0] want);
    if (write) begin
      repeat (4) @(negedge reg_clk);
      read_check(addr, want, 16'hffff);
    end else if (rdata !== want) begin
      fail($sformatf("read of 0x%03h across a reset expected %h got %h", addr, want, rdata));
    end
  endtask

  // ------------------------------------------------------------------
  // handshake rules, judged just after each rising reg_clk edge; the host moves its pins
  // only at falling edges, so the request seen here is the one the edge sampled
  logic ack_seen = 1'b0;
  logic [15:0] rdata_seen = '0;
  bit reg_live = 1'b0;
  int edges_after_release = 1000;
  bit early_request = 1'b0;

  // A request first sampled at the third edge after reg_rst_n rises takes its edge into REQ,
  // at least three clk edges through the request synchronizer and the access, and two edges
  // back through the acknowledge synchronizer, so reg_ack cannot rise before the seventh edge.
  always @(posedge reg_rst_n) begin
    edges_after_release = 0;
    early_request = 1'b0;
  end

  // Without delays the reg_clk side sees rst_n at the second rising reg_clk edge after it
  // falls, so the acknowledge of an access performed before the reset may still rise at that
  // edge or the one before. The transfer is then done before the reset.
  int edges_in_clk_reset = 0;

  always @(negedge rst_n) begin
    edges_in_clk_reset = 0;
  end

  always @(posedge reg_clk) begin
    bit clk_in_reset;
    bit request;
    clk_in_reset = !rst_n;
    request = reg_req;
    if (clk_in_reset) begin
      edges_in_clk_reset++;
    end
    if (reg_rst_n) begin
      edges_after_release++;
      if (edges_after_release < 3 && reg_req) begin
        early_request = 1'b1;
      end
    end
    #1.0;
    if (!reg_rst_n) begin
      reg_live = 1'b1;
      if (reg_ack !== 1'b0) begin
        fail("reg_ack is not low during reg_rst_n");
      end
    end else if (reg_live) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        fail("reg_ack is unknown");
      end
      if (reg_ack === 1'b1 && ack_seen !== 1'b1) begin
        if (!request) begin
          fail("reg_ack rose without a request");
        end
        if (clk_in_reset && edges_in_clk_reset > 2) begin
          fail($sformatf("reg_ack rose at the rising reg_clk edge %0d after rst_n fell, in its reset",
                         edges_in_clk_reset));
        end
        if (clk_in_reset && xfer_active && xfer_hit) begin
          xfer_done_before = 1'b1;
        end
        if (early_request && edges_after_release < 7) begin
          fail($sformatf("reg_ack rose at the edge %0d after reg_rst_n, before the request it holds could be sampled",
                         edges_after_release));
        end
      end
      if (reg_ack === 1'b1 && ack_seen === 1'b1 && !reg_write && reg_rdata !== rdata_seen) begin
        fail("reg_rdata changed while reg_ack is high");
      end
      if (reg_ack !== 1'b1 && ack_seen === 1'b1 && request && !xfer_hit) begin
        fail("reg_ack fell while reg_req was still high");
      end
    end
    if (reg_ack !== 1'b1 && !reg_req) begin
      early_request = 1'b0;
    end
    ack_seen = reg_ack;
    rdata_seen = reg_rdata;
  end

  // ------------------------------------------------------------------
  // end of run
  initial begin : closing
    wait (car_done && host_done);
    report_figures();
    finish_bench("");
  end

  function automatic void report_figures();
    int dxs [8];
    dxs = '{3, 4, 6, 8, 12, 16, 24, 32};
    for (int i = 0; i < 8; i++) begin
      if (lat_symbols[i] != 0) begin
        $display("latency SP%0d: %0d symbols, L0 %0d, worst inside a symbol %0d, symbol tail %0d",
                 dxs[i], lat_symbols[i], lat_l0[i], lat_worst[i], lat_tail[i]);
      end
    end
    if (test_name == "workload") begin
      int l0;
      int worst;
      l0 = 0;
      worst = 0;
      for (int i = 0; i < 8; i++) begin
        if (lat_l0[i] > l0) begin
          l0 = lat_l0[i];
        end
        if (lat_worst[i] > worst) begin
          worst = lat_worst[i];
        end
        if (lat_tail[i] > worst) begin
          worst = lat_tail[i];
        end
      end
      if (last_out_cycle <= first_out_cycle || l0 == 0) begin
        fail("the workload measured no complete symbol");
      end else begin
        $display("FIGURE carriers_per_cycle %.4f",
                 real'(out_carriers) / real'(last_out_cycle - first_out_cycle + 1));
        $display("FIGURE latency_cycles %0d", l0);
        $display("FIGURE latency_worst_cycles %0d", worst);
      end
    end
  endfunction

endmodule
