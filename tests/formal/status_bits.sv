// STATUS[4:0], the sticky event flags of revision A, proved on the register file alone against
// the rules of the interface (register map, STATUS) and the specification (revision C: a set in
// the same cycle wins over a clear, as for the other STATUS bits). The access signals of the
// clk side are read where the register file decodes them. The ports cannot show a set and a
// clear in one cycle, since the clock crossing fixes no cycle for a register write. With the
// task clear_wins the proof runs on a copy whose clear wins over a set, and must fail.
module status_bits (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        reg_clock,
  input  logic        reg_reset_n,
  input  logic        core_reset_pin_n,
  input  logic        test_mode,
  input  logic        scan_enable,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  input  logic        event_order,
  input  logic        event_jump,
  input  logic        event_overflow,
  input  logic        event_drop,
  input  logic        event_reject,
  input  logic        busy,
  input  logic        coef_done,
  input  logic [15:0] coef_read_data
);

  logic        reg_ack;
  logic [15:0] reg_rdata;

  che_regs u_regs (
    .clock            (clock),
    .reset_n          (reset_n),
    .reg_clock        (reg_clock),
    .reg_reset_n      (reg_reset_n),
    .core_reset_pin_n (core_reset_pin_n),
    .test_mode        (test_mode),
    .scan_enable      (scan_enable),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .run              (),
    .pattern          (),
    .blend_a          (),
    .blend_b          (),
    .boost            (),
    .noise_shift      (),
    .pn_seed          (),
    .thresholds       (),
    .event_order      (event_order),
    .event_jump       (event_jump),
    .event_overflow   (event_overflow),
    .event_drop       (event_drop),
    .event_reject     (event_reject),
    .busy             (busy),
    .coef_request     (),
    .coef_write       (),
    .coef_address     (),
    .coef_write_data  (),
    .coef_done        (coef_done),
    .coef_read_data   (coef_read_data)
  );

  wire [4:0] events = {event_reject, event_drop, event_overflow, event_jump, event_order};
  wire write_status = u_regs.write_strobe & (u_regs.access_address == 10'h030);
  wire read_status = u_regs.access_cycle & (u_regs.access_address == 10'h030);

  logic       started = 1'b0;
  logic [4:0] was_events;
  logic       was_write_status;
  logic       was_read_status;
  logic [4:0] was_status;
  logic [4:0] was_data;

  // started is cleared with the register file, so that the checks below compare one clk edge
  // with the one before it and never span a reset
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    was_events <= events;
    was_write_status <= write_status;
    was_read_status <= read_status;
    was_status <= u_regs.status;
    was_data <= u_regs.access_data[4:0];
  end

  always_comb begin
    if (!reset_n) begin
      // rst_n clears every flag
      assert (u_regs.status == 5'b0);
    end else if (started) begin
      for (int i = 0; i < 5; i++) begin
        // a flag is set by its event whatever a clear in the same cycle; a 1 written to it
        // clears it; otherwise it holds
        if (was_events[i]) begin
          assert (u_regs.status[i]);
        end else if (was_write_status && was_data[i]) begin
          assert (!u_regs.status[i]);
        end else begin
          assert (u_regs.status[i] == was_status[i]);
        end
      end
      // a STATUS read returns the flags as they stood in the access cycle
      if (was_read_status) begin
        assert (u_regs.core_read_data[4:0] == was_status);
      end
    end
  end

  // a set and a clear of the same flag in one cycle, the case that the ports cannot time
  always_comb begin
    if (reset_n && started) begin
      cover (was_events[2] && was_write_status && was_data[2] && u_regs.status[2]);
    end
  end

endmodule
