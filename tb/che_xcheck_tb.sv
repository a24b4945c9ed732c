// Four-state check that no control output of che is unknown once the resets have acted
`timescale 1ns / 1ps

module che_xcheck_tb;

  localparam int SYMBOLS = 7;
  localparam int PAIRS = 3457;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  int unknowns = 0;
  bit checking = 1'b0;
  bit reg_checking = 1'b0;
  int valid_pairs = 0;
  int weighted = 0;

  initial begin
    forever begin
      #4.0 clk = ~clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      reg_clk = 1'b1;
      #10.0 reg_clk = 1'b0;
      #10.0;
    end
  end

  // control outputs, every clk cycle once rst_n has acted
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({est_valid, est_index, est_symbol, est_weight0, est_weight1})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $error("unknown control output at %0t: valid %b index %h symbol %h weights %b %b",
                 $time, est_valid, est_index, est_symbol, est_weight0, est_weight1);
        end
      end
      if (est_valid === 1'b1) begin
        valid_pairs++;
        if (est_weight0 !== 3'd0) begin
          weighted++;
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checking && $isunknown(reg_ack)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $error("reg_ack is unknown at %0t", $time);
      end
    end
  end

  task automatic access(input bit write, input logic [9:0] addr, input logic [15:0] data);
    int waited;
    @(negedge reg_clk);
    reg_addr = addr;
    reg_write = write;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 20) begin
        $error("no reg_ack for 0x%03h", addr);
        $finish;
      end
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
    end
  endtask

  // one carrier pair per clk cycle, sampled at the rising edge
  task automatic pair(input int index, input int number);
    @(posedge clk);
    #1.0;
    car_valid = 1'b1;
    car_index = 14'(index);
    car_symbol = 8'(number);
    car_re0 = 12'($urandom);
    car_im0 = 12'($urandom);
    car_re1 = 12'($urandom);
    car_im1 = 12'($urandom);
  endtask

  initial begin
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    @(posedge clk);
    #2.0;
    checking = 1'b1;
    @(posedge reg_clk);
    #2.0;
    reg_checking = 1'b1;
    #80.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);

    // SP32_2 8K, unit taps, and a noise shift that puts P of random pilots between the thresholds
    access(1'b1, 10'h001, 16'h0007);
    access(1'b1, 10'h003, 16'h0400);
    access(1'b1, 10'h004, 16'h000f);
    for (int i = 0; i < 7; i++) begin
      access(1'b1, 10'h008 + 10'(i), 16'(40 * (i + 1)));
    end
    access(1'b1, 10'h014, 16'h0400);
    access(1'b1, 10'h020, 16'h0000);
    access(1'b0, 10'h030, 16'h0000);
    access(1'b1, 10'h000, 16'h0001);

    for (int s = 0; s < SYMBOLS; s++) begin
      for (int j = 0; j < PAIRS; j++) begin
        pair(2 * j, s);
      end
    end
    @(posedge clk);
    #1.0;
    car_valid = 1'b0;
    repeat (120) @(posedge clk);
    access(1'b0, 10'h030, 16'h0000);
    access(1'b0, 10'h031, 16'h0000);

    if (valid_pairs < SYMBOLS * PAIRS) begin
      $error("only %0d estimate pairs came out", valid_pairs);
    end
    if (weighted == 0) begin
      $error("no weight other than zero came out, so the weight path went unchecked");
    end
    if (unknowns == 0) begin
      $display("XCHECK PASS: %0d estimate pairs, %0d with a weight", valid_pairs, weighted);
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs", unknowns);
    end
    $finish;
  end

  initial begin
    #1_000_000.0;
    $error("watchdog");
    $finish;
  end

endmodule
