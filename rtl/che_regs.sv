// Register port and register file. The host's four-phase handshake runs on
// reg_clk, and the forwarded request crosses into the clk domain through a
// two-flop synchronizer, where the access is captured and performed once and
// the acknowledge goes back the same way. The forwarded request falls once the
// acknowledge is back, so a clk domain leaving reset never sees a finished
// access. rst_n reaches the reg_clk side only through a synchronizer, and
// while it is low there the port takes no acknowledge and serves the held
// request once the clk domain is out of reset.
module che_regs #(
  parameter int TAPS = 10
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        reg_clock,
  input  logic        reg_reset_n,
  input  logic        core_reset_pin_n,
  // unused: rst_n resets no reg_clk flop, so test mode needs no bypass here
  input  logic        test_mode,
  input  logic        scan_enable,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  output logic        run,
  output logic [4:0]  pattern,
  output logic [2:0]  blend_a,
  output logic [2:0]  blend_b,
  output logic [15:0] boost,
  output logic [3:0]  noise_shift,
  output logic [15:0] pn_seed,
  output logic [55:0] thresholds,

  input  logic        event_order,
  input  logic        event_jump,
  input  logic        event_overflow,
  input  logic        event_drop,
  input  logic        event_reject,
  input  logic        busy,

  output logic        coef_request,
  output logic        coef_write,
  output logic [9:0]  coef_address,
  output logic [15:0] coef_write_data,
  input  logic        coef_done,
  input  logic [15:0] coef_read_data
);

  // reg_clk side

  typedef enum logic [1:0] {
    IDLE,
    REQ,
    ACK,
    DROP
  } port_state_t;

  port_state_t port_state;
  port_state_t port_next;
  logic        request_sampled;
  logic        write_sampled;
  logic [9:0]  address_sampled;
  logic [15:0] data_sampled;
  logic        request_forward;
  logic        acknowledge_synced;
  logic        acknowledge_seen;
  logic        core_ready;
  logic        core_acknowledge;
  logic [15:0] core_read_data;
  logic        port_write;
  logic [9:0]  port_address;
  logic [15:0] port_data;

  // request pin
  always_ff @(posedge reg_clock or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      request_sampled <= 1'b0;
    end else begin
      request_sampled <= reg_req;
    end
  end

  // The other pins are sampled on the same edge as the request, so that an
  // access always takes the pins of the cycle in which its request was seen.
  // A host may change them once it has seen reg_ack, which can be the very
  // cycle after a reset, while a request is still in the request flop.
  always_ff @(posedge reg_clock) begin
    write_sampled <= reg_write;
    address_sampled <= reg_addr;
    data_sampled <= reg_wdata;
  end

  // acknowledge from the clk domain
  // rst_n is sampled here as data, so that its fall changes no D input
  // between reg_clk edges. The acknowledge counts only while the clk domain
  // is seen out of reset; an acknowledge still in its synchronizer when the
  // reset arrives is dropped, and the held request is served again.
  che_sync u_core_reset_sync (
    .clock    (reg_clock),
    .reset_n  (reg_reset_n),
    .data_in  (core_reset_pin_n),
    .data_out (core_ready)
  );

  che_sync u_acknowledge_sync (
    .clock    (reg_clock),
    .reset_n  (reg_reset_n),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_synced)
  );

  assign acknowledge_seen = acknowledge_synced & core_ready;

  // handshake
  always_comb begin
    port_next = port_state;
    case (port_state)
      IDLE: begin
        if (request_sampled & ~acknowledge_seen) begin
          port_next = REQ;
        end
      end
      REQ: begin
        if (acknowledge_seen) begin
          port_next = ACK;
        end
      end
      ACK: begin
        if (~request_sampled) begin
          port_next = DROP;
        end
      end
      default: begin
        if (~acknowledge_seen) begin
          port_next = IDLE;
        end
      end
    endcase
  end

  // The forwarded request and reg_ack have flops of their own, so that the
  // crossing and the pin are driven glitch-free whatever the state encoding.
  // The request is forwarded in REQ only: from ACK on the clk side returns to
  // idle, and a reset there cannot make it perform the access again.
  always_ff @(posedge reg_clock or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      port_state <= IDLE;
      request_forward <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      port_state <= port_next;
      request_forward <= port_next == REQ;
      reg_ack <= port_next == ACK;
    end
  end

  // access and read data, no reset
  // The access registers load only on IDLE to REQ and then hold while the
  // forwarded request is high, so the clk side never sees a change.
  always_ff @(posedge reg_clock) begin
    if ((port_state == IDLE) & (port_next == REQ)) begin
      port_write <= write_sampled;
      port_address <= address_sampled;
      port_data <= data_sampled;
    end
    if ((port_state == REQ) & acknowledge_seen) begin
      reg_rdata <= core_read_data;
    end
  end

  // clk side

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_ACCESS,
    SERVE_WAIT,
    SERVE_DONE
  } serve_state_t;

  serve_state_t serve_state;
  serve_state_t serve_next;
  logic         request_synced;
  logic         request_dropped;
  logic         access_write;
  logic [9:0]   access_address;
  logic [15:0]  access_data;

  che_sync u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (request_forward),
    .data_out (request_synced)
  );

  // address decode
  logic       access_cycle;
  logic       write_strobe;
  logic       coef_hit;
  logic       hit_ctrl;
  logic       hit_pattern;
  logic       hit_blend;
  logic       hit_boost;
  logic       hit_noise_shift;
  logic       hit_pn_seed;
  logic [6:0] hit_thresh;
  logic       hit_status;

  assign access_cycle = serve_state == SERVE_ACCESS;
  assign write_strobe = access_cycle & access_write;
  assign coef_hit = ((access_address >= 10'h010) & (access_address <= 10'h02f))
                  | ((access_address >= 10'h100) & (access_address <= 10'h20f));

  assign hit_ctrl = access_address == 10'h000;
  assign hit_pattern = access_address == 10'h001;
  assign hit_blend = access_address == 10'h002;
  assign hit_boost = access_address == 10'h003;
  assign hit_noise_shift = access_address == 10'h004;
  assign hit_pn_seed = access_address == 10'h005;
  assign hit_status = access_address == 10'h030;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      hit_thresh[i] = access_address == 10'(8 + i);
    end
  end

  // serve the access once
  always_comb begin
    serve_next = serve_state;
    case (serve_state)
      SERVE_IDLE: begin
        if (request_synced) begin
          serve_next = SERVE_ACCESS;
        end
      end
      SERVE_ACCESS: begin
        if (coef_hit) begin
          serve_next = SERVE_WAIT;
        end else if (request_synced) begin
          serve_next = SERVE_DONE;
        end else begin
          serve_next = SERVE_IDLE;
        end
      end
      SERVE_WAIT: begin
        if (coef_done) begin
          serve_next = (request_dropped | ~request_synced) ? SERVE_IDLE : SERVE_DONE;
        end
      end
      default: begin
        if (~request_synced) begin
          serve_next = SERVE_IDLE;
        end
      end
    endcase
  end

  // A coefficient access can outlast a reset of the reg_clk domain. The flag
  // keeps the end of that access from acknowledging a request raised after it.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      serve_state <= SERVE_IDLE;
      core_acknowledge <= 1'b0;
      request_dropped <= 1'b0;
    end else begin
      serve_state <= serve_next;
      core_acknowledge <= serve_next == SERVE_DONE;
      request_dropped <= (serve_next == SERVE_WAIT) & (request_dropped | ~request_synced);
    end
  end

  // capture the access
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else if ((serve_state == SERVE_IDLE) & request_synced) begin
      access_write <= port_write;
      access_address <= port_address;
      access_data <= port_data;
    end
  end

  // coefficient bus
  assign coef_request = access_cycle & coef_hit;
  assign coef_write = access_write;
  assign coef_address = access_address;
  assign coef_write_data = access_data;

  // configuration and status registers
  logic       config_enable;
  logic       config_clock;
  logic [4:0] status;
  logic [4:0] status_events;
  logic [4:0] status_next;

  assign status_events = {event_reject, event_drop, event_overflow, event_jump, event_order};
  assign status_next = status_events | (status & ~(access_data[4:0] & {5{write_strobe & hit_status}}));
  // The gate also opens during reset. Our flops reset asynchronously, but a
  // simulator that starts with reset already low sees no reset edge, and then
  // only a clock edge applies the reset values.
  assign config_enable = (write_strobe & ~coef_hit) | (|status_events) | ~reset_n;

  che_clock_gate u_config_gate (
    .clock       (clock),
    .enable      (config_enable),
    .test_enable (scan_enable),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock or negedge reset_n) begin
    if (!reset_n) begin
      run <= 1'b0;
      pattern <= 5'h10;
      blend_a <= 3'd2;
      blend_b <= 3'd4;
      boost <= 16'h0800;
      noise_shift <= '0;
      pn_seed <= '0;
      thresholds <= '0;
      status <= '0;
    end else begin
      if (write_strobe & hit_ctrl) begin
        run <= access_data[0];
      end
      if (write_strobe & hit_pattern) begin
        pattern <= access_data[4:0];
      end
      if (write_strobe & hit_blend) begin
        blend_a <= access_data[2:0];
        blend_b <= access_data[6:4];
      end
      if (write_strobe & hit_boost) begin
        boost <= access_data;
      end
      if (write_strobe & hit_noise_shift) begin
        noise_shift <= access_data[3:0];
      end
      if (write_strobe & hit_pn_seed) begin
        pn_seed <= access_data;
      end
      for (int i = 0; i < 7; i++) begin
        if (write_strobe & hit_thresh[i]) begin
          thresholds[8*i +: 8] <= access_data[7:0];
        end
      end
      status <= status_next;
    end
  end

  // read data, no reset
  logic [15:0] register_value;

  always_comb begin
    register_value = '0;
    if (hit_ctrl) begin
      register_value[0] = run;
    end
    if (hit_pattern) begin
      register_value[4:0] = pattern;
    end
    if (hit_blend) begin
      register_value[2:0] = blend_a;
      register_value[6:4] = blend_b;
    end
    if (hit_boost) begin
      register_value = boost;
    end
    if (hit_noise_shift) begin
      register_value[3:0] = noise_shift;
    end
    if (hit_pn_seed) begin
      register_value = pn_seed;
    end
    for (int i = 0; i < 7; i++) begin
      if (hit_thresh[i]) begin
        register_value[7:0] = thresholds[8*i +: 8];
      end
    end
    if (hit_status) begin
      register_value[4:0] = status;
      register_value[8] = busy;
    end
    if (access_address == 10'h031) begin
      register_value[3:0] = 4'(TAPS);
      register_value[7:4] = 4'd9;
    end
  end

  always_ff @(posedge clock) begin
    if (access_cycle & ~coef_hit) begin
      core_read_data <= register_value;
    end else if ((serve_state == SERVE_WAIT) & coef_done) begin
      core_read_data <= coef_read_data;
    end
  end

endmodule
