// Scan shift through every chain of the che netlist
`timescale 1ns / 1ps

module che_scan_tb;

  localparam int CHAINS = 16;
  localparam realtime HALF_PERIOD = 20ns;
  localparam int MARGIN = 64;
  localparam int REPORTED = 4;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  che dut (
    .clk(clk),
    .rst_n(1'b1),
    .car_valid(1'b0),
    .car_index(14'd0),
    .car_symbol(8'd0),
    .car_impulse(1'b0),
    .car_re0(12'd0),
    .car_im0(12'd0),
    .car_re1(12'd0),
    .car_im1(12'd0),
    .est_valid(),
    .est_index(),
    .est_symbol(),
    .est_re0(),
    .est_im0(),
    .est_re1(),
    .est_im1(),
    .est_tx1_re0(),
    .est_tx1_im0(),
    .est_tx1_re1(),
    .est_tx1_im1(),
    .est_tx2_re0(),
    .est_tx2_im0(),
    .est_tx2_re1(),
    .est_tx2_im1(),
    .est_weight0(),
    .est_weight1(),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(10'd0),
    .reg_wdata(16'd0),
    .reg_ack(),
    .reg_rdata(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clocks
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) reg_clk = ~reg_clk;

  // chain lengths
  int length [CHAINS];
  int longest = 0;

  // pattern sources and results
  logic [31:0] state [CHAINS];
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // Each chain gets its own pseudo-random sequence. The seeds are spread by a
  // multiplicative hash, so that no two chains carry the same sequence a few
  // bits apart and a swapped or shortened chain can't pass.
  task automatic shift_in();
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = state[chain][31];
      sent[chain].push_back(state[chain][31]);
      state[chain] = next_state(state[chain]);
    end
  endtask

  task automatic check_out(int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit expected;
      if (edges < length[chain]) continue;
      expected = sent[chain][edges - length[chain]];
      checked[chain]++;
      if ($isunknown(scan_out[chain])) begin
        unknown[chain]++;
        if (unknown[chain] <= REPORTED) begin
          $display("chain %0d: scan_out unknown after %0d shifts", chain, edges);
        end
      end else if (scan_out[chain] !== expected) begin
        wrong[chain]++;
        if (wrong[chain] <= REPORTED) begin
          $display("chain %0d: scan_out %b after %0d shifts, expected bit %0d = %b", chain, scan_out[chain],
                   edges, edges - length[chain], expected);
        end
      end
    end
  endtask

  initial begin
    int failed;

    $timeformat(-9, 0, " ns", 0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("scan_length%0d=", chain);
      if (!$value$plusargs({name, "%d"}, length[chain])) begin
        $fatal(1, "no +%s<flops> given for chain %0d", name, chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "chain %0d has a length of %0d", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      state[chain] = 32'h9E37_79B9 * (chain + 1);
    end

    // Both shift clocks run in phase, so one loop serves the chains on clk and
    // the one on reg_clk. Each bit is driven at a falling edge, and scan_out is
    // sampled at the next falling edge, half a period after the shift.
    shift_in();
    for (int edges = 1; edges <= longest + MARGIN; edges++) begin
      @(negedge clk);
      check_out(edges);
      shift_in();
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %4d bits checked, %0d wrong, %0d unknown", chain, length[chain],
               checked[chain], wrong[chain], unknown[chain]);
      if (checked[chain] != longest + MARGIN - length[chain] + 1 || wrong[chain] != 0 || unknown[chain] != 0) begin
        failed++;
      end
    end

    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d shifts of %0t", CHAINS, longest + MARGIN, 2 * HALF_PERIOD);
    end
    $finish;
  end

endmodule
