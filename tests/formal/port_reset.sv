// Register port under an rst_n assertion at any point of a reg_clk cycle
module port_reset (
  input  logic        clock,
  input  logic        reg_clock,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        request_next,
  input  logic        write_next,
  input  logic [9:0]  address_next,
  input  logic [15:0] data_next,
  input  logic        event_order,
  input  logic        event_jump,
  input  logic        event_overflow,
  input  logic        event_drop,
  input  logic        event_reject,
  input  logic        busy,
  input  logic        coef_done,
  input  logic [15:0] coef_read_data
);

  localparam logic [1:0] DROP = 2'd3;

  // resets as in che
  logic reset_n;
  logic reg_reset_n;
  logic core_reset_pin_n;
  logic test_mode;
  logic scan_enable;

  assign core_reset_pin_n = rst_n;
  assign test_mode = 1'b0;
  assign scan_enable = 1'b0;

  che_reset_sync u_reset_clk (
    .clock       (clock),
    .reset_n_pin (rst_n),
    .test_mode   (1'b0),
    .reset_n     (reset_n)
  );

  che_reset_sync u_reset_reg (
    .clock       (reg_clock),
    .reset_n_pin (reg_rst_n),
    .test_mode   (1'b0),
    .reset_n     (reg_reset_n)
  );

  // host
  // The host drives its pins from reg_clk flops. It holds a request and its
  // fields until it has seen reg_ack, and raises the next one only while it
  // sees reg_ack low. The fields of each request are kept for the checks,
  // since the host may change the pins once it has seen reg_ack.
  logic        reg_req = 1'b0;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        acknowledged = 1'b0;
  logic        request_write;
  logic [9:0]  request_address;
  logic [15:0] request_data;

  always_ff @(posedge reg_clock) begin
    reg_req <= request_next;
    reg_write <= write_next;
    reg_addr <= address_next;
    reg_wdata <= data_next;
    acknowledged <= reg_req & (acknowledged | reg_ack);
    if (!reg_req && request_next) begin
      request_write <= write_next;
      request_address <= address_next;
      request_data <= data_next;
    end
  end

  // register file
  logic        run;
  logic [4:0]  pattern;
  logic [2:0]  blend_a;
  logic [2:0]  blend_b;
  logic [15:0] boost;
  logic [3:0]  noise_shift;
  logic [15:0] pn_seed;
  logic [55:0] thresholds;
  logic        coef_request;
  logic        coef_write;
  logic [9:0]  coef_address;
  logic [15:0] coef_write_data;

  che_regs u_regs (
    .*
  );

  // values one global step back, filled in at the end
  logic        clock_before;
  logic        reg_clock_before;
  logic        rst_n_before;
  logic        reg_rst_n_before;
  logic        started;
  logic        clock_rise_before;
  logic        reset_rise_before;
  logic        reg_reset_change_before;
  logic        access_before;
  logic        match_before;
  logic        answer_before;
  logic        reg_req_before;
  logic        reg_ack_before;
  logic        reset_n_before;
  logic        acknowledge_before;
  logic        drop_landing_before;
  logic [1:0]  state_before;
  logic [15:0] rdata_before;

  wire clock_rise = clock & ~clock_before;
  wire reg_clock_rise = reg_clock & ~reg_clock_before;
  wire reset_fall = rst_n_before & ~rst_n;
  wire reset_rise = ~rst_n_before & rst_n;
  wire reg_reset_change = reg_rst_n ^ reg_rst_n_before;

  wire [1:0] state = u_regs.port_state;
  wire       access_live = u_regs.access_cycle & reset_n;
  wire       access_match = reg_req
                          & (u_regs.access_write == request_write)
                          & (u_regs.access_address == request_address)
                          & (u_regs.access_data == request_data);
  wire       drop_landing = reset_fall & (state == DROP) & acknowledge_before;

  // clock edges and resets
  // In the global step just before a rising reg_clk edge, nothing changes
  // but a fall of rst_n and the flops that it clears. That step stands for
  // the setup and hold window of the edge, in which the proof script lets
  // every register-port flop take each D bit from before or after the step.
  // A clk edge or a reset release can still land on either side of the edge.
  logic [2:0] reset_clock_edges;
  logic [2:0] reset_reg_edges;
  logic [2:0] reg_reset_clock_edges;
  logic [2:0] reg_reset_reg_edges;
  logic [2:0] reset_clock_edges_next;
  logic [2:0] reset_reg_edges_next;
  logic [2:0] reg_reset_clock_edges_next;
  logic [2:0] reg_reset_reg_edges_next;

  function automatic logic [2:0] count_edge(input logic [2:0] count, input logic edge_seen);
    return (edge_seen && (count != 3'd7)) ? count + 3'd1 : count;
  endfunction

  assign reset_clock_edges_next = rst_n ? 3'd0
                                : count_edge(reset_clock_edges, clock_rise & ~rst_n_before);
  assign reset_reg_edges_next = rst_n ? 3'd0
                              : count_edge(reset_reg_edges, reg_clock_rise & ~rst_n_before);
  assign reg_reset_clock_edges_next = reg_rst_n ? 3'd0
                                    : count_edge(reg_reset_clock_edges, clock_rise & ~reg_rst_n_before);
  assign reg_reset_reg_edges_next = reg_rst_n ? 3'd0
                                  : count_edge(reg_reset_reg_edges, reg_clock_rise & ~reg_rst_n_before);

  always_comb begin
    if (!started) begin
      assume (!rst_n && !reg_rst_n);
    end
    if (reg_clock_rise) begin
      assume (!clock_rise_before && !reset_rise_before && !reg_reset_change_before);
    end

    // three cycles of each clock, the minimum length
    if (reset_rise) begin
      assume ((reset_clock_edges >= 3'd3) && (reset_reg_edges >= 3'd3));
    end
    if (reg_reset_change) begin
      assume (reg_rst_n && (reg_reset_clock_edges >= 3'd3) && (reg_reset_reg_edges >= 3'd3));
    end

    // host handshake
    if (!reg_reset_n) begin
      assume (!request_next);
    end
    if (reg_req && !acknowledged && !reg_ack) begin
      assume (request_next);
      assume (write_next == reg_write);
      assume (address_next == reg_addr);
      assume (data_next == reg_wdata);
    end
    if (!reg_req && reg_ack) begin
      assume (!request_next);
    end
  end

  // transfer history
  // An access is performed at the clk edge that ends its access cycle,
  // unless rst_n clears the clk side at that edge. A second access for one
  // request is allowed only after an rst_n that fell while the request was
  // held and reg_ack was low.
  wire perform = clock_rise & access_before & reset_n;
  wire raise = reg_req & ~reg_req_before;
  wire answer = u_regs.core_acknowledge & ~answer_before;
  wire ack_rise = reg_ack & ~reg_ack_before;
  wire ack_fall = ~reg_ack & reg_ack_before;

  logic        performed;
  logic        again;
  logic        answered;
  logic [15:0] answer_data;
  logic [2:0]  reset_edges;
  logic        performed_next;
  logic        again_next;
  logic        answered_next;
  logic [15:0] answer_data_next;
  logic [2:0]  reset_edges_next;

  always_comb begin
    performed_next = performed;
    again_next = again;
    answered_next = answered;
    answer_data_next = answer_data;
    if (raise) begin
      performed_next = 1'b0;
      again_next = 1'b0;
      answered_next = 1'b0;
    end else begin
      if (perform) begin
        performed_next = performed | match_before;
        again_next = 1'b0;
      end
      if (reset_fall && performed && reg_req && !reg_ack) begin
        again_next = 1'b1;
      end
      if (answer && (performed || (perform && match_before))) begin
        answered_next = 1'b1;
        answer_data_next = u_regs.core_read_data;
      end
    end
  end

  // reg_clk edges that sampled the clk side in reset
  assign reset_edges_next = (reset_n && rst_n) ? 3'd0
                          : count_edge(reset_edges, reg_clock_rise & ~reset_n_before);

  // interface rules
  always_comb begin
    if (started && reg_reset_n) begin
      // each move is one step along IDLE, REQ, ACK, DROP
      assert ((state == state_before) || (state == state_before + 2'd1));

      // every access is the held request's, and once unless rst_n allows it
      if (perform) begin
        assert (match_before);
        assert (!performed || again);
      end

      // reg_ack rises once per request, after its access, and at the latest
      // at the third reg_clk edge after the clk side entered reset
      if (ack_rise) begin
        assert (reg_req && !raise && !acknowledged && performed);
        assert (reset_n_before || (reset_edges < 3'd3));
      end
      if (ack_rise && !request_write) begin
        assert (answered && (reg_rdata == answer_data));
      end

      // reg_ack falls after reg_req, and the read data hold meanwhile
      if (ack_fall) begin
        assert (!reg_req_before);
      end
      if (reg_ack_before && reg_ack) begin
        assert (reg_rdata == rdata_before);
      end
    end
  end

  // reachability
  always_comb begin
    if (started && reg_reset_n) begin
      // rst_n in DROP with the acknowledge high, inside a reg_clk edge's window
      cover (reg_clock_rise && drop_landing_before);
      // an acknowledge taken at the third reg_clk edge of a clk reset
      cover (ack_rise && !reset_n_before && (reset_edges == 3'd2));
      // a request served again after rst_n
      cover (perform && match_before && performed && again);
    end
  end

  // one global step back
  // port_reset_step is a flop on the solver's global clock. The proof script
  // reads it apart, since the SystemVerilog reader has no global clock.
  localparam int STEP_BITS = 68;

  logic [STEP_BITS-1:0] step_present;
  logic [STEP_BITS-1:0] step_previous;

  assign step_present = {
    clock, reg_clock, rst_n, reg_rst_n, 1'b1,
    clock_rise, reset_rise, reg_reset_change,
    access_live, access_match, u_regs.core_acknowledge, reg_req, reg_ack, reset_n,
    u_regs.acknowledge_synced, drop_landing, state, reg_rdata,
    reset_clock_edges_next, reset_reg_edges_next, reg_reset_clock_edges_next, reg_reset_reg_edges_next,
    performed_next, again_next, answered_next, answer_data_next, reset_edges_next
  };

  assign {
    clock_before, reg_clock_before, rst_n_before, reg_rst_n_before, started,
    clock_rise_before, reset_rise_before, reg_reset_change_before,
    access_before, match_before, answer_before, reg_req_before, reg_ack_before, reset_n_before,
    acknowledge_before, drop_landing_before, state_before, rdata_before,
    reset_clock_edges, reset_reg_edges, reg_reset_clock_edges, reg_reset_reg_edges,
    performed, again, answered, answer_data, reset_edges
  } = step_previous;

  for (genvar i = 0; i < STEP_BITS; i++) begin : g_step
    port_reset_step u_step (
      .present  (step_present[i]),
      .previous (step_previous[i])
    );
  end

endmodule
