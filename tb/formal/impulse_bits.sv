// Revision C's two register bits, proved on the register file alone against the rules of the
// specification (section Revision C) and the interface (STATUS bits, When register writes take
// effect). The access signals of the clk side are read where the register file decodes them.
// With CLEAR_WINS the task runs on a copy whose STATUS[5] clear wins over a set in the same
// cycle, and must fail.
module impulse_bits (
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
  input  logic        impulse_seen,
  input  logic        coef_done,
  input  logic [15:0] coef_read_data
);

  logic        impulse_off;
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
    .impulse_seen     (impulse_seen),
    .impulse_off      (impulse_off),
    .coef_request     (),
    .coef_write       (),
    .coef_address     (),
    .coef_write_data  (),
    .coef_done        (coef_done),
    .coef_read_data   (coef_read_data)
  );

  wire write_ctrl = u_regs.write_strobe & (u_regs.access_address == 10'h000);
  wire write_status = u_regs.write_strobe & (u_regs.access_address == 10'h030);
  wire read_cycle = u_regs.access_cycle & (u_regs.access_address == 10'h000 | u_regs.access_address == 10'h030);

  logic       started = 1'b0;
  logic       was_seen;
  logic       was_write_ctrl;
  logic       was_write_status;
  logic       was_read_ctrl;
  logic       was_read_status;
  logic [1:0] was_bits;
  logic [1:0] was_data;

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
    was_seen <= impulse_seen;
    was_write_ctrl <= write_ctrl;
    was_write_status <= write_status;
    was_read_ctrl <= read_cycle & (u_regs.access_address == 10'h000);
    was_read_status <= read_cycle & (u_regs.access_address == 10'h030);
    was_bits <= {u_regs.impulse_status, impulse_off};
    was_data <= {u_regs.access_data[5], u_regs.access_data[1]};
  end

  always_comb begin
    if (!reset_n) begin
      // rst_n clears both bits
      assert (!impulse_off && !u_regs.impulse_status);
    end else if (started) begin
      // CTRL[1] takes bit 1 of every CTRL write and holds otherwise
      assert (impulse_off == (was_write_ctrl ? was_data[0] : was_bits[0]));
      // STATUS[5] is set at every flagged carrier 0, whatever CTRL[1] and a clear in the same
      // cycle; a 1 written to it clears it; otherwise it holds
      if (was_seen) begin
        assert (u_regs.impulse_status);
      end else if (was_write_status && was_data[1]) begin
        assert (!u_regs.impulse_status);
      end else begin
        assert (u_regs.impulse_status == was_bits[1]);
      end
      // a CTRL or STATUS read returns the bit as it stood in the access cycle
      if (was_read_ctrl) begin
        assert (u_regs.core_read_data[1] == was_bits[0]);
      end
      if (was_read_status) begin
        assert (u_regs.core_read_data[5] == was_bits[1]);
      end
    end
  end

  // the case of C3: a flagged carrier 0 in the cycle of a clear of STATUS[5]
  always_comb begin
    if (reset_n && started) begin
      cover (was_seen && was_write_status && was_data[1] && u_regs.impulse_status);
    end
  end

endmodule
